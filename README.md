# dmc: LPDDR5X x32 frame controller

`dmc` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels from a streaming and a critical request port, lays each channel's time out as a programmable frame of
bank-interleaved streaming slots, closed-page critical slots and refresh slots, and drives the PHY through
source-synchronous command and write lanes, with read lanes coming back on the PHY's clocks. It is implemented
flat on ASAP7 at 1.2 GHz with 18 SRAM macros.

**Release 1.2 is commit 6c06839, built and checked, not signed off.** It holds each channel's forwarded clocks until its lanes drain
after a RUN_X clear, so that every command and write beat already issued leaves on its own forwarded edge with an
idle word after it (DMC specification, section 6.1; last edge at T+WL+3, 18 cycles at WL 15), keeps a write's
latency when TIMING_WL changes (section 6.2), and puts the 40 registers of release 1.1 and its own 4 on the scan
chains. Releases 1.0 and 1.1 could lose a word at a RUN clear, and a TIMING_WL write soon after one could block
every later write until a core reset. It is a functional ECO on the routed release 1.1 database: `make
eco12-final` (`eco/release_1_2/eco.mk`) patches a copy on top of release 1.1's patches, synthesizes it with the
release script, copies the 198 changed registers' cones (295 gates, 4 new registers) into release 1.1's database,
swaps the 44 plain flops for scan flops and stitches each clock leaf's group into its chain as one segment, keeps
new cells out of the 20 um lane band, repairs with every start cell locked, and routes only the changed nets with
the clock and lane nets held and the tracks beside every clock and TX lane wire blocked. Releases 1.0 and 1.1 are
still built by `make final` and `make eco-final` and signed off by `make signoff-1.0` and `make signoff-1.1`
(run `release_1_2`, `runs/release_1_2.rst`):

- the whole sign-off run of `signoff/dmc_1_2.toml` with `--record` on the layout built in place at commit 6c06839
  passed 28 checks and failed clocks: 62.8 ps of clock slew at TT against 60 ps at three clock pins of release
  1.1's compositor A refresh registers, now scan flops on a leaf that the ECO reroutes (best 60.04 ps at one pin,
  commit d632ff3). The miss stands in `signoff/pending`; two attempts have missed it
  (`runs/release_1_2/signoff_record.txt`). No clean-checkout or `--release` run of this layout was made.
- every project check on the ECO layout passed, each with a bad input that fails, but for the make target
  that runs the first drain run on release 1.1's RTL, whose bench build had not finished; the same run made by
  hand on the same sources fails with 806 errors, as it must (`runs/release_1_2.rst`, section 4).

The ECO, as the sign-off's frozen and goals checks count it: **438 cells added** (target at most 686, twice the
299-cell cone plus twice the 44 swapped registers), **333 removed** (293 dead cone gates and release 1.1's 40
plain flops, each listed under `[frozen]` except; their scan flops are named after them with `_scan`), **0
moved**, 0 resized, **1,745 nets rerouted**; pins, pin order, outline and placement of release 1.1
unchanged. Every clock and lane figure is within 1.3 ps of release 1.1 (target 2 ps), and every TX lane keeps
+0.3 ps of window slack at SS and +1.9 ps at FF. The only new wiring in the lane band is the last link into
channel B's enable flop (11.6 um). The core chains now hold 1,339 to 1,361 flops (23,205 scan flops on 16
chains, DMC integration notes, section 6), and shift-mode hold on the 49 new links is +15.0 ps or more. The 1.2
bench folds its drain parts into `writes` and `reset_all`; the twelve runs pass on the patched RTL, and `writes`
fails on release 1.1's RTL with 806 errors.

