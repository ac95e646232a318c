==========================================
trial_32: first placement at 32 entries
==========================================

The first full-size netlist, with ``WINDOW_ENTRIES`` at its default of 32, was synthesized and placed on a
321.6 x 201.2 um core at 60.4% utilization. Synthesis gave 127,226 cells and placement 143,544, far over the
planned 85,000.

Setup at SS missed by 121 ps in the ``cfg_clk`` group, on three paths only:

.. code-block:: text

   cfg_clk  worst -120.6 ps  axi_arready, axi_awready, axi_wready
   core_clk worst  +26 ps
   tx lanes worst  -86 to -89 ps (ideal forwarded clocks)

Each failing path ran from the core reset synchronizer, on ``core_clk``, through the ready gate to an AXI4-Lite
output. The output budget of 830 ps counts from a ``cfg_clk`` edge, and a ``core_clk`` launch on the edge between
two ``cfg_clk`` edges leaves 3 ps, so no layout can meet it. The fix was in the RTL: a reset synchronizer clocked
by ``cfg_clk`` now gates the readies (DMC specification, section 9).

The TX lane outputs are timed against their forwarded clocks, which have no latency before the tree, while the
data path has its clock-to-output and port buffer. They cannot be judged before the clock tree.

The cell count set the window size: trial synthesis at 32, 20 and 12 entries gave 127,226, 105,022 and 92,581
cells, so 12, the bottom of the range, comes nearest the plan.
