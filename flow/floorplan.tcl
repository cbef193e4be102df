# ----------------------------------------------------------------------------
# floorplan.tcl  Die, keep-out, macros, clock root, taps and pins
# ----------------------------------------------------------------------------

source flow/platform.tcl

set netlist   $::env(NETLIST)
set flavours  [netlist_flavours $netlist]
puts "cell flavours: $flavours"

read_kit_lefs $flavours
read_kit_liberty $flavours SS
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Area budget
# ----------------------------------------------------------------------------
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set swap_flops [scan_swap_set]
set swap_area  0.0
foreach inst $swap_flops {
  set master [$inst getMaster]
  set scan [[ord::get_db] findMaster [scan_master_name [$master getName]]]
  set swap_area [expr {$swap_area + [master_area $scan] - [master_area $master]}]
}

# Tree, hold and repair buffers with the hold reserve of section 13 and the
# shift-mode hold buffers of the chain hops added 7.9 % to the scan netlist's
# cell area in run V10, which read 53.58 % on a die sized for 9 %. Sized for
# 8 %, the design lands near the middle of the 53.5 % to 54.5 % band.
set target_utilization  0.54
set growth              1.08
set final_cell_area [expr {($cell_area + $swap_area) * $growth}]

# Spare islands are final cells: no repair or tree buffer joins them, so
# they take no allowance.
set spare_count  [llength [spare_islands]]
set spare_area   [expr {$spare_count * [spare_island_area]}]
set needed_area  [expr {($final_cell_area + $spare_area + $macro_area) / $target_utilization}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# The die is 3:2. The core, less the square keep-out of a quarter of its
# height, must hold the needed area. An even row count keeps the die width
# on the site grid at exactly 1.5 times the height.
set row_height  0.270
set site_width  0.054
set margin      2.160

proc free_area {die_height} {
  set core_height [expr {$die_height - 2 * $::margin}]
  set core_width  [expr {1.5 * $die_height - 2 * $::margin}]
  return [expr {$core_width * $core_height - pow($core_height / 4.0, 2)}]
}

set low  10.0
set high 2000.0
while {$high - $low > 0.001} {
  set middle [expr {($low + $high) / 2.0}]
  if {[free_area $middle] < $needed_area} {
    set low $middle
  } else {
    set high $middle
  }
}
set rows        [expr {2 * int(ceil(($high - 2 * $margin) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {1.5 * $die_height}]
set core_width  [expr {$die_width - 2 * $margin}]

set core_x0  $margin
set core_y0  $margin
set core_x1  [expr {$die_width - $margin}]
set core_y1  [expr {$die_height - $margin}]

set keepout  [expr {ceil($core_height / 4.0 / $row_height) * $row_height}]
set keepout_x1  [expr {$core_x0 + $keepout}]
set keepout_y1  [expr {$core_y0 + $keepout}]
set free_core   [expr {$core_width * $core_height - $keepout * $keepout}]

puts [format "synthesized cell area   %10.1f um2" $cell_area]
puts [format "scan swap (%d flops)  %10.1f um2" [llength $swap_flops] $swap_area]
puts [format "with %4.1f %% allowance   %10.1f um2" [expr {100 * ($growth - 1)}] $final_cell_area]
puts [format "spare islands (%2d)      %10.1f um2" $spare_count $spare_area]
puts [format "macro area              %10.1f um2" $macro_area]
puts [format "needed at %2.0f %%          %10.1f um2" [expr {100 * $target_utilization}] $needed_area]
puts [format "die                     %.3f x %.3f um" $die_width $die_height]
puts [format "core                    %.3f x %.3f um (%d rows)" $core_width $core_height $rows]
puts [format "keep-out                %.3f um square" $keepout]
puts [format "core less keep-out      %10.1f um2" $free_core]
puts [format "expected utilization    %10.1f %%" \
  [expr {100.0 * ($final_cell_area + $spare_area + $macro_area) / $free_core}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------
# Cells are kept out by a hard blockage over the core part. Routing below M6
# is blocked from the die corner, so that the margin stays clear as well.
create_blockage -region [list $core_x0 $core_y0 $keepout_x1 $keepout_y1]

# The tap inserter does not cut rows at a blockage, so the rows beside the
# keep-out are shortened to start at its east side. The row on its north
# edge is shortened too, because its rail would lie half inside.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [um $keepout_y1]} {
    continue
  }
  set name        [$row getName]
  set site        [$row getSite]
  set orient      [$row getOrient]
  set site_dbu    [$site getWidth]
  set origin_x    [um $keepout_x1]
  set sites       [expr {([$box xMax] - $origin_x) / $site_dbu}]
  set y           [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $y $orient HORIZONTAL \
    $sites $site_dbu
}

foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [um $keepout_x1] [um $keepout_y1]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_index $found]
}

# Order by the first index in the hierarchical name (group 0 to 7), then by
# name (history RAM A before B).
proc name_index {inst} {
  if {[regexp {[\[_]([0-9]+)\]?} [$inst getName] -> index]} {
    return $index
  }
  return 0
}

proc compare_by_index {a b} {
  set order [expr {[name_index $a] - [name_index $b]}]
  if {$order != 0} {
    return $order
  }
  return [string compare [$a getName] [$b getName]]
}

proc hier_area {pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Macro pins lie on M4 at one edge. An origin on these grids puts every pin
# on an M4 track and the macro on the row grid.
set m4_offset  0.012
set m4_pitch   0.048

proc first_pin_y {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      return [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]
    }
  }
}

proc pin_on_track {y master orientation} {
  set height [expr {double([$master getHeight]) / $::dbu}]
  set pin_y  [first_pin_y $master]
  if {$orientation eq "MX"} {
    set pin_y [expr {$height - $pin_y}]
  }
  set phase [expr {fmod($y + $pin_y - $::m4_offset + 1000 * $::m4_pitch, $::m4_pitch)}]
  return [expr {$phase < 0.0005 || $phase > $::m4_pitch - 0.0005}]
}

proc snap_row {y direction} {
  set rows [expr {($y - $::core_y0) / $::row_height}]
  if {$direction eq "down"} {
    set rows [expr {floor($rows + 1e-6)}]
  } else {
    set rows [expr {ceil($rows - 1e-6)}]
  }
  return [expr {$::core_y0 + $rows * $::row_height}]
}

proc snap_site {x} {
  return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

proc snap_site_down {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}

# Highest row-grid origin at or below y_limit with pins on track.
proc flush_north {master orientation y_limit} {
  set y [snap_row $y_limit down]
  while {![pin_on_track $y $master $orientation]} {
    set y [expr {$y - $::row_height}]
  }
  return $y
}

proc flush_south {master orientation y_limit} {
  set y [snap_row $y_limit up]
  while {![pin_on_track $y $master $orientation]} {
    set y [expr {$y + $::row_height}]
  }
  return $y
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "  %-48s %-20s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

set sample_rams   [macros_of fakeregfile_128x64]
set history_rams  [macros_of fakeram_256x128]
if {[llength $sample_rams] != 8 || [llength $history_rams] != 2} {
  error "expected 8 sample RAMs and 2 history RAMs, found\
    [llength $sample_rams] and [llength $history_rams]"
}
set sample_master   [[lindex $sample_rams 0] getMaster]
set history_master  [[lindex $history_rams 0] getMaster]
set sample_width    [expr {double([$sample_master getWidth]) / $dbu}]
set sample_height   [expr {double([$sample_master getHeight]) / $dbu}]
set history_width   [expr {double([$history_master getWidth]) / $dbu}]
set history_height  [expr {double([$history_master getHeight]) / $dbu}]

# History RAMs back to back, 14 um inside the east edge, centred. The RAM
# width is no whole number of sites, so RAM A stands up to one site off
# RAM B to keep both on the site grid.
set history_b_x  [snap_site [expr {$core_x1 - 14.0 - $history_width}]]
set history_a_x  [snap_site_down [expr {$history_b_x - $history_width}]]
set centre_y     [expr {$core_y0 + ($core_height - $history_height) / 2.0}]
set above_y      [flush_south $history_master R0 $centre_y]
set below_y      [flush_north $history_master R0 $centre_y]
if {$above_y - $centre_y < $centre_y - $below_y} {
  set history_y $above_y
} else {
  set history_y $below_y
}

# Writer strip and result-select strip widths follow their logic area at
# the target utilization over the rows that they span.
set strip_height    [expr {$core_height - $keepout}]
set writer_width    [expr {max(8.0, [hier_area {^[^.]*sample_writer[^.]*\.}] \
  * $growth / $target_utilization / $strip_height)}]
set select_width    [expr {max(6.0, [hier_area {^[^.]*reorder[^.]*\.}] \
  * $growth / $target_utilization / $core_height)}]
set array_x0        [expr {$core_x0 + $writer_width}]
set array_x1        [expr {$history_a_x - $select_width}]
set column_width    [expr {($array_x1 - $array_x0) / 4.0}]

puts [format "writer strip %.1f um, result select %.1f um, group columns %.1f um" \
  $writer_width $select_width $column_width]
puts "macro placement:"

# Sample RAMs at the east side of each group column, south row for groups
# 0 to 3 and north row for groups 4 to 7. R0 or MX both face the pins west,
# so the north RAM takes whichever lies closer to the core edge.
foreach ram $sample_rams group {0 1 2 3 4 5 6 7} {
  set column [expr {$group % 4}]
  set x [snap_site [expr {$array_x0 + ($column + 1) * $column_width - $sample_width}]]
  if {$group < 4} {
    place_at $ram $x [flush_south $sample_master R0 $core_y0] R0
  } else {
    set limit [expr {$core_y1 - $sample_height}]
    set y_r0 [flush_north $sample_master R0 $limit]
    set y_mx [flush_north $sample_master MX $limit]
    if {$y_mx >= $y_r0} {
      place_at $ram $x $y_mx MX
    } else {
      place_at $ram $x $y_r0 R0
    }
  }
}

place_at [lindex $history_rams 0] $history_a_x $history_y R0
place_at [lindex $history_rams 1] $history_b_x $history_y MY

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set macro_halo 2.0
tapcell \
  -distance       25 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The cells that carry the clocks at the root are packed row by row beside
# the clk_f pin, on the first rows above the keep-out: the test mux, the three
# root gates, and the clk_q_out register with its mux and port buffer. They
# are found from the two clock ports. The root's other registers are sinks of
# the clk_f tree and are placed with the rest.
proc wrapper_cells {inst} {
  set name [$inst getName]
  set prefix [string range $name 0 [string last . $name]]
  set cells {}
  foreach other [$::block getInsts] {
    if {[string first $prefix [$other getName]] == 0
        && [string first . [string range [$other getName] [string length $prefix] end]] < 0} {
      lappend cells $other
    }
  }
  return $cells
}

proc net_of_port {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock port $name not found"
  }
  return [$port getNet]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "[$inst getName] drives no net"
}

set root_insts {}
foreach term [[net_of_port clk_f] getITerms] {
  set mux [$term getInst]
  lappend root_insts {*}[wrapper_cells $mux]
  foreach gate_term [[output_net $mux] getITerms] {
    if {![$gate_term isOutputSignal]} {
      lappend root_insts [$gate_term getInst]
    }
  }
}
set port_buffer [driver_of [net_of_port clk_q_out]]
set out_mux [driver_of [[$port_buffer findITerm A] getNet]]
set divider [forwarded_clock_register $block]
lappend root_insts $port_buffer $divider {*}[wrapper_cells $out_mux]

# The register's output may pass an inverter on its way to the mux.
set between [driver_of [[$out_mux findITerm A1] getNet]]
if {$between ne $divider} {
  lappend root_insts $between
}
set root_insts [lsort -unique $root_insts]
set gate_count [llength [lsearch -all -regexp [lmap inst $root_insts {[$inst getMaster] getName}] {^ICG}]]
if {$gate_count != 3 || [llength $root_insts] < 8} {
  error "clock root cells: expected the test mux, three root gates and the clk_q_out path, found\
    [lmap inst $root_insts {$inst getName}]"
}

proc root_rank {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AO22|INV)} $master] && [string match *mux* [$inst getName]]} {
    return 0
  }
  if {[regexp {^ICG} $master]} {
    return 1
  }
  if {[regexp {^BUF} $master]} {
    return 3
  }
  return 2
}

