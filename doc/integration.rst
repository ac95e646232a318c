=========================================
DMC frame controller: integration notes
=========================================

The ``dmc`` block is handed to chip integration as a flat hard block of one level. These notes give what the
chip must provide and what it can rely on. Ports and registers are in the DMC interface document and behaviour in
the DMC specification.

1. Views
========

The hand-off views are built by ``make`` from the committed sources: GDS, LEF abstract, Liberty at the SS and FF
corners, the final netlist, SPEF and the SDC of both modes. Timing figures that depend on the SRAM macros rest on
their typical-only views with a 10% derate and are estimates. At this release the flow ends at placement, so only
the netlist, the placed DEF and the SDC exist; the other views follow the routed pass.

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

The fabric ports on the north edge are budgeted at 375 ps of input and output delay against the mean clock
arrival at the block's registers, for an adjacent router. Every ready and valid leaves the block from a register.
The TX lanes leave edge-aligned with their forwarded clocks within 30 ps at the pins; the PHY deskews up to
100 ps between lanes. The RX lanes are expected 140 ps to 420 ps after their clock at the pins. Each port is
timed with a BUFx4 driver and a 5 fF load.

4. Resets
=========

Each reset must be held for the minimum length of the DMC specification, section 9: 64 cycles of ``core_clk`` and
of each running read-lane clock for ``core_rst_n``, and 64 cycles of its read-lane clock and of ``core_clk`` for
``rx_rst_X_n``. A read-lane clock that stops during a core reset must restart while its read-lane reset is held.

5. Power
========

The supply grid reaches M9. The block's static IR drop is judged with each SRAM at 3 mW and with VDD and VSS fed
at assumed bump sites on a 50 um grid per rail over the block, VSS offset by half a pitch; the chip grid must land
on the M8 and M9 straps at those sites. The chip's own grid drop adds to the block's, so the 3% limit per rail is
shared between the levels.

6. Test
=======

The block has 16 scan chains: 14 on ``scan_clk`` through the core root select, and one on each read-lane clock,
shifted from its own pin at the scan rate. ``scan_out`` is held low while ``scan_mode`` is 0. Synchronizer and
reset-synchronizer flops are not on the chains.
