=========================================
DMC frame controller: integration notes
=========================================

The ``dmc`` block is handed to chip integration as a flat hard block of one level. These notes give what the
chip must provide and what it can rely on. Ports and registers are in the DMC interface document and behaviour in
the DMC specification. They describe release 1.8, a new layout of the RTL of commit d6d9c86 from the clock tree
on, built by ``make final`` with the release flow of commit 1a17c3d (run ``release_1_8``). Pins, pin order,
outline, floorplan and power grid are those of release 1.0, and the placement and scan chains are those of
release 1.7. The timing figures of sections 1 and 2 come from this layout, as built from a clean checkout of
commit 2bf13c9. On a clean checkout of commit 2bf13c9, ``make signoff`` passed, its whole sign-off run with
SIGNOFF PASS (run ``release_1_8``); no run with the release bars has been made on this layout. Release 1.6 is the
last release signed off with the release bars.

For the chip, release 1.8 changes the following against release 1.7 (the layout of commit d29eca6) and nothing
else.

* Each SRAM clock pin is driven by a BUFx6f of its own beside the pin, fed from the same tree net as the register
  leaf buffer nearest the pin. The skew of ``core_clk`` over all its sinks, registers and SRAM clock pins, is
  36.2 ps at SS and 23.5 ps at FF (section 2). In release 1.7 the SRAM clock pins hung on register leaves, and
  four of them on a buffer below their leaf, so they arrived up to 343.1 ps at SS and the sinks spread over
  71.7 ps, beyond the 60 ps limit.
* RTL, ports, registers, pins, pin order, outline, floorplan, power grid, placement, the frame template and the
  scan chains are unchanged. The clock trees, routing and every later step are made anew, so every view, the SPEF,
  the netlist, the constraints and every timing figure are written again (sections 1 and 2).

Release 1.7 changed the following against release 1.6 (the layout of commit 090bfae).

* A read enters its port's buffer of 8 waiting reads only when it cannot itself be taken. A waiting read is taken
  as soon as it can be and no older waiting read of its port is for the same channel or has the same ID hash. When
  several can be taken, the oldest goes first, one a cycle, ahead of the read at the slice (DMC interface
  document, section 2, and DMC specification, section 9). In release 1.6 only the oldest waiting read was checked,
  and a read that could be taken still entered the buffer in a cycle in which a waiting read left it. During a
  read-lane reset of one channel, reads of the other channel could then wait behind a read of the reset channel
  until the buffer filled and the port held its writes for the rest of the reset.
* The age and order matrices of the two buffers add 244 flops (25,306 in all). Synthesis gives 109,777 cells,
  against 107,236 in release 1.6. ``core_clk`` drives 20,617 flops, and the core scan chains hold 1,490 to 1,491
  flops each (sections 2 and 6).
* The SRAM clock pins arrived after the earliest register. In release 1.6 the clock pin of one SRAM macro
  arrived at 161.6 ps, before every register.
* Every cell was placed and routed anew, and every view and layout figure was written again.

Release 1.6 changed the following against release 1.5 (the layout of commit a931409).

* ``core_rst_n`` met an input buffer of its own, as every other input does (section 3). In release 1.5 the port
  net drove the reset pins of the two flops of the ``cfg_clk`` reset synchronizer and a load buffer directly.
* RTL, ports, registers, pins, pin order, outline, floorplan, power grid, the frame template and the scan chain
  lengths were unchanged. Every cell was placed and routed anew, and every view and layout figure was written
  again.

Release 1.5 changed the following against release 1.4 (the layout of commit 0939959).

* A read that cannot be taken at once, for want of reorder space or queue room or because its ID hash is in flight
  on the other channel, leaves its port's register slice for the port's buffer of 8 waiting reads, and the
  descriptors behind it go on. Later reads of the port to the same channel or ID hash wait behind it, and a write
  to its channel, bank and row waits at its slice. When the buffer is full, the next such read holds its port (DMC
  interface document, sections 2, 4.3 and 4.4, and DMC specification, sections 2 and 9). In release 1.4 every such
  read held its port, so during a read-lane reset the writes of both channels stopped.
