# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros. The block is **not signed off**: it has reached placement, and the
clock tree, routing, GDS and the sign-off run are still to come.

![Placed layout](doc/layout.png)

The picture is the placed layout of run `trial_12` (commit c561721), drawn by `flow/image.tcl` and reduced to
900 pixels: reorder buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor
queues and templates on the north edge.

## Targets and results

The layout figures come from commit c561721, the placement of run `trial_12` (flow reports at SS, 5% derates,
25/8 ps uncertainty). The bench figures come from `make bench` at commit b8c448a, whose RTL differs from
c561721 only in the write-buffer pointer step. `signoff run --only lock,design,bench` passed at c561721 and
`--only mutants` passed its bar with five survivors, and `--only coverage` measured 100% of lines and 99.7%
of branches.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | core_clk +56 ps, cfg_clk +322 ps, rx +264 ps at placement | met at placement |
| TX lanes, bit to clock | within 30 ps at SS and FF | -89 ps with ideal forwarded clocks | open until the clock tree |
| RX lanes | 140/420 ps input, spread 20 ps, insertion 100 ps | setup met at placement; tree not built | open |
| core_clk insertion / skew | 380 ps / 60 ps | tree not built | open |
| cfg_clk insertion | 450 ps | tree not built | open |
| Placed cells | about 85,000 | 100,395 at `WINDOW_ENTRIES` = 12 | over; 12 is the bottom of the range |
| SLVT share | at most 32% | 6.8% of placed cells | met |
| Outline | 1.6:1, 62% utilization | 298.3 x 186.3 um core, 59.9% before the tree | set from placement |
| Critical read latency | 8 cycles | 5 cycles | met (bench) |
| Streaming column gap | 2 cycles | 2 cycles | met (bench) |
| Streaming column commands counted | at least 1,000 | 3,199 | met (bench) |
| Write column gap, both channels writing | 2 cycles | 2 cycles | met (bench) |
| Static IR drop | 3% per rail | not run | open |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the rest not run | open |

Open items, each with its figure and cause, are listed in `signoff/pending`. The run table is in
`runs/README.rst`.

## What is closed and what is open

Closed: the specification and its review table, the two protocol models, the RTL of every unit at full size,
the self-checking testbench (all twelve runs pass, in Verilator and in four states), the constraints of both
modes (the early sign-off run passes its constraint checks), the floorplan, power grid, scan insertion into 16
chains and placement.

Open: the size over plan; the clock tree, routing, GDS, IR drop,
the lane table and the whole sign-off run; and the five surviving mutants, which need better tests.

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
