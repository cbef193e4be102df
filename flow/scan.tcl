# ----------------------------------------------------------------------------
# scan.tcl  Scan chain stitching by clock domain, branch and location
# ----------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_kit_liberty [db_flavours] SS

set report_file $build_dir/4_scan.rpt
set report [open $report_file w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "FAIL: $text"
  close $::report
  error $text
}

set chain_count 16
set domains     {clk_f clk_h clk_q}
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
set buffers     [dict create]
set inverters   [dict create]
set clock_gates [dict create]
foreach cell [get_cells -filter "is_buffer == 1" *] {
  dict set buffers [sta::sta_to_db_inst $cell] 1
}
foreach cell [get_cells -filter "is_inverter == 1" *] {
  dict set inverters [sta::sta_to_db_inst $cell] 1
}
foreach cell [get_cells -filter "is_clock_gate == 1" *] {
  dict set clock_gates [sta::sta_to_db_inst $cell] 1
}

proc is_repeater {inst} {
  return [expr {[dict exists $::buffers $inst] || [dict exists $::inverters $inst]}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# The root of each domain is the output of its root clock gate, the one net
# of the gate wrapper that leaves it.
set root_domain [dict create]
foreach domain $domains {
  set prefix u_clock_root.u_${domain}_gate.
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![string match $prefix* [[$sink getInst] getName]]} {
          lappend roots [$iterm getNet]
          break
        }
      }
    }
  }
  if {[llength [lsort -unique $roots]] != 1} {
    fail "expected one root net leaving $prefix*, found [llength [lsort -unique $roots]]"
  }
  dict set root_domain [lindex $roots 0] $domain
  note [format "root %-6s %s" $domain [[lindex $roots 0] getName]]
}

# ----------------------------------------------------------------------------
# Flip-flop domains
# ----------------------------------------------------------------------------
# A clock net is followed back through buffers, inverters and clock gates.
# It ends at a mux root (a domain), at an input port, or at any other cell,
# which is an error for a scan flip-flop.
set net_source [dict create]

proc clock_source {net} {
  if {[dict exists $::net_source $net]} {
    return [dict get $::net_source $net]
  }
  if {[dict exists $::root_domain $net]} {
    set source [list domain [dict get $::root_domain $net]]
  } else {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set port [input_port $net]
      if {$port eq "NULL"} {
        set source [list undriven [$net getName]]
      } else {
        set source [list port [$port getName]]
      }
    } else {
      set inst [$driver getInst]
      set inputs [signal_inputs $inst]
      if {[dict exists $::clock_gates $inst]} {
        set input [clock_input $inst]
      } elseif {[is_repeater $inst] && [llength $inputs] == 1} {
        set input [lindex $inputs 0]
      } else {
        set input NULL
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set source [list cell [$inst getName]]
      } else {
        set source [clock_source [$input getNet]]
      }
    }
  }
  dict set ::net_source $net $source
  return $source
}

set scan_flops   {}
set flop_domain  [dict create]
set domain_flops [dict create]
set held_flops   {}
set spare_flops  {}
foreach domain $domains {
  dict set domain_flops $domain {}
}

# A spare flip-flop has every input on a tie-low cell of its own island. It
# belongs to no domain and no chain until a metal change uses it.
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_spare $inst]} {
    if {![tied_in_island $inst {CLK D SI SE}]} {
      fail "spare flip-flop [$inst getName] is not tied low in its island"
    }
    lappend spare_flops $inst
    continue
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} {
    fail "scan flip-flop [$inst getName] has no clock"
  }
  lassign [clock_source [$clock getNet]] kind name
  switch $kind {
    domain {
      lappend scan_flops $inst
      dict set flop_domain $inst $name
      dict lappend domain_flops $name $inst
    }
    port {
      # Ahead of the test muxes the clock is the clk_f pin, which shift
      # holds at 0. Such a flip-flop cannot shift and is left out.
      if {$name ne "clk_f"} {
        fail "scan flip-flop [$inst getName] is clocked from port $name, not a clock root"
      }
      lappend held_flops $inst
    }
    default {
      fail "scan flip-flop [$inst getName] is clocked from $kind $name, not a clock root"
    }
  }
}
note "scan flip-flops: [llength $scan_flops] on the test clock roots"
note "spare flip-flops: [llength $spare_flops], left out"
if {[llength $held_flops] > 0} {
  note "WARNING: [llength $held_flops] scan flip-flops clocked ahead of the test muxes, left out:"
  foreach inst $held_flops {
    note "  [$inst getName]"
  }
}
step_done clock_domains

