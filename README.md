# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros. The block is **not signed off**: it reaches GDS with no router
violation and passes slack, electrical, DRC, LVS, routing and equivalence sign-off in both modes at every corner,
while static IR drop, gate-level simulation, one bench goal and the checks whose timing audit timed out are open
(below, and in `signoff/pending`).

![Routed layout](doc/layout.png)

The picture is the routed layout built from commit 5d6828a, drawn by `flow/image.tcl` and reduced to 900
pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The RTL is frozen at commit 58c2f32, and the outline is fixed in `flow/settings.tcl`. The layout figures come
from the layout built from commit 5d6828a (run `freeze_12`, `runs/freeze_12.rst`): `make figures` times it one
corner per session on extracted parasitics with 5% derates and 25/8 ps uncertainty. The sign-off verdicts come
from the whole `signoff run` on that layout.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | sign-off slack passes in func and shift at SS, TT and FF; flow report core_clk +3.2 ps setup at SS, +7.1 ps hold at FF | met |
| TX lanes, bit to clock | within 30 ps at SS and FF | worst window slack +0.6 ps at SS, +1.8 ps at FF | met |
| TX lanes, between lanes | 100 ps | 8.3 ps at SS, 11.4 ps at FF | met |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 13.4 / 17.8 ps, insertion 81.0 / 79.4 ps at SS; setup +350 ps, hold +77 ps | met |
| core_clk insertion, skew | 380 ps, 60 ps | 272.8 to 325.2 ps and 33.4 ps at SS, SRAM clock pins in the insertion | met |
| cfg_clk insertion | 450 ps | 275.8 to 284.0 ps at SS | met |
| Placed cells | about 85,000 | 114,858 standard cells routed (96,309 synthesized) at `WINDOW_ENTRIES` = 12 | over, pending |
| SLVT share | at most 32% | 5.4% of standard cells | met |
| Outline | 1.6:1, 62% utilization | core 299.484 x 187.110 um, die 301.644 x 189.270 um, 62.0% | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | met |
| Router DRC | none | 0 after detailed routing and after the lane ECO | met |
| Critical read latency | 8 cycles | 5 cycles (sign-off bench run) | met |
| Write column gap, both channels writing | 2 cycles | 2 cycles (sign-off bench run) | met |
| Coverage | 90% lines and branches | sign-off coverage passes (100% lines, 99.7% branches at commit b8c448a) | met |
| Static IR drop | 3% | VDD 4.87%, VSS 6.42% | open |
| Streaming column gap | 2 cycles | 4 cycles (sign-off bench run, 3,200 column commands) | open |
| Sign-off | SIGNOFF PASS | whole run SIGNOFF FAIL: 20 checks pass, 8 fail; see below | open |

Open items, each with its figure and cause, are listed in `signoff/pending`. The run table is in
`runs/README.rst`.

## What is closed and what is open

Closed: the specification and its review table, the two protocol models, the RTL of every unit at full size,
frozen at commit 58c2f32, the self-checking testbench (twelve runs, passing in Verilator and in four states, with
the mutant check passing), the constraints of both modes, the frozen floorplan, power grid, 16
scan chains (shifted through in simulation of the final netlist), designed clock trees with matched TX lane
leaves, routing and the lane ECO with no router violation, GDS, the hand-off views, and the project's own
checks (layout figures, reset check, floorplan check, each with a bad input that fails).

The whole sign-off run on the layout built from commit 5d6828a (`signoff run signoff/dmc.toml -j 4 --record`)
gave these verdicts:

| Verdict | Checks |
|---|---|
| PASS | lock, design, bench, coverage, mutants, size, equiv, structure, crossings, placement, macros, grid, routing, drc, lvs, power, corners, parasitics, slack, electrical |
| N/A | frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed), record (figures written to `runs/signoff.csv`, nothing to compare yet) |
| FAIL | rtl, ir, gatesim, goals |
| ERROR (time-out) | clocks, sdc, constrained, exceptions: their shared timing audit had not finished after 60 minutes |

The TX lanes close at both corners (worst window slack +0.6 ps at SS), the shift-mode hold from the scan inputs
and the port buffers, open at the last release, are closed, and the PREA-after-REFA weakness is fixed in
the RTL.

Open:

- rtl failed in the whole run: 1,132 registers of the ingress, descriptor queues, reorder buffers and windows
  have next states that differ from the RTL one by one, while the equivalence check of the final netlist proves
  every output equal with registers not paired. They are now listed under `[[retimed]]`, and the re-run of this
  check alone (`--only rtl`, same layout) passes, with 2,495 of 57,844 compare points resting on 20,000 random
  cycles rather than a proof. A whole run with that entry is still to come.
- ir: static drop 4.87% on VDD and 6.42% on VSS against 3%, with feed points under each assumed bump. The top
  grid has one 1.6 um strap per net every 50 um on M8 and M9; a denser top grid is the next step.
- gatesim: from the all-ones and one random start, every bench run fails at cycle 0 on a read return that the
  read-return valid shows from its power-up value until the core reset reaches its register. Whether the bench
  must ignore the port during reset or `rr_valid` must be gated by the reset is not decided.
- the block is 35% over its planned 85,000 cells at the smallest window: 19,731 of the 114,858 standard cells
  are inverters on the QN-only scan flops and 9,472 are hold buffers.
- the locked limits plan 170,000 cells, twice the specification's figure (pending row `locked_cell_limit`).
- a refresh slot that starts within TIMING_RFC + TIMING_RP of the previous REFA issues no REFA and reports
  nothing; the specification's template rules (section 4.6) leave the spacing to software.
- goals: the sign-off bench run measures a longest streaming column gap of 4 cycles against the goal of 2 (it
  was 2 at commit b8c448a, before the PRE timer change at REFA); the cause is not yet traced.
- clocks, sdc, constrained and exceptions have no verdict on the routed block: the timing audit that they share
  timed out after 60 minutes. The early run on the placed DEF, which CI runs, judges sdc, constrained and
  exceptions; `patience = 3` is set for the next whole run.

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
| `make signoff` | all of the above with their self-tests, then the whole sign-off run (outside CI, about an hour) |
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
