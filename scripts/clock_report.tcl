# ----------------------------------------------------------------------------
# clock_report.tcl  Clock tree skew, insertion and latency match
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set sdc_file   [setting SDC constraints/func.sdc]
set corners    {SS FF}
set domains    {clk_f clk_h clk_q}
set port_clock clk_q_out

# ----------------------------------------------------------------------------
# Targets (ps)
# ----------------------------------------------------------------------------
set skew_limit      80.0
set insertion_limit [dict create clk_f 350.0 clk_h 420.0 clk_q 420.0 clk_q_out 420.0]
set match_limit     40.0
set listed_sinks    5

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
if {![in_corner_session]} {
  set rows {}

  # Every row of the table must be read back.
  proc row_verdicts {corner text} {
    set verdicts {}
    set found {}
    foreach line [split $text "\n"] {
      if {[regexp {^(clk_\w+)\s+(\d+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)\s+([-0-9.]+)\s+(\S+)$} \
          $line -> clock count rams low mean high skew insertion offset]} {
        lappend ::rows [list $corner $clock $count $rams $mean $skew $insertion $offset]
        lappend found $clock
      }
    }
    foreach clock [concat $::domains $::port_clock] {
      if {$clock ni $found} {
        lappend verdicts "$corner: no $clock row"
      }
    }
    if {![regexp -line {^parasitics: } $text]} {
      lappend verdicts "$corner: no parasitics line"
    }
    return $verdicts
  }

  set verdicts [corner_verdicts [info script] $corners row_verdicts]
  note "summary (ps), arrivals from the clk_f port, late, no OCV derate"
  note [format "%-7s %-10s %6s %5s %8s %7s %9s %9s" corner clock sinks RAMs mean skew \
    insertion "mean-f"]
  foreach row $rows {
    note [format "%-7s %-10s %6s %5s %8s %7s %9s %9s" {*}$row]
  }
  if {[llength $rows] == 0} {
    lappend verdicts "no figures read"
  }
  if {[llength $verdicts] > 0} {
    finish "FAIL: [join $verdicts {; }]"
  }
  finish PASS
}

# ----------------------------------------------------------------------------
# Corner session
# ----------------------------------------------------------------------------
set corner [corner_session_start]

proc ps {value} {
  return [format %.1f $value]
}

# Late arrival of each clock's edges at a pin, in ps from the clock's own
# edge, as a dict of clock to {rise fall}.
proc clock_arrivals {pin} {
  set arrivals [dict create]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        if {![dict exists $arrivals $clock $edge]
            || $time > [dict get $arrivals $clock $edge]} {
          dict set arrivals $clock $edge $time
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

proc is_buffer {cell} {
  set library_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $library_cell is_buffer]
    || [get_property $library_cell is_inverter]}]
}

# A port's net, or that of its top-level pin, is found in the database.
proc net_of {object} {
  if {[sta::object_type $object] eq "Pin"} {
    # A top-level pin gives the string NULL here.
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] > 0 && $net ne "NULL"} {
      return $net
    }
  }
  set term [[ord::get_db_block] findBTerm [get_full_name $object]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no net found at [get_full_name $object]"
  }
  return [get_nets [[$term getNet] getName]]
}

