# ----------------------------------------------------------------------------
# grt_shift.tcl  Shift-mode hold repair on the global route
# ----------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/6_2_grt.odb
set block [ord::get_db_block]

read_kit_corners [db_flavours] {SS FF}
set_dont_use $dont_use_cells
set_parasitics

set report_file $build_dir/6_grt.rpt
set report [open $report_file w]
source flow/routing.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Shift mode runs in a session of its own. OpenSTA can crash some time after
# an input delay with a reference pin is deleted, which replacing the
# functional constraints in one session would do.
set shift_sdc constraints/shift.sdc
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_sdc $::env(SHIFT_SDC)
}
read_mode_sdc $shift_sdc

if {![grt::have_routes]} {
  fail "6_2_grt.odb holds no global route"
}
estimate_parasitics -global_routing
timing_summary "shift timing before hold repair, global-route parasitics"
electrical_table "limits before shift repair"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional hold buffers went in after the functional electrical
# repair, and shift mode times nets that functional mode holds constant.
repair_design -slew_margin 20 -cap_margin 20
step_done repair_design

# ----------------------------------------------------------------------------
# Hold repair, SS and FF
# ----------------------------------------------------------------------------
set hold_margin 14
repair_timing -hold -hold_margin $hold_margin
step_done repair_hold

# ----------------------------------------------------------------------------
# Legalization and global route
# ----------------------------------------------------------------------------
# A router started from the database knows the stored routes but not their
# usage, so an incremental route here would report no overflow whatever it
# did. The whole design is routed again instead, which takes about a minute.
detailed_placement
check_placement -verbose

set congestion_file  $build_dir/6_grt_congestion.rpt
set congestion_image $build_dir/6_grt.png
file delete $congestion_file
tee -variable route_output [list global_route -verbose -allow_congestion \
  -congestion_report_file $congestion_file]
check_overflow $route_output "global route"
step_done global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
cell_summary
timing_summary "shift timing after hold repair, global-route parasitics"
electrical_table "limits after shift repair"
clock_pins_over $clock_slew_limit

tee -variable hold_output {report_checks -path_delay min -scenes ff -group_path_count 1 -digits 1}
puts $report $hold_output

save_congestion_image $congestion_image
write_db $build_dir/6_grt.odb
close $report
stage_end grt_shift
