# ----------------------------------------------------------------------------
# island_table.tcl  Spare islands against engines and leaf clocks
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

foreach {name default} {BUILD_DIR build/flow/farnham_dfe THREADS 2 FLOW_HOME /opt/orfs/flow} {
  set ::env($name) [setting $name $default]
}
source flow/platform.tcl
source scripts/rst_table.tcl

set output_file [setting OUTPUT doc/spare_islands.rst]
set run_name    [setting RUN ""]
set gated_reach [setting GATED_REACH 15.0]
set domains     {clk_f clk_h clk_q}
set kinds       {}
set island_mix  {}
foreach {role count master tie} $spare_cells {
  lappend kinds $role
  lappend island_mix $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc literal {name} {
  return "``[plain_name $name]``"
}

# A title is overlined and underlined with =, a section underlined with =.
proc heading {handle text {title 0}} {
  set rule [string repeat = [string length $text]]
  if {$title} {
    puts $handle $rule
  }
  puts $handle $text
  puts $handle $rule
  puts $handle ""
}

# Words wrapped at 78 columns, then a blank line
proc paragraph {handle text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      puts $handle $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " " $word
    }
  }
  puts $handle $line
  puts $handle ""
}

if {[catch {

  # --------------------------------------------------------------------------
  # Database
  # --------------------------------------------------------------------------
  set block [open_database]
  set dbu   [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Islands
  # --------------------------------------------------------------------------
  set island_pattern {^(spare_(engine_[0-9]+|group_[0-7]_[01]|writer_[0-2]|reorder_[0-2]|output_[0-2]|config_[0-2]))_([a-z0-9]+)_[0-9]+$}
  set islands      [dict create]
  set kind_count   [dict create]
  set engine_cells [dict create]
  set used_count   [dict create]
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name]} {
      if {![regexp $island_pattern $name -> island unit kind] || $kind ni $kinds} {
        finish "FAIL: spare cell $name follows no island naming"
      }
      dict lappend islands $island $inst
      dict incr kind_count $island,$kind
      if {$kind ne "tie"} {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
          }
        }
        if {![tied_in_island $inst $inputs]} {
          dict incr used_count $island
        }
      }
    } elseif {[regexp {^groups\[([0-7])\]\.u_engine_group\.g_engine\[([0-9]+)\]\.u_engine\.} \
        $name -> group member]} {
      dict lappend engine_cells [expr {$group + 8 * $member}] [centre $inst]
    }
  }
  if {[dict size $islands] == 0} {
    finish "FAIL: no spare cells (spare_*) in $database"
  }

  # Engines first, in number order, then the groups and the other units
  proc island_key {island} {
    set order {engine group writer reorder output config}
    regexp {^spare_([a-z]+)_([0-9]+)(?:_([0-9]+))?$} $island -> unit first second
    return [format "%d %03d %d" [lsearch $order $unit] $first [expr {$second eq "" ? 0 : $second}]]
  }
  set island_names [lsort -command {apply {{a b} {
    string compare [island_key $a] [island_key $b]
  }}} [dict keys $islands]]

  proc unit_text {island} {
    if {[regexp {^spare_engine_([0-9]+)$} $island -> engine]} {
      return "engine $engine (group [expr {$engine % 8}])"
    }
    if {[regexp {^spare_group_([0-7])_[01]$} $island -> group]} {
      return "engine group $group"
    }
    regexp {^spare_([a-z]+)_} $island -> unit
    return [dict get {writer "sample writer" reorder "reorder buffer, history crossing"
      output "gearbox, output strip" config "decoder, statistics"} $unit]
  }

  set place [dict create]
  foreach island $island_names {
    set xs {}
    set ys {}
    foreach inst [dict get $islands $island] {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    dict set place $island [list \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }

  # --------------------------------------------------------------------------
  # Leaf nets
  # --------------------------------------------------------------------------
  # A leaf net is driven by a buffer and reaches register clock pins. It is
  # followed up through buffers to its domain's root gate, and the clock gate
  # nearest to it outside the clock root is its functional gate.
  set trace [dict create]

  proc trace_net {net} {
    if {[dict exists $::trace $net]} {
      return [dict get $::trace $net]
    }
    set result [list none ""]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set name   [plain_name [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[regexp {^u_clock_root\.u_(clk_[fhq])_gate\.} $name -> domain]} {
        set result [list $domain ""]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
          set result [trace_net [$input getNet]]
        }
      } elseif {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
        if {[$input getNet] ne "NULL"} {
          set result [list [lindex [trace_net [$input getNet]] 0] $inst]
        }
      }
    }
    dict set ::trace $net $result
    return $result
  }

  set leaves  {}
  set strays  {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points {}
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      lappend points [centre $inst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    lassign [trace_net $net] domain gate
    if {$domain eq "none"} {
      lappend strays [plain_name [$net getName]]
      continue
    }
    lappend leaves [list $net $domain $gate $points]
  }
  if {[llength $strays] > 0} {
    finish "FAIL: [llength $strays] leaf nets reach no root gate, first [lindex $strays 0]"
  }
  foreach domain $domains {
    set own   [lsearch -all -inline -exact -index 1 $leaves $domain]
    set count [llength $own]
    set gated [llength [lsearch -all -not -exact -index 2 $own ""]]
    note [format "leaf nets %-6s %5d, %5d below a functional clock gate" $domain $count $gated]
    if {$count == 0} {
      finish "FAIL: no leaf nets of $domain in $database"
    }
  }

  # --------------------------------------------------------------------------
  # Distances
  # --------------------------------------------------------------------------
  # Manhattan distance from the island centre to the nearest pin of the net,
  # taken at the centre of the pin's cell
  proc reach {point points} {
    lassign $point x y
    set best ""
    foreach other $points {
      set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    return $best
  }

  set nearest [dict create]
  set nearby  [dict create]
  set reach_limit [expr {$gated_reach * $dbu}]
  foreach island $island_names {
    set point [dict get $place $island]
    foreach domain $domains {
      dict set nearest $island $domain {"" ""}
    }
    dict set nearby $island {}
    set gates [dict create]
    foreach leaf $leaves {
      lassign $leaf net domain gate points
      set distance [reach $point $points]
      if {$gate eq ""} {
        lassign [dict get $nearest $island $domain] best
        if {$best eq "" || $distance < $best} {
          dict set nearest $island $domain [list $distance $net]
        }
      } elseif {$distance <= $reach_limit} {
        if {![dict exists $gates $gate]} {
          dict set gates $gate [list $domain 0 $distance]
        }
        lassign [dict get $gates $gate] domain count best
        dict set gates $gate [list $domain [incr count] [expr {min($best, $distance)}]]
      }
    }
    dict for {gate figures} $gates {
      lassign $figures domain count best
      set enable [[$gate findITerm ENA] getNet]
      dict lappend nearby $island [list $domain $best $gate \
        [expr {$enable eq "NULL" ? "" : [$enable getName]}] $count]
    }
  }

  # Engine centroids in this database
  set engine_place [dict create]
  dict for {engine points} $engine_cells {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
    set spread 0.0
    foreach point $points {
      set spread [expr {$spread + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
    dict set engine_place $engine [list $x $y [expr {$spread / $count}]]
  }

  # --------------------------------------------------------------------------
  # Rows
  # --------------------------------------------------------------------------
  set place_rows   {}
  set leaf_rows    {}
  set gate_rows    {}
  set other_mix    {}
  set engine_worst 0.0
  set engine_name  ""
  set leaf_worst   [dict create]
  foreach island $island_names {
    lassign [dict get $place $island] x y
    set row [list $island [unit_text $island] [format "%.1f" [um $x]] [format "%.1f" [um $y]]]
    set mix {}
    foreach kind $kinds {
      lappend mix [expr {[dict exists $kind_count $island,$kind] ? [dict get $kind_count $island,$kind] : 0}]
    }
    if {$mix ne $island_mix} {
      lappend other_mix $island
    }
    lappend row {*}$mix [tcl::mathop::+ {*}$mix] \
      [expr {[dict exists $used_count $island] ? [dict get $used_count $island] : 0}]
    if {[regexp {^spare_engine_([0-9]+)$} $island -> engine]} {
      if {![dict exists $engine_place $engine]} {
        finish "FAIL: engine $engine of $island has no cells in $database"
      }
      lassign [dict get $engine_place $engine] engine_x engine_y spread
      set distance [um [expr {abs($engine_x - $x) + abs($engine_y - $y)}]]
      if {$distance > $engine_worst} {
        set engine_worst $distance
        set engine_name $island
      }
      lappend row [format "%.1f" $distance] [format "%.1f" [um $spread]]
    } else {
      lappend row - -
    }
    lappend place_rows $row

    set row [list $island]
    foreach domain $domains {
      lassign [dict get $nearest $island $domain] distance net
      if {$net eq ""} {
        finish "FAIL: no ungated leaf net of $domain for $island"
      }
      lappend row [literal [$net getName]] [format "%.1f" [um $distance]]
      if {![dict exists $leaf_worst $domain] || [um $distance] > [lindex [dict get $leaf_worst $domain] 0]} {
        dict set leaf_worst $domain [list [um $distance] $island]
      }
    }
    lappend leaf_rows $row

    foreach entry [lsort -index 1 -integer [dict get $nearby $island]] {
      lassign $entry domain distance gate enable count
      lappend gate_rows [list $island $domain [literal [$gate getName]] \
        [expr {$enable eq "" ? "none" : [literal $enable]}] $count [format "%.1f" [um $distance]]]
    }
  }

  # --------------------------------------------------------------------------
  # Document
  # --------------------------------------------------------------------------
  set source [file tail $database]
  if {$run_name ne ""} {
    set source "$source of run $run_name"
  }
  set handle [open $output_file w]
  puts $handle ".."
  puts $handle "   Generated by scripts/island_table.tcl from $source."
  puts $handle "   Do not edit by hand."
  puts $handle ""
  heading $handle "Farnham-DFE Spare Islands" 1
  paragraph $handle "The block holds [dict size $islands] spare islands of\
    [tcl::mathop::+ {*}[lmap island $island_names {llength [dict get $islands $island]}]] cells,\
    listed here as placed in $source. A place is the centre of an island's\
    bounding box. Distances are Manhattan distances in um, to the centre of\
    the nearest cell of a net or to a centroid."
  heading $handle "1  Places and cells"
  paragraph $handle "Each island is listed below with its unit, its place and its cells by kind.\
    A cell is used when any of its inputs has left the island's tie net.\
    For an engine's island the distance to the centroid of that engine's cells is\
    given, with the mean distance of those cells from their centroid as a scale."
  rst_table $handle [list Island Unit "x (um)" "y (um)" {*}$kinds Cells Used "To engine" "Engine spread"] \
    $place_rows
  puts $handle ""
  heading $handle "2  Nearest ungated leaf nets"
  paragraph $handle "A leaf net is driven by a leaf buffer of the clock tree and reaches\
    registers directly. An ungated leaf net has no functional clock gate above\
    it, so a spare register on it is clocked in every cycle of its domain.\
    The table below lists the nearest one of each domain for every island."
  rst_table $handle [list Island "clk_f leaf" um "clk_h leaf" um "clk_q leaf" um] $leaf_rows
  puts $handle ""
  heading $handle "3  Gated leaf nets nearby"
  paragraph $handle "A register on a gated leaf net loads only while the enable of its\
    functional clock gate is asserted. Every functional clock gate with a leaf net\
    within [format %.0f $gated_reach] um of an island is listed below, with the net on its enable\
    pin (ENA), the number of its leaf nets in reach and the distance to the nearest."
  if {[llength $gate_rows] == 0} {
    puts $handle "No gated leaf net lies within [format %.0f $gated_reach] um of an island."
  } else {
    rst_table $handle [list Island Domain "Clock gate" Enable Leaves um] $gate_rows
  }
  close $handle

  # --------------------------------------------------------------------------
  # Summary
  # --------------------------------------------------------------------------
  note "islands: [dict size $islands], written to $output_file"
  note "used spares: [tcl::mathop::+ 0 {*}[dict values $used_count]] in [dict size $used_count] islands"
  note [format "engine islands: farthest from its engine's centroid %.1f um (%s)" \
    $engine_worst $engine_name]
  foreach domain $domains {
    lassign [dict get $leaf_worst $domain] distance island
    note [format "nearest ungated %-6s leaf: at most %.1f um (%s)" $domain $distance $island]
  }
  note "islands with a gated leaf net within [format %.0f $gated_reach] um:\
    [llength [lsort -unique [lmap row $gate_rows {lindex $row 0}]]]"
  if {[llength $other_mix] > 0} {
    note "islands with another cell mix than $island_mix: [llength $other_mix], first [lindex $other_mix 0]"
  }
  finish PASS

} message]} {
  finish "FAIL: $message"
}
