==============================================================
Run release_1_4: writes during a read-lane reset, new layout
==============================================================

Release 1.4 lets the writes of a channel that depend on no waiting read be inserted and issued during the
channel's read-lane reset, in every case in which release 1.3 still held them, and mends an ordering fault of
the window's head choice that the new bench parts found. Both change the laid-out block, so the release is a new
layout of the whole RTL, built by ``make final`` with the release flow unchanged. The runs below were made on
one machine with ``CPUS=0-7`` unless stated.

1. Writes behind waiting reads
==============================

Release 1.3 let a write head pass a read head of its class that could not be inserted only when no read of the
class waited in the queue for the write's bank. The ordering rule (DMC interface document, section 4.1) is by
bank and row, so a write to another row of that bank waited for the whole reset, and every later write of its
class waited behind it in the queue. Once the channel's 128 buffer slots were taken by such writes, the next
write descriptor waited at its slice and the other channel's writes waited behind it (section 4.2).

Reads that were already in the window when the reset began held their bank in two ways. A read that cannot
issue still took row commands, so its row hit held the bank in ``hit_st`` and no PRE for another row was
allowed; with the read left out of that mask alone, the older read won the oldest-ready row select again, and
PRE and ACT of the bank alternated for the whole reset. A critical read carried over into the streaming slot
kept its bank out of the eligible set until it retired, which it cannot do during the reset, so every write to
that bank held a streaming entry until the class limit stopped all streaming writes.

Commit 1a64989 mends the three causes.

* A write head passes a blocked read head when the per-bank count shows no waiting read of its class for its
  bank, as before, or when a search of the read queue finds no older read of its bank and row. Each read queue
  compares its head, prefetch and push registers every cycle and reads its macro in the odd cycles that the
  head does not need, from the oldest entry until the first entry younger than the write (DMC specification,
  section 4.1). A write that finds such a read stays at its queue head, as the rule requires.
* While the core sees the channel's read-lane reset, read entries take no row command, hold no PRE back and do
  not count as waiting for another row (section 4.3).
* A carried read does not keep its bank from other entries during the reset (section 4.5 and interface
  document, section 6).

The search was checked on its own before the bench parts were ready, by a short testbench of one 128-entry
queue with random pushes and pops and 3,000 searches against a list of the queue's entries (no mismatch). It is
not part of the project.

The bench part ``window_rx_queued_depend`` (section 2) then failed on commit 1a64989 after the reset, not during
it: the first two reads left the queue back to back, the read head register was empty for one cycle while a
macro read refilled it, and the window took the write head as the older one and inserted it ahead of reads of
its own bank and row still in the macro. The fault does not need a reset, and a read could pass an older write
in the same way. Commit 0939959 has each queue report that it holds entries, and takes neither head of a class
while one of the two queues is refilling its head (DMC specification, section 4.1).

Synthesis gives 103,092 cells, against 100,849 for release 1.3 (102,882 at commit 1a64989). The bench figures
of the twelve runs are unchanged: critical read latency 5 cycles, streaming column gap 2 cycles over 3,200
column commands, write column gap 2 cycles, 5,520 workload cycles (5,562 recorded for release 1.3).

2. Bench parts
==============

The seven parts below were added to the reset_rx run (commits f0db540 and 46906bf), written from the interface
document (sections 4.1, 4.4 and 6) and the DMC specification (section 9) with the inputs of the failing cases.
``make bench-window32`` runs them again at 32 window entries. Each draws small timing values and holds the
read-lane reset of B for at least 3,100 cycles.

=========================  ========  ==================================================================================
Part                       Bound     Check
=========================  ========  ==================================================================================
window_rx_queued           2,000     a streaming read of B waits in its queue, and writes to another row of its bank
                                     and to banks 8 to 15 issue
window_rx_queued_mix       3,000     16 reads and 16 writes of B on random banks, then 8 writes of A, all writes issue
window_rx_queued_crit      3,600     as window_rx_queued on the critical port
window_rx_inserted         2,000     a streaming read inserted in the critical slot, a write to another row of its
                                     bank issues in the following streaming slot
window_rx_inserted_many    2,000     ``WINDOW_ENTRIES - 5`` such reads, ten writes on random banks issue
window_rx_carried          2,500     a critical read carried over on a bank outside the critical slot's mask, the
                                     writes to banks 8 to 15 issue and the writes to its bank complete after the reset
window_rx_queued_depend    2,000     eight reads of B wait, a write to another bank issues, a write to the bank and
                                     row of the sixth read waits for it and so does the write behind it
=========================  ========  ==================================================================================

On the RTL of release 1.3 each of the first six parts fails at 12 and at 32 entries, in each of eight runs
with different simulator seeds at each size; the lines of the first run are in
``release_1_4/bench_before.txt``, for example:

