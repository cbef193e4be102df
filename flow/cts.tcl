# ----------------------------------------------------------------------------
# cts.tcl  Designed clock distribution and local trees
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/report.tcl

set input 4_scan.odb
if {[info exists ::env(CTS_INPUT)]} {
  set input $::env(CTS_INPUT)
}
read_db $build_dir/$input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The clock buffers are SLVT cells, whose library the earlier stages leave
# out of the database.
if {"SL" ni [db_flavours]} {
  read_lef -library [cell_lef SL]
}
read_kit_liberty [db_flavours] SS
set_dont_use $dont_use_cells
set_parasitics

# Nets of the distribution and the local roots' nets are routed on M6 and M7
# (set_parasitics), so they are estimated with M6's RC.
set_wire_rc -clock -layer M6

open_report $build_dir/5_cts.rpt
read_constraints $::env(SDC)

# ----------------------------------------------------------------------------
# Cells and sizes
# ----------------------------------------------------------------------------
set trunk_cell   BUFx12f_ASAP7_75t_SL
set branch_cell  BUFx12f_ASAP7_75t_SL
set tap_cell     BUFx16f_ASAP7_75t_SL
set match_cell   BUFx2_ASAP7_75t_L
set ram_cell     BUFx12f_ASAP7_75t_SL
set root_cell    BUFx12f_ASAP7_75t_SL
set leaf_cell    BUFx12f_ASAP7_75t_SL
set tap_limit    6
set tap_span     30.0
set branch_limit 4
set leaf_limit   30
set leaf_span    20.0
set trunk_step   92.0

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  fail "[$inst getName] has no output"
}

proc clock_term {inst} {
  foreach name {CLK A} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  fail "[$inst getName] has no clock input"
}

