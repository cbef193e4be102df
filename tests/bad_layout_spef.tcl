# ----------------------------------------------------------------------------
# bad_layout_spef.tcl  Estimated SPEF of a database for the self-test
# ----------------------------------------------------------------------------

# Written from the placed database, the SPEF lacks every net that the clock
# tree added, which is the stale input of the clock report's SPEF case.
set defaults {BUILD_DIR build/flow/farnham_dfe THREADS 2 FLOW_HOME /opt/orfs/flow}
foreach {name default} $defaults {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
source flow/platform.tcl

read_db $::env(ODB)
read_kit_liberty [db_flavours] SS
set_parasitics
if {[info exists ::env(CLOCK_LAYER)] && $::env(CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
}
estimate_parasitics -placement -spef_file $::env(OUT)
puts "written $::env(OUT)"
