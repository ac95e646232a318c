# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0

proc miss {kind text} {
    puts "MISS $kind: $text"
    incr ::misses
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

set util_low         0.57
set util_high        0.68
set aspect_tolerance 0.03
set tap_reach        30.0
set macro_counts     {fakeram_256x64 4 fakeram7_128x64 6 fakeram7_64x256 8}

# Pin edge of every channel A macro; channel B is its mirror image
set macro_plan {
    u_rob_a.u_ram_st.*   east  west_edge
    u_rob_a.u_ram_cr.*   east  west_edge
    u_wbuf_a.u_ram_even* east  -
    u_wbuf_a.u_ram_odd*  west  -
    u_q_a_st_rd.*        east  north_edge
    u_q_a_st_wr.*        east  north_edge
    u_q_a_cr_rd.*        east  -
    u_q_a_cr_wr.*        east  -
    u_seq_a.*            east  north_edge
}

# Port sides from the port table; south groups run from the west end
set side_plan {
    core_clk south  rx_clk_a south  rx_clk_b south
    st_req_* north  cr_req_* north  wd_* north  rr_* north
    axi_* west  core_rst_n west  rx_rst_a_n west  rx_rst_b_n west  scan_* west
    tx_* south  rx_a_* south  rx_b_* south
}
set south_order {
    rx_a_rd0_* rx_clk_a {rx_a_rd1_* rx_a_rd_valid} {tx_a_wd0_* tx_clk_a_wd0} {tx_a_wd1_* tx_clk_a_wd1}
    {tx_a_ca* tx_clk_a_ca} core_clk {tx_b_ca* tx_clk_b_ca} {tx_b_wd1_* tx_clk_b_wd1}
    {tx_b_wd0_* tx_clk_b_wd0} {rx_b_rd1_* rx_b_rd_valid} rx_clk_b rx_b_rd0_*
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set core_area [expr {$core_w * $core_h}]

if {abs($core_w / $core_h - $aspect) > $aspect_tolerance * $aspect} {
    miss aspect [format "core %.2f x %.2f um is %.3f:1, not %.1f:1" $core_w $core_h [expr {$core_w / $core_h}] $aspect]
}

set used 0.0
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
    if {![$inst isPlaced]} {
        miss placed "[$inst getName] is not placed"
    }
}
set util [expr {$used / $core_area}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" [expr {100 * $util}] $core_w $core_h]
if {$util < $util_low || $util > $util_high} {
    miss utilization [format "%.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $util}] [expr {100 * $util_low}] [expr {100 * $util_high}]]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

foreach {master count} $macro_counts {
    set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
    if {$found != $count} {
        miss macro_count "$found of $master, not $count"
    }
}

# Side of the macro that its signal pins sit on, from the placed shapes
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set mean [expr {$sum / $count}]
    return [expr {$mean > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

proc find_one {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set mirror_sum [expr {[$core xMin] + [$core xMax]}]
foreach {pattern facing edge} $macro_plan {
    set twin_pattern [string map {_a. _b. _a_ _b_} $pattern]
    set a [find_one $pattern]
    set b [find_one $twin_pattern]
    if {[llength $a] != 1 || [llength $b] != 1} {
        miss macro_plan "$pattern finds [llength $a] macros, $twin_pattern finds [llength $b]"
        continue
    }
    set a_box [$a getBBox]
    set b_box [$b getBBox]
    set b_facing [dict get {east west west east} $facing]
    if {[pin_edge $a] ne $facing} {
        miss orientation "[$a getName] ([$a getOrient]) has its pins [pin_edge $a], not $facing"
    }
    if {[pin_edge $b] ne $b_facing} {
        miss orientation "[$b getName] ([$b getOrient]) has its pins [pin_edge $b], not $b_facing"
    }
    if {abs([$a_box xMin] + [$b_box xMax] - $mirror_sum) > 1 || [$a_box yMin] != [$b_box yMin]} {
        miss mirror "[$b getName] is not the mirror image of [$a getName]"
    }
    switch $edge {
        west_edge {
            if {[$a_box xMin] != [$core xMin] || [$b_box xMax] != [$core xMax]} {
                miss flush "[$a getName] and [$b getName] are not flush with the west and east core edges"
            }
        }
        north_edge {
            if {[$a_box yMax] != [$core yMax] || [$b_box yMax] != [$core yMax]} {
                miss flush "[$a getName] and [$b getName] are not flush with the north core edge"
            }
        }
    }
}

# Inside the core, no overlap, and a channel in front of every pin edge
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss macro_core "[$inst getName] leaves the core"
    }
    set facing [pin_edge $inst]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            miss macro_overlap "[$inst getName] overlaps [$other getName]"
            continue
        }
        if {[$box yMin] >= [$other_box yMax] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set gap [expr {$facing eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap >= 0 && [um $gap] < $pin_channel_min} {
            miss channel [format "%s faces %s across %.2f um, under %.1f um" [$inst getName] [$other getName] [um $gap] $pin_channel_min]
        }
    }
}

# Keep-out: no cell or tap inside a macro's halo
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set inside 0
    foreach cell [concat $cells $taps] {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr inside
        }
    }
    if {$inside > 0} {
        miss halo "$inside cells inside the halo of [$inst getName]"
    }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

foreach tap $taps {
    set box [$tap getBBox]
    lappend tap_rows([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 1e12
    if {[info exists tap_rows([$box yMin])]} {
        foreach tap_x $tap_rows([$box yMin]) {
            set nearest [expr {min($nearest, abs($tap_x - $x))}]
        }
    }
    if {[um $nearest] > $tap_reach} {
        incr far
        if {$far <= 5} {
            miss tap "[$cell getName] lies [format %.1f [um $nearest]] um from a tap in its row"
        }
    }
}

# ----------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

if {$signal_layers ne "M1-M7"} {
    miss layers "signal layers are $signal_layers, not M1-M7"
}
set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $side_plan {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set actual [pin_side $bterm]
    if {$expected eq "" || $actual ne $expected} {
        miss pin_side "$name is on the $actual side, not [expr {$expected eq {} ? {a planned one} : $expected}]"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                miss pin_layer "$name is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# South groups in order from the west end, by their mean x
set previous -1
set previous_group ""
foreach group $south_order {
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        foreach pattern $group {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    if {$count == 0} {
        miss pin_order "no port of $group"
        continue
    }
    set mean [expr {$sum / $count}]
    if {$mean <= $previous} {
        miss pin_order "$group lies west of $previous_group"
    }
    set previous $mean
    set previous_group $group
}
set clock_x [expr {([[[$block findBTerm core_clk] getBBox] xMin] + [[[$block findBTerm core_clk] getBBox] xMax]) / 2.0}]
if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) > 2.0 * $dbu} {
    miss pin_order "core_clk is [format %.1f [um [expr {$clock_x - ([$die xMin] + [$die xMax]) / 2.0}]]] um from the south centre"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers and inverters
proc loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
    }
    return $found
}

# Input ports that drive a net, through buffers, inverters, clock gates
# (clock input only) and the clock mux
proc source_ports {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} { return {} }
    if {[info exists ::source_cache($net)]} { return $::source_cache($net) }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            continue
        } else {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend inputs $term }
            }
        }
        foreach input $inputs {
            lappend found {*}[source_ports [$input getNet] [expr {$depth + 1}]]
        }
    }
    set ::source_cache($net) [lsort -unique $found]
    return $::source_cache($net)
}

set sync_prefixes {}
set file [open $::env(SYNC_LIST)]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} { lappend sync_prefixes "[string trim $line]." }
}
close $file
proc in_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {[in_synchronizer [$inst getName]]} {
            miss scan_sync "synchronizer flop [$inst getName] is a scan flop"
        }
        if {"scan_en" ni [source_ports [[$inst findITerm SE] getNet]]} {
            miss scan_enable "[$inst getName] SE is not driven from scan_en"
        }
    }
}

