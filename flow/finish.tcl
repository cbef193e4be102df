# ----------------------------------------------------------------------------
# finish.tcl  Final database, netlist and parasitics
# ----------------------------------------------------------------------------

source flow/platform.tcl

set input 7_eco.odb
read_db $build_dir/$input
set block [ord::get_db_block]

# Final timing is reported one corner a session, after this one
# (timing_report.tcl).
read_kit_corners [db_flavours] {SS}
set_parasitics

set report_file $build_dir/8_final.rpt
set report [open $report_file w]
source flow/routing.tcl

# ----------------------------------------------------------------------------
# Supplies and fill
# ----------------------------------------------------------------------------
# The repair buffers and the fill of the earlier stages get their supply
# pins here, if any stage left one open.
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins on no net"
}

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only $master]} {
      lappend physical_masters [$master getName]
    }
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill_count
  }
}
if {$fill_count == 0} {
  fail "$input holds no fill"
}
note "fill and decap cells: $fill_count"
cell_summary

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out taps, fill and decap, which have no logic.
write_verilog -remove_cells $physical_masters $build_dir/final.v
step_done views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners' files hold
# the same parasitics. The timing session of each corner reads its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final_ss.spef
file delete -force $design.totCap
if {![file exists $build_dir/final_ss.spef]} {
  fail "extraction wrote no SPEF"
}
foreach corner {tt ff} {
  file copy -force $build_dir/final_ss.spef $build_dir/final_$corner.spef
}
step_done extraction

tee -variable design_output {report_design_area}
puts $report $design_output

close $report
stage_end finish
