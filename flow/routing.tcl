# ----------------------------------------------------------------------------
# routing.tcl  Procedures of the routing and finishing stages
# ----------------------------------------------------------------------------

# Every stage opens ::report on its own report file before using these.
source flow/report.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated from the tree on. IDEAL_CLOCKS=1 keeps them ideal,
# for trial routes of a placed database that has no tree yet.
proc read_mode_sdc {sdc} {
  set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]
  read_constraints $sdc
  note "constraints: $sdc, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
}

# ----------------------------------------------------------------------------
# Global route overflow
# ----------------------------------------------------------------------------
# The router's own table ends in a line of total overflow, horizontal,
# vertical and both. Any overflow stops the stage with that table.
proc check_overflow {output step {incremental 0}} {
  set table {}
  set total ""
  set keep 0
  foreach line [split $output "\n"] {
    if {[string match "*congestion report*" $line]} {
      set keep 1
      set table {}
    }
    if {$keep} {
      lappend table $line
    }
    if {[string match Total* $line]
        && [regexp {(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set keep 0
    }
  }

  # An incremental route of a few nets may print no table. Its own
  # messages are then searched for overflow instead.
  if {$total eq ""} {
    if {!$incremental} {
      fail "$step: no congestion table in the router's output"
    }
    set total 0
    foreach line [split $output "\n"] {
      if {[regexp -nocase {overflow} $line]} {
        set total 1
      }
    }
  }
  note "$step overflow: $total"
  if {$total > 0} {
    puts $::report [join $table "\n"]
    foreach line [split $output "\n"] {
      if {[regexp {GRT-\d+} $line]} {
        note $line
      }
    }
    save_congestion_image $::congestion_image
    fail "$step: global route overflow $total, see $::congestion_file"
  }
  return $table
}

proc save_congestion_image {file} {
  save_image -width 1024 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $file
}

# ----------------------------------------------------------------------------
# Timing and size
# ----------------------------------------------------------------------------
# Worst and total negative setup slack of each clock at SS, where SS is
# loaded, and the worst hold slack at each corner loaded. With several
# corners in one session the timer mixes their latencies on the generated
# clocks (clk_h, clk_q and clk_q_out take the slow corner's latency at the
# fast one), so those figures are not sign-off's: on V06's final database
# the fast corner read -131.3 ps at a PCS port and -36.3 ps from clk_q to
# clk_h, where sign-off, one corner a session, read +2.3 ps. The route,
# ECO and finish stages therefore time one corner a session.
proc timing_summary {title} {
  note $title
  if {[llength [sta::scenes]] > 1} {
    note "  several corners loaded: generated clocks mix their latencies, so these figures are not sign-off's"
  }
  # Setup is timed at SS alone.
  set clock_names {}
  if {"ss" in [sta::scenes]} {
    note [format "  %-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
    foreach clock [all_clocks] {
      lappend clock_names [get_name $clock]
    }
  }
  foreach clock [lsort $clock_names] {
    # A later search frees the path ends of an earlier one, so each figure
    # is taken before the next search.
    set worst [find_timing_paths -path_group $clock -scenes ss -group_path_count 1]
    if {[llength $worst] == 0} {
      note [format "  %-10s %10s" $clock "no paths"]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -scenes ss -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    note [format "  %-10s %10.1f %12.1f %10d" $clock $wns $total $count]
  }
  foreach corner [sta::scenes] {
    set figures [hold_figures $corner]
    if {[llength $figures] == 0} {
      note [format "  hold %-4s no paths" $corner]
      continue
    }
    lassign $figures slack total count
    note [format "  hold %-4s worst %8.1f ps, %d failing endpoints" $corner $slack $count]
  }
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                || [string match TAPCELL* [$master getName]]
                || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}

# Cells other than macros, taps, fill and decap. The spare islands' cells,
# every instance named spare_*, are counted in the total and again on a line
# of their own.
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  set spare_cells 0
  set spare_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $cell_area}]
    }
  }
  note [format "cells: %d, %.1f um2 (macros, taps, fill and decap aside)" $cells $area]
  note [format "  of them spare cells: %d, %.1f um2" $spare_cells $spare_area]
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# Violations of the Liberty and SDC limits at one scene, counted from the
# timer's own report. The counting functions of the timer crash on fanout
# here, so the report is read instead.
proc electrical_table {title {scene ss}} {
  note "$title, $scene"
  note [format "  %-16s %8s %12s" limit failing "worst slack"]
  foreach kind {max_slew max_capacitance max_fanout} {
    tee -quiet -variable output [list report_check_types -$kind -violators -no_line_splits -scenes $scene]
    set pins {}
    set worst ""
    set parsed 0
    foreach line [split $output "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
        incr parsed
        if {$pin ni $pins} {
          lappend pins $pin
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$parsed != [regexp -all {VIOLATED} $output]} {
      fail "$kind: a violator line of report_check_types was not understood"
    }
    note [format "  %-16s %8d %12s" $kind [llength $pins] [expr {$worst eq "" ? "-" : $worst}]]
  }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# The kit's clock limit is 60 ps at TT. Only SS is loaded in the repair
# stages, and a pin is slower at SS than at TT, so the SS slew is held to
# the TT limit. Returns the clock pins over the limit.
set clock_slew_limit 60.0

proc clock_pins_over {limit} {
  set rows {}
  foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  if {[llength $rows] == 0} {
    fail "no clock pins found"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over {}
  foreach row $rows {
    if {[lindex $row 0] <= $limit} {
      break
    }
    lappend over [lindex $row 1]
  }
  note [format "clock pins: %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    [llength $rows] [lindex $rows 0 0] [lindex $rows 0 1] [llength $over] $limit]
  return $over
}

# ----------------------------------------------------------------------------
# Fill and decap
# ----------------------------------------------------------------------------
# Fill goes in before the detailed route, so that the router sees the decap
# cells' shapes. Decap added after routing can break spacing to wires. Each
# gap takes fill of its neighbours' Vt, so every flavour in the database
# brings its own fill (SLVT beside the clock buffers).
proc place_fill {} {
  set masters {}
  foreach vt [db_flavours] {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
  check_placement -verbose

  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      incr count
    }
  }
  note "fill and decap cells: $count"
  step_done fill
}
