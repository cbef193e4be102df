# ----------------------------------------------------------------------------
# eco_route.tcl  Scratch route of the metal ECO's changed nets
# ----------------------------------------------------------------------------

source flow/platform.tcl

# ----------------------------------------------------------------------------
# Edited design
# ----------------------------------------------------------------------------
# The detailed router crashes on a database that was read from an .odb, so
# this session starts from the DEF that the edit stage wrote beside
# 1_edit.odb, and its database is only a source of wiring for the splice.
set def_file $build_dir/1_edit.def
read_kit_lefs [netlist_flavours $def_file]
read_def $def_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

read_kit_corners [db_flavours] {SS}
set_parasitics

set report_file $build_dir/2_scratch.rpt
set report [open $report_file w]
source flow/routing.tcl

proc step_note {step} {
  step_done $step
  note [format "  %-28s %8.1f s" $step [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

note "scratch route of $def_file"
step_note read_def

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set nets_file $build_dir/eco_nets.txt
set handle [open $nets_file]
set listed [dict create]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set listed $name 1
  }
}
close $handle
if {[dict size $listed] == 0} {
  fail "$nets_file names no net"
}
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$nets_file names $name, which is no net of $def_file"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    fail "$name still has wires in $def_file"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    fail "$name is a special or supply net"
  }
}
note "changed nets: [dict size $listed], from $nets_file"

source flow/eco_wire.tcl

proc net_shapes {net} {
  set shapes [special_shapes $net]
  if {[$net getWire] ne "NULL"} {
    lappend shapes {*}[wire_shapes [$net getWire]]
  }
  return [lsort $shapes]
}

# The shapes are taken the way dbWireShapeItr takes them, which sizes a
# segment by the layer's width alone. A layer with a wrong-way width would
# make the special wires narrower than the real ones.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getWrongWayWidth] != [$layer getWidth]} {
    fail "layer [$layer getName] has a wrong-way width, which wire_shapes does not model"
  }
}

# ----------------------------------------------------------------------------
# DEF against the edited database
# ----------------------------------------------------------------------------
# The DEF holds the edited design only as far as DEF can say it. Every
# instance's place and every net's shapes are compared with 1_edit.odb, so
# that the router sees exactly the obstacles that the splice will meet.
set edit_db [odb::dbDatabase_create]
odb::read_db $edit_db $build_dir/1_edit.odb
set edit_block [[$edit_db getChip] getBlock]

set differences {}
foreach inst [$edit_block getInsts] {
  set other [$block findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend differences "instance [$inst getName] is missing from the DEF"
  } elseif {[[$inst getMaster] getName] ne [[$other getMaster] getName]
            || [$inst getLocation] ne [$other getLocation]
            || [$inst getOrient] ne [$other getOrient]} {
    lappend differences "instance [$inst getName] differs in master, place or orientation"
  }
}
set compared_shapes 0
foreach net [$edit_block getNets] {
  set other [$block findNet [$net getName]]
  if {$other eq "NULL"} {
    lappend differences "net [$net getName] is missing from the DEF"
    continue
  }
  set shapes [net_shapes $net]
  incr compared_shapes [llength $shapes]
  if {$shapes ne [net_shapes $other]} {
    lappend differences "net [$net getName] has other shapes in the DEF"
  }
}

