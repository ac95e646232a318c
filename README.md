# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros.

**Release 1.3, the layout of commit e4ee210, is signed off.** The whole sign-off run with `--record` on the layout of commit e4ee210, built in place, ended **SIGNOFF PASS** (28 checks passed, nothing pending, nothing failed; `runs/release_1_3/signoff_record.txt`). The later commits change only the bench and its build (the window parts, which passed sign-off's design, bench and mutant checks on their own at commit 1afdcf0), documents and `runs/`. No clean-checkout `make signoff` or `--release` run of this layout has been made.

Release 1.3 is a new layout of the whole RTL, built by `make final` with the release flow. The RTL holds the
functions of releases 1.1 and 1.2 (refresh debt, lane drain and write latency rule) and a new insertion rule of
the scheduling window (DMC specification, section 4.1): each class holds at most `WINDOW_ENTRIES - 4` entries,
the reads of one class at most `WINDOW_ENTRIES - 5` and all reads at most `WINDOW_ENTRIES - 2`, no read is
inserted while the core sees the channel's read-lane reset, and a write may pass a blocked read of its class when
no queued read of the class is for its bank. In release 1.2 a critical backlog kept a streaming read out of the
window for as long as it lasted, and writes stopped for the whole of a read-lane reset. `axi_phase` is timed
against `core_clk` with 375 ps outside the block (DMC integration notes, section 2), where it had 830 ps
against `cfg_clk`. The layout ends with two ECO stages on the routed block: the lane bits are centred on the
routed wires, and the paths from the scan inputs get hold cells (`flow/scan_hold.tcl`). The run is `release_1_3`
(`runs/release_1_3.rst`).

Releases 1.1 and 1.2 were functional ECOs on the routed database of the release before them. Their make rules,
patches and sign-off configurations stay in the tree (`eco/`, `signoff/dmc_1_1.toml`, `signoff/dmc_1_2.toml`)
but are no longer part of the build or CI; they run at commit 94ea54a, where `make eco-final`, `make
eco12-final`, `make signoff-1.1` and `make signoff-1.2` build and sign off those layouts.

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.3 | e4ee210 (bench and documents at c7b05e8) | new layout of the RTL with the window insertion rule and `axi_phase` on `core_clk` | SIGNOFF PASS |
| 1.2 | 6c06839 (rules at 94ea54a) | ECO on release 1.1: lane drain, write latency rule, ECO registers on scan | not signed off: clock slew 62.8 ps at TT against 60 ps on a rerouted leaf of release 1.1 (best 60.04 ps), `runs/release_1_2.rst` |
| 1.1 | efeb847 | ECO on release 1.0: refresh debt | SIGNOFF PASS with the release bars from `make signoff` on a clean checkout, `runs/release_1_1.rst` |
| 1.0 | e6961bc (layout of c535dda) | first release | SIGNOFF PASS from `make signoff` on a clean checkout and with the release bars, `runs/release_1_0.rst` |

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.3 (commit e4ee210), drawn by `flow/image.tcl` and reduced to 900
pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The outline is fixed in `flow/settings.tcl`. The figures below come from run `release_1_3`, the layout that
commit e4ee210 builds: layout figures from `make figures`, which times the layout one corner per session on extracted
parasitics with 5% derates and 25/8 ps uncertainty, flow figures from the flow's routed report, and verdicts and
sign-off figures from the whole sign-off run with `--record` (`runs/release_1_3.rst`). The figures of earlier
releases are in their run records and in this README at commit 94ea54a. Figures that rest on the SRAM models
(typical-only timing with a 10% derate, 3 mW a macro) are estimates.

| Target | Limit | Release 1.3 (run `release_1_3`) | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | sign-off slack passes in func and shift at SS, TT and FF (worst setup +0.8 ps and hold +1.1 ps at TX lane pins, register paths +22.1 ps setup and +8.1 ps hold); flow report core_clk +13.9 ps setup at SS, +8.6 ps hold at FF (estimates: SRAM paths) | met |
| `axi_phase` output | one core period, 375 ps outside the block against the mean `core_clk` arrival (DMC integration notes, section 2) | +222.9 ps of setup slack at SS (`make views-sdc-check`); sign-off slack passes | met |
| TX lanes, bit to clock | within 30 ps at SS and FF | worst skew -11.2 ps at SS, -10.9 ps at FF; worst window slack +0.6 ps at SS, +3.1 ps at FF | met |
| TX lanes, between lanes | 100 ps | 14.5 ps at SS, 11.1 ps at FF | met |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 11.7 / 19.0 ps, insertion 81.5 / 84.0 ps at SS; setup +352.0 ps, hold +74.4 ps | met |
| RX domain, whole | reported, no limit | insertion 69.8 to 147.4 ps (A), 64.9 to 148.0 ps (B) at SS | -- |
| core_clk insertion, skew | 380 ps, 60 ps | 265.8 to 308.4 ps and 30.5 ps at SS, SRAM clock pins in the insertion | met |
| cfg_clk insertion | 450 ps | 275.9 to 284.3 ps at SS | met |
| Clock slew | 60 ps at TT (sign-off) | 58.2 ps worst clock pin (`u_comp_b.clear_seen`), none over | met |
| Placed cells | about 85,000 estimated; corrected to the count at `WINDOW_ENTRIES` = 12 | 100,849 synthesized, 119,570 standard cells routed (scan-flop output inverters and hold buffers) | corrected |
| SLVT share | at most 32% | 5.5% of standard cells | met |
| Outline | die 301.644 x 189.270 um, fixed at RTL freeze (1.6:1 at 62% of the frozen RTL's cells) | core 299.484 x 187.110 um, die 301.644 x 189.270 um, as in release 1.0; 63.0% of the core with the new RTL's cells | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | met |
| Router DRC | none | 0 after detailed routing, after the routed repair, the lane ECO and the scan input hold | met |
| Static IR drop | 3% | VDD 2.01%, VSS 2.05% at 175.1 mW (sign-off; estimates, with the SRAMs at 3 mW each) | met |
| Critical read latency | 8 cycles | 5 cycles (sign-off bench run) | met |
| Streaming column gap | 2 cycles | 2 cycles over 3,200 column commands (sign-off bench run); 6 cycles when every wait in a streaming slot is counted, a read waiting at its port included | met |
| Write column gap, both channels writing | 2 cycles | 2 cycles (sign-off bench run) | met |
| Coverage | 90% lines and branches | 100% of 1,063 lines and 418 branches (sign-off coverage) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (whole run with `--record`, commit e4ee210) | met |

The planned size is corrected, not missed: the requirements estimate about 85,000 placed cells, and even at 12
window entries, the bottom of the range, synthesis gives about 100,000. The DMC specification (section 1.1) gives
the synthesized cells by unit as counted for release 1.0. The locked limits hold the cell count to a ceiling of
170,000, set at twice the planned size because synthesis settings alone move the count by half.

## What is closed and what is open

Closed: the specification and its review table, the interface document and integration notes, the two
protocol models, the RTL of every unit at full size, the self-checking testbench (twelve runs in Verilator, also
on the synthesized and final netlists in sign-off, with the mutant check), the constraints of both modes, the
floorplan, the supply grid with its M8/M9 mesh, 16 scan chains (shifted through in simulation of the final
netlist), designed clock trees with matched TX lane leaves and a leaf of its own for each SRAM clock pin,
routing with a repair on the extracted wires, the lane ECO and the scan input hold stage with no router
violation, GDS, the hand-off views with standalone constraints per mode and corner, the lane table
(`doc/lanes.rst`, every lane within its budget), and the project's own checks (layout figures, lane table, views
against flat timing, reset check, floorplan check, scan shift simulation, equivalence, the bench's refresh and
lane self-tests, each with a bad input that fails).

Release 1.3's sign-off runs (`runs/release_1_3.rst`, section 6) gave these verdicts. Run a, on the layout of
commit ab2e3ca, failed slack only, at the shift-mode hold of `scan_in[0]` (-12.9 ps at FF), which the scan input
hold stage of commit a4ad831 mended. Run b is on the layout of commit e4ee210.

| Verdict | Checks (run b) |
|---|---|
| PASS | lock, size, placement, design, structure, grid, crossings, lvs, bench, equiv, parasitics, electrical, slack, corners, macros, rtl, coverage, power, ir, routing, gatesim, drc, mutants, exceptions, constrained, clocks, sdc, goals |
| N/A | frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed), record (it wrote the figures, and compared none) |
| FAIL | none |
What sign-off ran and what it did not, as its notes say: the DRC deck ran on a sample of the die's windows
(258 rules; another `--seed` draws other windows), and the markers in the rules that stock blocks break too are
not judged (110,867 in 16 rules in run a); LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS
deck, and took the SRAMs as their LEF pins; the crossing search skipped the shift mode, which only shifts the
chains; equivalence and the rtl comparison held `scan_en` and `scan_mode` at 0; power comes from a run without
cell delays, so glitch power is left out, and power and IR drop rest on the SRAMs' stated power, so they are
estimates. The exceptions check notes that the two multicycle statements of `constraints/func.sdc` (lines 116
and 119) are not proved by sign-off; they have the bench's lane check, not a proof (below).

