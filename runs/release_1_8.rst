=================================================================
Run release_1_8: a leaf of its own for each SRAM clock pin
=================================================================

The requirements hold ``core_clk`` to a skew of 60 ps, and the 18 SRAM clock pins are sinks of its tree as the
registers are. Release 1.7 (commit d29eca6) spread those sinks over 71.7 ps at SS. Release 1.8 changes the tree
step so that each SRAM clock pin has a leaf buffer of its own, and is a new layout of the RTL of release 1.7
(commit d6d9c86) from the clock tree on. Synthesis, floorplan and placement are those of release 1.7, byte for
byte. The runs below were made on one machine with ``CPUS=0-7`` unless stated.

1. Cause
========

The figures check of release 1.7 judged the skew over the 20,617 register clock pins alone and printed the
spread over all 20,635 sinks as information. Commit d52e5e9 makes it judge all sinks against 60 ps. On the layout
of commit d29eca6 it then fails at SS (``release_1_8/figures_d29eca6.txt``):

.. code-block:: text

   core_clk skew, with SRAM        20635     271.4     343.1      71.7      60.0  MISS
   core_clk skew, registers        20617     271.4     296.3      24.9         -  info
   core_clk skew, SRAM                18     294.7     343.1      48.4         -  info

At FF the same layout spreads its sinks over 49.2 ps (164.0 to 213.2 ps). After the register tree was built, the
tree step of release 1.7 hung each SRAM clock pin on the register leaf whose buffer lay nearest the macro's
centre. The pin lies on the macro's edge, so that buffer stood 19 to 71 um from it, and the macro's 25 fF sat at
the far end of the leaf's wire. The pins arrived late, up to 318.5 ps at SS before the routed SRAM clock buffer
step (47.1 ps of spread, the layout of commit d6d9c86). That step then gave the four pins whose leaves carried a
clock pin over 55 ps of slew at TT a BUFx6f fed from the leaf net, one buffer below the leaf, which mended the
slew and moved those four pins to 323.1 to 343.1 ps.

2. Mend
=======

The tree step (``flow/clock_plan.tcl``, commit 1a17c3d) now gives every SRAM clock pin a BUFx6f of its own,
placed beside the pin and fed from the net that feeds the register leaf buffer nearest the pin. The pin then sits
one buffer below the same branch as that leaf's registers, and no register leaf carries a macro. A leaf is a net
of a tree buffer that drives register clock pins alone: a net that also drives a tree buffer or a clock gate is a
trunk, whose feed lies a level or more higher, and is no longer a candidate. That rule took a trunk net for the
clock pin of ``u_q_a_cr_rd`` in releases 1.5 and 1.6 (``release_1_5.rst``, section 4). The leaf upsizing to
BUFx16f for the macro load is gone. On this placement the rule on trunk nets changes no choice: a trial without
it gave the same clock tree DEF, byte for byte. The register leaf buffers whose feed the 18 new buffers share lie 2.7
to 41.8 um from the SRAM clock pins (``4_cts.log``, lines ``sram clock:``).

