# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros.

**Release 1.8, the layout of commit 2bf13c9 (the RTL of commit d6d9c86), passes `make signoff` from a clean checkout: SIGNOFF PASS.** On a clean checkout of commit 2bf13c9, `make final` and every project check of `make signoff` with its self-test passed (run one by one, in the order of that target, while the sign-off command ran on its own), among them the figures check with the `core_clk` skew over all 20,635 sinks at 36.2 ps at SS and 23.5 ps at FF against 60 ps, and the views check with 98 of 98 items (`runs/release_1_8.rst`, section 3). The whole sign-off run (`signoff run signoff/dmc.toml -j 4`, the sign-off step of `make signoff`) ended **SIGNOFF PASS**: 29 checks passed and five had nothing to judge, with the clock-pin slew at TT at 42.3 ps against 60 ps (section 4). No run with the release bars (`--release`) has been made on this layout, so that step is open. The pending list is empty. The run is `release_1_8` (`runs/release_1_8.rst`).

Release 1.8 is a new layout of the RTL of release 1.7 from the clock tree on, with one change to the tree step. In release 1.7 each SRAM clock pin hung on the register leaf whose buffer lay nearest the macro's centre, 19 to 71 um from the pin, so the macro's 25 fF sat at the far end of that leaf's wire, and a later step on the routed block gave four of the pins a buffer below their leaf to mend the leaf's slew at TT. The SRAM clock pins then arrived up to 343.1 ps at SS, and the `core_clk` sinks spread over 71.7 ps against the 60 ps skew limit, which the figures check did not see, since it judged the skew over the registers alone. The tree step now gives every SRAM clock pin a BUFx6f of its own beside the pin, fed from the same tree net as the register leaf buffer nearest the pin, and takes for a leaf only a net that drives register clock pins alone. The skew over all 20,635 `core_clk` sinks is 36.2 ps at SS and 23.5 ps at FF, and the figures check now judges it over all of them. The routed SRAM clock buffer step of release 1.7 (`flow/clock_slew.tcl`) has nothing left to do; it stays in the tree, no longer part of the build or CI, and runs at commit d29eca6.

**Release 1.7, the layout of commit d29eca6 (the RTL of commit d6d9c86), misses the `core_clk` skew over all its sinks: 71.7 ps at SS against 60 ps.** Its `make signoff` from a clean checkout passed, with the whole sign-off run ending SIGNOFF PASS (`runs/release_1_7.rst`, section 7), while the figures check of that commit judged the skew over the registers alone (24.9 ps). Release 1.8 replaces it.

Release 1.7 is a new layout of the whole RTL with one change, to the ingress. During a read-lane reset of one channel, the port's buffer of waiting reads of release 1.6 held reads of the other channel that no ordering rule holds back: a read that could be taken still entered the buffer in a cycle in which a waiting read left it, and only the oldest waiting read was checked, so a read of one channel that waited a short while stayed behind a read of the other held for the whole reset, until the buffer filled and the port held its writes. A read now enters the buffer only when it cannot itself be taken, and a waiting read is taken as soon as it can be and no older waiting read of its port is for the same channel or has the same ID hash (DMC interface document, section 2). Three bench parts that fail on the release 1.6 ingress check it.

**Release 1.6, the layout of commit 090bfae, is the last release signed off with the release bars; it does not hold the mends of releases 1.7 and 1.8.** On a clean checkout of commit d36e385 (that layout with the pending list emptied), `make final` and every project check of `make signoff` with its self-test passed (run one by one, in the order of that target), the views check with 98 of 98 items, and the whole sign-off run with the release bars (`signoff run signoff/dmc.toml -j 4 --release`) ended **SIGNOFF PASS**: 29 checks passed and five had nothing to judge. The pending list is empty. The run is `release_1_6` (`runs/release_1_6.rst`).

