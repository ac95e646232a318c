# ----------------------------------------------------------------------
# dmc.toml    Sign-off configuration of the dmc block
# ----------------------------------------------------------------------

include = "signoff/dmc.limits.toml"
design  = "design.json"

[files]
synth = "build/dmc/synth/dmc.v"
def   = "build/dmc/final/dmc.def"
gds   = "build/dmc/final/dmc.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rx_rst_a_n", "rx_rst_b_n"]
to     = ["u_clk_rst.u_rx_a_rst_core_sync.stage0", "u_clk_rst.u_rx_b_rst_core_sync.stage0"]
reason = "each read lane reset is taken into core_clk by a two-flop synchronizer (dmc_sync), whose output flushes that lane's FIFO read side"


[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asserted asynchronously, released through dmc_reset_sync in core_clk (u_core_rst_sync), cfg_clk (u_cfg_rst_sync), rx_clk_a and rx_clk_b (u_rx_a_core_rst_sync, u_rx_b_core_rst_sync)"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_a_n", "rx_rst_b_n"]
to     = ["u_clk_rst.u_rx_a_lane_rst_sync.*", "u_clk_rst.u_rx_b_lane_rst_sync.*"]
reason = "asserted asynchronously, released through dmc_reset_sync in its own rx clock domain"


[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_a.wr_gray", "u_rx_b.wr_gray"]
reason = "Gray-coded FIFO write pointer, one bit into each two-flop synchronizer g_wr_sync[i].u_sync on the core root"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_a.fifo_data*", "u_rx_b.fifo_data*"]
to     = ["u_rx_a.rx_burst_data", "u_rx_b.rx_burst_data"]
reason = "FIFO words, loaded into rx_burst_data only by rd_pop, which follows from the synchronized write pointer (u_rx_X.g_wr_sync), so a word is read at least two core cycles after it was written"
