# ----------------------------------------------------------------------------
# latency_budget.tcl  Clock latency budget derived stage by stage
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts stderr "latency_budget: $message"
  exit 1
}

set work_dir  [file normalize [setting WORK_DIR build/latency_budget]]
set lib_dir   [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set threads   [setting THREADS 2]
set corners   {SS FF}
set period    941.18

# ----------------------------------------------------------------------------
# Geometry (um)
# ----------------------------------------------------------------------------
# Die and core, flow/floorplan.tcl: 666 rows (run V12), a 2.160 um margin, 3:2 die
set rows        666
set row_height  0.270
set margin      2.160
set core_height [expr {$rows * $row_height}]
set core_width  [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
set centre_x    [expr {$margin + $core_width / 2}]
set centre_y    [expr {$margin + $core_height / 2}]

# Clock root, flow/floorplan.tcl: packed on the first row above the keep-out,
# a quarter of the core height rounded up to whole rows
set keepout     [expr {ceil($core_height / 4 / $row_height) * $row_height}]
set root_y      [expr {$margin + $keepout + 1.5 * $row_height}]

# Root gate centres east of the core edge (run V04 tree stage, "trunk" lines),
# clk_f pin to the test mux and the mux to each gate (run V04, latency_paths.tcl)
set root_offset  [dict create clk_f 2.6 clk_h 3.7 clk_q 4.9]
set pin_to_mux   4.3
set mux_to_gate  [dict create clk_f 1.2 clk_h 2.4 clk_q 3.5]
set gate_to_trunk 0.6

# Tree rules, flow/cts.tcl and flow/platform.tcl
set trunk_step   92.0
set branch_limit 4
set tap_limit    6
set tap_span     30.0
set group_span   40.0
set leaf_limit   30
set leaf_span    20.0
set beside       1.5

# Level-2 buffers on the larger side of each domain's level 1 (run V04 tree
# stage, "level 1" lines)
set level_one_fanout [dict create clk_f 7 clk_h 11 clk_q 2]

# A functional gate's group has no span rule. The largest local tree on a
# late clk_f path is that of the gearbox slot 3 gate, 9 leaves with the
# farthest 65.7 um from its root (run V04, latency_paths.tcl).
set far_leaves    9
set far_leaf_run  65.7

# ----------------------------------------------------------------------------
# Cells and wire
# ----------------------------------------------------------------------------
set input_cell  BUFx4_ASAP7_75t_L
set mux_cell    AO22x2_ASAP7_75t_L
set gate_cell   ICGx4_ASAP7_75t_L
set divider_cell DFFHQNx1_ASAP7_75t_L
# BUFFER_VT=L times the same tree with LVT tree buffers.
set buffer_vt   [setting BUFFER_VT SL]
set buffer_cell BUFx12f_ASAP7_75t_$buffer_vt
set tap_cell    BUFx16f_ASAP7_75t_$buffer_vt
set clock_gate  ICGx1_ASAP7_75t_L
set match_cell  BUFx2_ASAP7_75t_L
set flop_cell   SDFHx1_ASAP7_75t_L
set ram_cell    fakeram_256x128

proc liberty_files {corner} {
  return [list \
    $::lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    $::lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz \
    $::lib_dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
    $::lib_dir/$::ram_cell.lib]
}

# Ohm/um and fF/um. Nets under the clock rule (root, trunk and H-tree) have
# double spacing, about 0.13 fF/um on M6 and M7 in the sign-off extraction
# rules. Every other clock net is taken as M6 at the kit's RC, as the tree
# stage estimates it, although tap and leaf nets route on lower layers too.
set wire_rc [dict create \
  M6 {11.9 0.176} \
  M6_rule {11.9 0.13} \
  M7_rule {12.5 0.13}]
set segment_limit 5.0

# ----------------------------------------------------------------------------
# Netlist model
# ----------------------------------------------------------------------------
set instances [dict create]
set nets      [dict create]
set stages    {}

proc cell {name master args} {
  dict set ::instances $name [list $master $args]
}

# A net is a run of legs {layer length} from its driver, with each load at
# a distance along the run.
proc net {name driver legs loads} {
  foreach load $loads {
    lassign $load pin position
    set length [tcl::mathop::+ {*}[lmap leg $legs {lindex $leg 1}]]
    if {$position > $length + 1e-6} {
      stop "net $name: load $pin at $position um beyond its $length um"
    }
  }
  dict set ::nets $name [list $driver $legs $loads]
}

proc um {value} {
  return [format %.1f $value]
}

# Loads spread evenly along a run, the last one at its end
proc spread {names length} {
  set count [llength $names]
  set loads {}
  set k 1
  foreach name $names {
    lappend loads [list $name [expr {$length * $k / double($count)}]]
    incr k
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Shared root
# ----------------------------------------------------------------------------
cell mux $mux_cell A1 clk_f A2 select_functional B1 test_clk B2 select_test Y mux_out
net clk_f clk_f [list [list M6 $pin_to_mux]] [list [list mux:A1 $pin_to_mux]]
net mux_out mux:Y [list [list M6 [dict get $mux_to_gate clk_q]]] \
  [lmap domain {clk_f clk_h clk_q} {list ${domain}_gate:CLK [dict get $mux_to_gate $domain]}]

# ----------------------------------------------------------------------------
# One tree for each domain
# ----------------------------------------------------------------------------
# Each domain carries four paths: the farthest register, a register of a
# group that stands half the tap span from the tap point (the mean), the
# nearest register, and on clk_f a history RAM clock pin.
foreach domain {clk_f clk_h clk_q} {
  # Root gate
  cell ${domain}_gate $gate_cell CLK mux_out ENA gate_enable SE scan_enable GCLK ${domain}_root
  set root_loads [list [list ${domain}_trunk_0:A $gate_to_trunk]]
  if {$domain eq "clk_f"} {
    cell divider $divider_cell CLK ${domain}_root D divider_data QN divider_out
    lappend root_loads [list divider:CLK [expr {2 * $gate_to_trunk}]]
  }
  net ${domain}_root ${domain}_gate:GCLK [list [list M6_rule [expr {2 * $gate_to_trunk}]]] $root_loads

  # Trunk, east along the root's row and north to the core centre
  set east  [expr {$centre_x - $margin - [dict get $root_offset $domain]}]
  set north [expr {$centre_y - $root_y}]
  set steps [expr {int(ceil(($east + $north) / $trunk_step))}]
  set step  [expr {($east + $north) / $steps}]
  set trunk_labels {}
  for {set k 0} {$k < $steps} {incr k} {
    set start [expr {$k * $step}]
    set on_m6 [expr {max(0.0, min($east, $start + $step) - $start)}]
    set on_m7 [expr {$step - $on_m6}]
    set legs {}
    set label "Trunk buffer [expr {$k + 1}], [um $on_m6] um of M6"
    if {$on_m6 > 0} {
      lappend legs [list M6_rule $on_m6]
    }
    if {$on_m7 > 1e-6} {
      lappend legs [list M7_rule $on_m7]
      set label "Trunk buffer [expr {$k + 1}], [um $on_m6] um of M6 and [um $on_m7] of M7"
      if {$on_m6 == 0} {
        set label "Trunk buffer [expr {$k + 1}], [um $on_m7] um of M7"
      }
    }
    lappend trunk_labels $label
    set input ${domain}_root
    if {$k > 0} {
      set input ${domain}_trunk_net_[expr {$k - 1}]
    }
    cell ${domain}_trunk_$k $buffer_cell A $input Y ${domain}_trunk_net_$k
    if {$k < $steps - 1} {
      net ${domain}_trunk_net_$k ${domain}_trunk_$k:Y $legs [list [list ${domain}_trunk_[expr {$k + 1}]:A $step]]
    } else {
      set last_trunk ${domain}_trunk_net_$k
      set last_legs  $legs
    }
  }

  # Level 1, both sides at the centre
  cell ${domain}_level_one $buffer_cell A $last_trunk Y ${domain}_level_one_net
  cell ${domain}_level_one_other $buffer_cell A $last_trunk
  net $last_trunk ${domain}_trunk_[expr {$steps - 1}]:Y $last_legs \
    [list [list ${domain}_level_one:A $step] [list ${domain}_level_one_other:A $step]]
  set quarter [expr {$core_width / 4}]
  set branches [list ${domain}_branch]
  for {set k 1} {$k < [dict get $level_one_fanout $domain]} {incr k} {
    cell ${domain}_branch_other_$k $buffer_cell A ${domain}_level_one_net
    lappend branches ${domain}_branch_other_$k
  }
  net ${domain}_level_one_net ${domain}_level_one:Y [list [list M6_rule $quarter]] \
    [lmap name $branches {list $name:A $quarter}]

  # Level 2 to its tap point and on to the tap buffers. The far buffer stands
  # at the region corner less half the tap span, so that its group still
  # lies in the region. The mean path takes the buffer at the tap point.
  set tap_x   [expr {$core_width / 8}]
  set tap_y   [expr {$core_height / 4}]
  set reach_x [expr {$tap_x - $tap_span / 2}]
  set reach_y [expr {$tap_y - $tap_span / 2}]
  set to_tap  [expr {$tap_x + $tap_y}]
  set reach   [expr {$reach_x + $reach_y}]
  cell ${domain}_branch $buffer_cell A ${domain}_level_one_net Y ${domain}_branch_net
  cell ${domain}_tap_mean $tap_cell A ${domain}_branch_net Y ${domain}_tap_mean_net
  cell ${domain}_tap_far $tap_cell A ${domain}_branch_net Y ${domain}_tap_far_net
  set tap_loads [list [list ${domain}_tap_mean:A $to_tap]]
  for {set k 1} {$k < $branch_limit - 1} {incr k} {
    cell ${domain}_tap_other_$k $tap_cell A ${domain}_branch_net
    lappend tap_loads [list ${domain}_tap_other_$k:A [expr {$to_tap + $reach * $k / ($branch_limit - 1.0)}]]
  }
  lappend tap_loads [list ${domain}_tap_far:A [expr {$to_tap + $reach}]]
  net ${domain}_branch_net ${domain}_branch:Y \
    [list [list M7_rule [expr {$tap_y + $reach_y}]] [list M6_rule [expr {$tap_x + $reach_x}]]] \
    $tap_loads

  # Taps, each with a full group of gate-level cells over the tap span. The
  # tap at the tap point drives the near gate first and the mean gate in the
  # middle. On clk_f the far tap also drives a history RAM's matching buffer.
  foreach kind {mean far} {
    set names {}
    for {set k 1} {$k < $tap_limit} {incr k} {
      if {$kind eq "far" && $domain eq "clk_f" && $k == $tap_limit - 1} {
        cell ${domain}_ram_level $match_cell A ${domain}_tap_${kind}_net Y ${domain}_ram_level_net
        lappend names ${domain}_ram_level:A
        continue
      }
      set name ${domain}_gate_${kind}_other_$k
      set pins [list CLK ${domain}_tap_${kind}_net ENA gate_enable SE scan_enable]
      if {$kind eq "mean" && $k == 1} {
        set name ${domain}_gate_near
        lappend pins GCLK ${name}_net
      }
      cell $name $clock_gate {*}$pins
      lappend names $name:CLK
    }
    cell ${domain}_gate_$kind $clock_gate CLK ${domain}_tap_${kind}_net ENA gate_enable SE scan_enable \
      GCLK ${domain}_gate_${kind}_net
    if {$kind eq "mean"} {
      set names [linsert $names 2 ${domain}_gate_$kind:CLK]
      set loads [spread $names $tap_span]
    } else {
      set loads [concat [spread $names $tap_span] [list [list ${domain}_gate_$kind:CLK $tap_span]]]
    }
    net ${domain}_tap_${kind}_net ${domain}_tap_$kind:Y \
      [list [list M6 [expr {$tap_span / 2}]] [list M6 [expr {$tap_span / 2}]]] $loads
  }

  # Local trees. The near group is one leaf, the mean group an ungated group
  # of 64 within the group span, and the far one the largest functional
  # gate's tree.
  set mean_leaves [expr {(64 + $leaf_limit - 1) / $leaf_limit}]
  foreach kind {near mean far} leaves [list 1 $mean_leaves $far_leaves] \
      run [list $beside [expr {$group_span / 2}] $far_leaf_run] \
      leaf_run [list [expr {$leaf_span / 2}] [expr {$leaf_span / 2}] $leaf_span] {
    cell ${domain}_local_$kind $buffer_cell A ${domain}_gate_${kind}_net Y ${domain}_local_${kind}_net
    net ${domain}_gate_${kind}_net ${domain}_gate_$kind:GCLK [list [list M6 $beside]] \
      [list [list ${domain}_local_$kind:A $beside]]
    set names {}
    for {set k 1} {$k < $leaves} {incr k} {
      cell ${domain}_leaf_${kind}_other_$k $buffer_cell A ${domain}_local_${kind}_net
      lappend names ${domain}_leaf_${kind}_other_$k:A
    }
    cell ${domain}_leaf_$kind $buffer_cell A ${domain}_local_${kind}_net Y ${domain}_leaf_${kind}_net
    lappend names ${domain}_leaf_$kind:A
    net ${domain}_local_${kind}_net ${domain}_local_$kind:Y [list [list M6 $run]] [spread $names $run]
    set names {}
    for {set k 1} {$k <= $leaf_limit} {incr k} {
      set name ${domain}_flop_${kind}_other_$k
      if {$k == $leaf_limit} {
        set name ${domain}_flop_$kind
      }
      cell $name $flop_cell CLK ${domain}_leaf_${kind}_net D flop_data SI flop_data SE scan_enable
      lappend names $name:CLK
    }
    net ${domain}_leaf_${kind}_net ${domain}_leaf_$kind:Y [list [list M6 $leaf_run]] [spread $names $leaf_run]
  }

  # Stages, each from its cell's input to the next cell's input
  set common [list \
    [list "clk_f pin through the test mux, [um $pin_to_mux] um" clk_f] \
    [list "Root gate ICGx4" ${domain}_gate/CLK]]
  set k 0
  foreach label $trunk_labels {
    lappend common [list $label ${domain}_trunk_$k/A]
    incr k
  }
  lappend common [list "H-tree 1, [um $quarter] um east or west" ${domain}_level_one/A]
  set to_point [list "H-tree 2, [um $tap_y] and [um $tap_x] um to the tap point" ${domain}_branch/A]
  set far [concat $common [list \
    [list "H-tree 2, [um [expr {$tap_y + $reach_y}]] um of M7 and [um [expr {$tap_x + $reach_x}]] of M6" ${domain}_branch/A] \
    [list "Tap, [um $tap_span] um to the gate" ${domain}_tap_far/A] \
    [list "Gate level, ICGx1" ${domain}_gate_far/CLK] \
    [list "Local root, $far_leaves leaves over [um $far_leaf_run] um" ${domain}_local_far/A] \
    [list "Leaf, $leaf_limit registers over [um $leaf_span] um" ${domain}_leaf_far/A] \
    [list end ${domain}_flop_far/CLK]]]
  set mean [concat $common [list $to_point \
    [list "Tap, [um [expr {$tap_span / 2}]] um to the gate" ${domain}_tap_mean/A] \
    [list "Gate level, ICGx1" ${domain}_gate_mean/CLK] \
    [list "Local root, $mean_leaves leaves over [um [expr {$group_span / 2}]] um" ${domain}_local_mean/A] \
    [list "Leaf, $leaf_limit registers over [um [expr {$leaf_span / 2}]] um" ${domain}_leaf_mean/A] \
    [list end ${domain}_flop_mean/CLK]]]
  set near [concat $common [list $to_point \
    [list "Tap, [um [expr {$tap_span / $tap_limit}]] um to the gate" ${domain}_tap_mean/A] \
    [list "Gate level, ICGx1" ${domain}_gate_near/CLK] \
    [list "Local root, 1 leaf beside it" ${domain}_local_near/A] \
    [list "Leaf, $leaf_limit registers over [um [expr {$leaf_span / 2}]] um" ${domain}_leaf_near/A] \
    [list end ${domain}_flop_near/CLK]]]
  lappend stages [list far $domain $far] [list mean $domain $mean] [list near $domain $near]

  if {$domain eq "clk_f"} {
    cell ${domain}_ram_driver $buffer_cell A ${domain}_ram_level_net Y ${domain}_ram_net
    cell history_ram $ram_cell clk ${domain}_ram_net
    net ${domain}_ram_level_net ${domain}_ram_level:Y [list [list M6 $beside]] \
      [list [list ${domain}_ram_driver:A $beside]]
    net ${domain}_ram_net ${domain}_ram_driver:Y [list [list M6 2.0]] [list [list history_ram:clk 2.0]]
    set ram [concat [lrange $far 0 end-4] [list \
      [list "Gate level, BUFx2" ${domain}_ram_level/A] \
      [list "RAM driver BUFx12f, 2.0 um to the pin" ${domain}_ram_driver/A] \
      [list end history_ram/clk]]]
    lappend stages [list ram $domain $ram]
  }
}

# ----------------------------------------------------------------------------
# Corner session
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, which prints one line for
# every stage.
if {[info exists ::env(BUDGET_CORNER)]} {
  set corner $::env(BUDGET_CORNER)
  foreach file [liberty_files $corner] {
    if {![file exists $file]} {
      stop "Liberty file $file not found"
    }
    read_liberty $file
  }
  set masters [lsort -unique [lmap {name entry} $instances {lindex $entry 0}]]
  foreach master [concat $masters $input_cell] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      stop "cell $master not found in the $corner Liberty"
    }
  }
  read_verilog $work_dir/latency_chain.v
  link_design latency_chain
  read_spef $work_dir/latency_chain.spef

  create_clock -name clk_f -period $period [get_ports clk_f]
  set_driving_cell -lib_cell $input_cell -pin Y [get_ports clk_f]
  set_case_analysis 1 [get_ports select_functional]
  set_case_analysis 0 [get_ports select_test]
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1

  # Every net of the model must carry its parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      foreach {name entry} $nets {
        if {[string map {: /} [lindex $entry 0]] eq $driver} {
          stop "$corner: net $name has no parasitics"
        }
      }
    }
  }

  # Latest rising arrival and slew, in ps
  proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set best {}
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop} [$path tag]]
            && ([llength $best] == 0 || 1e12 * [$path arrival] > [lindex $best 0])} {
          set best [list [expr {1e12 * [$path arrival]}] \
            [expr {1e12 * [sta::Vertex_slew $vertex rise max]}]]
        }
      }
      $paths finish
    }
    if {[llength $best] == 0} {
      stop "$corner: no clock arrival at $name"
    }
    return $best
  }

  foreach entry $stages {
    lassign $entry kind domain rows
    for {set k 0} {$k < [llength $rows] - 1} {incr k} {
      set from [lindex $rows $k 1]
      set to   [lindex $rows [expr {$k + 1}] 1]
      set start [expr {$k == 0 ? 0.0 : [lindex [arrival $from] 0]}]
      lassign [arrival $to] time slew
      puts [format "stage %s %s %d %.2f %.2f %.2f" $kind $domain $k \
        [expr {$time - $start}] $time $slew]
    }
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
file mkdir $work_dir
foreach corner $corners {
  foreach file [liberty_files $corner] {
    if {![file exists $file]} {
      stop "Liberty file $file not found"
    }
  }
}

set ports {clk_f test_clk select_functional select_test gate_enable scan_enable flop_data \
  divider_data}
set wires [dict create]
dict for {name entry} $instances {
  foreach {pin net_name} [lindex $entry 1] {
    if {$net_name ni $ports} {
      dict set wires $net_name 1
    }
  }
}
set handle [open $work_dir/latency_chain.v w]
puts $handle "// Generated by scripts/latency_budget.tcl"
puts $handle "module latency_chain ([join $ports {, }]);"
puts $handle "  input [join $ports {, }];"
foreach name [dict keys $wires] {
  puts $handle "  wire $name;"
}
dict for {name entry} $instances {
  lassign $entry master connections
  set pins [lmap {pin net_name} $connections {format ".%s(%s)" $pin $net_name}]
  puts $handle "  $master $name ([join $pins {, }]);"
}
puts $handle "endmodule"
close $handle

# Each leg is cut into pi segments of at most segment_limit, with a node at
# every load. Loads hang on their node through a negligible resistor.
set handle [open $work_dir/latency_chain.spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"
*DESIGN \"latency_chain\"
*DATE \"-\"
*VENDOR \"-\"
*PROGRAM \"scripts/latency_budget.tcl\"
*VERSION \"1\"
*DESIGN_FLOW \"PIN_CAP NONE\"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER \[ \]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"
dict for {name entry} $nets {
  lassign $entry driver legs loads
  set points [list 0.0]
  set ends {}
  set total 0.0
  foreach leg $legs {
    set total [expr {$total + [lindex $leg 1]}]
    lappend points $total
    lappend ends [list $total [lindex $leg 0]]
  }
  foreach load $loads {
    lappend points [lindex $load 1]
  }
  set points [lsort -real -unique $points]

  set caps [dict create]
  set resistors {}
  set node_of [dict create [lindex $points 0] $driver]
  set index 0
  set previous $driver
  for {set k 1} {$k < [llength $points]} {incr k} {
    set from [lindex $points [expr {$k - 1}]]
    set to   [lindex $points $k]
    if {$to - $from < 1e-6} {
      continue
    }
    set middle [expr {($from + $to) / 2}]
    foreach leg_end $ends {
      if {$middle <= [lindex $leg_end 0]} {
        set layer [lindex $leg_end 1]
        break
      }
    }
    lassign [dict get $wire_rc $layer] resistance capacitance
    set count [expr {max(2, int(ceil(($to - $from) / $segment_limit)))}]
    set piece [expr {($to - $from) / $count}]
    for {set s 0} {$s < $count} {incr s} {
      incr index
      set node $name:$index
      lappend resistors [list $previous $node [expr {$resistance * $piece}]]
      foreach end [list $previous $node] {
        if {![dict exists $caps $end]} {
          dict set caps $end 0.0
        }
        dict set caps $end [expr {[dict get $caps $end] + $capacitance * $piece / 2}]
      }
      set previous $node
    }
    dict set node_of $to $previous
  }
  foreach load $loads {
    lassign $load pin position
    set found ""
    dict for {point node} $node_of {
      if {abs($point - $position) < 1e-6} {
        set found $node
      }
    }
    lappend resistors [list $found $pin 0.001]
  }

  set total_cap [tcl::mathop::+ 0.0 {*}[dict values $caps]]
  puts $handle "*D_NET $name [format %.4f $total_cap]"
  puts $handle "*CONN"
  if {[string first : $driver] < 0} {
    puts $handle "*P $driver I"
  } else {
    puts $handle "*I $driver O"
  }
  foreach load $loads {
    puts $handle "*I [lindex $load 0] I"
  }
  puts $handle "*CAP"
  set k 0
  dict for {node value} $caps {
    puts $handle "[incr k] $node [format %.5f $value]"
  }
  puts $handle "*RES"
  set k 0
  foreach resistor $resistors {
    puts $handle "[incr k] [lindex $resistor 0] [lindex $resistor 1] [format %.4f [lindex $resistor 2]]"
  }
  puts $handle "*END\n"
}
close $handle

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
set results [dict create]
foreach corner $corners {
  set ::env(BUDGET_CORNER) $corner
  set ::env(WORK_DIR) $work_dir
  if {[catch {exec sta -no_init -no_splash -threads $threads -exit [info script] 2>@1} output]} {
    stop "$corner session failed:\n[join [lrange [split $output \n] end-5 end] \n]"
  }
  unset ::env(BUDGET_CORNER)
  foreach line [split $output "\n"] {
    if {[regexp {^stage (\w+) (\w+) (\d+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> kind domain \
        index delay time slew]} {
      dict set results $corner $kind $domain $index [list $delay $time $slew]
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set lines {}
proc note {text} {
  puts $text
  lappend ::lines $text
}

note "Latency from the clk_f edge at the clk_f pin, late, without OCV derates (ps)"
note [format "core %.2f x %.2f um, centre (%.1f, %.1f) um, root row at y = %.2f um" \
  $core_width $core_height $centre_x $centre_y $root_y]
set titles [dict create far "farthest register" mean "mean register" \
  near "nearest register" ram "history RAM clock pin"]
set totals [dict create]
foreach entry $stages {
  lassign $entry kind domain rows
  note ""
  note "$domain, [dict get $titles $kind]"
  note [format "  %-56s %7s %7s %8s %8s %8s" stage SS FF "sum SS" "sum FF" "slew SS"]
  for {set k 0} {$k < [llength $rows] - 1} {incr k} {
    foreach corner $corners {
      if {![dict exists $results $corner $kind $domain $k]} {
        stop "$corner: stage $k of $kind $domain not timed"
      }
      set figure($corner) [dict get $results $corner $kind $domain $k]
    }
    note [format "  %-56s %7.1f %7.1f %8.1f %8.1f %8.1f" [lindex $rows $k 0] \
      [lindex $figure(SS) 0] [lindex $figure(FF) 0] [lindex $figure(SS) 1] \
      [lindex $figure(FF) 1] [lindex $figure(SS) 2]]
  }
  dict set totals $kind $domain [list [lindex $figure(SS) 1] [lindex $figure(FF) 1]]
}

# The earliest sink is the nearer of the near register and, on clk_f, the
# history RAM pin.
note ""
note "Summary, SS / FF"
note [format "  %-7s %15s %15s %15s %15s %15s" clock latest earliest skew mean "mean-f"]
foreach domain {clk_f clk_h clk_q} {
  set row {}
  foreach corner {0 1} {
    set latest  [lindex [dict get $totals far $domain] $corner]
    set earliest [lindex [dict get $totals near $domain] $corner]
    if {[dict exists $totals ram $domain]} {
      set earliest [expr {min($earliest, [lindex [dict get $totals ram $domain] $corner])}]
    }
    set mean [lindex [dict get $totals mean $domain] $corner]
    dict set row $corner [list $latest $earliest [expr {$latest - $earliest}] $mean \
      [expr {$mean - [lindex [dict get $totals mean clk_f] $corner]}]]
  }
  note [format "  %-7s %15s %15s %15s %15s %15s" $domain {*}[lmap ss [dict get $row 0] ff [dict get $row 1] {
    format "%.1f / %.1f" $ss $ff
  }]]
}

set report [setting REPORT $work_dir/latency_budget.rpt]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
