# ----------------------------------------------------------------------------
# bad_layout.tcl  Damaged database copies for the check self-test
# ----------------------------------------------------------------------------

set case     $::env(CASE)
set database $::env(ODB)
set output   $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc counted {master} {
  return [expr {![$master isBlock]
    && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
    && ![string match ENDCAP* [$master getType]]
    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Keep-out corner, from the hard placement blockage
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set inside_x [expr {[$keepout xMin] + [um 20.0]}]
set inside_y [expr {[$keepout yMin] + [um 20.0]}]

proc draw_wire {net layer_name x0 y0 x1 y1 {via_name ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  if {$via_name ne ""} {
    $encoder addTechVia [$::tech findVia $via_name]
  }
  $encoder end
}

proc first_signal_net {} {
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"
        && [$net getWire] eq "NULL"} {
      return $net
    }
  }
  error "no unrouted signal net found"
}

set cases {
  slvt utilization_low utilization_inside utilization_high
  keepout_cell keepout_wire keepout_special keepout_obstruction keepout_pin
  keepout_fill keepout_allowed moved_cell spares_removed spare_turned
}
if {$case ni $cases} {
  error "unknown case $case, known: $cases"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
if {$case eq "slvt"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set cells {}
  foreach inst [$block getInsts] {
    if {[counted [$inst getMaster]]} {
      lappend cells $inst
    }
  }
  set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $wanted} {
      break
    }
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts "$swapped of [llength $cells] cells swapped to SLVT"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells are added or removed until the utilization reaches the case's figure,
# so that the cases do not depend on the stage of the input database.
set utilization_targets {utilization_low 52.5 utilization_inside 54.0 utilization_high 55.5}
if {[dict exists $utilization_targets $case]} {
  set used  0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[counted $master] || [$master isBlock]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[counted $master]} {
      lappend cells $inst
    }
  }
  set free [expr {double([$core dx]) * [$core dy]
    - double([$keepout getDX]) * [$keepout getDY]}]
  set wanted [expr {[dict get $utilization_targets $case] / 100.0 * $free}]

  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  set added   0
  set removed 0
  if {$used < $wanted} {
    while {$used < $wanted} {
      odb::dbInst_create $block $master extra_buffer_$added
      set used [expr {$used + $area}]
      incr added
    }
  } else {
    while {$used > $wanted} {
      set inst [lindex $cells $removed]
      set cell_master [$inst getMaster]
      set used [expr {$used - double([$cell_master getWidth]) * [$cell_master getHeight]}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts [format "%d BUFx16f cells added, %d cells removed, %.2f %% used" \
    $added $removed [expr {100.0 * $used / $free}]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
if {$case eq "keepout_cell"} {
  foreach inst [$block getInsts] {
    if {[counted [$inst getMaster]]} {
      $inst setLocation $inside_x $inside_y
      $inst setPlacementStatus PLACED
      puts "[$inst getName] moved into the keep-out"
      break
    }
  }
}

if {$case eq "keepout_wire"} {
  set net [first_signal_net]
  draw_wire $net M3 $inside_x $inside_y $inside_x [expr {$inside_y + [um 10.0]}] VIA34
  puts "M3 wire and V3 via of [$net getName] drawn in the keep-out"
}

if {$case eq "keepout_special"} {
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M2] $inside_x $inside_y \
    [expr {$inside_x + [um 10.0]}] [expr {$inside_y + 18}] STRIPE
  puts "M2 supply strap drawn in the keep-out"
}

if {$case eq "keepout_obstruction"} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
      odb::dbObstruction_destroy $obstruction
      puts "M3 routing obstruction removed"
    }
  }
}

if {$case eq "keepout_pin"} {
  set bpin [lindex [[$block findBTerm clk_f] getBPins] 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin [$tech findLayer M4] 0 $inside_y 240 [expr {$inside_y + 24}]
  puts "clk_f pin moved beside the keep-out, inside the blocked margin"
}

if {$case eq "keepout_fill"} {
  odb::dbFill_create $block 0 0 [$tech findLayer M4] $inside_x $inside_y \
    [expr {$inside_x + [um 1.0]}] [expr {$inside_y + [um 1.0]}]
  puts "M4 fill shape drawn in the keep-out"
}

# Shapes that the keep-out allows: M7 and an M6 strap over it, and M3
# outside it.
if {$case eq "keepout_allowed"} {
  set net [first_signal_net]
  draw_wire $net M7 $inside_x $inside_y [expr {$inside_x + [um 10.0]}] $inside_y VIA67
  set outside_x [expr {[$keepout xMax] + [um 30.0]}]
  draw_wire [first_signal_net] M3 $outside_x $inside_y $outside_x \
    [expr {$inside_y + [um 10.0]}] VIA34
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M6] $inside_x $inside_y \
    [expr {$inside_x + [um 10.0]}] [expr {$inside_y + 288}] STRIPE
  puts "M7 wire, V6 via and M6 strap in the keep-out, M3 wire outside"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {$case eq "moved_cell"} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[counted [$inst getMaster]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $site_width}] $y
      if {[$inst getLocation] ne [list [expr {$x + $site_width}] $y]} {
        error "[$inst getName] did not move"
      }
      puts "[$inst getName] moved from ($x, $y) east by one site of $site_width"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
# Spare cells and their tie nets are dont_touch, so the flags are cleared
# before they are removed.
if {$case eq "spares_removed"} {
  set spares {}
  set ties   [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
          dict set ties $net 1
        }
      }
    }
  }
  if {[llength $spares] == 0} {
    error "no spare cells (spare_*) in $database"
  }
  dict for {net _} $ties {
    $net setDoNotTouch 0
  }
  foreach inst $spares {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  dict for {net _} $ties {
    odb::dbNet_destroy $net
  }
  puts "[llength $spares] spare cells and [dict size $ties] tie nets removed"
}

# A flip-flop and an XOR2 of the first island are turned by 90 degrees, an
# orientation that no row allows. A FIRM cell cannot be turned, so each is
# PLACED for the change.
if {$case eq "spare_turned"} {
  set island ""
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_.+)_flop_0$} [$inst getName] -> island]} {
      break
    }
  }
  if {$island eq ""} {
    error "no spare flip-flop (spare_*_flop_0) in $database"
  }
  foreach name [list ${island}_flop_0 ${island}_xor2_0] {
    set inst   [$block findInst $name]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "$name turned to R90 at ($x, $y)"
  }
}

write_db $output
puts "written $output"
