# Farnham-DFE sign-off limits, from the specification

kind  = "block"
kit   = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 for the power mesh

[power]
macro_mw.fakeram_256x128     = 4.0   # each history RAM
macro_mw.fakeregfile_128x64  = 2.5   # each sample RAM

# Clocks, functional mode

[[timing.clock]]
name           = ["clk_f"]
modes          = ["func"]
period_ns      = 0.9412              # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_h"]
modes          = ["func"]
period_ns      = 1.8824              # clk_f divided by 2
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name           = ["clk_q", "clk_q_out"]
modes          = ["func"]
period_ns      = 3.7648              # clk_f divided by 4, and its forwarded copy
uncertainty_ns = [0.008, 0.113]

# Clocks, scan shift mode

[[timing.clock]]
name           = ["test_clk", "clk_q_out"]
modes          = ["shift"]
period_ns      = 10.0                # 100 MHz
uncertainty_ns = [0.008, 0.300]

# Ports, functional mode

[[timing.port]]
name     = ["ffe_data*", "ffe_valid"]
modes    = ["func"]
input_ns = [0.0, 0.38]               # FFE, on clk_f

[[timing.port]]
name      = ["pcs_data*", "pcs_valid"]
modes     = ["func"]
output_ns = [0.0, 1.7]               # PCS, on clk_q
against   = "pin"                    # referenced to the exported clk_q_out pin

[[timing.port]]
name      = ["cfg_in_*", "cfg_out_*"]
modes     = ["func"]
input_ns  = [0.0, 1.9]               # configuration channel, on clk_q
output_ns = [0.0, 1.9]

# Drivers and loads, every mode

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput of the sustained workload

[[goal]]
figure = "bench_symbols_per_clk_f"
min    = 25.0

# Outline: the 3:2 die at 54 % utilization of the core less the keep-out.
# Release 1.0 routed on 49,381 um2; the ceiling holds that die, about 2 %
# of spare cells and a margin of about 2 %

[[goal]]
figure = "die_area_um2"
max    = 51500.0
