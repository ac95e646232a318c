=================================================================
Run release_1_5: reads that wait at a request port, new layout
=================================================================

Release 1.5 keeps the writes of both channels moving when a read waits at its request port through a read-lane
reset, and mends the hand-off timing models, whose setup arcs at ``cr_req_valid`` were more pessimistic than
flat timing. Both change the laid-out block, so the release is a new layout of the whole RTL, built by ``make
final`` with the release flow and one change to placement (section 3). The runs below were made on one machine
with ``CPUS=0-7`` unless stated.

1. Reads that wait at a request port
====================================

A read leaves its two-entry register slice only when its queue has room, its channel and class have reorder
space for all its bursts and no read of its class and ID hash is in flight on the other channel. In release
1.4 a read that waited held its port, and the write behind it in the slice waited with it. Writes leave their
slices in acceptance order across both ports (DMC interface document, section 3.1), so every write accepted
later on either port waited too. During a read-lane reset of a channel, its waiting reads keep their reorder
slots and stay in flight until the reset ends, so one read of that channel beyond its reorder space, or one
read of the other channel with an ID hash in flight on it, stopped every write of both channels for the whole
reset.

Commit bee3187 gives each port a buffer of 8 waiting reads in the ingress. A read at the slice head that
cannot be taken at once moves there, and the descriptors behind it go on. The buffer's oldest read is taken
ahead of the slice head as soon as it can be. A later read of the port joins the buffer when a waiting read is
for the same channel or has the same ID hash, which keeps the return order of interface sections 3.2 and 4.3,
and is taken at once otherwise. A write waits at its slice while a waiting read of its port is for the same
channel, bank and row, which keeps the rule of section 4.1. Reorder slots, sequence numbers and the ID table
are taken by the descriptor that enters its queue, so queue order and return order are unchanged. When the
buffer is full, the next read that must wait holds its port, as every read did before. This bound, and that the
other channel's writes wait behind the reset channel's once its write-buffer space is held by writes that wait
for the reset, are stated in interface sections 2 and 4.4, specification section 9 and the integration notes'
reset table (commit a931409).

Synthesis gives 107,236 cells, against 103,092 for release 1.4, with 25,062 flops. The bench figures of the
twelve runs are unchanged: critical read latency 5 cycles, streaming column gap 2 cycles over 3,200 column
commands, write column gap 2 cycles; the workload run takes 5,504 cycles (5,516 in release 1.4).

2. Bench parts
==============

Eight parts were added to the reset_rx run (commits a52e044 and 7f51cb7), written from the interface document
(sections 2, 3, 4.3 and 4.4) and the DMC specification (section 9). Each holds the read-lane reset of B for
4,400 cycles from a random point of the frame, with small timing values, and checks after the reset that every
request completes with the right data and in the order of section 4.3.

========================  =================================================================================
Part                      Check
========================  =================================================================================
window_rx_stream_room     B's streaming reorder space is full and a read of B waits; streaming writes to A
                          and B and critical writes to A and B issue within their bounds
window_rx_crit_room       65 critical reads of B, the last waits; the same writes issue
window_rx_id_hash         a read of A with the ID of a waiting read of B waits; the writes issue, and the read
                          of A returns after the read of B
window_rx_buffer_pass     three reads of B wait; a read of A with another ID hash issues in the reset, and so
                          do the writes
window_rx_buffer_depend   a write to the bank and row of the waiting read issues after it, after the reset
window_rx_buffer_order    a read of A with the ID of a waiting read of B, and a later read of A, return in
                          order after it
window_rx_buffer_write    a write of A to the bank and row of a waiting read of B issues in the reset
window_rx_buffer_full     nine reads of B wait; the ninth holds the streaming port, and no write issues before
                          the reset ends
========================  =================================================================================

The bounds are 1,000 cycles for a streaming write and 3,700 for a critical one from its offer (``tb/README.rst``,
section 6). On the RTL of release 1.4 the first five parts fail at 12 and 32 entries in each of ten simulator
seeds at each size, and the first run's lines are in ``release_1_5/bench_before.txt``. The last three parts
each failed once on a copy of the new ingress with one term taken out: without the ID hash in the test that puts
a later read behind the waiting ones, ``window_rx_buffer_order`` saw the read of A return ahead of the older read
of B; without the channel in the write's dependency test, ``window_rx_buffer_write`` saw the write of A wait for
the reset; with 16 buffer entries, ``window_rx_buffer_full`` saw the writes issue in the reset. On commit bee3187
with the parts, all twelve runs pass, both runs at 32 entries pass, and reset_rx passes with six more seeds at
each size.