* Gates inside the block that read an output port are placed ahead of the port's buffer. In release 1.4 a gate
  that read ``cr_req_ready`` sat behind the buffer, and because the timing models time the input checks at each
  output's largest load, their setup arcs of ``cr_req_valid`` were up to 7.1 ps more pessimistic than flat timing.
  The views check compares the arcs of ``cr_req_desc[63]`` and ``wd_valid`` as well since then (section 1.2).
* The scan chains were stitched anew. The chain count and the scan ports were unchanged, but the chain lengths
  were not (section 6). In release 1.4 the core chains held 1,415 to 1,416 flops each, with 24,217 scan flops in
  all.

The notes of the earlier releases are those of their commits (release 1.0: e6961bc, release 1.1: efeb847,
release 1.2: 94ea54a, release 1.3: 8281912, release 1.4: e92b814, release 1.5: a59f6b0, release 1.6: c6b9fb3).
Releases 1.1 and 1.2 were ECOs on the routed database of the release before, and their rules in ``eco/`` run at
commit 94ea54a. Releases 1.3 to 1.6 were new layouts of the whole RTL. Releases 1.1 to 1.4 changed the following
against release 1.0.

* The register map gains REFRESH at ``0x01c`` (refresh debt and lost-refresh bits of both channels), and a refresh
  slot that starts too soon after the previous REFA owes its refresh instead of losing it (DMC specification,
  section 4.7, and section 7 below). This came with release 1.1.
* After a run enable clears, the channel's forwarded clocks run on until every command and write beat already
  issued has left, with an idle word after it on each lane, and then stop (section 2). A write keeps the write
  latency that was in force when it issued, so TIMING_WL can be written as soon as both run enables are clear
  (DMC specification, section 6.2). Both came with release 1.2.
* The scheduling window inserts descriptors by a new rule (DMC specification, section 4.1), and a critical backlog
  no longer keeps streaming reads out of the window. ``axi_phase`` is timed against ``core_clk`` with 375 ps of
  output delay, in place of 830 ps against ``cfg_clk``. Both came with release 1.3.
* Writes of a channel that depend on no waiting read are inserted and issued during its read-lane reset, and no
  head of a class is taken while the other queue of the class refills its head (DMC specification, sections 4.1
  and 9). Both came with release 1.4.
* The registers that the two ECOs added were plain flops off the scan chains in release 1.1 and scan flops
  stitched into the chains in release 1.2. Since release 1.3 they are ordinary scan flops of the RTL.

1. Views
========

The hand-off views are written by ``make views`` from the routed database of ``make final`` into
``build/dmc/views/``, without another flow run, and the GDS by ``make final``. The timing models are made in one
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

The tables of this section come from the release 1.8 layout (run ``release_1_8``), through ``make views`` and
``make views-sdc-check``. The check passed all 98 of its items. Every fresh slack is within 0.002 ps of the flow's,
and every model arc within 0.726 ps of flat timing with the derate. Timing figures that depend on the SRAM macros
rest on their typical-only views with a 10% derate and are estimates. They are marked (est.) below.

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

