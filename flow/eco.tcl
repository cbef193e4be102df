# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on the routed design
# ----------------------------------------------------------------------------

source flow/platform.tcl

# Each repair runs in a session of its own, one mode and one corner, and the
# last session routes what the repairs changed. With two corners loaded, a
# divided or forwarded clock takes the slow corner's latency up to its root
# at the fast corner too, which shows hold misses that sign-off does not see.
set step $::env(ECO_STEP)
switch $step {
  func_ss  { set mode func;  set corner SS; set input 7_route.odb; set output 7_1_eco.odb }
  func_ff  { set mode func;  set corner FF; set input 7_1_eco.odb; set output 7_2_eco.odb }
  shift_ss { set mode shift; set corner SS; set input 7_2_eco.odb; set output 7_3_eco.odb }
  shift_ff { set mode shift; set corner FF; set input 7_3_eco.odb; set output 7_4_eco.odb }
  route    { set mode func;  set corner SS; set input 7_4_eco.odb; set output 7_eco.odb }
  default  { error "ECO_STEP must be func_ss, func_ff, shift_ss, shift_ff or route, not '$step'" }
}
set scene [string tolower $corner]

read_db $build_dir/$input
set block [ord::get_db_block]

read_kit_corners [db_flavours] [list $corner]
set_dont_use $dont_use_cells
set_parasitics

# The extraction session of the first repair starts the run's report and
# its list of blocked nets.
set extraction_only [expr {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)}]
set report_file $build_dir/7_eco.rpt
set report [open $report_file [expr {$step eq "func_ss" && $extraction_only ? "w" : "a"}]]
if {$step eq "func_ss" && $extraction_only} {
  file delete $build_dir/7_eco_blocked_nets.txt
}
source flow/routing.tcl

