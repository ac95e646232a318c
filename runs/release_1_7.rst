=================================================================
Run release_1_7: the buffer of waiting reads, new layout
=================================================================

During a read-lane reset of one channel, the request port's buffer of waiting reads of release 1.6 held reads
of the other channel that no ordering rule holds back, and once it was full it held the port and the writes
behind it for the rest of the reset. Release 1.7 mends the buffer in the ingress (commit d6d9c86) and is a new
layout of the whole RTL, built by ``make final`` with the release flow of release 1.6, which is unchanged. The
runs below were made on one machine with ``CPUS=0-7`` unless stated.

1. Cause and mend
=================

Two faults of the buffer of release 1.5 (commit bee3187) kept a read of channel Y behind a read of channel X
that waits for X's read-lane reset.

* A port takes one descriptor a cycle, so a read at the slice is not taken directly in a cycle in which a
  waiting read leaves the buffer. The buffer took every read at the slice that was not taken directly, so it
  also took a read that could have been taken and was refused only for that cycle. Placed behind a read of X,
  such a read of Y made every later read of Y join the buffer behind it; the buffer filled, the port held, and
  the writes behind it waited until the reset ended.
* Only the oldest waiting read was checked and taken. A read of Y that waited a short while for reorder space or
  queue room of its own stayed behind an older read of X that waited for the whole reset.

The ingress now puts a read into the buffer only when the read itself cannot be taken: its queue has no room,
its channel and class lack reorder space for its bursts, a read of its class and ID hash is in flight on the
other channel, or an older waiting read of the port is for its channel or has its ID hash. The buffer's eight
entries are fixed slots. Each holds, besides the read, the set of older entries (an age matrix) and the set of
older entries that are for the same channel or have the same ID hash, both written when the read enters and
cleared in the other rows when its slot is used again. Every waiting read is checked in every cycle against its
queue room, reorder space and ID table, and the oldest one that can be taken and has no older waiting read of
its channel or ID hash leaves, one a cycle, ahead of the read at the slice. Return order is unchanged: a read of
one ID and class still leaves after every older waiting read with its hash, and the rule that holds a write at
its slice behind a waiting read of its channel, bank and row is the one of release 1.5.

Two simulation assertions were added to the ingress: the age matrix orders every pair of used entries one way,
and a picked read has no older used entry of its channel or ID hash. The bench builds without assertions, so
they ran in a separate build with ``--assert`` (section 2).

The interface document (section 2) now states the rule in place of "taken in order, the oldest first": a read
that can be taken never enters the buffer, and a waiting read is taken as soon as it can be and no older waiting
read of its port is for the same channel or has the same ID hash. The DMC specification (section 9) says the
same.

Synthesis gives 109,777 cells, against 107,236 for release 1.6, with 25,306 registers.

2. Bench parts
==============

Three parts were added to the reset_rx run (commit d016fef), written from the interface document (sections 2,
4.3 and 4.4) and the DMC specification (sections 5 and 9), each with the read-lane reset of B held from a random
point of the frame and small timing values. The writes of each part are a 2-burst streaming write to A and one
to B, and 50 cycles later four critical writes to A and B; no write depends on a read.

========================  =================================================================================
Part                      Check
========================  =================================================================================
window_rx_buffer_slice    reset held 5,100 cycles, read-return port closed. 63 of B's 64 streaming reorder
                          slots are taken; a read of B with the ID hash of a read of A in flight waits, and a
                          16-burst read of B waits behind it. Twelve one-burst reads of A follow one every
                          other cycle, and the read-return port opens in the cycle after the third is taken,
                          so the read of B leaves the buffer while a read of A is at the slice. Every read of A
                          and every write must issue in the reset, and the read of B return after the read of A
window_rx_buffer_stream   reset held 12,100 cycles. B's 64 streaming reorder slots are taken and a read of B
                          waits; six 16-burst reads of A follow back to back and run out of A's reorder space.
                          Every read of A and every write must issue in the reset
window_rx_buffer_crit     as window_rx_buffer_stream on the critical port: 64 critical reads of B, one more
                          that waits, and 68 critical reads of A back to back