The routed SRAM clock buffer step (``flow/clock_slew.tcl``) found no clock pin over its 55 ps target on the new
layout and added no cell (worst 49.8 ps at ``u_clk_rst.u_cfg_gate.u_icg/CLK``, none of 25,331 pins over 60 ps at
TT on the flow's extraction). It leaves the build and CI, stays in the tree, and runs at commit d29eca6. The
scan input hold stage writes the ECO database again.

The layout was built in place on commit 1a17c3d and from a clean checkout of commit 2bf13c9 (section 3), with
the same final DEF and netlist, byte for byte (MD5 ``b26acd45...`` and ``f30a04a6...``). Every stage ran to GDS
with no router violation. The figures are given in the following table (``make figures`` at SS and FF, flow
figures from the routed report, hold buffers from ``make hold-report``).

=================================  ======================  ======================
Figure                             d29eca6 (release 1.7)   2bf13c9 (release 1.8)
=================================  ======================  ======================
core_clk sinks at SS (ps)          271.4 to 343.1          273.0 to 309.2
core_clk skew, all sinks, SS       71.7                    36.2
core_clk skew, all sinks, FF       49.2                    23.5
core_clk skew, registers, SS       24.9                    18.0
SRAM clock pins at SS (ps)         294.7 to 343.1          287.5 to 309.2
SRAM clock pins at FF (ps)         183.6 to 213.2          171.0 to 186.1
Flow core_clk setup, SS            +18.7                   +12.2
Flow core_clk hold, FF             +6.3                    +6.1
Worst TX window slack, SS          +0.8                    +0.7
SRAM input hold, FF (est.)         +13.7                   +10.0
SRAM output setup, SS (est.)       +288.2                  +307.3
Standard cells                     128,814                 127,896
Hold buffers                       8,267                   6,526
=================================  ======================  ======================

``make figures`` passes all 17 figures at both corners (``release_1_8/figures_slow.rpt``,
``release_1_8/figures_fast.rpt``): lane clock spread 14.8 ps at SS over all lanes (16.1 ps in release 1.7), RX
capture spread 6.7 and 11.2 ps with 77.3 and 80.5 ps of insertion, 65.3% utilization and 6.6% SLVT (8.8%). The
latest SRAM clock pin arrives 18.2 ps after the latest register at SS. With the SRAM clocks earlier than in
release 1.7, the hold repair inserts 1,741 fewer buffers, 1,686 fewer of them before SRAM inputs (2,626 there
against 4,312, ``make hold-report`` on both layouts). ``make views-sdc-check`` passes all 98 of its items on this
layout.

3. Project checks
=================

A clean checkout of commit 2bf13c9 with ``build/`` an empty folder ran ``make final CPUS=0-7`` from 00:00 (5
minutes) and then each project check of ``make signoff``, in the order of that target, one after another on
``CPUS=0-7`` from 00:06 to 01:06 (``release_1_8/project_checks.txt``). The sign-off command of section 4 started
on the same checkout as soon as ``make final`` had ended, on its own, on cores 8 to 14. The final DEF and netlist
are byte-identical to those built in place. Every check passed:

==============================  ======  ================================================================
Check                           Result  Figure
==============================  ======  ================================================================
make final                      pass    5 minutes; 0 router violations in every routed stage
bench-window32                  pass    crit_latency and reset_rx at 32 window entries
bench-lane-selftest             pass    the transmitter copy fails only on the command lane edges
bench-refresh-selftest          pass    the bank state copy fails only on PREA after REFA
figures, figures-selftest       pass    17 figures passed at SS and FF; the bad layout fails
lanes                           pass    every lane within its budget
check-floorplan, -selftest      pass    floorplan and scan targets met; each bad case fails on its miss
scan-sim, scan-sim-selftest     pass    16 chains (1,490 to 1,491 core flops, 2,202 a read lane); swapped inputs fail
reset-x, reset-x-selftest       pass    no unknown control output; the mutant fails on ``axi_awready``
views                           pass    LEF, Liberty and SPEF at SS and FF, netlist, four SDCs
views-sdc-check                 pass    98 passed, 0 missed
views-sdc-check-selftest        pass    the bad SDC fails
equiv, equiv-selftest           pass    equivalent; the changed gate gives not equivalent
==============================  ======  ================================================================

4. Sign-off
===========

The whole run of ``signoff run signoff/dmc.toml -j 4``, the sign-off step of ``make signoff``, was started at
00:06 on the clean checkout of section 3 and ended at 02:40 with **SIGNOFF PASS** (``release_1_8/signoff.txt``):
29 checks passed, and frozen, rebuilt, antenna, levels and faults had nothing to judge. The shared timing audit
of sdc, exceptions, constrained and clocks started at about 00:42 and ended inside its time-out of 240 minutes,
and record compared all 23 of its figures with ``runs/signoff.csv``, each within its bound.

.. code-block:: text

   PASS  clocks       19 of 19 items passed, 9248 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``clocks`` gives 42.313 ps of clock-pin slew at TT at the worst, at ``u_tx_b.tx_wd0_en$_SDFF_PP0_/CLK``, with
none of 25,306 register clock pins over 60 ps, in both modes (49.356 ps on the layout of commit d29eca6). Slack:
TX lane pins +0.8 ps setup and +1.5 ps hold at SS, the worst other setup +23.9 ps at SS
(``u_win_a.entry_bank[17]`` to ``u_bank_a.ccdl_cnt[8]``), the worst hold at FF +4.9 ps at a TX pin and +6.1 ps
elsewhere, shift mode with margin at every corner. IR drop 2.00% on VDD and 2.05% on VSS at 178.8 mW (estimates,
SRAMs at 3 mW each). Coverage 100% of 1,165 lines and 454 branches, 30 of 30 and 20 of 20 mutants caught. The
rtl check proved every output (647), register next state (25,312), clock, reset and macro input (2,864) of the
final netlist equal to the RTL. The bench figures are unchanged (critical read latency 5 cycles, streaming
column gap 2 cycles over 3,200 column commands, 4 with every wait counted, write column gap 2 cycles, 5,504
workload cycles). Record: cell area 18,973 um2 (19,067 recorded), wire length 1.059 m (1.065 m), power
178.77 mW (178.83 mW), setup slack +0.765 ps (+0.758 ps), hold slack +1.483 ps (+0.801 ps), timed endpoints
1.0817e5 (1.0719e5).

5. Not run
==========

No whole run with the release bars (``--release``) was made on this layout. The self-test of the figures check
(``make figures-selftest``) exercises the RX capture spread and a TX window, not the skew over all sinks; that
rule was seen to fail only on the layout of commit d29eca6 (section 1). The SRAM views remain typical-only, so
every SRAM figure above is an estimate.
