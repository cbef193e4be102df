# ----------------------------------------------------------------------------
# crossing_report.tcl  Timed crossings and exceptions between the clocks
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set sdc_file   [setting SDC constraints/func.sdc]
set corners    {SS FF}
set domains    {clk_f clk_h clk_q}
set proof_folders {rtl tb}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
if {![in_corner_session]} {
  # Every ordered pair must be read back.
  proc pair_verdicts {corner text} {
    set verdicts {}
    set pairs 0
    foreach line [split $text "\n"] {
      if {[regexp {^clk_[fhq] +clk_[fhq] +\d+ } $line]} {
        incr pairs
      }
    }
    if {$pairs != [llength $::domains] ** 2} {
      lappend verdicts "$corner: $pairs of [expr {[llength $::domains] ** 2}] clock pairs read"
    }
    foreach {section pattern} {parasitics {^parasitics: } endpoints {^unconstrained endpoints: \d+$}
        exceptions {^exceptions in .*: \d+$}} {
      if {![regexp -line $pattern $text]} {
        lappend verdicts "$corner: no $section line"
      }
    }
    return $verdicts
  }

  set verdicts [corner_verdicts [info script] $corners pair_verdicts]
  if {[llength $verdicts] > 0} {
    finish "FAIL: [join $verdicts {; }]"
  }
  finish PASS
}

# ----------------------------------------------------------------------------
# Corner session
# ----------------------------------------------------------------------------
set corner [corner_session_start]

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# ----------------------------------------------------------------------------
# Exception recorder
# ----------------------------------------------------------------------------
# Each exception command is recorded with its arguments and the SDC line
# that issued it, and then passed on. read_sdc evaluates one top-level
# command at a time and keeps the line of its last line in
# sta::include_line. OpenSTA reads the caller's command text as a list, so
# the call to the original command must be a plain list.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_clock_groups set_disable_timing}
set exceptions {}
set port_clocks [dict create]

set own_files [list [file normalize [info script]] [file normalize scripts/check_common.tcl]]

# A proc body reports the file that defined it, so frames from this script
# are passed over. read_sdc evaluates each top-level command of the file
# with uplevel, and the frame inside that holds the command's text.
proc call_site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] ni $::own_files} {
      return [list [dict get $frame file] [dict get $frame line] [dict get $frame line]]
    }
  }
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame proc] && [dict get $frame proc] eq "::sta::include_file"
        && [dict get $frame cmd] eq {uplevel \#0 $cmd}} {
      set command [dict get [info frame [expr {$level + 1}]] cmd]
      set last $::sta::include_line
      set first [expr {$last - [regexp -all "\n" [string trimright $command]]}]
      return [list [info script] $first $last]
    }
  }
  return {}
}

foreach command $exception_commands {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args [call_site]]
    uplevel 1 [linsert $args 0 ::recorded_COMMAND]
  }]
}

# The clock of each port delay, for exceptions that name ports
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -clock]
    if {$index >= 0} {
      foreach item [lindex $args end] {
        if {![sta::is_object $item]} {
          set item [get_ports -quiet $item]
        }
        foreach port $item {
          dict lappend ::port_clocks [get_full_name $port] [lindex $args $index+1]
        }
      }
    }
    uplevel 1 [linsert $args 0 ::recorded_COMMAND]
  }]
}

# ----------------------------------------------------------------------------
# Exception reasons
# ----------------------------------------------------------------------------
# The reason is the comment right above the command, or right after it.
set file_lines [dict create]

proc source_lines {file} {
  if {![dict exists $::file_lines $file]} {
    set handle [open $file]
    dict set ::file_lines $file [split [read $handle] "\n"]
    close $handle
  }
  return [dict get $::file_lines $file]
}

