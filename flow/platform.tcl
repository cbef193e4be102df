# ----------------------------------------------------------------------------
# platform.tcl  ASAP7 views and settings shared by the stages
# ----------------------------------------------------------------------------

set design     farnham_dfe
set platform   $::env(FLOW_HOME)/platforms/asap7
set build_dir  $::env(BUILD_DIR)
set stage_start [clock milliseconds]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set lib_dir      $platform/lib/NLDM
set macro_names  {fakeregfile_128x64 fakeram_256x128}
set vt_order     {L R SL}
set vt_names     [dict create L LVT R RVT SL SLVT]
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L

proc cell_lef {vt} {
  return $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc cell_libs {vt corner} {
  set name [dict get $::vt_names $vt]
  return [list \
    $::lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
    $::lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
}

# LVT is always read. The other flavours are read only where the netlist or
# the database already uses them, so that repair cannot reach for SLVT.
proc netlist_flavours {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set flavours {L}
  foreach vt {R SL} {
    if {[regexp "_ASAP7_75t_${vt}\[ \t\n\]" $text]} {
      lappend flavours $vt
    }
  }
  return $flavours
}

proc db_flavours {} {
  set flavours {L}
  foreach lib [[ord::get_db] getLibs] {
    foreach vt {R SL} {
      if {[string match "*_${vt}_1x_*" [$lib getName]] && $vt ni $flavours} {
        lappend flavours $vt
      }
    }
  }
  return $flavours
}

proc read_kit_lefs {flavours} {
  read_lef $::tech_lef
  foreach vt $flavours {
    read_lef [cell_lef $vt]
  }
  foreach macro $::macro_names {
    read_lef $::platform/lef/$macro.lef
  }
}

# The kit's Liberty has output-pin timing groups that OpenSTA warns about
# on every read (STA-1212). They carry no arc that is used.
suppress_message STA 1212

# Thin cells crowd the pins, so repair and the tree builder leave them
# alone. Flip-flops and clock gates keep their drive. Resizing a scan
# flip-flop makes the resizer estimate the 26,000-pin scan enable net again,
# which took placement from minutes to most of an hour. SLVT is kept for the
# clock buffers, which the tree stage places by name.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQN* ICG* *_ASAP7_75t_SL}

proc read_kit_liberty {flavours corner} {
  foreach vt $flavours {
    foreach lib [cell_libs $vt $corner] {
      read_liberty $lib
    }
  }
  foreach macro $::macro_names {
    read_liberty $::lib_dir/$macro.lib
  }
}

# Setup is timed at SS and hold at SS and FF. The RAMs have one typical view,
# which serves every corner. Reading it again for the second corner draws a
# warning (STA-1140) that is harmless.
proc read_kit_corners {flavours corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach vt $flavours {
      foreach lib [cell_libs $vt $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
    foreach macro $::macro_names {
      read_liberty -corner [string tolower $corner] $::lib_dir/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the power mesh.
# The global router gives the clock range to clock nets that drive no
# register, so the trunks, the H-tree, the taps and the local trees' inner
# nets run on M6 and M7, and leaf nets take the signal range.
set signal_layers  {M2 M7}
set clock_layers   {M6 M7}
set supply_layers  {M8 M9}

# The kit gives M8 and M9 no resistance. The values are the extraction
# rules' figures, so that grid analysis can run.
proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_routing_layers \
    -signal [join $::signal_layers -] \
    -clock  [join $::clock_layers -]
  set_global_routing_layer_adjustment [join $::signal_layers -] 0.25
}

# ----------------------------------------------------------------------------
# Scan flip-flop swap set
# ----------------------------------------------------------------------------
# Every rising-edge plain flip-flop becomes the scan flip-flop of equal drive,
# except the synchronizers' two stages and the clock root's registers. The
# root's registers stay out of the chains, so that a shift never changes the
# phase or the reset sequence.
proc is_synchronizer_flop {name} {
  return [regexp {sync_(first|last)(_reg)?(\[[0-9]+\])?$} $name]
}

proc is_clock_root_flop {name} {
  return [string match u_clock_root.* $name]
}

proc scan_swap_set {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master]
        && ![is_synchronizer_flop [$inst getName]]
        && ![is_clock_root_flop [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc scan_master_name {master} {
  regsub {^DFFHQN} $master SDFH name
  return $name
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
# Every island holds these cells, named <island>_<role>_<i>. Each input pin
# is tied to the island's tie-low net <island>_low_<tie>, and every output is
# left open. The table gives each island's place as fractions of the core.
set spare_table flow/spare_islands.tsv
set spare_cells {
  nand2  4  NAND2x1_ASAP7_75t_L  1
  nor2   4  NOR2x1_ASAP7_75t_L   1
  aoi22  2  AOI22x1_ASAP7_75t_L  2
  oai22  2  OAI22x1_ASAP7_75t_L  2
  xor2   2  XOR2x2_ASAP7_75t_L   3
  inv    4  INVx1_ASAP7_75t_L    3
  buf    2  BUFx4_ASAP7_75t_L    3
  delay  2  HB2xp67_ASAP7_75t_L  3
  flop   4  SDFHx1_ASAP7_75t_L   0
  tie    4  TIELOx1_ASAP7_75t_L  -
}

# Spare cells are dont_touch, so every global_connect skips them with
# ODB-0383, a thousand lines a stage. The spares stage connects their
# supply pins before it marks them.
suppress_message ODB 383

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# True when each named pin of a spare is on a net driven by a tie-low cell of
# the spare's own island.
proc tied_in_island {inst pins} {
  set island [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {}]
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]
        || ![string match ${island}_tie_* [$driver getName]]} {
      return 0
    }
  }
  return 1
}

# Returns {name unit x y} for each island of the table.
proc spare_islands {} {
  set handle [open $::spare_table]
  set lines [split [read $handle] "\n"]
  close $handle
  set islands {}
  set header 1
  foreach line $lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {$header} {
      set header 0
      continue
    }
    lassign [split $line "\t"] name unit x y
    if {![string match spare_* $name] || ![string is double -strict $x]
        || ![string is double -strict $y]} {
      error "$::spare_table: bad line '$line'"
    }
    lappend islands [list $name $unit $x $y]
  }
  return $islands
}

proc spare_island_area {} {
  set area 0.0
  foreach {role count master_name tie} $::spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name not found"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Clock distribution points
# ----------------------------------------------------------------------------
# The H-tree ends in eight tap points, at the centres of four columns by two
# rows of the core. Registers that no clock gate serves are halved along the
# longer side of their box until no group holds more than group_limit and no
# box is longer than group_span um. The scan stage forms the groups and the
# tree stage builds one gate-level cell for each, so that chain neighbours
# share a group. Sparse groups stretched over 90 um put a third buffer level
# and 45 ps of wire into their local trees (run C08).
set group_limit 64
set group_span  40.0

proc tap_points {block} {
  set core [$block getCoreArea]
  set points {}
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      lappend points [list \
        [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / 4.0)}] \
        [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / 2.0)}]]
    }
  }
  return $points
}

