=========================================================
closure_12: register pairing with the RTL, routed repair
=========================================================

This pass made the register-by-register comparison with the RTL pass without any listed register, added a
timing repair of the routed block, and brought the cell count, the hold buffers and the rx domain into the
reports. The RTL changed once since the freeze (commit d8c5093, no change of function).

Comparison with the RTL
=======================

The sign-off rtl check compares each register's next state in the final netlist with the RTL's, pairing
registers by name. Run without the ``[[retimed]]`` entry (the whole run of ``freeze_12``), it found 1,132
registers differing, all in the ingress, the queues, the reorder units and the windows, while the equivalence
check of the same netlist (registers not paired) proved every output equal. Its ``points.txt`` and the
synthesis stages show the cause: the two sides named the bits of unpacked arrays differently.

* Synthesis named bits by element. In its first stage, ``u_ingress.id_channel[0][0]`` is the last bit of the
  16-bit word that the bucket index selects, so it is bucket 0::

      $shiftx ... (.A({ q$799afe1201, ... q$6e548068fb }), ...)      // q$6e548068fb is id_channel[0][0]

* The RTL reader of the sign-off command names an ascending unpacked array from its last element, so its
  ``id_channel[0][0]`` is bucket 15::

      \u_ingress.id_channel[0] [0] <= \u_ingress.g_id_class[0].g_bucket[15].inc ? \u_ingress.inc_channel [0] : ...

* Arrays of three levels had no partner at all: ``only in the final netlist: u_ingress.id_count[0][8][1]``.

Each wrongly paired register made every register that reads it differ too (the read-ID table decides
acceptance, and acceptance enables the slices, the queues and the reorder counters), which is why whole
modules failed. The ``[[retimed]]`` entry covered twelve modules for this.

Synthesis now reads the RTL with array bits named as the reader names them (``tools/synth.tcl``). In that
naming the last stage of a synchronizer takes the name of the port that it drives, so synchronizer instances
are now found by their two registers. The synthesized netlist keeps the same registers (23,194, all kept with
their stored polarity) and 96,702 cells against 96,309.

With that, the rtl check of the next layout (``signoff run --only rtl`` without ``[[retimed]]``) found 42
registers differing, all in the write delay line of the two command transmitters: ``u_tx_X.delay_slot``, an
unpacked array of twelve 7-bit slots that only constant indexes reach. Synthesis joined its rows four to a
name (``u_tx_a.delay_slot[1][0]`` is slot 4), and the comparison's reads of the RTL did not pair these names
(``only in the final netlist: u_tx_a.delay_slot[0][7]`` and 27 more). The slots are now a packed array, whose
bits have one name on both sides (commit d8c5093).

Routed repair
=============

On the netlist with the new names, global routing ended with core_clk at -53.9 ps setup at SS. The setup
repair had reached +27.6 ps and was taken back because it cost hold slack, and the hold repair that followed
added two hold cells at ``u_bank_a.ccdl_cnt[27]/D`` (84 ps) on the path from ``u_win_a.entry_valid[9]``. After
detailed routing the block stood at -44.4 ps setup (SS) and -5.0 ps hold (FF, into the reorder SRAM write data).

The route stage now repairs both corners together on the extracted wires after detailed routing, routes the
touched nets again and keeps a round only if it gains; the lane outputs stay with the lane ECO. One round was
kept: core_clk +3.9 ps setup at SS and +9.3 ps hold at FF, with no router violation.

The rtl check on the layout built from commit d8c5093 (``signoff run --only rtl``, 297 s) passes all six items,
with no register under ``[[retimed]]`` and no point left to random cycles. Before, with the entry, 2,495 of
57,844 compare points had rested on random cycles and 253 macro inputs behind the entry had never changed
there.

Layout
======

The layout was built from commit d8c5093 (``make final``, 8 minutes 7 seconds on 8 threads). The router left
no violation after detailed routing, after the routed repair or after the lane ECO (two rounds). The flow's
routed report gives core_clk +39.3 ps setup at SS and +9.0 ps hold at FF; the lane ECO ended with every lane's
window slack at SS between +1.0 and +4.2 ps.

``make figures`` passes all 17 figures at SS and at FF (``closure_12/figures_slow.rpt``,
``closure_12/figures_fast.rpt``). The figures are compared with those of ``grid_12`` below.

=============================  ==================  ==================  ========
Figure (SS unless noted)       grid_12 (aef9b27)   closure_12          Limit
=============================  ==================  ==================  ========
core_clk insertion             274.3 to 319.1      272.5 to 345.2      380
core_clk skew, registers       29.5                44.8                60
cfg_clk insertion              282.7 to 291.0      275.6 to 293.7      450
rx insertion, capture flops    81.4 / 80.8         74.8 / 81.1         100
rx capture spread              15.2 / 19.0         9.7 / 15.4          20
rx insertion, whole domain     --                  158.8 / 142.9       --
TX worst window slack          +1.5                +1.0                > 0
TX worst window slack, FF      +2.9                +3.4                > 0
Lane clock spread              12.6                18.2                100
Standard cells                 114,858             115,634             --
Utilization                    62.1%               62.0%               62%
SLVT share                     4.8%                7.6%                32%
=============================  ==================  ==================  ========