Release 1.6 is a new layout of the RTL of release 1.5 with one change to placement. Timing-driven global placement had buffered the input `core_rst_n` before the port buffers were inserted, so that input got no port buffer of its own, and placement's timing repair then left two reset-synchronizer flops on the port net; release 1.5's sign-off run failed `electrical` on it. Placement now puts a buffer back on any input that repair leaves bare and holds every input's buffer.

Release 1.5 is a new layout of the whole RTL, built by `make final` with the release flow. A read that cannot be
taken at once, for want of reorder space, because a read of its class and ID hash is in flight on the other
channel, or for want of queue room, now leaves its port's register slice for a buffer of 8 waiting reads, and
the descriptors behind it go on (DMC interface document, sections 2 and 4.4). In release 1.4 such a read held its
port, so during a read-lane reset one read beyond its channel's reorder space, or one read with an ID hash in
flight on the reset channel, stopped every write of both channels until the reset ended. Placement now hangs the
gates that read an output port ahead of the port's buffer, so the timing models no longer see the port's load
in the input checks, and the views check passes. The run is `release_1_5` (`runs/release_1_5.rst`).

Releases 1.1 and 1.2 were functional ECOs on the routed database of the release before them. Their make rules,
patches and sign-off configurations stay in the tree (`eco/`, `signoff/dmc_1_1.toml`, `signoff/dmc_1_2.toml`)
but are no longer part of the build or CI; they run at commit 94ea54a, where `make eco-final`, `make
eco12-final`, `make signoff-1.1` and `make signoff-1.2` build and sign off those layouts.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.8 | 1a17c3d (checked at 2bf13c9, RTL of d6d9c86) | new layout from the clock tree on, in which each SRAM clock pin has a leaf buffer of its own beside the pin | SIGNOFF PASS from `make signoff` on a clean checkout, every project check passing; not yet run with the release bars, `runs/release_1_8.rst` |
| 1.7 | d29eca6 (RTL of d6d9c86) | new layout of the RTL in which a waiting read leaves its port's buffer as soon as it can, behind only older reads of its channel or ID hash; SRAM clock pins over the slew target take a buffer of their own | not met: `core_clk` sinks spread over 71.7 ps at SS against 60 ps; SIGNOFF PASS from `make signoff` on a clean checkout, whose figures check judged the skew over the registers alone, `runs/release_1_7.rst` |
| 1.6 | 090bfae (checked at d36e385) | new layout of the release 1.5 RTL in which every input keeps its port buffer | SIGNOFF PASS with the release bars from a clean checkout, with every project check of `make signoff` passing, `runs/release_1_6.rst` |
| 1.5 | a931409 (bench at c99e9dd, record at 8742ace) | new layout of the RTL with a port buffer of waiting reads, and output port buffers that no internal gate sits behind | not signed off: project checks pass from a clean checkout; the whole sign-off run with `--record` ended SIGNOFF FAIL on `electrical` (`core_rst_n` without an input buffer), `runs/release_1_5.rst` |
| 1.4 | 0939959 (record at 18792da) | new layout of the RTL with writes kept moving through a read-lane reset and the head refill fix | SIGNOFF PASS with the release bars from a clean checkout, but `make signoff` failed its views check on three model arcs, so not signed off by the project's own rule, `runs/release_1_4.rst` |
| 1.3 | e4ee210 (bench and documents at 8281912) | new layout of the RTL with the window insertion rule and `axi_phase` on `core_clk` | SIGNOFF PASS with `--record` on the layout built in place, `runs/release_1_3.rst` |
| 1.2 | 6c06839 (rules at 94ea54a) | ECO on release 1.1: lane drain, write latency rule, ECO registers on scan | not signed off: clock slew 62.8 ps at TT against 60 ps on a rerouted leaf of release 1.1 (best 60.04 ps), `runs/release_1_2.rst` |
| 1.1 | efeb847 | ECO on release 1.0: refresh debt | SIGNOFF PASS with the release bars from `make signoff` on a clean checkout, `runs/release_1_1.rst` |
| 1.0 | e6961bc (layout of c535dda) | first release | SIGNOFF PASS from `make signoff` on a clean checkout and with the release bars, `runs/release_1_0.rst` |

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.8 (commit 2bf13c9), drawn by `flow/image.tcl` and reduced to 900
pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The outline is fixed in `flow/settings.tcl`. The figures below come from run `release_1_8`, the layout that
commit 2bf13c9 builds, in place and byte-identical from a clean checkout: layout figures from `make figures`,
which times the layout one corner per session on extracted parasitics with 5% derates and 25/8 ps uncertainty,
flow figures from the flow's routed report, and verdicts and sign-off figures from the whole sign-off run of
`make signoff` on a clean checkout of commit 2bf13c9 (`runs/release_1_8.rst`, section 4). The figures of earlier releases are in their run records and in this README at their
commits. Figures that rest on the SRAM models (typical-only timing with a 10% derate, 3 mW a macro) are
estimates.