**Release 1.1 is commit efeb847, signed off.** It adds refresh postponement (DMC specification, section 4.7) as a
functional ECO on the routed release 1.0 database, because release 1.0 silently drops a refresh whose slot starts
within TIMING_RFC + TIMING_RP of the previous REFA (section 4.6). `make eco-final` (`eco/eco.mk`) patches a copy of
the RTL and bench (`eco/`), synthesizes it with the release script, copies the 58 changed registers' cones into the
release database, removes the 83 dead gates, repairs the new cells on extracted wires, and routes only the changed
nets with the clock and lane nets held. The release RTL, constraints and flow scripts are unchanged, and release
1.0 is still built by `make final` and signed off by `make signoff-1.0`. Release 1.1's layout is the one that
commit efeb847 builds; the later commits change only this README, `runs/` and the CI script (run
`release_1_1`, `runs/release_1_1.rst`):

- `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit efeb847, with `build/` empty, built release
  1.0's database and the ECO to GDS, passed every project check on the ECO layout, and ended **SIGNOFF PASS**
  with the release bars (30 checks passed, nothing pending, nothing failed, the figures within 2% of the record;
  2 hours 10 minutes; `runs/release_1_1/make_signoff_release.txt`). Its DEF and synthesized netlists are
  byte-identical to those of the record run below and of a CI run at commit 11ba64b.
- the whole sign-off run with `--record` on the same layout, built in place at commit 63038df, passed 26 checks
  and wrote the `dmc_1_1` rows of `runs/signoff.csv`; its three failures were stale rows of the pending list,
  which were then removed (`runs/release_1_1/signoff_record.txt`).

The ECO, as the sign-off's frozen and goals checks count it: **540 cells added** (target at most 1,038, twice the
patch's synthesized cone), **83 removed** (each listed under `[frozen]` except), **0 moved**, 0 resized, **1,178
nets rerouted**; pins, pin order, outline and placement of release 1.0 unchanged. Every clock and lane figure is
within 1.9 ps of release 1.0 (target 2 ps). The 1.1 bench adds refresh parts to three of the twelve runs, which
pass on the patched RTL; the first of them fails on the release RTL with 86 errors.

**Release 1.0 is commit e6961bc, signed off.** Its layout is the one that commit c535dda builds: the commits
from c535dda on change only this README, `doc/`, `runs/` and a comment in the Makefile, so the flow builds the
same layout from any of them, and the commits after e6961bc complete the release documents and record. Two whole
sign-off runs passed on that layout (run `release_1_0`, `runs/release_1_0.rst`):

- `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit e6961bc, with `build/` empty, rebuilt the
  layout from the RTL to GDS, passed every project check, and ended **SIGNOFF PASS** (28 checks passed, nothing
  pending, nothing failed; 1 hour 49 minutes; `runs/release_1_0/make_signoff_record.txt`). It wrote
  `runs/signoff.csv`.
- the sign-off command with the release bars (`signoff run signoff/dmc.toml -j 4 --release`) on the build that
  `make signoff` made from a clean checkout of commit c535dda ended **SIGNOFF PASS** (29 checks passed, the
  figures within 2% of the record; `runs/release_1_0/signoff.txt`). That `make signoff` had passed every project
  check, and its own sign-off step had stopped at the command line, since the command takes `--record` and
  `--release` only in separate runs.

The two builds are the same layout: their DEF and synthesized netlists are byte-identical, every layout figure
and sign-off figure agrees (but the bench's simulation time), and the GDS files differ only in their record dates.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.2 (the ECO layout of commit 6c06839; the new cells of releases
1.1 and 1.2 are too few to tell it from release 1.0 at this scale), drawn by `flow/image.tcl` and reduced to 900 pixels: reorder
buffers on the west (A) and east (B) edges, write buffers over the south lanes, descriptor queues and templates
on the north edge.

## Targets and results

