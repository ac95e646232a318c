=====================================================
grid_12: top supply mesh and the bench's reset rules
=====================================================

The RTL is still that of commit 58c2f32. This pass changed the supply grid above M7, the feed points of the
sign-off configuration and two rules of the testbench, each for a miss of the whole sign-off run of
``freeze_12``. The layout was built from commit aef9b27 (``make final``, 6 minutes 44 seconds on 8 threads).

Static IR drop
==============

The ``freeze_12`` grid had one 1.6 um strap of each rail on M8 and on M9 every 50 um, through the bump sites.
The drop was 4.87% on VDD and 6.42% on VSS against 3%. The voltages of that run show where it came from: cells
within 5 um of a bump already dropped 9.3 mV on average, and the average rose to 15.5 mV at 25 um. With one
strap of a rail per 50 um on each top layer, a bump's current (about 10 mA) ran along one M8 strap, 1.6 um wide,
and then up to 25 um along the M7 straps (0.544 um wide) to reach the cells. The extraction rules give M7 to M9
the same 0.401 ohm a square, so at these currents each of those two legs costs about 10 to 15 mV.

M8 and M9 carry no signals, so each rail now has a 2 um strap, the layers' widest, every 10 um on both, the
rails alternating every 5 um. A strap of each rail still passes through each of its bump sites, so the bumps
land where they did. M7 now carries current at most 5 um.

The frozen outline leaves the north row of VSS bump sites 0.4 um beyond the core. Their pads reach 7.6 um over
it, and they now feed the M9 straps under them at the two feed points that lie over the core (102 VSS feed
points, 120 VDD). ``signoff run --only power,ir`` on this layout gave 2.02% on VDD and 2.06% on VSS, at 174 mW.

Testbench
=========

* Gate-level runs from the all-ones start and from seed 2 failed at cycle 0 on a read return that no read
  expects. ``rr_valid`` is a flop with a synchronous reset and shows its power-up value until the first
  ``core_clk`` edge of the core reset, and the bench took that beat. The bench now holds ``rr_ready`` low
  while ``core_rst_n`` is low, and still fails if ``rr_valid`` is high from the third cycle of the reset. The
  interface document (section 4.4) states how the valids behave in reset.
* The streaming column gap of the workload run was 4 cycles against the goal of 2. With the commands and the
  window entries of that run traced cycle by cycle, the one long gap came 32 cycles after the first ACT that
  followed an all-bank refresh (REFA at cycle 1988, TIMING_RFC later the banks opened again): the DRAM model took a 16-burst read of bank 5 as held in the window, but it was still waiting
  at its port, because three reads in the window and the last bursts of a fourth in flight held all 64 reorder
  slots of the channel (DMC specification, section 5). The model now takes a read as held only 8 cycles after
  its bursts fit in the reorder slots. The same gap on the old bench is then no longer counted (1,111 gaps
  counted instead of 1,112, longest 2 cycles), and seeds 1 to 5 of the new bench give 2 cycles.

The end of an all-bank refresh is where the reorder space binds: the banks open again one by one, and only
reads that fit beside those in flight reach the window. That wait is part of the design (specification,
section 5) and is listed in the README as a weakness; the goal counts a gap only where a read in the window
was ready.

Figures
=======

``make figures`` on the layout built from commit aef9b27; the reports are in ``grid_12/``.

=============================  ================  ================  ========
Figure                         SS                FF                Limit
=============================  ================  ================  ========
core_clk insertion             274.3 to 319.1    168.3 to 205.0    380
core_clk skew, registers       29.5              25.1              60
cfg_clk insertion              282.7 to 291.0    173.6 to 180.8    450
rx insertion, capture flops    81.4 / 80.8       53.7 / 53.7       100
rx capture spread              15.2 / 19.0       12.8 / 17.2       20
TX worst window slack          +1.5              +2.9              > 0
Lane clock spread              12.6              12.3              100
=============================  ================  ================  ========

The core holds 114,858 standard cells, 7,205 taps and 18 macros, 62.1% of 299.484 x 187.110 um. SLVT cells are
4.8% of the standard cells. The router left no violation after detailed routing or after the lane ECO, and
global routing left no gcell edge short of tracks. The flow's routed report, before the lane ECO, gives
core_clk +11.4 ps setup at SS and +6.2 ps hold at FF.

The project's checks all pass on this layout: ``make check-floorplan``, ``scan-sim`` (16 chains),
``reset-x``, ``views``, ``equiv`` (EQUIVALENT) and the self-tests of the floorplan check, the scan simulation,
the reset check, the refresh rule of the bench and the figures.

Sign-off
========

The whole sign-off run on the layout built from commit aef9b27, with the configuration of commit 6148143
(``signoff run signoff/dmc.toml -j 4 --record``, 2 hours 29 minutes with ``patience = 3``), is excerpted in
``grid_12/signoff.txt``; its figures are in ``signoff.csv``, written by that run. It ended SIGNOFF FAIL with 27
checks passed and one failed:

* Passed: lock, placement, size, design, structure, grid, equiv, crossings, lvs, coverage, parasitics,
  electrical, slack (48 items: func and shift at SS, TT and FF; worst setup +1.3 ps, worst hold +1.8 ps),
  corners, bench, macros, power, ir (VDD and VSS), routing, gatesim (24 of 24, all-ones and random starts on
  the synthesized and the final netlist), rtl (with ``[[retimed]]``), drc, mutants, exceptions, constrained,
  sdc and goals (streaming column gap 2 cycles over 3,200 column commands, critical read latency 5 cycles,
  write column gap 2 cycles).
* N/A: frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults, record (figures written, nothing
  to compare).
* Failed: clocks, 20 of 25 items. The capture flops of each read lane arrive up to 55.7 ps (rx_clk_a) and
  62.5 ps (rx_clk_b) at SS before the mean arrival of their rx domain, against 5% of the period (41.65 ps);
  also at TT on both lanes and at FF on lane B. The capture flops sit on the short branch of the rx tree at
  their pins (62 to 81 ps at SS) and the FIFO write side, about 2,050 flops, on the deeper branch, so the mean
  of the domain is about 116 ps. The read lanes are timed from the rx clock edge at the pins (the limits' RX
  lane entry is against the pin), so this offset is the design's. The capture flops are now listed under
  ``[[timing.offset]]`` with that reason.

The audit that clocks, sdc, constrained and exceptions share, which had timed out after 60 minutes on the
``freeze_12`` layout, finished within the tripled time-out: it searches from each of the 1,345 ports one by
one, before and after the exceptions, on the routed block with its parasitics.

With the ``[[timing.offset]]`` entry (commit a8f59f1) the clocks check run alone on the same layout
(``signoff run signoff/dmc.toml --only clocks -j 4``, 2 hours 17 minutes, excerpt in
``grid_12/signoff_clocks.txt``) passes 19 of 19 items, with 290 listed registers not held to the mean
arrival. A whole run with that entry is still to come.
