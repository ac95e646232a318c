=====================================================
Run release_1_3: window insertion and a new layout
=====================================================

Release 1.3 mends the scheduling window's insertion (DMC specification, section 4.1) and times ``axi_phase``
against ``core_clk``. Both change the laid-out block, so the release is a new layout of the whole RTL rather than
a third ECO: the RTL and bench patches of releases 1.1 and 1.2 were applied to ``rtl/``, ``model/`` and ``tb/``
(commit 362abe7), and ``make final`` builds the block from them with the release flow, unchanged. The runs below
were made on one machine with ``CPUS=0-7``.

1. Window insertion
===================

The window inserted a critical descriptor whenever one waited and an entry was free, and no streaming one while
a critical one waited. Only streaming entries had a limit (``WINDOW_ENTRIES - 4``). A critical entry that is not
carried over cannot issue in a streaming slot, so under a critical backlog the window stayed full of critical
entries through every streaming slot and a streaming read never got an entry. Reads of a channel whose
read-lane reset the core sees cannot issue either, and they were still inserted: critical ones took every
entry, streaming ones the whole streaming share, and the writes behind them waited until the reset ended.

Commit ab2e3ca gives both classes the ``WINDOW_ENTRIES - 4`` limit, the reads of one class
``WINDOW_ENTRIES - 5`` and all reads ``WINDOW_ENTRIES - 2``, and inserts a critical descriptor first only when
it can be inserted. No read is inserted while the core sees the channel's read-lane reset. A write head may
pass an older read head of its class that cannot be inserted when no read of the class waits in the queue for
its bank; the window counts the reads of each class and bank between push and pop for that. Synthesis gives
100,849 cells, against 96,766 for the RTL of commit 362abe7, most of the difference in the 64 per-bank
counters.

The twelve bench runs of the sign-off pass on the new RTL with every bench figure unchanged (``signoff run
--only design,bench`` on commit ab2e3ca's sources: critical read latency 5 cycles, streaming column gap 2
cycles over 3,200 column commands, 5,562 workload cycles).

2. axi_phase
============

``axi_phase`` was one of the ``axi_*`` outputs, with 830 ps of output delay against ``cfg_clk``. The master
samples it on every ``core_clk`` edge, so a change launched at a ``cfg_clk`` edge must reach it by the next core
edge. Commit 248a711 gives it 375 ps against the mean ``core_clk`` arrival, as for the fabric ports; the other
AXI4-Lite outputs keep 830 ps against ``cfg_clk``.

3. Layout
=========

The release flow ran unchanged on the patched RTL, first at commit 362abe7 before the window change as a trial,
then at commit ab2e3ca. Every stage ran to GDS with no router violation, and global routing left no edge short
of tracks. The flow's figures are given in the following table (SS setup, FF hold, from the routed report; TX
is the worst lane window slack at SS).

=========  ========  ==========  =========  ==========  ====================================================
Commit     Cells     WNS (ps)    Hold (ps)  TX (ps)     Notes
=========  ========  ==========  =========  ==========  ====================================================
362abe7    96,766    +20.7       +3.0       +1.0        synthesized cells; TX from the lane ECO's report
ab2e3ca    100,849   +13.9       +8.6       +0.6        synthesized cells; 119,568 standard cells routed
e4ee210    100,849   +13.9       +8.6       +0.6        as ab2e3ca, with 2 hold cells on ``scan_in[0]``
=========  ========  ==========  =========  ==========  ====================================================

Synthesis of ab2e3ca gives 100,849 cells with 7.3% SLVT, the floorplan swaps 23,853 flops for scan flops, and
placement stitches 19,449 core flops and 2,202 of each read lane into 16 chains. The lane ECO needed one round
(299 pin cells resized, SS window slacks +0.6 to +4.0 ps). ``make figures`` passes all 17 figures: core_clk
insertion 265.8 to 308.4 ps and register skew 30.5 ps at SS, lane clock spread 14.5 ps over all lanes, RX capture
spread 11.7 and 19.0 ps (limit 20) with 81.5 and 84.0 ps of insertion, 63.0% utilization and 5.5% SLVT.