| Target | Limit | Release 1.8 (run `release_1_8`) | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | sign-off slack passes in func and shift at SS, TT and FF (worst setup +0.8 ps and hold +1.5 ps at TX lane pins at SS, other paths +23.9 ps setup at SS, worst hold at FF +4.9 ps at a TX pin, +6.1 ps elsewhere); flow report core_clk +12.2 ps setup at SS, +6.1 ps hold at FF (estimates: SRAM paths); the sdc, constrained and exceptions checks passed | met |
| `axi_phase` output | one core period, 375 ps outside the block against the mean `core_clk` arrival (DMC integration notes, section 2) | +269.5 ps of setup slack at SS (`make views-sdc-check`); sign-off slack check passed | met |
| TX lanes, bit to clock | within 30 ps at SS and FF | worst skew -11.4 ps at SS, -11.6 ps at FF; worst window slack +0.7 ps at SS, +3.0 ps at FF | met |
| TX lanes, between lanes | 100 ps | 14.8 ps at SS, 17.0 ps at FF | met |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 6.7 / 11.2 ps, insertion 77.3 / 80.5 ps at SS; setup +353.1 ps, hold +78.2 ps | met |
| RX domain, whole | reported, no limit | insertion 70.6 to 133.4 ps (A), 69.3 to 140.5 ps (B) at SS | -- |
| core_clk insertion, skew | 380 ps, 60 ps | 273.0 to 309.2 ps and 36.2 ps at SS, 164.9 to 188.3 ps and 23.5 ps at FF, over all 20,635 sinks, the 18 SRAM clock pins included (registers alone 18.0 ps at SS) | met |
| cfg_clk insertion | 450 ps | 272.4 to 286.8 ps at SS | met |
| Clock slew | 60 ps at TT (sign-off) | 42.3 ps at TT, 0 of 25,306 register clock pins over (sign-off clocks check); 49.8 ps over the register and SRAM clock pins on the flow's extraction | met |
| Placed cells | about 85,000 estimated; corrected to the count at `WINDOW_ENTRIES` = 12 | 109,777 synthesized, 127,896 standard cells routed (scan-flop output inverters and hold buffers) | corrected |
| SLVT share | at most 32% | 6.6% of standard cells | met |
| Outline | die 301.644 x 189.270 um, fixed at RTL freeze (1.6:1 at 62% of the frozen RTL's cells) | core 299.484 x 187.110 um, die 301.644 x 189.270 um, as in release 1.0; 65.3% of the core with the new RTL's cells | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | met |
| Router DRC | none | 0 after detailed routing, after the routed repair, the lane ECO and the scan input hold | met |
| Static IR drop | 3% | VDD 2.00%, VSS 2.05% at 178.8 mW (sign-off; estimates, with the SRAMs at 3 mW each) | met |
| Critical read latency | 8 cycles | 5 cycles (sign-off bench run) | met |
| Streaming column gap | 2 cycles | 2 cycles over 3,200 column commands (sign-off bench run); 4 cycles when every wait in a streaming slot is counted, a read waiting at its port included | met |
| Write column gap, both channels writing | 2 cycles | 2 cycles (sign-off bench run) | met |
| Coverage | 90% lines and branches | 100% of 1,165 lines and 454 branches (sign-off coverage) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS of the whole run of `make signoff` from a clean checkout of commit 2bf13c9, every project check passing; no run with the release bars yet on this layout | met; release bars open |

The planned size is corrected, not missed: the requirements estimate about 85,000 placed cells, and even at 12
window entries, the bottom of the range, synthesis gives about 110,000. The DMC specification (section 1.1) gives
the synthesized cells by unit as counted for release 1.0. The locked limits hold the cell count to a ceiling of
170,000, set at twice the planned size because synthesis settings alone move the count by half.

## What is closed and what is open

Closed: the specification and its review table, the interface document and integration notes, the two
protocol models, the RTL of every unit at full size, the self-checking testbench (twelve runs in Verilator, also
on the synthesized and final netlists in sign-off, with the mutant check), the constraints of both modes, the
floorplan, the supply grid with its M8/M9 mesh, 16 scan chains (shifted through in simulation of the final
netlist), designed clock trees with matched TX lane leaves and a leaf buffer of its own for each SRAM clock pin,
routing with a repair on the extracted wires, the lane ECO and the scan input hold stage with no router
violation, GDS, the hand-off views with standalone constraints per mode and corner, the lane table
(`doc/lanes.rst`, every lane within its budget), and the project's own checks, each with a bad input that
fails.

The whole sign-off run of `make signoff` from a clean checkout of commit 2bf13c9 (`runs/release_1_8.rst`,
section 4) gave these verdicts.

| Verdict | Checks |
|---|---|
| PASS | lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions, goals, record |
| N/A | frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed) |

