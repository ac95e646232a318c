===================================================
release_1_0: clean-checkout build and release run
===================================================

The layout of release 1.0, built by ``make signoff`` from a clean checkout of commit c535dda with ``build/``
empty, and the whole sign-off run on it.

Change since closure_12
=======================

Commit 14b9938 gives each SRAM macro's clock pin a leaf of its own on the register tree, driven by a BUFx16f.
On the layout of d8c5093 two macros 50 um apart had been moved onto one BUFx8 leaf sized for four flops, and
the other sinks of that leaf saw 82.9 ps of slew at TT against 60 ps (``closure_12.rst``). Commit c535dda
removes the two pending rows that covered that miss and lets ``make signoff`` pass options to the sign-off
command. Neither commit changes the RTL, the constraints or the floorplan.

Build and project checks
========================

``make signoff CPUS=0-7 SIGNOFF_ARGS="--release --record"`` ran from a clean checkout of commit c535dda with
``build/`` an empty folder, in 31 minutes (excerpt in ``release_1_0/make_signoff.txt``). It rebuilt the
layout from the RTL to GDS and ran every project check of the target; all passed:

* ``make final``: synthesis 96,917 cells; router 0 violations after detailed routing, after the routed repair
  and after the lane ECO (three rounds, SS window slacks +0.3 ps to +4.4 ps); the flow's routed report gives
  core_clk +24.7 ps setup at SS and +8.2 ps hold at FF.
* ``make figures``: 17 of 17 at SS and at FF (``release_1_0/figures_slow.rpt``, ``figures_fast.rpt``):
  core_clk insertion 271.4 ps to 318.4 ps and register skew 29.3 ps at SS; TX worst window +0.3 ps at SS
  (``b_wd1``), lane spread 20.5 ps; rx capture spread 9.7 and 15.4 ps, insertion 75.2 and 81.1 ps; 114,420
  standard cells, 61.8% utilization, SLVT 6.9%.
* ``check-floorplan``, ``scan-sim`` (23,161 scan flops on 16 chains), ``reset-x``, ``views`` (four SDC files,
  two models, two SPEF files, LEF and netlist), ``views-sdc-check`` (82 of 82, ``release_1_0/views_sdc_check.rpt``)
  and ``equiv`` (EQUIVALENT), with each self-test failing its bad input as it should.

The figures equal those of the layout built earlier from commit 14b9938 (``closure_12.rst``), as the flow runs
at a fixed thread count.

The sign-off step of that target stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``: the command takes ``--record`` only without ``--release``. The Makefile
now says so (commit a26c9a8). The sign-off command was then run on its own on the same build, as below.

On the same build, ``make lanes`` wrote ``doc/lanes.rst`` (every lane within its budget) and ``make hold-report``
wrote ``release_1_0/hold_classes.rpt``. Neither is part of the ``make signoff`` target.

Hold buffers
============

The layout has 7,993 hold buffers (7.0% of the standard cells), against 9,201 on the layout of d8c5093:

* SRAM inputs 4,332 (5,044 before). With a leaf of its own, the latest SRAM clock pin arrives at 318.4 ps at
  SS against 345.2 ps before, so the macros' hold checks need less delay on their inputs.
* scan links 2,862 (3,118 before), rx capture and FIFO write side 241 (480 before), input ports 554 (554),
  functional 4 (5).

The two fixes recorded in ``closure_12.rst`` stand: chains ordered by clock leaf after the tree would save about
2,644 scan buffers, and macro clock pins one level up about 3,100 SRAM input buffers. Both change the layout that
the release run judged, and are left for area recovery after release.

Sign-off
========

The sign-off command was run on that build (``signoff run signoff/dmc.toml -j 4 --release``, 1 hour 25 minutes
with ``patience = 3``; output in ``release_1_0/signoff.txt``). With the release bars applied, and the pending
list empty, it ended **SIGNOFF PASS**: 29 checks passed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge.

* clocks: 19 of 19, worst clock-pin slew at TT 58.6 ps against 60 ps (``u_q_b_st_wr.rd_addr[1]``), none over;
  port-register skew of core_clk 15.6 ps at SS against 41.7 ps.
* slack: 48 of 48 in func and shift at SS, TT and FF. Worst setup +0.4 ps at a TX lane pin (``tx_b_wd1_dq[52]``
  at SS), +44.3 ps on register paths; worst hold +0.9 ps at a TX lane pin, +7.3 ps on register paths (a scan link
  at FF).
* power 174.1 mW; ir VDD 1.99%, VSS 2.03% (both estimates, with the SRAMs at 3 mW each).
* coverage 100% of lines, 99.8% of branches; bench 18 of 18; gatesim 24 of 24 (twelve tests on the synthesized and
  the final netlist); mutants 2 of 2; rtl 6 of 6 with no register listed; equiv, lvs (metal and vias traced to the
  cells' pins; the kit has no LVS deck), drc (the deck ran 258 rules on 118 of the die's 589 windows; 107,666
  markers in 17 rules that stock blocks break too are not judged), crossings (shift mode not searched), routing,
  grid, macros, parasitics, electrical, corners, placement, structure, design, size, lock, exceptions, constrained
  and sdc pass.
* goals 5 of 5 (streaming column gap 2 cycles over 3,200 commands, critical read latency 5 cycles, die area
  57,092 um2); record 25 of 25: every figure within 2% of ``signoff.csv``, which held the figures of the whole
  run on the layout of d8c5093 (cell area 17,004 against 17,115 um2, wire length 987,821 against 991,899 um,
  power 174.07 against 174.11 mW).

The release run compared its figures with ``signoff.csv`` as it then stood, from the run on the layout of
d8c5093, and found every one within 2%.

Make signoff from a clean checkout of the documented commit
===========================================================

``make signoff CPUS=0-7 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit e6961bc (c535dda with the
lane table, integration notes and picture of this build and a Makefile comment), with ``build/`` an empty folder,
in 1 hour 49 minutes, and exited 0 (excerpt in ``release_1_0/make_signoff_record.txt``). Its layout equals that
of c535dda: the DEF and the synthesized netlist are byte-identical, the GDS differs only in the date fields of
its library and structure records (1,764 bytes), the reports of ``make figures`` and ``make views-sdc-check``
are identical but for the path of the database, and every project check passed again.

Its sign-off step, ``signoff run signoff/dmc.toml -j 4 --record``, ended **SIGNOFF PASS**: the same 28 checks
passed as in the release run, record was N/A (it wrote the figures and compared none), and every figure equalled
the release run's but the bench's simulation time. It wrote ``signoff.csv``: against the run on d8c5093, cell
area 17,003.8 um2 (17,115.1), wire length 987,821 um (991,899), power 174.068 mW (174.107), setup slack
+0.433 ps (+0.721) and hold slack +0.905 ps (+1.03); the other 18 figures are unchanged.