proc driver_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# A check that stops on an error fails.
if {[catch {

  set spef_file [read_corner_design $corner $sdc_file]

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The arrivals are taken without the OCV derate, so that skew and
  # insertion are those of the tree itself.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_timing_derate
  foreach clock [concat $domains $port_clock] {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      finish "FAIL: clock $clock not defined by $sdc_file"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
      finish "FAIL: clock $clock is ideal"
    }
  }
  tee -quiet -variable ignored {report_worst_slack -max}

  # --------------------------------------------------------------------------
  # Cells ahead of the trees
  # --------------------------------------------------------------------------
  set edge_of [dict create]

  # The edge at which a pin clocks its cell, empty for a pin that clocks
  # nothing
  proc active_edge {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set key  $cell/[get_property $pin lib_pin_name]
    if {![dict exists $::edge_of $key]} {
      set found ""
      foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] in {"Reg Clk to Q" setup}} {
          set found [[lindex [$edge timing_arcs] 0] from_edge_name]
          break
        }
      }
      dict set ::edge_of $key $found
    }
    return [dict get $::edge_of $key]
  }

  # Registers that make a clock are dividers. A divider's output reaches a
  # generated clock's source through combinational cells only, such as the
  # forwarded clock's test mux. The walk stops at any cell with a timing
  # check, so a clock gate's enable register stays a sink.
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set dividers [dict create]
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set queue {}
    foreach source [get_property $clock sources] {
      lappend queue {*}[net_of $source]
    }
    set visited [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach driver [driver_of $net] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $visited $name]} {
          continue
        }
        dict set visited $name 1
        if {[dict exists $registers $name]} {
          dict set dividers $name [get_name $clock]
          continue
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set checked 0
        foreach pin $inputs {
          if {[active_edge $pin] ne ""} {
            set checked 1
          }
        }
        if {!$checked} {
          foreach pin $inputs {
            set input_net [get_nets -quiet -of_objects $pin]
            if {[llength $input_net] > 0 && $input_net ne "NULL"} {
              lappend queue $input_net
            }
          }
        }
      }
    }
  }

  # Registers that hang on the clk_f port through buffers alone are clocked
  # ahead of the root's mux or gate, and belong to no tree.
  set ahead [dict create]
  set queue [list [net_of [get_ports clk_f]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set ahead [get_full_name $load] 1
      } elseif {[is_buffer $cell]} {
        lappend queue [get_nets -of_objects \
          [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Sinks
  # --------------------------------------------------------------------------
  # Sinks are the clock pins of registers and RAMs. Clock gates are tree
  # cells, not sinks. Each RAM clock pin is one sink and counts in the mean.
  # all_registers names one clock pin of a RAM, so the RAM clock pins are
  # collected from the timing checks of every RAM input.
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach cell [get_cells -filter "is_memory || is_macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[active_edge $pin] ne ""} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }

  # A spare flip-flop's clock pin, tied low by its own island, is no sink.
  # It is counted apart, and any other pin without a clock fails.
  set spare_clocks 0

  set sinks      [dict create]
  set macros     [dict create]
  set apart      {}
  set unclocked  {}
  set mixed      {}
  foreach clock $domains {
    dict set sinks $clock {}
    dict set macros $clock 0
  }

  dict for {name pin} $clock_pins {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set edge [active_edge $pin]
    set arrivals [clock_arrivals $pin]
    set clocks {}
    foreach clock [dict keys $arrivals] {
      if {$clock in $domains && [dict exists $arrivals $clock $edge]} {
        lappend clocks $clock
      }
    }
    if {[tied_spare_clock $pin]} {
      incr spare_clocks
      continue
    }
    if {[llength $clocks] == 0 || $edge eq ""} {
      lappend unclocked $name
      continue
    }
    if {[llength $clocks] > 1} {
      lappend mixed "$name ($clocks)"
      continue
    }
    set arrival [dict get $arrivals $clocks $edge]
    if {[dict exists $dividers $cell_name]} {
      lappend apart [list divider $name $clocks $arrival]
      continue
    }
    if {[dict exists $ahead $name]} {
      lappend apart [list "ahead of the trees" $name $clocks $arrival]
      continue
    }
    dict lappend sinks $clocks [list $name $arrival $pin]
    if {[get_property $cell ref_name] in $macro_names} {
      dict incr macros $clocks
    }
  }

  # --------------------------------------------------------------------------
  # SPEF coverage
  # --------------------------------------------------------------------------
  # A SPEF from another database leaves the clock nets without parasitics
  # and the figures optimistic, so every net that reaches a sink must be
  # annotated.
  set bare_nets {}
  if {$spef_file ne ""} {
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    foreach line [split $annotation "\n"] {
      if {[regexp {^\s+(\S+)$} $line -> driver]} {
        dict set unannotated [string map {\\ {}} $driver] 1
      }
    }
    set leaf_nets [dict create]
    foreach clock $domains {
      foreach sink [dict get $sinks $clock] {
        set net [get_nets -of_objects [lindex $sink 2]]
        dict set leaf_nets [get_full_name $net] $net
      }
    }
    dict for {net_name net} $leaf_nets {
      set drivers [concat [driver_of $net] [get_ports -quiet -of_objects $net]]
      foreach driver $drivers {
        if {[dict exists $unannotated [get_full_name $driver]]} {
          lappend bare_nets $net_name
        }
      }
    }
    note "SPEF coverage: [llength $bare_nets] of [dict size $leaf_nets] sink nets\
      without parasitics"
  }

  # --------------------------------------------------------------------------
  # Figures
  # --------------------------------------------------------------------------
  set figures [dict create]
  foreach clock $domains {
    set list [lsort -real -index 1 [dict get $sinks $clock]]
    set count [llength $list]
    if {$count == 0} {
      finish "FAIL: no sinks found for $clock"
    }
    set times [lmap sink $list {lindex $sink 1}]
    set low   [lindex $times 0]
    set high  [lindex $times end]
    set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
    dict set figures $clock [dict create list $list count $count low $low high $high \
      mean $mean skew [expr {$high - $low}]]
  }
  set reference [dict get $figures clk_f mean]

  # The forwarded clock is measured at its port, on its rising edge.
  set port_arrivals [clock_arrivals [sta::get_port_pin [get_ports $port_clock]]]
  if {![dict exists $port_arrivals $port_clock rise]} {
    finish "FAIL: no arrival of $port_clock at its port"
  }
  set port_latency [dict get $port_arrivals $port_clock rise]

  note "arrivals (ps) from the clk_f port at each sink's active edge,\
    late, no OCV derate, RAM clock pins counted as sinks"
  note [format "%-10s %6s %5s %8s %8s %8s %7s %9s %9s" \
    clock sinks RAMs min mean max skew insertion "mean-f"]
  foreach clock $domains {
    set figure [dict get $figures $clock]
    note [format "%-10s %6d %5d %8.1f %8.1f %8.1f %7.1f %9.1f %9.1f" $clock \
      [dict get $figure count] [dict get $macros $clock] [dict get $figure low] \
      [dict get $figure mean] [dict get $figure high] [dict get $figure skew] \
      [dict get $figure high] [expr {[dict get $figure mean] - $reference}]]
  }
  note [format "%-10s %6d %5d %8.1f %8.1f %8.1f %7s %9.1f %9s" $port_clock 1 0 \
    $port_latency $port_latency $port_latency - $port_latency -]
  note [format "targets: skew <= %.0f, insertion <= %.0f (clk_f) and %.0f (clk_h, clk_q,\
    clk_q_out), |mean-f| <= %.0f" $skew_limit [dict get $insertion_limit clk_f] \
    [dict get $insertion_limit clk_h] $match_limit]

  set apart_kinds [lsort -unique [lmap entry $apart {lindex $entry 0}]]
  foreach kind $apart_kinds {
    set entries [lsearch -all -inline -index 0 $apart $kind]
    set times [lsort -real [lmap entry $entries {lindex $entry 3}]]
    note [format "left out, %s: %d registers, %.1f to %.1f ps, first %s" $kind \
      [llength $entries] [lindex $times 0] [lindex $times end] \
      [lindex [lindex $entries 0] 1]]
  }
  if {[llength $apart] == 0} {
    note "left out: no divider or register ahead of the trees"
  }

  foreach clock $domains {
    set list [dict get $figures $clock list]
    note "$clock latest:"
    foreach sink [lreverse [lrange $list end-[expr {$listed_sinks - 1}] end]] {
      note [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    note "$clock earliest:"
    foreach sink [lrange $list 0 [expr {$listed_sinks - 1}]] {
      note [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
    }
  }

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------
  note "spare flip-flop clocks tied low, left out: $spare_clocks"
  set misses {}
  if {[llength $unclocked] > 0} {
    lappend misses "[llength $unclocked] sinks reached by no functional clock,\
      first [lindex $unclocked 0]"
  }
  if {[llength $mixed] > 0} {
    lappend misses "[llength $mixed] sinks reached by two clocks,\
      first [lindex $mixed 0]"
  }
  if {[llength $bare_nets] > 0} {
    lappend misses "[llength $bare_nets] sink nets without parasitics in the SPEF,\
      first [lindex $bare_nets 0]"
  }
  foreach clock $domains {
    set figure [dict get $figures $clock]
    if {[dict get $figure skew] > $skew_limit} {
      lappend misses "$clock skew [ps [dict get $figure skew]]"
    }
    if {[dict get $figure high] > [dict get $insertion_limit $clock]} {
      lappend misses "$clock insertion [ps [dict get $figure high]]"
    }
    set offset [expr {[dict get $figure mean] - $reference}]
    if {abs($offset) > $match_limit} {
      lappend misses "$clock mean [ps $offset] from clk_f"
    }
  }
  if {$port_latency > [dict get $insertion_limit $port_clock]} {
    lappend misses "$port_clock insertion [ps $port_latency]"
  }
  if {[llength $misses] > 0} {
    finish "FAIL: [join $misses {, }]"
  }
  finish PASS

} message]} {
  puts $::errorInfo
  finish "FAIL: $message"
}
