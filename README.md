# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros. The block is **not signed off**: it reaches GDS with no router
violation, and the last whole sign-off run passed 27 checks, among them slack and electrical in both modes at
every corner, static IR drop, gate-level simulation, DRC, LVS, equivalence and the bench goals. It failed one,
clocks, on the read-lane capture flops, which are clocked early on purpose for pin timing; they are now listed
as such in the sign-off configuration, and that check alone then passes (below).

![Routed layout](doc/layout.png)

The picture is the routed layout built from commit aef9b27, drawn by `flow/image.tcl` and reduced to 900
pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The RTL is frozen at commit 58c2f32, and the outline is fixed in `flow/settings.tcl`. The layout figures come
from the layout built from commit aef9b27 (run `grid_12`, `runs/grid_12.rst`): `make figures` times it one
corner per session on extracted parasitics with 5% derates and 25/8 ps uncertainty. The sign-off verdicts come
from the whole `signoff run` on that layout with the configuration of commit 6148143.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | sign-off slack passes in func and shift at SS, TT and FF (worst setup +1.3 ps, hold +1.8 ps); flow report core_clk +11.4 ps setup at SS, +6.2 ps hold at FF | met |
| TX lanes, bit to clock | within 30 ps at SS and FF | worst window slack +1.5 ps at SS, +2.9 ps at FF | met |
| TX lanes, between lanes | 100 ps | 12.6 ps at SS, 12.3 ps at FF | met |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 15.2 / 19.0 ps, insertion 81.4 / 80.8 ps at SS; setup +307 ps, hold +79.5 ps | met |
| core_clk insertion, skew | 380 ps, 60 ps | 274.3 to 319.1 ps and 29.5 ps at SS, SRAM clock pins in the insertion | met |
| cfg_clk insertion | 450 ps | 282.7 to 291.0 ps at SS | met |
| Placed cells | about 85,000 | 114,858 standard cells routed (96,309 synthesized) at `WINDOW_ENTRIES` = 12 | over, pending |
| SLVT share | at most 32% | 4.8% of standard cells | met |
| Outline | 1.6:1, 62% utilization | core 299.484 x 187.110 um, die 301.644 x 189.270 um, 62.1% | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | met |
| Router DRC | none | 0 after detailed routing and after the lane ECO | met |
| Static IR drop | 3% | VDD 2.02%, VSS 2.06% at 174 mW (sign-off) | met |
| Critical read latency | 8 cycles | 5 cycles (sign-off bench run) | met |
| Streaming column gap | 2 cycles | 2 cycles over 3,200 column commands (sign-off bench run) | met |
| Write column gap, both channels writing | 2 cycles | 2 cycles (sign-off bench run) | met |
| Coverage | 90% lines and branches | 100% of 997 lines, 99.8% of 402 branches (sign-off coverage) | met |
| Sign-off | SIGNOFF PASS | whole run SIGNOFF FAIL: 27 checks pass, clocks fails; see below | open |

Open items, each with its figure and cause, are listed in `signoff/pending`. The run table is in
`runs/README.rst`.

## What is closed and what is open

Closed: the specification and its review table, the two protocol models, the RTL of every unit at full size,
frozen at commit 58c2f32, the self-checking testbench (twelve runs, passing in Verilator, in four states and on
the synthesized and final netlists, with the mutant check passing), the constraints of both modes, the frozen
floorplan, the supply grid with its M8/M9 mesh, 16 scan chains (shifted through in simulation of the final
netlist), designed clock trees with matched TX lane leaves, routing and the lane ECO with no router violation,
GDS, the hand-off views, and the project's own checks (layout figures, reset check, floorplan check, scan shift
simulation, each with a bad input that fails).

The whole sign-off run on the layout built from commit aef9b27 (`signoff run signoff/dmc.toml -j 4 --record`,
2 hours 29 minutes; excerpt in `runs/grid_12/signoff.txt`) gave these verdicts:

| Verdict | Checks |
|---|---|
| PASS | lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, slack, electrical, sdc, constrained, exceptions, goals |
| N/A | frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed), record (figures written to `runs/signoff.csv`, nothing to compare yet) |
| FAIL | clocks: 5 of 25 items, the read-lane capture flops against the mean arrival of their rx domain |

Since the previous whole run, the supply grid has a 2 um M8/M9 mesh every 10 um per rail (IR drop from 4.87% /
6.42% to 2.02% / 2.06%), the bench takes no read-return beat while the core reset is held (gatesim), the DRAM
model takes a streaming read as held in the window only once its reorder slots fit (goals), and the timing
audit finished within the tripled time-out (sdc, constrained, exceptions).

Open:

- clocks: each read lane's capture flops arrive up to 55.7 ps (lane A) and 62.5 ps (lane B) at SS before the
  mean arrival of their rx domain, against 41.65 ps (5% of the period). They sit on the short branch of the rx
  tree at their pins, within the 100 ps insertion and 20 ps spread targets, while the FIFO write side hangs
  deeper; the read lanes are timed from the rx clock edge at the pins. The capture flops are now listed under
  `[[timing.offset]]` with that reason, and the clocks check run again alone with that entry (`--only clocks`,
  same layout, `runs/grid_12/signoff_clocks.txt`) passes, 19 of 19 items. A whole run with it is still to come.
- the block is 35% over its planned 85,000 cells at the smallest window: 19,731 of the 114,858 standard cells
  are inverters on the QN-only scan flops and 9,472 are hold buffers (pending row `cell_count`).
- the locked limits plan 170,000 cells, twice the specification's figure (pending row `locked_cell_limit`).
- a refresh slot that starts within TIMING_RFC + TIMING_RP of the previous REFA issues no REFA and reports
  nothing; the specification's template rules (section 4.6) leave the spacing to software.
- streaming after an all-bank refresh: a read waits at its port until its bursts fit in the 64 reorder slots
  of its channel and class (specification, section 5). When the banks open again after TIMING_RFC, three 16-burst
  reads in the window and the bursts in flight can hold every slot, and one run (the sign-off bench before the
  model's reorder rule) showed a 4-cycle column gap there while a row hit waited at the port. The goal counts
  only gaps where a read in the window was ready, so it does not see this wait.
- the rtl check passes with the registers of the ingress, queues, reorder buffers and windows under
  `[[retimed]]` (1,132 of them differed one by one in the run before): synthesis re-encodes them, and their
  equality rests on the equivalence check of the final netlist (registers not paired). 2,495 of the rtl
  check's 57,844 compare points rest on 20,000 random cycles rather than a proof, and 253 macro inputs behind
  `[[retimed]]`, upper address bits of the descriptor queue macros among them, never changed in those cycles.

## Building

The project needs the installed `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the block
off), Verilator, OpenROAD and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make model` also needs rumur (Debian package).

| Command | Result |
|---|---|
| `make final` | synthesis, floorplan, placement, clock trees, routing, lane ECO, final DEF, netlist, GDS and picture under `build/dmc/` |
| `make figures` | the layout figures at SS and FF against their limits (`scripts/figures/README.rst`) |
| `make views` | LEF, Liberty per corner, SPEF, netlist and SDC for chip integration (DMC integration notes, section 1) |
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
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, DRAM model, reference model, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout flow by stage, lane ECO, views; floorplan check, layout figures, scan shift simulation |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
| `tests/cases/` | the project's own bad inputs |