Project checks on the layout of commit e4ee210, each with its self-test where it has one, all passed: figures
(17), floorplan, equivalence, views, views against flat timing (82), reset check, scan shift simulation of all
16 chains, the bench's lane and refresh self-tests, the lane table, the twelve bench runs and the two runs at 32
window entries (`runs/release_1_3.rst`, sections 4 and 5).

The pending list (`signoff/pending`) is empty. Release 1.2's clock slew row left it with the ECO configuration
that it belonged to; release 1.3's new clock trees are built by the release flow.

Open, listed weaknesses that do not fail a check:

- the window's limits (DMC specification, section 4.1) keep a class, and the writes, out of no more than the
  limits say: with `WINDOW_ENTRIES - 2` reads held through a read-lane reset, the writes of both classes share
  two entries, and a critical write there that is not carried over waits for its critical slot. A write that
  depends on a queued read of its class (same bank) waits behind it until the reset ends, as the ordering rule
  requires.
- the per-bank counts of queued reads that let a write pass a blocked read add 64 counters to the block; the
  window's part of the synthesized cells grew from 96,766 to 100,849 cells in all.
- hold buffers are 6.9% of the standard cells (8,201 in the final netlist). The two large classes
  have causes and fixes recorded for area recovery (`runs/closure_12.rst`, `runs/release_1_0.rst`): cells before
  SRAM inputs (50 ps library hold time, macro clock pins later than their launching registers) and cells on scan
  links between flops on different clock leaves (chains stitched before the tree).
