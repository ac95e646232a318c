# ----------------------------------------------------------------------
# figures.tcl    Clock, lane and cell figures at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/limits.tcl

set figures_dir $::env(FIGURES_DIR)
file mkdir $figures_dir

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

set passed 0
set missed 0
set notes  {}

proc judge {figure ok text} {
    if {$ok} {
        incr ::passed
        return pass
    }
    incr ::missed
    lappend ::notes "MISS $figure: $text"
    return MISS
}

# A figure that cannot be measured counts as missed
proc unmeasured {figure message} {
    incr ::missed
    lappend ::notes "FAIL $figure: not measured, $message"
    return FAIL
}

proc format_ps {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

set lines {}
proc add_line {args} {
    lappend ::lines [format {*}$args]
}

add_line "Figures of %s at the %s corner (%s libraries, extracted RC)" $design_top $corner \
    [expr {$corner eq "slow" ? "SS" : "FF"}]
add_line "Layout %s" $::env(START_DB)
add_line "Times are late arrivals of the active clock edge less the edge time, in ps."

# ----------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------

add_line ""
add_line "%-30s %6s %9s %9s %9s %9s  %s" figure sinks min max value limit result
set row "%-30s %6s %9s %9s %9s %9s  %s"

if {[catch {
    set registers [register_arrivals core_clk]
    set srams [lmap pin [macro_clock_pins] {clock_arrival $pin core_clk rise rise}]
    set all [concat $registers $srams]
} message]} {
    add_line $row "core_clk insertion" - - - - [format_ps $core_insertion_limit] \
        [unmeasured "core_clk insertion" $message]
    add_line $row "core_clk skew" - - - - [format_ps $core_skew_limit] [unmeasured "core_clk skew" $message]
} else {
    set high [tcl::mathfunc::max {*}$all]
    set result [judge "core_clk insertion" [expr {$high <= $core_insertion_limit}] \
        "[format_ps $high] ps over [format_ps $core_insertion_limit] ps"]
    add_line $row "core_clk insertion, with SRAM" [llength $all] [format_ps [tcl::mathfunc::min {*}$all]] \
        [format_ps $high] [format_ps $high] [format_ps $core_insertion_limit] $result

    # Every sink of the tree counts: the registers and the SRAM clock pins
    set skew [spread $all]
    set result [judge "core_clk skew" [expr {$skew <= $core_skew_limit}] \
        "[format_ps $skew] ps over [format_ps $core_skew_limit] ps"]
    add_line $row "core_clk skew, with SRAM" [llength $all] [format_ps [tcl::mathfunc::min {*}$all]] \
        [format_ps $high] [format_ps $skew] [format_ps $core_skew_limit] $result
    add_line $row "core_clk skew, registers" [llength $registers] [format_ps [tcl::mathfunc::min {*}$registers]] \
        [format_ps [tcl::mathfunc::max {*}$registers]] [format_ps [spread $registers]] - info
    add_line $row "core_clk skew, SRAM" [llength $srams] [format_ps [tcl::mathfunc::min {*}$srams]] \
        [format_ps [tcl::mathfunc::max {*}$srams]] [format_ps [spread $srams]] - info
}

foreach {clock limit source} [list cfg_clk $cfg_insertion_limit register_arrivals \
                                   rx_clk_a $rx_insertion_limit capture_arrivals \
                                   rx_clk_b $rx_insertion_limit capture_arrivals] {
    if {[catch {$source $clock} arrivals]} {
        add_line $row "$clock insertion" - - - - [format_ps $limit] [unmeasured "$clock insertion" $arrivals]
        continue
    }
    set high [tcl::mathfunc::max {*}$arrivals]
    set result [judge "$clock insertion" [expr {$high <= $limit}] \
        "[format_ps $high] ps over [format_ps $limit] ps"]
    add_line $row "$clock insertion" [llength $arrivals] [format_ps [tcl::mathfunc::min {*}$arrivals]] \
        [format_ps $high] [format_ps $high] [format_ps $limit] $result
}

# Whole rx domain, capture flops and FIFO write side, reported only: the
# limit above is for the capture flops
foreach channel $channels {
    set clock rx_clk_$channel
    set figure "$clock whole domain, mean"
    if {[catch {register_arrivals $clock} arrivals]} {
        add_line $row $figure - - - - - [unmeasured "$clock domain insertion" $arrivals]
        continue
    }
    add_line $row $figure [llength $arrivals] [format_ps [tcl::mathfunc::min {*}$arrivals]] \
        [format_ps [tcl::mathfunc::max {*}$arrivals]] [format_ps [mean $arrivals]] - info
}

# ----------------------------------------------------------------------
# Write and command lanes
# ----------------------------------------------------------------------

# Skew is the data arrival at each lane pin less the lane clock's rise at
# its own pin, over the bits and both data edges; negative data leads
add_line ""
add_line "TX lanes: skew is data less lane clock at the pins, window slack against the lane clock"
add_line "%-8s %5s %9s %9s %9s %9s %9s  %s" lane bits clock "skew min" "skew max" "setup" "hold" result
set row "%-8s %5s %9s %9s %9s %9s %9s  %s"

array set lane_clock_arrival {}
foreach channel $channels {
    foreach lane $tx_lanes {
        set name      ${channel}_${lane}
        set clock     tx_clk_${channel}_${lane}
        if {[catch {
            set bits [find_ports tx_${channel}_${lane}*]
            set lane_arrival [clock_arrival [lindex [find_ports $clock] 0] $clock rise rise]
            set skews {}
            foreach port $bits {
                foreach transition {rise fall} {
                    lappend skews [expr {[clock_arrival $port core_clk rise $transition] - $lane_arrival}]
                }
            }
            set setup [worst_slack max "to tx_${name}" [list -to $bits] $clock]
            set hold  [worst_slack min "to tx_${name}" [list -to $bits] $clock]
        } message]} {
            add_line $row $name - - - - - - [unmeasured "tx $name window" $message]
            continue
        }
        set lane_clock_arrival($channel,$lane) $lane_arrival
        set result [judge "tx $name window" [expr {$setup >= 0 && $hold >= 0}] \
            "setup [format_ps $setup] ps, hold [format_ps $hold] ps"]
        add_line $row $name [llength $bits] [format_ps $lane_arrival] [format_ps [tcl::mathfunc::min {*}$skews]] \
            [format_ps [tcl::mathfunc::max {*}$skews]] [format_ps $setup] [format_ps $hold] $result
    }
}

# Lane clocks against each other at their pins
set text "Lane clock spread at the pins (limit [format_ps $lane_spread_limit] ps):"
set every {}
foreach channel $channels {
    set arrivals {}
    foreach lane $tx_lanes {
        if {[info exists lane_clock_arrival($channel,$lane)]} {
            lappend arrivals $lane_clock_arrival($channel,$lane)
        }
    }
    if {[llength $arrivals] == [llength $tx_lanes]} {
        append text " channel $channel [format_ps [spread $arrivals]] ps,"
    } else {
        append text " channel $channel n/a,"
    }
    lappend every {*}$arrivals
}
if {[llength $every] == [llength $channels] * [llength $tx_lanes]} {
    set width [spread $every]
    append text " all lanes [format_ps $width] ps, "
    append text [judge "tx lane spread" [expr {$width <= $lane_spread_limit}] \
        "[format_ps $width] ps over [format_ps $lane_spread_limit] ps"]
} else {
    append text " all lanes n/a, "
    append text [unmeasured "tx lane spread" "a lane clock was not timed"]
}
add_line "%s" $text

# ----------------------------------------------------------------------
# Read lanes
# ----------------------------------------------------------------------

add_line ""
add_line "RX lanes: capture flop clock arrival, slack of paths from the lane inputs"
add_line "%-8s %5s %9s %9s %9s %9s %9s  %s" lane flops min max spread setup hold result
set row "%-8s %5s %9s %9s %9s %9s %9s  %s"

foreach channel $channels {
    set name  rx_$channel
    set clock rx_clk_$channel
    if {[catch {
        set capture [get_pins -quiet u_rx_${channel}.capture_*/CLK]
        if {[llength $capture] == 0} {
            error "no capture flops u_rx_${channel}.capture_*"
        }
        set arrivals [lmap pin $capture {clock_arrival $pin $clock rise rise}]
        set inputs [find_ports rx_${channel}_*]
        set setup [worst_slack max "from rx_${channel}_*" [list -from $inputs]]
        set hold  [worst_slack min "from rx_${channel}_*" [list -from $inputs]]
    } message]} {
        unmeasured "$name capture spread" $message
        add_line $row $name - - - - - - [unmeasured "$name slack" $message]
        continue
    }
    set width [spread $arrivals]
    set spread_result [judge "$name capture spread" [expr {$width <= $capture_spread_limit}] \
        "[format_ps $width] ps over [format_ps $capture_spread_limit] ps"]
    set slack_result [judge "$name slack" [expr {$setup >= 0 && $hold >= 0}] \
        "setup [format_ps $setup] ps, hold [format_ps $hold] ps"]
    set verdict pass
    if {$spread_result ne "pass" || $slack_result ne "pass"} {
        set failed {}
        if {$spread_result ne "pass"} {
            lappend failed spread
        }
        if {$slack_result ne "pass"} {
            lappend failed slack
        }
        set verdict "MISS [join $failed ,]"
    }
    add_line $row $name [llength $arrivals] [format_ps [tcl::mathfunc::min {*}$arrivals]] \
        [format_ps [tcl::mathfunc::max {*}$arrivals]] [format_ps $width] [format_ps $setup] [format_ps $hold] $verdict
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

add_line ""
add_line "%-30s %8s %9s %9s %9s  %s" figure cells um2 value limit result
set row "%-30s %8s %9s %9s %9s  %s"

# Fill and decap are spacers; ties and antenna cells count as standard cells
if {[catch {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    array set area  {cells 0.0 taps 0.0 macros 0.0}
    array set count {cells 0 taps 0 macros 0 slvt 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$type eq "BLOCK" || [string match BLOCK_* $type]} {
            set kind macros
        } elseif {$type eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {$type eq "CORE_SPACER"} {
            continue
        } elseif {$type eq "CORE" || [string match CORE_* $type] || [string match ENDCAP* $type]} {
            set kind cells
            if {![regexp {_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                error "no threshold flavour in [$master getName]"
            }
            if {$flavour eq "SL"} {
                incr count(slvt)
            }
        } else {
            error "[$inst getName] is of master type $type"
        }
        set area($kind) [expr {$area($kind) + $size}]
        incr count($kind)
    }
    if {$core_area <= 0 || $count(cells) == 0} {
        error "empty core or no standard cells"
    }
    set used        [expr {$area(cells) + $area(taps) + $area(macros)}]
    set utilization [expr {$used / $core_area}]
    set slvt_share  [expr {double($count(slvt)) / $count(cells)}]
} message]} {
    add_line $row utilization - - - - [unmeasured utilization $message]
    add_line $row "SLVT share" - - - [format %.0f%% [expr {$slvt_share_limit * 100}]] \
        [unmeasured "SLVT share" $message]
} else {
    add_line $row "core" - [format %.1f $core_area] - - -
    add_line $row "standard cells" $count(cells) [format %.1f $area(cells)] - - -
    add_line $row "taps" $count(taps) [format %.1f $area(taps)] - - -
    add_line $row "macros" $count(macros) [format %.1f $area(macros)] - - -
    add_line $row "utilization" [expr {$count(cells) + $count(taps) + $count(macros)}] [format %.1f $used] \
        [format %.1f%% [expr {$utilization * 100}]] - [format "target %.0f%%" [expr {$target_util * 100}]]
    set result [judge "SLVT share" [expr {$slvt_share <= $slvt_share_limit}] \
        [format "%.1f%% over %.0f%%" [expr {$slvt_share * 100}] [expr {$slvt_share_limit * 100}]]]
    add_line $row "SLVT share of standard cells" $count(slvt) - [format %.1f%% [expr {$slvt_share * 100}]] \
        [format %.0f%% [expr {$slvt_share_limit * 100}]] $result
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

if {[llength $notes] > 0} {
    add_line ""
    foreach note $notes {
        add_line "%s" $note
    }
}
add_line ""
add_line "figures: %d passed, %d missed" $passed $missed

set report $figures_dir/figures_$corner.rpt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

exit [expr {$missed > 0 ? 1 : 0}]