# A new cell centred on a point, in dbu, driving a new clock net
proc add_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "cell $master_name not found"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [output_term $inst] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst terms} {
  set net [[output_term $inst] getNet]
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------
# The generated clocks name the clk_h and clk_q gates. The clk_f gate is the
# third clock gate behind the test mux.
set root_gates [dict create]
foreach domain {h q} {
  set sources [get_property [get_clocks clk_$domain] sources]
  if {[llength $sources] != 1} {
    fail "clk_$domain has [llength $sources] source pins"
  }
  dict set root_gates $domain [[sta::sta_to_db_pin [lindex $sources 0]] getInst]
}
set mux_net ""
foreach term [[[$block findBTerm clk_f] getNet] getITerms] {
  set mux_net [[output_term [$term getInst]] getNet]
}
foreach term [$mux_net getITerms] {
  set inst [$term getInst]
  if {![$term isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]
      && $inst ni [dict values $root_gates]} {
    dict set root_gates f $inst
  }
}
if {[dict size $root_gates] != 3} {
  fail "found [dict size $root_gates] root gates behind the test mux, expected 3"
}
set domains {f h q}
set forwarded [forwarded_clock_register $block]
foreach domain $domains {
  note [format "root clk_%s  %s" $domain [[dict get $root_gates $domain] getName]]
}

# ----------------------------------------------------------------------------
# Gate level
# ----------------------------------------------------------------------------
# Every sink on a root net gets one gate-level cell above it: its functional
# clock gate, the matching buffer of its scan-stage group, or a buffer of its
# own for a RAM clock pin, with a RAM driver beside the pin.
set level_cells [dict create]
set level_nets  {}
set sink_points [dict create]
set ram_index   0
foreach domain $domains {
  dict set level_cells $domain {}
  set root_net [[output_term [dict get $root_gates $domain]] getNet]
  set groups [dict create]
  set gates  {}
  foreach term [$root_net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || $inst eq $forwarded} {
      continue
    }
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isBlock]} {
      lassign [$term getAvgXY] found x y
      set box  [$inst getBBox]
      set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
      set name clk_${domain}_ram_$ram_index
      set level  [add_cell $match_cell ${name}_level [expr {$x + $side * [um 3.5]}] $y]
      set driver [add_cell $ram_cell $name [expr {$x + $side * [um 2.0]}] $y]
      drive $level [list [$driver findITerm A]]
      drive $driver [list $term]
      dict lappend level_cells $domain $level
      dict lappend sink_points $domain [list $x $y]
      note "RAM clock   [$inst getName]/[[$term getMTerm] getName] on $name"
      incr ram_index
    } else {
      set property [odb::dbStringProperty_find $inst clock_group]
      if {$property eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        fail "[$inst getName] on the clk_$domain root has no gate-level group"
      }
      dict lappend groups [$property getValue] $term
    }
  }

  # Functional gates stand at the centre of their sinks.
  foreach gate $gates {
    set sinks {}
    foreach term [[[output_term $gate] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        lappend sinks [centre [$term getInst]]
      }
    }
    if {[llength $sinks] == 0} {
      fail "clock gate [$gate getName] drives nothing"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    dict lappend level_cells $domain $gate
    lappend level_nets [list $domain [[output_term $gate] getNet]]
    dict lappend sink_points $domain {*}$sinks
  }

  # Each ungated group gets a matching buffer at its centre.
  set index 0
  dict for {group terms} $groups {
    set points [lmap term $terms {centre [$term getInst]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set level [add_cell $match_cell clk_${domain}_group_$index $x $y]
    drive $level $terms
    dict lappend level_cells $domain $level
    lappend level_nets [list $domain [[output_term $level] getNet]]
    dict lappend sink_points $domain {*}$points
    incr index
  }
  note [format "gate level clk_%s  %d gates, %d groups, %d cells" $domain \
    [llength $gates] [dict size $groups] [llength [dict get $level_cells $domain]]]
}
step_done gate_level

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A domain keeps the taps whose region holds at least one group's worth of
# its sinks. A gate-level cell in another region joins the nearest tap kept.
# Each tap buffer serves a group of at most tap_limit cells within tap_span
# of each other, cut from the tap's cells by location, and stands at the
# group's centre. The global router gives a net that drives a clock gate the
# signal layers, so the long run from the tap point is kept on the tap
# buffer's input, which reaches only buffers and stays on M6 and M7. With
# the buffers at the tap point, the gate nets ran up to 60 um on the lower
# layers and read 66 to 85 ps of slew at the far clock gates (run V04). Eight
# cells over 73 um took 50 ps at SS (run C11).
set taps       [tap_points $block]
set tap_inputs [dict create]
foreach domain $domains {
  set counts [dict create]
  foreach point [dict get $sink_points $domain] {
    dict incr counts [tap_region $block {*}$point]
  }
  set kept {}
  dict for {region count} $counts {
    if {$count >= $group_limit} {
      lappend kept $region
    }
  }
  if {[llength $kept] == 0} {
    fail "clk_$domain has no tap region with $group_limit sinks"
  }

  set members [dict create]
  foreach cell [dict get $level_cells $domain] {
    lassign [centre $cell] x y
    set region [tap_region $block $x $y]
    if {$region ni $kept} {
      set best -1
      foreach candidate $kept {
        lassign [lindex $taps $candidate] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set region $candidate
        }
      }
    }
    dict lappend members $region $cell
  }

  foreach region [lsort -integer [dict keys $members]] {
    lassign [lindex $taps $region] tap_x tap_y
    set cells [dict get $members $region]
    set points [lmap cell $cells {concat [centre $cell] [list $cell]}]
    set groups [gate_groups $points $tap_limit [um $tap_span]]
    set count [llength $groups]
    set k 0
    foreach group $groups {
      lassign [group_centre [lmap cell $group {centre $cell}]] group_x group_y
      set tap [add_cell $tap_cell clk_${domain}_tap_${region}_$k $group_x $group_y]
      drive $tap [lmap cell $group {clock_term $cell}]
      dict lappend tap_inputs $domain/$region [$tap findITerm A]
      incr k
    }
    note [format "tap clk_%s region %d at (%.1f, %.1f) um  %d cells on %d buffers" \
      $domain $region [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] \
      [llength $cells] $count]
  }
}
step_done taps

# ----------------------------------------------------------------------------
# H-tree and trunks
# ----------------------------------------------------------------------------
# Level 1 is one buffer for each side at the core centre, driving a quarter
# of the core width east or west. Level 2 stands at the end of level 1, one
# buffer for every branch_limit tap buffers of one tap, driving a quarter of
# the core height north or south and then an eighth of its width east or
# west to the tap. On the die of run V05 these were 66.8, 44.1 and 33.4 um
# (the specification, section 8.2.3). On an earlier, larger die, one level-1
# buffer for both sides drove eight level-2 buffers in 44 ps, and a level-2
# buffer with eight tap buffers took 45 to 51 ps (run C11). A branch that
# leads to no kept tap is left out. The trunk runs from the root gate east
# along the root's row and then north to the core centre, cut into equal
# steps of at most trunk_step.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter  [expr {[$core dx] / 4}]
set distribution_nets {}
foreach domain $domains {
  set level_one {}
  foreach side {0 1} {
    set side_name [expr {$side ? "east" : "west"}]
    set end_x [expr {$centre_x + ($side ? 1 : -1) * $quarter}]
    set level_two {}
    foreach row {0 1} {
      foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set key $domain/[expr {$row * 4 + $column}]
        if {![dict exists $tap_inputs $key]} {
          continue
        }
        set inputs [dict get $tap_inputs $key]
        set count [expr {([llength $inputs] + $branch_limit - 1) / $branch_limit}]
        set size [expr {double([llength $inputs]) / $count}]
        for {set k 0} {$k < $count} {incr k} {
          set share [lrange $inputs [expr {int(round($k * $size))}] \
            [expr {int(round(($k + 1) * $size)) - 1}]]
          set branch [add_cell $branch_cell clk_${domain}_branch_${row}_${column}_$k $end_x $centre_y]
          drive $branch $share
          lappend distribution_nets [[output_term $branch] getNet]
          lappend level_two [$branch findITerm A]
        }
      }
    }
    if {[llength $level_two] == 0} {
      continue
    }
    set centre [add_cell $trunk_cell clk_${domain}_centre_$side_name $centre_x $centre_y]
    drive $centre $level_two
    lappend distribution_nets [[output_term $centre] getNet]
    lappend level_one [$centre findITerm A]
    note [format "level 1 clk_%s %s  %d level-2 buffers" $domain $side_name [llength $level_two]]
  }

  set gate [dict get $root_gates $domain]
  lassign [centre $gate] from_x from_y
  set east  [expr {abs($centre_x - $from_x)}]
  set north [expr {abs($centre_y - $from_y)}]
  set steps [expr {max(1, int(ceil(($east + $north) / double([um $trunk_step]))))}]
  set next $level_one
  for {set k [expr {$steps - 1}]} {$k >= 0} {incr k -1} {
    set along [expr {($east + $north) * $k / double($steps)}]
    if {$along <= $east} {
      set x [expr {$from_x + ($centre_x > $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $centre_x
      set y [expr {$from_y + ($centre_y > $from_y ? 1 : -1) * ($along - $east)}]
    }
    set trunk [add_cell $trunk_cell clk_${domain}_trunk_$k [expr {int($x)}] [expr {int($y)}]]
    drive $trunk $next
    lappend distribution_nets [[output_term $trunk] getNet]
    set next [list [$trunk findITerm A]]
  }
  set root_net [[output_term $gate] getNet]
  [lindex $next 0] connect $root_net
  lappend distribution_nets $root_net
  note [format "trunk clk_%s  %d buffers, %.1f um east and %.1f um north" $domain $steps \
    [expr {$east / double($dbu)}] [expr {$north / double($dbu)}]]
}
global_connect

# Only the root net of each domain keeps other loads: the trunk, and on
# clk_f the clk_q_out register.
foreach domain $domains {
  set root_net [[output_term [dict get $root_gates $domain]] getNet]
  set loads [lmap term [$root_net getITerms] {
    if {[$term isOutputSignal]} continue
    [$term getInst] getName
  }]
  note "root net clk_$domain  [$root_net getName] drives [join $loads {, }]"
}
step_done distribution

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# The designed cells are legalized where they stand and then fixed, so that
# later legalizing moves only the local trees and repair buffers.
set designed {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_[fhq]_(trunk|centre|branch|tap|group|ram)} [$inst getName]]} {
    lappend designed [list $inst {*}[centre $inst]]
  }
}
foreach domain $domains {
  foreach gate [dict get $level_cells $domain] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend designed [list $gate {*}[centre $gate]]
    }
  }
}
detailed_placement
set worst 0
set moved_name ""
foreach entry $designed {
  lassign $entry inst x y
  lassign [centre $inst] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set moved_name [$inst getName]
  }
  $inst setPlacementStatus FIRM
}
note [format "designed cells  %d, legalizing moved them by up to %.1f um (%s)" \
  [llength $designed] [expr {$worst / double($dbu)}] $moved_name]