# ----------------------------------------------------------------------------
# Gate-level groups
# ----------------------------------------------------------------------------
# The registers on a root net (no clock gate between) are grouped by tap
# region and halved into groups of at most group_limit. Each group is marked
# on its registers, and the tree stage gives it one gate-level cell. The
# clk_q_out register stays on the clk_f root.
set forwarded [forwarded_clock_register $block]
set group_count 0
dict for {net domain} $root_domain {
  set regions [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $forwarded || [dict exists $clock_gates $inst]
        || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend regions [tap_region $block $x $y] [list $x $y $inst]
  }
  set domain_groups 0
  foreach region [lsort -integer [dict keys $regions]] {
    set index 0
    foreach group [gate_groups [dict get $regions $region] $group_limit \
        [expr {int($group_span * $dbu)}]] {
      foreach inst $group {
        odb::dbStringProperty_create $inst clock_group $domain/$region/$index
      }
      incr index
      incr domain_groups
    }
  }
  note [format "groups %-6s %d of at most %d registers" $domain $domain_groups $group_limit]
  incr group_count $domain_groups
}
step_done clock_groups

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Largest remainder share of the chains by flip-flop count.
set total  [llength $scan_flops]
set shares [dict create]
set quotas [dict create]
set fractions {}
set given  0
foreach domain $domains {
  set quota [expr {double($chain_count) * [llength [dict get $domain_flops $domain]] / $total}]
  dict set quotas $domain $quota
  dict set shares $domain [expr {int(floor($quota))}]
  incr given [expr {int(floor($quota))}]
  lappend fractions [list $domain [expr {$quota - floor($quota)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $fractions] 0 \
    [expr {$chain_count - $given - 1}]] {
  dict incr shares [lindex $entry 0]
}
foreach domain $domains {
  if {[llength [dict get $domain_flops $domain]] > 0 && [dict get $shares $domain] == 0} {
    fail "domain $domain has flip-flops but no chain"
  }
}

# ----------------------------------------------------------------------------
# Chain regions and order
# ----------------------------------------------------------------------------
# A domain is cut into one region per chain by recursive bisection across the
# longer side, each region taking the flip-flop count of its chains. A
# serpentine runs down and up an even number of columns, so that it starts
# and ends on the north side of the points that it orders.
proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc bounds {points} {
  set x0 [lindex $points 0 0]
  set x1 $x0
  set y0 [lindex $points 0 1]
  set y1 $y0
  foreach point $points {
    lassign $point x y
    if {$x < $x0} { set x0 $x }
    if {$x > $x1} { set x1 $x }
    if {$y < $y0} { set y0 $y }
    if {$y > $y1} { set y1 $y }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc bisect {points lengths} {
  if {[llength $lengths] == 1} {
    return [list $points]
  }
  lassign [bounds $points] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set half [expr {[llength $lengths] / 2}]
  set first_lengths  [lrange $lengths 0 [expr {$half - 1}]]
  set second_lengths [lrange $lengths $half end]
  set count [tcl::mathop::+ {*}$first_lengths]
  set sorted [lsort -integer -index $axis $points]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$count - 1}]] $first_lengths] \
    [bisect [lrange $sorted $count end] $second_lengths]]
}

