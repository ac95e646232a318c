=====================================
Run release_1_1: refresh debt ECO
=====================================

Release 1.1 adds the refresh debt of the DMC specification, section 4.7, as a functional ECO on the routed
database of release 1.0 (layout of commit c535dda). The runs below were made on one machine from commits
d822194 to efeb847, with ``make eco-final`` (``eco/eco.mk``) on the release build. Figures are from the
ECO's own reports, from ``make eco-figures`` (one corner a session, extracted parasitics) and from sign-off
runs of ``signoff/dmc_1_1.toml``: partial runs on runs g and h, and the whole run with ``--record`` on run h
(section 5).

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
h     g, new registers named as the database names its      every figure within 1.9 ps (cfg_clk insertion
      registers (``u_comp_a.ref_owed\[0\]$_SDFFE_PP0P_``)  maximum at SS, 289.6 to 291.5 ps)
====  ====================================================  ================================================

The cause in run b was coupling, not wiring: the cfg_clk net ``clknet_2_1`` kept its wires byte for byte
and still went from 20.91 to 25.24 fF of wire capacitance, because new nets (``eco_net_98``, 32.9 um,
``eco_net_174``, 22.9 um) were routed beside it on M6. In run g, the new cfg_clk registers had set the
maximum at 291.6 ps on a long leaf; drawing them towards their leaf buffer took that away.

3. Layout of run h
==================

Run g's parasitics were not complete: the new registers had been created under their netlist names with
bare brackets, where the release database holds every register with escaped ones, so a reader of the
written parasitics could not find them. 53 nets (``eco_clknet_*`` and ``eco_net_*`` on the new registers'
pins) had no parasitics at TT and FF, and the power and IR-drop runs stopped on ``net
u_comp_b.ref_owed\[1\]$_SDFFE_PP0P_ not found``. Run h (commit 7c2dd25) names them as the database does
and reads the insertion report by fields in the repair stage. Its layout is the one that every later
commit builds.

The whole sign-off run of section 5 gives the ECO's own figures, listed in the following table.

======================  =======  ========
Figure                  Value    Target
======================  =======  ========
cells_added             540      1,038
cells_removed           83       listed
cells_moved             0        0
cells_resized           0        --
nets_rerouted           1,178    --
placed_cells            114,877  --
cell_area_um2           17,048   --
======================  =======  ========

