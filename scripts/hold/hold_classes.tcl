# ----------------------------------------------------------------------
# hold_classes.tcl    Hold buffers by path class at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/../figures/timing.tcl

set hold_dir $::env(HOLD_DIR)
set mode     $::env(HOLD_MODE)
file mkdir $hold_dir

# Slack to keep when a buffer is taken out: the route stage repairs to
# 10 ps, and shift repairs port paths to 15 ps
set keep_margin      10.0
set port_keep_margin 15.0

set block  [ord::get_db_block]
set macros [macro_names]

# ----------------------------------------------------------------------
# Buffers of the hold repair
# ----------------------------------------------------------------------

# The repair names every buffer it inserts hold<N>. Most are HB delay
# cells, and the slew repair after it sizes some up to BUF cells. Other
# repairs size port buffers and their own buffers down to HB cells too,
# so the master alone does not mark a hold buffer; those are counted apart.
set buffers {}
array set kind {}
array set cell_master {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set kind($name) inserted
    } elseif {[string match HB* $cell]} {
        set kind($name) sized
    } else {
        continue
    }
    set cell_master($name) $cell
    lappend buffers $name
}
if {[llength [array names kind]] == 0} {
    puts "hold classes: no hold buffers in $::env(START_DB)"
    exit 1
}

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc instance_of {pin} {
    return [file dirname [get_full_name $pin]]
}

proc pin_arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $value]} {
        set value [get_property $pin arrival_${kind}_fall]
    }
    return $value
}

# One record per worst hold path, shared by the buffers on it: ends, clocks,
# slack, the delay of each delay cell on it and the clock arrivals
array set path_info {}
proc path_record {path_end} {
    set start [$path_end startpoint]
    set end   [$path_end endpoint]
    set key   "[get_full_name $start] [get_full_name $end]"
    if {[info exists ::path_info($key)]} {
        return $key
    }
    set info [dict create start [get_full_name $start] end [get_full_name $end] \
        start_port [is_port $start] end_port [is_port $end] \
        slack [ps [$path_end slack]] arrival [ps [$path_end data_arrival_time]] \
        library_hold [ps [$path_end margin]] crpr [ps [$path_end crpr]] \
        capture_arrival [ps [$path_end target_clk_arrival]]]
    foreach side {start end} clock [list [$path_end startpoint_clock] [$path_end endpoint_clock]] {
        dict set info ${side}_clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    dict set info end_pin [expr {[is_port $end] ? "" : [get_property $end lib_pin_name]}]

    # Launch clock pin follows the startpoint on the path, back to the source
    set pins [[$path_end path] pins]
    set launch [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {![is_port $start] && $launch ne "" && [get_property $launch is_clock]} {
        dict set info launch_early [pin_arrival $launch min]
        dict set info launch_late  [pin_arrival $launch max]
        dict set info launch_net   [get_full_name [get_nets -of_objects $launch]]
    } else {
        dict set info launch_early [ps [[lindex [$path_end points] 0] arrival]]
        dict set info launch_late  ""
        dict set info launch_net   ""
    }
    set capture [[$path_end target_clk_path] pin]
    dict set info capture_late [pin_arrival $capture max]
    dict set info capture_net  [get_full_name [get_nets -of_objects $capture]]

    set delays {}
    set previous ""
    foreach point [$path_end points] {
        set name [get_full_name [$point pin]]
        if {$previous ne "" && [regexp {^(.+)/Y$} $name -> inst] && [info exists ::kind($inst)]} {
            dict set delays $inst [expr {[ps [$point arrival]] - $previous}]
        }
        set previous [ps [$point arrival]]
    }
    dict set info delays $delays
    set ::path_info($key) $info
    return $key
}

# Classes by the worst hold path through the buffer
proc path_class {key} {
    set info $::path_info($key)
    set start [dict get $info start]
    set end   [dict get $info end]
    set start_clock [dict get $info start_clock]
    set end_clock   [dict get $info end_clock]
    if {[dict get $info end_pin] eq "SI"} {
        if {[dict get $info start_port]} {
            return [list "scan shift" "scan_in ports"]
        }
        if {[string match rx_clk_* $end_clock]} {
            return [list "scan shift" "rx chain [string index $end_clock end]"]
        }
        return [list "scan shift" "core chains"]
    }
    if {[dict exists $::macros [file dirname $end]]} {
        regsub {\[.*} [dict get $info end_pin] "" group
        return [list "SRAM inputs" $group]
    }
    if {[dict get $info start_port]} {
        switch -glob -- $start {
            st_req_* - cr_req_* - wd_* - rr_* { set group fabric }
            axi_*                             { set group AXI4-Lite }
            rx_a_* - rx_b_*                   { set group "rx lanes" }
            default                           { set group other }
        }
        return [list "input ports" $group]
    }
    if {[dict get $info end_port]} {
        return [list "output ports" "$start_clock launch"]
    }
    if {[string match rx_clk_* $end_clock]} {
        set channel [string index $end_clock end]
        if {[string match u_rx_${channel}.capture_* $start]} {
            return [list "rx capture to FIFO" "channel $channel"]
        }
        return [list "rx FIFO write side" "channel $channel"]
    }
    if {$start_clock in {core_clk cfg_clk scan_clk} && $end_clock in {core_clk cfg_clk scan_clk}} {
        return [list "functional core" "$start_clock to $end_clock"]
    }
    return [list other "$start_clock to $end_clock, [dict get $info end_pin]"]
}

# A buffer without a timed path: the loads behind its chain of buffers
proc untimed_class {name} {
    set inst [$::block findInst $name]
    set pins {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(HB|BUF|INV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend pins [[$iterm getMTerm] getName]
            }
        }
    }
    set pins [lsort -unique $pins]
    if {$pins eq "SI"} {
        return [list "scan shift" "untimed"]
    }
    return [list untimed [join $pins ,]]
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

array set buffer_path  {}
array set buffer_class {}
foreach name $buffers {
    set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min] 0]
    if {$path_end eq ""} {
        set buffer_path($name) ""
        set buffer_class($name) [untimed_class $name]
        continue
    }
    set key [path_record $path_end]
    set buffer_path($name) $key
    set buffer_class($name) [path_class $key]
}

# ----------------------------------------------------------------------
# Scan chain links
# ----------------------------------------------------------------------

# Each link runs from a scan flop's QN, or a scan_in port, through buffers
# to the next flop's SI. Its two flops are on one leaf when their clock
# pins share a net.
proc source_of {iterm} {
    set net [$iterm getNet]
    set holds 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return [list port $holds]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list $inst $holds]
        }
        if {![regexp {^(HB|BUF|INV)} [[$inst getMaster] getName]]} {
            return [list logic $holds]
        }
        set name [$inst getName]
        if {[info exists ::kind($name)] && $::kind($name) eq "inserted"} {
            incr holds
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list port $holds]
}

