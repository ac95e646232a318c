# ----------------------------------------------------------------------
# common.sdc    Drivers, loads, derates and read FIFO crossings
# ----------------------------------------------------------------------

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# SRAM macros have a typical view only
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ======================================================================
# Read FIFO crossings, rx_clk_a and rx_clk_b to the core root
# ======================================================================

# Each read lane writes its FIFO on its own rx clock. The core takes the
# Gray write pointer through two-flop synchronizers and reads a word only
# once the synchronized pointer shows it, so the word has then been stable
# for at least two core cycles. Both paths are bounded to one period of the
# 1.2 GHz clocks, which keeps the skew between pointer bits under one write
# cycle. The same registers cross in shift, with scan_clk on the core root.
foreach channel {a b} {
    set gray_launch  [get_pins -hierarchical *u_rx_${channel}*wr_gray*/CLK]
    set gray_capture [get_pins -hierarchical *u_rx_${channel}*g_wr_sync*stage0*/D]
    set word_launch  [get_pins -hierarchical *u_rx_${channel}*fifo_data*/CLK]
    set word_capture [get_pins -hierarchical *u_rx_${channel}*rx_burst_data*/D]

    # Gray write pointer into the core synchronizers, bounded as above
    set_max_delay 833 -ignore_clock_latency -from $gray_launch -to $gray_capture

    # The synchronizer resolves any arrival, so no hold applies
    set_false_path -hold -from $gray_launch -to $gray_capture

    # FIFO words into the core read register, bounded as above
    set_max_delay 833 -ignore_clock_latency -from $word_launch -to $word_capture

    # A word is read only after two core cycles of stability, so no hold applies
    set_false_path -hold -from $word_launch -to $word_capture
}
