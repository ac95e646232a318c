# ----------------------------------------------------------------------
# dmc.limits.toml    Sign-off limits of the dmc block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM is taken as 3 mW for power and static IR drop.
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# core_clk and the six forwarded lane clocks
[[timing.clock]]
name           = ["core_clk", "tx_clk_*"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["rx_clk_a", "rx_clk_b"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# Shift: core chains on scan_clk, each rx chain on its own rx clock pin
[[timing.clock]]
name           = ["scan_clk", "rx_clk_a", "rx_clk_b"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# TX lanes: every bit within 30 ps of its forwarded clock edge at the pins
[[timing.port]]
name      = ["tx_a_*", "tx_b_*"]
modes     = ["func"]
output_ns = [0.030, -0.030]
against   = "pin"

# RX lanes, timed from the rx clock edge at the pins
[[timing.port]]
name     = ["rx_a_*", "rx_b_*"]
modes    = ["func"]
input_ns = [0.140, 0.420]
against  = "pin"

# Fabric ports
[[timing.port]]
name      = ["st_req_*", "cr_req_*", "wd_*", "rr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# axi_phase, which the AXI4-Lite master samples on every core_clk edge to find
# the cfg_clk edges: its change must reach the master by the next core_clk edge,
# so it is timed against core_clk in one period, like the fabric ports
[[timing.port]]
name      = ["axi_phase"]
modes     = ["func"]
output_ns = [0.0, 0.375]

# AXI4-Lite, on cfg_clk
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.830]
output_ns = [0.0, 0.830]

# Scan shift: every port against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained workload: longest gap between column commands of one channel
# inside a streaming slot, and the number of such commands measured
[[goal]]
figure = "bench_stream_col_gap_cycles"
max    = 2

[[goal]]
figure = "bench_stream_col_cmds"
min    = 1000

# Critical read to an idle bank in its own slot, without contention:
# core cycles from acceptance to its first command at the command lane
[[goal]]
figure = "bench_crit_rd_latency_cycles"
max    = 8

# Outline fixed at RTL freeze: 1.6:1 at 62% utilization of the frozen RTL's
# routed cells and macros, die 301.644 x 189.270 um
[[goal]]
figure = "die_area_um2"
min    = 57090
max    = 57095