===================  ========  ===========  ======  ==========  ==========  =========  ==========
Port                 Clock     Arc          Corner  As written  Model (ps)  Flat (ps)  Difference
===================  ========  ===========  ======  ==========  ==========  =========  ==========
``cr_req_valid``     core_clk  setup, rise  SS      93.730      93.730      93.729     +0.001
``cr_req_valid``     core_clk  hold, fall   SS      152.780     152.780     152.783    -0.003
``cr_req_desc[63]``  core_clk  setup, rise  SS      92.800      92.800      92.774     +0.026
``cr_req_desc[63]``  core_clk  hold, rise   SS      169.310     169.310     169.314    -0.004
``wd_valid``         core_clk  setup, rise  SS      111.350     111.350     111.355    -0.005
``wd_valid``         core_clk  hold, rise   SS      147.620     147.620     147.624    -0.004
``rx_a_rd0_dq``      rx_clk_a  setup, rise  SS      5.860       5.860       5.860      +0.000
``rx_a_rd0_dq``      rx_clk_a  hold, fall   SS      40.300      40.300      40.303     -0.003
``rr_valid``         core_clk  max, rise    SS      512.414     538.034     537.308    +0.726
``rr_valid``         core_clk  min, fall    SS      473.289     449.625     449.688    -0.063
``tx_a_ca``          core_clk  max, rise    SS      313.228     328.890     328.812    +0.078
``tx_a_ca``          core_clk  min, fall    SS      298.879     283.935     284.003    -0.068
``cr_req_valid``     core_clk  setup, rise  FF      26.160      26.160      26.160     +0.000
``cr_req_valid``     core_clk  hold, rise   FF      106.580     106.580     106.585    -0.005
``cr_req_desc[63]``  core_clk  setup, rise  FF      25.240      25.240      25.236     +0.004
``cr_req_desc[63]``  core_clk  hold, rise   FF      115.560     115.560     115.562    -0.002
``wd_valid``         core_clk  setup, rise  FF      41.570      41.570      41.573     -0.003
``wd_valid``         core_clk  hold, rise   FF      104.770     104.770     104.774    -0.004
``rx_a_rd0_dq``      rx_clk_a  setup, rise  FF      -7.750      -7.750      -7.754     +0.004
``rx_a_rd0_dq``      rx_clk_a  hold, fall   FF      34.480      34.480      34.481     -0.001
``rr_valid``         core_clk  max, fall    FF      297.546     312.424     312.180    +0.244
``rr_valid``         core_clk  min, rise    FF      279.687     265.703     265.738    -0.035
``tx_a_ca``          core_clk  max, fall    FF      194.739     204.476     204.267    +0.209
``tx_a_ca``          core_clk  min, rise    FF      186.449     177.127     177.130    -0.003
===================  ========  ===========  ======  ==========  ==========  =========  ==========

The lane ports are bit 0 of ``rx_a_rd0_dq`` and ``tx_a_ca``. ``cr_req_valid``, ``cr_req_desc[63]`` and
``wd_valid`` are the fabric inputs that meet their port's ready inside the block. A model times its input checks
with each output at its largest load, so the gates inside the block that read an output port are placed ahead of
the port's buffer, where they do not see that load. Over both edges of every arc (48 values) the largest
difference is 0.726 ps (``rr_valid``, maximum delay on the rising edge at SS), within the 1.0 ps that ``make
views-sdc-check`` allows. Without the derate, the model's maximum delays to the outputs are 15.3 ps to 24.9 ps
shorter than flat timing at SS, and its minimum delays 14.9 ps to 24.0 ps longer.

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

The SDC files are the block's two modes, written by the timer after the clock tree with propagated clocks, the
BUFx4 drivers and 5 fF loads of section 3, and the block's derates. They source no script and use no variable.
The project's constraints count each port budget from the clock arrival at the register nearest the mean arrival
(``-reference_pin``), which the chip's netlist does not name. The written files give each such delay as a number
instead, so that a file holds for one corner only.

* An input delay is the budget plus the clock arrival at the reference register, late for ``-max`` and early
  for ``-min``.
* An output delay is the budget less that arrival, early for ``-max`` and late for ``-min``. The timer credits
  the clock path that a port's launching register shares with the reference register, and the number carries
  that credit too, so that every port keeps the slack it has against the reference register. The credit is up
  to 42.0 ps at SS and 20.3 ps at FF in the functional mode, and 41.7 ps and 19.1 ps in shift.
* The delays of the AXI4-Lite ports against ``cfg_clk`` are marked ``-source_latency_included``, because the
  arrival already holds the ``core_clk`` path up to the clock gate.

The reference registers and their arrivals are given in the following table.