proc serpentine {points} {
  lassign [bounds $points] x0 y0 x1 y1
  set width  [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  set pitch  [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set column_points [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    dict set column_points $column {}
  }
  foreach point $points {
    set column [expr {min($columns - 1, int(double([lindex $point 0] - $x0) * $columns / $width))}]
    dict lappend column_points $column $point
  }
  set order {}
  dict for {column members} $column_points {
    set members [lsort -integer -index 0 $members]
    if {$column % 2 == 0} {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -increasing -index 1 $members]
    }
    foreach point $members {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Each clock gate and each group of ungated registers gets a gate-level cell
# and a local tree of its own. Chain neighbours on different branches see the
# skew between them, which gave most of the hold misses at FF, so the
# flip-flops of one branch follow one another. The branches of a region are visited
# in a serpentine over their centres. Each branch runs a serpentine of its
# own, turned or mirrored so that it starts near the end of the branch
# before and ends towards the centre of the next.
proc step_length {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc walk_length {points} {
  set length 0
  for {set k 1} {$k < [llength $points]} {incr k} {
    incr length [step_length [lindex $points [expr {$k - 1}]] [lindex $points $k]]
  }
  return $length
}

set turns {
  0  1  1
  0 -1  1
  0  1 -1
  0 -1 -1
  1  1  1
  1 -1  1
  1  1 -1
  1 -1 -1
}

# A register's branch is its gate-level group, or the net at its clock pin
# below a clock gate.
proc clock_branch {inst} {
  set property [odb::dbStringProperty_find $inst clock_group]
  if {$property ne "NULL"} {
    return [$property getValue]
  }
  return [[$inst findITerm CLK] getNet]
}

proc branch_walk {points} {
  set branches [dict create]
  foreach point $points {
    dict lappend branches [clock_branch [lindex $point 2]] $point
  }
  set centres [dict create]
  set centre_points {}
  dict for {branch members} $branches {
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    dict set centres $branch [list $x $y]
    lappend centre_points [list $x $y $branch]
  }
  set visits [serpentine $centre_points]

  set order {}
  for {set k 0} {$k < [llength $visits]} {incr k} {
    set next {}
    if {$k + 1 < [llength $visits]} {
      set next [dict get $centres [lindex $visits [expr {$k + 1}]]]
    }
    set best {}
    set best_cost -1
    foreach {swap mirror_x mirror_y} $::turns {
      set turned [lmap point [dict get $branches [lindex $visits $k]] {
        lassign $point x y
        if {$swap} {
          lassign [list $y $x] x y
        }
        list [expr {$mirror_x * $x}] [expr {$mirror_y * $y}] $point
      }]
      set walk [serpentine $turned]
      set cost [walk_length $walk]
      if {[llength $order] > 0} {
        incr cost [step_length [lindex $order end] [lindex $walk 0]]
      }
      if {$next ne ""} {
        incr cost [step_length [lindex $walk end] $next]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $walk
        set best_cost $cost
      }
    }
    lappend order {*}$best
  }
  return [lmap point $order {lindex $point 2}]
}

set chains {}
foreach domain $domains {
  set flops [dict get $domain_flops $domain]
  set count [dict get $shares $domain]
  if {$count == 0} {
    continue
  }
  set points {}
  foreach inst $flops {
    lappend points [flop_point $inst]
  }
  set base  [expr {[llength $flops] / $count}]
  set extra [expr {[llength $flops] % $count}]
  set lengths {}
  for {set i 0} {$i < $count} {incr i} {
    lappend lengths [expr {$base + ($i < $extra ? 1 : 0)}]
  }
  foreach region [bisect $points $lengths] {
    set centre [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 0}]] \
      / double([llength $region])}]
    lappend chains [list $centre $domain [branch_walk $region]]
  }
}

# Chain numbers follow the regions from west to east, as the ports do.
set chains [lsort -real -index 0 $chains]
if {[llength $chains] != $chain_count} {
  fail "built [llength $chains] chains, expected $chain_count"
}
step_done chain_order

# ----------------------------------------------------------------------------
# Port ends
# ----------------------------------------------------------------------------
# The RTL ties scan_out low. The tie cell is removed and the port is driven
# through a buffer placed beside the chain's last flip-flop, so that the long
# wire to the north edge does not load that flip-flop's functional net. A
# port buffer already placed stays in the path.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added_cells   {}

proc scan_in_net {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [dict exists $::buffers [[lindex $loads 0] getInst]]} {
      set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    } elseif {[llength $loads] == 0 && [llength [$net getBTerms]] > 0} {
      # The port has no load at placement, so it has no port buffer yet.
      # Without one, run V04's sign-off found scan_in[11] meeting its first
      # flip-flop straight.
      set buffer [buffer_at_port $::block "scan_in\[$index\]" BUFx2_ASAP7_75t_L \
        scan_in_buffer_$index]
      lappend ::added_cells $buffer
      dict set ::buffers $buffer 1
      return [[output_iterm $buffer] getNet]
    } elseif {[llength $loads] == 0} {
      return $net
    } else {
      fail "scan_in\[$index\] already drives [llength $loads] pins"
    }
  }
}