# ----------------------------------------------------------------------------
# Clock rule
# ----------------------------------------------------------------------------
# Root, trunk and H-tree nets get double spacing on M4 to M7 and the minimum
# width. A double-width M4 or M5 wire that meets a via or a single-width stub
# is no rectangle (LEF58_RECTONLY, 1,107 markers in run R01), and the deck
# bars vertical M6 (run V01) and horizontal M7 (M7.W.3, six markers in run
# V04) at an even multiple of the minimum width.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $distribution_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
note "nets with the clock rule: [llength $distribution_nets]"
step_done clock_rule

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# Every gate-level cell drives one root buffer beside it, and the root drives
# one leaf buffer for every leaf_limit sinks, at the centre of its share, and
# no share is longer than leaf_span. Every register thus lies exactly two
# buffers below its gate-level cell.
# The tree builder made a third level below the 45 gates of 125 to 204
# registers, because it ends its own H-tree at 15 sinks a leaf whatever
# cluster size it is given (CTS-0032), and it placed a group's root up to
# 30 um from the BUFx2 that drives it (run C11).
proc leaf_groups {points count span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || ($count <= 1 && max($width, $height) <= $span)} {
    return [list $points]
  }
  set count [expr {max(2, $count)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * $first / double($count)))}]
  set cut [expr {min([llength $sorted] - 1, max(1, $cut))}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $first $span] \
    [leaf_groups [lrange $sorted $cut end] [expr {$count - $first}] $span]]
}