=====  ========  ======  ===========  ==========  ==========================================
Mode   Clock     Corner  Early (ps)   Late (ps)   Reference register
=====  ========  ======  ===========  ==========  ==========================================
func   core_clk  SS      239.748      280.588     ``u_ingress.rob_ptr[3][2]``
func   cfg_clk   SS      239.367      281.330     ``u_cfg.axi_rdata[22]``
func   core_clk  FF      149.365      172.867     ``u_ingress.aside_entry[0][216]``
func   cfg_clk   FF      150.207      174.651     ``u_cfg.wr_data[30]``
shift  scan_clk  SS      311.062      361.180     ``u_ingress.aside_entry[1][184]``
shift  rx_clk_a  SS      98.258       118.039     ``u_rx_a.fifo_data[4][114]``
shift  rx_clk_b  SS      99.093       118.487     ``u_rx_b.fifo_data[2][31]``
shift  scan_clk  FF      175.370      203.229     ``u_wbuf_a.hold_data[0][308]``
shift  rx_clk_a  FF      63.447       75.096      ``u_rx_a.fifo_data[3][112]``
shift  rx_clk_b  FF      63.731       75.426      ``u_rx_b.fifo_data[5][97]``
=====  ========  ======  ===========  ==========  ==========================================

Each file was read once into a new session of the layout tool on ``dmc.v``, the SPEF and the Liberty of its corner
alone, and timed there. The flow's figures come from the routed database with the project's constraints, read
after the extracted parasitics as sign-off reads them, one corner to a session. The worst slacks of each clock
are given in the following table. No clock's worst path starts or ends at an SRAM macro.

=====  ================  ======  ==========  ===========  =========  ==========
Mode   Clock             Corner  Setup flow  Setup fresh  Hold flow  Hold fresh
=====  ================  ======  ==========  ===========  =========  ==========
func   ``core_clk``      SS      10.267      10.267       16.240     16.240
func   ``cfg_clk``       SS      175.321     175.321      26.845     26.845
func   ``rx_clk_a``      SS      213.697     213.697      29.633     29.633
func   ``rx_clk_b``      SS      261.970     261.970      29.666     29.666
func   ``tx_clk_a_ca``   SS      3.720       3.720        4.276      4.276
func   ``tx_clk_a_wd0``  SS      1.565       1.565        2.441      2.441
func   ``tx_clk_a_wd1``  SS      1.463       1.463        1.522      1.522
func   ``tx_clk_b_ca``   SS      3.344       3.344        3.439      3.439
func   ``tx_clk_b_wd0``  SS      1.218       1.218        1.531      1.531
func   ``tx_clk_b_wd1``  SS      0.676       0.676        2.017      2.017
func   ``core_clk``      FF      148.974     148.974      6.065      6.065
func   ``cfg_clk``       FF      481.241     481.240      10.311     10.311
func   ``rx_clk_a``      FF      379.161     379.161      8.879      8.879
func   ``rx_clk_b``      FF      377.614     377.614      9.590      9.590
func   ``tx_clk_a_ca``   FF      5.052       5.052        9.449      9.449
func   ``tx_clk_a_wd0``  FF      4.350       4.350        5.035      5.035
func   ``tx_clk_a_wd1``  FF      3.659       3.659        7.144      7.144
func   ``tx_clk_b_ca``   FF      3.378       3.378        10.548     10.548
func   ``tx_clk_b_wd0``  FF      3.376       3.376        5.545      5.545
func   ``tx_clk_b_wd1``  FF      2.986       2.986        5.505      5.505
shift  ``scan_clk``      SS      831.177     831.177      16.240     16.239
shift  ``rx_clk_a``      SS      5768.191    5768.191     29.633     29.633
shift  ``rx_clk_b``      SS      5520.629    5520.629     29.666     29.666
shift  ``scan_clk``      FF      871.897     871.896      6.064      6.064
shift  ``rx_clk_a``      FF      5861.480    5861.480     8.879      8.879
shift  ``rx_clk_b``      FF      5750.380    5750.380     9.590      9.590
=====  ================  ======  ==========  ===========  =========  ==========

