# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placed location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Clock root of each scan flop
# ----------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters, clock gates (their
# clock input only) and the scan clock mux, to the ports that drive it
proc clock_ports {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            continue
        } else {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
        }
        foreach input $inputs {
            lappend found {*}[clock_ports [$input getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $found]
}

set core_flops {}
set rx_a_flops {}
set rx_b_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set roots [clock_ports [[$inst findITerm CLK] getNet]]
    if {"rx_clk_a" in $roots} {
        lappend rx_a_flops $inst
    } elseif {"rx_clk_b" in $roots} {
        lappend rx_b_flops $inst
    } elseif {"core_clk" in $roots} {
        lappend core_flops $inst
    } else {
        error "scan flop [$inst getName] has no known clock root ($roots)"
    }
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of the given height: up the band in x, back down
# the next one, so that each link is short
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Core chains: equal counts of flops in vertical slices across the die, each
# slice walked in bands of 10 um
set band [expr {10 * $dbu}]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last] $band]
}
lappend chains [serpentine $rx_a_flops $band]
lappend chains [serpentine $rx_b_flops $band]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Takes the constant driver off a scan output; cells left without loads go too
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        set loads 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    free_output $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

set scan_mode_net [port_net scan_mode]
set gate_master [$db findMaster $scan_gate_master]
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] == 0} {
        error "scan chain $chain has no flops"
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }

    # The scan output leaves through a gate held low outside test
    set out_net [port_net "scan_out\[$chain\]"]
    free_output $out_net
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm Y] connect $out_net
    lassign [centre [lindex $flops end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set clock [expr {$chain < $core_chains ? "core" : ($chain == $core_chains ? "rx_clk_a" : "rx_clk_b")}]
    puts $report [format "%-6d %-9s %7d  %s / %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan stitch: [llength $core_flops] core, [llength $rx_a_flops] rx_clk_a, [llength $rx_b_flops] rx_clk_b flops in $scan_chains chains"
