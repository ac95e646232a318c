# ----------------------------------------------------------------------
# clock_plan.tcl    Lane leaves, SRAM clock pins, clock reports
# ----------------------------------------------------------------------

# Lanes and rx trees are SLVT: the window leaves room for the OCV of
# short paths only
set lane_vt          SL
set lane_leaf_master BUFx12_ASAP7_75t_$lane_vt
set lane_wide_leaf   BUFx24_ASAP7_75t_$lane_vt

# The weakest scan flop spends about 70 ps from clock to QN at SS, and the
# window's derates on that alone leave a write lane bit no room, so lane
# flops take the strongest one
set lane_flop_master SDFHx4_ASAP7_75t_$lane_vt
set rx_vt            SL

proc master_of {name} {
    return [[ord::get_db] findMaster $name]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well apart
# from the registers, so their clock pins stay off the net until the
# register tree stands
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match -nocase clk [[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc detach_sram_clocks {} {
    set ::sram_clock_nets {}
    foreach iterm [sram_clock_pins] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_nets $iterm [$net getName]
        $iterm disconnect
    }
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin is a leaf of its own: a buffer beside the pin, fed
# from the net that feeds the leaf buffer nearest the pin. The pin then
# sits one buffer below the same branch as the registers of that leaf and
# arrives with them. Hung on a register leaf instead, the pin would take
# the macro's 25 fF at the end of that leaf's wire, and the pin and the
# flops beside it would see a late and slow edge.
set sram_clock_buffer BUFx6f_ASAP7_75t_L

proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        set feed [[$inst findITerm A] getNet]
        if {$feed eq "NULL"} {
            continue
        }

        # A leaf drives register clock pins only. A net that also drives a
        # tree buffer or a clock gate is a trunk, and its feed lies a level
        # or more above the leaves.
        set registers 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
                set registers 0
                break
            }
            incr registers
        }
        if {$registers > 0} {
            lappend leaves $net $feed [inst_centre $inst]
        }
    }
    set index 0
    foreach {iterm old_net} $::sram_clock_nets {
        lassign [iterm_centre $iterm] x y
        regsub -all {[^A-Za-z0-9_]} $old_net _ tree
        set best NULL
        set best_feed NULL
        set best_distance inf
        foreach {net feed centre} $leaves {
            if {![string match *_$tree [$net getName]]} {
                continue
            }
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_feed $feed
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "sram clock: no leaf of tree $tree for [[$iterm getInst] getName]"
        }
        set buffer [odb::dbInst_create $block [master_of $::sram_clock_buffer] clkbuf_sram_$index]
        set sram_net [odb::dbNet_create $block clknet_sram_$index]
        $sram_net setSigType CLOCK
        [$buffer findITerm A] connect $best_feed
        [$buffer findITerm Y] connect $sram_net
        $iterm connect $sram_net
        place_at $buffer $x $y
        incr index
        puts [format "sram clock: %-40s on %s from %s, beside leaf %s (%.1f um from the pin)" \
            [[$iterm getInst] getName] [$buffer getName] [$best_feed getName] [$best getName] \
            [expr {$best_distance / 1000.0}]]
    }
    set pattern {^clkbuf_sram_[0-9]+$}
    add_global_connection -net VDD -inst_pattern $pattern -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern $pattern -pin_pattern {^VSS$} -ground
    global_connect
}

# ----------------------------------------------------------------------
# Lane leaves
# ----------------------------------------------------------------------

# Lane flops drive their pins through an inverter, since the scan flops
# have only QN, and sometimes through buffers from earlier repairs
proc lane_cells {channel lane} {
    set block [ord::get_db_block]
    set flops {}
    set drivers {}
    foreach bterm [$block getBTerms] {
        if {![string match tx_${channel}_${lane}* [$bterm getName]]} {
            continue
        }
        set inst [[net_driver [$bterm getNet]] getInst]
        while {![[$inst getMaster] isSequential]} {
            lappend drivers $inst
            set source [net_driver [[$inst findITerm A] getNet]]
            set inst [$source getInst]
        }
        lappend flops $inst
    }
    return [list [lsort -unique $flops] [lsort -unique $drivers]]
}

