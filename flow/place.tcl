# ----------------------------------------------------------------------------
# place.tcl  Scan swap, placement, repair and placed timing
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/report.tcl

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_kit_liberty [db_flavours] SS
set_dont_use $dont_use_cells
set_parasitics

open_report $build_dir/4_place.rpt

# ----------------------------------------------------------------------------
# Scan flip-flop swap
# ----------------------------------------------------------------------------
# The scan flip-flop has two more pins than the plain one, so the instance is
# rebuilt under its own name on the same nets and place. Scan enable joins
# the scan_en port. Until the chains are stitched, scan input is held on the
# same net, which is constant in both modes, so that no endpoint is left
# open.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [scan_swap_set] {
  set name     [$inst getName]
  set master   [[ord::get_db] findMaster [scan_master_name [[$inst getMaster] getName]]]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets     [dict create]
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  lappend scan_flops $scan
}
global_connect
note "scan swap: [llength $scan_flops] flip-flops"
step_done scan_swap

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any warning while reading the SDC (a name that matches nothing) stops the
# stage.
read_constraints $::env(SDC)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The timing-driven mode reruns the resizer inside the placer at about a
# minute per 11,000 nets, over 20 minutes on this block. By default the
# placement is routability-driven only, and a setup repair after
# legalization takes the place of the placer's own resizing.
set place_density 0.62
set place_args [list -routability_driven -density $place_density]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
step_done global_placement

# ----------------------------------------------------------------------------
# Reset sequencer
# ----------------------------------------------------------------------------
# The sequencer's registers drive the enables of the clk_h and clk_q root
# gates, whose clock arrives ahead of the tree, so those paths lose the
# tree's insertion delay. The placer draws the sequencer towards the unit
# reset registers that it drives (235 um from the root in run V10), so its
# registers and their input cones are moved beside the root cells here, at
# about half density, and legalized with the rest.
proc sequencer_cells {block} {
  set cells {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[is_clock_root_flop [$inst getName]]} {
      if {![$inst isFixed]} {
        lappend cells $inst
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend queue [$term getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {![$term isOutputSignal] || [dict exists $seen [$driver getName]]} {
        continue
      }
      dict set seen [$driver getName] 1
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]
          || [is_clock_root_flop [$driver getName]]} {
        continue
      }
      if {![$driver isFixed]} {
        lappend cells $driver
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cells
}

set sequencer [sequencer_cells $block]
set root_east 0
set root_south ""
foreach inst [$block getInsts] {
  if {[is_clock_root_flop [$inst getName]] && [$inst isFixed]} {
    set box [$inst getBBox]
    set root_east [expr {max($root_east, [$box xMax])}]
    if {$root_south eq "" || [$box yMin] < $root_south} {
      set root_south [$box yMin]
    }
  }
}
if {[llength $sequencer] < 20 || $root_south eq ""} {
  fail "reset sequencer: [llength $sequencer] cells found, root cells placed: [expr {$root_south ne ""}]"
}

set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set span_west  [expr {$root_east + round(0.5 * $dbu)}]
set span_east  [expr {$span_west + round(8.0 * $dbu)}]
set x $span_west
set y $root_south
foreach inst $sequencer {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $span_east} {
    set x $span_west
    set y [expr {$y + $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2 * $width}]
}
note [format "reset sequencer: %d cells moved to x %.1f to %.1f um, y %.1f to %.1f um" \
  [llength $sequencer] [expr {$span_west / double($dbu)}] [expr {$span_east / double($dbu)}] \
  [expr {$root_south / double($dbu)}] [expr {($y + $row_height) / double($dbu)}]]
step_done sequencer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
# test_mode runs from the north edge to the clock root beside the clk_f pin,
# and was driven straight from the port (run V03's global route read slew
# misses on it).
buffer_at_port $block test_mode BUFx12f_ASAP7_75t_L
repair_design
step_done repair_design

# ----------------------------------------------------------------------------
# Detailed placement and setup repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup
step_done repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
step_done detailed_placement
write_db $build_dir/4_place.odb

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
note "macros: [llength $macros] inside the core, none overlapping"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
note "power grid: VDD and VSS connected"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells other than taps, plus macros, over the core less the keep-out.
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]
            || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set keepout     [[lindex [$block getBlockages] 0] getBBox]
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set keepout_area [expr {double([$keepout getDX]) * [$keepout getDY] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]

note [format "die                %.3f x %.3f um" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] \
  [expr {[[$block getDieArea] dy] / double($dbu)}]]
note [format "cells              %d (%.1f um2), taps %.1f um2, macros %.1f um2" \
  $cells $cell_area $tap_area $macro_area]
note [format "utilization        %.1f %% of the core less the keep-out" $utilization]

# ----------------------------------------------------------------------------
# Timing, SS
# ----------------------------------------------------------------------------
tee -variable setup_output {check_setup -verbose}
puts $report $setup_output

# check_setup also lists the forwarded clock's own port and the endpoints
# that only a set_max_delay bounds (the reset synchronizers). The first is
# a clock source and the second are timed, so neither counts as open.
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}

proc find_endpoint {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] >= 0} {
    return [get_pins -quiet $pattern]
  }
  return [get_ports -quiet $pattern]
}

set listed {}
set listing 0
foreach line [split $setup_output "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } else {
    set listing 0
  }
}

set unconstrained {}
foreach name $listed {
  if {[dict exists $clock_sources $name]} {
    continue
  }
  set endpoint [find_endpoint $name]
  if {$endpoint ne ""
      && [llength [find_timing_paths -to $endpoint -group_path_count 1]] > 0} {
    continue
  }
  lappend unconstrained $name
}
note "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"

# check_setup lists the clock pin of every spare flip-flop as unclocked,
# because the island ties it low. Such a register has no path at all, and
# any other unclocked register pin is a fault.
proc tied_spare_clock {name} {
  if {![regexp {^(spare_[^/]*_flop_[0-9]+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [$::block findInst $inst_name]
  return [expr {$inst ne "NULL" && [tied_in_island $inst CLK]}]
}

set spare_clocks 0
set unclocked {}
set listing 0
foreach line [split $setup_output "\n"] {
  if {[regexp {unclocked register/latch pins?\.} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[tied_spare_clock $name]} {
      incr spare_clocks
    } else {
      lappend unclocked $name
    }
  } else {
    set listing 0
  }
}
note "unclocked register pins: [llength $unclocked] [lrange $unclocked 0 9]"
note "spare flip-flop clocks tied low: $spare_clocks, not counted as unclocked"

setup_table

tee -variable paths_output {report_checks -path_delay max -group_path_count 3 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1}
puts $report $paths_output
tee -variable hold_output {report_checks -path_delay min -group_path_count 1 -digits 1}
puts $report $hold_output
tee -variable design_output {report_design_area}
puts $report $design_output

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells are too small to draw at this size, so the picture shows their
# density over the macros and pins, without the supply mesh.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $build_dir/4_place.png
close $report

if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, see $report_file"
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] unclocked register pins, see $report_file"
}
stage_end place