proc tap_region {block x y} {
  set core [$block getCoreArea]
  set column [expr {min(3, max(0, int(4.0 * ($x - [$core xMin]) / [$core dx])))}]
  set row    [expr {min(1, max(0, int(2.0 * ($y - [$core yMin]) / [$core dy])))}]
  return [expr {$row * 4 + $column}]
}

# Points are {x y item}. Returns lists of points.
proc split_groups {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1
      || ([llength $points] <= $limit && max($width, $height) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

proc group_centre {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# A group of a few registers, an outlier left by the span rule, stays a group
# of its own. Merged into the nearest group, an outlier stretched that
# group's box, and its local root stood 30 um from the matching buffer
# (45 ps at SS, run C11). Returns lists of items.
proc gate_groups {points limit span} {
  return [lmap group [split_groups $points $limit $span] {
    lmap point $group {lindex $point 2}
  }]
}

# The clk_q_out register hangs on the clk_f root gate, ahead of the tree.
proc forwarded_clock_register {block} {
  set port [$block findBTerm clk_q_out]
  set inst ""
  set net [$port getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A1]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no register found behind clk_q_out"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A constant input port that reaches far across the die gets one buffer
# beside its pin, which then drives every load of the port. buffer_ports
# leaves such ports alone (scan_en is under case analysis, test_mode reaches
# the clock muxes), and repair does not mend a constant net, so without the
# buffer the port's driving cell alone drives the whole net.
proc buffer_at_port {block port_name master_name {name ""}} {
  if {$name eq ""} {
    set name ${port_name}_port
  }
  set bterm  [$block findBTerm $port_name]
  set net    [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set pin    [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core   [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]),
                   [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]),
                   [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------------
# Stage end
# ----------------------------------------------------------------------------
proc peak_memory_mb {} {
  set handle [open /proc/[pid]/status]
  set text [read $handle]
  close $handle
  regexp {VmHWM:\s+([0-9]+)} $text -> kb
  return [expr {$kb / 1024}]
}

proc step_done {step} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "step %-20s done at %8.1f s" $step $seconds]
}

proc stage_end {stage} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "%-12s %8.1f s  %6d MB peak" $stage $seconds [peak_memory_mb]]
}
