# ----------------------------------------------------------------------
# dmc_1_2.toml    Sign-off of release 1.2, the lane drain ECO
# ----------------------------------------------------------------------

include = "signoff/dmc.limits.toml"
design  = "eco/release_1_2/design.json"

# The clock audit of the flat block did not finish in the default hour
patience = 3

[files]
synth = "build/dmc_1_2/synth/dmc.v"
def   = "build/dmc_1_2/final/dmc.def"
gds   = "build/dmc_1_2/final/dmc.gds"

# ----------------------------------------------------------------------
# Frozen release 1.1 layout
# ----------------------------------------------------------------------

# The ECO starts from release 1.1's routed database and keeps its ports,
# pin order, outline and the place of every cell it does not remove
[frozen]
start  = "build/dmc_1_1/final/dmc.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.2 holds the forwarded clocks until the lanes drain and puts the ECO registers on the scan chains, as a functional ECO: new cells go into free sites, fill is placed again around them, and the cells below are removed. They are the old cones of the changed registers that feed nothing else, and release 1.1's 40 plain registers, each replaced by a scan flop of the same function named after it with _scan, placed in free sites next to it and stitched into the chain of its clock leaf"
# The removed cells as the ECO reports them (reports/eco_insert.rpt), written
# by flow/eco_except.py --write; the ECO stage fails when they differ
except = ["_100588_",
          "_111524_",
          "_111525_",
          "_112986_",
          "_112987_",
          "_112988_",
          "_112989_",
          "_112990_",
          "_112991_",
          "_112992_",
          "_112993_",
          "_112994_",
          "_112995_",
          "_112996_",
          "_129894_",
          "_129895_",
          "_129896_",
          "_129897_",
          "_129898_",
          "_129899_",
          "_129900_",
          "_129901_",
          "_129902_",
          "_129903_",
          "_129904_",
          "_129905_",
          "_129906_",
          "_129907_",
          "_129908_",
          "_129909_",
          "_129910_",
          "_129913_",
          "_129916_",
          "_129917_",
          "_129918_",
          "_129919_",
          "_129920_",
          "_129921_",
          "_129922_",
          "_129923_",
          "_129924_",
          "_129925_",
          "_129926_",
          "_129927_",
          "_129928_",
          "_129929_",
          "_129930_",
          "_129931_",
          "_140832_",
          "_140833_",
          "_140834_",
          "_140835_",
          "_140836_",
          "_140837_",
          "_140838_",
          "_140849_",
          "_140850_",
          "_140851_",
          "_140852_",
          "_140853_",
          "_140854_",
          "_140855_",
          "_140856_",
          "_140857_",
          "_140858_",
          "_140859_",
          "_140860_",
          "_140861_",
          "_140862_",
          "_140863_",
          "_140864_",
          "_140865_",
          "_140866_",
          "_140867_",
          "_140868_",
          "_140869_",
          "_140870_",
          "_140871_",
          "_140872_",
          "_140873_",
          "_140874_",
          "_140875_",
          "_140876_",
          "_140877_",
          "_140878_",
          "_140879_",
          "_140880_",
          "_140881_",
          "_140882_",
          "_140883_",
          "_140884_",
          "_140885_",
          "_140886_",
          "_140887_",
          "_140888_",
          "_140889_",
          "_140890_",
          "_140891_",
          "_140892_",
          "_140893_",
          "_140894_",
          "_140895_",
          "_140896_",
          "_140897_",
          "_140898_",
          "_140899_",
          "_140900_",
          "_140901_",
          "_140902_",
          "_140903_",
          "_140904_",
          "_140905_",
          "_140906_",
          "_140907_",
          "_140908_",
          "_140909_",
          "_140910_",
          "_140911_",
          "_140912_",
          "_140913_",
          "_140914_",
          "_140915_",
          "_140916_",
          "_140917_",
          "_140918_",
          "_140919_",
          "_140920_",
          "_140921_",
          "_140922_",
          "_140923_",
          "_140924_",
          "_140925_",
          "_144365_",
          "_144366_",
          "_144367_",
          "_144416_",
          "_144417_",
          "_144418_",
          "_144419_",
          "_144420_",
          "_144421_",
          "_144422_",
          "_144423_",
          "_144424_",
          "_144425_",
          "_144426_",
          "_144427_",
          "_144428_",
          "_144429_",
          "_144430_",
          "_144431_",
          "_144432_",
          "_144433_",
          "_144434_",
          "_144435_",
          "_144436_",
          "_144437_",
          "_144438_",
          "_144439_",
          "_144440_",
          "_144441_",
          "_144442_",
          "_144443_",
          "_144444_",
          "_144445_",
          "_144446_",
          "_144447_",
          "_144448_",
          "_144449_",
          "_144450_",
          "_144451_",
          "_144452_",
          "_144453_",
          "_144454_",
          "_144628_",
          "_144968_",
          "_144969_",
          "_144976_",
          "_144977_",
          "_144986_",
          "_144987_",
          "_144988_",
          "_144989_",
          "_144990_",
          "_144992_",
          "_144993_",
          "_145021_",
          "_145022_",
          "_145419_",
          "_145420_",
          "_145421_",
          "_145422_",
          "_145423_",
          "_145424_",
          "_145425_",
          "_145498_",
          "_145499_",
          "_145500_",
          "_145501_",
          "_145502_",
          "_145503_",
          "_145504_",
          "_145505_",
          "_145506_",
          "_145507_",
          "_145508_",
          "_145509_",
          "_145510_",
          "_145511_",
          "_145512_",
          "_145513_",
          "_145514_",
          "_145515_",
          "_145516_",
          "_145517_",
          "_145518_",
          "_145519_",
          "_145520_",
          "_145521_",
          "_145522_",
          "_145523_",
          "_145524_",
          "_145525_",
          "_145526_",
          "_145527_",
          "_145528_",
          "_154140_",
          "_154145_",
          "_154192_",
          "_154193_",
          "_154194_",
          "_154286_",
          "_154287_",
          "_155143_",
          "_155144_",
          "_155145_",
          "_155168_",
          "_155169_",
          "_155170_",
          "_155232_",
          "_155233_",
          "_155234_",
          "_158002_",
          "rebuffer10911",
          "rebuffer10939",
          "rebuffer10940",
          "rebuffer10941",
          "rebuffer10943",
          "rebuffer10944",
          "rebuffer12970",
          "rebuffer12980",
          "rebuffer12981",
          "rebuffer12992",
          "rebuffer14408",
          "rebuffer14409",
          "rebuffer14410",
          "rebuffer14411",
          "rebuffer14583",
          "rebuffer14650",
          "rebuffer14651",
          "rebuffer14652",
          "rebuffer14653",
          "rebuffer17096",
          "rebuffer1910",
          "rebuffer1913",
          "rebuffer2732",
          "rebuffer2733",
          "rebuffer2734",
          "rebuffer2735",
          "rebuffer2736",
          "rebuffer2737",
          "rebuffer2738",
          "rebuffer4107",
          "rebuffer4108",
          "rebuffer4111",
          "rebuffer4113",
          "rebuffer4115",
          "rebuffer4623",
          "rebuffer4669",
          "rebuffer4670",
          "rebuffer4802",
          "rebuffer4803",
          "rebuffer4804",
          "rebuffer4805",
          "rebuffer4806",
          "rebuffer4807",
          "rebuffer4808",
          "rebuffer4809",
          "rebuffer7580",
          "remap18808",
          "remap18809",
          "remap18810",
          "remap18811",
          'u_cfg.lost_toggle\[0\]$_SDFF_PP0_',
          'u_cfg.lost_toggle\[1\]$_SDFF_PP0_',
          "u_comp_a.clear_seen$_SDFF_PP0_",
          "u_comp_a.ref_lost$_SDFF_PP1_",
          'u_comp_a.ref_owed\[0\]$_SDFFE_PP0P_',
          'u_comp_a.ref_owed\[1\]$_SDFFE_PP0P_',
          'u_comp_a.ref_owed\[2\]$_SDFFE_PP0P_',
          'u_comp_a.ref_owed\[3\]$_SDFFE_PP0P_',
          'u_comp_a.rfc_need\[0\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[1\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[2\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[3\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[4\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[5\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[6\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[7\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[8\]$_SDFF_PP0_',
          'u_comp_a.rfc_need\[9\]$_SDFF_PP0_',
          "u_comp_a.rfc_room$_SDFF_PP0_",
          "u_comp_a.slot_first$_SDFF_PP1_",
          "u_comp_a.slot_refa$_SDFF_PP0_",
          "u_comp_b.clear_seen$_SDFF_PP0_",
          "u_comp_b.ref_lost$_SDFF_PP1_",
          'u_comp_b.ref_owed\[0\]$_SDFFE_PP0P_',
          'u_comp_b.ref_owed\[1\]$_SDFFE_PP0P_',
          'u_comp_b.ref_owed\[2\]$_SDFFE_PP0P_',
          'u_comp_b.ref_owed\[3\]$_SDFFE_PP0P_',
          'u_comp_b.rfc_need\[0\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[1\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[2\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[3\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[4\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[5\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[6\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[7\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[8\]$_SDFF_PP0_',
          'u_comp_b.rfc_need\[9\]$_SDFF_PP0_',
          "u_comp_b.rfc_room$_SDFF_PP0_",
          "u_comp_b.slot_first$_SDFF_PP1_",
          "u_comp_b.slot_refa$_SDFF_PP0_"]

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------

# No start cell moves, and the ECO adds at most twice the cells of the
# patch's synthesized cones (299 cells: 4 registers and 295 gates) plus
# twice the 44 registers swapped for scan flops (a scan flop and a hold
# buffer on its link each)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 686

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