proc compare_root {a b} {
  set order [expr {[root_rank $a] - [root_rank $b]}]
  if {$order != 0} {
    return $order
  }
  return [string compare [$a getName] [$b getName]]
}

set swap_names [dict create]
foreach inst $swap_flops {
  dict set swap_names [$inst getName] 1
}

proc placed_width {inst} {
  set master [$inst getMaster]
  if {[dict exists $::swap_names [$inst getName]]} {
    set master [[ord::get_db] findMaster [scan_master_name [$master getName]]]
  }
  return [$master getWidth]
}

# Occupied spans of each row, from the taps
proc row_spans {row} {
  set box  [$row getBBox]
  set spans {}
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      set ibox [$inst getBBox]
      if {[$ibox yMin] == [$box yMin]} {
        lappend spans [list [$ibox xMin] [$ibox xMax]]
      }
    }
  }
  return $spans
}

set root_width  [um 6.0]
set site_dbu    [um $site_width]
set pending     [lsort -command compare_root $root_insts]
set root_rows   {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [um $keepout_y1] && [$box xMin] <= [um $core_x0]} {
    lappend root_rows [list [$box yMin] $row]
  }
}
foreach entry [lsort -integer -index 0 $root_rows] {
  if {[llength $pending] == 0} {
    break
  }
  set row   [lindex $entry 1]
  set box   [$row getBBox]
  set spans [row_spans $row]
  set x     [expr {[$box xMin] + [um 0.5]}]
  set x     [expr {[$box xMin] + (($x - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set limit [expr {[$box xMin] + $root_width}]
  while {[llength $pending] > 0} {
    set inst  [lindex $pending 0]
    set width [placed_width $inst]
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      }
    }
    if {$x + $width > $limit} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    set pending [lrange $pending 1 end]
  }
}
if {[llength $pending] > 0} {
  error "[llength $pending] clock root cells found no room"
}
puts "clock root: [llength $root_insts] cells placed beside clk_f"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin file holds one edge: a header naming the edge, its layers and the
# span along it, then one port bit a line in order. Pins alternate between
# the layers and are spread evenly, each on a track of its layer.
set track_grid [dict create \
  M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}]

proc snap_track {value layer} {
  lassign [dict get $::track_grid $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set placed_ports [dict create]
foreach pin_file [lsort [glob pins/*.pins]] {
  set handle [open $pin_file]
  set lines  [split [string trim [read $handle]] "\n"]
  close $handle
  set header [lindex $lines 0]
  if {![regexp {edge (\w+), layers ([M0-9 ]+), span ([0-9.]+) ([0-9.]+)} \
        $header -> edge layers from to]} {
    error "$pin_file: bad header"
  }
  set ports [lrange $lines 1 end]
  switch $edge {
    west  { set start [expr {$keepout_y1 + 1.0}]; set end [expr {$core_y1 - 0.5}] }
    east  { set start [expr {$core_y0 + 0.5}];    set end [expr {$core_y1 - 0.5}] }
    north { set start [expr {$core_x0 + 0.5}];    set end [expr {$core_x1 - 0.5}] }
    default { error "$pin_file: edge $edge not used" }
  }
  set length [expr {$end - $start}]
  set end    [expr {$start + $to * $length}]
  set start  [expr {$start + $from * $length}]
  set step   [expr {($end - $start) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer    [lindex $layers [expr {$index % [llength $layers]}]]
    set position [snap_track [expr {$start + ($index + 0.5) * $step}] $layer]
    switch $edge {
      west  { set location [list 0 $position];           set size {0.240 0.024} }
      east  { set location [list $die_width $position];  set size {0.240 0.024} }
      north { set location [list $position $die_height]; set size {0.024 0.240} }
    }
    if {$layer in {M6 M7}} {
      set size [lmap value $size {expr {$value == 0.024 ? 0.032 : $value}}]
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    dict set placed_ports $port $edge
    incr index
  }
  puts "$pin_file: [llength $ports] pins on the $edge edge"
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed_ports [$bterm getName]]} {
    error "port [$bterm getName] is in no pin file"
  }
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db $build_dir/2_floorplan.odb
stage_end floorplan
