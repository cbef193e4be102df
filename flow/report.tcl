# ----------------------------------------------------------------------------
# report.tcl  Timing and area figures shared by the late stages
# ----------------------------------------------------------------------------

proc open_report {path} {
  set ::report_file $path
  set ::report [open $path w]
}

# The report is flushed at every line, so that a stage stopped in a long
# step still leaves its figures so far.
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc fail {text} {
  note "FAIL: $text"
  close $::report
  error $text
}

# Any warning while reading (a name that matches nothing) stops the stage.
proc read_constraints {path} {
  tee -variable sdc_output [list read_sdc $path]
  if {[regexp -line {^.*WARNING.*$} $sdc_output line]} {
    fail "SDC warning: $line"
  }
}

# ----------------------------------------------------------------------------
# Setup slack by clock
# ----------------------------------------------------------------------------
# A later search frees the path ends of an earlier one, so each figure is
# taken before the next search.
proc setup_table {} {
  note [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_property $clock name]
  }
  foreach clock [lsort $names] {
    set worst [find_timing_paths -path_group $clock -group_path_count 1]
    if {[llength $worst] == 0} {
      note [format "%-10s %10s" $clock "no paths"]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    note [format "%-10s %10.1f %12.1f %10d" $clock $wns $total $count]
  }
}

# ----------------------------------------------------------------------------
# Hold slack by corner
# ----------------------------------------------------------------------------
# Worst hold slack of one corner (the least of the worst path of each path
# group), total negative hold slack and the number of failing endpoints, or
# an empty list when the corner has no hold path.
proc hold_figures {scene} {
  set worst [find_timing_paths -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set whs [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $whs $total $count]
}

proc hold_table {} {
  note [format "%-10s %10s %12s %10s" corner "WHS (ps)" "THS (ps)" failing]
  foreach name [sta::scenes] {
    set figures [hold_figures $name]
    if {[llength $figures] == 0} {
      note [format "%-10s %10s" $name "no paths"]
      continue
    }
    lassign $figures whs total count
    note [format "%-10s %10.1f %12.1f %10d" $name $whs $total $count]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
# Each hold miss before repair is classed by its start and end clock and its
# end pin (data, scan input, RAM pin or port). After repair, each hold buffer
# is counted to the class of the first end pin that it leads to. The timer
# names pins without the database's escapes.
proc hold_end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan input"
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return "RAM pin"
  }
  return data
}

proc hold_classes {} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set from [get_property $path startpoint_clock]
    set to   [get_property $path endpoint_clock]
    set from [expr {$from eq "" ? "none" : [get_property $from name]}]
    set to   [expr {$to eq "" ? "none" : [get_property $to name]}]
    dict set classes [get_full_name $end] "$from to $to, [hold_end_kind $end]"
  }
  return $classes
}

proc hold_buffer_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Buffers named in earlier are left out, so that a stage counts its own.
proc hold_buffer_table {classes {earlier {}}} {
  set misses [dict create]
  dict for {end class} $classes {
    dict incr misses $class
  }
  set buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || [dict exists $earlier [$inst getName]]} {
      continue
    }
    set class other
    set queue [list $inst]
    set seen 0
    while {[llength $queue] > 0 && $class eq "other" && $seen < 64} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      incr seen
      set net [[lindex [lmap term [$current getITerms] {
        if {![$term isOutputSignal]} continue
        set term
      }] 0] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[string match hold* [$load_inst getName]]} {
          lappend queue $load_inst
          continue
        }
        set name [string map {\\ {}} [$load_inst getName]/[[$load getMTerm] getName]]
        if {[dict exists $classes $name]} {
          set class [dict get $classes $name]
          break
        }
      }
      foreach bterm [$net getBTerms] {
        if {[dict exists $classes [$bterm getName]]} {
          set class [dict get $classes [$bterm getName]]
        }
      }
    }
    dict incr buffers $class
  }
  set rows {}
  foreach name [lsort -unique [concat [dict keys $misses] [dict keys $buffers]]] {
    lappend rows [list $name \
      [expr {[dict exists $misses $name] ? [dict get $misses $name] : 0}] \
      [expr {[dict exists $buffers $name] ? [dict get $buffers $name] : 0}]]
  }
  note [format "%-40s %10s %10s" "start and end clock, end pin" misses buffers]
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    note [format "%-40s %10d %10d" {*}$row]
  }
}

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Cells other than taps and fill, plus macros, over the core less the
# keep-out.
proc area_lines {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}
              || [$master isEndCap] || [$master isFiller]
              || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set keepout_area [expr {double([$keepout getDX]) * [$keepout getDY] / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
  note [format "cells              %d (%.1f um2), macros %.1f um2" $cells $cell_area $macro_area]
  note [format "utilization        %.1f %% of the core less the keep-out" $utilization]
}