set links {}
array set next_flop {}
set heads {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    lassign [source_of $si] source holds
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$source in {port logic}} {
        lappend heads $inst
        continue
    }
    set next_flop([$source getName]) $inst
    set same [expr {[[[$source findITerm CLK] getNet] getName] eq $leaf}]
    set skew ""
    set effective ""
    set path_end [lindex [find_timing_paths -to [get_pins [$inst getName]/SI] -path_delay min] 0]
    if {$path_end ne ""} {
        set capture_late [ps [$path_end target_clk_arrival]]
        set launch_pin   [get_pins [$source getName]/CLK]
        set skew      [expr {[pin_arrival [get_pins [$inst getName]/CLK] max] - [pin_arrival $launch_pin max]}]
        set effective [expr {$capture_late + [ps [$path_end crpr]] - [pin_arrival $launch_pin min]}]
    }
    lappend links [list $same $holds $skew $effective]
}

# Leaves along each chain, for an order by leaf within the chain
set chain_leaves {}
foreach head $heads {
    set leaves {}
    set inst $head
    set count 0
    while {1} {
        lappend leaves [[[$inst findITerm CLK] getNet] getName]
        incr count
        set name [$inst getName]
        if {![info exists next_flop($name)] || $count > 100000} {
            break
        }
        set inst $next_flop($name)
    }
    lappend chain_leaves [llength [lsort -unique $leaves]]
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# A macro clock pin moved from its leaf to the net that feeds the leaf
# arrives earlier by the leaf buffer and its wire
array set macro_gain {}
foreach pin [macro_clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set input [get_pins -quiet [instance_of $driver]/A]
    set gain 0.0
    if {[llength $input] == 1} {
        set gain [expr {[pin_arrival $pin max] - [pin_arrival $input max]}]
    }
    set macro_gain([instance_of $pin]) $gain
}

# Room for the move: setup into the macro inputs and hold from its outputs
array set macro_setup {}
array set macro_hold  {}
foreach macro [dict keys $macros] {
    set inputs  [get_pins -of_objects [get_cells $macro] -filter "direction == input && !is_clock"]
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set setup [lindex [find_timing_paths -to $inputs -path_delay max] 0]
    set hold  [lindex [find_timing_paths -through $outputs -path_delay min] 0]
    set macro_setup($macro) [expr {$setup eq "" ? "" : [ps [$setup slack]]}]
    set macro_hold($macro)  [expr {$hold eq "" ? "" : [ps [$hold slack]]}]
}

# ----------------------------------------------------------------------
# Buffers that could go
# ----------------------------------------------------------------------

proc median {values} {
    set values [lsort -real [lmap value $values {if {$value eq ""} continue; set value}]]
    if {[llength $values] == 0} {
        return ""
    }
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc quantile {values fraction} {
    set values [lsort -real [lmap value $values {if {$value eq ""} continue; set value}]]
    if {[llength $values] == 0} {
        return ""
    }
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

proc effective_skew {info} {
    return [expr {[dict get $info capture_arrival] + [dict get $info crpr] - [dict get $info launch_early]}]
}

# A chain ordered by leaf links flops of one leaf, whose clock differs by
# what the same-leaf links show now
set same_leaf_skew [quantile [lmap link $links {
    lassign $link same holds skew effective
    if {!$same} continue
    set effective
}] 0.9]

# Slack that a fix adds to a path, ps
proc fix_gain {key class} {
    set info $::path_info($key)
    switch -- [lindex $class 0] {
        "scan shift" {
            if {[dict get $info start_port] || [dict get $info launch_net] eq [dict get $info capture_net]} {
                return 0.0
            }
            return [expr {max(0.0, [effective_skew $info] - $::same_leaf_skew)}]
        }
        "SRAM inputs" {
            set macro [file dirname [dict get $info end]]
            return $::macro_gain($macro)
        }
    }
    return ""
}

# On each path the inserted buffers go smallest first while the slack,
# with the gain, stays above the margin. Buffers whose own worst path is
# another are left to that path.
array set on_path {}
foreach name $buffers {
    if {$kind($name) eq "inserted" && $buffer_path($name) ne ""} {
        lappend on_path($buffer_path($name)) $name
    }
}

array set removable {}
foreach name $buffers {
    set removable(now,$name) [expr {$kind($name) eq "inserted" && $buffer_path($name) eq ""}]
    set removable(fix,$name) $removable(now,$name)
}
foreach key [array names on_path] {
    set info $path_info($key)
    set margin [expr {[dict get $info start_port] ? $port_keep_margin : $keep_margin}]
    set delays [dict get $info delays]
    set sized {}
    foreach name $on_path($key) {
        if {[dict exists $delays $name]} {
            lappend sized [list [dict get $delays $name] $name]
        }
    }
    set names [lmap item [lsort -real -index 0 $sized] {lindex $item 1}]
    set first [lindex $on_path($key) 0]
    set gain [fix_gain $key $buffer_class($first)]
    foreach {scenario extra} [list now 0.0 fix $gain] {
        if {$extra eq ""} {
            continue
        }
        set room [expr {[dict get $info slack] + $extra - $margin}]
        foreach name $names {
            set delay [dict get $delays $name]
            if {$delay > $room} {
                break
            }
            set room [expr {$room - $delay}]
            set removable($scenario,$name) 1
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set lines {}
proc add_line {args} {
    lappend ::lines [format {*}$args]
}

proc format_ps {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
}

proc count_by {names script} {
    set counts {}
    foreach name $names {
        dict incr counts [uplevel 1 [list apply [list name $script] $name]]
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

add_line "Hold buffers of %s at the %s corner, %s constraints (%s libraries, extracted RC)" $design_top $corner \
    $mode [expr {$corner eq "slow" ? "SS" : "FF"}]
add_line "Layout %s" $::env(START_DB)
add_line "Constraints %s" $::env(SDC_FILE)
add_line "Times in ps. A buffer takes the class of the worst hold path through its output."

set inserted [lmap name $buffers {if {$kind($name) ne "inserted"} continue; set name}]
set sized    [lmap name $buffers {if {$kind($name) ne "sized"} continue; set name}]
set cells    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} ||
        [string match ENDCAP* [[$inst getMaster] getType]]} {
        incr cells
    }
}
add_line ""
add_line "Inserted by the hold repair (hold<N>): %d of %d standard cells, %.1f%%" [llength $inserted] $cells \
    [expr {100.0 * [llength $inserted] / $cells}]
foreach {cell count} [count_by $inserted {regsub {_ASAP7_75t_.*} $::cell_master($name) ""}] {
    add_line "  %-26s %6d" $cell $count
}
add_line "Sized to HB cells by other repairs, counted apart: %d" [llength $sized]
foreach {prefix count} [count_by $sized {regsub {[0-9_]+$} $name ""}] {
    add_line "  %-26s %6d" $prefix* $count
}

# Class table
set row "%-20s %-16s %8s %6s %6s %8s %8s %8s %8s"
add_line ""
add_line "Buffers that could go keep %s ps of hold slack (%s ps on port paths) at this corner; routed is as" \
    [format %g $keep_margin] [format %g $port_keep_margin]
add_line "the layout stands, fix is with the change proposed for the class below."
add_line $row class subclass inserted sized paths "delay" "slack" routed fix
array set groups {}
foreach name $buffers {
    lappend groups([join $buffer_class($name) |]) $name
}
set order {"scan shift" "SRAM inputs" "functional core" "rx capture to FIFO" "rx FIFO write side" \
           "input ports" "output ports" other untimed}
set totals {0 0 0 0}
foreach class $order {
    foreach group [lsort [array names groups [string map {* \\*} $class]|*]] {
        set names $groups($group)
        set subclass [lindex [split $group |] 1]
        set held [lmap name $names {if {$kind($name) ne "inserted"} continue; set name}]
        set keys [lsort -unique [lmap name $names {if {$buffer_path($name) eq ""} continue; set buffer_path($name)}]]
        set delays {}
        set slacks {}
        foreach key $keys {
            set info $path_info($key)
            lappend delays [::tcl::mathop::+ 0.0 {*}[dict values [dict get $info delays]]]
            lappend slacks [dict get $info slack]
        }
        set now [llength [lmap name $held {if {!$removable(now,$name)} continue; set name}]]
        set fix [llength [lmap name $held {if {!$removable(fix,$name)} continue; set name}]]
        set has_fix [expr {$class in {"scan shift" "SRAM inputs"}}]
        add_line $row $class $subclass [llength $held] [expr {[llength $names] - [llength $held]}] [llength $keys] \
            [format_ps [median $delays]] [format_ps [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]] \
            $now [expr {$has_fix ? $fix : "-"}]
        set totals [list [expr {[lindex $totals 0] + [llength $held]}] \
                         [expr {[lindex $totals 1] + [llength $names] - [llength $held]}] \
                         [expr {[lindex $totals 2] + $now}] [expr {[lindex $totals 3] + ($has_fix ? $fix : $now)}]]
        unset groups($group)
    }
}
foreach group [lsort [array names groups]] {
    error "class $group has no place in the table"
}
add_line $row total "" [lindex $totals 0] [lindex $totals 1] "" "" "" [lindex $totals 2] [lindex $totals 3]
add_line "Delay is the median over paths of the delay cells on the path, slack the worst. The fix column of a"
add_line "class without a fix counts the buffers that could go as the layout stands."

# Typical figures of a set of paths
proc path_figures {keys} {
    set skews {}
    set effective {}
    set holds {}
    set bare {}
    set cells {}
    foreach key $keys {
        set info $::path_info($key)
        set delay [::tcl::mathop::+ 0.0 {*}[dict values [dict get $info delays]]]
        if {[dict get $info launch_late] ne ""} {
            lappend skews [expr {[dict get $info capture_late] - [dict get $info launch_late]}]
        }
        lappend effective [effective_skew $info]
        lappend holds [dict get $info library_hold]
        lappend bare [expr {[dict get $info arrival] - [dict get $info launch_early] - $delay}]
        lappend cells $delay
    }
    return [list [median $skews] [median $effective] [median $holds] [median $bare] [median $cells]]
}

# Worst paths of the inserted buffers of a class
proc paths_of {class {subclass *}} {
    set keys {}
    foreach name $::buffers {
        lassign $::buffer_class($name) buffer_class buffer_subclass
        if {$::kind($name) eq "inserted" && $buffer_class eq $class && [string match $subclass $buffer_subclass] &&
            $::buffer_path($name) ne ""} {
            lappend keys $::buffer_path($name)
        }
    }
    return [lsort -unique $keys]
}

set figure_row "%-26s %6s %8s %8s %8s %8s %8s"
proc figure_header {label} {
    add_line $::figure_row $label paths skew "with OCV" "lib hold" "data" "cells"
}
proc figure_line {label keys} {
    add_line $::figure_row $label [llength $keys] {*}[lmap value [path_figures $keys] {format_ps $value}]
}
set figure_note [join {
    "Medians: skew is the capture less the launch clock arrival (late), with OCV the same as the hold check sees it"
    "(capture late less launch early, less the reconvergence credit), data the launch clock to the end without the"
    "delay cells, cells their delay."} \n]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

add_line ""
add_line "== Scan shift"
set same_links  [lmap link $links {if {![lindex $link 0]} continue; set link}]
set cross_links [lmap link $links {if {[lindex $link 0]} continue; set link}]
proc link_counts {links} {
    set with 0
    set holds 0
    foreach link $links {
        if {[lindex $link 1] > 0} {
            incr with
            incr holds [lindex $link 1]
        }
    }
    return [list [llength $links] $with $holds]
}
add_line "%-34s %8s %12s %8s" "chain links, flop to flop" links "with buffers" buffers
add_line "%-34s %8d %12d %8d" "both flops on one clock leaf" {*}[link_counts $same_links]
add_line "%-34s %8d %12d %8d" "flops on different leaves" {*}[link_counts $cross_links]

set bins {-1e9 -20 -10 -5 0 5 10 20 40 1e9}
add_line ""
add_line "Links by clock skew, capture less launch clock pin (late arrivals), and with OCV as the check sees it"
add_line "%-16s %8s %12s %8s   %8s %12s %8s" skew links "with buffers" buffers links "with buffers" buffers
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
    set low  [lindex $bins $index]
    set high [lindex $bins $index+1]
    set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and above" : "$low to $high")}]
    set counts {}
    foreach column {2 3} {
        set selected {}
        foreach link $links {
            set value [lindex $link $column]
            if {$value ne "" && $value >= $low && $value < $high} {
                lappend selected $link
            }
        }
        lappend counts {*}[link_counts $selected]
    }
    add_line "%-16s %8d %12d %8d   %8d %12d %8d" $label {*}$counts
}

add_line ""
figure_header "links with buffers"
figure_line "core chains" [paths_of "scan shift" "core chains"]
figure_line "rx chains" [paths_of "scan shift" "rx chain *"]
add_line "%s" $figure_note

# Order by leaf within each chain: each chain crosses leaves once per leaf
# it holds, and links keep the buffer rates of today
lassign [link_counts $same_links] same_count same_with same_holds
lassign [link_counts $cross_links] cross_count cross_with cross_holds
set same_rate  [expr {$same_count ? double($same_holds) / $same_count : 0.0}]
set cross_rate [expr {$cross_count ? double($cross_holds) / $cross_count : 0.0}]
set boundaries [expr {[::tcl::mathop::+ {*}$chain_leaves] - [llength $chain_leaves]}]
set remaining  [expr {($same_count + $cross_count - $boundaries) * $same_rate + $boundaries * $cross_rate}]
add_line ""
add_line "Chains ordered by leaf: %d chains hold %d leaf groups, so %d links would cross leaves." \
    [llength $chain_leaves] [::tcl::mathop::+ {*}$chain_leaves] $boundaries
add_line "At the present rates (%.3f buffers a same-leaf link, %.3f a cross-leaf link) about %.0f of the" \
    $same_rate $cross_rate $remaining
add_line "%d link buffers would remain. Same-leaf links see %s ps with OCV (90th percentile), which the fix column" \
    [expr {$same_holds + $cross_holds}] [format_ps $same_leaf_skew]
add_line "takes for every link."
set boundary_holds [expr {round($boundaries * $cross_rate)}]

# ----------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------

add_line ""
add_line "== SRAM inputs"
figure_header "macro input pins"
foreach subclass {wd_in addr_in we_in ce_in} {
    set keys [paths_of "SRAM inputs" $subclass]
    if {[llength $keys] > 0} {
        figure_line $subclass $keys
    }
}
add_line "%s" $figure_note
add_line ""
add_line "Clock pin moved from its leaf to the net feeding the leaf: gain, and what it leaves of the setup slack"
add_line "into the macro and the hold slack from its outputs"
add_line "%-44s %8s %8s %8s %8s" macro gain setup hold buffers
array set macro_buffers {}
foreach name $inserted {
    if {[lindex $buffer_class($name) 0] eq "SRAM inputs"} {
        dict incr macro_buffers([file dirname [dict get $path_info($buffer_path($name)) end]]) count
    }
}
foreach macro [lsort [dict keys $macros]] {
    set count [expr {[info exists macro_buffers($macro)] ? [dict get $macro_buffers($macro) count] : 0}]
    add_line "%-44s %8s %8s %8s %8d" $macro [format_ps $macro_gain($macro)] \
        [format_ps [expr {$macro_setup($macro) eq "" ? "" : $macro_setup($macro) - $macro_gain($macro)}]] \
        [format_ps [expr {$macro_hold($macro) eq "" ? "" : $macro_hold($macro) - $macro_gain($macro)}]] $count
}

# ----------------------------------------------------------------------
# Functional core, rx and ports
# ----------------------------------------------------------------------

proc unit {name} {
    return [lindex [split $name .] 0]
}

add_line ""
add_line "== Functional core and rx domain"
figure_header "launch to capture unit"
set pair_rows 10
foreach class {"functional core" "rx capture to FIFO" "rx FIFO write side"} {
    set pairs {}
    foreach key [paths_of $class] {
        set info $path_info($key)
        dict lappend pairs "[unit [dict get $info start]] to [unit [dict get $info end]]" $key
    }
    add_line "%s" $class
    set sorted [lsort -integer -decreasing -index 0 [lmap {pair keys} $pairs {list [llength $keys] $pair $keys}]]
    foreach item [lrange $sorted 0 $pair_rows-1] {
        figure_line "  [lindex $item 1]" [lindex $item 2]
    }
    if {[llength $sorted] > $pair_rows} {
        figure_line "  [expr {[llength $sorted] - $pair_rows}] other pairs" \
            [concat {*}[lmap item [lrange $sorted $pair_rows end] {lindex $item 2}]]
    }
}
add_line "%s" $figure_note

add_line ""
add_line "== Input ports"
add_line "%-26s %6s %8s %8s %8s" "ports" paths slack cells "delay"
foreach group {fabric AXI4-Lite "rx lanes" other} {
    set keys [paths_of "input ports" $group]
    if {[llength $keys] == 0} {
        continue
    }
    set needed {}
    foreach key $keys {
        set info $path_info($key)
        set delay [::tcl::mathop::+ 0.0 {*}[dict values [dict get $info delays]]]
        lappend needed [expr {$delay - [dict get $info slack] + $port_keep_margin}]
    }
    lassign [path_figures $keys] skew effective hold bare cells
    add_line "%-26s %6d %8s %8s %8s" $group [llength $keys] \
        [format_ps [median [lmap key $keys {dict get $path_info($key) slack}]]] [format_ps $cells] \
        [format_ps [tcl::mathfunc::max {*}$needed]]
}
add_line "Delay is the least hold input delay, over the present one, that would free every path of its cells."

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

set stem $hold_dir/hold_${mode}_$corner
set out [open $stem.rpt w]
puts $out [join $lines \n]
close $out

set out [open $stem.tsv w]
puts $out "# boundary_buffers $boundary_holds"
foreach name $buffers {
    set key $buffer_path($name)
    puts $out [join [list $name $kind($name) $cell_master($name) {*}$buffer_class($name) \
        [expr {$key eq "" ? "-" : [format %.1f [dict get $path_info($key) slack]]}] \
        $removable(now,$name) $removable(fix,$name)] \t]
}
close $out

puts [join $lines \n]
puts "hold classes: $stem.rpt"
