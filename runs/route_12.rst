==================================================
route_12: first pass to GDS at 12 window entries
==================================================

The RTL of commit 282c8da plus the two liveness rules (commit of the pick-loop change) went through the whole
flow in 2 + 2 + 3 + 5 + 2 minutes (synthesis, floorplan, placement, clock tree, routing and GDS), with stacked
macros one row apart. The final netlist holds 120,087 cells besides fill and taps, of which about 13,800 are hold
buffers, most on SRAM inputs and scan paths. Global routing left overflow on 38 gcell edges with free tracks and
none short; detailed routing ended with no violation.

The trees, one corner per session on extracted parasitics:

==================  ===============  ===============  ======
Clock               SS (ps)          FF (ps)          Limit
==================  ===============  ===============  ======
core_clk            217 to 303       134 to 188       380
cfg_clk             229 to 280       141 to 175       450
rx_a capture        88.0 to 100.8    54.2 to 65.0     100
rx_b capture        83.1 to 92.9     51.2 to 58.8     100
==================  ===============  ===============  ======

The core_clk maximum is an SRAM clock pin; the spread of the registers on port paths is within 62.5 ps. The
capture-flop spread is 12.9 ps (A) and 9.9 ps (B) at SS, within 20 ps. rx_a's insertion is 0.8 ps over its cap.

Slack by group, setup and hold, one corner per session:

==============  =====================  =====================
Group           SS (ps)                FF (ps)
==============  =====================  =====================
core_clk        -1.0 / +13.2           +144.6 / +4.0
cfg_clk         +185.5 / +35.9         +518.0 / +10.4
rx_clk_a, b     +244.8 / +31.7         +391.9 / +10.1
tx a_ca         -1.1 / +1.4            +5.8 / +5.8
tx a_wd0        -35.6 / +4.1           -10.4 / +7.4
tx a_wd1        -31.4 / +1.8           -9.9 / +7.8
tx b_ca         -23.0 / +1.1           -4.6 / +7.7
tx b_wd0        -32.7 / +1.0           -8.3 / +5.0
tx b_wd1        -33.5 / +2.1           -8.3 / +4.5
==============  =====================  =====================

On the earlier RTL the same scripts brought every lane within 5.4 ps of its window at SS. Here the write lanes
and channel B's command lane lost about 30 ps of setup, so the matched delay chosen at the clock tree no longer
fits the routed data paths; the cause is under study. core_clk misses by 1 ps on two endpoints at SS.

Second pass: lanes kept out of hold repair
==========================================

The lanes lost their setup at the hold repair after global routing, which put a buffer of about 39 ps between
lane flops and their pin inverters. Commit 04aa53a keeps every flop-to-pin net out of repair (each lane flop's
other load moves behind a buffer of its own), sizes each bit's pin cell towards the lane's median arrival, and
lets the rx trees skip the tree builder's root buffer. The router again left no violation.

Lane table, routed and extracted, one corner per session (flow/corner_report.tcl). A TX figure is the slack of
the lane's worst bit against the window of 30 ps with 25/8 ps uncertainty, setup / hold; an RX figure gives the
capture-flop insertion range and spread, and the worst setup / hold slack of the lane group.

==========  =======================  =======================
Lane        SS (ps)                  FF (ps)
==========  =======================  =======================
tx a_ca     -0.2 / +1.3              +6.2 / +6.1
tx a_wd0    -3.0 / -3.6              +3.0 / +2.7
tx a_wd1    -1.3 / -3.6              +3.8 / +4.8
tx b_ca     +0.7 / +0.6              +5.0 / +7.0
tx b_wd0    -4.0 / -0.5              +3.9 / +4.2
tx b_wd1    -2.8 / -2.2              +3.6 / +2.4
rx a        66.3 to 80.9, 14.6;      41.1 to 53.0, 11.9;
            +282.2 / +34.1           +376.5 / +11.3
rx b        62.5 to 74.6, 12.1;      +382.5 / +9.9
            +306.5 / +30.8
==========  =======================  =======================

Other groups: core_clk +4.3 / +18.7 ps at SS and +150.6 / -0.3 ps at FF; cfg_clk +233.3 / +34.3 and
+518.0 / +10.5. core_clk insertion is 228 to 327 ps at SS with the SRAM clock pins, and cfg_clk 234 to 285 ps.

The sign-off run on this layout confirmed the TX misses (output setup -3.9 ps and output hold -4.5 ps at SS, met at
FF) and found two more: hold in shift from ``scan_in[0]`` into the first flop of one chain (-50 ps, 3 endpoints)
and 275 input ports with no port buffer. core_clk hold at FF passed there. Lock, design, size, placement,
structure, grid, crossings, LVS, equivalence, coverage, parasitics, corners and macros passed; the remaining
checks had not finished when this record was written.