.. code-block:: text

   BENCH FAIL cycle 25880: window_rx_queued: channel B issued 0 of 36 write bursts within 2000 cycles of their offer, in the read-lane reset of B
   BENCH FAIL cycle 31434: window_rx_queued_mix: channel A issued 0 of 101 write bursts within 3000 cycles of their offer, in the read-lane reset of B
   BENCH FAIL cycle 60833: window_rx_carried: channel B issued 14 of 24 write bursts within 2500 cycles of their offer, in the read-lane reset of B

``window_rx_queued_depend`` was shown to fail on a copy of commit 1a64989 whose search ignores the macro's
entries (the write to the read's row issued at cycle 60, in the reset), and on commit 1a64989 itself as section
1 gives. On commit 0939959 all twelve runs pass (``make bench``) and both runs at 32 entries pass (``make
bench-window32``), and reset_rx also passes with six other simulator seeds at each size. The reset_rx run is
now 65,201 cycles at 12 entries.

Weaknesses of these parts: each draws one set of timing values at the fixed seed; ``window_rx_queued_mix`` has
2,990 usable cycles against a worst case of 2,496 at the top of the ranges; whether a read of
``window_rx_inserted`` and ``window_rx_carried`` entered the window is not checked, only that it was accepted
before the reset; in ``window_rx_queued_depend`` the sixth read is in the queue's macro only by the offer
pattern, which the part does not check; and that part checks the write behind the dependent write only against
the end of the reset.

3. Layout
=========

The release flow ran unchanged, first on commit 1a64989 as a trial and then on commit 0939959. Every stage ran
to GDS with no router violation, and global routing left 49 edges over their adjusted capacity, each with free
tracks. The flow's figures are given in the following table (SS setup and FF hold from the routed report, TX the
worst lane window slack at SS from ``make figures``, cells the standard cells that ``make figures`` counts).

=========  ========  ==========  =========  ==========  ==========  ==================================================
Commit     Cells     WNS (ps)    Hold (ps)  TX (ps)     Std cells   Notes
=========  ========  ==========  =========  ==========  ==========  ==================================================
e4ee210    100,849   +13.9       +8.6       +0.6        119,570     release 1.3, for comparison
1a64989    102,882   +13.1       +9.1       +0.6        120,662     trial; checks stopped at the head refill fix
0939959    103,092   +26.8       +7.6       +0.6        120,350     release 1.4
=========  ========  ==========  =========  ==========  ==========  ==================================================

On commit 0939959 synthesis gives 103,092 cells with 9.1% SLVT, the floorplan swaps 24,217 flops for scan flops
(20 synchronizer flops kept), and placement stitches 19,813 core flops and 2,202 of each read lane into 16
chains. The lane ECO needed three rounds (321, 134 and 83 pin cells resized), ending with SS window slacks of
+0.6 to +4.1 ps, and the scan input hold stage added 4 cells and routed 8 nets. ``make figures`` passes all 17
figures: core_clk insertion 283.0 to 319.7 ps and register skew 19.2 ps at SS, lane clock spread 15.4 ps over all
lanes, RX capture spread 11.0 and 14.2 ps with 77.5 and 77.3 ps of insertion, 63.4% utilization and 7.3% SLVT.
The lane clocks leave the block 359.9 to 375.2 ps after ``core_clk`` at SS, about 20 ps later than in release 1.3,
with the whole core tree (283.0 ps against 265.8 ps at its earliest sink).

The final DEF and both netlists that a clean checkout built (section 4) are byte-identical to
those built in place, so the figures of both builds are one set.

4. Project checks
=================

A clean checkout of commit 0939959 with ``build/`` an empty folder ran ``make final`` and then each project
check of ``make signoff`` with its self-test, one after another on ``CPUS=8-14``, from 18:40 to 19:56
(``release_1_4/project_checks.txt``). The results are given in the following table. The same checks had passed on
the layout built in place where they ran there (figures, lanes, floorplan, scan shift simulation, views).

==============================  ======  ================================================================
Check                           Result  Figure
==============================  ======  ================================================================
make final                      pass    10 minutes; 0 router violations in every routed stage
bench-window32                  pass    crit_latency and reset_rx at 32 window entries
bench-lane-selftest             pass    the transmitter copy fails only on the command lane edges
bench-refresh-selftest          pass    the bank state copy fails only on PREA after REFA
figures, figures-selftest       pass    17 figures passed; the bad layout fails
lanes                           pass    every lane within its budget (``doc/lanes.rst``)
check-floorplan, -selftest      pass    floorplan and scan targets met; each bad case fails on its miss
scan-sim, scan-sim-selftest     pass    16 chains (1,415 to 1,416 core flops, 2,202 a read lane); swapped inputs fail
reset-x, reset-x-selftest       pass    no unknown control output; the mutant fails on ``axi_awready``
views                           pass    LEF, Liberty and SPEF at SS and FF, netlist, four SDCs
views-sdc-check                 FAIL    79 passed, 3 missed: setup arcs of ``cr_req_valid`` in the models
views-sdc-check-selftest        pass    the bad SDC fails
equiv, equiv-selftest           pass    EQUIVALENT; the changed gate gives NOT-EQUIVALENT
==============================  ======  ================================================================