# Earlier repairs left some lane bits with buffers beside the inverter,
# which spreads the lane by up to 20 ps, so every bit gets one inverter of
# its own from the flop to the pin and the old cells go where unloaded
proc even_lane_bits {channel lane} {
    set block [ord::get_db_block]
    set index 0
    foreach bterm [$block getBTerms] {
        if {![string match tx_${channel}_${lane}* [$bterm getName]]} {
            continue
        }
        set port_net [$bterm getNet]
        set chain {}
        set inverters 0
        set driver [net_driver $port_net]
        while {![[[$driver getInst] getMaster] isSequential]} {
            set inst [$driver getInst]
            lappend chain $inst
            if {[string match INV* [[$inst getMaster] getName]]} {
                incr inverters
            }
            set driver [net_driver [[$inst findITerm A] getNet]]
        }
        if {[llength $chain] == 0 || ([llength $chain] == 1 && $inverters == 1)} {
            continue
        }
        set master [expr {$inverters % 2 ? "INVx2" : "BUFx2"}]_ASAP7_75t_$::lane_vt
        set cell [odb::dbInst_create $block [master_of $master] lane_out_${channel}_${lane}_$index]
        incr index
        [[lindex $chain 0] findITerm Y] disconnect
        [$cell findITerm A] connect [$driver getNet]
        [$cell findITerm Y] connect $port_net
        lassign [inst_centre [lindex $chain 0]] x y
        place_at $cell $x $y
        foreach inst $chain {
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                odb::dbInst_destroy $inst
            } else {
                break
            }
        }
    }
    puts [format "lane bits: %-8s %d bits rebuilt" ${channel}_${lane} $index]
}

# Lane flops also feed scan and core logic. Those loads move behind a
# buffer of their own, so the flop to pin net keeps two pins and hold
# repair of the other paths never lands in the lane
proc split_lane_taps {channel lane drivers} {
    set block [ord::get_db_block]
    set index 0
    foreach inst $drivers {
        set net [[$inst findITerm A] getNet]
        set source [net_driver $net]
        if {$source eq "NULL" || ![[[$source getInst] getMaster] isSequential]} {
            continue
        }
        set others {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $source && [$iterm getInst] ne $inst} {
                lappend others $iterm
            }
        }
        if {[llength $others] == 0 && [llength [$net getBTerms]] == 0} {
            continue
        }
        set tap_net [odb::dbNet_create $block lane_tap_${channel}_${lane}_$index]
        set tap [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] lane_tap_buf_${channel}_${lane}_$index]
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $tap_net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lassign [inst_centre [$source getInst]] x y
        place_at $tap $x $y
        incr index
    }
    puts [format "lane taps: %-8s %d flop nets split" ${channel}_${lane} $index]
}

# One buffer drives the lane's clock gate and its output flops, so the
# forwarded clock and the lane data share every tree stage above it
proc build_lane_leaf {channel lane} {
    set block [ord::get_db_block]
    even_lane_bits $channel $lane
    lassign [lane_cells $channel $lane] flops drivers
    split_lane_taps $channel $lane $drivers
    set gate [$block findInst u_tx_${channel}.u_gate_${lane}.u_icg]
    set sinks [concat [lmap flop $flops {$flop findITerm CLK}] [list [$gate findITerm CLK]]]
    set root_net [[lindex $sinks 0] getNet]

    set leaf_net [odb::dbNet_create $block lane_clk_${channel}_${lane}]
    $leaf_net setSigType CLOCK
    set leaf_master [expr {[llength $sinks] > 32 ? $::lane_wide_leaf : $::lane_leaf_master}]
    set leaf [odb::dbInst_create $block [master_of $leaf_master] lane_leaf_${channel}_${lane}]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    place_at $leaf [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]

    # Forwarded clock through the matched delay to its pin
    set gated_net [odb::dbNet_create $block lane_gclk_${channel}_${lane}]
    $gated_net setSigType CLOCK
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gated_net
    set ::lane_chain($channel,$lane) {}
    set_lane_chain $channel $lane [list BUFx2_ASAP7_75t_$::lane_vt]

    # Same flavour on both sides of the match
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        regsub {_75t_(L|R|SL)$} $master _75t_$::lane_vt wanted
        if {$wanted ne $master} {
            $inst swapMaster [master_of $wanted]
        }
    }
    foreach inst $flops {
        $inst swapMaster [master_of $::lane_flop_master]
    }
    foreach inst [list $gate] {
        set master [[$inst getMaster] getName]
        regsub {_75t_(L|R|SL)$} $master _75t_$::lane_vt wanted
        if {$wanted ne $master} {
            $inst swapMaster [master_of $wanted]
        }
    }

    lappend ::lane_leaf_nets $leaf_net
    set ::lane_parts($channel,$lane) [list $leaf $gate $flops $drivers]
    puts [format "lane leaf: %-14s %3d flops, %3d pin drivers" ${channel}_${lane} [llength $flops] [llength $drivers]]
}

