=================================================
Run release_1_2: lane drain and scan ECO
=================================================

Release 1.2 holds each channel's forwarded clocks until its lanes drain after a RUN_X clear, keeps a write's
latency when TIMING_WL changes, and puts the registers of both ECOs on the scan chains (DMC specification,
sections 6.1 to 6.3 and 8). It is a functional ECO on the routed database of release 1.1 (commit efeb847). The
runs below were made on one machine from commits e32ce33 to 6c06839, with ``make eco12-final``
(``eco/release_1_2/eco.mk``) on the release 1.1 build. Figures are from the ECO's own reports, from the
project's checks of section 4 and from sign-off runs of ``signoff/dmc_1_2.toml`` (section 5).

1. Patch and cones
==================

The RTL patch (``eco/release_1_2/rtl.patch``) changes only the command transmitter. The enable of the lane
clock gates (``run_q``) now takes RUN_X or any word still in the command or write-data pipeline, and two new
flops (``drain_tail``) copy the last two burst stages outside the lane band, since those stages sit among the
lane flops. A delay-line stage loads only when a write enters it. ``eco/release_1_2/registers.txt`` names the
changed registers. Synthesis of the patched copy with the release script gives 96,766 cells, and
``flow/eco_cones.py`` takes the fan-in cones of the changed registers from it, as the following table gives.

========================  ======
Item                      Count
========================  ======
Changed registers         198
New registers             4
Cone cells (gates)        295
Patch's cone, in all      299
Boundary nets             215
Swapped registers         44
Cell target               686
========================  ======

The changed registers are the two enables, the four drain copies and the 192 delay-line registers (12 valid
bits and 12 seven-bit slots a channel); 168 of the cone gates are the slot multiplexers (OAI22). The cell target,
written into the sign-off configuration before the first ECO run, is twice the cone plus twice the swapped
registers, a scan flop and a hold buffer for each.

2. ECO runs
===========

Five runs decided the layout. Each is the whole ECO stage on release 1.1's routed database, and each fix went
into the next.

====  ==========  ==============================================  ===========================================
Run   Commit      Change                                          Result
====  ==========  ==============================================  ===========================================
a     4237699     first ECO: insert, route, repair on             register setup +8.4 ps at SS after the
                  extracted wires, route                          second route; sign-off's frozen check failed
                                                                  on two start cells moved by one site
b     26e918a     start cells locked through the repair           frozen passed; the first whole sign-off run
                                                                  failed electrical (35 scan enable pins over
                                                                  the slew limit) and was then killed by the
                                                                  kernel for memory at 25 minutes
c     6d2340b     a scan enable buffer for each segment;          12 multiplexer select pins up to 340 ps
                  then a slew repair on extracted wires           after the second route; with the slew repair,
                                                                  setup -4.7 ps at SS on two slots
d     d632ff3     c, and a second repair round on the second      no slew or load miss in the flow report,
                  route's wires with a third route                setup +8.4 ps at SS, hold +8.2 ps at FF;
                                                                  whole sign-off: 28 checks passed, clocks
                                                                  failed (60.04 ps of slew at TT, limit 60)
e     6c06839     d, with each start flop's scan twin started a   the layout of release 1.2 (section 5)
                  quarter of the way towards its leaf buffer
====  ==========  ==============================================  ===========================================

The insert stage removes the 293 gates of the old cones that feed nothing else, adds the 295 new gates and
the four drain flops, and hangs each pair of drain flops on the leaf of the delay line beside them
(``clknet_leaf_270`` and ``clknet_leaf_271``), so no tree net gains a pin. Every plain flop outside a
synchronizer (release 1.1's 40 and the 4 new ones) is then replaced by the release's scan flop
(``SDFHx1_ASAP7_75t_L``) at its place. A start flop's scan twin is named after it with ``_scan``, because a
start cell that kept its name in another place would count as moved. New cells stay out of the 20 um lane band
during legalisation. The mean legalisation move was 1.7 um, and 72 cells moved over up to 12 rows (10.4 um)
in the crowded delay-line area.

Each group of flops on one clock leaf is stitched as one segment between two flops of a leaf, as the following
table gives, and its scan enables hang on a BUFx4 of its own on the enable net of the link's second flop (from
run c). Release 1.1's three groups hang on their own leaf buffers, which drive no release flop, so their
segment goes into the link of a leaf under the same tree net nearest to the group.

=============================  =====  =======================================================  =====
Leaf of the group              Flops  Link broken                                              Chain
=============================  =====  =======================================================  =====
``eco_clknet_0`` (cfg_clk)     2      ``u_cfg.tmpl_lo[12]`` to ``u_cfg.tmpl_lo[10]``           0
``eco_clknet_1``               19     ``u_q_a_cr_wr.prefetch[57]`` to ``head[57]``             3
``eco_clknet_2``               19     ``u_bank_b.pre_flag[7]`` to ``u_bank_b.pending[11]``     6
``clknet_leaf_270``            2      ``u_tx_b.delay_slot[42]`` to ``delay_valid[6]``          6
``clknet_leaf_271``            2      ``u_rob_b.head_data[268]`` to ``u_tx_b.delay_slot[10]``  7
=============================  =====  =======================================================  =====

