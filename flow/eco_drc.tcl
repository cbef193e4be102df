# ----------------------------------------------------------------------------
# eco_drc.tcl  Corner check of a spliced round of the metal ECO
# ----------------------------------------------------------------------------
# The scratch route holds every other net as a special net, and the router
# keeps the layer's spacing to special wires but not the corner spacing of
# LEF58_CORNERSPACING (run M06: 68 corners of changed nets against held
# nets on M2 and M3, which the kit's deck flags as M2.S.6 and M3.S.6). On
# the spliced database, where every net is a regular net again, the
# router's own checker sees them. This step runs it over the die, and for
# each corner marker between a changed net and another net it writes a
# keep-out for the next round (ROUND_KEEPOUTS, appended) and names the
# changed nets to route again (ROUND_NETS). With nets to route again it also
# writes the spliced database's DEF, from which the next round starts.
#
# A marker's box spans the gap between the two corners. The keep-out is a
# square around the other net's corner alone, of half side the layer's
# corner spacing less its spacing and 1 nm more: a net held at the layer's
# spacing from it keeps the corner spacing from that corner, and the changed
# net's own pin access points stay outside it (run M07, whose first try
# grew the whole box and covered the access points of six M2 landings).
# Between two changed nets both are routed again, with no keep-out, since
# the router keeps the corner spacing between the nets that it routes.
#
# Markers of other kinds that name a changed net are listed and left to
# sign-off's deck: the checker also marks a notch inside one net's stacked
# vias that the merged layout does not hold (run M06).

source flow/platform.tcl
source flow/report.tcl
source flow/eco_wire.tcl

set round $::env(ROUND)
set splice_odb $build_dir/3_splice.odb
read_db $splice_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

open_report $build_dir/4_drc_r$round.rpt

note "corner check of round $round on $splice_odb"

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
# Corner and plain spacing of each routing layer, from the kit's LEF
# ----------------------------------------------------------------------------
set handle [open $tech_lef]
set lef_text [read $handle]
close $handle
set corner_spacing [dict create]
set layer_name ""
set body ""
foreach line [split $lef_text "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
    set body ""
  } elseif {$layer_name ne "" && [regexp "^\\s*END\\s+$layer_name\\s*\$" $line]} {
    if {[regexp {TYPE\s+ROUTING} $body]
        && [regexp {CORNERSPACING[^;]*SPACING\s+([0-9.]+)\s*;} $body -> value]} {
      dict set corner_spacing $layer_name [expr {round($value * $dbu)}]
    }
    set layer_name ""
  } elseif {$layer_name ne ""} {
    append body $line "\n"
  }
}
note "corner spacing from the kit's LEF: $corner_spacing"

if {[dict size $corner_spacing] == 0} {
  fail "no LEF58_CORNERSPACING rule read from $tech_lef"
}

# Metal boxes of a net on one layer: its wire's segments, patches and via
# enclosures, and its special wires.
proc layer_boxes {net layer_name} {
  set shapes [special_shapes $net]
  if {[$net getWire] ne "NULL"} {
    lappend shapes {*}[wire_shapes [$net getWire]]
  }
  set boxes {}
  foreach shape $shapes {
    foreach box [metal_boxes $shape] {
      if {[lindex $box 0] eq $layer_name} {
        lappend boxes [lrange $box 1 4]
      }
    }
  }
  return $boxes
}

# The corner of the marker's box that is a corner of one of the net's boxes.
proc net_corner {net layer_name xl yl xh yh} {
  foreach box [layer_boxes $net $layer_name] {
    lassign $box bxl byl bxh byh
    foreach x [list $xl $xh] {
      foreach y [list $yl $yh] {
        if {($x == $bxl || $x == $bxh) && ($y == $byl || $y == $byh)} {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set markers_file $build_dir/4_drc_r$round.markers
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
set keepouts {}
set reroute [dict create]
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
  set key [list $kind [expr {[llength $touched] > 0 ? "changed" : "unchanged"}]]
  dict incr kinds $key
  if {[llength $touched] == 0} {
    continue
  }
  if {$kind ne "Corner Spacing" || [llength $nets] != 2} {
    lappend other_changed "$kind on $layer at ($xl, $yl) - ($xh, $yh): $nets"
    continue
  }
  foreach name $touched {
    dict set reroute $name 1
  }
  if {[llength $touched] == 2} {
    continue
  }
  if {![dict exists $corner_spacing $layer]} {
    fail "corner marker on $layer, which has no corner rule in $tech_lef"
  }
  foreach name $nets {
    if {$name ni $touched} {
      set other $name
    }
  }
  set box [lmap value [list $xl $yl $xh $yh] {expr {round($value * $dbu)}}]
  set corner [net_corner [$block findNet $other] $layer {*}$box]
  if {$corner eq {}} {
    fail "no corner of $other on $layer at a corner of the marker at ($xl, $yl) - ($xh, $yh)"
  }
  lassign $corner x y
  set grow [expr {[dict get $corner_spacing $layer] - [[$tech findLayer $layer] getSpacing] + 1}]
  lappend keepouts [join [list $layer [expr {$x - $grow}] [expr {$y - $grow}] \
    [expr {$x + $grow}] [expr {$y + $grow}]] "\t"]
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
note "corner markers of changed nets: [llength $keepouts], nets to route again: [dict size $reroute]"
foreach name [lsort [dict keys $reroute]] {
  note "  $name"
}

set handle [open $::env(ROUND_KEEPOUTS) a]
foreach line $keepouts {
  puts $handle $line
}
close $handle
set handle [open $::env(ROUND_NETS) w]
foreach name [lsort [dict keys $reroute]] {
  puts $handle $name
}
close $handle

if {[dict size $reroute] > 0} {
  write_def $build_dir/3_splice.def
  note "wrote $build_dir/3_splice.def for the next round"
}
close $::report
stage_end eco_drc_r$round