The shared timing audit of sdc, exceptions, constrained and clocks ended after about 2 hours, inside its
time-out of 240 minutes (`patience = 4`). The record check compared 23 figures with `runs/signoff.csv`, whose
cell area, wire length, power, slacks and synthesized cells come from the release 1.7 layout of commit d6d9c86
(partial runs with `--record`, `runs/release_1_7.rst`, section 4) and whose other figures from the release 1.5
layout (`runs/release_1_5.rst`, section 6); each was within its bound. The rtl check proved every output,
register, clock, reset and macro input of the final netlist equal to the RTL.

What sign-off ran and what it did not, as its notes say: the DRC deck ran on a sample of the die's windows
(another `--seed` draws other windows), and the markers in the rules that stock blocks break too are not
judged; LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and took the SRAMs
as their LEF pins; the crossing search skipped the shift mode, which only shifts the chains; equivalence and the
rtl comparison held `scan_en` and `scan_mode` at 0; power comes from a run without cell delays, so glitch power is
left out, and power and IR drop rest on the SRAMs' stated power, so they are estimates. The exceptions check
notes that the two multicycle statements of `constraints/func.sdc` (lines 116 and 119) are not proved by
sign-off; they have the bench's lane check, not a proof (below).

Project checks from the clean checkout of commit 2bf13c9, each with its self-test where it has one
(`runs/release_1_8.rst`, section 3): figures (17), floorplan, equivalence, views, the views check against flat
timing (98 of 98 items), reset check, scan shift simulation of all 16 chains, the bench's lane and refresh
self-tests, the lane table and the two runs at 32 window entries passed. The views check lists the zero output
delay that the constraints give the lane clock pins, only so that they are not unconstrained, at +10.3 ps at SS;
it is not judged, sign-off does not time it, and the integration notes (section 1.4) say what it means for the
chip.

The pending list (`signoff/pending`) is empty.

Open, listed weaknesses that do not fail a check:

- the window's limits (DMC specification, section 4.1) keep a class, and the writes, out of no more than the
  limits say: with `WINDOW_ENTRIES - 2` reads held through a read-lane reset, the writes of both classes share
  two entries, and a critical write there that is not carried over waits for its critical slot. A write that
  depends on a read waiting for the reset (same class, bank and row) waits until the reset ends, as the ordering
  rule requires. If that read is still in its queue, the writes of its class accepted after it wait behind it
  in the queue; once the channel's 128 buffer slots are held by waiting writes, the write descriptors of both
  channels wait at their slice (DMC interface document, sections 4.2 and 4.4). A read that waits at its port
  goes to the port's buffer of 8 waiting reads, and later reads of the port to its channel or with its ID hash
  wait behind it there; a ninth read that must wait holds its port, and the descriptors behind it wait until the
  reset ends (sections 2 and 4.4).
- the read queue search that decides whether a write may pass takes two cycles for each entry in the queue's
  macro and starts again after a pop or a head read, so a write behind 256 waiting streaming reads of its bank
  can wait about 520 cycles before it is inserted; the bench's parts queue at most 16 reads. The per-bank counts
  and the searches grew the synthesized cells from 100,849 (release 1.3) to 103,092.
- while a queue refills its head after back-to-back pops, neither head of its class is inserted, which can cost
  the class one or two insertion cycles; the bench figures (critical read latency, column gaps) did not change.
- the bench parts of release 1.4 (`runs/release_1_4.rst`, section 2) each draw one set of timing values; whether
  the reads of two of them entered the window is not checked, only that they were accepted before the reset.
- the eight parts of release 1.5 (`runs/release_1_5.rst`, section 2) allow a critical write a whole frame, so a
  change that held one back for up to a frame would pass; `window_rx_buffer_full` relies on the slice holding two
  descriptors; no part fills a read queue; the copies of the ingress with a term taken out ran at 12 entries
  with two seeds. `make bench` runs each part at one seed, and so at one point of the frame.
- the three parts of release 1.7 (`runs/release_1_7.rst`, section 2) each draw one set of timing values and one
  point of the frame per seed; that the critical part's reads of A reach the buffer because the queue's room flag
  drops between back-to-back pushes was not checked in a waveform; no part fills the buffer with reads of both
  channels at once.
- the ingress's assertions on the buffer of waiting reads (the age matrix orders every pair; a picked read has no
  older waiting read of its channel or ID hash) are checked only in a build of the bench with `--assert`, which
  ran six of the twelve runs for release 1.7 (`runs/release_1_7.rst`, section 2); `make bench` and sign-off build
  without assertions.
- the views check compares the model arcs of three fabric inputs, one read-lane input and two outputs. The
  AXI4-Lite inputs, whose ready outputs had the same port-buffer fault, are not compared, because their clock is
  generated inside the block and the check's wrapper times against clock ports.
- hold buffers are 5.1% of the standard cells (6,526 of 127,896 in the final netlist of release 1.8, `make
  hold-report`). The two large classes
  have causes and fixes recorded for area recovery (`runs/closure_12.rst`, `runs/release_1_0.rst`): cells before
  SRAM inputs (50 ps library hold time, macro clock pins later than their launching registers) and cells on scan
  links between flops on different clock leaves (chains stitched before the tree).
- two mutants of the refresh logic (`refa_again` without its room term, `ref_lost` reset to 0) survived all
  twelve runs of the release 1.2 bench, as the reasoning of release 1.1 said: neither changes an output that any
  port can see (`runs/release_1_2.rst`, section 4), so no test was written for them.
- the bench keeps a process in the DRAM model that waits a quarter period after each `core_clk` edge: without
  it the simulator once missed a `core_clk` edge in the bench's processes in `reset_rx`. The cause was not
  found; the lane check would report it if it came back.
- streaming after an all-bank refresh: a read waits in its port's buffer of waiting reads until its bursts fit in
  the 64 reorder slots of its channel and class, and the later reads of its channel wait behind it. The goal
  figure counts only gaps where a read in the window was ready (2 cycles); the figure that counts every wait in a
  streaming slot is 4 cycles (sign-off bench run of release 1.8).
- the SRAM views are typical-only, so every figure that rests on them is an estimate.
- the tree step moves the six top-row macros 18 nm up onto the track grid, so they reach 18 nm past the core's
  top edge (inside the die). The floorplan check reads the placed database and does not see it; sign-off's
  macros check passes.