# Matched delay of a lane: a chain of buffers from the gate to the pin
proc set_lane_chain {channel lane masters} {
    set block [ord::get_db_block]
    foreach inst $::lane_chain($channel,$lane) {
        odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
        if {[string match lane_chain_${channel}_${lane}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    set gate [$block findInst u_tx_${channel}.u_gate_${lane}.u_icg]
    lassign [inst_centre $gate] x y
    set port_net [$block findNet tx_clk_${channel}_${lane}]
    set net [$block findNet lane_gclk_${channel}_${lane}]
    set chain {}
    set count [llength $masters]
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [master_of [lindex $masters $index]] lane_delay_${channel}_${lane}_$index]
        [$inst findITerm A] connect $net
        if {$index == $count - 1} {
            set net $port_net
        } else {
            set net [odb::dbNet_create $block lane_chain_${channel}_${lane}_$index]
            $net setSigType CLOCK
        }
        [$inst findITerm Y] connect $net
        place_at $inst $x $y
        lappend chain $inst
    }
    set ::lane_chain($channel,$lane) $chain
}

# Worst lane window slacks at one corner, in ps: setup and hold against
# the lane clock at the pins
proc lane_window {channel lane corner} {
    set ports [get_ports tx_${channel}_${lane}*]
    set result {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to $ports -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            lappend result nan
        } else {
            lappend result [expr {[$path slack] * 1e12}]
        }
    }
    return $result
}

# The chain is chosen so that the lane's worst window slack over both
# corners is largest
proc match_lane_delay {channel lane} {
    set small BUFx2_ASAP7_75t_$::lane_vt
    set best_chain {}
    set best_slack -inf
    set best_slacks {}
    for {set length 0} {$length <= 4} {incr length} {
        foreach size {2 3 4 6f} {
            set chain [concat [lrepeat $length $small] [list BUFx${size}_ASAP7_75t_$::lane_vt]]
            set_lane_chain $channel $lane $chain
            estimate_parasitics -placement
            set slacks [concat [lane_window $channel $lane slow] [lane_window $channel $lane fast]]
            set worst [tcl::mathfunc::min {*}$slacks]
            if {$worst > $best_slack} {
                set best_slack $worst
                set best_chain $chain
                set best_slacks $slacks
            }
        }
    }
    set_lane_chain $channel $lane $best_chain
    puts [format "lane delay: %-8s %d cells, last %-20s slacks %s" ${channel}_${lane} [llength $best_chain] \
        [lindex $best_chain end] [lmap slack $best_slacks {format %.1f $slack}]]
}

# The lane leaf reaches its far flops several ps late, which alone closes
# the window at SS, so each pin cell is sized to bring its bit to the
# lane's median arrival at SS
proc even_lane_arrivals {channel lane} {
    lassign $::lane_parts($channel,$lane) leaf gate flops drivers
    set bits {}
    foreach inst $drivers {
        set net [[$inst findITerm Y] getNet]
        foreach bterm [$net getBTerms] {
            lappend bits $inst [get_ports [list [$bterm getName]]]
        }
    }
    estimate_parasitics -placement

    set early {}
    foreach {inst port} $bits {
        lappend early [bit_earliness $port]
    }
    set sorted [lsort -real $early]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    set spread_before [expr {[lindex $sorted end] - [lindex $sorted 0]}]

    set after {}
    foreach {inst port} $bits {
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x[0-9]+_} $master -> kind]} {
            lappend after [bit_earliness $port]
            continue
        }
        set sizes [expr {$kind eq "INV" ? {1 2 3 4 5 6 8 11 13} : {2 3 4 5 6f}}]
        set best $master
        set best_error inf
        set best_value 0
        foreach size $sizes {
            set candidate ${kind}x${size}_ASAP7_75t_$::lane_vt
            $inst swapMaster [master_of $candidate]
            set value [bit_earliness $port]
            set error [expr {abs($value - $target)}]
            if {$error < $best_error} {
                set best $candidate
                set best_error $error
                set best_value $value
            }
        }
        $inst swapMaster [master_of $best]
        lappend after $best_value
    }
    set sorted [lsort -real $after]
    puts [format "lane bits: %-8s SS spread %.1f ps, sized %.1f ps" ${channel}_${lane} \
        $spread_before [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Setup less hold slack of one pin at SS, in ps; larger is earlier data
proc bit_earliness {port} {
    set slacks {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to $port -corner slow -path_delay $kind] 0]
        lappend slacks [expr {[$path slack] * 1e12}]
    }
    return [expr {[lindex $slacks 0] - [lindex $slacks 1]}]
}

