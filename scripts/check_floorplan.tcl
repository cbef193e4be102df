# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/platform.tcl

set database $build_dir/4_scan.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc check {item ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc level {layer} {
  return [$layer getRoutingLevel]
}

puts "database: $database"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_target  54.0
set utilization_floor   43.0
set aspect_target       1.5
set history_inset       14.0
set flush_limit         2.16
set macro_halo          1.9
set clock_pin_window    2.0

# Edges of the ports, by name
set port_edges {
  {^ffe_data\[}   west
  {^ffe_valid$}   west
  {^clk_f$}       west
  {^test_clk$}    west
  {^rst_n$}       west
  {^dp_rst_n$}    west
  {^pcs_data\[}   east
  {^pcs_valid$}   east
  {^clk_q_out$}   east
  {^cfg_in_}      north
  {^cfg_out_}     north
  {^scan_}        north
  {^test_mode$}   north
}

# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
check die_aspect [expr {abs($aspect - $aspect_target) < 0.005}] \
  [format "%.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]

set keepout_box ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout_box [$blockage getBBox]
  }
}
check keepout_blockage [expr {$keepout_box ne ""}] "hard placement blockage present"
if {$keepout_box eq ""} {
  puts "checks failed: $failures"
  exit 1
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] \
  - [um [$keepout_box getDX]] * [um [$keepout_box getDY]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]

# The clock tree and late repair still add cells, so the placed figure must
# lie below the final target, and not far below it.
check utilization [expr {$utilization <= $utilization_target
  && $utilization >= $utilization_floor}] \
  [format "%.1f %% (placed, %.0f to %.0f %%)" $utilization $utilization_floor \
    $utilization_target]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set side     [um [$keepout_box getDX]]
set quarter  [expr {[um [$core dy]] / 4.0}]
check keepout_size [expr {[$keepout_box getDX] == [$keepout_box getDY]
  && $side >= $quarter - 0.001 && $side < $quarter + 0.271}] \
  [format "%.3f um square, quarter of core height %.3f um" $side $quarter]
check keepout_corner [expr {[$keepout_box xMin] == [$core xMin]
  && [$keepout_box yMin] == [$core yMin]}] "at the south-west core corner"

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_box]} {
    lappend intruders [$inst getName]
  }
}
check keepout_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside [lrange $intruders 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$keepout_box xMin] && [$box yMin] <= [$keepout_box yMin]
      && [$box xMax] >= [$keepout_box xMax] && [$box yMax] >= [$keepout_box yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
check keepout_routing [expr {[llength $missing] == 0}] \
  "routing blockages on [lsort $blocked], missing {$missing}"

set supply_inside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $keepout_box]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[level $layer] < 6} {
        incr supply_inside
      }
    }
  }
}
check keepout_supply [expr {$supply_inside == 0}] \
  "$supply_inside supply shapes below M6 inside"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_edge {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set listed [dict create]
set pin_faults {}
foreach pin_file [lsort [glob pins/*.pins]] {
  set handle [open $pin_file]
  set lines  [split [string trim [read $handle]] "\n"]
  close $handle
  regexp {edge (\w+), layers ([M0-9 ]+),} [lindex $lines 0] -> edge layers
  set previous -1
  foreach port [lrange $lines 1 end] {
    dict incr listed $port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend pin_faults "$port not in the design"
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend pin_faults "$port not placed"
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {[pin_edge $box] ne $edge || $layer ni $layers} {
      lappend pin_faults "$port on [pin_edge $box] $layer, file says $edge $layers"
    }
    if {$edge eq "north"} {
      set position [$box xMin]
    } else {
      set position [$box yMin]
    }
    if {$position <= $previous} {
      lappend pin_faults "$port out of the file's order"
    }
    set previous $position
  }
}

set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name] || [dict get $listed $name] != 1} {
    lappend pin_faults "$name listed [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}] times"
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $port_edges {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted ne [pin_edge $box]} {
    lappend pin_faults "$name on [pin_edge $box], wanted '$wanted'"
  }
  if {[level [$box getTechLayer]] > 7} {
    lappend pin_faults "$name on [[$box getTechLayer] getName]"
  }
  if {[overlaps $box $keepout_box] || ([pin_edge $box] eq "west"
      && [$box yMin] < [$keepout_box yMax])} {
    lappend pin_faults "$name beside the keep-out"
  }
}
check pin_files [expr {[llength $pin_faults] == 0}] \
  "[llength $pin_faults] faults [lrange $pin_faults 0 3]"
check pin_sides [expr {[llength $pin_faults] == 0}] \
  "[llength $pin_faults] faults [lrange $pin_faults 0 3]"

set clock_box [pin_box [$block findBTerm clk_f]]
set clock_gap [um [expr {[$clock_box yMin] - [$keepout_box yMax]}]]
check clk_f_pin [expr {$clock_gap >= 0 && $clock_gap <= $clock_pin_window}] \
  [format "%.2f um above the keep-out" $clock_gap]

set forward_box [pin_box [$block findBTerm clk_q_out]]
set middle [expr {abs(([$forward_box yMin] + [$forward_box yMax]) / 2.0
  - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
check clk_q_out_pin [expr {$middle < 2.0}] \
  [format "%.2f um from the middle of the east edge" $middle]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set sample_rams  {}
set history_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend sample_rams $inst }
    fakeram_256x128    { lappend history_rams $inst }
  }
}
check macro_count [expr {[llength $sample_rams] == 8 && [llength $history_rams] == 2}] \
  "[llength $sample_rams] sample RAMs, [llength $history_rams] history RAMs"

proc on_grid {inst} {
  set box  [$inst getBBox]
  set site [expr {round(0.054 * $::dbu)}]
  set row  [expr {round(0.270 * $::dbu)}]
  return [expr {([$box xMin] - [$::core xMin]) % $site == 0
    && ([$box yMin] - [$::core yMin]) % $row == 0}]
}

# Every signal pin of the macro lies on an M4 track.
proc pins_on_track {inst} {
  set box     [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set off 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        if {$flipped} {
          set y [expr {[$box yMax] - $centre}]
        } else {
          set y [expr {[$box yMin] + $centre}]
        }
        if {($y - 12) % 48 != 0} {
          incr off
        }
      }
    }
  }
  return $off
}

set sample_faults {}
set north 0
set south 0
set columns {}
foreach ram $sample_rams {
  set box    [$ram getBBox]
  set orient [$ram getOrient]
  set name   [$ram getName]
  if {$orient ni {R0 MX}} {
    lappend sample_faults "$name $orient, pins do not face west"
  }
  if {[$box yMin] == [$core yMin]} {
    incr south
  } elseif {[um [expr {[$core yMax] - [$box yMax]}]] < $flush_limit
            && [$box yMax] <= [$core yMax]} {
    incr north
  } else {
    lappend sample_faults "$name not flush with the north or south edge"
  }
  if {![on_grid $ram] || [pins_on_track $ram] > 0} {
    lappend sample_faults "$name off the placement grid or its pins off track"
  }
  lappend columns [$box xMax]
}
set columns [lsort -unique -integer $columns]
check sample_rams [expr {[llength $sample_faults] == 0 && $north == 4 && $south == 4
  && [llength $columns] == 4}] \
  "$north north, $south south, [llength $columns] columns [lrange $sample_faults 0 3]"

set history_faults {}
if {[llength $history_rams] == 2} {
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    $history_rams] ram_a ram_b
  set box_a [$ram_a getBBox]
  set box_b [$ram_b getBBox]
  if {[$ram_a getOrient] ne "R0"} {
    lappend history_faults "RAM A [$ram_a getOrient], wanted R0 facing west"
  }
  if {[$ram_b getOrient] ne "MY"} {
    lappend history_faults "RAM B [$ram_b getOrient], wanted MY facing east"
  }
  set gap [expr {[$box_b xMin] - [$box_a xMax]}]
  if {$gap < 0 || $gap >= round(0.054 * $dbu) || [$box_a yMin] != [$box_b yMin]} {
    lappend history_faults "not back to back"
  }
  set inset [um [expr {[$core xMax] - [$box_b xMax]}]]
  if {abs($inset - $history_inset) > 0.5} {
    lappend history_faults [format "%.2f um inside the east edge" $inset]
  }
  set offset [um [expr {([$box_a yMin] + [$box_a yMax] - [$core yMin] - [$core yMax]) / 2}]]
  if {abs($offset) > 1.1} {
    lappend history_faults [format "%.2f um off centre" $offset]
  }
  foreach ram [list $ram_a $ram_b] {
    if {![on_grid $ram] || [pins_on_track $ram] > 0} {
      lappend history_faults "[$ram getName] off the placement grid or its pins off track"
    }
  }
  check history_rams [expr {[llength $history_faults] == 0}] \
    [format "inset %.2f um, %s" $inset [lrange $history_faults 0 3]]
}

set crowded 0
foreach ram [concat $sample_rams $history_rams] {
  set box  [$ram getBBox]
  set halo [odb::Rect]
  set margin [expr {round($macro_halo * $dbu)}]
  $halo init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $halo]} {
      incr crowded
    }
  }
}
check macro_halo [expr {$crowded == 0}] "$crowded cells inside the macro halos"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
lassign $signal_layers signal_low signal_high
lassign $clock_layers clock_low clock_high
check flow_layers [expr {$signal_high eq "M7" && $clock_high eq "M7"
  && $supply_layers eq {M8 M9}}] \
  "signal $signal_low-$signal_high, clock $clock_low-$clock_high, supply $supply_layers"

set supply_pins {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend supply_pins "$net_name none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins "$net_name [[$box getTechLayer] getName]"
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
check supply_pins [expr {$supply_pins eq {{VDD M9} {VSS M9}}}] "$supply_pins"

# Signal wires come only with routing, where the flow's layer range holds
# them. Here every special net must be a supply.
set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr high_signal
  }
}
set supply_high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [level [$sbox getTechLayer]] > 7
          && [$net getSigType] ni {POWER GROUND}} {
        lappend supply_high [$net getName]
      }
    }
  }
}
check supply_layers [expr {$high_signal == 0 && [llength $supply_high] == 0}] \
  "M8 and M9 carry only VDD and VSS"

# ----------------------------------------------------------------------------
# Scan readiness
# ----------------------------------------------------------------------------
set plain {}
set scan_flops {}
set spare_flops {}
set synchronizers 0
set clock_root 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  if {[is_spare $inst] && [regexp {^SDFH} $master]} {
    lappend spare_flops $inst
  } elseif {[is_synchronizer_flop [$inst getName]]} {
    incr synchronizers
    if {[string match SDF* $master]} {
      lappend plain "[$inst getName] (synchronizer made scan)"
    }
  } elseif {[is_clock_root_flop [$inst getName]] && [string match DFF* $master]} {
    incr clock_root
  } elseif {[regexp {^SDFH} $master]
            && [[$inst findITerm SE] getNet] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain "[$inst getName] $master"
  }
}
check scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan, $synchronizers synchronizer, $clock_root clock root, [llength $spare_flops] spare flip-flops, [llength $plain] others [lrange $plain 0 3]"

# A spare scan flip-flop stays off every chain until a metal change uses it.
# Its clock, data, scan input and scan enable sit on tie-low nets of its own
# island and its output drives nothing.
set spare_faults {}
set spare_set    [dict create]
foreach inst $spare_flops {
  dict set spare_set $inst 1
  set name [$inst getName]
  foreach pin {CLK D SI SE} {
    if {![tied_in_island $inst $pin]} {
      lappend spare_faults "$name/$pin not tied low in its island"
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"
      && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    lappend spare_faults "$name/QN drives [$output getName]"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A clock net is followed back through buffers, inverters and clock gates to
# the root clock gate that names its domain.
set net_domain [dict create]

proc clock_domain {net} {
  if {[dict exists $::net_domain $net]} {
    return [dict get $::net_domain $net]
  }
  set domain none
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_root\.u_(clk_[fhq])_gate\.} [$inst getName] -> name]} {
      set domain $name
    } elseif {[regexp {^(BUF|HB|INV|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {[$input getNet] ne "NULL"} {
        set domain [clock_domain [$input getNet]]
      }
    }
  }
  dict set ::net_domain $net $domain
  return $domain
}

# The placed checkpoint has no chains yet.
if {[file tail $database] ne "4_place.odb"} {
  set chain_count  16
  set scan_enable  [[$block findBTerm scan_en] getNet]
  set chain_of     [dict create]
  set lengths      [dict create]
  set path_faults  {}
  set cover_faults {}
  set cross_faults {}
  set end_faults   {}

  # Each chain is walked back from its scan_out port, where every net has
  # one driver. Buffers and inverters may sit only at the two ends.
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set start "an open pin"
    set flops {}
    set pending 0
    set inner 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set start "net [$net getName]"
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set start [$bterm getName]
          }
        }
        break
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$driver getMTerm] getName] eq "QN"} {
        if {[dict exists $spare_set $inst]} {
          lappend spare_faults "[$inst getName] on chain $index"
        }
        if {[dict exists $chain_of $inst]} {
          lappend cover_faults "[$inst getName] on chains [dict get $chain_of $inst] and $index"
          set start "a flip-flop already chained"
          break
        }
        dict set chain_of $inst $index
        lappend flops $inst
        incr inner $pending
        set pending 0
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        incr pending [expr {[llength $flops] > 0}]
        set net [[$inst findITerm A] getNet]
      } else {
        set start [$inst getName]
        break
      }
    }
    if {$start ne "scan_in\[$index\]" || [llength $flops] == 0 || $inner > 0} {
      lappend path_faults "chain $index from $start, [llength $flops] flip-flops, $inner repeaters inside"
      continue
    }

    set domains [lsort -unique [lmap inst $flops {
      set clock [[$inst findITerm CLK] getNet]
      expr {$clock eq "NULL" ? "none" : [clock_domain $clock]}
    }]]
    if {[llength $domains] != 1 || $domains eq "none"} {
      lappend cross_faults "chain $index on {$domains}"
    } else {
      dict lappend lengths $domains [llength $flops]
    }
    if {[is_synchronizer_flop [[lindex $flops 0] getName]]} {
      lappend end_faults "chain $index ends on [[lindex $flops 0] getName]"
    }
  }

  set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] \
    {^scan_(in|out)\[}]]
  check scan_chains [expr {[llength $path_faults] == 0 && $ports == 2 * $chain_count}] \
    "$ports scan ports, [expr {$chain_count - [llength $path_faults]}] of $chain_count chains scan_in to scan_out [lrange $path_faults 0 3]"

  set unchained 0
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} {
      incr unchained
      lappend cover_faults "[$inst getName] on no chain"
    }
  }
  check scan_coverage [expr {[llength $cover_faults] == 0}] \
    "[dict size $chain_of] chained, $unchained left out [lrange $cover_faults 0 3]"

  check scan_domains [expr {[llength $cross_faults] == 0}] \
    "[llength $cross_faults] chains cross a clock domain [lrange $cross_faults 0 3]"

  set spread {}
  set balanced 1
  dict for {domain counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest  [tcl::mathfunc::max {*}$counts]
    if {$longest - $shortest > 1} {
      set balanced 0
    }
    lappend spread "$domain [llength $counts] x $shortest-$longest"
  }
  check scan_balance [expr {$balanced && [dict size $lengths] > 0}] [join [lsort $spread] ", "]

  check scan_ends [expr {[llength $end_faults] == 0}] \
    "[llength $end_faults] chains end on a synchronizer [lrange $end_faults 0 3]"

  # Every SE reaches the scan_en port through buffers only.
  proc enable_source {net} {
    if {[dict exists $::enable_nets $net]} {
      return [dict get $::enable_nets $net]
    }
    set found 0
    if {$net eq $::scan_enable} {
      set found 1
    } elseif {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"
          && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set found [enable_source [[[$driver getInst] findITerm A] getNet]]
      }
    }
    dict set ::enable_nets $net $found
    return $found
  }
  set enable_nets   [dict create]
  set enable_faults {}
  foreach inst $scan_flops {
    if {![enable_source [[$inst findITerm SE] getNet]]} {
      lappend enable_faults [$inst getName]
    }
  }
  check scan_enable [expr {[llength $enable_faults] == 0}] \
    "[llength $enable_faults] SE pins not fed from scan_en through buffers [lrange $enable_faults 0 3]"
}

if {[llength $spare_flops] == 0} {
  set spare_detail "spare flip-flops: none found"
} elseif {[llength $spare_faults] > 0} {
  set spare_detail "spare flip-flops: [llength $spare_flops], [llength $spare_faults] faults\
    [lrange $spare_faults 0 3]"
} elseif {[file tail $database] eq "4_place.odb"} {
  set spare_detail "spare flip-flops: [llength $spare_flops], tied off, left out as spares"
} else {
  set spare_detail "spare flip-flops: [llength $spare_flops], on no chain, left out as spares"
}
check scan_spares [expr {[llength $spare_flops] > 0 && [llength $spare_faults] == 0}] $spare_detail

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: every item passed"