set stitched {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops {}
    set ended 0
    while {!$ended} {
        set next [loads $net]
        set si {}
        foreach term $next {
            if {![string match *BTerm* $term] && [[$term getMTerm] getName] eq "SI"} {
                lappend si [$term getInst]
            }
        }
        if {[llength $si] == 1} {
            set flop [lindex $si 0]
            if {$flop in $flops} {
                miss scan_chain "chain $chain loops at [$flop getName]"
                break
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            continue
        }
        set ended 1
        set gate_ok 0
        foreach term $next {
            if {[string match *BTerm* $term]} continue
            set inst [$term getInst]
            if {[string match AND2* [[$inst getMaster] getName]]} {
                set ports {}
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal]} continue
                    foreach load [loads [$out getNet]] {
                        if {[string match *BTerm* $load]} { lappend ports [$load getName] }
                    }
                }
                set other [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]
                if {"scan_out\[$chain\]" in $ports && "scan_mode" in [source_ports [[$inst findITerm $other] getNet]]} {
                    set gate_ok 1
                }
            }
        }
        if {[llength $si] > 1} {
            miss scan_chain "chain $chain forks after [llength $flops] flops"
        } elseif {!$gate_ok} {
            miss scan_chain "chain $chain does not reach scan_out\[$chain\] through a gate held by scan_mode"
        }
    }
    if {[llength $flops] == 0} {
        miss scan_chain "chain $chain has no flops"
        continue
    }
    set want [expr {$chain < $core_chains ? "core_clk" : ($chain == $core_chains ? "rx_clk_a" : "rx_clk_b")}]
    set wrong 0
    foreach flop $flops {
        set roots [source_ports [[$flop findITerm CLK] getNet]]
        set clock [expr {"rx_clk_a" in $roots ? "rx_clk_a" : ("rx_clk_b" in $roots ? "rx_clk_b" : ("core_clk" in $roots ? "core_clk" : "none"))}]
        if {$clock ne $want} { incr wrong }
        if {[in_synchronizer [$flop getName]]} {
            miss scan_sync "chain $chain holds synchronizer flop [$flop getName]"
        }
    }
    if {$wrong} {
        miss scan_clock "chain $chain has $wrong flops off $want"
    }
    if {$chain < $core_chains} { lappend core_lengths [llength $flops] }
    lappend stitched {*}$flops
    puts [format "chain %2d  %-9s %6d flops" $chain $want [llength $flops]]
}
# Release 1.2 stitches each ECO group into the chain of its own leaf, which
# lets the core chains differ by up to 22 flops (SCAN_SPREAD)
set scan_spread [expr {[info exists ::env(SCAN_SPREAD)] ? $::env(SCAN_SPREAD) : 1}]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $scan_spread} {
    miss scan_balance "core chains run from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
set unstitched [expr {[llength $scan_flops] - [llength [lsort -unique $stitched]]}]
if {$unstitched} {
    miss scan_chain "$unstitched scan flops are on no chain"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