Weaknesses of these parts: the critical bound of 3,700 cycles allows a whole frame, so a change that held a
critical write back for up to a frame would still pass; the mutant copies ran at 12 entries with two seeds;
``window_rx_buffer_full`` relies on the slice holding two descriptors; no part fills a read queue.

3. Port buffers and the timing models
=====================================

In release 1.4 the views check found the timing models' setup arcs at ``cr_req_valid`` 3.5 and 7.1 ps more
pessimistic than flat timing at SS and 1.5 ps at FF. Placement buffers each output next to its pin, and the
gates inside the block that read the port net stayed on the port side of the buffer. One of them joins
``cr_req_valid`` with ``cr_req_ready``:

.. code-block:: text

   BUFx2_ASAP7_75t_R out_port_buf_313197 (.A(out_port_net_313197), .Y(cr_req_ready));
   AND3x2_ASAP7_75t_SL _142770_ (.A(net12623), .B(net12624), .C(cr_req_ready), .Y(_063604_));

The timer takes the worst slew over a gate's inputs, and the model writer times the input checks with each
output at the largest load that its driver allows (92.2 fF on ``cr_req_ready``), against the 5 fF of the
block's constraints. The slew at that gate's output then rose from 70.1 to 104.0 ps and slowed the gates after
it. Flat timing with that load gave the model's figures within 0.01 ps. Commit e35d150 moves every gate that
reads an output port ahead of its buffer during placement (4 pins in this layout), and the views check now also
compares the arcs of ``cr_req_desc[63]`` and ``wd_valid``, the other fabric inputs that meet their port's ready
inside the block. The arcs of the AXI4-Lite inputs, whose ready outputs had the same fault, are not compared,
because their clock is generated inside the block and the check's wrapper times against clock ports.

4. Layout
=========

The release flow ran on commit a931409 with the placement change of section 3, first in a build folder of its
own and then in place; both gave the same final DEF and netlists. Every stage ran to GDS with no router
violation. The figures are given in the following table (SS setup and FF hold from the routed report, TX the
worst lane window slack at SS from ``make figures``, cells the standard cells that ``make figures`` counts).

=========  ========  ==========  =========  ==========  ==========  ==================================================
Commit     Cells     WNS (ps)    Hold (ps)  TX (ps)     Std cells   Notes
=========  ========  ==========  =========  ==========  ==========  ==================================================
0939959    103,092   +26.8       +7.6       +0.6        120,350     release 1.4, for comparison
a931409    107,236   +18.5       +6.4       +0.7        127,001     release 1.5
=========  ========  ==========  =========  ==========  ==========  ==================================================

``make figures`` passes all 17 figures: core_clk insertion up to 331.2 ps with the SRAM clock pins and register
skew 48.0 ps at SS (19.2 ps in release 1.4, limit 60), lane clock spread 19.2 ps over all lanes, RX capture
spread 6.4 and 15.6 ps with 73.3 and 82.2 ps of insertion, 65.1% utilization and 6.1% SLVT. The register skew
rose with the new layout, within its limit. Its cause is a fault of the flow that this placement exposed. After
the tree is built, ``flow/clock_plan.tcl`` hangs each SRAM clock pin on the nearest tree net that drives a
sequential clock pin, and the clock gate of ``cfg_clk`` counts as one, so a level-2 trunk net of the tree, which
drives that gate and three tree buffers, was taken for a leaf. In this placement it lies 11.9 um from the clock pin
of ``u_q_a_cr_rd`` (38 um in release 1.4, where the pin went to a true leaf):

.. code-block:: text

   sram clock: u_q_a_cr_rd.g_ram_128.u_ram.u_macro      on clknet_leaf_0_u_clk_rst_u_core_rst_sync_clk (11.9 um)

The macro's clock pin (25 fF, about 54 flop clock pins) then arrives at 162.3 ps, and the 7,082 registers below
that net, the new ingress flops among them, arrive at 292.4 to 322.1 ps against 274.1 to 296.4 ps on the other two
branches. In release 1.4 the registers spanned 283.0 to 302.2 ps. With the pin moved onto the nearest true leaf,
on placement estimates, the skew fell from 60.2 to 28.9 ps. The fix, to take nets that drive a tree buffer or a
clock gate out of the candidates, is left for the next layout, because this release is to change nothing else.

The final DEF and both netlists that a clean checkout built (section 5) are byte-identical to those built in
place, so the figures of both builds are one set.

5. Project checks
=================

A clean checkout of commit a931409 with ``build/`` an empty folder ran ``make final`` and then each project
check of ``make signoff`` with its self-test, one after another on ``CPUS=8-14``, from 01:19 to 03:05
(``release_1_5/project_checks.txt``). The results are given in the following table. The bench parts of commit
7f51cb7 came after that commit, so ``bench-window32`` was run again on commit 9cd3640 in place, where both runs
passed, and reset_rx passed there with three more seeds at each size.

