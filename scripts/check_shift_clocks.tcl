# ----------------------------------------------------------------------------
# check_shift_clocks.tcl  Rising test_clk edge at every register in shift
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set sdc_file    [setting SDC constraints/shift.sdc]
set corner      SS
set shift_clock test_clk
set listed      20

# A check that stops on an error fails.
if {[catch {

  read_corner_design $corner $sdc_file

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # Clocks are propagated once the tree stage has placed its trunk buffers.
  # Ideal or propagated, the same clock edges reach every pin.
  set ::clock_tree_built [expr {[llength [get_cells -quiet clk_f_centre_*]] > 0}]
  tee -quiet -variable sdc_output [list read_sdc $sdc_file]
  if {[regexp -nocase -line {^.*warning.*$} $sdc_output line]} {
    finish "FAIL: $sdc_file: $line"
  }
  note "constraints: $sdc_file, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
  if {[llength [get_clocks -quiet $shift_clock]] != 1} {
    finish "FAIL: clock $shift_clock not defined by $sdc_file"
  }
  tee -quiet -variable ignored {report_worst_slack -max}
  tee -quiet -variable ignored {report_worst_slack -min}

  # --------------------------------------------------------------------------
  # Clock pins
  # --------------------------------------------------------------------------
  set edge_of [dict create]

  # The edge at which a pin clocks its cell, empty for a pin that clocks
  # nothing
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

  # The clock pins are those of every flip-flop and latch, and every RAM
  # clock pin. all_registers names one clock pin of a RAM, so the RAM clock
  # pins are collected from the timing checks of every RAM input. Clock
  # gates are tree cells and are judged by the registers behind them.
  set clock_pins [dict create]
  set register_pins 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
      dict set clock_pins [get_full_name $pin] $pin
      incr register_pins
    }
  }
  set ram_pins 0
  foreach cell [get_cells -filter "is_memory || is_macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[active_edge $pin] ne ""} {
        dict set clock_pins [get_full_name $pin] $pin
        incr ram_pins
      }
    }
  }

  # --------------------------------------------------------------------------
  # Clock edges
  # --------------------------------------------------------------------------
  # Each arrival at a pin carries a tag such as
  # "24 default ^max test_clk ^ (clock prop) clk_src test_clk ...", which
  # gives the pin's transition, the bound, and the clock edge that launched
  # it. Data arrivals carry no "(clock" and are passed over. A tag of any
  # other form is returned under "unparsed".
  proc clock_edges {pin} {
    set edges [dict create]
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        foreach bound {max min} {
          set paths [$vertex path_iterator $transition $bound]
          while {[$paths has_next]} {
            set tag [[$paths next] tag]
            if {[regexp {^\S+ \S+ ([v^])(max|min) (\S+) ([v^]) \(clock (prop|ideal)( genclk)?\)} \
                $tag -> mark limit clock edge]} {
              dict lappend edges "$limit $mark" "$clock $edge"
            } elseif {![regexp {^\S+ \S+ [v^](max|min) (unclocked|\S+ [v^])( |$)} $tag]
                || [string match "*(clock*" $tag]} {
              dict lappend edges unparsed $tag
            }
          }
          $paths finish
        }
      }
    }
    return $edges
  }

  # A pin passes when its active edge comes from the rising edge of
  # test_clk for both setup (max) and hold (min). An ICG whose SE is held at
  # 1 passes only the falling edge, which shows here as "falling edge only"
  # at a register that clocks on the rising edge.
  set spare_clocks 0
  set clocked      0
  set unparsed     {}
  set failures     {}
  set kinds        [dict create "no clock" 0 "falling edge only" 0 "other edge or clock" 0]

  dict for {name pin} $clock_pins {
    if {[tied_spare_clock $pin]} {
      incr spare_clocks
      continue
    }
    set edges [clock_edges $pin]
    if {[dict exists $edges unparsed]} {
      lappend unparsed "$name: [lindex [dict get $edges unparsed] 0]"
      continue
    }
    set active [active_edge $pin]
    if {$active eq ""} {
      dict incr kinds "no clock check"
      lappend failures [list $name "no clock check" {}]
      continue
    }
    set mark [dict get {rise ^ fall v} $active]
    set passed 1
    foreach limit {max min} {
      if {![dict exists $edges "$limit $mark"]
          || "$shift_clock ^" ni [dict get $edges "$limit $mark"]} {
        set passed 0
      }
    }
    if {$passed} {
      incr clocked
      continue
    }
    if {[dict size $edges] == 0} {
      set kind "no clock"
    } elseif {![dict exists $edges "max $mark"] && ![dict exists $edges "min $mark"]} {
      set kind "[dict get {rise falling fall rising} $active] edge only"
    } else {
      set kind "other edge or clock"
    }
    dict incr kinds $kind
    lappend failures [list $name $kind [lsort -unique [concat {*}[dict values $edges]]]]
  }

  # --------------------------------------------------------------------------
  # Counts
  # --------------------------------------------------------------------------
  set checked [expr {[dict size $clock_pins] - $spare_clocks}]
  note "required: the rising edge of $shift_clock at each clock pin's active edge, at max and min"
  note [format "%-44s %7d" "clock pins read" [dict size $clock_pins]]
  note [format "%-44s %7d" "  flip-flops and latches" $register_pins]
  note [format "%-44s %7d" "  RAM clock pins" $ram_pins]
  note [format "%-44s %7d" "spare flip-flop clocks tied low, left out" $spare_clocks]
  note [format "%-44s %7d" "clock pins checked" $checked]
  note [format "%-44s %7d" "  rising $shift_clock edge" $clocked]
  dict for {kind count} $kinds {
    note [format "%-44s %7d" "  $kind" $count]
  }
  note [format "%-44s %7d" "  arrival tags not parsed" [llength $unparsed]]

  if {[llength $failures] > 0} {
    note "failing clock pins, first [expr {min($listed, [llength $failures])}]\
      of [llength $failures]:"
    foreach failure [lrange $failures 0 [expr {$listed - 1}]] {
      lassign $failure name kind edges
      if {[llength $edges] == 0} {
        set edges none
      }
      note [format "  %-20s %-26s %s" $kind "([join $edges {, }])" $name]
    }
  }
  foreach entry [lrange $unparsed 0 [expr {$listed - 1}]] {
    note "  unparsed: $entry"
  }

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------
  if {$checked <= 0} {
    finish "FAIL: no register clock pin found"
  }
  set misses {}
  if {[llength $failures] > 0} {
    set counts {}
    dict for {kind count} $kinds {
      if {$count > 0} {
        lappend counts "$kind $count"
      }
    }
    lappend misses "[llength $failures] of $checked clock pins without a rising\
      $shift_clock edge ([join $counts {, }]), first [lindex $failures 0 0]"
  }
  if {[llength $unparsed] > 0} {
    lappend misses "[llength $unparsed] clock pins with an unparsed arrival tag"
  }
  if {[llength $misses] > 0} {
    finish "FAIL: [join $misses {, }]"
  }
  finish PASS

} message]} {
  puts $::errorInfo
  finish "FAIL: $message"
}