========================  =================================================================================

On the ingress of release 1.6 all three fail at 12 and at 32 window entries, and at 12 entries also at
simulator seeds 1 to 3 (``release_1_7/bench_before_after.txt``); the parts before them pass:

.. code-block:: text

   window_rx_buffer_slice: 9 of 12 reads of A and 2 of 6 writes not issued in the read-lane reset of B, ...
   window_rx_buffer_stream: 2 of 6 reads of A and 0 of 6 writes not issued in the read-lane reset of B, ...
   window_rx_buffer_crit: 67 of 68 reads of A and 4 of 6 writes not issued in the read-lane reset of B, ...

On commit d6d9c86 reset_rx passes at 12 and 32 entries at the default seed and at seeds 1 to 3, all twelve runs of
``make bench`` pass in 29.4 s, both runs of ``make bench-window32`` pass, and the four-state runs of ``make
bench-sim`` pass. In the slice part the last read of A issues at cycle 230 and the last write at cycle 381 of the
5,106-cycle reset; in the streaming part at cycles 299 and 2,497, and in the critical part at 4,325 and 945, of
12,112. The bench check of sign-off on its own (``--only design,bench``) passed with 30.1 s of simulation for the
twelve runs, within its 40 s.

The assertions of section 1 ran in a build of the bench with ``--assert`` on commit 3e3e78c, in six of the twelve
runs (reset_rx, ids, order, workload, crit_latency and reset_all): each passed with no assertion message. Each
assertion was seen to fail on a copy of the ingress with one row written as 0 when a read enters: with the row of
older entries of the same channel or hash, the second assertion failed in reset_rx, ids and order; with the row of
older entries, the first failed in the same three runs (``release_1_7/assertions.txt``). ``make bench`` and
sign-off build the bench without ``--assert``, so neither checks these assertions.

Weaknesses of these parts: each draws one set of timing values and one point of the frame per seed; the reading
that the critical part reaches the buffer because its queue's room flag drops between back-to-back pushes was
not checked in a waveform; no part fills the buffer with reads of both channels at once.

3. Layout
=========

The release flow ran on commit d6d9c86 in place, and from a clean checkout of the release commit (section 4);
both gave the same final DEF and netlists, byte for byte (section 4). Every stage ran to GDS with no router
violation, and global routing left no edge short of tracks. The figures are given in the following table (SS
setup and FF hold of ``core_clk`` from the routed report, TX the worst lane window slack at SS from ``make
figures``, cells the standard cells that ``make figures`` counts).

=========  ========  ==========  =========  ==========  ==========  ==================================================
Commit     Cells     WNS (ps)    Hold (ps)  TX (ps)     Std cells   Notes
=========  ========  ==========  =========  ==========  ==========  ==================================================
090bfae    107,236   +10.1       +8.0       +0.6        126,825     release 1.6, for comparison
d6d9c86    109,777   +18.7       +6.3       +0.8        128,810     release 1.7
=========  ========  ==========  =========  ==========  ==========  ==================================================

``make figures`` passes all 17 figures: ``core_clk`` insertion 271.4 to 318.5 ps with the SRAM clock pins and
register skew 25.5 ps at SS (37.7 ps in release 1.6, limit 60), lane clock spread 16.1 ps over all lanes at SS,
RX capture spread 8.1 and 13.3 ps with 77.3 and 79.6 ps of insertion, 65.5% utilization and 8.8% SLVT. In this
placement every SRAM clock pin hangs on a leaf net of the register tree, 10.9 to 31.1 um away, and none arrives
before the earliest register; the rule of ``flow/clock_plan.tcl`` that took a trunk net in releases 1.5 and 1.6
(``release_1_5.rst``, section 4) is unchanged, so another placement can bring that skew back.

The hand-off views, their constraints, the lane table and the integration notes were written again from this
layout (commit 3e3e78c). The views check passes all 98 of its items in place.

4. Record figures
=================

