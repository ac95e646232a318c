# ----------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------

# Port delays follow the mean register clock arrival once the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

# ======================================================================
# Mode
# ======================================================================

# Shift: the core root mux selects scan_clk, every scan flop takes SI, and
# the cfg and lane clock gates are held open by their test enable
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ======================================================================
# Clocks
# ======================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name rx_clk_a -period 10000 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 10000 [get_ports rx_clk_b]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source [file join [file dirname [info script]] common.sdc]

# ======================================================================
# Ports
# ======================================================================

# The tester shifts each read lane's chain on that lane's own rx clock pin.
# The rx_a lane pins and chain 14 are therefore timed against rx_clk_a, the
# rx_b ones and chain 15 against rx_clk_b, and every other port against
# scan_clk, so that no port path crosses between tester clocks.
set core_chains {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
set port_groups [list \
    scan_clk [list core_clk scan_mode scan_en {*}$core_chains \
                   st_req_* cr_req_* wd_* rr_* axi_* tx_*] \
    rx_clk_a {scan_in[14] scan_out[14] rx_a_*} \
    rx_clk_b {scan_in[15] scan_out[15] rx_b_*}]

foreach {clock names} $port_groups {
    set tester  [at_mean_arrival $clock]
    set inputs  [get_ports $names -filter "direction == input"]
    set outputs [get_ports $names -filter "direction == output"]

    set_input_delay  {*}$tester -max 4000 $inputs
    set_input_delay  {*}$tester -min 0    $inputs
    set_output_delay {*}$tester -max 4000 $outputs
    set_output_delay {*}$tester -min 0    $outputs
}

# ======================================================================
# Asynchronous resets
# ======================================================================

# The resets stay asynchronous in shift, with the same bound as in func.
# The input delays only name a launching clock for it.
set_input_delay -clock scan_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk_a 0 [get_ports rx_rst_a_n]
set_input_delay -clock rx_clk_b 0 [get_ports rx_rst_b_n]

set resets [get_ports {core_rst_n rx_rst_a_n rx_rst_b_n}]

# Reset wires to the synchronizers and flops are bounded to 833 ps as in func
set_max_delay 833 -ignore_clock_latency -from $resets

# A synchronizer takes the reset edge in any cycle, so no hold or removal applies
set_false_path -hold -from $resets