The insertion added 531 cells (479 cone gates, 40 registers, 3 clock leaf buffers and 9 slew buffers), and
the repair on extracted wires 9 hold buffers, and resized 6 new cells. The flow's report on extracted wires gives register
setup +10.7 ps at SS (``u_comp_b.act2_pending`` to ``u_bank_b.rcd_cnt[46]``; the compare into
``u_comp_b.rfc_room`` has +13.4 ps) against +24.7 ps in release 1.0, TX lane pins +0.3 ps at SS as in
release 1.0, cfg_clk setup +41.1 ps at SS, and hold at FF of +8.2 ps (core_clk) and +10.3 ps (cfg_clk).
Sign-off's slack check passed in both modes at SS, TT and FF, with the worst setup +0.43 ps and hold
+0.91 ps at TX lane pins as in release 1.0, and register setup +27.1 ps at SS (``u_comp_b.act2_pending``
to ``u_bank_b.act_cnt[129]``, whose start net gained the new cone's loads) against +44.3 ps.

4. Checks
=========

The project's checks on the ECO layout of run h gave these results (commits 7c2dd25 to 63038df).

============================  ======================================================================
Check                         Result
============================  ======================================================================
``make eco-figures``          pass at SS and FF, every figure within 1.9 ps of release 1.0
                              (``release_1_1/figures_compare_*.txt``)
``eco-figures-selftest``      pass: a lane hold slack moved by 3 ps fails the comparison
``make eco-lanes``            every lane within its budget
``eco-check-floorplan``       pass: no miss beyond the 19 that the routed release layout gives
``eco-scan-sim``              pass on all 16 chains (23,161 scan flops; the 40 new registers are not
                              on chains)
``eco-reset-x``               pass
``eco-views``                 pass
``eco-views-sdc-check``       82 passed, 0 missed (``release_1_1/views_sdc_check.rpt``)
``eco-equiv``                 both steps EQUIVALENT (exit 0): the patched RTL against the patched
                              copy's synthesized netlist with that synthesis's stages, then that
                              netlist against the layout netlist
``eco-equiv-selftest``        one XOR turned into XNOR in the layout netlist: NOT-EQUIVALENT (exit 1)
``make eco-bench``            the twelve runs, every one BENCH PASS on the patched RTL, with the
                              refresh parts in template, reset_core and crit_latency
``eco-bench-release``         ``template`` fails on the release RTL with 86 errors, the first in its
                              refresh_owed part (write to REFRESH got response 2; no extra REFA with
                              1 owed); ``release_1_1/bench_release_rtl.txt``
============================  ======================================================================

The project's equivalence check of run g, one run of the RTL against the layout netlist, had ended
INCONCLUSIVE (no relation between the registers), with the patched copy's stages and with release 1.0's
as hints: most of the layout is release 1.0's synthesis, which neither ladder of stages reaches. The check
now runs in the two steps above.

The bench had 16 runs, four of them new, where sign-off takes at most 12. A first attempt folded the four
into the template run, each started from a core reset, and failed in ``refresh_crit``: the streaming read
that the reset task offers waited in a frame with no streaming slot (traffic not drained after 4,000
cycles). The refresh parts now follow three of the twelve runs, each after a core reset whose two offered
accesses drain in a frame of one streaming and one critical slot, both run enables then cleared. The
template run takes 38,661 cycles, reset_core 10,797 and crit_latency 17,204 on the patched RTL.

Two mutants of the new logic cannot be caught by any bench, by reasoning on the patched compositor. Neither
was among the 50 mutants that the release run of section 5 drew (one of those was in the new logic, ``~run``
inverted in the debt's reset, caught by reset_core), and no run of the project's has tried them; they are
listed, not tested:

- ``refa_again`` without its ``rfc_room`` term: after a REFA with more than one refresh owed and no room,
  the state machine goes to REFA instead of done, and leaves it at the next cycle (``slot_refa`` set,
  ``rfc_room`` clear). No REFA can issue in that cycle, because the bank timers block every REFA for
  ``TIMING_RFC`` cycles after one.
- ``ref_lost`` reset to 0 instead of 1: the core reset also clears CTRL, so the cleared run enable sets the
  bit in the first cycle after the reset, before any REFRESH read can reach it.

5. Sign-off
===========

``signoff run signoff/dmc_1_1.toml -j 6 --record`` on run h, built in place at commit 63038df, took 64
minutes and passed 26 checks (``release_1_1/signoff_record.txt``): lock, placement, size, grid, structure,
design, frozen, lvs, equiv, electrical, slack, corners, coverage (100% of 1,029 lines and 416 branches),
crossings, macros, rtl, bench, gatesim, routing, drc, mutants (100%), exceptions, constrained, clocks, sdc
and goals. It wrote the 23 figures of ``dmc_1_1`` to ``runs/signoff.csv``. Its three failures were the
rows of ``signoff/pending`` for parasitics, power and ir, which no longer failed (parasitics complete, power
174.2 mW at TT, IR drop 1.99% on VDD and 2.03% on VSS); the rows were removed, so the verdict was SIGNOFF
FAIL on stale rows alone, and the list is empty since commit d50d859.

``make signoff CPUS=0-13 SIGNOFF_ARGS=--release`` then ran from a clean checkout of commit efeb847 (the
record, the empty pending list and the release 1.1 documents in place) with ``build/`` empty. It built
release 1.0's layout and the ECO to GDS, ran the project checks of section 4 with their self-tests (all but
``make eco-bench``, whose twelve runs the sign-off's bench check runs on the patched RTL), and ended
SIGNOFF PASS with the release bars: 30 checks passed, nothing pending, nothing failed, record within 2% of
the figures above (25 items); antenna, rebuilt, levels and faults N/A. It took 2 hours 10 minutes, 1 hour 17
minutes of it in the sign-off command (``release_1_1/make_signoff_release.txt``). Its final DEF, final
netlist and synthesized netlists, release 1.0's and the patched copy's, are byte-identical to those of the
record run's build.

A CI run (``.ci/run`` with an empty ``HOME``) from a clean checkout of commit 11ba64b, which adds ``make
eco-final`` and sign-off's frozen check of the ECO configuration to CI, passed its 13 steps in 37 minutes
beside the run above; its ECO DEF and synthesized netlists are byte-identical to the same files.
