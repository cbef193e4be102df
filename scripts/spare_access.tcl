# ----------------------------------------------------------------------------
# spare_access.tcl  Pin access points of every spare cell pin
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

if {[catch {

  # --------------------------------------------------------------------------
  # Database
  # --------------------------------------------------------------------------
  foreach {name default} {BUILD_DIR build/flow/farnham_dfe THREADS 2
      FLOW_HOME /opt/orfs/flow} {
    set ::env($name) [setting $name $default]
  }
  source flow/platform.tcl
  set block [open_database]
  set dbu   [$block getDbUnitsPerMicron]

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    finish "FAIL: $database holds no routed net"
  }

  # --------------------------------------------------------------------------
  # Spare pins
  # --------------------------------------------------------------------------
  # Every signal pin of an island's cells, spares and tie cells alike
  set islands [dict create]
  set pins    {}
  set open    {}
  set ties    [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} $name -> island]} {
      finish "FAIL: spare cell $name follows no island naming"
    }
    dict lappend islands $island $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [list $island $iterm]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend open $iterm
      } elseif {![$net isSpecial]} {
        dict set ties $net 1
      }
    }
  }
  if {[llength $pins] == 0} {
    finish "FAIL: no spare cells (spare_*) in $database"
  }

  set stored 0
  foreach entry $pins {
    if {[llength [[lindex $entry 1] getPrefAccessPoints]] > 0} {
      incr stored
    }
  }
  set tie_routed 0
  dict for {net _} $ties {
    if {[$net getWire] ne "NULL"} {
      incr tie_routed
    }
  }
  note [format "spare cells: %d in %d islands, pins %d (%d open)" \
    [tcl::mathop::+ {*}[lmap {island cells} $islands {llength $cells}]] \
    [dict size $islands] [llength $pins] [llength $open]]
  note "tie nets routed: $tie_routed of [dict size $ties]"
  note "pins with an access point stored by the router: $stored of [llength $pins]"

  # --------------------------------------------------------------------------
  # Scratch session
  # --------------------------------------------------------------------------
  # The router keeps a preferred access point only for a pin on a net, so a
  # routed database holds none for an open output, and pin access alone gives
  # it none either. Each open output gets a net of its own here, as a metal
  # change would give it. Nothing of this session is written back.
  dict for {island cells} $islands {
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
  }
  set index 0
  foreach iterm $open {
    $iterm connect [odb::dbNet_create $block spare_access_probe_$index]
    incr index
  }

  # Pin access of the whole block takes about half an hour at four threads,
  # so the session keeps only the cells within WINDOW um of an island (0 for
  # the whole block). Each island keeps its neighbours, with which the router
  # forms its row patterns.
  set window [setting WINDOW 5.0]
  if {$window > 0} {
    set margin [expr {round($window * $dbu)}]
    set band   [expr {10 * $dbu}]
    set bands  [dict create]
    dict for {island cells} $islands {
      set xs {}
      set ys {}
      foreach inst $cells {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
      for {set row [expr {[lindex $area 1] / $band}]} {$row <= [lindex $area 3] / $band} {incr row} {
        dict lappend bands $row $area
      }
    }
    set total 0
    set removed 0
    foreach inst [$block getInsts] {
      incr total
      set box [$inst getBBox]
      set keep 0
      for {set row [expr {[$box yMin] / $band}]} {$row <= [$box yMax] / $band && !$keep} {incr row} {
        if {![dict exists $bands $row]} {
          continue
        }
        foreach area [dict get $bands $row] {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set keep 1
            break
          }
        }
      }
      if {!$keep} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    note [format "pin access on %d of %d instances, within %.1f um of an island" \
      [expr {$total - $removed}] $total $window]
  } else {
    note "pin access on the whole block"
  }

  # The router stops at its first pin of a cell class without any access
  # point (DRT-0073), so its log is kept to name the pin.
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set log [file tempfile log_path spare_access_drt.log]
  close $log
  set start [clock seconds]
  set stopped [catch {tee -file $log_path {pin_access}} message]
  set handle [open $log_path]
  set drt_text [read $handle]
  close $handle
  file delete $log_path
  if {$stopped} {
    set stops [regexp -all -inline {No access point for (\S+)} $drt_text]
    if {[llength $stops] == 0} {
      finish "FAIL: pin access stopped: $message"
    }
    foreach {line pin} $stops {
      note "no access point: $pin"
    }
    finish "FAIL: pin access stopped on [expr {[llength $stops] / 2}] pins without an access point"
  }
  note "pin access: [expr {[clock seconds] - $start}] s"

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------
  set counts  [dict create]
  set missing {}
  foreach entry $pins {
    lassign $entry island iterm
    dict incr counts $island
    if {[llength [$iterm getPrefAccessPoints]] > 0} {
      dict incr counts $island,with
    } else {
      lappend missing [pin_name $iterm]
    }
  }
  note ""
  note [format "%-20s %6s %6s %8s" island pins access without]
  set with_total 0
  foreach island [lsort -dictionary [dict keys $islands]] {
    set count [dict get $counts $island]
    set with  [expr {[dict exists $counts $island,with] ? [dict get $counts $island,with] : 0}]
    incr with_total $with
    note [format "%-20s %6d %6d %8d" $island $count $with [expr {$count - $with}]]
  }
  note [format "%-20s %6d %6d %8d" total [llength $pins] $with_total [llength $missing]]

  # POINTS names a file for the place of every preferred access point, in
  # database units, for the choice of spares by a metal change. The router
  # keeps a point relative to the cell's lower left corner, as placed.
  set points_file [setting POINTS ""]
  if {$points_file ne ""} {
    set handle [open $points_file w]
    puts $handle "cell\tpin\tx\ty"
    foreach entry $pins {
      set iterm [lindex $entry 1]
      set inst  [$iterm getInst]
      set box   [$inst getBBox]
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        set x [expr {[$box xMin] + $x}]
        set y [expr {[$box yMin] + $y}]
        puts $handle [join [list [string map {\\ ""} [$inst getName]] \
          [[$iterm getMTerm] getName] $x $y] "\t"]
      }
    }
    close $handle
    note "access points written: $points_file"
  }
  if {[llength $missing] > 0} {
    note ""
    note "pins without an access point:"
    foreach pin $missing {
      note "  $pin"
    }
    finish "FAIL: [llength $missing] of [llength $pins] spare pins without an access point"
  }
  finish PASS

} message]} {
  finish "FAIL: $message"
}