# Returns the input pin that the last flip-flop must drive.
proc scan_out_input {index last} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  set net  [$port getNet]
  set input NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      if {[llength [$net getITerms]] != 1 + ($input ne "NULL")} {
        fail "tie cell [$inst getName] on scan_out\[$index\] has other loads"
      }
      odb::dbInst_destroy $inst
      break
    }
    if {![dict exists $::buffers $inst]} {
      fail "scan_out\[$index\] is driven by [$inst getName], not a tie or port buffer"
    }
    set input [lindex [signal_inputs $inst] 0]
    set net   [$input getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$input ne "NULL"} {
    set old [$input getNet]
    if {$old ne "NULL"} {
      $input disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    return $input
  }

  set name "scan_out_buffer_$index"
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation {*}[$last getLocation]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [$port getNet]
    }
  }
  lappend ::added_cells $inst
  dict set ::buffers $inst 1
  return [lindex [signal_inputs $inst] 0]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts and the next scan input takes the
# inverted value.
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] centre domain flops
  set net [scan_in_net $index]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_output"]
      [$inst findITerm QN] connect $net
    }
  }
  [scan_out_input $index [lindex $flops end]] connect $net
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en reaches every scan flip-flop and clock gate, over 25,000 pins. It
# is constant in both modes, so no repair ever buffers it, and as one net it
# breaks the slew and capacitance limits and held the detailed router for
# half an hour. Its pins are cut into clusters of at most 32 by recursive
# halving across the longer side, each cluster gets a buffer at its centre,
# and the buffers are grouped again, 16 to a buffer, up to the port.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int($x)}] [expr {int($y)}] $iterm]
}

proc clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  lassign [bounds $points] x_min y_min x_max y_max
  set axis [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [clusters [lrange $sorted $half end] $size]]
}