set root_index 0
set leaf_index 0
set leaf_sizes {}
foreach entry $level_nets {
  lassign $entry domain net
  set driver ""
  set points {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      lappend points [list {*}[centre [$term getInst]] $term]
    }
  }
  if {[llength $points] == 0} {
    fail "[$net getName] drives no sink"
  }

  lassign [centre $driver] x y
  set root [add_cell $root_cell clk_${domain}_root_$root_index $x $y]
  set leaves {}
  set count [expr {([llength $points] + $leaf_limit - 1) / $leaf_limit}]
  foreach group [leaf_groups $points $count [um $leaf_span]] {
    lassign [group_centre $group] leaf_x leaf_y
    set leaf [add_cell $leaf_cell clk_${domain}_leaf_$leaf_index \
      [expr {int($leaf_x)}] [expr {int($leaf_y)}]]
    drive $leaf [lmap point $group {lindex $point 2}]
    lappend leaves [$leaf findITerm A]
    lappend leaf_sizes [llength $group]
    incr leaf_index
  }
  drive $root $leaves
  [$root findITerm A] connect $net
  incr root_index
}
global_connect
set leaf_sizes [lsort -integer $leaf_sizes]
note [format "local trees  %d roots, %d leaves of %d to %d sinks" $root_index $leaf_index \
  [lindex $leaf_sizes 0] [lindex $leaf_sizes end]]
step_done local_trees

# Depth below each gate-level cell, in buffers, counted for every sink
proc buffer_depths {net depth depths} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set depths [buffer_depths [[output_term $inst] getNet] [expr {$depth + 1}] $depths]
    } else {
      dict incr depths $depth
    }
  }
  return $depths
}

set depths [dict create]
foreach entry $level_nets {
  dict for {depth count} [buffer_depths [lindex $entry 1] 0 [dict create]] {
    dict incr depths $depth $count
  }
}
note "sinks by buffers below their gate-level cell:\
  [join [lmap depth [lsort -integer [dict keys $depths]] {format "%d: %d" $depth [dict get $depths $depth]}] {, }]"
if {[dict keys $depths] ne {2}} {
  fail "local trees are not two buffers deep everywhere"
}

detailed_placement
check_placement -verbose
write_db $build_dir/5_cts_tree.odb
step_done legalize_tree

# ----------------------------------------------------------------------------
# Tree measurement
# ----------------------------------------------------------------------------
# The clock report runs in a session of its own for each corner. A tree that
# misses a target stops the stage here, before repair, so that it is never
# routed.
set clock_report $build_dir/5_cts_clock.rpt
set status [catch {exec env ODB=$build_dir/5_cts_tree.odb CORNERS=SS\ FF CLOCK_LAYER=M6 \
  REPORT=$clock_report THREADS=$::env(THREADS) \
  openroad -no_init -no_splash -threads $::env(THREADS) -exit scripts/clock_report.tcl 2>@1} output]
if {![file exists $clock_report]} {
  fail "clock report wrote nothing: [lindex [split $output \n] end]"
}
set handle [open $clock_report]
set clock_text [read $handle]
close $handle
foreach line [split [string trimright $clock_text] "\n"] {
  note "  $line"
}
set verdict [lindex [split [string trimright $clock_text] "\n"] end]

# A miss goes on to routing only while it stands in signoff/pending under
# the clock report's key, once three recorded attempts have missed it.
set listed 0
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach row [split [read $handle] "\n"] {
    if {[regexp {^clock_report\s} $row]} {
      set listed 1
    }
  }
  close $handle
}
if {$status != 0 || $verdict ne "PASS"} {
  if {!$listed || ![string match "FAIL*" $verdict]} {
    fail "tree misses its targets: $verdict"
  }
  note "tree misses its targets, listed in signoff/pending: $verdict"
}
step_done clock_report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
step_done repair_setup

set hold_before [hold_classes]
repair_timing -hold -hold_margin 5
step_done repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/5_1_cts.odb
step_done checkpoint

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
note [format "mean latency SS    clk_f %.1f  clk_h %.1f  clk_q %.1f ps" \
  [mean_clock_arrival clk_f] [mean_clock_arrival clk_h] [mean_clock_arrival clk_q]]
setup_table
hold_table
hold_buffer_table $hold_before
area_lines

tee -variable paths_output {report_checks -path_delay max -group_path_count 2 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1}
puts $report $paths_output
tee -variable hold_output {report_checks -path_delay min -group_path_count 2 \
  -format full_clock_expanded -digits 1}
puts $report $hold_output
close $report
stage_end cts
