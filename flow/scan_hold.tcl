# ----------------------------------------------------------------------
# scan_hold.tcl    Scan input hold on the routed block
# ----------------------------------------------------------------------

# The chain heads are padded at the tree on placement wires. The routed
# wires can take that margin away, and sign-off reads about 10 ps less
# hold than the flow at the heads, so the paths from the scan inputs are
# padded again on extracted wires. Only the new cells move.
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

set block [ord::get_db_block]
set scan_in_margin 20.0

proc scan_in_slacks {} {
    set result {}
    foreach port [get_ports scan_in*] {
        set path [lindex [find_timing_paths -from $port -path_delay min] 0]
        if {$path ne ""} {
            lappend result [get_full_name $port] [expr {[$path slack] * 1e12}]
        }
    }
    return $result
}

# Only the scan inputs are repaired here, since a hold cell on another
# input would cost its functional setup
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set other_inputs {}
foreach port [all_inputs] {
    if {![string match scan_in* [get_full_name $port]]} {
        lappend other_inputs $port
    }
}
set_false_path -hold -from [concat [all_registers] $other_inputs]
foreach {port slack} [scan_in_slacks] {
    puts [format "scan hold: %-12s %7.1f ps before" $port $slack]
}

# Hold cells on the paths from the scan inputs
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $scan_in_margin

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "scan hold: [llength $added] cells added"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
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
foreach inst $added {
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
puts "scan hold: [llength $nets] nets rerouted"
global_route -end_incremental

set drc_report $reports_dir/5_4_scan_hold_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -spread_off_track \
    -verbose 1

set fill_masters {}
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach {port slack} [scan_in_slacks] {
    puts [format "scan hold: %-12s %7.1f ps after" $port $slack]
}

write_db  $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def