==============================  ======  ================================================================
Check                           Result  Figure
==============================  ======  ================================================================
make final                      pass    14 minutes; 0 router violations in every routed stage
bench-window32                  pass    crit_latency and reset_rx at 32 window entries
bench-lane-selftest             pass    the transmitter copy fails only on the command lane edges
bench-refresh-selftest          pass    the bank state copy fails only on PREA after REFA
figures, figures-selftest       pass    17 figures passed; the bad layout fails
lanes                           pass    every lane within its budget (``doc/lanes.rst``)
check-floorplan, -selftest      pass    floorplan and scan targets met; each bad case fails on its miss
scan-sim, scan-sim-selftest     pass    16 chains (1,473 to 1,474 core flops, 2,202 a read lane); swapped inputs fail
reset-x, reset-x-selftest       pass    no unknown control output; the mutant fails on ``axi_awready``
views                           pass    LEF, Liberty and SPEF at SS and FF, netlist, four SDCs
views-sdc-check                 pass    98 passed, 0 missed
views-sdc-check-selftest        pass    the bad SDC fails
equiv, equiv-selftest           pass    equivalent; the changed gate gives not equivalent
==============================  ======  ================================================================

In the views check every fresh slack of the four hand-off SDCs is within 0.001 ps of the flow's and every model
arc within 0.692 ps of flat timing. The ``cr_req_valid`` setup arcs now agree within 0.07 ps:

.. code-block:: text

   cr_req_valid     core_clk  slow   setup rise    98.090         -    98.018  +0.072    0  pass
   cr_req_valid     core_clk  slow   setup fall   102.300         -   102.238  +0.062    0  pass
   cr_req_valid     core_clk  fast   setup fall    24.360         -    24.348  +0.012    0  pass
   views check: 98 passed, 0 missed

The zero output delay that the functional constraints give the lane clock pins, only so that they are not
unconstrained outputs, now reads +5.1 ps at SS at the worst pin (``tx_clk_a_wd1``); the check lists it and does
not judge it.

``make bench-sim`` ran all twelve runs in four-state simulation on commit 9cd3640, and all passed
(``release_1_5/bench_sim.txt``).

6. Sign-off
===========

The whole run of ``signoff run signoff/dmc.toml -j 4 --record`` was started at 02:21 on the clean checkout of
section 5, fast-forwarded to commit c99e9dd (the bench parts of section 2, the lane table and the picture, with
no change to the layout).
The run ended at 06:17 with **SIGNOFF FAIL**: 27 checks passed, one failed, and frozen, rebuilt, antenna,
levels, faults and record had nothing to judge (``release_1_5/signoff_record.txt``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 3143 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   SIGNOFF FAIL dmc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the placed database the port net of ``core_rst_n`` drives a load buffer and the reset pins of the two flops of
the ``cfg_clk`` reset synchronizer directly. In release 1.4 it drove only the input buffer that ``buffer_ports``
inserts, and that buffer drove the flops. Placement's timing repair removes buffers (874 in this run), and in this
netlist it took that one. Keeping the input buffers from removal, as the scan port buffers already are, is the
likely mend; it needs a new layout and a new whole run, which did not fit this session, and was not tried. The miss
stands in ``signoff/pending`` as ``dmc:electrical:port_buffers``.

Every other figure passed. The run wrote its 23 figures to ``runs/signoff.csv`` (the rows ``dmc``), among them
107,236 synthesized cells, 107,190 timed endpoints (103,942 in release 1.4), 18,857 um2 of standard cells, 1.042 m
of wire and 181.6 mW at TT. Slack: TX lane pins +0.7 ps setup and +1.1 ps hold at SS, the worst other setup +24.5 ps
at SS (``wd_valid`` to ``u_wd_steer.owed[8]``), the worst hold at FF +4.9 ps, shift mode with margin at every
corner. The clock pin slew at TT is 46.8 ps at the worst (limit 60), IR drop 2.01% on VDD and 2.06% on VSS
(estimates, SRAMs at 3 mW each), coverage 100% of 1,156 lines and 456 branches, and all 50 mutants drawn were
caught (30 over all modules, 20 in control logic). The bench figures are critical read latency 5 cycles, streaming
column gap 2 cycles over 3,200 column commands (4 cycles with every wait counted, 6 in release 1.4), write column
gap 2 cycles and 5,504 workload cycles. The rtl check (RTL against the synthesized netlist) notes that 32 of its 78,671 compare points, bits of
the new buffer of waiting reads, rest on 20,000 random cycles rather than a proof.

The run with the release bars was not made. It compares with the record that this run wrote, and it needs a
layout that passes ``electrical`` first.