# The constraints are read after extraction. The port budgets refer to the
# register nearest the mean clock arrival, which is chosen when the SDC is
# read, and chosen without parasitics it put the shift-mode hold of the scan
# inputs 60 ps away from sign-off.
set sdc $::env(SDC)
if {$mode eq "shift"} {
  set sdc constraints/shift.sdc
  if {[info exists ::env(SHIFT_SDC)]} {
    set sdc $::env(SHIFT_SDC)
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction rewrites every wire of the database and drops the router's
# patches (all 65,721 of them on a routed trial design), after which the
# detailed router found broken nets everywhere and crashed. A repair
# session therefore reads the SPEF of an extraction session of its own,
# which writes no database.
proc write_extracted {spef} {
  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  file delete -force $::design.totCap
  if {![file exists $spef]} {
    fail "extraction wrote no SPEF"
  }
}

set spef $build_dir/7_eco_$step.spef
if {$extraction_only} {
  write_extracted $spef
  note "\n== ECO extraction $step: $input to [file tail $spef]"
  close $report
  stage_end eco_${step}_extraction
  exit
}
note "\n== ECO session $step: $mode mode at $corner, $input to $output"

proc figures {title} {
  note $title
  if {$::corner eq "SS"} {
    setup_table
  }
  hold_table
  electrical_table "limits" $::scene
}

if {$step ne "route"} {

  # --------------------------------------------------------------------------
  # Figures before repair
  # --------------------------------------------------------------------------
  # The placement estimate goes in first and the extracted parasitics
  # replace it on every routed net. Nets that an earlier session changed
  # have no wires yet, so they keep their placement estimate until the
  # route session. A net that the repair changes is then
  # estimated from its Steiner tree, where the timer would otherwise fall
  # back to wire load models and see no wire at all. The global routes kept
  # in the database do not serve, because some of them no longer reach
  # every pin of their net (RSZ-0074).
  remove_fillers
  global_route -start_incremental
  if {![grt::have_routes]} {
    fail "$input holds no global route"
  }
  estimate_parasitics -placement
  if {![file exists $spef]} {
    fail "no extraction of $input: [file tail $spef] is missing"
  }
  read_spef -corner $scene $spef
  read_mode_sdc $sdc
  step_done parasitics
  figures "before repair, extracted parasitics"

  # --------------------------------------------------------------------------
  # Netlist and placement as found
  # --------------------------------------------------------------------------
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] \
      [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  }

  # --------------------------------------------------------------------------
  # Slow clock leaves
  # --------------------------------------------------------------------------
  # Repair leaves clock nets alone, and a leaf net that the router detours
  # through a crowded region can exceed the clock slew limit at its far pins
  # (run V12: 61.6 ps at TT on clk_h_leaf_600_net, 25 sinks over 12 x 15 um).
  # Such a leaf gets a second buffer of the same master on the same input,
  # so its sinks keep their depth in the tree, and the new buffer takes the
  # sinks on the side of the slowest pin, placed at their centre. The split
  # comes last in the first session, so the hold sessions that follow time
  # the new nets.
  proc split_slow_leaves {pins} {
    set block [ord::get_db_block]
    set terms [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        foreach term [$net getITerms] {
          set pin [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
          dict set terms $pin $term
        }
      }
    }
    set leaves [dict create]
    foreach pin $pins {
      if {![dict exists $terms $pin]} {
        fail "clock pin $pin is on no clock net of the database"
      }
      set slowest [dict get $terms $pin]
      set name [[$slowest getNet] getName]
      if {![dict exists $leaves $name]} {
        dict set leaves $name $slowest
      }
    }

    dict for {name slowest} $leaves {
      set net [$block findNet $name]
      set driver ""
      set sinks {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          lappend sinks $term
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential] || [llength $sinks] < 4} {
        fail "clock net $name: no leaf buffer to split"
      }
      set input ""
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set input [$term getNet]
        }
      }

      lassign [$driver getLocation] driver_x driver_y
      lassign [[$slowest getInst] getLocation] far_x far_y
      set moved {}
      set sum_x 0
      set sum_y 0
      foreach term $sinks {
        lassign [[$term getInst] getLocation] x y
        if {($x - $driver_x) * ($far_x - $driver_x) + ($y - $driver_y) * ($far_y - $driver_y) > 0} {
          lappend moved $term
          incr sum_x $x
          incr sum_y $y
        }
      }

      set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
      set output [odb::dbNet_create $block "[$driver getName]_split_net"]
      $output setSigType CLOCK
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
          $term connect $input
        } elseif {[$term isOutputSignal]} {
          $term connect $output
        }
      }
      foreach term $moved {
        $term disconnect
        $term connect $output
      }
      $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $buffer setPlacementStatus PLACED
      global_connect
      note [format "clock leaf %s split: %d of %d sinks to %s" $name [llength $moved] \
        [llength $sinks] [$buffer getName]]
    }
  }

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  # The margins are the reserve that the base keeps for a metal-only change
  # (25 ps of setup at SS, 5 ps of hold at every corner) and about a
  # picosecond more for the wires that the router will draw for the new and
  # resized cells.
  switch $step {
    func_ss {
      repair_design -slew_margin 10 -cap_margin 10
      repair_timing -setup -setup_margin 27
      repair_timing -hold -hold_margin 6
      split_slow_leaves [clock_pins_over $clock_slew_limit]
    }
    default {
      repair_timing -hold -hold_margin 6
    }
  }
  step_done repair

  # --------------------------------------------------------------------------
  # Legalization
  # --------------------------------------------------------------------------
  # Cells that the repair left alone are locked, so that only new and
  # resized cells move, and get their own status back afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done legalization

  # --------------------------------------------------------------------------
  # Changed cells and nets
  # --------------------------------------------------------------------------
  # Each change is listed on a line of its own as it is counted.
  note [format "  %-8s %-48s %s" change cell "master, location (um)"]
  set dbu [$block getDbUnitsPerMicron]
  proc place_um {x y} {
    return [format "(%.3f %.3f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  set added   0
  set resized 0
  set moved   0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set now    [list $master {*}[$inst getLocation]]
    if {![dict exists $cells_before $name]} {
      incr added
      note [format "  %-8s %-48s %s %s" added $name $master [place_um {*}[lrange $now 1 2]]]
    } elseif {[dict get $cells_before $name] ne $now} {
      lassign [dict get $cells_before $name] old_master old_x old_y
      set old_place [place_um $old_x $old_y]
      set place     [place_um {*}[lrange $now 1 2]]
      if {$old_master ne $master} {
        incr resized
        note [format "  %-8s %-48s %s to %s, %s to %s" resized $name $old_master $master \
          $old_place $place]
      } else {
        incr moved
        note [format "  %-8s %-48s %s, %s to %s" moved $name $master $old_place $place]
      }
    } else {
      continue
    }
    lappend changed_cells $inst
  }
  set removed 0
  dict for {name before} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      note [format "  %-8s %-48s %s" removed $name [lindex $before 0]]
    }
  }

  set changed_nets [dict create]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed_nets $name]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed_nets $name $net
    }
  }

  # The wires of every changed net are removed, so that the router draws
  # them again from the new guides.
  set unwired 0
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  note [format "cells added %d, resized %d, moved %d, removed %d" $added $resized $moved $removed]
  note [format "nets changed %d, wires removed %d" [dict size $changed_nets] $unwired]

  # A router started from the database knows the stored routes but not
  # their usage, so its overflow figures are rough. A few overflows where
  # hold buffers cluster are left to the detailed router, which is the
  # judge of the route.
  set congestion_file $build_dir/7_eco_congestion_$step.rpt
  tee -variable route_output [list global_route -end_incremental -verbose -allow_congestion \
    -congestion_report_file $congestion_file]
  set overflow ""
  foreach line [split $route_output "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical overflow]} {
      break
    }
  }
  if {$overflow eq ""} {
    fail "incremental route printed no congestion table"
  }
  note "incremental route overflow: $overflow"
  step_done incremental_route

  # --------------------------------------------------------------------------
  # Figures after repair
  # --------------------------------------------------------------------------
  # Changed nets are timed on placement parasitics from here on.
  figures "after repair, extracted and placement parasitics"
  write_db $build_dir/$output

} else {

  # --------------------------------------------------------------------------
  # Route of the changed nets
  # --------------------------------------------------------------------------
  # Nets named in DRT-1231 by an earlier route session of this run
  set blocked_file $build_dir/7_eco_blocked_nets.txt
  set blocked {}
  if {[file exists $blocked_file]} {
    set handle [open $blocked_file]
    set blocked [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
  }
  foreach name $blocked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$blocked_file names $name, which is no net of $input"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      note "wires removed from $name, which blocked a pin in an earlier route session"
    }
  }

  set routed_before [dict create]
  set to_route {}
  set no_guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend to_route [$net getName]
      if {[llength [$net getGuides]] == 0} {
        incr no_guides
      }
    } else {
      dict set routed_before [$net getName] 1
    }
  }
  note "nets to route: [llength $to_route], of them [llength $blocked] from earlier sessions, without guides: $no_guides"
  if {$no_guides > 0} {
    fail "$no_guides nets have neither wires nor guides"
  }

  place_fill

  # The router can stop with DRT-1231 on a pin of a net that no repair
  # touched. A second route in the same session found 3.3 million
  # violations by the middle of its first pass, so the session adds the
  # nets named to the blocked list and ends with status 3, and make starts
  # a new route session, which removes their wires too. A pin on a net that
  # had no wire already, or on one listed before, cannot be mended so.
  set drc_file  $build_dir/7_eco_drc.rpt
  set route_log $build_dir/7_eco_drt.log
  file delete $drc_file
  if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_file -verbose 1]} message]} {
    set handle [open $route_log]
    set route_text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_text]
    if {[llength $pins] == 0} {
      fail "detailed route stopped: $message"
    }
    set named {}
    # The router names a port PIN/port and a cell pin instance/pin.
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set owner [string range $pin 0 [expr {$slash - 1}]]
      set term  [string range $pin [expr {$slash + 1}] end]
      set net "NULL"
      if {$owner eq "PIN" && [$block findBTerm $term] ne "NULL"} {
        set net [[$block findBTerm $term] getNet]
      } elseif {$slash > 0 && [$block findInst $owner] ne "NULL"
                && [[$block findInst $owner] findITerm $term] ne "NULL"} {
        set net [[[$block findInst $owner] findITerm $term] getNet]
      }
      if {$net eq "NULL"} {
        fail "detailed route stopped on $pin without access (DRT-1231), which is on no net"
      }
      set name [$net getName]
      note "pin without access (DRT-1231): $pin, net $name"
      if {$name ni $blocked && [dict exists $routed_before $name] && $name ni $named} {
        lappend named $name
      }
    }
    if {[llength $named] == 0} {
      fail "detailed route stopped on [expr {[llength $pins] / 2}] pins without access (DRT-1231),\
        on no net whose wires could still be removed"
    }
    set handle [open $blocked_file a]
    puts $handle [join $named "\n"]
    close $handle
    note "route session stopped on pins without access, [llength $named] nets added to $blocked_file"
    close $report
    stage_end eco_$step
    exit 3
  }
  step_done detailed_route

  set violations [drt::detailed_route_num_drvs]
  note "violations after the router: $violations"

  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  note "nets without wires: [llength $open_nets] [lrange $open_nets 0 9]"

  # The database is written ahead of extraction, which drops the router's
  # patches.
  tee -variable design_output {report_design_area}
  puts $report $design_output
  write_db $build_dir/$output

  # --------------------------------------------------------------------------
  # Figures after the ECO
  # --------------------------------------------------------------------------
  write_extracted $spef
  read_spef -corner $scene $spef
  read_mode_sdc $sdc
  figures "after the ECO, extracted parasitics"
  clock_pins_over $clock_slew_limit
  cell_summary

  # --------------------------------------------------------------------------
  # Summary of the run
  # --------------------------------------------------------------------------
  # The repair sessions' counts and the route sessions are read back from
  # this report, which every session of the run appends to.
  flush $report
  set handle [open $report_file]
  set report_text [read $handle]
  close $handle
  set totals {0 0 0 0}
  foreach {line added resized moved removed} [regexp -all -inline -line \
      {^cells added (\d+), resized (\d+), moved (\d+), removed (\d+)$} $report_text] {
    set totals [lmap total $totals count [list $added $resized $moved $removed] {
      expr {$total + $count}
    }]
  }
  note "\n== ECO summary"
  note [format "cells added %d, resized %d, moved %d, removed %d, over the four repair sessions" {*}$totals]
  note [format "route sessions %d, nets whose wires were removed for DRT-1231 %d" \
    [regexp -all -line {^== ECO session route} $report_text] [llength $blocked]]
  note "nets routed: [llength $to_route]"
  foreach name $to_route {
    note "  $name"
  }

  if {$violations > 0} {
    fail "$violations routing violations remain, see $drc_file"
  }
  if {[llength $open_nets] > 0} {
    fail "[llength $open_nets] nets have no wires"
  }
}

close $report
stage_end eco_$step