The project's checks pass on this layout: ``check-floorplan``, ``scan-sim`` (16 chains, 23,161 scan flops),
``reset-x``, ``equiv`` (EQUIVALENT; its reference now reads the RTL with the same array naming as synthesis,
without which the equivalence check found no relation between the registers), ``lanes`` (every lane within its budget,
``doc/lanes.rst``), and the self-tests of the figures, the lane table, the reset check and the scan simulation.

Hold buffers
============

``make hold-report`` finds the buffers that hold repair put in by their instance names and gives each the class
of the worst hold path through it, over func and shift at SS and FF (``closure_12/hold_classes.rpt``). Of 9,201
hold buffers (8.0% of the standard cells), 8,162 sit in two classes. The classes are given below with their
causes, from the FF session of the functional mode.

==================  ========  ==============================================================================
Class               Buffers   Cause
==================  ========  ==============================================================================
SRAM inputs         5,044     The SRAM views have a 50 ps hold time, and the macro clock pins arrive about
                              18 ps (28 ps as the check sees it) after the registers that launch into them.
                              The median write-data path carries 72 ps of hold cells.
Scan shift          3,118     The chains are stitched by place before the tree. 10,765 of 23,145 links join
                              flops on different clock leaves and carry 3,069 of the link buffers, against
                              51 on the 12,380 same-leaf links. Variation below the split of the two clock
                              paths costs a median 11 ps at FF, against a 34 ps data path.
rx capture to FIFO  480       The capture flops are clocked early on purpose (DMC specification, section 8).
Input ports         554       Hold input delay 0 against the mean clock arrival of the registers.
Functional core     5         --
==================  ========  ==============================================================================

Two fixes are clear, and each was estimated on the routed layout without routing it again. Ordering each chain
by clock leaf after the tree is built would leave 818 links across leaves and about 325 scan buffers. Moving
each macro clock pin one level up its tree, onto the net that feeds its leaf, gains 34 to 63 ps of hold at FF
and, by the report, lets about 3,660 of the SRAM input buffers go. Both change the clock stage and the scan
chains after the layout that the whole sign-off run judged, so they are recorded for area recovery after
release and not put into this layout.

Sign-off
========

The whole sign-off run on the layout built from commit d8c5093, with the configuration of commit 3193c50
(``signoff run signoff/dmc.toml -j 4 --record``, 2 hours 28 minutes with ``patience = 3``), is excerpted in
``closure_12/signoff.txt``; its figures are in ``signoff.csv``, written by that run. It ended SIGNOFF FAIL with 27
checks passed and one failed:

* Passed: lock, size, placement, design, structure, grid, lvs, crossings, equiv, coverage (100% of lines,
  99.8% of branches), rtl (6 of 6, no register listed), bench, macros, parasitics, electrical, slack (48 items;
  worst setup +0.7 ps at a TX lane pin, +48.1 ps on register paths, worst hold +1.0 ps), corners, power
  (174.1 mW), ir (VDD 1.99%, VSS 2.03%), routing, gatesim (24 of 24), drc, mutants, exceptions, constrained, sdc
  and goals (streaming column gap 2 cycles over 3,200 commands, critical read latency 5 cycles, die area
  57,092 um2).
* N/A: frozen, rebuilt, antenna, levels, faults, record.
* Failed: clocks, 17 of 19 items. The slew at 4 clock pins at TT was 82.9 ps against 60 ps
  (``u_rob_b.hold_data[106]/CLK``), in both modes.

The cause is in the clock stage. After the tree is built, each SRAM clock pin is moved onto the nearest leaf net
of its tree. Two macros 50 um apart, ``u_rob_b.u_ram_st`` (31.6 um from the leaf) and ``u_wbuf_b.u_ram_even``
(21.3 um), both took ``clknet_leaf_335``, a BUFx8 leaf that the tree had sized for four flops, so that leaf drove
66 fF with 121 ps of slew at SS. Each macro now takes a leaf of its own, and that leaf buffer is set to BUFx16f
(commit 14b9938).

The layout was rebuilt from commit 14b9938 (``make final``, 5 minutes 55 seconds). The router left no violation;
the lane ECO took three rounds, ending with every window slack at SS between +0.3 and +4.4 ps. ``make figures``
passes all 17 figures (core_clk insertion 271.4 to 318.4 ps, register skew 29.3 ps at SS; TX worst window
+0.3 ps at SS). Timed at TT on the extracted wires in a session of its own (not a sign-off check), the worst
clock-pin slew is 58.5 ps, with no pin over 60 ps; the same session on the layout of d8c5093 gave 83.2 ps at
``u_rob_b.hold_data[106]/CLK`` and 4 pins over, as the sign-off run did. The whole sign-off run on this layout
has not been made; the two slew items are in the pending list until it is.

On the layout of commit 14b9938 the project's checks pass (``equiv`` EQUIVALENT, ``scan-sim``,
``check-floorplan``), and ``signoff run --only slack,electrical`` passes both checks (48 and 13 items; worst setup
+0.4 ps at a TX lane pin, worst hold +0.9 ps).
