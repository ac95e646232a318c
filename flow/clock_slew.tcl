# ----------------------------------------------------------------------
# clock_slew.tcl    Clock-pin slew at TT on the routed block
# ----------------------------------------------------------------------

# The sign-off holds every register clock pin to 60 ps of slew at the
# typical corner. An SRAM clock pin lies on the macro's edge, and the
# leaf the tree gives a macro is the one nearest the macro's centre, up to
# 70 um from the pin, so such a leaf carries the macro's 25 fF at the far
# end of a long wire, and the flops beside the pin, on that wire, see the
# slowest edges. Here, on the routed and extracted block, each macro pin
# whose leaf has a clock pin over the target takes a buffer of its own
# beside the pin, fed from the leaf's net, and the leaf's wire then loads
# only flop pins and that buffer's input. Only the new cells move, and the
# touched nets are routed again.

set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_plan.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $place_threads
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

# The limit is judged at the typical corner, the macros' only view
define_corners typical
foreach lib [concat [corner_libs TT] $macro_libs] {
    read_liberty -corner typical $lib
}
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/settings.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The extraction takes each cut layer's resistance from the database, where
# the technology LEF leaves it at zero, so the cuts take the resistances of
# the platform's RC script (in kilohms there) while this step extracts, and
# get their own values back before the database is written
set tech [ord::get_db_tech]
set cut_resistances {}
set rc_script [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_script] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
        set layer [$tech findLayer $cut]
        if {$layer eq "NULL"} {
            error "clock slew: the RC script names cut layer $cut, which the technology lacks"
        }
        lappend cut_resistances $layer [$layer getResistance]
        $layer setResistance [expr {$kohms * 1000.0}]
    }
}
close $rc_script
if {[llength $cut_resistances] == 0} {
    error "clock slew: no cut resistance in $platform_dir/setRC.tcl"
}

proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# Slew targets in ps: the limit and the margin this step keeps below it
set slew_limit   60.0
set slew_margin   5.0
set slew_target  [expr {$slew_limit - $slew_margin}]
set time_scale   [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# Each macro buffer is one size: it drives one pin of 25 fF over a few um
set macro_clock_buffer BUFx6f_ASAP7_75t_L

set block [ord::get_db_block]

proc pin_slew {iterm} {
    set pin [sta::find_pin [iterm_name $iterm]]
    return [expr {[get_property $pin slew_max] * $::time_scale}]
}

proc pin_arrival {iterm} {
    set pin [sta::find_pin [iterm_name $iterm]]
    return [expr {[get_property $pin arrival_max_rise] * $::time_scale}]
}

# Register and macro clock pins, worst slew first
proc clock_pin_slews {} {
    set pins [sram_clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential]} {
            set iterm [$inst findITerm CLK]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    set rows {}
    foreach iterm $pins {
        lappend rows [list $iterm [pin_slew $iterm]]
    }
    return [lsort -real -decreasing -index 1 $rows]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc report_worst {when} {
    set rows [clock_pin_slews]
    set over 0
    foreach row $rows {
        if {[lindex $row 1] > $::slew_limit} {
            incr over
        }
    }
    lassign [lindex $rows 0] iterm slew
    puts [format "clock slew: %-6s worst %.1f ps at %s, %d of %d pins over %.0f ps" \
        $when $slew [iterm_name $iterm] $over [llength $rows] $::slew_limit]
}

extract
report_worst before

# ----------------------------------------------------------------------
# Macro pins over the target
# ----------------------------------------------------------------------

# Leaves with a clock pin over the target
set leaves {}
foreach row [clock_pin_slews] {
    lassign $row iterm slew
    if {$slew <= $slew_target} {
        break
    }
    set net [$iterm getNet]
    if {[lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
    }
}

set macro_pins [sram_clock_pins]
set plan {}
foreach net $leaves {
    set macro_iterm NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $macro_pins $iterm] >= 0} {
            set macro_iterm $iterm
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set worst [tcl::mathfunc::max $worst [pin_slew $iterm]]
        }
    }
    if {$macro_iterm eq "NULL"} {
        # Not this step's case: reported, and left for the sign-off to judge
        puts [format "clock slew: leaf %s is at %.1f ps with no macro pin on it, left as it is" \
            [$net getName] $worst]
        continue
    }
    lappend plan [list $net $macro_iterm $worst [pin_arrival $macro_iterm]]
}

set added {}
set nets {}
set moved {}
if {[llength $plan] > 0} {
    remove_fillers
    global_route -start_incremental

    foreach row $plan {
        lassign $row net macro_iterm worst arrival
        set index [llength $added]
        set buffer [odb::dbInst_create $block [master_of $macro_clock_buffer] clkbuf_macro_$index]
        set macro_net [odb::dbNet_create $block clknet_macro_$index]
        $macro_net setSigType CLOCK
        $macro_iterm disconnect
        $macro_iterm connect $macro_net
        [$buffer findITerm Y] connect $macro_net
        [$buffer findITerm A] connect $net
        lassign [iterm_centre $macro_iterm] x y
        place_at $buffer $x $y
        lappend added $buffer
        lappend nets $net $macro_net
        lappend moved [list $buffer $macro_iterm $net $worst $arrival]
    }
    set pattern {^clkbuf_macro_[0-9]+$}
    add_global_connection -net VDD -inst_pattern $pattern -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern $pattern -pin_pattern {^VSS$} -ground
    global_connect

    # Only the new cells move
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
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "clock slew: [llength $added] macro buffers added, [llength $nets] nets rerouted"
    global_route -end_incremental
}

set drc_report $reports_dir/5_5_clock_slew_drc.rpt
file delete -force $drc_report
close [open $drc_report w]
if {[llength $added] > 0} {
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
    extract
}

foreach row $moved {
    lassign $row buffer macro_iterm net before arrival
    lassign [iterm_centre $macro_iterm] px py
    lassign [inst_centre $buffer] bx by
    set after 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set after [tcl::mathfunc::max $after [pin_slew $iterm]]
        }
    }
    puts [format "clock slew: %-40s on %s, %.1f um from its pin; leaf %s %.1f -> %.1f ps, macro pin %.1f ps, arrival %+.1f ps" \
        [[$macro_iterm getInst] getName] [$buffer getName] [expr {(abs($bx - $px) + abs($by - $py)) / 1000.0}] \
        [$net getName] $before $after [pin_slew $macro_iterm] [expr {[pin_arrival $macro_iterm] - $arrival}]]
}
report_worst after

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

foreach {layer ohms} $cut_resistances {
    $layer setResistance $ohms
}
write_db  $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def
