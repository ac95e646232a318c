=====================================
Run release_1_1: refresh debt ECO
=====================================

Release 1.1 adds the refresh debt of the DMC specification, section 4.7, as a functional ECO on the routed
database of release 1.0 (layout of commit c535dda). The runs below were made on one machine from commits
d822194 to f827cae, with ``make eco-final`` (``eco/eco.mk``) on the release build. Figures are from the
ECO's own reports, from ``make eco-figures`` (one corner a session, extracted parasitics) and from partial
sign-off runs of ``signoff/dmc_1_1.toml``. No whole sign-off run of the ECO configuration has ended yet.

1. Patch and cones
==================

The RTL patch (``eco/rtl.patch``) changes the compositor, the frame sequencer's remaining-cycle output and
the configuration port. ``eco/registers.txt`` names the changed registers. Synthesis of the patched copy
with the release script gives 96,902 cells, and ``flow/eco_cones.py`` takes the fan-in cones of the changed
registers from it, as the following table gives.

========================  ======
Item                      Count
========================  ======
Changed registers         58
New registers             40
Cone cells (gates)        479
Patch's cone, in all      519
Boundary nets             211
========================  ======

The first synthesis compared ``slot_left`` with ``TIMING_RFC + 2`` in one ``core_clk`` cycle, from a
``cfg_clk`` register. On the routed ECO that path missed setup by 198 ps at SS (``u_cfg.timing[19]`` to
``u_comp_a.rfc_room``, a 17-bit add and compare in x1 cells). The sum is now registered (``rfc_need``),
which added 20 registers. A first timing repair on placement wires was taken back by the repair itself
(RSZ-9930, it cost hold slack), so the cones are repaired on extracted wires after the first route.

2. Clock and lane figures
=========================

The ECO's targets hold the core_clk insertion and skew, the cfg_clk insertion and every lane figure to
2 ps of release 1.0. Each run below decided the next.

====  ====================================================  ================================================
Run   Change                                                Result (largest change against release 1.0)
====  ====================================================  ================================================
a     new registers on the leaves of their siblings         core_clk register skew +18.4 ps, cfg_clk
                                                            insertion +15.2 ps at SS; leaf 137 from 47 to
                                                            66 sinks and 38 to 119 um of wire
b     own leaf buffers on the siblings' tree nets           core_clk within 2 ps; cfg_clk insertion +6.2 ps
c     b, with the changed nets kept to M2 to M5             setup -255.8 ps, every core_clk figure +2.5 ps;
                                                            dropped
d     b, with blockages on the track beside each clock      546 router violations against the blockages
      wire (M4 to M7)                                       (corner spacing, end of line)
e     d, blockages off via pads and line ends               cfg_clk insertion +2.7 ps
f     e, blockages cut only by metal within one spacing     every figure within 2 ps, cfg_clk +1.8 ps
g     f, new registers placed halfway to their leaf         every figure within 0.7 ps (cfg_clk insertion
                                                            minimum at SS)
====  ====================================================  ================================================

The cause in run b was coupling, not wiring: the cfg_clk net ``clknet_2_1`` kept its wires byte for byte
and still went from 20.91 to 25.24 fF of wire capacitance, because new nets (``eco_net_98``, 32.9 um,
``eco_net_174``, 22.9 um) were routed beside it on M6. In run g, the new cfg_clk registers had set the
maximum at 291.6 ps on a long leaf; drawing them towards their leaf buffer took that away.

3. Layout of run g
==================

The sign-off frozen check of run g gives the ECO's own figures, listed in the following table.

======================  =======  ========
Figure                  Value    Target
======================  =======  ========
cells_added             541      1,038
cells_removed           83       listed
cells_moved             0        0
cells_resized           0        --
nets_rerouted           1,055    --
======================  =======  ========

The flow's report on extracted wires gives core_clk setup +2.6 ps at SS (``u_seq_b.remaining[2]`` to
``u_comp_b.rfc_room``) against +24.7 ps in release 1.0, cfg_clk +22.5 ps, and hold at FF of +8.2 ps
(core_clk) and +10.3 ps (cfg_clk). Sign-off's slack check passed in both modes at SS, TT and FF, with the
worst setup +0.43 ps and hold +0.91 ps at TX lane pins as in release 1.0, and register setup +27.7 ps at SS
(``u_comp_b.act2_pending`` to ``u_bank_b.act_cnt[129]``, whose start net gained the new cone's loads)
against +44.3 ps.

4. Checks
=========

The project's checks on the ECO layout gave these results.

============================  ======================================================================
Check                         Result
============================  ======================================================================
``make eco-figures``          pass at SS and FF, every figure within 0.7 ps of release 1.0
``eco-figures-selftest``      pass: a lane hold slack moved by 3 ps fails the comparison
``make eco-lanes``            every lane within its budget
``eco-check-floorplan``       pass: no miss beyond the 19 that the routed release layout gives
``eco-scan-sim``              pass on all 16 chains (23,161 scan flops; the 40 new registers are not
                              on chains)
``eco-reset-x``               pass
``eco-views``                 pass
``eco-views-sdc-check``       82 passed, 0 missed
``eco-equiv``                 INCONCLUSIVE: no relation between the registers was found, with the
                              patched copy's synthesis stages and with release 1.0's as hints
``make eco-bench``            16 runs, every one BENCH PASS on the patched RTL
``eco-bench-release``         ``refresh_owed`` fails on the release RTL (write to REFRESH got response
                              2; no extra REFA with 1 owed)
============================  ======================================================================

Partial sign-off runs of ``signoff/dmc_1_1.toml`` on run g passed lock, size, placement, macros, grid,
structure, crossings, frozen, equiv (the ECO netlist against the patched copy's synthesis), lvs,
routing, drc, electrical, slack, corners, rtl, clocks, sdc, constrained and exceptions. These failed:

- design: ``bench/runs: 16 runs (at most 12)``. Folding the four refresh runs into the template run, each
  from a core reset, failed in ``refresh_crit`` (traffic not drained after 4,000 cycles, a streaming read
  left with 0 of 2 bursts), so the 16-run bench stays in.
- parasitics: 53 of 118,623 loaded nets without parasitics at TT and FF, all new ECO nets
  (``eco_clknet_0`` to ``2``, ``eco_net_*``), while routing passes.
- power and ir: ``the parasitics do not fit the layout (net u_comp_b.ref_owed\[1\]$_SDFFE_PP0P_ not found)``.

These stand in ``signoff/pending``. bench, coverage, mutants, gatesim and goals have not run in a sign-off
of the ECO configuration, and no record of it is in ``runs/signoff.csv``.