The first route round holds 1,983 nets as special nets (750 clock, 616 lane pin and 622 lane repeater nets; 5
clock leaves that gained pins are routed), with 26,150 blockages beside the clock wires on M4 to M7 and 3,760
beside the 648 transmit lane nets on M2 to M7. On its extracted wires register setup missed by 166.4 ps at SS
in run a, all in the new cones as synthesis sized them, for example::

    u_comp_a.cmd_op[3] QN    119.0  fanout 8
    eco12_cell_72 AND4x1     190.0  fanout 8, 18.8 fF
    eco12_cell_73 INVx1      192.7  fanout 8
    eco12_cell_134 OAI22x1   124.1  -> u_tx_a.delay_slot[53]/D   slack -166.4

In run a the repair inserted 84 buffers and reached +10.6 ps before the second route, but its own
legalisation moved two start cells by one site (``_134202_`` and ``_144877_``, beside new buffers). From run b
the stage locks every start cell through the repair and stops if one has moved. Run b's sign-off found the
scan enables of the 19-flop segments on an inverter sized for its own 16 loads (415.9 ps against 320 ps at
``u_comp_b.ref_owed[0]_scan/SE``). Run d's sign-off found one clock pin over the slew limit,
``u_comp_a.rfc_need[0]_scan/CLK`` at 60.04 ps at TT: the farthest sink of release 1.1's compositor A leaf, 65 um
from its buffer, where the plain flop of release 1.1 had 58.8 ps, since the scan flop's clock pin is the larger
load. In run e each twin of a start flop starts a quarter of the way towards its leaf buffer (``rfc_need[0]``
13 um closer). In run e the first repair resizes cells and inserts 5 slew buffers, the second, on the second
route's extracted wires, inserts the setup buffers, and the three route rounds reroute 1,308, 119 and 341
nets.

The ECO's own figures are given in the following table, from the insert and repair reports and the sign-off
run of section 5.

=======================================  ==========  =============
Figure                                   Value       Target
=======================================  ==========  =============
Cells added (ECO reports)                438         686
Cells removed                            333         listed
Start cells moved                        0           0
Register setup at SS (flow, extracted)   +8.4 ps     met
core_clk hold at FF (flow, extracted)    +8.2 ps     met
=======================================  ==========  =============

3. Lanes and clocks
===================

Every clock and lane figure of ``make eco12-figures`` is within 1.3 ps of release 1.1 at SS and FF (the largest
change is the cfg_clk insertion maximum, 291.5 to 290.2 ps at SS; core_clk insertion 271.4 to 319.3 ps and
register skew 30.1 ps at SS), and every TX lane's setup and hold slack is unchanged to 0.1 ps
(``release_1_2/figures_compare_*.txt``). The lane table (``doc/lanes.rst``) has every lane within its budget,
with TX window slack of +0.3 ps at SS and +1.9 ps at FF as in release 1.1.

``make eco12-band`` compares the wiring of the final DEF with release 1.1's inside the lane band. One net has new
wiring there, ``eco12_net_175`` into ``u_tx_b.run_q`` (11.6 um, the last link into the enable flop, which sits in
the band); channel A's enable flop lies outside it. The check's first version counted every changed shape that
reaches into the band and also listed two ``tx_ca`` data nets whose wires had moved by 0.15 um at y = 73 um,
outside the band; it now counts only the parts in the band that no start shape of the net covers.

``make eco12-shift-links`` times shift-mode hold on the 49 new links (44 scan inputs of the new scan flops and
the 5 flops after each segment) on extracted wires: the worst is +15.0 ps, so no link needed a hold
buffer.

4. Checks
=========

The project's checks gave these results, run one after another on the layout of run e built in place at commit
6c06839. The same checks passed on the layout of run b; an earlier pass that ran while the stages were being
changed is not counted.

=================================  ======================================================================
Check                              Result
=================================  ======================================================================
``eco12-bench-release``            not finished: its bench build was still compiling after 40 minutes
                                   when this record was written. The same comparison made by hand on a
                                   build of the same sources with less C++ optimisation: ``writes`` fails
                                   on the release 1.1 RTL with 806 errors, the first ``channel A lane
                                   clocks stopped at T+2 with a word or its idle word due``
``eco12-band``, self-test          pass (one last link); with no pin allowed, the enable link fails
``eco12-shift-links``, self-test   49 links, worst +15.0 ps; with 300 ps of hold uncertainty every link
                                   fails (-281.5 ps)
``eco12-figures``, self-test       every figure within 1.3 ps of release 1.1; a lane moved by 3 ps fails
``eco12-lanes``                    every lane within its budget
``eco12-check-floorplan``          no miss beyond the 19 of the routed release 1.1 layout, with a chain
                                   spread of 22 allowed
``...-selftest``                   a new cell in a macro halo gives a new miss; the spread of 22 fails
                                   a bound of 21