The release bars compare the run's main figures with ``runs/signoff.csv`` within 2%. Those rows held the
figures of the release 1.5 layout, and the new ingress moved two of them past that bound: 109,777 synthesized
cells against 107,236 (+2.4%), and 1,064,827 um of routed wire in the flow's report against 1,041,690 um
recorded (+2.2%). Two partial sign-off runs with ``--record`` on the in-place build of commit d6d9c86 renewed the
rows of the checks they ran (commit 90b3be7, ``release_1_7/record_renewal.txt``):

.. code-block:: text

   signoff run signoff/dmc.toml --only placement,routing,power,slack --record -j 4
   figures: die_area_um2=57092 core_area_um2=56036 cell_area_um2=19067 wire_length_um=1.0648e+06
            power_mw=178.83 period_ns=0.833 setup_slack_ns=0.000758 hold_slack_ns=0.000801
   signoff run signoff/dmc.toml --only size --record
   figures: synth_cells=1.0976e+05

The four checks of the first run and ``size`` passed. The other rows, the bench figures, timed endpoints and the
exception counts among them, are still those of release 1.5.

5. Project checks
=================

A clean checkout of commit 3e3e78c (the RTL of commit d6d9c86, the bench of commit d016fef and the record of
commit 90b3be7) with ``build/`` an empty folder ran ``make final`` and then each project check of ``make
signoff`` with its self-test, one after another on ``CPUS=8-14``, from 00:07 (``release_1_7/project_checks.txt``).
The sign-off run of section 6 started on the same checkout as soon as ``make final`` had ended, on
``CPUS=0-7``. The final DEF and netlist of this build are byte-identical to those built in place (MD5
``ca1877db...`` and ``29774cad...``), so the figures of sections 3 and 4 hold for it. Every check passed:

==============================  ======  ================================================================
Check                           Result  Figure
==============================  ======  ================================================================
make final                      pass    13 minutes; 0 router violations in every routed stage
bench-window32                  pass    crit_latency and reset_rx at 32 window entries
bench-lane-selftest             pass    the transmitter copy fails only on the command lane edges
bench-refresh-selftest          pass    the bank state copy fails only on PREA after REFA
figures, figures-selftest       pass    17 figures passed; the bad layout fails
lanes                           pass    every lane within its budget
check-floorplan, -selftest      pass    floorplan and scan targets met; each bad case fails on its miss
scan-sim, scan-sim-selftest     pass    16 chains (1,490 to 1,491 core flops, 2,202 a read lane); swapped inputs fail
reset-x, reset-x-selftest       pass    no unknown control output; the mutant fails on ``axi_awready``
views                           pass    LEF, Liberty and SPEF at SS and FF, netlist, four SDCs
views-sdc-check                 pass    98 passed, 0 missed
views-sdc-check-selftest        pass    the bad SDC fails
equiv, equiv-selftest           pass    equivalent; the changed gate gives not equivalent
==============================  ======  ================================================================

6. Sign-off
===========

The whole run of ``signoff run signoff/dmc.toml -j 4 --release`` was started at 00:20 on the clean checkout of
section 5 and ended at 04:31 with **SIGNOFF FAIL** (``release_1_7/signoff_release.txt``). 24 checks passed, and
frozen, rebuilt, antenna, levels and faults had nothing to judge. Five failed, all for one cause:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 15056 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   ERROR exceptions, constrained, clocks: the same
   FAIL  record       19 of 20 items passed, 0 s
           fail measured: 5 recorded figures were not measured: excepted_endpoints, exceptions,
           max_delays_ns, multicycles, timed_endpoints

The four timing checks share the clock and constraint audit of each mode, which started at 01:30 and was
stopped at the time-out of 180 minutes (``patience = 3`` in ``signoff/dmc.toml``). Its partial output in the
build holds the second pass over 1,311 of the 1,345 ports of its first, so it was near its end. The five
figures that ``record`` missed are the ones that audit gives; every other recorded figure was within its bound.
In release 1.6 the same audit finished inside the time-out on a block of 107,190 timed endpoints; the new
ingress adds 244 registers. The commit of this record raises ``patience`` to 4 (240 minutes). No whole run with
that setting has been made, so release 1.7 is not signed off: the five checks above are open, and a whole run
with the release bars from a clean checkout is the next step (about four and a half hours).

