# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros. The block is **not signed off**: it reaches GDS with no router
violation, and the open items below stand in `signoff/pending`.

![Routed layout](doc/layout.png)

The picture is the routed layout of run `route_12` (commit 04aa53a), drawn by `flow/image.tcl` and reduced to
900 pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The layout figures come from commit 04aa53a, run `route_12` (routed, extracted, one corner per session, 5%
derates, 25/8 ps uncertainty, from `make corner-report`). The bench figures come from `make bench` at commit
b8c448a and `signoff run --only lock,design,bench,coverage,mutants`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | core_clk +4.3 ps setup at SS, -0.3 ps hold at FF; cfg_clk, rx met | hold open by 0.3 ps |
| TX lanes, bit to clock | within 30 ps at SS and FF | FF met; SS worst setup -4.0 ps, hold -3.6 ps | open at SS |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 14.6 / 12.1 ps, insertion 80.9 / 74.6 ps at SS; setup +282 ps | met |
| core_clk insertion | 380 ps | 228 to 327 ps at SS, SRAM clock pins included | met |
| cfg_clk insertion | 450 ps | 234 to 285 ps at SS | met |
| Placed cells | about 85,000 | 100,395 placed, 120,087 routed at `WINDOW_ENTRIES` = 12 | over; 12 is the bottom of the range |
| SLVT share | at most 32% | 4.8% of routed cells | met |
| Outline | 1.6:1, 62% utilization | 298.3 x 186.3 um core, 62.6% at global route | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | met |
| Router DRC | none | 0 | met |
| Critical read latency | 8 cycles | 5 cycles | met (bench) |
| Streaming column gap | 2 cycles | 2 cycles | met (bench) |
| Streaming column commands counted | at least 1,000 | 3,199 | met (bench) |
| Write column gap, both channels writing | 2 cycles | 2 cycles | met (bench) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | met |
| Sign-off | SIGNOFF PASS | 13 checks pass, slack and electrical fail, the rest not finished | open |

Open items, each with its figure and cause, are listed in `signoff/pending`. The run table is in
`runs/README.rst`.

## What is closed and what is open

Closed: the specification and its review table, the two protocol models, the RTL of every unit at full size,
the self-checking testbench (twelve runs, passing in Verilator and in four states, with no surviving mutant and
full line coverage), the constraints of both modes, the floorplan, power grid, 16 scan chains (shifted through
in simulation), designed clock trees, routing with no router violation, and GDS. In the whole sign-off run on
the routed layout of commit 04aa53a, these checks passed: lock, design, size, placement, structure, grid,
crossings, LVS, equivalence, coverage, parasitics, corners and macros.

Open, each in `signoff/pending` with its figure and cause:

- the TX write lanes at SS, up to 3.9 ps late and 4.5 ps early against their 30 ps windows (FF meets);
- hold in shift mode from `scan_in[0]` into the first scan flop of one chain, 50 ps;
- 275 input ports without a port buffer;
- the block is 18% over its planned size at the smallest window;
- a refresh slot that follows another issues PREA within the refresh time of the last REFA;
- the sign-off run had not finished its DRC, power, IR, clock, bench and remaining timing checks when these
  figures were taken, so their verdicts are not known, and the lane table is taken from the flow's own
  one-corner reports (`runs/route_12.rst`).

## Building

The project needs the installed `signoff` command, Verilator, OpenROAD and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make model` also needs rumur (Debian package).

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching, under `build/dmc/` |
| `make check-floorplan` | the placed design against its floorplan and scan targets |
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the Murphi models (outside CI, about 10 minutes) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, DRAM model, reference model, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout flow by stage, floorplan check |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
| `tests/cases/` | the project's own bad inputs |