The first whole sign-off run (section 5) failed slack in the shift mode at one pin only, the head of chain 0
behind ``scan_in[0]``:

.. code-block:: text

   fail hold/shift/SS: -0.006579 ns (at least 0), scan_in[0] to u_rx_a.rx_burst_data[145]$_DFFE_PP_/SI
   fail hold/shift/FF: -0.012863 ns (at least 0), scan_in[0] to u_rx_a.rx_burst_data[145]$_DFFE_PP_/SI

The tree step pads the paths from the scan inputs to 15 ps of hold on placement wires. On the routed wires the
flow read -2.2 ps at FF for this path, and sign-off about 10 ps less. Commit a4ad831 adds ``flow/scan_hold.tcl``
to the end of the ECO stage: with the shift constraints and extracted wires it pads the paths from the scan
inputs alone to 20 ps, with every other cell locked, and routes only the new nets. On this layout it added 2
cells and routed 4 nets with no router violation, and ``scan_in[0]`` went from -2.2 to +43.0 ps at FF in the
flow's timing; the other scan inputs kept +37.0 ps or more. Nothing else in the layout moved: ``make figures``
gives the same figures with 2 more cells.

4. Project checks
=================

The project's checks ran on the layout of commit e4ee210, each with its self-test where it has one, as the
following table gives. They were run one after another beside the sign-off run of section 5.

==============================  ======  ================================================================
Check                           Result  Figure
==============================  ======  ================================================================
figures, figures-selftest       pass    17 figures passed; the bad layout fails
check-floorplan, -selftest      pass    floorplan and scan targets met; each bad case fails on its miss
equiv, equiv-selftest           pass    EQUIVALENT; the changed gate gives NOT-EQUIVALENT
views                           pass    LEF, Liberty and SPEF at SS and FF, netlist, four SDCs
views-sdc-check, -selftest      pass    82 passed, 0 missed; the bad SDC fails
reset-x, reset-x-selftest       pass    no unknown control output; the mutant fails on axi_awready
scan-sim, scan-sim-selftest     pass    16 chains (1,389 to 1,390 core flops, 2,202 a read lane); swapped inputs fail
bench-lane-selftest             pass    the transmitter copy fails only on the command lane edges
bench-refresh-selftest          pass    the bank state copy fails only on PREA after REFA
lanes                           pass    every lane within its budget (``doc/lanes.rst``)
==============================  ======  ================================================================

Two bench builds of the self-tests had been started at -Os and were stopped after 25 minutes in the compiler:
the bench's main process is one coroutine, which Verilator writes as one file of 24.7 MB of C++. The bench
builds now compile that file without optimisation and the rest as before (``tb/tb.mk``), and take 4 to 7
minutes.

5. Bench parts of the window
============================

The four parts below were written from the DMC interface document (sections 4.4 and 6) and the DMC
specification (section 4.6), with the inputs of the failing cases, and added to two of the twelve runs
(commit 447bc10). ``make bench-window32`` repeats both runs with the block at 32 window entries.

================  ============  ==================================================================================
Part              Run           Check
================  ============  ==================================================================================
window_stream     crit_latency  a streaming read accepted at cycle 200 behind a critical backlog issues its RD
                                before the end of the next streaming slot, and every critical slot carries an RDA
window_rx_crit    reset_rx      writes of channel B issue during its read-lane reset with ``WINDOW_ENTRIES``
                                critical reads of B waiting
window_rx_stream  reset_rx      writes to banks 8 to 15 of B issue behind ``WINDOW_ENTRIES - 4`` streaming reads
window_rx_both    reset_rx      ten 16-burst writes to B and then ten to A all issue within 2,000 cycles
================  ============  ==================================================================================

On the RTL of commit 362abe7 each part fails, at 12 and at 32 entries, with only its own errors, as the
following lines at 12 entries give (32 entries alike, 105 bursts in ``window_rx_crit``).