proc reason {command site} {
  if {[llength $site] != 3} {
    return ""
  }
  lassign $site file first last
  set lines [source_lines $file]
  for {set number $first} {$number <= $last} {incr number} {
    set line [lindex $lines $number-1]
    if {[regexp "^\\s*\[^#\]*\\m$command\\M" $line]} {
      set first $number
      break
    }
  }
  set comment {}
  for {set number [expr {$first - 1}]} {$number >= 1} {incr number -1} {
    set line [string trim [lindex $lines $number-1]]
    if {![string match #* $line] || [regexp {^#\s*-+$} $line]} {
      break
    }
    set comment [linsert $comment 0 [string trim [string trimleft $line #]]]
  }
  if {[llength $comment] == 0} {
    set line [string trim [lindex $lines $last]]
    if {[string match #* $line] && ![regexp {^#\s*-+$} $line]} {
      lappend comment [string trim [string trimleft $line #]]
    }
  }
  if {[llength $comment] == 0
      && [regexp {;\s*#\s*(.+)$} [lindex $lines $last-1] -> trailing]} {
    lappend comment $trailing
  }
  return [join $comment " "]
}

# A multicycle path must name a labelled assertion or a proof file.
proc proof {text} {
  if {[regexp {\massertion\s+([A-Za-z_][A-Za-z0-9_]*)} $text -> label]} {
    foreach folder $::proof_folders {
      foreach file [glob -nocomplain -directory $folder *.sv] {
        set number 0
        foreach line [source_lines $file] {
          incr number
          if {[regexp "\\m$label\\s*:\\s*assert" $line]} {
            return "assertion $label, $file:$number"
          }
        }
      }
    }
    return ""
  }
  if {[regexp {\mproof\s+(\S+)} $text -> path] && [file isfile [string trimright $path .,]]} {
    return "proof [string trimright $path .,]"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clocks of exception objects
# ----------------------------------------------------------------------------
# A side that an exception leaves open covers every clock.
proc pin_clocks {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] > 0} {
    return $clocks
  }
  return [cell_clocks [get_cells -of_objects $pin]]
}

proc cell_clocks {cell} {
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return $clocks
}

proc object_clocks {objects} {
  set clocks {}
  foreach object $objects {
    if {![sta::is_object $object]} {
      set found [concat [get_clocks -quiet $object] [get_ports -quiet $object] \
        [get_cells -quiet $object] [get_pins -quiet $object]]
      if {[llength $found] == 0} {
        error "exception object $object matches nothing"
      }
      lappend clocks {*}[object_clocks $found]
      continue
    }
    switch [sta::object_type $object] {
      Clock    { lappend clocks [get_name $object] }
      Pin      { lappend clocks {*}[pin_clocks $object] }
      Instance { lappend clocks {*}[cell_clocks $object] }
      Port {
        set name [get_full_name $object]
        if {[dict exists $::port_clocks $name]} {
          lappend clocks {*}[dict get $::port_clocks $name]
        }
        foreach clock [all_clocks] {
          if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
            lappend clocks [get_name $clock]
          }
        }
      }
      default  { error "exception object of type [sta::object_type $object]" }
    }
  }
  return [lsort -unique $clocks]
}

# Arguments as names, for the listing
proc described {arguments} {
  set words {}
  foreach argument $arguments {
    set names {}
    foreach item $argument {
      if {[sta::is_object $item]} {
        lappend names [get_full_name $item]
      } else {
        lappend names $item
      }
    }
    lappend words [expr {[llength $names] == 1 ? [lindex $names 0] : "{$names}"}]
  }
  return [join $words]
}

proc in_domains {clocks} {
  set found {}
  foreach clock $clocks {
    if {$clock in $::domains} {
      lappend found $clock
    }
  }
  return $found
}

proc side_clocks {arguments keys} {
  set found 0
  set clocks {}
  foreach key $keys {
    set index [lsearch -exact $arguments $key]
    if {$index >= 0} {
      set found 1
      lappend clocks {*}[object_clocks [lindex $arguments $index+1]]
    }
  }
  if {!$found} {
    return [lmap clock [all_clocks] {get_name $clock}]
  }
  return [lsort -unique $clocks]
}

# ----------------------------------------------------------------------------
# Relations from the waveforms
# ----------------------------------------------------------------------------
# Rising edges over the common period. For setup, each launch edge meets
# the first capture edge after it, and the tightest pair binds. For hold,
# each launch edge meets the last capture edge at or before it.
proc rising_edges {clock span} {
  set period [ps [$clock period]]
  set first  [ps [lindex [$clock waveform] 0]]
  set edges {}
  for {set time $first} {$time < $span - 0.01} {set time [expr {$time + $period}]} {
    lappend edges $time
  }
  return $edges
}

proc relations {launch capture} {
  set launch_period  [ps [$launch period]]
  set capture_period [ps [$capture period]]
  set span [expr {max($launch_period, $capture_period)}]
  set launches [rising_edges $launch $span]
  set captures [rising_edges $capture [expr {2 * $span + $capture_period}]]
  set setup {}
  set hold {}
  foreach time $launches {
    foreach edge $captures {
      if {$edge > $time + 0.01} {
        if {$setup eq "" || $edge - $time < [lindex $setup 2]} {
          set setup [list $time $edge [expr {$edge - $time}]]
        }
        break
      }
    }
    set before ""
    foreach edge $captures {
      if {$edge <= $time + 0.01} {
        set before $edge
      }
    }
    if {$before ne "" && ($hold eq "" || $before - $time > [lindex $hold 2])} {
      set hold [list $time $before [expr {$before - $time}]]
    }
  }
  return [list $setup $hold]
}

# The launch and capture edge times of the worst path from the report
proc timed_relation {launch capture delay} {
  tee -quiet -variable text [list report_checks -from [get_clocks $launch] \
    -to [get_clocks $capture] -path_delay $delay -group_path_count 1 -format full \
    -digits 2]
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line \
        -> time clock edge]} {
      lappend times $time $edge
    }
  }
  if {[llength $times] != 4} {
    error "no launch and capture edge read from the worst $delay path $launch to $capture"
  }
  lassign $times launch_time launch_edge capture_time capture_edge
  if {$launch_edge ne "rise" || $capture_edge ne "rise"} {
    return [list $launch_time $capture_time "$launch_edge/$capture_edge"]
  }
  return [list $launch_time $capture_time [expr {$capture_time - $launch_time}]]
}

# A check that stops on an error fails.
if {[catch {

  set spef_file [read_corner_design $corner $sdc_file]

  set ::clock_tree_built 1
  read_sdc $sdc_file
  note "constraints: $sdc_file, functional mode, propagated clocks,\
    5 % OCV derates and the specification's uncertainty"
  foreach clock $domains {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      finish "FAIL: clock $clock not defined by $sdc_file"
    }
  }
  set misses {}

  # --------------------------------------------------------------------------
  # Untimed endpoints
  # --------------------------------------------------------------------------
  # An endpoint without a clock passes only where a maximum delay bounds
  # it, which is the bound on the asynchronous reset inputs, or where it is
  # the source pin of a clock.
  tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set untimed {}
  set bounded {}
  set spare_clocks 0
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set section ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line]} {
      set section endpoints
    } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line]} {
      set section unclocked
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      set name [string map {\\ {}} $name]
      if {$section eq "unclocked"} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [tied_spare_clock $pin]} {
          incr spare_clocks
        } else {
          lappend untimed "$name (register clock pin without a clock)"
        }
      } elseif {$name in $clock_sources} {
        note "untimed endpoint $name: the source pin of a clock"
      } else {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
          set pin [get_ports -quiet $name]
        }
        set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        if {[llength $ends] > 0 && [[lindex $ends 0] is_path_delay]} {
          lappend bounded $name
        } else {
          lappend untimed $name
        }
      }
    } else {
      finish "FAIL: check_setup line not understood: $line"
    }
  }
  foreach name $bounded {
    note "untimed endpoint $name: no clock, bounded by a maximum delay"
  }
  note "spare flip-flop clocks tied low in their islands, left out: $spare_clocks"
  note "unconstrained endpoints: [llength $untimed]"
  if {[llength $untimed] > 0} {
    foreach name [lrange $untimed 0 9] {
      note "  $name"
    }
    lappend misses "[llength $untimed] unconstrained endpoints, first [lindex $untimed 0]"
  }

  # --------------------------------------------------------------------------
  # Exceptions
  # --------------------------------------------------------------------------
  note ""
  note "exceptions in $sdc_file: [llength $exceptions]"
  set multicycles 0
  set covered [dict create]
  set index 0
  foreach entry $exceptions {
    lassign $entry command arguments site
    incr index
    set where [expr {[llength $site] == 3 ? "[lindex $site 0]:[lindex $site 1]" : "unknown line"}]
    set text [reason $command $site]

    if {$command eq "set_clock_groups"} {
      set groups {}
      foreach position [lsearch -all -exact $arguments -group] {
        lappend groups [object_clocks [lindex $arguments $position+1]]
      }
      set from [lsort -unique [concat {*}$groups]]
      set to $from
      set between 0
      foreach first $groups {
        foreach second $groups {
          if {$first ne $second && [llength [in_domains $first]]
              && [llength [in_domains $second]]} {
            set between 1
          }
        }
      }
      if {[llength $groups] == 1 && [llength [in_domains $from]]} {
        set between 1
      }
    } elseif {$command eq "set_disable_timing"} {
      set from {}
      set to {}
      set between 0
    } else {
      set from [side_clocks $arguments {-from -rise_from -fall_from}]
      set to   [side_clocks $arguments {-to -rise_to -fall_to}]
      set between [expr {[llength [in_domains $from]] > 0
        && [llength [in_domains $to]] > 0}]
    }
    set from_text [expr {[llength $from] ? [join $from ,] : "no clock"}]
    set to_text   [expr {[llength $to] ? [join $to ,] : "no clock"}]
    note [format "%2d  %s %s" $index $command [string range [described $arguments] 0 100]]
    note "    at $where, from $from_text to $to_text"
    note "    reason: [expr {$text eq {} ? {NONE} : $text}]"
    if {$text eq ""} {
      lappend misses "$command at $where has no written reason"
    }
    if {$between && $command in {set_false_path set_max_delay set_min_delay set_clock_groups}} {
      lappend misses "$command at $where acts between $from_text and $to_text"
    }
    if {$command eq "set_multicycle_path"
        && ([llength [in_domains $from]]
            || [llength [in_domains $to]])} {
      incr multicycles
      foreach launch [in_domains $from] {
        foreach capture [in_domains $to] {
          dict set covered [list $launch $capture] 1
        }
      }
      set found [proof $text]
      if {$found eq ""} {
        lappend misses "multicycle path at $where names no assertion or proof"
      } else {
        note "    backed by $found"
      }
    }
  }
  # --------------------------------------------------------------------------
  # Ordered pairs
  # --------------------------------------------------------------------------
  set paths [dict create]
  set endpoints [dict create]
  foreach launch $domains {
    set ends [find_timing_paths -from [get_clocks $launch] -path_delay min_max \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set capture [get_name [$end target_clk]]
      set key [list $launch $capture [$end min_max]]
      dict lappend paths $key [$end slack]
      dict set endpoints [list $launch $capture] [get_full_name [$end pin]] 1
    }
  }

  note ""
  note "ordered pairs, rising edges (ps): launch -> capture edge and relation from\
    the waveforms, then the relation of the worst timed path"
  note [format "%-6s %-7s %9s %-28s %8s %-22s %8s %9s %9s" launch capture endpoints \
    "setup edges" timed "hold edges" timed "setup WNS" "hold WNS"]
  set single_cycle 1
  foreach launch $domains {
    foreach capture $domains {
      lassign [relations [get_clocks $launch] [get_clocks $capture]] setup hold
      set count 0
      if {[dict exists $endpoints [list $launch $capture]]} {
        set count [dict size [dict get $endpoints [list $launch $capture]]]
      }
      set cells {}
      foreach delay {max min} relation [list $setup $hold] {
        set text [format "%.2f -> %.2f = %.2f" {*}$relation]
        if {[dict exists $paths [list $launch $capture $delay]]} {
          set slack [ps [tcl::mathfunc::min {*}[dict get $paths [list $launch $capture $delay]]]]
          set timed [lindex [timed_relation $launch $capture $delay] 2]
          set off [expr {![string is double $timed] || abs($timed - [lindex $relation 2]) > 0.05}]
          if {$off} {
            set single_cycle 0
          }
          if {$off && ![dict exists $covered [list $launch $capture]]} {
            lappend misses "$launch to $capture $delay timed at $timed ps, ratio gives\
              [format %.2f [lindex $relation 2]]"
          }
          if {[string is double $timed]} {
            set timed [format %.2f $timed]
          }
          lappend cells $text $timed [format %.1f $slack]
        } else {
          lappend cells $text - -
        }
      }
      lassign $cells setup_text setup_timed setup_slack hold_text hold_timed hold_slack
      note [format "%-6s %-7s %9d %-28s %8s %-22s %8s %9s %9s" $launch $capture $count \
        $setup_text $setup_timed $hold_text $hold_timed $setup_slack $hold_slack]
    }
  }

  if {$multicycles == 0} {
    note "No multicycle path touches clk_f, clk_h or clk_q, so every crossing is\
      timed at its single-cycle relation."
  } elseif {$single_cycle} {
    note "$multicycles multicycle paths, and every worst path is timed at the ratio's relation."
  } else {
    note "$multicycles multicycle paths, and the pairs that they cover are timed as listed above."
  }

  if {[llength $misses] > 0} {
    finish "FAIL: [join $misses {; }]"
  }
  finish PASS

} message]} {
  puts $::errorInfo
  finish "FAIL: $message"
}