- the TX lane window is set by two multicycle statements (setup on the launching edge, hold one edge earlier)
  from `core_clk` data to the forwarded lane clocks (`constraints/func.sdc`, lines 116 and 119). Sign-off notes
  them as needing the project's proof or assertion. The reason is stated beside them: the PHY takes each word with
  the forwarded edge that launched it, and data and lane clock leave one leaf of the core tree. The bench's lane
  check asserts that same-edge relation at the pins of all six lanes in every run, and `make bench-lane-selftest`
  shows it failing on a transmitter copy with the command-lane flops on the falling edge; it is a check in
  simulation, not a proof, and the delays themselves are left to the timing checks.
- the flow's shift-mode hold at the scan inputs reads about 10 ps more than sign-off's, so the scan input hold
  stage pads them to 20 ps in the flow's timing.

## Building

The project needs the installed `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the block
off), Verilator, OpenROAD and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make model` also needs rumur (Debian package).

| Command | Result |
|---|---|
| `make final` | synthesis, floorplan, placement, clock trees, routing with a repair on the extracted wires, lane ECO and scan input hold on the routed block, final DEF, netlist, GDS and picture under `build/dmc/` |
| `make figures` | the layout figures at SS and FF against their limits (`scripts/figures/README.rst`) |
| `make lanes` | `doc/lanes.rst`, the PHY lane table at SS and FF from the routed layout (`scripts/lanes/README.rst`) |
| `make hold-report` | the hold buffers of the routed layout by path class, with causes and savings (`scripts/hold/README.rst`) |
| `make views` | LEF, Liberty and SPEF per corner, netlist, and a standalone SDC per mode and corner for chip integration (DMC integration notes, section 1) |
| `make views-sdc-check` | each written SDC read into a fresh timer on the final netlist and SPEF against the flow's slacks, and the models' arcs against flat timing |
| `make synth-units` | the synthesized cells by unit (DMC specification, section 1.1) |
| `make check-floorplan` | the placed design against its floorplan and scan targets |
| `make scan-sim` | a shift through all 16 scan chains of the final netlist |
| `make reset-x` | a four-state simulation in which no control output is unknown after reset |
| `make equiv` | equivalence of the final netlist with the RTL |
| `make bench` | the twelve testbench runs in Verilator; `make bench-lane-selftest` shows the TX lane check failing on a bad transmitter, and `make bench-refresh-selftest` the refresh check on a bad bank state |
| `make bench-sim` | the twelve testbench runs in four-state simulation |
| `make bench-window32` | the testbench runs that hold the window parts, with the block built at 32 window entries |
| `make model` | the Murphi models (outside CI, about 10 minutes) |
| `make signoff` | `make final`, the checks above with their self-tests, then the whole sign-off run of `signoff/dmc.toml`; `SIGNOFF_ARGS=--release` applies the release bars (outside CI) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutants, the reset check, the flow to GDS, sign-off's early and layout checks, the floorplan check and equivalence. The 32-entry bench and the other project checks run in `make signoff` only |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, generated lane table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, DRAM model, reference model, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout flow by stage, lane ECO, scan input hold, views; floorplan check, layout figures, lane table, hold buffer report, scan shift simulation; the ECO scripts of releases 1.1 and 1.2 (`flow/eco_*`, `flow/def_*`), run at commit 94ea54a; the routed SRAM clock buffer step of release 1.7 (`flow/clock_slew.tcl`), run at commit d29eca6 |
| `eco/` | releases 1.1 and 1.2 (`eco/release_1_2/`): RTL and bench patches, changed-register lists, design descriptions and make rules of the ECOs, run at commit 94ea54a and no longer part of the build |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `signoff/` | sign-off configuration of the block (`dmc.toml`), those of the ECO releases 1.1 and 1.2 (run at commit 94ea54a), the locked limits and the pending list |
| `runs/` | run table and records |
| `tests/cases/` | the project's own bad inputs |
