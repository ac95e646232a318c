=====================================================
freeze_12: routed passes of the frozen RTL, closed
=====================================================

The RTL was frozen at commit 58c2f32, whose only functional change loads every bank's PRE timer with
TIMING_RFC at REFA, so that no PREA falls inside an all-bank refresh. Three routed passes followed on that RTL,
each from synthesis to GDS in 6 to 9 minutes on 8 threads. The figures below are from ``make figures`` (one
corner per session, extracted parasitics, 5% derates, 25/8 ps uncertainty) and from the sign-off command.

TX lanes
========

On the layout of ``route_12`` the write lanes missed their SS windows by up to 4.0 ps late and 3.6 ps early.
Setup plus hold slack of a single bit was already negative (-2.2 ps at worst), so no matching could close them:
the derates on the non-common path (lane leaf to pin, about 90 ps on each side) and the slew of a 74-sink leaf
took the whole 27 ps window. The weakest scan flop took 70 ps from clock to QN at SS. With SDFHx4 lane flops
and a BUFx24 leaf, a bit had up to 4.6 ps of setup plus hold slack to spend.

The lane match at the clock tree stands on placement wires, and routing moved each bit by a few ps. A new
stage after detailed routing (``flow/eco.tcl``) sizes each pin inverter on the extracted wires with only the SS
corner loaded, retunes the matched delay of a lane clock where the bits cannot reach, legalizes the changed
cells with the rest locked, and routes their nets again. The lane windows, worst setup / hold slack in ps, were
as follows.

==========  =====================  =====================  =====================
Lane        route_12, SS           freeze_12, SS          freeze_12, FF
==========  =====================  =====================  =====================
tx a_ca     -0.2 / +1.3            +4.0 / +4.0            +5.4 / +9.5
tx a_wd0    -3.0 / -3.6            +1.2 / +1.4            +2.7 / +5.8
tx a_wd1    -1.3 / -3.6            +1.9 / +1.5            +1.8 / +8.3
tx b_ca     +0.7 / +0.6            +2.7 / +3.2            +3.6 / +10.5
tx b_wd0    -4.0 / -0.5            +0.6 / +2.0            +2.8 / +6.3
tx b_wd1    -2.8 / -2.2            +1.6 / +1.8            +4.1 / +4.5
==========  =====================  =====================  =====================

The lane clocks arrive at their pins within 8.3 ps of each other at SS and 11.4 ps at FF, against the 100 ps
that the PHY deskews.

Repair, ports and shift
=======================

Two causes of misses were found in the reports and fixed together.

* After the lanes were built, the repair chased the lane window ends as its worst paths, which it cannot change,
  and took back its own setup fixes because they moved the lanes' hold slack: core_clk went from +0.7 ps after
  the tree to -71.8 ps at global route. Lane window paths now leave the repair (core_clk +8.1 ps at global route).
* Every switching input gets a port buffer, the scan ports by ``insert_buffer`` since case analysis holds them,
  and every output driven by a register or gate gets one too.
* A session with the shift constraints after the tree repairs hold from the scan inputs (was -50 ps), with 15 ps
  in hand on paths from the ports.
* Hold cells (HBxp67) are allowed, which cut the hold buffers after the tree from 11,667 to 4,809; their weak
  drive then needed one more slew repair after hold repair.

On the first pass of the frozen outline the sign-off run passed slack in every mode and corner and failed only
the slew of 9 pins, all on the scan_mode and scan_en trees, which case analysis leaves untimed in the flow, and
one of whose port buffers hold repair had turned into a delay cell. The scan port buffers are now dont_touch and
one more repair runs with the case analysis lifted. Detailed routing also took up to 8 ps of hold from the SRAM
input paths at FF, so the hold margin at global route went from 5 to 10 ps. That run's sign-off was stopped once
its timing checks had reported, and the whole sign-off was run on the next layout.

Figures
=======

The last pass, of commit 5d6828a, gave the following figures; the reports are in ``freeze_12/``, written by
``make figures``.

=============================  ================  ================  ========
Figure                         SS                FF                Limit
=============================  ================  ================  ========
core_clk insertion             272.8 to 325.2    166.7 to 206.1    380
core_clk skew, registers       33.4              23.7              60
cfg_clk insertion              275.8 to 284.0    171.0 to 179.6    450
rx insertion, capture flops    81.0 / 79.4       53.8 / 52.5       100
rx capture spread              13.4 / 17.8       11.2 / 16.2       20
=============================  ================  ================  ========

The core holds 114,858 standard cells, 7,205 taps and 18 macros, 62.0% of 299.484 x 187.110 um. SLVT cells are
5.4% of the standard cells. The router left no violation in detailed routing or in the ECO. The flow's own
report gives core_clk +3.2 ps setup at SS and +7.1 ps hold at FF.

Of the standard cells 19,731 are inverters on the QN outputs of the scan flops, which have no Q, and 9,472 are
hold buffers and hold cells (counted in the final netlist), so the block stays 35% over its planned 85,000 cells
at the smallest window (pending row ``cell_count``).

Sign-off
========

The whole sign-off run on the layout of commit 5d6828a (``signoff run signoff/dmc.toml -j 4 --record``, about
1 hour 50 minutes) is excerpted in ``freeze_12/signoff.txt``; its figures are in ``signoff.csv``, written by that run.
It ended SIGNOFF FAIL with 20 checks passed: slack in func and shift at SS, TT and FF, electrical, routing, DRC,
LVS, equivalence, crossings, grid, macros, power, bench, coverage and mutants among them. These failed:

* rtl: 1,132 registers of the ingress, descriptor queues, reorder buffers and windows differ from the RTL one
  by one, while ``make equiv`` proves the final netlist equal to the RTL at every output with registers not
  paired. With these modules listed under ``[[retimed]]`` the check alone (``--only rtl``) passes on the same
  layout, 2,495 of its 57,844 compare points resting on 20,000 random cycles.
* ir: 4.87% on VDD at an SRAM and 4.31% on VSS, against 3%, with one feed point a bump. The feed points in the
  configuration were found to be those of an earlier outline. With the points of this outline, five along the
  M9 strap under each 16 um pad, a re-run (``--only power,ir``) gave 4.87% on VDD and 6.42% on VSS: the drop is
  in the grid below M9, not at the feed points, and the north row of VSS bump sites falls 0.4 um outside the
  frozen core.
* gatesim: every run fails at cycle 0 from the all-ones start and from random seed 2, on a read return that
  the read-return valid shows from its power-up value before the core reset reaches its register.
* goals: the longest streaming column gap of the workload run is 4 cycles against 2.
* clocks, sdc, constrained and exceptions ended in a time-out of their shared timing audit after 60 minutes.

Every miss stands in the pending list with its figure and cause.
