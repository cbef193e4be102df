# ----------------------------------------------------------------------------
# grt.tcl  Global route and functional setup and hold repair
# ----------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/5_cts.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SS alone is loaded. With FF loaded as well, the divided and forwarded
# clocks take the slow corner's latency up to the divider at FF too, and
# the repair chased thousands of hold misses that sign-off does not see.
# FF hold was repaired after the clock tree.
read_kit_corners [db_flavours] {SS}
set_dont_use $dont_use_cells
set_parasitics

set report_file $build_dir/6_1_grt.rpt
set report [open $report_file w]
source flow/routing.tcl

read_mode_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router is allowed to end with overflow so that the congestion table,
# the report file and the picture are written before the stage stops.
set congestion_file  $build_dir/6_1_grt_congestion.rpt
set congestion_image $build_dir/6_1_grt.png
file delete $congestion_file
pin_access
step_done pin_access

tee -variable route_output [list global_route -verbose -allow_congestion \
  -congestion_report_file $congestion_file]
check_overflow $route_output "global route"
step_done global_route

estimate_parasitics -global_routing
cell_summary
timing_summary "timing after global route, before repair"
electrical_table "limits after global route, before repair"

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Repair leaves clock nets alone. The kit's clock slew limit applies at TT,
# which the session after this one judges. Sizing a tree buffer here left
# the parasitics inconsistent for the repair that follows (EST-0104, run
# V04), and the one pin it was tried on, 60 um from its tap, was set by the
# wire and not by the driver (68.0 ps at SS with BUFx16f, 67.4 with BUFx24).
clock_pins_over $clock_slew_limit
step_done clock_pin_slew

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------
# Detailed routing detours nets through the crowded east strip, and the
# extracted slew of some was several times the global-route estimate, so
# the limits get a margin here and the rest is left to the ECO stage.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
electrical_table "limits after electrical repair"

# The base keeps 25 ps of setup at SS for a later metal-only change, which
# can add wire but no cell, so setup is repaired to 30 ps here.
repair_timing -setup -setup_margin 30
step_done repair_setup

# ----------------------------------------------------------------------------
# Hold repair, SS
# ----------------------------------------------------------------------------
# The margin covers the difference between global-route and extracted
# parasitics on short hold paths, and the 5 ps of hold that the base keeps
# for a metal-only change.
set hold_margin 14
repair_timing -hold -hold_margin $hold_margin
step_done repair_hold

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------
global_route -start_incremental
detailed_placement
tee -variable route_output [list global_route -end_incremental -verbose \
  -congestion_report_file $congestion_file]
check_overflow $route_output "incremental route" 1
check_placement -verbose
step_done incremental_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
cell_summary
timing_summary "timing after repair, global-route parasitics"
electrical_table "limits after repair"
clock_pins_over $clock_slew_limit

tee -variable paths_output {report_checks -path_delay max -scenes ss -group_path_count 3 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1}
puts $report $paths_output
tee -variable hold_output {report_checks -path_delay min -scenes ss -group_path_count 1 -digits 1}
puts $report $hold_output
tee -variable design_output {report_design_area}
puts $report $design_output

save_congestion_image $congestion_image
write_db $build_dir/6_1_grt.odb
close $report
stage_end grt