# Ports, routing blockages and tracks bound the route as much as wires do.
proc fixed_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list pin [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes [list obstruction [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach grid [$block getTrackGrids] {
    lappend shapes [list tracks [[$grid getTechLayer] getName] [$grid getGridX] [$grid getGridY]]
  }
  return [lsort $shapes]
}
set fixed [fixed_shapes $edit_block]
if {$fixed ne [fixed_shapes $block]} {
  lappend differences "port shapes, routing obstructions or tracks differ"
}

set edit_counts [list [llength [$edit_block getInsts]] [llength [$edit_block getNets]]]
set def_counts  [list [llength [$block getInsts]] [llength [$block getNets]]]
if {$edit_counts ne $def_counts} {
  lappend differences "instances and nets: $edit_counts in 1_edit.odb, $def_counts in the DEF"
}
odb::dbDatabase_destroy $edit_db
note [format "DEF against 1_edit.odb: %d instances, %d nets, %d net shapes and %d other items\
  compared, %d differences" {*}$edit_counts $compared_shapes [llength $fixed] [llength $differences]]
foreach line [lrange $differences 0 19] {
  note "  $line"
}
if {[llength $differences] > 0} {
  fail "the DEF differs from 1_edit.odb"
}
step_note def_check

# ----------------------------------------------------------------------------
# Rule spacing of the clock trunks
# ----------------------------------------------------------------------------
# A non-default rule's wider spacing is lost when its net is held as a
# special net, because the router keeps only the layer's own spacing to
# special wires. The metal of every rule net is kept here, held wider by
# the rule's extra spacing below, and the changed nets are checked against
# the rule's spacing after the route.
set rule_boxes [dict create]
set rule_box_count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $listed [$net getName]]} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    foreach box [metal_boxes $shape] {
      set layer [$tech findLayer [lindex $box 0]]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        lassign $box name xl yl xh yh
        dict lappend rule_boxes $name [list $xl $yl $xh $yh [$layer_rule getSpacing] [$net getName]]
        incr rule_box_count
      }
    }
  }
}
note "metal of rule nets with a wider spacing: $rule_box_count boxes"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Every net is routed globally before the others are held, because the
# global router counts a special net's wires as no blockage. The changed
# nets' guides then see the other nets' demand, and the held nets' guides
# go unused. The detailed router sees every held shape and is the judge of
# the route.
set congestion_file $build_dir/2_scratch_congestion.rpt
file delete $congestion_file
tee -variable route_output [list global_route -verbose -allow_congestion \
  -congestion_report_file $congestion_file]
set overflow ""
foreach line [split $route_output "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical overflow]} {
    break
  }
}
if {$overflow eq ""} {
  fail "global route printed no congestion table"
}
note "global route overflow: $overflow"
step_note global_route

# ----------------------------------------------------------------------------
# Every other net held as a special net
# ----------------------------------------------------------------------------
# The routers leave special nets alone and see their shapes as obstacles,
# so each unchanged net keeps its shapes as special wires and only the
# changed nets are left to route. A net of two or more pins that has no
# wire and is not listed would be routed here and dropped by the splice.
set layers [dict create]
foreach layer [$tech getLayers] {
  dict set layers [$layer getName] $layer
}
set vias [dict create]
foreach via [$tech getVias] {
  dict set vias [$via getName] $via
}
foreach via [$block getVias] {
  dict set vias [$via getName] $via
}

