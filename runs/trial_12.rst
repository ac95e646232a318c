==============================================
trial_12: placement at 12 window entries
==============================================

With ``WINDOW_ENTRIES`` at 12 and the AXI4-Lite readies released on ``cfg_clk``, synthesis gave 92,581 cells
(13,394 um2, 6.3% SLVT) and placement 100,395 cells on a 298.3 x 186.3 um core at 59.9% utilization. The block
stays 18% over its planned 85,000 placed cells at the bottom of the sizing range. It holds 22,550 flip-flops,
of which the two read FIFOs take 4,096.

Every path group but the TX lane outputs meets at SS:

=================  ==============  ==============
Group              trial_32 (ps)   trial_12 (ps)
=================  ==============  ==============
core_clk           +26             +56
cfg_clk            -121            +322
rx_clk_a, b        --              +264
TX lanes           -89             -89
=================  ==============  ==============

The worst ``core_clk`` paths end at the reorder head ID registers and the window's dependency bits. Hold at FF
misses by 11 ps on flop-to-SRAM write-data pins; placement repairs setup only, and hold is repaired after the
clock tree. The TX lanes remain open until the clock tree gives the forwarded clocks their latency.
