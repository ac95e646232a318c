=========================================
DMC frame controller: integration notes
=========================================

The ``dmc`` block is handed to chip integration as a flat hard block of one level. These notes give what the
chip must provide and what it can rely on. Ports and registers are in the DMC interface document and behaviour in
the DMC specification.

1. Views
========

The hand-off views are written by ``make views`` from the database of the lane ECO into ``build/dmc/views/``,
and the GDS by ``make final``. The timing models are made in one run for each corner with only that corner's
libraries loaded, because with both loaded the fast model takes the slow corner's clock-to-output delays. The
views are listed in the following table.

==================  ===============================================================
File                Content
==================  ===============================================================
``dmc.lef``         Abstract with outline, pins and obstructions
``dmc_slow.lib``    Timing model at SS
``dmc_fast.lib``    Timing model at FF
``dmc_slow.spef``   Parasitics of the routed nets for SS
``dmc_fast.spef``   Parasitics of the routed nets for FF
``dmc.v``           Final netlist without fill, decap and tap cells
``dmc.sdc``         Functional-mode constraints after the clock tree
``dmc_shift.sdc``   Shift-mode constraints after the clock tree
==================  ===============================================================

Timing figures that depend on the SRAM macros rest on their typical-only views with a 10% derate and are
estimates.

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

VDD and VSS are pins on the M9 straps, 2 um wide, one of each rail every 10 um, alternating every 5 um. Every metal layer from
M1 to M9 is obstructed over the whole block, so no chip wire can cross it.

1.2 Timing models
-----------------

Each model is timed on the SPEF of its corner, with the clock tree propagated and the constraints of the
functional mode. The port drivers of those constraints are left out, since a model can count a clock port's
driver into each of its arcs. Port delays and loads are not part of a model, and every arc is referred to
``core_clk``, ``rx_clk_a`` or ``rx_clk_b`` at the pins.

The setup and hold checks at the inputs include the block's derates (5% on cells and 10% on the SRAM macros).
The delay arcs to the outputs do not, so the chip's own cell derate applies to them.

``cfg_clk`` is made inside the block, so the AXI4-Lite inputs are checked against ``core_clk``. The chip
therefore times them over one ``core_clk`` period, which is stricter than the ``cfg_clk`` relation of section 2
requires. The lane clocks ``tx_clk_*`` are clock outputs with an arc from ``core_clk``. The same-edge relation
between each TX lane and its clock (section 3) is a constraint of the chip and is not in the models, because the
model writer leaves out exceptions that end at ports.

In the functional mode ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held low, so the models
carry no timing through them and the ``scan_out`` pins have no arcs.

1.3 Parasitics, netlist and constraints
---------------------------------------

Both SPEF files hold the same extraction, because the PDK's extraction rules describe one process corner. The
netlist contains the standard cells and SRAM macros of the layout. The SDC files are the two modes as the block
was signed off. Their clocks are propagated, and their port delays refer to the clock pin of the register closest
to the mean clock arrival at SS (``-reference_pin``), with the BUFx4 drivers and 5 fF loads of section 3.

``make views`` ends with a check that every view is present, is not empty and names ``dmc``, and that the
abstract and both models hold every bit of every port of the netlist.

2. Clocks
=========

``core_clk`` enters at the centre of the south edge and must be balanced with the PHY and fabric trees: the
block's insertion delay is planned at no more than 380 ps at SS, with 60 ps of skew at its registers. ``cfg_clk``
is made inside the block. The AXI4-Lite master runs on ``core_clk`` and uses ``axi_phase`` to find the ``core_clk``
edges that are ``cfg_clk`` edges; its ports are budgeted at 830 ps against ``cfg_clk``. The read-lane clocks come
from the PHY on the south edge and are asynchronous. ``scan_clk`` is used only in shift mode, and ``scan_clk`` and
``scan_in`` must be held low outside test, since the functional constraints hold them there.

3. Ports
========

The fabric ports on the north edge are budgeted at 375 ps of input and output delay against the mean clock arrival
at the block's registers, for an adjacent router. Every ready and valid leaves the block from a register through a
port buffer, and every input meets a port buffer first. The TX lanes leave edge-aligned with their forwarded clocks
within 30 ps at the pins; the PHY deskews up to 100 ps between lanes. The RX lanes are expected 140 ps to 420 ps
after their clock at the pins. Each port is timed with a BUFx4 driver and a 5 fF load.

4. Resets
=========

Each reset must be held for the minimum length of the DMC specification, section 9: 64 cycles of ``core_clk`` and
of each running read-lane clock for ``core_rst_n``, and 64 cycles of its read-lane clock and of ``core_clk`` for
``rx_rst_X_n``. A read-lane clock that stops during a core reset must restart while its read-lane reset is held.

5. Power
========

The supply grid reaches M9. The block's static IR drop is judged with each SRAM at 3 mW and with VDD and VSS fed
at assumed bump sites on a 50 um grid per rail over the block, VSS offset by half a pitch; the chip grid must land
on the M9 straps at those sites. The north row of VSS sites lies 0.4 um beyond the core, and only the part of
those pads over the core feeds the block. The chip's own grid drop adds to the block's, so the 3% limit per rail
is shared between the levels: on the layout built from commit aef9b27 the sign-off IR check gives 2.02% on VDD
and 2.06% on VSS at 174 mW, which leaves about 0.9% of each rail to the chip grid.

6. Test
=======

The block has 16 scan chains: 14 on ``scan_clk`` through the core root select, and one on each read-lane clock,
shifted from its own pin at the scan rate. ``scan_out`` is held low while ``scan_mode`` is 0. Synchronizer and
reset-synchronizer flops are not on the chains.
