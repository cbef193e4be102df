# ----------------------------------------------------------------------------
# route.tcl  Fill, detailed route and antenna check
# ----------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/6_grt.odb
set block [ord::get_db_block]

# The router needs no timing. Each corner's functional timing of the
# global route is reported by a session of its own ahead of this one
# (timing_report.tcl).
read_kit_corners [db_flavours] {SS}
set_parasitics

set report_file $build_dir/7_route.rpt
set report [open $report_file w]
source flow/routing.tcl

if {![grt::have_routes]} {
  fail "6_grt.odb holds no global route"
}

place_fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_file $build_dir/7_route_drc.rpt
set route_log $build_dir/7_route_drt.log
file delete $drc_file
tee -file $route_log [list detailed_route -output_drc $drc_file -verbose 1]
step_done detailed_route

# Violations after each pass, from the router's own log
set handle [open $route_log]
set route_text [read $handle]
close $handle
note [format "  %-28s %10s" "router pass" violations]
set pass "initial route"
foreach line [split $route_text "\n"] {
  if {[regexp {Start (\d+)(?:st|nd|rd|th) optimization iteration} $line -> number]} {
    set pass "optimization pass $number"
  } elseif {[regexp {Number of violations = (\d+)} $line -> count]} {
    note [format "  %-28s %10d" $pass $count]
  }
}
set violations [drt::detailed_route_num_drvs]
note "violations after the router: $violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the check has nothing to
# measure against. Its own verdict is kept in the report.
tee -variable antenna_output {check_antennas -verbose}
puts $report $antenna_output
note "antennas: [ant::antenna_violation_count] violations"

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
note "nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"

tee -variable design_output {report_design_area}
puts $report $design_output
write_db $build_dir/7_route.odb

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$violations > 0} {
  set handle [open $drc_file]
  set markers [split [read $handle] "\n"]
  close $handle
  note "first markers of $drc_file:"
  foreach line [lrange $markers 0 59] {
    note $line
  }
  fail "$violations routing violations remain"
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets have no wires"
}
close $report
stage_end route
