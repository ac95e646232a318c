=========================================
DMC frame controller: integration notes
=========================================

The ``dmc`` block is handed to chip integration as a flat hard block of one level. These notes give what the
chip must provide and what it can rely on. Ports and registers are in the DMC interface document and behaviour in
the DMC specification. They describe release 1.2: the routed layout of release 1.1 (commit efeb847) with the
run-enable ECO of ``eco/release_1_2/`` applied on top of release 1.1's patches. Release 1.1 is the routed layout
of release 1.0 (commit c535dda) with the refresh-debt ECO of ``eco/`` applied, built by ``make eco-final`` (run
``release_1_1``, ``runs/release_1_1.rst``). Release 1.0's notes are those of commit e6961bc and release 1.1's
those of commit efeb847. Releases 1.0 and 1.1 can still be built and signed off by name. The timing figures of
sections 1 and 2 come from the release 1.2 layout (run ``release_1_2``, ``runs/release_1_2.rst``).

For the chip, release 1.2 changes the following against release 1.1 and nothing else.

* Pins, pin order, outline, abstract and power grid are those of release 1.0. The ECO places its new cells in
  free sites and reroutes only the nets it changes.
* After a run enable clears, the channel's forwarded clocks run on until every command and write beat already
  issued has left, with an idle word after it on each lane, and then stop (section 2). In release 1.1 they
  stopped one cycle after the clear, and a word still in flight left with no forwarded edge.
* A write keeps the write latency that was in force when it issued, so TIMING_WL can be written as soon as both
  run enables are clear (DMC specification, section 6.2).
* The 40 registers of release 1.1 and the 4 new ones are on the scan chains. The chain count and the scan ports
  are unchanged, but the chain lengths are not (section 6).
* The timing views, SPEF, netlist and constraints are written again from the release 1.2 layout. The ECO's target
  is a slack of zero or more at every TX lane pin at SS and FF on its extracted wires.

Release 1.1 changed the following against release 1.0.

* No cell of release 1.0 moved. The ECO added cells in free sites, removed 83 dead gates and rerouted only the
  nets it changed.
* The register map gains REFRESH at ``0x01c`` (refresh debt and lost-refresh bits of both channels), and a refresh
  slot that starts too soon after the previous REFA now owes its refresh instead of losing it (DMC
  specification, section 4.7; section 7 below).
* Every clock and lane figure of section 2 is within 2 ps of release 1.0.
* The 40 new registers were plain flops off the scan chains.

Release 1.2 starts from the routed database of release 1.1. Its patches are applied on top of release 1.1's and
the patched copy is synthesized. The registers whose logic changes are the two forwarded-clock enables, their four
drain copies, the write delay-line registers (valid and slot) of both channels, and the ECO registers that are
swapped for scan flops. New cells are placed in free sites with every cell taken from release 1.1 locked, and
timing is repaired only by new buffers and by resizing new cells. The changed nets are routed with the clock and
lane nets held as special nets and the tracks beside every TX lane net blocked. The new wiring is kept out of the
20 um south lane band except for its last link into each enable flop.

1. Views
========