# Nets from the lane flops into their pin cells; any repair buffer there
# breaks the match
proc lane_flop_nets {} {
    set nets {}
    foreach channel {a b} {
        foreach lane {ca wd0 wd1} {
            lassign [lane_cells $channel $lane] flops drivers
            foreach inst $drivers {
                lappend nets [[$inst findITerm A] getNet]
            }
        }
    }
    return [get_nets [lsort -unique [lmap net $nets {$net getName}]]]
}

proc keep_lane {channel lane} {
    lassign $::lane_parts($channel,$lane) leaf gate flops drivers
    foreach inst [concat [list $leaf $gate] $::lane_chain($channel,$lane) $flops $drivers] {
        set_dont_touch [get_cells [$inst getName]]
    }
    set_dont_touch [get_nets [list lane_clk_${channel}_${lane} lane_gclk_${channel}_${lane} tx_clk_${channel}_${lane}]]
    set_dont_touch [get_nets -quiet lane_chain_${channel}_${lane}_*]
    set_dont_touch [get_nets -of_objects [get_ports tx_${channel}_${lane}*]]
    set_dont_touch [get_nets [lmap inst $drivers {[[$inst findITerm A] getNet] getName}]]
}

# ----------------------------------------------------------------------
# rx trees
# ----------------------------------------------------------------------

# Capture flops sit on short leaves under the port buffer; the FIFO write
# side gets its tree behind one more buffer, so it is clocked later
proc build_rx_tree {channel} {
    set block [ord::get_db_block]
    set port_net [$block findNet rx_clk_$channel]

    # The capture registers by name: port buffers and repair put cells of
    # their own between the pins and the flops
    set capture {}
    foreach inst [$block getInsts] {
        if {[string match u_rx_${channel}.capture_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend capture $inst
        }
    }
    if {[llength $capture] == 0} {
        error "no capture flops u_rx_${channel}.capture_*"
    }
    set capture [lsort -unique $capture]

    set capture_pins {}
    set other_pins {}
    foreach iterm [$port_net getITerms] {
        if {[lsearch -exact $capture [$iterm getInst]] >= 0} {
            lappend capture_pins $iterm
        } else {
            lappend other_pins $iterm
        }
    }

    # Port buffer at the pin
    set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [$core yMin]
    set root_net [odb::dbNet_create $block rx_root_$channel]
    $root_net setSigType CLOCK
    set port_buffer [odb::dbInst_create $block [master_of BUFx16f_ASAP7_75t_$::rx_vt] rx_port_buf_$channel]
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $root_net
    place_at $port_buffer $x $y

    # Capture leaves, in runs along the edge
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [inst_centre [$a getInst]] 0] - [lindex [inst_centre [$b getInst]] 0]}
    }}} $capture_pins]
    set leaf_size 25
    set index 0
    for {set first 0} {$first < [llength $sorted]} {incr first $leaf_size} {
        set group [lrange $sorted $first [expr {$first + $leaf_size - 1}]]
        set net [odb::dbNet_create $block rx_capture_clk_${channel}_$index]
        $net setSigType CLOCK
        set leaf [odb::dbInst_create $block [master_of BUFx12f_ASAP7_75t_$::rx_vt] rx_capture_leaf_${channel}_$index]
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [inst_centre [$iterm getInst]] cx cy
            incr sum_x $cx
            incr sum_y $cy
        }
        place_at $leaf [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        lappend ::rx_fixed_nets [$net getName]
        incr index
    }

    # FIFO write side
    set fifo_net [odb::dbNet_create $block rx_fifo_clk_$channel]
    $fifo_net setSigType CLOCK
    set fifo_buffer [odb::dbInst_create $block [master_of BUFx16f_ASAP7_75t_$::rx_vt] rx_fifo_buf_$channel]
    [$fifo_buffer findITerm A] connect $root_net
    [$fifo_buffer findITerm Y] connect $fifo_net
    foreach iterm $other_pins {
        $iterm disconnect
        $iterm connect $fifo_net
    }
    place_at $fifo_buffer $x [expr {$y + 2000}]
    lappend ::rx_fixed_nets [$root_net getName]
    puts [format "rx tree: %s %d capture flops on %d leaves, %d FIFO side sinks" $channel \
        [llength $capture_pins] $index [llength $other_pins]]
}
