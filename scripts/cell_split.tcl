# ----------------------------------------------------------------------------
# cell_split.tcl  Cells of a database by the step that made them
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

# Each step names the cells that it inserts. The first pattern that matches
# an instance name sets its row, and a name that no pattern matches fails the
# script, so that a new naming is seen. Tree buffers carry the hierarchical
# name of their net, so synthesis is tried last.
set steps {
  tree          {^clkbuf_ ^clk_[fhq]_(trunk|ram|delay|trim)_ ^clk_[fhq]_direct$
                 ^clk_root_line_ ^clk_[fhq]_(centre|branch|tap|group|root|leaf)_}
  hold          {^hold[0-9]+$}
  setup_repair  {^rebuffer[0-9]+$ ^split[0-9]+$ ^clone[0-9]+$}
  design_repair {^wire[0-9]+$ ^load_slew[0-9]+$ ^max_cap[0-9]+$ ^fanout[0-9]+$}
  spares        {^spare_}
  port_buffers  {^input[0-9]+$ ^output[0-9]+$ ^scan_in_buffer_[0-9]+$ ^scan_en_port$
                 ^test_mode_port$}
  scan          {^scan_enable_ ^scan_out_buffer_}
  antenna       {^ANTENNA_}
  physical      {^TAP_ ^PHY_EDGE_ ^FILLER_ ^DECAP_}
  synthesis     {^_[0-9]+_$ ^groups ^u_[a-z_]+[.]}
}

if {[catch {

  # --------------------------------------------------------------------------
  # Database
  # --------------------------------------------------------------------------
  set block [open_database]
  set dbu   [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Count
  # --------------------------------------------------------------------------
  foreach {step patterns} $steps {
    set cells($step) 0
    set area($step)  0.0
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set row    ""
    foreach {step patterns} $steps {
      foreach pattern $patterns {
        if {[regexp -- $pattern $name]} {
          set row $step
          break
        }
      }
      if {$row ne ""} {
        break
      }
    }
    if {$row eq ""} {
      lappend unknown $name
      continue
    }
    incr cells($row)
    set area($row) [expr {$area($row) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------
  set total      0
  set total_area 0.0
  note [format "%-22s %9s %12s" step cells "area um2"]
  foreach {step patterns} $steps {
    note [format "%-22s %9d %12.1f" $step $cells($step) $area($step)]
    if {$step ne "physical"} {
      incr total $cells($step)
      set total_area [expr {$total_area + $area($step)}]
    }
  }
  note [format "%-22s %9d %12.1f" "total, physical apart" $total $total_area]

  if {[llength $unknown] > 0} {
    finish "FAIL: [llength $unknown] cells named by no step, first [lindex $unknown 0]"
  }
  finish PASS

} message]} {
  finish "FAIL: $message"
}
