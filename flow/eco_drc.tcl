# ----------------------------------------------------------------------------
# eco_drc.tcl  Corner check of the spliced metal ECO
# ----------------------------------------------------------------------------
# The scratch route holds every other net as a special net, and the router
# keeps the layer's spacing to special wires but not the corner spacing of
# LEF58_CORNERSPACING (run M06: 68 corners of changed nets against held
# nets on M2 and M3, which the kit's deck flags as M2.S.6 and M3.S.6). On
# the spliced database, where every net is a regular net again, the
# router's own checker sees them. This step runs it over the die and writes
# each corner marker between one changed net and one other net to
# CHECK_CORNERS, for flow/eco_extend.py. A corner marker between two
# changed nets fails the step, since the router kept the corner spacing
# between the nets that it routed and such a marker is not expected.
#
# Markers of other kinds that name a changed net are listed and left to
# sign-off's deck: the checker also marks a notch inside one net's stacked
# vias that the merged layout does not hold (run M06).

source flow/platform.tcl
source flow/report.tcl

set check $::env(CHECK)
set splice_odb $build_dir/3_splice.odb
read_db $splice_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

open_report $build_dir/4_drc_$check.rpt
note "corner check $check on $splice_odb"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set changed [dict create]
set handle [open $build_dir/eco_nets.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    dict set changed [string trim $line] 1
  }
}
close $handle
if {[dict size $changed] == 0} {
  fail "eco_nets.txt names no net"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set markers_file $build_dir/4_drc_$check.markers
file delete $markers_file
set start [clock milliseconds]
drt::check_drc -output_file $markers_file
note [format "router checker over the die: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {![file exists $markers_file]} {
  fail "the checker wrote no $markers_file"
}
set handle [open $markers_file]
set text [read $handle]
close $handle

set records [regexp -all -inline -line \
  {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
  $text]
set count [regexp -all -line {^violation type:} $text]
if {[llength $records] != 8 * $count} {
  fail "[expr {[llength $records] / 8}] of $count markers parsed in $markers_file"
}

set kinds [dict create]
set other_changed {}
set corners {}
foreach {- kind sources xl yl xh yh layer} $records {
  set nets {}
  foreach source [split [string trim $sources]] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      fail "marker source $source is not a net: $kind at ($xl, $yl) on $layer"
    }
    lappend nets $name
  }
  set touched {}
  foreach name $nets {
    if {[dict exists $changed $name]} {
      lappend touched $name
    }
  }
  dict incr kinds [list $kind [expr {[llength $touched] > 0 ? "changed" : "unchanged"}]]
  if {[llength $touched] == 0} {
    continue
  }
  if {$kind ne "Corner Spacing" || [llength $nets] != 2} {
    lappend other_changed "$kind on $layer at ($xl, $yl) - ($xh, $yh): $nets"
    continue
  }
  if {[llength $touched] == 2} {
    fail "corner marker between two changed nets on $layer at ($xl, $yl): $nets"
  }
  set held [lindex $nets [expr {[lindex $nets 0] eq [lindex $touched 0]}]]
  lappend corners [join [list $layer {*}[lmap value [list $xl $yl $xh $yh] {expr {round($value * $dbu)}}] \
    [lindex $touched 0] $held] "\t"]
}

note [format "%-28s %10s %10s" marker "changed" "others"]
foreach kind [lsort -unique [lmap key [dict keys $kinds] {lindex $key 0}]] {
  set with    [expr {[dict exists $kinds [list $kind changed]] ? [dict get $kinds [list $kind changed]] : 0}]
  set without [expr {[dict exists $kinds [list $kind unchanged]] ? [dict get $kinds [list $kind unchanged]] : 0}]
  note [format "%-28s %10d %10d" $kind $with $without]
}
note "markers of other kinds on changed nets, left to sign-off's deck: [llength $other_changed]"
foreach line $other_changed {
  note "  $line"
}
note "corner markers between a changed net and a held net: [llength $corners]"

set handle [open $::env(CHECK_CORNERS) w]
foreach line $corners {
  puts $handle $line
}
close $handle
close $::report
stage_end eco_drc_$check
