# ----------------------------------------------------------------------
# func.sdc    Functional mode constraints
# ----------------------------------------------------------------------

# Port delays follow the mean register clock arrival once the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

# ======================================================================
# Mode
# ======================================================================

# Functional mode: the core root mux selects core_clk, and no clock gate
# is held open by its test enable
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name rx_clk_a -period 833 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 833 [get_ports rx_clk_b]

# The cfg gate on the core root passes every other core pulse, so cfg_clk
# rises on core edges 1 and 5 and falls on edge 2. The master is named
# here and below, since the timer hangs searching for one at a gate pin.
create_generated_clock -name cfg_clk -edges {1 2 5} -master_clock core_clk \
    -source [get_pins -hierarchical *u_cfg_gate*u_icg/CLK] \
    [get_pins -hierarchical *u_cfg_gate*u_icg/GCLK]

foreach channel {a b} {
    foreach lane {ca wd0 wd1} {
        # Lane clock at its own pin, where the PHY samples the lane data
        create_generated_clock -name tx_clk_${channel}_${lane} \
            -divide_by 1 -master_clock core_clk \
            -source [get_pins -hierarchical *u_tx_${channel}*u_gate_${lane}*u_icg/CLK] \
            [get_ports tx_clk_${channel}_${lane}]
    }
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source [file join [file dirname [info script]] common.sdc]

# ======================================================================
# Fabric ports and axi_phase, core_clk
# ======================================================================

set fabric_in  [get_ports {st_req_* cr_req_* wd_* rr_*} -filter "direction == input"]
set fabric_out [get_ports {st_req_* cr_req_* wd_* rr_*} -filter "direction == output"]
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 375 $fabric_in
set_input_delay  {*}$core_clock -min 0   $fabric_in
set_output_delay {*}$core_clock -max 375 $fabric_out
set_output_delay {*}$core_clock -min 0   $fabric_out

# The master samples axi_phase on every core_clk edge to find the cfg_clk
# edges, so a change launched by cfg_clk must reach it by the next core edge
set_output_delay {*}$core_clock -max 375 [get_ports axi_phase]
set_output_delay {*}$core_clock -min 0   [get_ports axi_phase]

# ======================================================================
# AXI4-Lite, cfg_clk
# ======================================================================

set axi_in    [get_ports axi_* -filter "direction == input"]
set axi_out   [get_ports {axi_*ready axi_*valid axi_bresp* axi_rresp* axi_rdata*} -filter "direction == output"]
set cfg_clock [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_clock -max 830 $axi_in
set_input_delay  {*}$cfg_clock -min 0   $axi_in
set_output_delay {*}$cfg_clock -max 830 $axi_out
set_output_delay {*}$cfg_clock -min 0   $axi_out

# ======================================================================
# Read lanes, rx_clk_a and rx_clk_b at the pins
# ======================================================================

foreach channel {a b} {
    set lane_in [get_ports rx_${channel}_*]

    set_input_delay -clock rx_clk_${channel} -max 420 $lane_in
    set_input_delay -clock rx_clk_${channel} -min 140 $lane_in
}

# ======================================================================
# Command and write lanes, tx_clk_* at the pins
# ======================================================================

# Every lane bit must land within 30 ps of its lane clock edge at the pins.
# The window is an output delay of -30 ps (max) and 30 ps (min) checked on
# the edge that launches the data, which with the uncertainty leaves data
# between 22 ps early and 5 ps late. The lanes are edge-aligned by their
# definition: the PHY takes each word with the forwarded edge that launched
# it, which is the same-edge relation that the multicycles below state.
# Data and lane clock leave one leaf of the core tree, so no other edge
# pairs them.
foreach channel {a b} {
    foreach lane {ca wd0 wd1} {
        set lane_clock tx_clk_${channel}_${lane}
        set lane_out   [get_ports tx_${channel}_${lane}*]

        set_output_delay -clock $lane_clock -max -30 $lane_out
        set_output_delay -clock $lane_clock -min  30 $lane_out

        # Setup on the launching edge, since the lane clock is that same edge
        set_multicycle_path 0 -setup -to $lane_out

        # Hold on the launching edge too, which closes the window
        set_multicycle_path -1 -hold -to $lane_out
    }
}

# The lane clock pins carry clocks, not data. A zero delay against the core
# clock keeps them from counting as unconstrained outputs.
set_output_delay -clock core_clk 0 [get_ports tx_clk_*]

# ======================================================================
# Scan ports
# ======================================================================

# Outside test the scan clock and scan inputs are held low. scan_clk then
# reaches only the deselected arm of the core root mux, and scan_in only SI
# pins, which scan_en deselects, so holding them removes no functional path.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# The scan outputs are held low by scan_mode, and their delay only keeps
# them from counting as unconstrained
set_output_delay -clock core_clk 0 [get_ports {scan_out[*]}]

# ======================================================================
# Asynchronous resets
# ======================================================================

# Each reset is asserted without a clock and released through synchronizers
# in every domain that it clears. The input delays only name a launching
# clock for the bound below.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk_a 0 [get_ports rx_rst_a_n]
set_input_delay -clock rx_clk_b 0 [get_ports rx_rst_b_n]

set resets [get_ports {core_rst_n rx_rst_a_n rx_rst_b_n}]

# Reset wires to the synchronizers and flops are bounded to one core period
set_max_delay 833 -ignore_clock_latency -from $resets

# A synchronizer takes the reset edge in any cycle, so no hold or removal applies
set_false_path -hold -from $resets
