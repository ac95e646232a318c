# ----------------------------------------------------------------------
# dmc.toml    Sign-off configuration of the dmc block
# ----------------------------------------------------------------------

include = "signoff/dmc.limits.toml"
design  = "design.json"

# The clock audit of the flat block did not finish in the default hour,
# and on the release 1.7 layout not in three (stopped at 180 minutes, on
# the last ports of its second pass)
patience = 4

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

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# The read-lane capture flops sit at their pins on the short branch of each
# rx tree (port buffer and at most two levels, 62 to 81 ps at SS), while the
# FIFO write side hangs on the deeper branch, so the domain's mean arrival
# (about 116 ps at SS) lies 35 to 56 ps after them
[[timing.offset]]
name   = ["u_rx_a.capture_*", "u_rx_b.capture_*"]
reason = "the read lanes are timed from the rx clock edge at the pins (RX lanes in the limits, against the pin), so their capture flops are clocked early on purpose, within the 100 ps insertion and 20 ps spread of the specification, and their port budgets do not count from the mean arrival"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["st_req_desc[0]", "st_req_desc[1]", "st_req_desc[2]", "st_req_desc[3]", "st_req_desc[4]", "st_req_desc[5]",
          "st_req_desc[6]", "st_req_desc[7]", "st_req_desc[8]", "st_req_desc[9]", "st_req_desc[10]", "st_req_desc[11]",
          "st_req_desc[12]", "st_req_desc[13]", "st_req_desc[14]", "st_req_desc[15]", "st_req_desc[16]", "st_req_desc[17]",
          "cr_req_desc[0]", "cr_req_desc[1]", "cr_req_desc[2]", "cr_req_desc[3]", "cr_req_desc[4]", "cr_req_desc[5]",
          "cr_req_desc[6]", "cr_req_desc[7]", "cr_req_desc[8]", "cr_req_desc[9]", "cr_req_desc[10]", "cr_req_desc[11]",
          "cr_req_desc[12]", "cr_req_desc[13]", "cr_req_desc[14]", "cr_req_desc[15]", "cr_req_desc[16]", "cr_req_desc[17]",
          "cr_req_desc[30]", "cr_req_desc[31]", "cr_req_desc[32]", "cr_req_desc[33]"]