All slacks are in ps. The worst setup slack of ``core_clk`` is that of a forwarded lane clock pin
(``tx_clk_b_wd1`` at both corners), which carries a zero output delay against ``core_clk`` only so that it does not
count as unconstrained. That check times the falling edge of the lane clock at the pin against the next
``core_clk`` edge, and its slack means nothing to the chip. It is positive at every lane clock pin, 10.267 ps at
the worst (SS). The worst register path of ``core_clk`` in the flow's routed report has 12.24 ps of setup slack
at SS (ending at ``u_bank_a.ccdl_cnt[8]``), and the same report gives 217.2 ps for ``core_clk`` at FF. Over every port of the netlist other than the clock pins, whose slacks the check does not
judge, the worst setup and hold slack of the fresh session is also within 0.002 ps of the flow's, in both modes
and at both corners.

The paths into and out of the SRAM macros rest on their typical-only views. Their worst slacks are given in the
following table.

=====  ======  ==================  =================  ====================  ===================
Mode   Corner  Into, setup (est.)  Into, hold (est.)  Out of, setup (est.)  Out of, hold (est.)
=====  ======  ==================  =================  ====================  ===================
func   SS      58.1                74.1               307.3                 173.9
func   FF      378.4               10.0               438.1                 170.6
shift  SS      9225.1              74.1               9474.3                173.9
shift  FF      9545.4              10.0               9605.1                170.6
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

The chip's trees must balance to the insertion delays in the following table, measured by ``make figures`` on the
release 1.8 layout (run ``release_1_8``), from the clock pin to the clock pins of the sinks.

=============================  ===================  ===================  ========  ==============================
Clock                          SS (ps)              FF (ps)              Limit     Sinks
=============================  ===================  ===================  ========  ==============================
``core_clk``                   273.0 to 309.2       164.9 to 188.3       380       20,617 flops and 18 SRAM macros
``cfg_clk``                    272.4 to 286.8       169.2 to 179.9       450       277 flops
``rx_clk_a``, capture flops    70.6 to 77.3         43.5 to 49.1         100       145 flops
``rx_clk_b``, capture flops    69.3 to 80.5         42.9 to 52.3         100       145 flops
``rx_clk_a``, whole domain     70.6 to 133.4        43.5 to 90.8         --        2,206 flops
``rx_clk_b``, whole domain     69.3 to 140.5        42.9 to 98.0         --        2,206 flops
=============================  ===================  ===================  ========  ==============================

The skew of ``core_clk`` over all its sinks, registers and SRAM clock pins, is 36.2 ps at SS and 23.5 ps at FF
against 60 ps (18.0 ps and 23.5 ps over the registers alone). Each SRAM clock pin is driven by a BUFx6f of its own
beside the pin, fed from the same tree net as the register leaf buffer nearest the pin, so it sits one buffer
below the same branch as those registers. The SRAM clock pins arrive at 287.5 ps to 309.2 ps at SS and 171.0 ps
to 186.1 ps at FF. The worst register clock pin has 42.3 ps of slew at TT against 60 ps (sign-off clocks check). The limits of the rx
clocks bind the capture flops, which are timed from the clock edge at the pins (DMC specification, section 8). The
forwarded lane clocks ``tx_clk_{a,b}_{ca,wd0,wd1}`` leave the block 347.7 ps to 362.5 ps after ``core_clk`` at SS
and 214.4 ps to 231.4 ps at FF. The lane document (DMC PHY lanes: layout figures) gives each lane's clock
arrival, skew and window.

