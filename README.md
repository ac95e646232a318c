# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros.

The block is **not signed off**. It reaches GDS with no router violation, and the last whole sign-off run, on
the layout built from commit d8c5093, passed 27 checks, among them the register-by-register comparison with the
RTL (with no register listed), slack and electrical in both modes at every corner, static IR drop, gate-level
simulation, DRC, LVS, equivalence, the mutants and the bench goals. It failed one, clocks, on 4 clock pins whose
slew at TT was 82.9 ps against 60 ps. The cause is fixed in commit 14b9938, whose layout has been built and
measured but not yet judged by a whole sign-off run (below).

![Routed layout](doc/layout.png)

The picture is the routed layout built from commit d8c5093, drawn by `flow/image.tcl` and reduced to 900
pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The RTL was frozen at commit 58c2f32 and changed once since, at commit d8c5093 (a packed array, no change of
function; DMC specification, section 1). The outline is fixed in `flow/settings.tcl`. Every layout figure comes
from the layout built from commit d8c5093 (run `closure_12`, `runs/closure_12.rst`): `make figures` times it one
corner per session on extracted parasitics with 5% derates and 25/8 ps uncertainty. The sign-off verdicts come
from the whole `signoff run` on that layout with the configuration of commit 3193c50 (run `full5`, excerpt in
`runs/closure_12/signoff.txt`, figures in `runs/signoff.csv`). Figures that rest on the SRAM models (typical-only
timing with a 10% derate, 3 mW a macro) are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | sign-off slack passes in func and shift at SS, TT and FF (worst setup +0.7 ps at a TX lane pin, register paths +48.1 ps; worst hold +1.0 ps); flow report core_clk +39.3 ps setup at SS, +9.0 ps hold at FF (estimates: SRAM paths) | met |
| TX lanes, bit to clock | within 30 ps at SS and FF | worst window slack +1.0 ps at SS, +3.4 ps at FF | met |
| TX lanes, between lanes | 100 ps | 18.2 ps at SS, 15.0 ps at FF | met |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 9.7 / 15.4 ps, insertion 74.8 / 81.1 ps at SS; setup +318.4 ps, hold +76.8 ps | met |
| RX domain, whole | reported, no limit | insertion 65.1 to 158.8 ps (A), 65.7 to 142.9 ps (B) at SS | -- |
| core_clk insertion, skew | 380 ps, 60 ps | 272.5 to 345.2 ps and 44.8 ps at SS, SRAM clock pins in the insertion | met |
| cfg_clk insertion | 450 ps | 275.6 to 293.7 ps at SS | met |
| Placed cells | about 85,000 estimated; corrected to the count at `WINDOW_ENTRIES` = 12 | 96,917 synthesized, 115,634 standard cells routed (scan-flop output inverters and hold buffers); by unit in the DMC specification, section 1.1 | corrected |
| SLVT share | at most 32% | 7.6% of standard cells | met |
| Outline | 1.6:1, 62% utilization | core 299.484 x 187.110 um, die 301.644 x 189.270 um (57,092 um2), 62.0% | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | met |
| Router DRC | none | 0 after detailed routing, after the routed repair and after the lane ECO | met |
| Static IR drop | 3% | VDD 1.99%, VSS 2.03% at 174.1 mW (sign-off; estimates, with the SRAMs at 3 mW each) | met |
| Critical read latency | 8 cycles | 5 cycles (sign-off bench run) | met |
| Streaming column gap | 2 cycles | 2 cycles over 3,200 column commands (sign-off bench run); 6 cycles when every wait in a streaming slot is counted, a read waiting at its port included (`bench_stream_col_gap_all_cycles`) | met |
| Write column gap, both channels writing | 2 cycles | 2 cycles (sign-off bench run) | met |
| Coverage | 90% lines and branches | 100% of 997 lines, 99.8% of 402 branches (sign-off coverage) | met |
| Sign-off | SIGNOFF PASS | whole run SIGNOFF FAIL: 27 checks pass, clocks fails on clock slew at TT (4 pins); fix built, not yet judged | open |

The planned size is corrected, not missed: the requirements estimate about 85,000 placed cells, and even at 12
window entries, the bottom of the range, synthesis gives about 97,000. The DMC specification (section 1.1) gives
the synthesized cells by unit. The locked limits hold the cell count to a ceiling of 170,000, set at twice the
planned size because synthesis settings alone move the count by half.

## What is closed and what is open