The views check compares the timing models' arcs with flat timing on the routed block and allows 1.0 ps. Three
setup arcs of ``cr_req_valid`` miss, all with the model the larger, so the model is pessimistic there:

.. code-block:: text

   MISS arc cr_req_valid setup rise at slow: model 30.230, flat 26.714 ps
   MISS arc cr_req_valid setup fall at slow: model 25.300, flat 18.191 ps
   MISS arc cr_req_valid setup fall at fast: model -6.270, flat -7.805 ps

In release 1.3 the same arcs agreed within 0.683 ps, with a worst path of about 80 ps against about 27 ps now.
Flat timing was read again without the check's limit of 50 paths: ``cr_req_valid`` reaches ten endpoints, all
``core_clk`` flops of the ingress (``u_ingress.order`` and ``order_count``, the critical slice), and their worst
arcs are the flat figures above. A model written with the SPEF read again after the constraints gave the same
table (30.22 ps at the first point). The cause in the model writer was not found, the check stays failed, and
the miss is listed in the README. Every other model arc is within 0.820 ps, and every fresh slack of the four
hand-off SDCs is within 0.002 ps of the flow's.

The same check reports the zero output delay that the functional constraints give the forwarded lane clock pins
against ``core_clk``, only so that they are not unconstrained outputs: the falling edge of ``tx_clk_a_wd1``
reaches its pin 4.753 ps after the next ``core_clk`` edge less its uncertainty at SS (-1.271 ps at
``tx_clk_a_wd0``), where release 1.3 had +13.9 ps, because the lane clocks leave about 20 ps later (section 3).
The check compares these slacks between sessions and does not judge their sign. Sign-off's slack check passed,
and its functional setup reports hold no path to a lane clock pin. The DMC integration notes, section 1.2, state it
for the chip.

5. Sign-off
===========

Two sign-off runs of ``signoff/dmc.toml`` were made, as the following table gives.

====  ======================  ====================================================================================
Run   Where                   Result
====  ======================  ====================================================================================
a     layout built in place   ``--only size,placement,routing,power,slack --record -j 4``: all five passed; it
                              wrote their nine figures to ``runs/signoff.csv`` (``release_1_4/signoff_record.txt``)
b     clean checkout          the whole run with ``--release -j 4`` at commit 18792da (0939959 with the record of
                              run a), on the build of section 4: **SIGNOFF PASS**, 29 checks passed, nothing
                              pending, nothing failed, 3 hours 30 minutes (``release_1_4/signoff_release.txt``)
====  ======================  ====================================================================================

Run a renewed the figures that the new layout moves by more than the record's 2%: 103,092 synthesized cells
(100,849 in release 1.3), 17,897 um2 of standard cells, 1.038 m of wire, 177.7 mW at TT and the worst setup
+1.30 ps and hold +0.57 ps, both at TX lane pins. A release run compares with the record and cannot write it, so
the record came first. The clean checkout was fast-forwarded from commit 0939959 to 18792da after its build and
project checks, which changed only ``runs/`` (the record file and the bench excerpt), and run b was started
there while the last project checks ran.

Run b compared its figures with the record: all 25 within 2% (record passed), among them 103,942 timed
endpoints (102,486 recorded for release 1.3) and 5,516 workload cycles (5,562). The mutant check caught all 50
mutants drawn (30 over all modules, 20 in control logic); coverage was 100% of 1,124 lines and 432 branches; the
worst clock pin slew at TT was 46.6 ps (``u_q_b_st_wr.read_pending``, limit 60); IR drop 2.01% on VDD and 2.05%
on VSS at 177.7 mW at TT (estimates, SRAMs at 3 mW each); the DRC deck ran on its sample of windows with no
violation. Frozen, rebuilt, antenna, levels and faults had nothing to judge. Its clock and constraint audit
took about 2 hours 30 minutes of the run.

A separate ``signoff run --only design,bench,mutants`` on commit 0939959's sources, made before the clean
checkout, had passed all three with no survivor among its 50 mutants.

Run b's slack items: register paths +40.5 ps setup at SS (``u_win_a.behind_q`` from the head of channel A's
critical write queue) and +6.2 ps hold at FF (a reorder buffer's SRAM input), TX lane pins +1.3 ps setup and
+0.6 ps hold at SS; shift hold passes at every corner.
