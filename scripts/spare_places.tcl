# ----------------------------------------------------------------------------
# spare_places.tcl  Spare island places from a placed database
# ----------------------------------------------------------------------------

set source_db  $::env(SPARE_SOURCE)
set source_run $::env(SPARE_RUN)
set table_path flow/spare_islands.tsv
if {[info exists ::env(SPARE_TABLE)]} {
  set table_path $::env(SPARE_TABLE)
}

read_db $source_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------
# Engine member l of group g is engine 8 l + g, as the group's launch
# order numbers them.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^groups\[([0-9]+)\]\.u_engine_group\.g_engine\[([0-9]+)\]\.u_engine\.} \
        $name -> group member]} {
    return engine_[expr {8 * $member + $group}]
  }
  if {[regexp {^groups\[([0-9]+)\]\.u_engine_group\.} $name -> group]} {
    return group_$group
  }
  switch -regexp -- $name {
    {^u_sample_writer\.}                      { return writer }
    {^u_reorder_buffer\.}                     { return reorder }
    {^(u_gearbox|u_clk_q_out_buffer)\.}       { return output }
    {^(u_packet_decoder|u_link_statistics)\.} { return config }
  }
  return ""
}

set unit_paths [dict create \
  writer  u_sample_writer \
  reorder u_reorder_buffer \
  output  u_gearbox,u_clk_q_out_buffer \
  config  u_packet_decoder,u_link_statistics]
for {set group 0} {$group < 8} {incr group} {
  dict set unit_paths group_$group "groups\[$group\].u_engine_group"
}
for {set engine 0} {$engine < 54} {incr engine} {
  dict set unit_paths engine_$engine \
    "groups\[[expr {$engine % 8}]\].u_engine_group.g_engine\[[expr {$engine / 8}]\].u_engine"
}

proc is_physical {master} {
  return [expr {[$master isBlock] || [$master isEndCap] || [$master isFiller]
    || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------
# Flat synthesis keeps hierarchical names on registers and on some nets. A
# cell takes its unit from its own name, or else from the net that it drives.
set label [dict create]
set open  {}
set named 0
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set unit [unit_of [[$iterm getNet] getName]]
      }
    }
  }
  if {$unit eq ""} {
    lappend open $inst
  } else {
    dict set label $inst $unit
    incr named
  }
}

# ----------------------------------------------------------------------------
# Propagation
# ----------------------------------------------------------------------------
# Every other cell takes the unit most of its neighbours hold, one ring of
# neighbours a round. Nets of more than 16 pins (clocks, resets, enables,
# broadcast settings) join no neighbours.
set neighbours [dict create]
foreach inst $open {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      continue
    }
    foreach pin $pins {
      if {[$pin getInst] ne $inst} {
        lappend others [$pin getInst]
      }
    }
  }
  dict set neighbours $inst $others
}

set rounds 0
while {[llength $open] > 0} {
  set found [dict create]
  set still {}
  foreach inst $open {
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $label $other]} {
        dict incr votes [dict get $label $other]
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best ""
    set best_count 0
    foreach unit [lsort [dict keys $votes]] {
      if {[dict get $votes $unit] > $best_count} {
        set best $unit
        set best_count [dict get $votes $unit]
      }
    }
    dict set found $inst $best
  }
  if {[dict size $found] == 0} {
    break
  }
  set label [dict merge $label $found]
  set open $still
  incr rounds
}
puts "cells by name or driven net: $named, by neighbours: [expr {[dict size $label] - $named}]\
  in $rounds rounds, left to no unit: [llength $open]"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
set points [dict create]
dict for {inst unit} $label {
  set box [$inst getBBox]
  dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# Cells cut into parts of equal count across the longer side of their box
proc part_centres {points parts} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set centres {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last  [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    lappend centres [centroid [lrange $sorted $first $last]]
  }
  return $centres
}

set islands {}
for {set engine 0} {$engine < 54} {incr engine} {
  set unit engine_$engine
  if {![dict exists $points $unit]} {
    error "engine $engine has no cells"
  }
  lappend islands [list spare_engine_$engine $unit [centroid [dict get $points $unit]]]
}
for {set group 0} {$group < 8} {incr group} {
  set k 0
  foreach centre [part_centres [dict get $points group_$group] 2] {
    lappend islands [list spare_group_${group}_$k group_$group $centre]
    incr k
  }
}
foreach unit {writer reorder output config} {
  set k 0
  foreach centre [part_centres [dict get $points $unit] 3] {
    lappend islands [list spare_${unit}_$k $unit $centre]
    incr k
  }
}
if {[llength $islands] != 82} {
  error "[llength $islands] islands, expected 82"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set handle [open $table_path w]
puts $handle "# ----------------------------------------------------------------------------"
puts $handle "# [file tail $table_path]  Spare island places, taken from release 1.0"
puts $handle "# ----------------------------------------------------------------------------"
puts $handle "# Generated by scripts/spare_places.tcl from the placed database of run"
puts $handle "# $source_run ([file tail $source_db]). Do not edit."
puts $handle [format "# Source core (%.3f, %.3f) to (%.3f, %.3f) um. x and y are fractions of" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts $handle "# the core, x_um and y_um the same place on the source core, and cells the"
puts $handle "# count of the unit's cells that the place was taken from."
puts $handle [join {island unit x y x_um y_um cells} "\t"]
foreach island $islands {
  lassign $island name unit centre
  lassign $centre x y
  puts $handle [join [list $name [dict get $unit_paths $unit] \
    [format %.5f [expr {($x - [$core xMin]) / double([$core dx])}]] \
    [format %.5f [expr {($y - [$core yMin]) / double([$core dy])}]] \
    [format %.3f [um $x]] [format %.3f [um $y]] \
    [llength [dict get $points $unit]]] "\t"]
}
close $handle
puts "wrote [llength $islands] islands to $table_path"