The checks that passed give these figures. Slack: TX lane pins +1.1 ps setup and +0.8 ps hold at SS, the worst
other setup +26.4 ps at SS (``u_bank_b.pre_cnt[11]`` to ``u_bank_b.pre_cnt[16]``), the worst hold at FF +3.9 ps
at a TX pin and +6.0 ps elsewhere, shift mode with margin at every corner. IR drop 2.00% on VDD and 2.05% on VSS
at 178.8 mW (estimates, SRAMs at 3 mW each). Coverage 100% of 1,165 lines and 454 branches, and all 50 mutants
drawn were caught (30 over all modules, 20 in control logic). The rtl check proved every output (647), register
next state (25,312), clock, reset and macro input of the final netlist equal to the RTL; the 32 compare points
of the buffer of waiting reads that rested on random cycles in release 1.6 are now proved. ``electrical`` finds
no port that meets logic with no buffer or pad between. The bench figures are those of release 1.6: critical
read latency 5 cycles, streaming column gap 2 cycles over 3,200 column commands (4 cycles with every wait
counted), write column gap 2 cycles and 5,504 workload cycles. The clock slew figure comes from ``clocks`` and
was not measured.

7. Clock-pin slew at TT
=======================

``make signoff`` on a clean checkout of commit d7119b2 (the layout of section 3) failed ``clocks`` on two items,
``slew/func/TT`` and ``slew/shift/TT``: 61.688 ps against at most 60 ps at
``u_q_b_st_wr.rd_addr[1]$_SDFFE_PP0P_/CLK``, one of 25,306 register clock pins over. Each whole run of this
release before that one had stopped ``clocks`` at the audit's time-out, so the figure had not been measured.

7.1 Cause
---------

A session of the timer on the sign-off's own extraction of that layout, with the TT libraries and the
functional constraints, gives the same 61.69 ps (``release_1_7/clock_slew_before.txt``). The flop is on leaf
``clknet_leaf_317``, whose BUFx16f stands at (242.8, 166.6) um among 16 ``u_wd_steer`` flops. The same leaf
drives the clock pin of ``u_q_b_st_wr``'s SRAM, 25 fF of the leaf's 43 fF, which lies on the macro's west edge at
(220.5, 187.9) um, 44 um from the buffer, and the flop stands about 7 um beyond it on the same wire, 845 ohm of wire and
cuts from the buffer. The tree attaches each macro to the leaf nearest the macro's centre, not its pin
(``flow/clock_plan.tcl``); over the 18 macros the leaf buffer lay 19 to 71 um from the pin. With the same wires,
a larger leaf buffer gives 59.7 ps at best in LVT (BUFx24) and 58.3 ps in SLVT, which leaves no margin.

7.2 Stage
---------