set held 0
set held_shapes 0
set unlisted_open {}
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getSigType] in {SIGNAL CLOCK}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unlisted_open [$net getName]
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        odb::dbSBox_create $swire [dict get $vias $name] $x $y NONE
      } else {
        lassign $shape name x1 y1 x2 y2
        odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
if {[llength $unlisted_open] > 0} {
  note "unlisted nets without wires: [llength $unlisted_open] [lrange $unlisted_open 0 9]"
  fail "[llength $unlisted_open] nets of two or more pins have no wire and are not listed"
}
note "nets held as special nets: $held, with $held_shapes shapes"

# The margins are obstacles of this session only. The splice copies the
# changed nets alone, so no rule net leaves the session wider.
set margins 0
dict for {name boxes} $rule_boxes {
  set layer [dict get $layers $name]
  foreach box $boxes {
    lassign $box xl yl xh yh spacing rule_net
    set margin [expr {$spacing - [$layer getSpacing]}]
    set swire [lindex [[$block findNet $rule_net] getSWires] 0]
    odb::dbSBox_create $swire $layer [expr {$xl - $margin}] [expr {$yl - $margin}] \
      [expr {$xh + $margin}] [expr {$yh + $margin}] NONE
    incr margins
  }
}
note "rule spacing margins around the rule nets' metal: $margins boxes"
step_note special_nets

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A pin without an access point (DRT-1231) stops the stage. Removing the
# wires of the net that blocks it would route an unchanged net again.
set drc_file  $build_dir/2_scratch_drc.rpt
set route_log $build_dir/2_scratch_drt.log
file delete $drc_file
set route_error [catch {tee -file $route_log [list detailed_route -output_drc $drc_file -verbose 1]} message]

set handle [open $route_log]
set route_text [read $handle]
close $handle
note "pin access, from the router's log:"
foreach line [split $route_text "\n"] {
  if {[regexp {^#(scanned|unique|stdCell|macro|instTerm)|DRT-(0165|0166|1231)} $line]} {
    note "  [string trim $line]"
  }
}
set blocked [regexp -all -inline -line {^.*DRT-1231.*$} $route_text]
if {[llength $blocked] > 0} {
  fail "[llength $blocked] pins without access (DRT-1231), first: [lindex $blocked 0]"
}
if {$route_error} {
  fail "detailed route stopped: $message"
}
step_note detailed_route

set violations [drt::detailed_route_num_drvs]
note [format "  %-28s %10s" "router pass" violations]
set pass "initial route"
foreach line [split $route_text "\n"] {
  if {[regexp {Start (\d+)(?:st|nd|rd|th) (\S.*) iteration} $line -> number kind]} {
    set pass "pass $number, $kind"
  } elseif {[regexp {Number of violations = (\d+)} $line -> count]} {
    note [format "  %-28s %10d" $pass $count]
  }
}
note "violations after the router: $violations"

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------
# Only the via enclosures of the pin vias may lie on M1, so the count of
# M1 segments and patches on the changed nets must be zero.
note [format "  %-64s %5s %10s %6s %6s" net pins "wire (um)" vias M1]
set open_nets {}
set m1_shapes 0
set total_length 0.0
set total_vias 0
foreach name [lsort [dict keys $listed]] {
  set net  [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins >= 2} {
      lappend open_nets $name
    }
    note [format "  %-64s %5d %10s %6s %6s" $name $pins - - -]
    continue
  }
  set length [expr {double([wire_length $wire]) / $dbu}]
  set via_count 0
  set m1_count 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      incr via_count
    } elseif {[lindex $shape 0] eq "M1"} {
      incr m1_count
    }
  }
  note [format "  %-64s %5d %10.2f %6d %6d" $name $pins $length $via_count $m1_count]
  set total_length [expr {$total_length + $length}]
  incr total_vias $via_count
  incr m1_shapes $m1_count
}
note [format "nets routed: %d of %d, wire %.2f um, vias %d, M1 segments and patches %d" \
  [expr {[dict size $listed] - [llength $open_nets]}] [dict size $listed] $total_length \
  $total_vias $m1_shapes]

set too_close {}
foreach name [dict keys $listed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    foreach box [metal_boxes $shape] {
      lassign $box layer xl yl xh yh
      if {![dict exists $rule_boxes $layer]} {
        continue
      }
      foreach rule_box [dict get $rule_boxes $layer] {
        lassign $rule_box rxl ryl rxh ryh spacing rule_net
        set dx [expr {max(0, max($xl, $rxl) - min($xh, $rxh))}]
        set dy [expr {max(0, max($yl, $ryl) - min($yh, $ryh))}]
        set gap [expr {hypot($dx, $dy)}]
        if {$gap < $spacing} {
          lappend too_close [format "%s to %s on %s, %.0f for %d" $name $rule_net $layer $gap $spacing]
        }
      }
    }
  }
}
note "changed metal closer to a rule net than its rule spacing: [llength $too_close]"
foreach line [lrange $too_close 0 9] {
  note "  $line"
}

# No unchanged net may come out of the session with a wire of its own.
set rewired {}
foreach net [$block getNets] {
  if {![dict exists $listed [$net getName]] && [$net getWire] ne "NULL"} {
    lappend rewired [$net getName]
  }
}

write_db $build_dir/2_scratch.odb
step_note write_db

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $rewired] > 0} {
  fail "[llength $rewired] unchanged nets got wires: [lrange $rewired 0 9]"
}
if {$violations > 0} {
  set handle [open $drc_file]
  set markers [split [string trim [read $handle]] "\n"]
  close $handle
  note "first markers of $drc_file:"
  foreach line [lrange $markers 0 39] {
    note "  [string trim $line]"
  }
  fail "$violations routing violations remain, see $drc_file"
}
if {[llength $open_nets] > 0} {
  fail "[llength $open_nets] changed nets have no wire: [lrange $open_nets 0 9]"
}
if {$m1_shapes > 0} {
  fail "$m1_shapes M1 segments or patches on the changed nets"
}
if {[llength $too_close] > 0} {
  fail "[llength $too_close] changed shapes lie closer to a clock trunk than its rule spacing"
}
close $report
stage_end eco_route
