# ----------------------------------------------------------------------
# make_bad.tcl    Layout copy with late capture clock and lane bit
# ----------------------------------------------------------------------

set rx_channel $::env(BAD_RX_CHANNEL)
set tx_bit     $::env(BAD_TX_BIT)

# A hold buffer adds 30 to 100 ps, far past the lane limits at both corners
set delay_master HB4xp67_ASAP7_75t_L

read_db $::env(START_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_master]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The lane cells are kept from repair, which also bars these edits
proc release {inst net} {
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
}

proc add_buffer {name input output near} {
    set buffer [odb::dbInst_create $::block $::master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [$near getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Capture flop behind a delay buffer
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match u_rx_${rx_channel}.capture_* [$inst getName]]} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] == 0} {
    error "no capture flops u_rx_${rx_channel}.capture_*"
}
set flop  [$block findInst [lindex [lsort $flops] 0]]
set clock [$flop findITerm CLK]
set net   [$clock getNet]
release $flop $net

set delayed [odb::dbNet_create $block bad_capture_clk]
$delayed setSigType CLOCK
$clock disconnect
$clock connect $delayed
add_buffer bad_capture_delay $net $delayed $flop
puts "bad layout: [$flop getName] clocked through $delay_master"

# ----------------------------------------------------------------------
# Lane bit with an extra buffer
# ----------------------------------------------------------------------

set port [$block findBTerm $tx_bit]
if {$port eq "NULL"} {
    error "no port $tx_bit"
}
set port_net [$port getNet]
set driver   [net_driver $port_net]
release [$driver getInst] $port_net

set inner [odb::dbNet_create $block bad_lane_bit]
$driver disconnect
$driver connect $inner
add_buffer bad_lane_buffer $inner $port_net [$driver getInst]
puts "bad layout: $tx_bit driven through $delay_master"

write_db $::env(BAD_DB)