# The last level is one buffer at the centre of the level below it. Without
# it, the port buffer drove the four top buffers in a star across the die,
# and the far one read 389.7 ps of slew at SS (run V05, scan_enable_2_2/A).
set enable_levels {
  {32 BUFx4_ASAP7_75t_L}
  {16 BUFx8_ASAP7_75t_L}
  {16 BUFx12f_ASAP7_75t_L}
  {16 BUFx16f_ASAP7_75t_L}
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    lappend loads $iterm
  }
}
set enable_cells 0
set level 0
foreach entry $enable_levels {
  lassign $entry size master_name
  if {[llength $loads] <= 1} {
    break
  }
  set master [[ord::get_db] findMaster $master_name]
  set points {}
  foreach iterm $loads {
    lappend points [pin_point $iterm]
  }
  set inputs {}
  set index 0
  foreach cluster [clusters $points $size] {
    set x 0
    set y 0
    foreach point $cluster {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend added_cells $buffer
    dict set buffers $buffer 1
    lappend inputs [$buffer findITerm A]
    incr index
    incr enable_cells
  }
  set loads $inputs
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
# The top level is driven by one buffer beside the port. Driven straight
# from the port, the net to the top level's buffers spans the die, and the
# port's driving cell broke the slew limit at its far pins (run V03, 387 ps
# at scan_enable_2_2/A).
set port_buffer [buffer_at_port $block scan_en BUFx16f_ASAP7_75t_L]
lappend added_cells $port_buffer
dict set buffers $port_buffer 1
incr enable_cells
note "scan enable tree: $enable_cells buffers in $level levels and one at the port,\
  [llength $loads] on the port buffer"

# Every other cell is fixed while the port buffers and the scan enable
# buffers are legalized, so that the placement stays as it was, and then
# gets its own status back.
if {[llength $added_cells] > 0} {
  set added     [dict create]
  set locations [dict create]
  set statuses  [dict create]
  foreach inst $added_cells {
    dict set added $inst 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $added $inst]} {
      dict set locations $inst [$inst getLocation]
      dict set statuses $inst [$inst getPlacementStatus]
      if {[$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  global_connect
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set moved 0
  dict for {inst location} $locations {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  note "buffers added: [llength $added_cells], other cells moved: $moved"
  if {$moved > 0} {
    fail "detailed placement moved $moved cells other than the added buffers"
  }
}
step_done stitching

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------
# Each chain is walked again from its scan_in port through the database, so
# that the checks rest on the connections made, not on the lists above.
proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_enable_source {net} {
  while {$net ne "NULL"} {
    if {$net eq $::scan_enable} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $::buffers [$driver getInst]]} {
      return 0
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return 0
}

set seen     [dict create]
set rows     {}
set failures {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net  [$port getNet]
  set here [port_location $port]
  set flops {}
  set inversions 0
  set steps {}
  set end ""
  while {$end eq ""} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [list flop $iterm]
      } elseif {[is_repeater $inst]} {
        lappend next [list repeater $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend next [list port $bterm]
      }
    }
    set scan_next [lsearch -all -inline -index 0 $next flop]
    set port_next [lsearch -all -inline -index 0 $next port]
    if {[llength $scan_next] + [llength $port_next] > 1} {
      lappend failures "chain $index forks at net [$net getName]"
      break
    }
    if {[llength $scan_next] == 1} {
      set iterm [lindex $scan_next 0 1]
      set inst  [$iterm getInst]
      if {[dict exists $seen $inst]} {
        lappend failures "chain $index reaches [$inst getName] a second time"
        break
      }
      dict set seen $inst $index
      lappend steps [distance $here [location $iterm]]
      set here [location $iterm]
      lappend flops $inst
      incr inversions
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $port_next] == 1} {
      set end [[lindex $port_next 0 1] getName]
      lappend steps [distance $here [port_location [lindex $port_next 0 1]]]
    } else {
      # Only port buffers or inverters may lie between scan_in and the
      # first flip-flop or between the last flip-flop and scan_out.
      set onward {}
      foreach entry [lsearch -all -inline -index 0 $next repeater] {
        set inst [[lindex $entry 1] getInst]
        set output [[output_iterm $inst] getNet]
        if {($output ne "NULL" && [llength [$output getBTerms]] > 0)
            || ([input_port $net] ne "NULL" && [llength $next] == 1)} {
          lappend onward $inst
        }
      }
      if {[llength $onward] != 1} {
        lappend failures "chain $index stops at net [$net getName]"
        break
      }
      set inst [lindex $onward 0]
      if {[dict exists $inverters $inst]} {
        incr inversions
      }
      set net [[output_iterm $inst] getNet]
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend failures "chain $index from scan_in\[$index\] ends at $end"
  }
  if {[llength $flops] == 0} {
    lappend failures "chain $index holds no flip-flop"
    continue
  }

  set domain none
  if {[dict exists $flop_domain [lindex $flops 0]]} {
    set domain [dict get $flop_domain [lindex $flops 0]]
  }
  foreach inst $flops {
    set name [$inst getName]
    if {![dict exists $flop_domain $inst]} {
      lappend failures "chain $index holds $name, which is not on a test clock root"
    } elseif {[dict get $flop_domain $inst] ne $domain} {
      lappend failures "chain $index crosses from $domain to [dict get $flop_domain $inst] at $name"
    }
    if {[is_synchronizer_flop $name] || [is_clock_root_flop $name]} {
      lappend failures "chain $index holds $name, a synchronizer or clock root register"
    }
    if {![scan_enable_source [[$inst findITerm SE] getNet]]} {
      lappend failures "chain $index: scan enable of $name is not on scan_en"
    }
  }
  set last [[lindex $flops end] getName]
  if {[regexp {sync_first} $last]} {
    lappend failures "chain $index ends on the synchronizer first stage $last"
  }
  set changes 0
  set clock [clock_branch [lindex $flops 0]]
  foreach inst $flops {
    if {[clock_branch $inst] ne $clock} {
      incr changes
      set clock [clock_branch $inst]
    }
  }
  set inner [lrange $steps 1 end-1]
  lappend rows [list $index $domain [llength $flops] $inversions \
    [expr {double([tcl::mathop::+ {*}$inner]) / $dbu}] \
    [expr {double([tcl::mathfunc::max 0 {*}$inner]) / $dbu}] \
    [expr {double([lindex $steps 0]) / $dbu}] \
    [expr {double([lindex $steps end]) / $dbu}] $changes $flops]
}

foreach inst $scan_flops {
  if {![dict exists $seen $inst]} {
    lappend failures "[$inst getName] is in no chain"
  }
}
foreach inst $spare_flops {
  if {[dict exists $seen $inst]} {
    lappend failures "spare flip-flop [$inst getName] is on chain [dict get $seen $inst]"
  }
}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $held_flops [$iterm getInst]] < 0} {
    lappend failures "[[$iterm getInst] getName] still takes its scan input from scan_en"
  }
}
step_done chain_checks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
note ""
note "Wire lengths are Manhattan distances between cell centres, in um. A branch"
note "change is a scan input whose flip-flop lies below another gate-level cell."
note [format "%-6s %-6s %7s %11s %9s %9s %9s %9s %9s" chain domain length inversions \
  "SI wire" "longest" scan_in scan_out changes]