``flow/clock_slew.tcl`` is the last step of ``make eco``, on the routed database after the scan input hold
(which now writes ``5_3_scan.odb``). It times the block at TT on extracted wires, with the cut resistances of
the platform's RC script as the sign-off's extraction uses them, and gives each SRAM clock pin whose leaf has a
clock pin over 55 ps (the 60 ps limit less 5 ps) a BUFx6f of its own beside the pin, fed from the leaf net. Only
the new cells move; the touched nets are routed again. On the RTL of commit d6d9c86 it found four such leaves
(``release_1_7/project_checks_d29eca6.txt``, ``make final``; worst pin of each leaf, the macro's included, at TT):

======================  ================  ===============  =========  ===================  =============
Macro                   Worst pin before  Worst pin after  Macro pin  Buffer from its pin  Arrival at TT
======================  ================  ===============  =========  ===================  =============
``u_rob_b.u_ram_st``    78.4 ps           40.6 ps          29.2 ps    2.0 um               +11.5 ps
``u_rob_a.u_ram_st``    72.4 ps           46.0 ps          29.8 ps    2.3 um               +16.8 ps
``u_wbuf_a.u_ram_odd``  64.1 ps           38.4 ps          29.5 ps    2.0 um               +17.1 ps
``u_q_b_st_wr``         61.7 ps           23.1 ps          28.5 ps    1.7 um               +17.1 ps
======================  ================  ===============  =========  ===================  =============

The worst clock pin, registers and macros, went from 78.4 ps (a macro pin) to 51.0 ps
(``u_clk_rst.u_cfg_gate.u_icg/CLK``), with none of 25,331 over 60 ps. The router report of the step is empty. The
final DEF and netlist built in place and from the clean checkout of section 7.3 are byte-identical (MD5
``ee33ffc9...`` and ``89dc62b8...``).

The layout keeps its figures but for the four macro clocks and the leaves they left. ``make figures`` (17 of 17)
gives ``core_clk`` insertion 271.4 to 343.1 ps at SS with the SRAM pins (the four buffered ones 323.1 to
343.1 ps) and 164.0 to 213.2 ps at FF, within 380 ps, and register skew 24.9 ps at SS and 23.5 ps at FF. The
lane figures are unchanged. ``make views-sdc-check`` (98 of 98) gives the SRAM path estimates: into the macros
hold +96.3 ps at SS and +13.7 ps at FF (were +97.1 and +19.8), out of them setup +288.2 ps at SS (was +316.7).
A partial sign-off run on the layout built in place (``signoff run --only
slack,electrical,placement,routing,power``) passed all five checks, with the slacks of section 6 unchanged to
0.1 ps; cell area 19,067.4 um2, wire length 1,064,842 um and power 178.85 mW lie within 0.02% of the recorded
figures. The standard cells number 128,814 (four more).

7.3 Project checks
------------------

A clean checkout of commit d29eca6 with ``build/`` an empty folder ran ``make signoff CPUS=0-7`` from 19:41:
``make final`` and the checks from ``bench-window32`` to ``scan-sim`` passed. That target was stopped in
``scan-sim-selftest`` so that the sign-off command could start at once, on its own, at 20:12; the remaining
checks, from ``scan-sim-selftest`` to ``equiv-selftest``, then ran one after another on ``CPUS=8-14``, and all
passed (``release_1_7/project_checks_d29eca6.txt``): the same list and results as in section 5, with 17 figures,
98 of 98 items of the views check and 16 chains shifted through.

7.4 Sign-off
------------

The whole run of ``signoff run signoff/dmc.toml -j 4``, the sign-off step of ``make signoff``, was started at
20:12 on the clean checkout of section 7.3 and ended at 22:28 with **SIGNOFF PASS**
(``release_1_7/signoff_d29eca6.txt``): 29 checks passed, and frozen, rebuilt, antenna, levels and faults had
nothing to judge. The shared timing audit started at 20:45 and ended inside its time-out of 240 minutes, so
sdc (23 items), exceptions (3), constrained (19) and clocks (19) passed, and record compared all 23 of its
figures, each within its bound (timed endpoints 108,166 against 107,190 recorded from release 1.5).

``clocks`` gives 49.356 ps of clock-pin slew at TT at the worst, at ``u_q_a_cr_wr.hold[62]$_DFFE_PP_/CLK``, with
none of 25,306 register clock pins over 60 ps, in both modes; port register skew is within its bound at every
corner. The other figures are those of section 6: slack at the TX lane pins +1.1 ps setup and +0.8 ps hold at
SS, the worst other setup +26.4 ps at SS, the worst hold at FF +3.9 ps at a TX pin and +6.0 ps elsewhere; IR drop
2.00% on VDD and 2.05% on VSS at 178.8 mW (estimates, SRAMs at 3 mW each); coverage 100% of 1,165 lines and 454
branches; 30 of 30 and 20 of 20 mutants caught; the rtl check proved every output, register, clock, reset and
macro input of the final netlist equal to the RTL; the bench figures unchanged (critical read latency 5 cycles,
streaming column gap 2 cycles over 3,200 column commands, 4 with every wait counted, write column gap 2 cycles,
5,504 workload cycles).

This run was made without the release bars (``--release``), as ``make signoff`` runs it with ``SIGNOFF_ARGS``
empty. A whole run with the release bars on this layout has not been made.
