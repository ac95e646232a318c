# ----------------------------------------------------------------------
# cts.tcl    Clock trees, lane clocks, repair after the tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_plan.tcl
source [file dirname [info script]]/report.tcl

# A run may be held to fewer threads than its cores
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

# The platform's clock wire value is far above M5's, where the tree runs
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Macros on the pin track grid
# ----------------------------------------------------------------------

# The macros' M4 pins reach the router only when they lie on M4 tracks, so
# each macro moves by less than one track pitch to put its pins there
set block [ord::get_db_block]
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_hor]]
set track_origin [lindex [$pin_grid getGridPatternY 0] 0]
set track_pitch  [lindex [$pin_grid getGridPatternY 0] 2]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set box [$iterm getBBox]
        if {[$iterm getSigType] eq "SIGNAL" && [$box dy] > 0} {
            break
        }
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - $track_origin) % $track_pitch}]
    set shift  [expr {$offset > $track_pitch / 2 ? $track_pitch - $offset : -$offset}]
    if {$shift != 0} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $shift}]
        $inst setPlacementStatus $status
        puts [format "macro track: %-40s moved %+d" [$inst getName] $shift]
    }
}

# ----------------------------------------------------------------------
# Sinks outside the register tree
# ----------------------------------------------------------------------

detach_sram_clocks

set lane_leaf_nets {}
foreach channel {a b} {
    foreach lane {ca wd0 wd1} {
        build_lane_leaf $channel $lane
    }
}

set rx_fixed_nets {}
foreach channel {a b} {
    build_rx_tree $channel
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

set clock_buffers [lmap size {4 6f 8 12 16f} {string cat BUFx${size}_ASAP7_75t_L}]

# Lane and rx capture leaves are single buffers, built above; the tree
# sees only their inputs. The rx ports drive their port buffers directly,
# since a root buffer there costs about 28 ps of rx insertion at SS
set_cts_config -skip_nets [concat [lmap net $lane_leaf_nets {$net getName}] $rx_fixed_nets rx_clk_a rx_clk_b]

clock_tree_synthesis \
    -root_buf     BUFx16f_ASAP7_75t_L \
    -buf_list     $clock_buffers \
    -apply_ndr    none \
    -max_skew     50

attach_sram_clocks
detailed_placement

# Port delays follow the mean register clock arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/settings.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Lane clocks
# ----------------------------------------------------------------------

foreach channel {a b} {
    foreach lane {ca wd0 wd1} {
        match_lane_delay $channel $lane
        even_lane_arrivals $channel $lane
        match_lane_delay $channel $lane
        keep_lane $channel $lane
    }
}
detailed_placement
estimate_parasitics -placement
stage_report 4_cts_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Lane cells are fixed and matched above. Their window paths leave the
# repair, which would otherwise aim at them as the worst ends and take back
# any move that shifts their slack by a fraction of a ps.
set_false_path -to [get_ports tx_*]

set hold_margin 5.0

repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The hold cells are weak, and some drive loads past the slew limit
repair_design -case_ports -slew_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $results_dir/4_1_cts.odb

stage_report 4_cts
