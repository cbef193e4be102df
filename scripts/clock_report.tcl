# ----------------------------------------------------------------------------
# clock_report.tcl  Clock tree skew, insertion and latency match
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set sdc_file     [setting SDC constraints/func.sdc]
set corners      [string toupper [setting CORNERS {SS FF}]]
set threads      [setting THREADS 2]

# ----------------------------------------------------------------------------
# Targets (ps)
# ----------------------------------------------------------------------------
set domains         {clk_f clk_h clk_q}
set skew_limit      80.0
set insertion_limit [dict create clk_f 350.0 clk_h 420.0 clk_q 420.0]
set match_limit     40.0
set listed_sinks    5

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
# Each corner is measured in an OpenROAD session of its own. With several
# corners loaded, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, so clk_h and clk_q would mix corners.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set verdicts {}
  foreach corner $corners {
    set part [file tempfile part_path clock_report_$corner.txt]
    close $part
    set ::env(CLOCK_REPORT_CORNER) $corner
    set ::env(CLOCK_REPORT_PART)   $part_path
    set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit \
      [info script] 2>@1} output]
    unset ::env(CLOCK_REPORT_CORNER)

    set handle [open $part_path]
    set text [string trimright [read $handle]]
    close $handle
    file delete $part_path
    if {$text eq ""} {
      note "corner $corner: the session stopped before its report"
      foreach line [lrange [split $output "\n"] end-9 end] {
        note "  $line"
      }
      lappend verdicts "$corner: session failed"
      continue
    }
    foreach line [split $text "\n"] {
      note $line
    }
    note ""
    set last [lindex [split $text "\n"] end]
    if {$failed || $last ne "PASS"} {
      lappend verdicts "$corner: [regsub {^FAIL: } $last {}]"
    }
  }
  if {[llength $corners] == 0} {
    finish "FAIL: no corner named"
  }
  if {[llength $verdicts] > 0} {
    finish "FAIL: [join $verdicts {; }]"
  }
  finish PASS
}

# ----------------------------------------------------------------------------
# Corner session
# ----------------------------------------------------------------------------
set corner      $::env(CLOCK_REPORT_CORNER)
set report_file $::env(CLOCK_REPORT_PART)
set spef_file   [setting SPEF_$corner ""]
set clock_layer [setting CLOCK_LAYER ""]

foreach {name default} [list BUILD_DIR build/flow/farnham_dfe THREADS $threads \
    FLOW_HOME /opt/orfs/flow] {
  set ::env($name) [setting $name $default]
}

proc ps {value} {
  return [format %.1f $value]
}

# A check that stops on an error fails.
if {[catch {

  note "corner $corner, database $database"
  if {![file exists $database]} {
    finish "FAIL: $database not found"
  }
  if {$spef_file ne "" && ![file exists $spef_file]} {
    finish "FAIL: $spef_file not found"
  }
  if {![file exists $sdc_file]} {
    finish "FAIL: $sdc_file not found"
  }

  source flow/platform.tcl
  read_db $database
  read_kit_liberty [db_flavours] $corner

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  if {$spef_file ne ""} {
    read_spef $spef_file
    note "parasitics: $spef_file"
  } else {
    set_parasitics
    if {$clock_layer ne ""} {
      set_wire_rc -clock -layer $clock_layer
    }
    estimate_parasitics -placement
    if {$clock_layer ne ""} {
      note "parasitics: ESTIMATED from placement, clock wires as $clock_layer,\
        no SPEF given"
    } else {
      note "parasitics: ESTIMATED from placement, kit clock wire RC, no SPEF given"
    }
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The arrivals are taken without the OCV derate, so that skew and
  # insertion are those of the tree itself.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_timing_derate
  foreach clock $domains {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      finish "FAIL: clock $clock not defined by $sdc_file"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
      finish "FAIL: clock $clock is ideal"
    }
  }

  # --------------------------------------------------------------------------
  # Sinks
  # --------------------------------------------------------------------------
  # Sinks are the clock pins of registers and RAMs. Clock gates are tree
  # cells, not sinks. The clock root's own registers hang on the clk_f port
  # ahead of the clk_f mux and are listed apart.
  set edge_of [dict create]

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

  set sinks     [dict create]
  set root_own  {}
  set unclocked {}
  set mixed     {}
  set macros    [dict create]
  foreach clock $domains {
    dict set sinks $clock {}
    dict set macros $clock 0
  }

  # all_registers names one clock pin a RAM, so the RAM clock pins are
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

  dict for {name pin} $clock_pins {
    set cell  [get_cells -of_objects $pin]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {$clock_name in $domains} {
        lappend clocks $clock_name
      }
    }
    set edge [active_edge $pin]
    if {[llength $clocks] == 0 || $edge eq ""} {
      lappend unclocked $name
      continue
    }
    if {[llength $clocks] > 1} {
      lappend mixed "$name ($clocks)"
      continue
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      finish "FAIL: no arrival at $name"
    }
    if {[string match u_clock_root.* $name]} {
      lappend root_own [list $name $clocks $arrival]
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
      set drivers [concat [get_pins -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net]]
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

  note "arrivals (ps) from the clk_f port at each sink's active edge,\
    late, no OCV derate"
  note [format "%-6s %6s %5s %8s %8s %8s %7s %9s %9s" \
    clock sinks RAMs min max mean skew insertion "mean-f"]
  foreach clock $domains {
    set figure [dict get $figures $clock]
    note [format "%-6s %6d %5d %8.1f %8.1f %8.1f %7.1f %9.1f %9.1f" $clock \
      [dict get $figure count] [dict get $macros $clock] [dict get $figure low] \
      [dict get $figure high] [dict get $figure mean] [dict get $figure skew] \
      [dict get $figure high] [expr {[dict get $figure mean] - $reference}]]
  }
  note [format "targets: skew <= %.0f, insertion <= %.0f (clk_f) and %.0f (clk_h, clk_q),\
    |mean-f| <= %.0f" $skew_limit [dict get $insertion_limit clk_f] \
    [dict get $insertion_limit clk_h] $match_limit]

  if {[llength $root_own] > 0} {
    set root_times [lsort -real [lmap sink $root_own {lindex $sink 2}]]
    set root_clocks [lsort -unique [lmap sink $root_own {lindex $sink 1}]]
    note [format "clock root's own registers (u_clock_root, %s): %d, %.1f to %.1f ps" \
      [join $root_clocks ", "] [llength $root_own] [lindex $root_times 0] \
      [lindex $root_times end]]
  } else {
    note "clock root's own registers: none found"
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
  if {[llength $root_own] == 0} {
    lappend misses "no clock root registers found"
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
  if {[llength $misses] > 0} {
    finish "FAIL: [join $misses {, }]"
  }
  finish PASS

} message]} {
  finish "FAIL: $message"
}