``eco12-scan-sim``                 pass on all 16 chains, traced lengths equal to the ECO's chain report
                                   (23,205 scan flops; chains 0, 3, 6 and 7 gained 2, 19, 21 and 2)
``eco12-reset-x``                  pass
``eco12-views``                    pass
``eco12-views-sdc-check``          82 passed, 0 missed (``release_1_2/views_sdc_check.rpt``)
``eco12-equiv``, self-test         both steps EQUIVALENT; one gate changed in the layout netlist gives
                                   NOT-EQUIVALENT
=================================  ======================================================================

The bench patch (``eco/release_1_2/bench.patch``) makes the DRAM model take commands and write beats only at
rising edges of their lane's forwarded clock, checks the clocks after each RUN_X change against the drain
rule, and fails on any word that changes after its clock stopped outside a core reset. Its new parts open the
``writes`` run (``drain_sweep``: RUN cleared at each of the 37 offsets from a WR to its idle word at WL 4 and 15
with an ACT and a read in the pipeline, every write read back; ``drain_rerun``; ``drain_wl``: both run enables
cleared inside a write's WL window and TIMING_WL written in the next access, then 192 bursts that must drain)
and close the ``reset_all`` run (``drain_reset``: core reset and read-lane resets during a drain). The twelve
runs pass on the patched RTL; ``writes`` grew from 2,548 to 16,373 cycles and ``reset_all`` from 11,317 to
17,197. On release 1.1's RTL the lane check counts 348 words changing outside a core reset in ``writes``, which
shows that check failing on a bad input.

Sixteen mutants of the new logic, made by hand in a scratch copy and selected at run time in one build, were
each caught in ``writes``: each term of the enable dropped, each drain stage lost, stuck or fed from the wrong
stage, the write condition taken off the valid and the slot loads, the 1.1 delay line and the 1.1 enable, the
enable's reset lost, and its OR turned to AND. Release 1.1's two mutants that its record calls equivalent,
``refa_again`` without its ``rfc_room`` term and ``ref_lost`` reset to 0, were run through all twelve runs and
both survive. No output shows either: the first only keeps the state machine one more cycle in REFA, where the
RFC timer blocks every REFA, and the second is set again one cycle after the reset, before the configuration
port can answer a read. No test was written for them.

5. Sign-off
===========

Three whole sign-off runs of ``signoff/dmc_1_2.toml`` were made on the layout built in place, as the following
table gives.

====  ===========  =============================================================================================
Run   Layout       Result
====  ===========  =============================================================================================
b     26e918a      electrical failed (35 scan enable pins up to 415.9 ps against 320 ps of slew at SS); the run
                   was killed by the kernel for memory at 25 minutes, while other builds ran beside it
d     d632ff3      28 checks passed; clocks failed: 60.04 ps of slew at TT at ``u_comp_a.rfc_need[0]_scan/CLK``,
                   1 of 23,238 clock pins over the 60 ps limit (``release_1_2/signoff_run_d.txt``)
e     6c06839      with ``--record``, 70 minutes: 28 checks passed; clocks failed: 62.78 ps at
                   ``u_comp_a.rfc_need[1]_scan/CLK``, 3 pins over (``release_1_2/signoff_record.txt``); it wrote
                   the ``dmc_1_2`` rows of ``runs/signoff.csv``
====  ===========  =============================================================================================

Run e passed lock, placement, size, grid, structure, design, frozen, lvs, crossings, parasitics, electrical,
corners, slack, coverage (100% of lines and branches), equiv, macros, bench, rtl, power (174.25 mW at TT), routing,
ir (2.03% of drop), gatesim, drc (0 violations; 108,606 markers in the 17 rules that stock blocks break too),
mutants (100%), constrained, sdc, exceptions and goals (438 cells added against 686, 0 moved, 333 removed, 0
resized, 1,745 nets rerouted, 114,982 placed cells). Slack passed in both modes at SS, TT and FF, with the worst
setup +0.43 ps and hold +0.91 ps at TX lane pins as in release 1.1.

The clock slew miss is on release 1.1's leaf buffer ``eco_clkleaf_1`` (a BUFx16f), which drives the 19 refresh
registers of compositor A over 65 um. In release 1.1 its worst sink had 58.8 ps. Each register is now a scan
flop with a larger clock pin, and since its sinks are new cells the ECO routes the leaf net again. Starting the
scan flops a quarter of the way towards the buffer (run e) made the slew worse, not better, so the rerouted
net and not the distance sets it. Two attempts have missed; the miss stands in ``signoff/pending`` with the
best figure, 60.04 ps (run d). The next fix to try holds the leaf's release 1.1 wiring as a special net and
connects only the scan flops' clock pins to it, or splits the leaf between two buffers of the tree net, whose
insertion the figures check then judges.

Release 1.2 is therefore not signed off. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout was started
on commit d632ff3: it built releases 1.0, 1.1 and 1.2 to GDS in 17 minutes, with DEF and netlists
byte-identical to the in-place build, and was stopped in its checks once run d had failed, since its sign-off
would have failed the same way. No clean-checkout or ``--release`` run has been made of run e's layout.
