# ----------------------------------------------------------------------------
# latency_paths.tcl  Routed clock paths, stage by stage
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read by flow/platform.tcl
foreach {name default} {BUILD_DIR build/flow/farnham_dfe THREADS 2 FLOW_HOME /opt/orfs/flow} {
  set ::env($name) [setting $name $default]
}

proc stop {message} {
  puts stderr "latency_paths: $message"
  exit 1
}

set database  [setting ODB $::env(BUILD_DIR)/final.odb]
set corner    [string toupper [setting CORNER ""]]
set spef_file [setting SPEF ""]
set sdc_file  [setting SDC constraints/func.sdc]
set output    [setting REPORT ""]
set domains   {clk_f clk_h clk_q}

if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF"
}
foreach file [list $database $spef_file $sdc_file] {
  if {$file eq "" || ![file exists $file]} {
    stop "input not found: '$file' (ODB, SPEF and SDC are needed)"
  }
}

set lines {}
proc note {text} {
  puts $text
  lappend ::lines $text
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
source flow/platform.tcl
read_db $database
read_kit_liberty [db_flavours] $corner
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# The tree is measured as the clock report measures it, without OCV.
unset_timing_derate
sta::find_timing_cmd 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
note "corner $corner, database $database"
note "parasitics: $spef_file"
note "arrivals (ps) from the clk_f edge at the clk_f pin, late, rising, no OCV derate"

# ----------------------------------------------------------------------------
# Pin arrivals
# ----------------------------------------------------------------------------
# Latest propagated clock arrival at a pin, in ps from the clock's own rising
# edge, as {clock arrival slew}, or an empty list for a pin with no clock.
proc clock_arrival {pin} {
  set best {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        continue
      }
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {[llength $best] == 0 || $time > [lindex $best 1]} {
        set best [list $clock $time [expr {1e12 * [sta::Vertex_slew $vertex rise max]}]]
      }
    }
    $paths finish
  }
  return $best
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set term [$::block findBTerm [get_full_name $pin]]
    lassign [$term getFirstPinLocation] found x y
  } else {
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Path walk
# ----------------------------------------------------------------------------
# From a sink back to the clk_f pin: the driver of each net, then the input
# of that cell that carries the latest clock. The pin stands for both the
# input and the output of its stage.
proc clock_path {sink} {
  set path [list $sink]
  set pin $sink
  for {set step 0} {$step < 32} {incr step} {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] > 0} {
      set port_pin [sta::get_port_pin $port]
      return [linsert $path 0 $port_pin $port_pin]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      stop "net [get_full_name $net] has [llength $driver] drivers"
    }
    set path [linsert $path 0 $driver]
    set best ""
    set latest ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set arrival [clock_arrival $input]
      if {[llength $arrival] > 0 && ($latest eq "" || [lindex $arrival 1] > $latest)} {
        set best $input
        set latest [lindex $arrival 1]
      }
    }
    if {$best eq ""} {
      stop "no clock reaches [get_full_name [get_cells -of_objects $driver]]"
    }
    set path [linsert $path 0 $best]
    set pin $best
  }
  stop "path to [get_full_name $sink] is longer than 32 cells"
}

# A stage runs from a cell's input, or the clk_f pin, to the next cell's
# input, and holds the cell and the net that it drives.
proc report_path {title sink} {
  note ""
  note $title
  note [format "  %-46s %-22s %7s %7s %4s %7s %7s %7s %6s" stage cell x y fanout \
    "to next" delay arrival slew]
  set path [clock_path $sink]
  for {set k 0} {$k < [llength $path] - 1} {incr k 2} {
    set from [lindex $path $k]
    set to [lindex $path [expr {$k + 2}]]
    set from_arrival [clock_arrival $from]
    set to_arrival [clock_arrival $to]
    if {[llength $from_arrival] == 0 || [llength $to_arrival] == 0} {
      stop "stage [get_full_name $from] has no clock arrival"
    }

    # The pin's own arrival holds the delay of the input driver, which
    # belongs to the first stage.
    if {[get_property $from is_port]} {
      lset from_arrival 1 0.0
      set cell port
      set name [get_full_name $from]
    } else {
      set cell [regsub {_ASAP7_75t_} [get_property [get_cells -of_objects $from] ref_name] _]
      set name [get_full_name [get_cells -of_objects $from]]
    }
    lassign [location $from] x y
    lassign [location $to] next_x next_y
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $to] \
      -filter "direction == input"]]
    set delay [expr {[lindex $to_arrival 1] - [lindex $from_arrival 1]}]
    note [format "  %-46s %-22s %7.1f %7.1f %4d %7.1f %7.1f %7.1f %6.1f" $name $cell $x $y \
      $fanout [expr {abs($next_x - $x) + abs($next_y - $y)}] $delay \
      [lindex $to_arrival 1] [lindex $to_arrival 2]]
  }
  lassign [location $sink] x y
  set cell [regsub {_ASAP7_75t_} [get_property [get_cells -of_objects $sink] ref_name] _]
  note [format "  %-46s %-22s %7.1f %7.1f" [get_full_name $sink] $cell $x $y]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins, without the clock gates and the clk_q_out divider on
# the root gate. The history RAM clock pins are reported apart.
set sinks [dict create]
foreach pin [all_registers -rise_clock $domains -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match *clk_q_out_divided* [get_full_name $pin]]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {[llength $arrival] == 0} {
    continue
  }
  dict lappend sinks [lindex $arrival 0] [list [get_full_name $pin] [lindex $arrival 1]]
}
set history_pins {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend history_pins [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
if {[llength $history_pins] != 2} {
  stop "expected 2 history RAM clock pins, found [llength $history_pins]"
}

foreach clock $domains {
  if {![dict exists $sinks $clock]} {
    stop "no register sinks found on $clock"
  }
  set ranked [lsort -real -decreasing -index 1 [dict get $sinks $clock]]
  lassign [lindex $ranked 0] name arrival
  note [format "%s: %d registers, latest %.1f ps" $clock [llength $ranked] $arrival]
  report_path "latest $clock register, $name" [get_pins $name]
}
foreach pin $history_pins {
  report_path "history RAM clock pin, [get_full_name $pin]" $pin
}

# ----------------------------------------------------------------------------
# Timer's own view
# ----------------------------------------------------------------------------
set latest [lindex [lsort -real -decreasing -index 1 [dict get $sinks clk_f]] 0 0]
note ""
note "report_checks from the latest clk_f register"
tee -variable text [list report_checks -path_delay max -from [get_pins $latest] \
  -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 1]
lappend lines {*}[split [string trimright $text] "\n"]

if {$output ne ""} {
  set handle [open $output w]
  puts $handle [join $lines "\n"]
  close $handle
}