Closed: the specification and its review table, the two protocol models, the RTL of every unit at full size
(frozen, with one change of form since), the self-checking testbench (twelve runs, passing in Verilator, in four
states and on the synthesized and final netlists, with the mutant check passing and the last survivor now
caught), the constraints of both modes, the frozen floorplan, the supply grid with its M8/M9 mesh, 16 scan
chains (shifted through in simulation of the final netlist), designed clock trees with matched TX lane leaves,
routing with a repair on the extracted wires and the lane ECO with no router violation, GDS, the hand-off views
with standalone constraints per mode and corner, the lane table (`doc/lanes.rst`, every lane within its budget),
and the project's own checks (layout figures, lane table, views against flat timing, reset check, floorplan
check, scan shift simulation, equivalence, each with a bad input that fails).

The whole sign-off run on the layout built from commit d8c5093 (`signoff run signoff/dmc.toml -j 4 --record`,
2 hours 28 minutes; excerpt in `runs/closure_12/signoff.txt`) gave these verdicts:

| Verdict | Checks |
|---|---|
| PASS | lock, size, placement, design, structure, grid, lvs, crossings, equiv, coverage, rtl, bench, macros, parasitics, electrical, slack, corners, power, ir, routing, gatesim, drc, mutants, exceptions, constrained, sdc, goals |
| N/A | frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed), record (figures written to `runs/signoff.csv`, nothing to compare yet) |
| FAIL | clocks: 17 of 19 items; slew at TT in func and shift, 82.9 ps against 60 ps on 4 clock pins |

Since the previous whole run, the rtl check passes with no register under `[[retimed]]`: synthesis names the
bits of unpacked arrays as the check's RTL reader does, and the write delay line is a packed array
(`runs/closure_12.rst`). The route stage repairs both corners on the extracted wires. The bench catches the
mutant that held off the synchronized core reset.

Open:

- clocks, slew at TT (pending rows `dmc:clocks:slew/func/TT` and `dmc:clocks:slew/shift/TT`): after the tree was
  built, two SRAM clock pins 50 um apart were moved onto one BUFx8 leaf that had been sized for four flops, whose
  other sinks then saw 82.9 ps of slew. Commit 14b9938 gives each macro a leaf of its own at BUFx16f. Its layout
  was built (router 0 violations, `make figures` 17 of 17, core_clk insertion 318.4 ps and register skew 29.3 ps
  at SS; `equiv`, `scan-sim` and `check-floorplan` pass; `signoff run --only slack,electrical` passes, worst
  setup +0.4 ps, hold +0.9 ps) and timed at TT on the extracted wires in a session of its own, outside sign-off:
  worst clock-pin slew 58.5 ps, no pin over 60 ps. The whole sign-off run on that layout is the next step; every
  other figure in this README is from the layout of d8c5093.
- release 1.0 is not declared: it needs the whole run above to pass, then `make signoff` from a clean checkout
  and `signoff run signoff/dmc.toml --release`, neither run yet.
- hold buffers are 8.0% of the standard cells (9,201). The two large classes have clear causes and fixes,
  recorded for area recovery after release (`runs/closure_12.rst`): 5,044 before SRAM inputs (50 ps library
  hold time, macro clock pins later than their launching registers) and 3,118 on scan links between flops on
  different clock leaves (chains stitched before the tree).
- a refresh slot that starts within TIMING_RFC + TIMING_RP of the previous REFA issues no REFA and reports
  nothing; the specification's template rules (section 4.6) leave the spacing to software.
- streaming after an all-bank refresh: a read waits at its port until its bursts fit in the 64 reorder slots of
  its channel and class, and holds the port for both channels meanwhile. The goal figure counts only gaps where
  a read in the window was ready (2 cycles); the figure that counts every wait in a streaming slot is 6 cycles,
  and its 6-cycle gaps in that run were row-activate waits after a carried-over critical column.
- the SRAM views are typical-only, so every figure that rests on them is an estimate.

## Building

The project needs the installed `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the block
off), Verilator, OpenROAD and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make model` also needs rumur (Debian package).

| Command | Result |
|---|---|
| `make final` | synthesis, floorplan, placement, clock trees, routing with a repair on the extracted wires, lane ECO, final DEF, netlist, GDS and picture under `build/dmc/` |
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
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the Murphi models (outside CI, about 10 minutes) |
| `make signoff` | all of the above with their self-tests, then the whole sign-off run (outside CI, about three hours) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, generated lane table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, DRAM model, reference model, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout flow by stage, lane ECO, views; floorplan check, layout figures, lane table, hold buffer report, scan shift simulation |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `signoff/` | sign-off configuration and locked limits (a `pending` list holds open items when there are any) |
| `runs/` | run table and records |
| `tests/cases/` | the project's own bad inputs |