The AXI4-Lite master runs on ``core_clk`` and uses ``axi_phase`` to find the ``core_clk`` edges that are
``cfg_clk`` edges. The AXI4-Lite signals are budgeted at 830 ps against ``cfg_clk``. ``axi_phase`` is sampled at
every ``core_clk`` edge and is budgeted as a fabric output instead, with 375 ps of output delay against the mean
``core_clk`` arrival at the block's registers. The block's change of ``axi_phase`` therefore reaches the pin
within 458 ps (833 - 375) of that edge. The SS timing model (``dmc_slow.lib``) gives 387.2 ps from the
``core_clk`` pin to ``axi_phase``, or 406.6 ps with the 5% cell derate of section 1.2. That delay includes the
clock tree up to the launching register, while the 458 ps count from the mean clock arrival at the registers, so
the two cannot be compared directly. Timed against its output delay, ``axi_phase`` has 269.5 ps of setup slack at
SS (``make views-sdc-check``, run ``release_1_8``).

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
                                                                                    writes that depend on no waiting
                                                                                    read, the lane clocks and the
                                                                                    other channel go on; the other
                                                                                    channel's writes wait behind
                                                                                    X's once X's write-buffer space
                                                                                    is held by writes that wait for
                                                                                    the reset, and a port's read
                                                                                    that finds its 8 waiting reads
                                                                                    taken holds the port (DMC
                                                                                    interface document, sections
                                                                                    2 and 4.4)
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
release 1.8 (commit 2bf13c9) the sign-off IR check gives 2.00% on VDD and 2.05% on VSS at 178.8 mW (run
``release_1_8``), which leaves about 1% of each rail to the chip grid. These figures are estimates, because the
SRAM power is taken as 3 mW a macro.

6. Test
=======

The block has 16 scan chains. The 14 core chains shift on ``scan_clk`` through the core root select, and each
read-lane chain shifts on its own ``rx_clk`` pin at the scan rate. ``scan_out`` is held low while ``scan_mode``
is 0. Synchronizer and reset-synchronizer flops are not on the chains, and the block has no compression or test
points.

The registers that releases 1.1 and 1.2 added are scan flops like every other, and the chains are stitched
anew when ``make final`` places the block. The core chains differ in length by at most one flop. The chain
lengths of the release 1.8 layout, whose placement and chains are those of release 1.7, are given in the following
table as the chain report of ``make final`` gives them (run ``release_1_8``, 25,273 scan flops in all).

=====  =================================  ============  =====================
Chain  Ports                              Clock         Flops
=====  =================================  ============  =====================
0      ``scan_in[0]``, ``scan_out[0]``    ``scan_clk``  1,490
1      ``scan_in[1]``, ``scan_out[1]``    ``scan_clk``  1,491
2      ``scan_in[2]``, ``scan_out[2]``    ``scan_clk``  1,490
3      ``scan_in[3]``, ``scan_out[3]``    ``scan_clk``  1,491
4      ``scan_in[4]``, ``scan_out[4]``    ``scan_clk``  1,491
5      ``scan_in[5]``, ``scan_out[5]``    ``scan_clk``  1,490
6      ``scan_in[6]``, ``scan_out[6]``    ``scan_clk``  1,491
7      ``scan_in[7]``, ``scan_out[7]``    ``scan_clk``  1,491
8      ``scan_in[8]``, ``scan_out[8]``    ``scan_clk``  1,490
9      ``scan_in[9]``, ``scan_out[9]``    ``scan_clk``  1,491
10     ``scan_in[10]``, ``scan_out[10]``  ``scan_clk``  1,491
11     ``scan_in[11]``, ``scan_out[11]``  ``scan_clk``  1,490
12     ``scan_in[12]``, ``scan_out[12]``  ``scan_clk``  1,491
13     ``scan_in[13]``, ``scan_out[13]``  ``scan_clk``  1,491
14     ``scan_in[14]``, ``scan_out[14]``  ``rx_clk_a``  2,202
15     ``scan_in[15]``, ``scan_out[15]``  ``rx_clk_b``  2,202
=====  =================================  ============  =====================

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

The following behaviours are known.

* After an all-bank refresh, a read can wait until its bursts fit in the 64 reorder slots of its channel and
  class. It waits among its port's 8 waiting reads, and once they are all taken the next read that must wait
  holds the port for both channels. The bench's second streaming gap figure, which counts every wait in a streaming
  slot, such waits among them, is 4 cycles against 2 for the goal figure (sign-off bench run of release 1.8).
* The SRAM timing views are typical-only. Every figure that depends on them carries a 10% derate and is an
  estimate, and so is the SRAM power of 3 mW a macro.
* About 5% of the standard cells are hold buffers (6,526 of 127,896 in ``dmc.v``), most of them on scan links and
  before the SRAM inputs, whose library hold time is 50 ps.