The hand-off views are written by ``make eco12-views`` from the routed database of the release 1.2 ECO into
``build/dmc_1_2/views/``, without another flow run, and the GDS by ``make eco12-final``. (``make eco-views`` still
writes release 1.1's views into ``build/dmc_1_1/views/``, and ``make views`` still writes
release 1.0's views from its own database into ``build/dmc/views/``.) The timing models are made in one
session for each corner with only that corner's libraries loaded, because with both loaded the fast model takes
the slow corner's clock-to-output delays. The constraints are written in one session for each mode and corner.
The views are listed in the following table.

======================  ===============================================================
File                    Content
======================  ===============================================================
``dmc.lef``             Abstract with outline, pins and obstructions
``dmc_slow.lib``        Timing model at SS
``dmc_fast.lib``        Timing model at FF
``dmc_slow.spef``       Parasitics of the routed nets for SS
``dmc_fast.spef``       Parasitics of the routed nets for FF
``dmc.v``               Final netlist without fill, decap and tap cells
``dmc_func_slow.sdc``   Functional-mode constraints after the clock tree, SS
``dmc_func_fast.sdc``   Functional-mode constraints after the clock tree, FF
``dmc_shift_slow.sdc``  Shift-mode constraints after the clock tree, SS
``dmc_shift_fast.sdc``  Shift-mode constraints after the clock tree, FF
======================  ===============================================================

The tables of this section come from the release 1.2 ECO layout (run ``release_1_2``), through ``make
eco12-views`` and ``make eco12-views-sdc-check``, which passed all 82 items: every fresh slack within 0.001 ps of
the flow's and every model arc within 0.82 ps of flat timing with the derate
(``runs/release_1_2/views_sdc_check.rpt``). Timing figures that depend on the SRAM macros rest on their
typical-only views with a 10% derate and are estimates. They are marked (est.) below.

1.1 Abstract
------------

The block measures 301.644 um by 189.270 um. Its signal pins lie on three edges, as given in the following
table.

=====  =====  ==================================================================
Edge   Layer  Pins
=====  =====  ==================================================================
North  M5     Fabric ports (``st_req_*``, ``cr_req_*``, ``wd_*``, ``rr_*``)
South  M5     Read and write lanes, their clocks and ``core_clk``
West   M4     AXI4-Lite, resets and scan
=====  =====  ==================================================================

VDD and VSS are pins on the M9 straps, 2 um wide, one of each rail every 10 um, alternating every 5 um. Every
metal layer from M1 to M9 is obstructed over the whole block, so no chip wire can cross it.

1.2 Timing models
-----------------

Each model is timed on the SPEF of its corner, with the clock tree propagated and the constraints of the
functional mode. The port drivers of those constraints are left out, since a model can count a clock port's
driver into each of its arcs. Port delays and loads are not part of a model, and every arc is referred to
``core_clk``, ``rx_clk_a`` or ``rx_clk_b`` at the pins.

The setup and hold checks at the inputs include the block's derates (5% on cells and 10% on the SRAM macros).
The delay arcs to the outputs do not, so the chip must apply its own cell derate to them. With 5% applied, they
match flat timing of the block.

Each model was timed in a wrapper with propagated clocks, ideal input edges and the 5 fF load of the block's
constraints, and compared with flat timing of the routed block on the same SPEF and constraints. The following
table gives, for each arc, the edge with the larger value (the smaller for the minimum delay). Model delays to the
outputs are given as written and with the 5% derate, and the difference is taken with the derate. No path of these
arcs starts or ends at an SRAM macro.

================  ========  ===========  ======  ==========  ==========  =========  ==========
Port              Clock     Arc          Corner  As written  Model (ps)  Flat (ps)  Difference
================  ========  ===========  ======  ==========  ==========  =========  ==========
``cr_req_valid``  core_clk  setup, rise  SS      65.300      65.300      65.286     +0.014
``cr_req_valid``  core_clk  hold, fall   SS      150.900     150.900     150.897    +0.003
``rx_a_rd0_dq``   rx_clk_a  setup, rise  SS      4.090       4.090       4.092      -0.002
``rx_a_rd0_dq``   rx_clk_a  hold, fall   SS      37.720      37.720      37.720     +0.000
``rr_valid``      core_clk  max, fall    SS      523.306     549.471     548.654    +0.817
``rr_valid``      core_clk  min, rise    SS      489.775     465.286     465.352    -0.066
``tx_a_ca``       core_clk  max, rise    SS      306.157     321.465     321.405    +0.060
``tx_a_ca``       core_clk  min, fall    SS      290.516     275.990     276.055    -0.065
``cr_req_valid``  core_clk  setup, fall  FF      10.970      10.970      10.968     +0.002
``cr_req_valid``  core_clk  hold, fall   FF      108.710     108.710     108.708    +0.002
``rx_a_rd0_dq``   rx_clk_a  setup, rise  FF      -6.960      -6.960      -6.965     +0.005
``rx_a_rd0_dq``   rx_clk_a  hold, fall   FF      32.250      32.250      32.250     +0.000
``rr_valid``      core_clk  max, fall    FF      289.815     304.306     303.937    +0.369
``rr_valid``      core_clk  min, rise    FF      275.492     261.717     261.801    -0.084
``tx_a_ca``       core_clk  max, fall    FF      191.265     200.828     200.623    +0.205
``tx_a_ca``       core_clk  min, rise    FF      182.155     173.047     173.047    +0.000
================  ========  ===========  ======  ==========  ==========  =========  ==========

The lane ports are bit 0 of ``rx_a_rd0_dq`` and ``tx_a_ca``. Over both edges of every arc (32 values) the largest
difference is 0.817 ps (``rr_valid``, maximum fall delay at SS). Without the derate, the model's maximum delays
to the outputs are 15 ps to 25 ps shorter than flat timing at SS, and its minimum delays 15 ps to 25 ps longer.

``cfg_clk`` is made inside the block, so the AXI4-Lite inputs are checked against ``core_clk``. The chip
therefore times them over one ``core_clk`` period, which is stricter than the ``cfg_clk`` relation of section 2
requires. The lane clocks ``tx_clk_*`` are clock outputs with an arc from ``core_clk``. The same-edge relation
between each TX lane and its clock (section 3) is a constraint of the chip and is not in the models, because the
model writer leaves out exceptions that end at ports.

In the functional mode ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held low, so the models
carry no timing through them and the ``scan_out`` pins have no arcs.

1.3 Parasitics and netlist
--------------------------

Both SPEF files hold the same extraction, because the PDK's extraction rules describe one process corner. The
netlist contains the standard cells and SRAM macros of the layout.

1.4 Constraints
---------------

The SDC files are the two modes as the block was signed off, written by the timer after the clock tree with
propagated clocks, the BUFx4 drivers and 5 fF loads of section 3, and the block's derates. They source no script
and use no variable. The project's constraints count each port budget from the clock arrival at the register
nearest the mean arrival (``-reference_pin``), which the chip's netlist does not name. The written files give
each such delay as a number instead, so that a file holds for one corner only.

* An input delay is the budget plus the clock arrival at the reference register, late for ``-max`` and early
  for ``-min``.
* An output delay is the budget less that arrival, early for ``-max`` and late for ``-min``. The timer credits
  the clock path that a port's launching register shares with the reference register, and the number carries
  that credit too, so that every port keeps the slack it has against the reference register. The credit is up
  to 34.8 ps at SS and 20.0 ps at FF in the functional mode, and 50.8 ps and 18.2 ps in shift.
* The delays of the AXI4-Lite ports against ``cfg_clk`` are marked ``-source_latency_included``, because the
  arrival already holds the ``core_clk`` path up to the clock gate.

The reference registers and their arrivals are given in the following table.

=====  ========  ======  ===========  ==========  ==========================================
Mode   Clock     Corner  Early (ps)   Late (ps)   Reference register
=====  ========  ======  ===========  ==========  ==========================================
func   core_clk  SS      240.546      283.086     ``u_rob_a.list_mem[11][1]``
func   cfg_clk   SS      243.953      286.098     ``u_cfg.timing[27]``
func   core_clk  FF      149.681      174.591     ``u_win_a.entry_col[16]``
func   cfg_clk   FF      152.155      176.940     ``u_cfg.timing[38]``
shift  scan_clk  SS      303.529      354.293     ``u_tx_a.tx_wd0_dq[63]``
shift  rx_clk_a  SS      123.273      146.260     ``u_rx_a.fifo_data[1][70]``
shift  rx_clk_b  SS      103.130      123.566     ``u_rx_b.fifo_data[3][16]``
shift  scan_clk  FF      172.518      200.817     ``u_bank_a.act_cnt[60]``
shift  rx_clk_a  FF      79.924       93.579      ``u_rx_a.second_beat``
shift  rx_clk_b  FF      67.782       80.008      ``u_rx_b.fifo_data[3][16]``
=====  ========  ======  ===========  ==========  ==========================================

Each file was read once into a new session of the layout tool on ``dmc.v``, the SPEF and the Liberty of its corner
alone, and timed there. The flow's figures come from the routed database with the project's constraints, read
after the extracted parasitics as sign-off reads them, one corner to a session. The worst slacks of each clock
are given in the following table. No clock's worst path starts or ends at an SRAM macro.

=====  ================  ======  ==========  ===========  =========  ==========
Mode   Clock             Corner  Setup flow  Setup fresh  Hold flow  Hold fresh
=====  ================  ======  ==========  ===========  =========  ==========
func   ``core_clk``      SS      8.376       8.376        25.167     25.167
func   ``cfg_clk``       SS      40.211      40.211       33.522     33.522
func   ``rx_clk_a``      SS      256.415     256.415      31.079     31.079
func   ``rx_clk_b``      SS      260.691     260.691      33.241     33.241
func   ``tx_clk_a_ca``   SS      4.436       4.436        4.184      4.184
func   ``tx_clk_a_wd0``  SS      1.135       1.135        0.973      0.973
func   ``tx_clk_a_wd1``  SS      1.368       1.368        1.320      1.320
func   ``tx_clk_b_ca``   SS      2.636       2.636        2.736      2.736
func   ``tx_clk_b_wd0``  SS      0.895       0.895        0.838      0.838
func   ``tx_clk_b_wd1``  SS      0.295       0.295        1.194      1.194
func   ``core_clk``      FF      153.245     153.245      8.196      8.196
func   ``cfg_clk``       FF      446.348     446.348      10.262     10.262
func   ``rx_clk_a``      FF      363.038     363.038      10.388     10.388
func   ``rx_clk_b``      FF      368.985     368.985      11.248     11.248
func   ``tx_clk_a_ca``   FF      5.716       5.716        9.756      9.756
func   ``tx_clk_a_wd0``  FF      1.914       1.914        7.442      7.442
func   ``tx_clk_a_wd1``  FF      3.906       3.906        6.562      6.562
func   ``tx_clk_b_ca``   FF      3.934       3.934        10.068     10.068
func   ``tx_clk_b_wd0``  FF      4.349       4.349        3.567      3.567
func   ``tx_clk_b_wd1``  FF      3.792       3.792        4.252      4.252
shift  ``scan_clk``      SS      830.119     830.119      15.835     15.835
shift  ``rx_clk_a``      SS      5747.706    5747.706     31.079     31.079
shift  ``rx_clk_b``      SS      5594.884    5594.884     33.241     33.241
shift  ``scan_clk``      FF      877.360     877.360      5.499      5.499
shift  ``rx_clk_a``      FF      5856.458    5856.458     10.388     10.388
shift  ``rx_clk_b``      FF      5768.471    5768.471     11.248     11.248
=====  ================  ======  ==========  ===========  =========  ==========

All slacks are in ps. The worst setup slack of ``core_clk`` is that of a forwarded lane clock pin
(``tx_clk_b_wd1`` at both corners), which carries a zero output delay against ``core_clk`` only so
that it does not count as unconstrained. Over every port of the netlist the worst setup and hold slack of the fresh
session is also within 0.001 ps of the flow's, in both modes and at both corners.

The paths into and out of the SRAM macros rest on their typical-only views. Their worst slacks are given in the
following table.

=====  ======  ==================  =================  ====================  ===================
Mode   Corner  Into, setup (est.)  Into, hold (est.)  Out of, setup (est.)  Out of, hold (est.)
=====  ======  ==================  =================  ====================  ===================
func   SS      76.1                81.0               279.8                 189.6
func   FF      440.2               15.9               419.4                 184.9
shift  SS      9243.1              81.0               9446.8                189.6
shift  FF      9607.2              15.9               9586.4                184.9
=====  ======  ==================  =================  ====================  ===================

OpenROAD 26Q2 reads each file on ``dmc.v`` with no error, no unknown object and no warning on the SDC (the check's
OpenROAD read on this layout; its only warnings, STA-1212, are on the kit's Liberty files). Its own timer gives
other slacks, as a run of the check with the fresh sessions timed in OpenROAD showed on the layout built from
commit aef9b27, so the comparison is made in the layout tool. In that run the clock slacks agreed within 0.41 ps
except in three places. OpenROAD takes the worst ``core_clk`` setup from a register path (24.3 ps at SS), since it
does not time the lane clock pins against ``core_clk``. In shift, ``scan_clk`` hold was 1.5 ps lower at SS. Its
groups for asynchronous and path-delay checks are kept apart, where the layout tool reports one figure for them. At
the ports, OpenROAD credits the ``core_clk`` path up to the ``cfg_clk`` gate to the numeric AXI4-Lite delays (27.6 ps
at SS), so those ports show up to 31.8 ps more slack than at sign-off. Other port slacks differed by up to 15.5 ps
in the functional mode, and the lane clock pins, which are data in shift, by up to 5.0 ns there.

1.5 Checks
----------

``make views`` ends with a check that every view is present, is not empty and names ``dmc``, that no SDC holds a
reference pin, a sourced script, a variable or a procedure, and that the abstract and both models hold every bit
of every port of the netlist. ``make views-sdc-check`` compares the constraints and the models with flat timing
as above, and fails on any difference over 1.0 ps or on any error or unknown object in either tool's reading of
an SDC.

2. Clocks
=========

``core_clk`` enters at the centre of the south edge. ``cfg_clk`` is made inside the block by a clock gate on the
core root that is enabled every other cycle. The read-lane clocks ``rx_clk_a`` and ``rx_clk_b`` come from the PHY
on the south edge and are asynchronous to ``core_clk`` and to each other. ``scan_clk`` is used only in shift mode,
and ``scan_clk`` and ``scan_in`` must be held low outside test, since the functional constraints hold them there.

The chip's trees must balance to the insertion delays in the following table, measured by ``make eco12-figures``
on the release 1.2 ECO layout (run ``release_1_2``), from the clock pin to the clock pins of the sinks. Each lies
within 1.3 ps of release 1.1's.

=============================  ===================  ===================  ========  ==============================
Clock                          SS (ps)              FF (ps)              Limit     Sinks
=============================  ===================  ===================  ========  ==============================
``core_clk``                   271.4 to 319.3       167.5 to 202.3       380       18,549 flops and 18 SRAM macros
``cfg_clk``                    276.9 to 290.2       170.1 to 181.1       450       277 flops
``rx_clk_a``, capture flops    65.5 to 75.2         41.5 to 48.2         100       145 flops
``rx_clk_b``, capture flops    65.7 to 81.1         40.0 to 53.9         100       145 flops
``rx_clk_a``, whole domain     65.5 to 159.7        41.5 to 105.9        --        2,206 flops
``rx_clk_b``, whole domain     65.7 to 142.4        40.0 to 101.8        --        2,206 flops
=============================  ===================  ===================  ========  ==============================

The register skew of ``core_clk`` is 30.1 ps at SS and 21.1 ps at FF against 60 ps. The SRAM clock pins arrive
later than the registers, up to the maximum in the table (47.9 ps over the earliest register at SS), and are
counted in the insertion but not in that skew. Each SRAM clock pin hangs on a leaf of the register tree of its own,
driven by a BUFx16f, so that the macro's pin load does not slow the slew at other sinks. The limits of the rx
clocks bind the capture flops, which are timed from the clock edge at the pins (DMC specification, section 8). The
forwarded lane clocks ``tx_clk_{a,b}_{ca,wd0,wd1}`` leave the block 342.5 ps to 363.0 ps after ``core_clk`` at SS
and 212.5 ps to 228.4 ps at FF. The lane document (DMC PHY lanes: layout figures) gives each lane's clock
arrival, skew and window.

The AXI4-Lite master runs on ``core_clk`` and uses ``axi_phase`` to find the ``core_clk`` edges that are
``cfg_clk`` edges. The AXI4-Lite signals are budgeted at 830 ps against ``cfg_clk``. ``axi_phase`` is sampled at
every ``core_clk`` edge and is budgeted as a fabric output instead, with 375 ps of output delay against the mean
``core_clk`` arrival at the block's registers. The block's change of ``axi_phase`` therefore reaches the pin
within 458 ps (833 - 375) of that edge. The sign-off reports the block's own delay to the pin.

The three forwarded clocks of a channel share one enable, so the PHY sees them start and stop on the same
``core_clk`` cycle. The following table gives what the PHY sees at the TX pins of channel X when its run enable
changes, with T the ``core_clk`` edge at which CTRL.RUN_X clears and S the edge at which it is set (DMC
interface document, section 6.2).

====================================  ============================================================================
Event                                 At the TX pins
====================================  ============================================================================
RUN_X clears, nothing issued          Last forwarded edge at T+1, carrying deselect and ``en`` low
RUN_X clears with traffic             Every command and write beat already issued leaves on its own edge, then
                                      each lane carries at least one idle word; last edge at T+WL+3 at the latest
After the last edge                   All three clocks held low, with deselect and ``en`` low on the lanes
RUN_X set before the last edge        The clocks run on without a gap
RUN_X set on or after the last edge   The three clocks restart together at S+2, with deselect and ``en`` low until
                                      the channel's first PREA
Core reset                            The clocks stop after at most one more edge, at the first ``core_clk`` edge
                                      of the reset, which carries deselect and ``en`` low, and words still in
                                      flight are lost
Read-lane reset                       No effect on the forwarded clocks
====================================  ============================================================================

In releases 1.0 and 1.1 the last edge is always at T+1, and a word still in flight reaches the pins after it.

3. Ports
========

The pins lie on three edges (section 1.1). The budgets that the chip must keep are listed in the following table.

==========================  =================================================================================
Ports                       Budget
==========================  =================================================================================
Fabric ports, north         375 ps of input and output delay against the mean clock arrival at the block's
                            registers, for an adjacent router; hold input delay 0
AXI4-Lite, west             830 ps against ``cfg_clk``, except ``axi_phase``
``axi_phase``, west         375 ps of output delay against the mean ``core_clk`` arrival at the block's
                            registers, as for the fabric ports
TX lanes, south             each bit edge-aligned with its forwarded clock within 30 ps at the pins; lanes
                            within 100 ps of each other, which the PHY deskews
RX lanes, south             data 140 ps to 420 ps after its ``rx_clk`` at the pins
Resets, scan                asynchronous or static, not timed in the functional mode
==========================  =================================================================================

Every ready and valid leaves the block from a register through a port buffer, and every input meets a port buffer
first. Each port is timed with a BUFx4 driver and a 5 fF load.

4. Resets
=========

Each reset must be held for the minimum length in the following table (DMC specification, section 9).

============  ====================================================================  ==================================
Reset         Minimum assertion                                                     Effect when asserted alone
============  ====================================================================  ==================================
core_rst_n    64 cycles of ``core_clk``, and 64 cycles of each ``rx_clk`` that      Every descriptor and burst in the
              runs                                                                  block is dropped; command lanes
                                                                                    drive deselect and the lane clocks
                                                                                    stop after at most one more edge,
                                                                                    at the first ``core_clk`` edge of
                                                                                    the reset, which carries deselect
                                                                                    and ``en`` low, also during a
                                                                                    drain; configuration registers
                                                                                    return to reset values and
                                                                                    unanswered AXI4-Lite accesses get
                                                                                    no response
rx_rst_X_n    64 cycles of ``rx_clk_X`` and 64 cycles of ``core_clk``               Channel X stops read commands;
                                                                                    reads in flight complete with
                                                                                    ``rr_err``; read data is dropped;
                                                                                    writes, the lane clocks and the
                                                                                    other channel go on
============  ====================================================================  ==================================

After a core reset, each channel loads its timers once its run enable is set and issues PREA before any other
command, because the bank state is unknown. A read-lane clock that stops during a core reset must restart while
its read-lane reset is held.

5. Power
========

The supply grid reaches M9, where each rail has a 2 um strap every 10 um on M8 and M9. The block's static IR drop
is judged with each SRAM at 3 mW (an estimate) and with VDD and VSS fed at assumed bump sites on a 50 um grid per
rail over the block, VSS offset by half a pitch. The chip grid must land on the M9 straps at those sites. The north
row of VSS sites lies 0.4 um beyond the core, and only the part of those pads over the core feeds the block. The
chip's own grid drop adds to the block's, so the 3% limit per rail is shared between the levels. On the layout of
release 1.0 (commit c535dda) the sign-off IR check gives 1.99% on VDD and 2.03% on VSS at 174.1 mW, which leaves
about 1% of each rail to the chip grid. These figures are estimates, because the SRAM power is taken as 3 mW a
macro.

6. Test
=======

The block has 16 scan chains. The 14 core chains shift on ``scan_clk`` through the core root select, and each
read-lane chain shifts on its own ``rx_clk`` pin at the scan rate. ``scan_out`` is held low while ``scan_mode``
is 0. Synchronizer and reset-synchronizer flops are not on the chains, and the block has no compression or test
points.

In release 1.2 every register that the two ECOs added is a scan flop on the core chains. These are the 40
registers of release 1.1 (refresh debt, lost bits, their clear toggles and the registered ``TIMING_RFC + 2`` of
each channel, 19 in each compositor and 2 in the configuration port) and the 4 drain copies of release 1.2 (2 in
each command transmitter). The new registers on one clock leaf form a group, and each group is stitched as one
segment into the chain that passes its leaf, at a link between two flops of that leaf. No chain gains a link
across the block, and the chain count and scan ports are those of release 1.0. The core chains now differ in
length by up to about 22 flops, against 1 in releases 1.0 and 1.1, which costs nothing at the 100 MHz shift
rate. The chain lengths of the release 1.2 layout, as the ECO's chain report gives them and the scan shift
simulation traces them, are given in the following table (23,205 scan flops in all).

=====  =================================  ============  =====================
Chain  Ports                              Clock         Flops
=====  =================================  ============  =====================
0      ``scan_in[0]``, ``scan_out[0]``    ``scan_clk``  1,341
1      ``scan_in[1]``, ``scan_out[1]``    ``scan_clk``  1,340
2      ``scan_in[2]``, ``scan_out[2]``    ``scan_clk``  1,340
3      ``scan_in[3]``, ``scan_out[3]``    ``scan_clk``  1,359
4      ``scan_in[4]``, ``scan_out[4]``    ``scan_clk``  1,339
5      ``scan_in[5]``, ``scan_out[5]``    ``scan_clk``  1,340
6      ``scan_in[6]``, ``scan_out[6]``    ``scan_clk``  1,361
7      ``scan_in[7]``, ``scan_out[7]``    ``scan_clk``  1,342
8      ``scan_in[8]``, ``scan_out[8]``    ``scan_clk``  1,340
9      ``scan_in[9]``, ``scan_out[9]``    ``scan_clk``  1,339
10     ``scan_in[10]``, ``scan_out[10]``  ``scan_clk``  1,340
11     ``scan_in[11]``, ``scan_out[11]``  ``scan_clk``  1,340
12     ``scan_in[12]``, ``scan_out[12]``  ``scan_clk``  1,340
13     ``scan_in[13]``, ``scan_out[13]``  ``scan_clk``  1,340
14     ``scan_in[14]``, ``scan_out[14]``  ``rx_clk_a``  2,202
15     ``scan_in[15]``, ``scan_out[15]``  ``rx_clk_b``  2,202
=====  =================================  ============  =====================

In releases 1.0 and 1.1 the core chains hold 1,339 or 1,340 flops each (18,757 in all) and each read-lane chain
2,202, as on the layout built from commit c535dda. The release 1.1 ECO left the chains as they were, and
``make eco-scan-sim`` shifts through all of them on the release 1.1 layout. The 40 registers of release 1.1 are
plain flops off the chains there, so stuck-at faults in their cones are not covered by scan test in that
release.

In shift mode (``scan_mode`` and ``scan_en`` high) the chip drives ``scan_clk`` at up to 100 MHz and both read-lane
clocks at the same rate. ``make scan-sim`` shifts a pattern through every chain of the final netlist.

7. Template programming
=======================

Software programs each channel's frame template through the AXI4-Lite port (DMC interface document). The rules
below keep every entry making progress (DMC specification, section 4.6).

* A frame places one refresh slot for each tREFI of the device (shorter intervals when the device is hot),
  because the refresh debt counts tREFI intervals (DMC specification, sections 4.6 and 4.7).
* A refresh slot that ends before TIMING_RFC + TIMING_RP cycles, plus the command pipeline, after the previous
  REFA owes its refresh, and a later refresh slot with more than TIMING_RFC cycles left after a REFA repays it.
  At a debt of 8 a refresh is lost and REFRESH.LOST_X is set; software reads REFRESH, clears the bits by writing
  1 once the device is in a known refresh state (after a core reset and after clearing a run enable both bits
  are set), and should keep the debt well below 8. Release 1.0 lost such a refresh without a report.
* No command issues during the TIMING_RFC cycles after a REFA, so those slots carry no traffic.
* A streaming slot must be at least ``N * (1 + RCD + max(WR, RTP, RAS - RCD) + RP) + RCD + 2`` cycles long, where
  N is the number of critical entries that can carry over onto one bank.

8. Known weaknesses
===================

The following behaviours are known and are not changed in this release.

* After an all-bank refresh, a read can wait at its port until its bursts fit in the 64 reorder slots of its
  channel and class, and while it waits it holds the port for both channels. The bench's second streaming gap
  figure, which counts such waits, is 6 cycles against 2 for the goal figure. In that run the 6-cycle gaps were
  row-activate waits after a carried-over critical column, not reorder waits.
* The SRAM timing views are typical-only. Every figure that depends on them carries a 10% derate and is an
  estimate, and so is the SRAM power of 3 mW a macro.
* About 7% of the standard cells are hold buffers (7,993 of 114,420), most of them on scan links between flops
  on different clock leaves and before the SRAM inputs, whose library hold time is 50 ps
  (``runs/release_1_0.rst``).