reason = "descriptor bits 17:0 are reserved and ignored, and the critical port ignores the bursts field (DMC interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are at word addresses and address bits 1:0 are ignored (DMC interface, section 1.3)"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Feed points under the assumed bumps, 50 um apart for each rail with VSS
# offset by half a pitch: five points 4 um apart along the M9 strap under
# each 16 um pad, and for the north row of VSS bumps, whose pads reach 7.6 um
# over the core, the two points over the core. Written by flow/bump_sites.tcl
# into build/dmc/power_sources.toml at the floorplan, and copied here.
[power]
sources.VDD = [["M9", 12.580, 4.580], ["M9", 12.580, 8.580], ["M9", 12.580, 12.580], ["M9", 12.580, 16.580], ["M9", 12.580, 20.580], ["M9", 12.580, 54.580], ["M9", 12.580, 58.580], ["M9", 12.580, 62.580], ["M9", 12.580, 66.580], ["M9", 12.580, 70.580], ["M9", 12.580, 104.580], ["M9", 12.580, 108.580], ["M9", 12.580, 112.580], ["M9", 12.580, 116.580], ["M9", 12.580, 120.580], ["M9", 12.580, 154.580], ["M9", 12.580, 158.580], ["M9", 12.580, 162.580], ["M9", 12.580, 166.580], ["M9", 12.580, 170.580], ["M9", 62.580, 4.580], ["M9", 62.580, 8.580], ["M9", 62.580, 12.580], ["M9", 62.580, 16.580], ["M9", 62.580, 20.580], ["M9", 62.580, 54.580], ["M9", 62.580, 58.580], ["M9", 62.580, 62.580], ["M9", 62.580, 66.580], ["M9", 62.580, 70.580], ["M9", 62.580, 104.580], ["M9", 62.580, 108.580], ["M9", 62.580, 112.580], ["M9", 62.580, 116.580], ["M9", 62.580, 120.580], ["M9", 62.580, 154.580], ["M9", 62.580, 158.580], ["M9", 62.580, 162.580], ["M9", 62.580, 166.580], ["M9", 62.580, 170.580], ["M9", 112.580, 4.580], ["M9", 112.580, 8.580], ["M9", 112.580, 12.580], ["M9", 112.580, 16.580], ["M9", 112.580, 20.580], ["M9", 112.580, 54.580], ["M9", 112.580, 58.580], ["M9", 112.580, 62.580], ["M9", 112.580, 66.580], ["M9", 112.580, 70.580], ["M9", 112.580, 104.580], ["M9", 112.580, 108.580], ["M9", 112.580, 112.580], ["M9", 112.580, 116.580], ["M9", 112.580, 120.580], ["M9", 112.580, 154.580], ["M9", 112.580, 158.580], ["M9", 112.580, 162.580], ["M9", 112.580, 166.580], ["M9", 112.580, 170.580], ["M9", 162.580, 4.580], ["M9", 162.580, 8.580], ["M9", 162.580, 12.580], ["M9", 162.580, 16.580], ["M9", 162.580, 20.580], ["M9", 162.580, 54.580], ["M9", 162.580, 58.580], ["M9", 162.580, 62.580], ["M9", 162.580, 66.580], ["M9", 162.580, 70.580], ["M9", 162.580, 104.580], ["M9", 162.580, 108.580], ["M9", 162.580, 112.580], ["M9", 162.580, 116.580], ["M9", 162.580, 120.580], ["M9", 162.580, 154.580], ["M9", 162.580, 158.580], ["M9", 162.580, 162.580], ["M9", 162.580, 166.580], ["M9", 162.580, 170.580], ["M9", 212.580, 4.580], ["M9", 212.580, 8.580], ["M9", 212.580, 12.580], ["M9", 212.580, 16.580], ["M9", 212.580, 20.580], ["M9", 212.580, 54.580], ["M9", 212.580, 58.580], ["M9", 212.580, 62.580], ["M9", 212.580, 66.580], ["M9", 212.580, 70.580], ["M9", 212.580, 104.580], ["M9", 212.580, 108.580], ["M9", 212.580, 112.580], ["M9", 212.580, 116.580], ["M9", 212.580, 120.580], ["M9", 212.580, 154.580], ["M9", 212.580, 158.580], ["M9", 212.580, 162.580], ["M9", 212.580, 166.580], ["M9", 212.580, 170.580], ["M9", 262.580, 4.580], ["M9", 262.580, 8.580], ["M9", 262.580, 12.580], ["M9", 262.580, 16.580], ["M9", 262.580, 20.580], ["M9", 262.580, 54.580], ["M9", 262.580, 58.580], ["M9", 262.580, 62.580], ["M9", 262.580, 66.580], ["M9", 262.580, 70.580], ["M9", 262.580, 104.580], ["M9", 262.580, 108.580], ["M9", 262.580, 112.580], ["M9", 262.580, 116.580], ["M9", 262.580, 120.580], ["M9", 262.580, 154.580], ["M9", 262.580, 158.580], ["M9", 262.580, 162.580], ["M9", 262.580, 166.580], ["M9", 262.580, 170.580]]
sources.VSS = [["M9", 37.580, 29.580], ["M9", 37.580, 33.580], ["M9", 37.580, 37.580], ["M9", 37.580, 41.580], ["M9", 37.580, 45.580], ["M9", 37.580, 79.580], ["M9", 37.580, 83.580], ["M9", 37.580, 87.580], ["M9", 37.580, 91.580], ["M9", 37.580, 95.580], ["M9", 37.580, 129.580], ["M9", 37.580, 133.580], ["M9", 37.580, 137.580], ["M9", 37.580, 141.580], ["M9", 37.580, 145.580], ["M9", 37.580, 180.580], ["M9", 37.580, 184.580], ["M9", 87.580, 29.580], ["M9", 87.580, 33.580], ["M9", 87.580, 37.580], ["M9", 87.580, 41.580], ["M9", 87.580, 45.580], ["M9", 87.580, 79.580], ["M9", 87.580, 83.580], ["M9", 87.580, 87.580], ["M9", 87.580, 91.580], ["M9", 87.580, 95.580], ["M9", 87.580, 129.580], ["M9", 87.580, 133.580], ["M9", 87.580, 137.580], ["M9", 87.580, 141.580], ["M9", 87.580, 145.580], ["M9", 87.580, 180.580], ["M9", 87.580, 184.580], ["M9", 137.580, 29.580], ["M9", 137.580, 33.580], ["M9", 137.580, 37.580], ["M9", 137.580, 41.580], ["M9", 137.580, 45.580], ["M9", 137.580, 79.580], ["M9", 137.580, 83.580], ["M9", 137.580, 87.580], ["M9", 137.580, 91.580], ["M9", 137.580, 95.580], ["M9", 137.580, 129.580], ["M9", 137.580, 133.580], ["M9", 137.580, 137.580], ["M9", 137.580, 141.580], ["M9", 137.580, 145.580], ["M9", 137.580, 180.580], ["M9", 137.580, 184.580], ["M9", 187.580, 29.580], ["M9", 187.580, 33.580], ["M9", 187.580, 37.580], ["M9", 187.580, 41.580], ["M9", 187.580, 45.580], ["M9", 187.580, 79.580], ["M9", 187.580, 83.580], ["M9", 187.580, 87.580], ["M9", 187.580, 91.580], ["M9", 187.580, 95.580], ["M9", 187.580, 129.580], ["M9", 187.580, 133.580], ["M9", 187.580, 137.580], ["M9", 187.580, 141.580], ["M9", 187.580, 145.580], ["M9", 187.580, 180.580], ["M9", 187.580, 184.580], ["M9", 237.580, 29.580], ["M9", 237.580, 33.580], ["M9", 237.580, 37.580], ["M9", 237.580, 41.580], ["M9", 237.580, 45.580], ["M9", 237.580, 79.580], ["M9", 237.580, 83.580], ["M9", 237.580, 87.580], ["M9", 237.580, 91.580], ["M9", 237.580, 95.580], ["M9", 237.580, 129.580], ["M9", 237.580, 133.580], ["M9", 237.580, 137.580], ["M9", 237.580, 141.580], ["M9", 237.580, 145.580], ["M9", 237.580, 180.580], ["M9", 237.580, 184.580], ["M9", 287.580, 29.580], ["M9", 287.580, 33.580], ["M9", 287.580, 37.580], ["M9", 287.580, 41.580], ["M9", 287.580, 45.580], ["M9", 287.580, 79.580], ["M9", 287.580, 83.580], ["M9", 287.580, 87.580], ["M9", 287.580, 91.580], ["M9", 287.580, 95.580], ["M9", 287.580, 129.580], ["M9", 287.580, 133.580], ["M9", 287.580, 137.580], ["M9", 287.580, 141.580], ["M9", 287.580, 145.580], ["M9", 287.580, 180.580], ["M9", 287.580, 184.580]]
