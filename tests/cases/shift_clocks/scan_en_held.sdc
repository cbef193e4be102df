# ----------------------------------------------------------------------------
# scan_en_held.sdc  Shift constraints with the mode held on scan_en
# ----------------------------------------------------------------------------
# The rest of the file is constraints/shift.sdc of commit 7ee235d, unchanged.
# It holds scan_en at 1, so the SE pin of every leaf clock gate is a constant
# 1 and the timer passes no rising test_clk edge to the flip-flops behind the
# gates. The shift clock check must fail on it.

# Units are ps and fF. The file is read again after the clock tree with
# ::clock_tree_built set.

# ----------------------------------------------------------------------------
# Clock test_clk
# ----------------------------------------------------------------------------
create_clock -name test_clk -period 10000 [get_ports test_clk]

# ----------------------------------------------------------------------------
# Forwarded clock clk_q_out
# ----------------------------------------------------------------------------
# With test_mode high the clk_q_out mux passes test_clk to the forwarded port.
create_generated_clock -name clk_q_out -source [get_ports test_clk] -master_clock test_clk \
  -divide_by 1 [get_ports clk_q_out]

# ----------------------------------------------------------------------------
# Uncertainty and propagation
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 300 [get_clocks {test_clk clk_q_out}]
set_clock_uncertainty -hold  8   [get_clocks {test_clk clk_q_out}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The mode is set on the two clock muxes' select pins and not on test_mode,
# because the timer passes no rising clock edge through an ICG whose SE is a
# constant 1. test_mode holds the three root gates open in shift, so
# test_clk reaches every domain through the one test mux.
set clock_muxes [get_cells -filter "ref_name == AO22x2_ASAP7_75t_L" *u_clock_root.u_*_mux.u_mux]
if {[llength $clock_muxes] != 2} {
  error "expected two clock muxes in u_clock_root, found [llength $clock_muxes]"
}

# Shift mode: both clock muxes select test_clk.
set_case_analysis 0 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == A2"]
set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == B2"]

# clk_f is stopped during shift.
set_case_analysis 0 [get_ports clk_f]

# Shift mode: every scan flip-flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The sample and history RAMs have only a typical view, so their delays carry
# a 10 % derate in place of the corner's.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set test_clk_mean [at_mean_arrival test_clk]

# ----------------------------------------------------------------------------
# Scan ports, test_clk
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$test_clk_mean -max 2000 $scan_inputs
set_input_delay  {*}$test_clk_mean -min 0    $scan_inputs
set_output_delay {*}$test_clk_mean -max 2000 $scan_outputs
set_output_delay {*}$test_clk_mean -min 0    $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports, test_clk
# ----------------------------------------------------------------------------
set ffe_inputs     [get_ports {ffe_data[*] ffe_valid}]
set config_inputs  [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay  {*}$test_clk_mean -max 380  $ffe_inputs
set_input_delay  {*}$test_clk_mean -min 0    $ffe_inputs
set_input_delay  {*}$test_clk_mean -max 1900 $config_inputs
set_input_delay  {*}$test_clk_mean -min 0    $config_inputs
set_output_delay {*}$test_clk_mean -max 1900 $config_outputs
set_output_delay {*}$test_clk_mean -min 0    $config_outputs

set pcs_outputs [get_ports {pcs_data[*] pcs_valid}]
set_output_delay {*}$test_clk_mean -max 1700 $pcs_outputs
set_output_delay {*}$test_clk_mean -min 0    $pcs_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {rst_n dp_rst_n}]

# With test_mode high the reset synchronizers run on test_clk. rst_n and
# dp_rst_n stay asynchronous and enter only their synchronizers, so the route
# is bounded by one test_clk period.
set_max_delay -ignore_clock_latency 10000 -from $reset_inputs

# No hold relation exists with an asynchronous source.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Mode pin
# ----------------------------------------------------------------------------
# test_mode is static within a mode and reaches only the root gates and the
# clock mux selects. It gets 2 ns against test_clk's mean arrival, as the scan
# ports do, so that the gates' ENA and SE pins are timed.
set mode_input [get_ports test_mode]
set_input_delay  {*}$test_clk_mean -max 2000 $mode_input
set_input_delay  {*}$test_clk_mean -min 0    $mode_input