foreach row $rows {
  lassign $row index domain length inversions wire longest input output changes
  note [format "%-6d %-6s %7d %11d %9.1f %9.1f %9.1f %9.1f %9d" $index $domain $length \
    $inversions $wire $longest $input $output $changes]
}
note ""
note [format "%-6s %10s %7s %7s %7s %7s %9s %9s" domain flip-flops quota chains shortest longest \
  "SI wire" changes]
foreach domain $domains {
  set lengths {}
  set wire 0.0
  set changes 0
  foreach row $rows {
    if {[lindex $row 1] eq $domain} {
      lappend lengths [lindex $row 2]
      set wire [expr {$wire + [lindex $row 4]}]
      incr changes [lindex $row 8]
    }
  }
  if {[llength $lengths] == 0} {
    note [format "%-6s %10d %7.2f %7d" $domain [llength [dict get $domain_flops $domain]] \
      [dict get $quotas $domain] 0]
    continue
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  note [format "%-6s %10d %7.2f %7d %7d %7d %9.1f %9d" $domain \
    [llength [dict get $domain_flops $domain]] [dict get $quotas $domain] \
    [llength $lengths] $shortest $longest $wire $changes]
  if {$longest - $shortest > 1} {
    lappend failures "chains of $domain differ by [expr {$longest - $shortest}] flip-flops"
  }
}

note ""
note "chained flip-flops  [dict size $seen] of [llength $scan_flops] on the test clock roots"
note "left out            [llength $held_flops] clocked ahead of the test muxes"
note "faults              [llength $failures]"

if {[llength $failures] > 0} {
  foreach line [lrange $failures 0 19] {
    note "FAIL: $line"
  }
  fail "[llength $failures] scan chain faults"
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# ----------------------------------------------------------------------------"
puts $handle "# scan_chains.txt  Scan chain order of $design"
puts $handle "# ----------------------------------------------------------------------------"
puts $handle "# Generated by flow/scan.tcl from 4_place.odb. Each chain is listed from its"
puts $handle "# scan_in port to its scan_out port. Every flip-flop inverts, so scan_out"
puts $handle "# gives scan_in back inverted when the inversion count is odd."
foreach row $rows {
  lassign $row index domain length inversions wire longest input output changes flops
  puts $handle ""
  puts $handle "chain       $index"
  puts $handle "domain      $domain"
  puts $handle "length      $length"
  puts $handle "inversions  $inversions"
  puts $handle "scan_in\[$index\]"
  foreach inst $flops {
    puts $handle [string map {\\ {}} [$inst getName]]
  }
  puts $handle "scan_out\[$index\]"
  puts $handle "end"
}
close $handle

write_db $build_dir/4_scan.odb
close $report
stage_end scan