- two mutants of the refresh logic (`refa_again` without its room term, `ref_lost` reset to 0) survived all
  twelve runs of the release 1.2 bench, as the reasoning of release 1.1 said: neither changes an output that any
  port can see (`runs/release_1_2.rst`, section 4), so no test was written for them.
- the bench keeps a process in the DRAM model that waits a quarter period after each `core_clk` edge: without
  it the simulator once missed a `core_clk` edge in the bench's processes in `reset_rx`. The cause was not
  found; the lane check would report it if it came back.
- the bench was not run in four states (`make bench-sim`) on this RTL.
- streaming after an all-bank refresh: a read waits at its port until its bursts fit in the 64 reorder slots of
  its channel and class, and holds the port for both channels meanwhile. The goal figure counts only gaps where
  a read in the window was ready (2 cycles); the figure that counts every wait in a streaming slot is 6 cycles.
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
| `flow/`, `scripts/` | layout flow by stage, lane ECO, scan input hold, views; floorplan check, layout figures, lane table, hold buffer report, scan shift simulation; the ECO scripts of releases 1.1 and 1.2 (`flow/eco_*`, `flow/def_*`), run at commit 94ea54a |
| `eco/` | releases 1.1 and 1.2 (`eco/release_1_2/`): RTL and bench patches, changed-register lists, design descriptions and make rules of the ECOs, run at commit 94ea54a and no longer part of the build |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `signoff/` | sign-off configuration of the block (`dmc.toml`), those of the ECO releases 1.1 and 1.2 (run at commit 94ea54a), the locked limits and the pending list |
| `runs/` | run table and records |
| `tests/cases/` | the project's own bad inputs |