.. code-block:: text

   BENCH FAIL cycle 19086: window_stream: streaming read to bank 6 accepted at cycle 200 has no RD by the end of the next streaming slot, cycle 994
   BENCH FAIL cycle 11342: window_rx_crit: channel B issued 0 of 77 write bursts in the first 2000 cycles of the read-lane reset of B
   BENCH FAIL cycle 15819: window_rx_stream: channel B issued 0 of 40 write bursts in the first 2000 cycles of the read-lane reset of B
   BENCH FAIL cycle 19084: window_rx_both: channel B issued 0 of 160 write bursts in the first 2000 cycles of the read-lane reset of B
   BENCH FAIL cycle 19084: window_rx_both: channel A issued 0 of 160 write bursts in the first 2000 cycles of the read-lane reset of B

On the RTL of commit ab2e3ca all twelve runs pass (``make bench``), and so do both runs at 32 entries (``make
bench-window32``). The streaming read issues its RD at cycle 214, in the streaming slot it was accepted in,
at both sizes; in ``window_rx_crit`` all 54 (12 entries) and 105 (32 entries) write bursts of B issue within
the 2,000 cycles, and the reads that waited complete after the reset.

Weaknesses of these parts: each draws one set of timing values (the seed is fixed, so both sizes of
``window_stream`` share them); the streaming read's bank and the write rows are chosen by the bench; an RD in
the slot of acceptance also passes ``window_stream``; the 2,000-cycle bound of ``window_rx_both`` is close to
its worst case (about 1,980 cycles) at the top of the ranges; and the reads after the reset are checked
through the reference model and the drain check, not one by one.

6. Sign-off
===========

Two whole sign-off runs of ``signoff/dmc.toml`` were made on the layout built in place, with ``-j 6`` on eight
cores, beside the bench builds of section 5.

====  ===========  =============================================================================================
Run   Layout       Result
====  ===========  =============================================================================================
a     ab2e3ca      with ``--record``; slack failed in shift at ``scan_in[0]`` (section 3), 20 further checks
                   passed; stopped in the clock audit once the fix was ready (``release_1_3/signoff_run_a.txt``)
b     e4ee210      with ``--record``, 2 hours 37 minutes: **SIGNOFF PASS**, 28 checks passed, nothing pending,
                   nothing failed; it wrote the ``dmc`` rows of ``runs/signoff.csv``
                   (``release_1_3/signoff_record.txt``)
====  ===========  =============================================================================================

Run a's mutant check passed with one survivor in the window (``cr_rd_none[cr_wr_head.bank]`` stuck at 1 in
channel A's critical class); the ``window_rx_order`` part of section 5 was written for it and fails on it.
Run b's bench check ran the bench of commit e4ee210, before the window parts were merged. The merged bench
then passed sign-off's design and bench checks on their own (``signoff run --only design,bench`` at commit
447bc10, ``release_1_3/signoff_bench_window.txt``), with every bench figure of run a but the workload run's
cycle count (5,516 against 5,562). At commit 1afdcf0, with ``window_rx_order``, ``signoff run --only
design,bench,mutants`` passed all three, and the mutant check left no survivor.

Run b's figures: slack passes in func and shift at SS, TT and FF, with the worst setup +0.77 ps and hold +1.12 ps
at TX lane pins (``tx_b_wd0_dq``) and +22.1 ps setup and +8.1 ps hold on register paths; clock slew 58.2 ps at
TT at ``u_comp_b.clear_seen`` (limit 60), none over; IR drop 2.01% on VDD and 2.05% on VSS; 175.1 mW at TT
(estimates, SRAMs at 3 mW each); coverage 100% of 1,063 lines and 418 branches; 100,849 synthesized cells; shift
hold passes at every corner, the paths from ``scan_in[0]`` no longer among the worst. The run took 2 hours 37
minutes because the bench builds of section 5 ran beside it; its clock audit alone took about two hours.

No clean-checkout ``make signoff`` and no ``--release`` run of this layout was made.
