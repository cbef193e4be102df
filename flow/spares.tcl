# ----------------------------------------------------------------------------
# spares.tcl  Spare islands, placed and fixed before the power grid
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/report.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

open_report $build_dir/2_spares.rpt

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------
# Rows by their lower edge. Placed cells occupy spans of their rows. The
# keep-out, every other blockage and each macro with its halo close whole
# boxes.
set macro_halo 2.0
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] \
    [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $row_segments]]

set closed {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  foreach bottom $::row_bottoms {
    if {$bottom < $y1 && $bottom + $::row_height > $y0} {
      dict lappend ::occupied $bottom [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Free spans of one row within x0 to x1, each on its segment's site grid,
# as {start end orient}
proc free_spans {bottom x0 x1} {
  if {![dict exists $::row_segments $bottom]} {
    return {}
  }
  set cuts {}
  if {[dict exists $::occupied $bottom]} {
    set cuts [dict get $::occupied $bottom]
  }
  foreach box $::closed {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $bottom + $::row_height && $by1 > $bottom} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set spans {}
  foreach segment [dict get $::row_segments $bottom] {
    lassign $segment sx0 sx1 origin site orient
    set pieces [list [list [expr {max($sx0, $x0)}] [expr {min($sx1, $x1)}]]]
    foreach cut $cuts {
      lassign $cut cx0 cx1
      set next {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$cx1 <= $px0 || $cx0 >= $px1} {
          lappend next $piece
          continue
        }
        if {$cx0 > $px0} {
          lappend next [list $px0 $cx0]
        }
        if {$cx1 < $px1} {
          lappend next [list $cx1 $px1]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      set start [expr {$origin + (($px0 - $origin + $site - 1) / $site) * $site}]
      set end   [expr {$origin + (($px1 - $origin) / $site) * $site}]
      if {$end > $start} {
        lappend spans [list $start $end $orient]
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

# ----------------------------------------------------------------------------
# Island packing
# ----------------------------------------------------------------------------
# An island fills a window of window_rows rows by window_sites sites, widest
# cells first, each into the first free span of the window that holds it.
# The 30 cells take 258 sites, so the window of 312 leaves room for a tap.
set window_sites 52
set window_rows  6
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]

set island_cells {}
foreach {role count master_name tie} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  for {set i 0} {$i < $count} {incr i} {
    lappend island_cells [list $role $i $master $tie]
  }
}
set island_cells [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $island_cells]

# Returns {role i master tie x y orient} for every cell, or nothing.
proc pack {x0 first_row} {
  set x1 [expr {$x0 + $::window_sites * $::site_width}]
  set rows {}
  for {set k 0} {$k < $::window_rows} {incr k} {
    set index [expr {$first_row + $k}]
    if {$index < 0 || $index >= [llength $::row_bottoms]} {
      return {}
    }
    set bottom [lindex $::row_bottoms $index]
    lappend rows [list $bottom [free_spans $bottom $x0 $x1]]
  }
  set places {}
  foreach cell $::island_cells {
    set width [[lindex $cell 2] getWidth]
    set done 0
    for {set k 0} {$k < [llength $rows] && !$done} {incr k} {
      lassign [lindex $rows $k] bottom spans
      for {set s 0} {$s < [llength $spans]} {incr s} {
        lassign [lindex $spans $s] start end orient
        if {$end - $start >= $width} {
          lappend places [list {*}$cell $start $bottom $orient]
          lset rows $k 1 $s [list [expr {$start + $width}] $end $orient]
          set done 1
          break
        }
      }
    }
    if {!$done} {
      return {}
    }
  }
  return $places
}

# Row index of the row whose lower edge is nearest y
proc nearest_row {y} {
  set best 0
  set best_distance -1
  set index 0
  foreach bottom $::row_bottoms {
    set distance [expr {abs($bottom - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Candidate windows are tried ring by ring around the target, nearest
# first. A ring steps five sites across and one row up or down.
set step_sites 5
set ring_limit 200

proc place_island {x y} {
  set window_width [expr {$::window_sites * $::site_width}]
  set x_origin [expr {[$::core xMin] + (($x - $window_width / 2 - [$::core xMin]) / $::site_width) * $::site_width}]
  set row_origin [nearest_row [expr {$y - $::window_rows * $::row_height / 2}]]
  set x_step [expr {$::step_sites * $::site_width}]
  for {set ring 0} {$ring <= $::ring_limit} {incr ring} {
    set candidates {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set dx [expr {$i * $x_step}]
        set dy [expr {$j * $::row_height}]
        lappend candidates [list [expr {hypot($dx, $dy)}] $i $j]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance i j
      set places [pack [expr {$x_origin + $i * $x_step}] [expr {$row_origin + $j}]]
      if {[llength $places] > 0} {
        return $places
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
# Each island is placed at its table place scaled to this core, then built.
# FIRM is the database's name for DEF's FIXED.
# Supply pins are connected here because global_connect skips dont_touch
# cells, and dont_touch is set last because it bars any new connection.
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  set supply($name) $net
}

set islands    [spare_islands]
set moves      {}
set spare_insts {}
set spare_nets  {}
foreach island $islands {
  lassign $island name unit fraction_x fraction_y
  set target_x [expr {round([$core xMin] + $fraction_x * [$core dx])}]
  set target_y [expr {round([$core yMin] + $fraction_y * [$core dy])}]
  set places [place_island $target_x $target_y]
  if {[llength $places] == 0} {
    fail "no room for $name near ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"
  }

  set ties {}
  for {set i 0} {$i < 4} {incr i} {
    set net [odb::dbNet_create $block ${name}_low_$i]
    $net setSigType SIGNAL
    lappend ties $net
    lappend spare_nets $net
  }
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach place $places {
    lassign $place role i master tie x y orient
    set inst [odb::dbInst_create $block $master ${name}_${role}_$i]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      switch [$mterm getSigType] {
        POWER  { $iterm connect $supply(VDD) }
        GROUND { $iterm connect $supply(VSS) }
        default {
          if {$role eq "tie" && [$iterm isOutputSignal]} {
            $iterm connect [lindex $ties $i]
          } elseif {$role ne "tie" && [$iterm isInputSignal]} {
            $iterm connect [lindex $ties $tie]
          }
        }
      }
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
    lappend spare_insts $inst
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2.0}]
  set centre_y [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2.0}]
  lappend moves [list $name [expr {hypot($centre_x - $target_x, $centre_y - $target_y) / $dbu}] \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    [expr {([tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0]) / double($dbu)}]]
}

foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
step_done islands

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every tie net must reach its share of pins, 16, 16, 16 and 12, and every
# spare cell its two supplies.
set tie_loads {16 16 16 12}
set faults {}
foreach net $spare_nets {
  regexp {_low_([0-3])$} [$net getName] -> index
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads != [lindex $tie_loads $index]} {
    lappend faults "[$net getName] drives $loads pins"
  }
}
set supplied 0
foreach inst $spare_insts {
  foreach name {VDD VSS} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq $supply($name)} {
      incr supplied
    }
  }
}
if {$supplied != 2 * [llength $spare_insts]} {
  lappend faults "[expr {2 * [llength $spare_insts] - $supplied}] supply pins open"
}
# check_placement cannot serve before global placement, because it fails
# every unplaced cell. Each spare cell must stand on a row segment, on its
# site grid and in its orientation, clear of every closed box and of every
# other placed cell.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach inst $spare_insts {
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $row_segments [$box yMin]]} {
    foreach segment [dict get $row_segments [$box yMin]] {
      lassign $segment sx0 sx1 origin site orient
      if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1
          && ([$box xMin] - $origin) % $site == 0 && [$inst getOrient] eq $orient} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    lappend faults "[$inst getName] off the rows, the site grid or the row orientation"
  }
  foreach closed_box $closed {
    lassign $closed_box bx0 by0 bx1 by1
    if {[$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
      lappend faults "[$inst getName] inside a blockage or macro halo"
    }
  }
}
dict for {bottom cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  for {set k 1} {$k < [llength $cells]} {incr k} {
    lassign [lindex $cells [expr {$k - 1}]] x0 x1 left
    lassign [lindex $cells $k] next_x0 next_x1 right
    if {$next_x0 < $x1 && ([is_spare $left] || [is_spare $right])} {
      lappend faults "[$left getName] overlaps [$right getName]"
    }
  }
}

foreach fault [lrange $faults 0 19] {
  note "FAIL: $fault"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] island faults"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set far_limit 5.0
set far {}
foreach move [lsort -real -decreasing -index 1 $moves] {
  if {[lindex $move 1] > $far_limit} {
    lappend far $move
  }
}
set worst [lindex [lsort -real -decreasing -index 1 $moves] 0]

note [format "islands            %d" [llength $islands]]
note [format "cells              %d (%.1f um2), tie nets %d" [llength $spare_insts] $area [llength $spare_nets]]
note [format "supply pins        %d of %d on VDD and VSS" $supplied [expr {2 * [llength $spare_insts]}]]
note [format "island size        up to %.2f x %.2f um" \
  [tcl::mathfunc::max {*}[lmap move $moves {lindex $move 6}]] \
  [tcl::mathfunc::max {*}[lmap move $moves {lindex $move 7}]]]
note [format "largest move       %.2f um (%s)" [lindex $worst 1] [lindex $worst 0]]
note "islands moved more than $far_limit um from their table place: [llength $far]"
if {[llength $far] > 0} {
  note [format "  %-18s %8s %18s %18s" island "move um" "target um" "centre um"]
  foreach move $far {
    lassign $move name distance target_x target_y centre_x centre_y
    note [format "  %-18s %8.2f %8.2f %9.2f %8.2f %9.2f" $name $distance \
      $target_x $target_y $centre_x $centre_y]
  }
}

write_db $build_dir/2_spares.odb
close $report
stage_end spares
