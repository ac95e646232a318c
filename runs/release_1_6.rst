=================================================================
Run release_1_6: the input buffer of core_rst_n, new layout
=================================================================

The whole sign-off run of release 1.5 failed one check, ``electrical``: the input ``core_rst_n`` met two
reset-synchronizer flops with no buffer between (``release_1_5.rst``, section 6). Release 1.6 is a new layout of
the same RTL with one change to placement (commit 090bfae). RTL, constraints, bench, floorplan and every other
flow stage are those of release 1.5. The runs below were made on one machine with ``CPUS=0-7`` unless stated.

1. Cause and mend
=================

Placement buffers the input ports after global placement (``buffer_ports -inputs`` in ``flow/place.tcl``). The
port command leaves out an input whose net already meets buffers. Timing-driven global placement had buffered
the net of ``core_rst_n``, which meets the reset pins of the eight reset-synchronizer flops, with two buffers
of its own, so the port command inserted 682 buffers where a session without global placement inserts 702 on
the same netlist. Placement's timing repair then removed buffers (874 in the release 1.5 run), and left the
port net on a load buffer and the reset pins of the two ``cfg_clk`` synchronizer flops. In the placed
database of release 1.4 the port net met one buffer of the port command.

Commit 090bfae lists, after the port command, every input whose net meets only buffers or inverters (702 in this
layout). After placement's repair, an input of that list whose net does not meet exactly one buffer or inverter
gets a new buffer beside its pin, and every buffer of the list is held with ``set_dont_touch``, so that no later
repair removes it; their loads can still be buffered. Placement stops with an error if it cannot hold one buffer
for each input of the list. In this layout one buffer was put back, on ``core_rst_n``:

.. code-block:: text

   port buffers: buffer of core_rst_n put back
   port buffers: 702 inputs, 1 buffers put back, 702 held

Two runs of placement on the way did not mend it. The first listed only inputs that met one buffer of the port
command, which left ``core_rst_n`` out. The second put the buffer back but held it under the name given to the
buffer command, to which the command had appended a number, so the hold applied to no cell, and the clock tree
stage's repair removed the buffer again. In the final DEF of commit 090bfae every connected input port meets
exactly one buffer or inverter, apart from ``core_clk``, which meets its clock tree, and 44 inputs that meet
nothing: descriptor bits that the block does not read (18 of the streaming port, 22 of the critical port) and
the two low bits of each AXI4-Lite address.

2. Layout
=========

The release flow ran on commit 090bfae, in place and from a clean checkout (section 3); both gave the same final
DEF and netlists, byte for byte. Every stage ran to GDS with no router violation. The figures are given in the
following table (SS setup and FF hold of ``core_clk`` from the routed report, TX the worst lane window slack at
SS from ``make figures``, cells the standard cells that ``make figures`` counts).

=========  ========  ==========  =========  ==========  ==========  ==================================================
Commit     Cells     WNS (ps)    Hold (ps)  TX (ps)     Std cells   Notes
=========  ========  ==========  =========  ==========  ==========  ==================================================
a931409    107,236   +18.5       +6.4       +0.7        127,001     release 1.5, for comparison
090bfae    107,236   +10.1       +8.0       +0.6        126,825     release 1.6
=========  ========  ==========  =========  ==========  ==========  ==================================================

``make figures`` passes all 17 figures: ``core_clk`` insertion up to 314.8 ps with the SRAM clock pins and
register skew 37.7 ps at SS (48.0 ps in release 1.5, limit 60), lane clock spread 13.9 ps over all lanes, RX
capture spread 6.8 and 12.4 ps with 73.4 and 79.1 ps of insertion, 65.0% utilization and 7.0% SLVT. The clock
pin of ``u_q_a_cr_rd`` hangs on the same trunk net as in release 1.5 (``release_1_5.rst``, section 4), 11.9 um
away, and arrives at 161.6 ps; the fix named there is not part of this release.

The hand-off views, their constraints and the integration notes were written again from this layout. The views
check passes all 98 of its items: every fresh slack of the four SDCs is within 0.002 ps of the flow's, and every
model arc within 0.480 ps of flat timing.

3. Project checks
=================

A clean checkout of commit d36e385 (commit 090bfae with the pending list emptied) with ``build/`` an empty folder
ran ``make final`` and then each project check of ``make signoff`` with its self-test, one after another on
``CPUS=8-14``, from 07:41 (``release_1_6/project_checks.txt``). The sign-off run of section 4 started on the same
checkout as soon as ``make final`` had ended, on ``CPUS=0-7``. Every check passed:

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
scan-sim, scan-sim-selftest     pass    16 chains (1,473 to 1,474 core flops, 2,202 a read lane); swapped inputs fail
reset-x, reset-x-selftest       pass    no unknown control output; the mutant fails on ``axi_awready``
views                           pass    LEF, Liberty and SPEF at SS and FF, netlist, four SDCs
views-sdc-check                 pass    98 passed, 0 missed
views-sdc-check-selftest        pass    the bad SDC fails
equiv, equiv-selftest           pass    equivalent; the changed gate gives not equivalent
==============================  ======  ================================================================

4. Sign-off
===========

The whole run of ``signoff run signoff/dmc.toml -j 4 --release`` was started at 07:51 on the clean checkout of
section 3 and ended at 11:43 with **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, antenna, levels and
faults had nothing to judge (``release_1_6/signoff_release.txt``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4061 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``electrical`` now finds no port that meets logic with no buffer or pad between. The release bars compare the
figures with ``runs/signoff.csv``, which the ``--record`` run of the release 1.5 layout wrote, and every figure
is within its bound: 18,774 um2 of standard cells (18,857 recorded), 1.044 m of wire (1.042), 181.2 mW at TT
(181.6), 107,190 timed endpoints (the same), worst setup slack +0.9 ps (+0.7) and hold +0.8 ps (+1.1). The record
was not written again, since a run with the release bars does not write it, so ``runs/signoff.csv`` still holds
the figures of the release 1.5 layout.

Slack: TX lane pins +0.9 ps setup and +0.8 ps hold at SS, the worst other setup +16.6 ps at SS (``wd_valid`` to
``u_wd_steer.owed[8]``), the worst hold at FF +4.7 ps at a TX pin and +7.2 ps elsewhere, shift mode with margin at
every corner. The clock pin slew at TT is 42.7 ps at the worst (limit 60), IR drop 2.01% on VDD and 2.06% on VSS
(estimates, SRAMs at 3 mW each), coverage 100% of 1,156 lines and 456 branches, and all 50 mutants drawn were
caught (30 over all modules, 20 in control logic). The bench figures are those of release 1.5: critical read
latency 5 cycles, streaming column gap 2 cycles over 3,200 column commands (4 cycles with every wait counted),
write column gap 2 cycles and 5,504 workload cycles. The rtl check notes again that 32 of its 78,671 compare
points, bits of the buffer of waiting reads, rest on 20,000 random cycles rather than a proof.

The steps of ``make signoff SIGNOFF_ARGS=--release`` were run one by one on the clean checkout rather than by
that target, with the sign-off run beside the project checks: ``make final``, every project check with its
self-test (section 3) and this run all passed. Release 1.6 is signed off, and the pending list is empty.
