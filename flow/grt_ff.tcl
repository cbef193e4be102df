# ----------------------------------------------------------------------------
# grt_ff.tcl  Functional hold repair at FF on the global route
# ----------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/6_1_grt.odb
set block [ord::get_db_block]

# FF alone is loaded. With SS loaded as well, the divided clocks take the
# slow corner's latency up to their gates at FF too, and the repair chases
# misses that sign-off, one corner at a time, does not see.
read_kit_corners [db_flavours] {FF}
set_dont_use $dont_use_cells
set_parasitics

set report_file $build_dir/6_2_grt.rpt
set report [open $report_file w]
source flow/routing.tcl

read_mode_sdc $::env(SDC)

if {![grt::have_routes]} {
  fail "6_1_grt.odb holds no global route"
}
estimate_parasitics -global_routing
note "functional timing at FF before hold repair, global-route parasitics"
setup_table
hold_table
set hold_before  [hold_classes]
set hold_earlier [hold_buffer_names]

# ----------------------------------------------------------------------------
# Hold repair, FF
# ----------------------------------------------------------------------------
# FF hold was repaired after the clock tree on placement parasitics with a
# margin of 3 ps, and the routed design of run V03 missed by 4.7 ps at FF on
# 25 endpoints (clk_q configuration registers into clk_h shadow sets). On
# global-route parasitics the repair sees the routed clock wires, and the
# margin covers the step from there to extraction and the 5 ps of hold that
# the base keeps for a metal-only change.
set hold_margin 14
repair_timing -hold -hold_margin $hold_margin
step_done repair_hold

# The buffers are legalized and the whole design is routed again. The
# resizer's own routes of the new nets are not written to the database, and
# without this route the shift-mode session's repair stopped on them
# (RSZ-0074). That session judges the overflow of its own full route.
detailed_placement
check_placement -verbose
step_done detailed_placement

global_route -allow_congestion
step_done global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
note "functional timing at FF after hold repair, global-route parasitics"
setup_table
hold_table
hold_buffer_table $hold_before $hold_earlier
tee -variable hold_output {report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1}
puts $report $hold_output

write_db $build_dir/6_2_grt.odb
close $report
stage_end grt_ff
