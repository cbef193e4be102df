# ----------------------------------------------------------------------------
# farnham_dfe.common.toml  Modes, ports, scan and crossings of farnham_dfe
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------
# The specification budgets the ports in functional mode only. Shift keeps
# the same figures against test_clk, and gives the scan ports 2 ns each way.
# scan_en is timed at the clock gates' SE pins in shift and takes the scan
# ports' budget.

[[timing.port]]
name      = ["ffe_data*", "ffe_valid"]
modes     = ["shift"]
input_ns  = [0.0, 0.38]

[[timing.port]]
name      = ["cfg_in_*", "cfg_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.9]
output_ns = [0.0, 1.9]

[[timing.port]]
name      = ["pcs_data*", "pcs_valid"]
modes     = ["shift"]
output_ns = [0.0, 1.7]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In functional mode scan_en is held at 0 and the chains carry no data. The
# specification gives the scan ports no functional budget, so they are held
# to 100 ps against clk_f's mean arrival, which a zero budget does not meet.
# test_mode is static within a mode and takes the scan ports' budgets.

[[timing.port]]
name      = ["scan_in*", "scan_out*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added in layout; the functional comparison holds shift off and every clock mux on its functional root"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_in_data[7]"]
reason = "no configuration register is wider than seven bits and the header word ignores bits 7 to 0, so bit 7 of the command channel is never read"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# In shift mode clk_f is held, so the synchronizers see no clock and no
# crossing is found there.

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "dp_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its own two-flop synchronizer on clk_f in clock_root"