The RTL was frozen at commit 58c2f32 and changed once since, at commit d8c5093 (a packed array, no change of
function; DMC specification, section 1). The outline is fixed in `flow/settings.tcl`. Release 1.0's figures below
come from run `release_1_0`, the layout of release 1.0 built by `make signoff` from a clean checkout: layout
figures from its `make figures` step, which times the layout one corner per session on extracted parasitics with
5% derates and 25/8 ps uncertainty; verdicts and sign-off figures from the release sign-off run on that build.
Release 1.1's come from run `release_1_1` on the ECO layout of commit efeb847: layout figures from `make
eco-figures` (the same timing), the flow figures from the ECO's report on extracted wires, and sign-off figures
from the whole sign-off run with `--record` and the release run of `make signoff` (`runs/release_1_1.rst`).
Release 1.2's come from run `release_1_2` on the ECO layout of commit 6c06839: layout figures from `make
eco12-figures`, and sign-off figures from the whole sign-off run with `--record` (`runs/release_1_2.rst`).
Figures that rest on the SRAM models (typical-only timing with a 10% derate, 3 mW a macro) are estimates.

| Target | Limit | Release 1.0 (run `release_1_0`) | Release 1.1 (run `release_1_1`) | Release 1.2 (run `release_1_2`) | Status |
|---|---|---|---|---|---|
| Clock | 1.2 GHz (0.833 ns) | sign-off slack passes in func and shift at SS, TT and FF (worst setup +0.4 ps at a TX lane pin, register paths +44.3 ps; worst hold +0.9 ps at a TX lane pin, register paths +7.3 ps); flow report core_clk +24.7 ps setup at SS, +8.2 ps hold at FF (estimates: SRAM paths) | sign-off slack passes in func and shift at SS, TT and FF (worst setup +0.4 ps at a TX lane pin, register paths +27.1 ps; worst hold +0.9 ps at a TX lane pin, register paths +7.3 ps); flow report register setup +10.7 ps at SS, core_clk hold +8.2 ps at FF | sign-off slack passes in func and shift at SS, TT and FF (worst setup +0.4 ps and hold +0.9 ps at a TX lane pin); flow report register setup +8.4 ps at SS, core_clk hold +8.2 ps at FF | met |
| TX lanes, bit to clock | within 30 ps at SS and FF | worst window slack +0.3 ps at SS, +1.9 ps at FF | +0.3 ps at SS, +1.9 ps at FF | +0.3 ps at SS, +1.9 ps at FF, unchanged | met |
| TX lanes, between lanes | 100 ps | 20.5 ps at SS, 15.9 ps at FF | 20.5 ps at SS, 15.9 ps at FF | 20.5 ps at SS, 15.9 ps at FF | met |
| RX lanes | capture spread 20 ps, insertion 100 ps | spread 9.7 / 15.4 ps, insertion 75.2 / 81.1 ps at SS; setup +317.0 ps, hold +76.8 ps | unchanged: spread 9.7 / 15.4 ps, insertion 75.2 / 81.1 ps at SS; setup +317.0 ps, hold +76.8 ps | unchanged | met |
| RX domain, whole | reported, no limit | insertion 65.5 to 159.6 ps (A), 65.7 to 142.4 ps (B) at SS | 65.5 to 159.7 ps (A), 65.7 to 142.4 ps (B) at SS | 65.5 to 159.7 ps (A), 65.7 to 142.4 ps (B) at SS | -- |
| core_clk insertion, skew | 380 ps, 60 ps | 271.4 to 318.4 ps and 29.3 ps at SS, SRAM clock pins in the insertion | 271.4 to 318.4 ps and 29.2 ps at SS | 271.4 to 319.3 ps and 30.1 ps at SS | met |
| cfg_clk insertion | 450 ps | 275.9 to 289.6 ps at SS | 276.8 to 291.5 ps at SS | 276.9 to 290.2 ps at SS | met |
| Clock slew | 60 ps at TT (sign-off) | 58.6 ps worst clock pin, none over | 58.8 ps worst clock pin (a new register, `u_comp_a.rfc_need[0]`), none over | 62.8 ps worst clock pin (`u_comp_a.rfc_need[1]_scan`), 3 pins over | met in 1.0 and 1.1, missed in 1.2 |
| Placed cells | about 85,000 estimated; corrected to the count at `WINDOW_ENTRIES` = 12 | 96,917 synthesized, 114,420 standard cells routed (scan-flop output inverters and hold buffers); by unit in the DMC specification, section 1.1 | 97,441 synthesized (patched copy, sign-off count), 114,877 standard cells routed: 540 added, 83 removed | 96,766 synthesized (patched copy), 114,982 routed: 438 added, 333 removed | corrected |
| SLVT share | at most 32% | 6.9% of standard cells | 6.9% of standard cells | not recounted | met |
| Outline | 1.6:1, 62% utilization | core 299.484 x 187.110 um, die 301.644 x 189.270 um (57,092 um2), 61.8% | unchanged (frozen check); 61.9% | unchanged (frozen check); 61.9% | met |
| Signals on M1 to M7 | M1 to M7 | signals on M2 to M7, grid to M9 | unchanged | unchanged | met |
| Router DRC | none | 0 after detailed routing, after the routed repair and after the lane ECO | 0 after both ECO route rounds | 0 after the three ECO route rounds | met |
| Static IR drop | 3% | VDD 1.99%, VSS 2.03% at 174.1 mW (sign-off; estimates, with the SRAMs at 3 mW each) | VDD 1.99%, VSS 2.03% at 174.2 mW (estimates as for 1.0) | VDD and VSS within 2.03% at 174.25 mW (estimates as for 1.0) | met |
| Critical read latency | 8 cycles | 5 cycles (sign-off bench run) | 5 cycles (sign-off bench run); 5 cycles after a refresh slot that repaid debt (`refresh_crit` part) | 5 cycles (sign-off bench run) | met |
| Streaming column gap | 2 cycles | 2 cycles over 3,200 column commands (sign-off bench run); 6 cycles when every wait in a streaming slot is counted, a read waiting at its port included (`bench_stream_col_gap_all_cycles`) | 2 cycles over 3,200 column commands; 6 cycles counting every wait | 2 cycles over 3,200 column commands; 6 cycles counting every wait | met |
| Write column gap, both channels writing | 2 cycles | 2 cycles (sign-off bench run) | 2 cycles | 2 cycles | met |
| Coverage | 90% lines and branches | 100% of 997 lines, 99.8% of 402 branches (sign-off coverage) | 100% of 1,029 lines, 100% of 416 branches (sign-off coverage of the patched RTL) | 100% of lines and branches (sign-off coverage of the patched RTL) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 checks passed), and SIGNOFF PASS from `make signoff` on a clean checkout (28 passed, record written) | SIGNOFF PASS with the release bars from `make signoff` on a clean checkout (30 checks passed, record compared) | SIGNOFF FAIL: 28 checks passed, clocks failed (slew, listed in `signoff/pending`) | met in 1.0 and 1.1, missed in 1.2 |

The planned size is corrected, not missed: the requirements estimate about 85,000 placed cells, and even at 12
window entries, the bottom of the range, synthesis gives about 97,000. The DMC specification (section 1.1) gives
the synthesized cells by unit. The locked limits hold the cell count to a ceiling of 170,000, set at twice the
planned size because synthesis settings alone move the count by half.

## What is closed and what is open

Closed in release 1.0: the specification and its review table, the two protocol models, the RTL of every unit at full size
(frozen, with one change of form since), the self-checking testbench (twelve runs, passing in Verilator, in four
states and on the synthesized and final netlists, with the mutant check passing), the constraints of both modes,
the frozen floorplan, the supply grid with its M8/M9 mesh, 16 scan chains (shifted through in simulation of the
final netlist), designed clock trees with matched TX lane leaves and a leaf of its own for each SRAM clock pin,
routing with a repair on the extracted wires and the lane ECO with no router violation, GDS, the hand-off views
with standalone constraints per mode and corner, the lane table (`doc/lanes.rst`, every lane within its budget),
the integration notes (`doc/integration.rst`), and the project's own checks (layout figures, lane table, views
against flat timing, reset check, floorplan check, scan shift simulation, equivalence, each with a bad input that
fails).

Closed for release 1.1: the specification of the refresh debt (DMC specification, section 4.7) and of the
REFRESH register (DMC interface document), the reference and DRAM models that predict and check it, the RTL and
bench patches in `eco/` with the changed-register list and cone sizes, the ECO stages from the release database
to GDS (`eco/eco.mk`), the `[frozen]` sign-off configuration `signoff/dmc_1_1.toml` with the ECO's own targets,
the project's checks on the ECO layout (figures and lane table against release 1.0, floorplan, scan shift, reset
check, views, views against flat timing, two-step equivalence, the bench on the patched RTL and its first
refresh run failing on the release RTL), and the hand-off views, lane table and integration notes of the ECO
layout. In release 1.1's release run of `make signoff` (`runs/release_1_1.rst`) every check that applies passed
(30, frozen, goals and record among them), and antenna, rebuilt, levels and faults were N/A as for release 1.0.

Closed for release 1.2: the drain of the forwarded clocks and the write latency rule in the specification
(sections 6.1 to 6.3) and the interface document (section 6.2), the bench's DRAM model taking words only on their
forwarded edges and its lane check failing on any word outside a core reset that changes after its clock stopped,
the RTL and bench patches in `eco/release_1_2/` with the changed-register list and cone sizes, the ECO stages
from release 1.1's database to GDS (`eco/release_1_2/eco.mk`), the 44 ECO registers on the scan chains, the
`[frozen]` sign-off configuration `signoff/dmc_1_2.toml` with its own targets, the project's checks on the ECO
layout (lane band wiring, shift-mode hold on the new links, figures and lane table against release 1.1,
floorplan with a chain spread of 22, scan shift simulation at the new chain lengths, reset check, views, views
against flat timing, two-step equivalence, the bench and its first drain run failing on release 1.1's RTL, each
check with a bad input that fails), the design review rows F1 to F3 and H1 to H5, and the hand-off views, lane
table and integration notes of the ECO layout. Open for release 1.2: the clock slew miss above, so release 1.2 is not signed off, and the clean-checkout and `--release` runs of its layout.

Release 1.0's release sign-off run on the build of commit c535dda (`signoff run signoff/dmc.toml -j 4 --release`, 1 hour
25 minutes; output in `runs/release_1_0/signoff.txt`) gave these verdicts. The recording run of `make signoff`
on commit e6961bc gave the same, except that record was N/A there (it wrote the figures, and compared none).

| Verdict | Checks |
|---|---|
| PASS | lock, size, placement, design, structure, grid, equiv, crossings, lvs, rtl, electrical, parasitics, slack, corners, coverage, bench, power, routing, macros, ir, gatesim, drc, mutants, exceptions, clocks, constrained, sdc, goals, record |
| N/A | frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed) |
| FAIL | none |

What sign-off ran and what it did not, as its notes say: the DRC deck ran 258 rules on 118 of the die's 589
windows (another `--seed` draws others), and 107,666 markers in 17 rules that stock blocks break too are not
judged; LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and took the SRAMs
as their LEF pins; the crossing search skipped the shift mode, which only shifts the chains; equivalence and the
rtl comparison held `scan_en` and `scan_mode` at 0; power comes from a run without cell delays, so glitch power is
left out; the exceptions check notes that the two multicycle statements of `constraints/func.sdc` (lines 111
and 114) are not proved by sign-off (listed below). Release 1.1's run gives the same notes, with 107,971 markers
in those 17 rules.

The pending list (`signoff/pending`) holds one row, release 1.2's clock slew miss (above). Before it, the list was empty: the three rows of release 1.1's configuration (parasitics, power
and IR drop, which stopped on the new registers' names) were removed once run h named those registers as the
release database does and the record run passed all three. The two clock-slew rows of the previous run (82.9 ps at TT on the
layout of d8c5093, two SRAM clock pins on one BUFx8 leaf) were removed once commit 14b9938 gave each macro a
leaf of its own, and the release run passed clocks at 58.6 ps.

Open, listed weaknesses that do not fail a check:

- hold buffers are 7.0% of the standard cells (7,993, `make hold-report` on the release build). The two large
  classes have clear causes and fixes, recorded for area recovery after release (`runs/closure_12.rst`,
  `runs/release_1_0.rst`): 4,332 before SRAM inputs (50 ps library hold time, macro clock pins later than their
  launching registers; about 3,100 could go with the macro clock pins one level up the tree) and 2,862 on scan
  links between flops on different clock leaves (chains stitched before the tree; about 2,644 could go with the
  chains ordered by leaf).
- a refresh slot that starts within TIMING_RFC + TIMING_RP of the previous REFA issues no REFA and reports
  nothing in release 1.0; release 1.1 owes and repays it (DMC specification, section 4.7).
- two mutants of the release 1.1 refresh logic (`refa_again` without its room term, `ref_lost` reset to 0)
  survive all twelve runs of the 1.2 bench, as the reasoning of release 1.1 said: neither changes an output
  that any port can see (`runs/release_1_2.rst`, section 4), so no test was written for them.
- release 1.2's clock slew at TT: 62.8 ps against 60 ps at three clock pins of release 1.1's leaf
  `eco_clknet_1` (`signoff/pending`, `runs/release_1_2.rst`, section 5).
- the 1.2 bench keeps a process in the DRAM model that waits a quarter period after each `core_clk` edge:
  without it the simulator once missed a `core_clk` edge in the bench's processes in `reset_rx`. The cause was
  not found; the lane check would report it if it came back.
- release 1.1's three scan segments go into a link of a neighbouring leaf under the same tree net, since their own
  leaf buffers drive no release flop; shift-mode hold on every new link is +15.0 ps or more.
- the sixteen hand-made mutants of the 1.2 logic ran through `writes` and `reset_all` only (each was caught
  in `writes`), and the 1.2 bench was not run in four states (`make bench-sim`).
- streaming after an all-bank refresh: a read waits at its port until its bursts fit in the 64 reorder slots of
  its channel and class, and holds the port for both channels meanwhile. The goal figure counts only gaps where
  a read in the window was ready (2 cycles); the figure that counts every wait in a streaming slot is 6 cycles,
  and its 6-cycle gaps in that run were row-activate waits after a carried-over critical column.
- the SRAM views are typical-only, so every figure that rests on them is an estimate.
- the clamp of a template slot shorter than the minimum is now run by the `template` run (slots of length 3
  and 0, checked from the command lane); sign-off coverage of release 1.1's bench found every line and branch
  of the patched RTL covered. Release 1.0's own sign-off coverage (99.8% of branches) has not been run again.
- the two TX-lane multicycle statements (`constraints/func.sdc`, lines 111 and 114) now have a bench check of
  the same-edge relation at the pins of all six lanes in every run, which `make bench-lane-selftest` shows
  failing on a transmitter copy with the command-lane flops on the falling edge. The check found that a
  word can leave after its lane clock has stopped when RUN is cleared in mid-traffic, in releases 1.0 and
  1.1; release 1.2 drains the lanes, and its bench fails any such word outside a core reset.
- the tree step of the release flow moved the six top-row macros 18 nm up onto the track grid, so they
  reach 18 nm past the core's top edge (inside the die). The floorplan check reads the placed database and
  did not see it; sign-off's macros check passes.
- the project's floorplan check is written for the placed database; on the routed ECO it is run against
  the routed release layout (no new miss), not on its own.
- the project's equivalence check of the ECO layout is a two-step proof (patched RTL to the patched copy's
  netlist, then that netlist to the layout netlist); a single run of the RTL against the layout gave no answer.
- the TX lane window is set by two multicycle statements (setup on the launching edge, hold one edge earlier)
  from `core_clk` data to the forwarded lane clocks (`constraints/func.sdc`, lines 111 and 114). Sign-off notes
  them as needing the project's proof or assertion. The reason is stated beside them: the PHY takes each word with
  the forwarded edge that launched it, and data and lane clock leave one leaf of the core tree. The bench's lane
  check (above) asserts that same-edge relation at the pins in every run; it is a check in simulation, not a
  proof, and the delays themselves are left to the timing checks.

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
| `make bench` | the twelve testbench runs in Verilator; `make bench-lane-selftest` shows the TX lane check failing on a bad transmitter |
| `make model` | the Murphi models (outside CI, about 10 minutes) |
| `make eco-final` | release 1.1: the patched copy, its synthesis, the ECO on the release database in two route rounds, final DEF, netlist, GDS and picture under `build/dmc_1_1/` (about 5 minutes after `make final`) |
| `make eco-figures`, `eco-lanes`, `eco-check-floorplan`, `eco-scan-sim`, `eco-reset-x`, `eco-views`, `eco-views-sdc-check`, `eco-equiv`, `eco-bench`, `eco-bench-release` | the project's checks on the ECO layout and the 1.1 bench (`eco/eco.mk`); `eco-equiv` proves the patched RTL against the patched copy's netlist and that against the layout's, and `eco-equiv-selftest` shows its second step failing on a changed gate |
| `make eco12-final` | release 1.2: the copy with both releases' patches, its synthesis, the ECO on release 1.1's database in three route rounds, final DEF, netlist, GDS and picture under `build/dmc_1_2/` (about 7 minutes after `make eco-final`) |
| `make eco12-band`, `eco12-shift-links`, `eco12-figures`, `eco12-lanes`, `eco12-check-floorplan`, `eco12-scan-sim`, `eco12-reset-x`, `eco12-views`, `eco12-views-sdc-check`, `eco12-equiv`, `eco12-bench`, `eco12-bench-release` | the project's checks on the release 1.2 layout and the 1.2 bench (`eco/release_1_2/eco.mk`), each with a `-selftest` target where it has one |
| `make signoff` | release 1.2: `make final`, `make eco-final` and `make eco12-final`, the checks above with their self-tests, then the whole sign-off of `signoff/dmc_1_2.toml`; `SIGNOFF_ARGS=--release` applies the release bars (outside CI) |
| `make signoff-1.1` | release 1.1 as above, with `signoff/dmc_1_1.toml` (2 hours 10 minutes from an empty `build/` in run `release_1_1`) |
| `make signoff-1.0` | `make final`, then `figures`, `check-floorplan`, `scan-sim`, `reset-x`, the bench's refresh self-test, `views`, `views-sdc-check` and `equiv`, each with its self-test where it has one, then the whole sign-off run; `SIGNOFF_ARGS=--release` applies the release bars (outside CI; 1 hour 49 minutes from an empty `build/` in run `release_1_0`) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls. It runs release 1.2's lock, design and bench, and its ECO stage to GDS (which builds release 1.1's first) with sign-off's frozen check (13 steps in 42.5 minutes from an empty `build/` at commit ac8ff5b, beside other runs). Left out: release 1.1's own bench run and frozen check, which would take CI past 45 minutes, and the ECOs' layout checks |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, generated lane table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, DRAM model, reference model, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout flow by stage, lane ECO, views; floorplan check, layout figures, lane table, hold buffer report, scan shift simulation |
| `eco/` | release 1.1: RTL and bench patches, changed-register list, design description of the patched copy, make rules of the ECO stages and checks; `eco/release_1_2/` the same for release 1.2 |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `signoff/` | sign-off configurations of release 1.0 (`dmc.toml`), 1.1 (`dmc_1_1.toml`) and 1.2 (`dmc_1_2.toml`) and locked limits (a `pending` list would hold open items; it is empty) |
| `runs/` | run table and records |
| `tests/cases/` | the project's own bad inputs |
