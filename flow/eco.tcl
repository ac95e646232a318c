# ----------------------------------------------------------------------
# eco.tcl    Lane bit centring on the routed block
# ----------------------------------------------------------------------

# The lane match at the tree stands on placement wires. On the routed
# wires each bit's window moves by a few ps, which is as much as the SS
# window leaves, so every pin cell is sized again here with the SS corner
# alone loaded: with two corners a forwarded clock's latency mixes them.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_plan.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $place_threads
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

define_corners slow
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
read_db $::env(START_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/settings.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Bit windows
# ----------------------------------------------------------------------

# Setup and hold slack of one lane pin at SS, in ps
proc bit_window {port} {
    set slacks {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to $port -path_delay $kind] 0]
        if {$path eq ""} {
            error "no $kind path to [get_full_name $port]"
        }
        lappend slacks [expr {[$path slack] * 1e12}]
    }
    return $slacks
}

# Each pin cell takes the size that leaves its bit the most slack on the
# tighter side of its window
proc centre_lane_bits {channel lane} {
    lassign [lane_cells $channel $lane] flops drivers
    set changed {}
    foreach inst $drivers {
        set net [[$inst findITerm Y] getNet]
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "pin cell [$inst getName] drives [llength $bterms] ports"
        }
        set port [get_ports [[lindex $bterms 0] getName]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x[0-9]+f?_} $master -> kind]} {
            error "pin cell [$inst getName] is a $master"
        }
        set sizes [expr {$kind eq "INV" ? {1 2 3 4 5 6 8 11 13} : {2 3 4 5 6f}}]
        set best $master
        set best_slack -inf
        $inst setDoNotTouch 0

        # LVT cells widen the choice of delays
        foreach candidate [concat [lmap size $sizes {string cat ${kind}x${size}_ASAP7_75t_$::lane_vt}] \
                                  [lmap size $sizes {string cat ${kind}x${size}_ASAP7_75t_L}]] {
            $inst swapMaster [master_of $candidate]
            set slack [tcl::mathfunc::min {*}[bit_window $port]]
            if {$slack > $best_slack + 0.05} {
                set best $candidate
                set best_slack $slack
            }
        }
        $inst swapMaster [master_of $best]
        $inst setDoNotTouch 1
        if {$best ne $master} {
            lappend changed $inst
        }
    }
    puts [format "lane eco: %-8s %2d pin cells resized, SS setup %.1f hold %.1f ps" \
        ${channel}_${lane} [llength $changed] {*}[lane_pair $channel $lane]]
    return $changed
}

# Worst setup and hold slack of one lane at SS, in ps
proc lane_pair {channel lane} {
    lmap kind {max min} {
        expr {[[lindex [find_timing_paths -to [get_ports tx_${channel}_${lane}*] -path_delay $kind] 0] slack] * 1e12}
    }
}

# The bits can only move as far as their pin cells reach, so the lane clock
# follows: each cell of the matched delay takes the size and flavour that
# leaves the lane the most slack on its tighter side
proc tune_lane_chain {channel lane} {
    set block [ord::get_db_block]
    set changed {}
    for {set index 0} {[set inst [$block findInst lane_delay_${channel}_${lane}_$index]] ne "NULL"} {incr index} {
        set master [[$inst getMaster] getName]
        set best $master
        set best_slack [tcl::mathfunc::min {*}[lane_pair $channel $lane]]
        $inst setDoNotTouch 0
        foreach vt [list $::lane_vt L] {
            foreach size {2 3 4 5 6f 8} {
                set candidate BUFx${size}_ASAP7_75t_$vt
                $inst swapMaster [master_of $candidate]
                set slack [tcl::mathfunc::min {*}[lane_pair $channel $lane]]
                if {$slack > $best_slack + 0.05} {
                    set best $candidate
                    set best_slack $slack
                }
            }
        }
        $inst swapMaster [master_of $best]
        $inst setDoNotTouch 1
        if {$best ne $master} {
            lappend changed $inst
        }
    }
    if {$index == 0} {
        error "lane ${channel}_${lane} has no matched delay cells"
    }
    return $changed
}

# Worst window slack of every lane at SS, in ps
proc lane_slacks {} {
    set result {}
    foreach channel {a b} {
        foreach lane {ca wd0 wd1} {
            foreach kind {max min} {
                set path [lindex [find_timing_paths -to [get_ports tx_${channel}_${lane}*] -path_delay $kind] 0]
                lappend result [expr {[$path slack] * 1e12}]
            }
        }
    }
    return $result
}

set block [ord::get_db_block]
set fill_masters {}
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}

# Rounds of sizing, legal placement and routing. A resized cell can move
# and its wires change, so each round sizes on the wires of the last.
set eco_rounds 3
set eco_margin 0.5
set drc_report $reports_dir/5_3_eco_drc.rpt
file delete -force $drc_report
close [open $drc_report w]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed {}
    foreach channel {a b} {
        foreach lane {ca wd0 wd1} {
            lappend changed {*}[centre_lane_bits $channel $lane]
            set chain [tune_lane_chain $channel $lane]
            if {[llength $chain] > 0} {
                lappend changed {*}$chain {*}[centre_lane_bits $channel $lane]
            }
        }
    }
    set changed [lsort -unique $changed]
    if {[llength $changed] == 0} {
        puts "lane eco: round $round changes nothing"
        break
    }

    # Only the resized cells may move
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Their nets are routed again
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts [format "lane eco: round %d, %d cells resized, %d nets rerouted" $round [llength $changed] [llength $nets]]
    global_route -end_incremental

    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -spread_off_track \
        -verbose 1
    filler_placement $fill_masters
    check_placement -verbose

    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set slacks [lane_slacks]
    puts "lane eco: round $round routed, SS slacks [lmap slack $slacks {format %.1f $slack}]"

    # Further rounds only trade equal sizes once every lane has its margin
    if {[tcl::mathfunc::min {*}$slacks] >= $eco_margin} {
        break
    }
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $results_dir/5_3_lane.odb
