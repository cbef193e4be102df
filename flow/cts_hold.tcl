# ----------------------------------------------------------------------------
# cts_hold.tcl  Hold repair at SS and FF after the clock tree
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/report.tcl

read_db $build_dir/5_1_cts.odb

# Both corners are loaded, so a divided clock takes the slow corner's
# latency up to its divider at FF as well. Hold at FF is then repaired
# against a later capture than sign-off sees, which errs on the safe side.
read_kit_corners [db_flavours] {SS FF}
set_dont_use $dont_use_cells
set_parasitics
set_wire_rc -clock -layer M5

open_report $build_dir/5_cts_hold.rpt
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

note "before repair"
hold_table

# Hold is repaired here on placement parasitics, because the repair at
# global route reroutes every buffer it adds, which took over an hour for
# 10,000 endpoints.
repair_timing -hold -hold_margin 10
step_done repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/5_cts.odb
step_done checkpoint

note "after repair"
setup_table
hold_table
area_lines
close $report
stage_end cts_hold
