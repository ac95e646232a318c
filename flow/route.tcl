# ----------------------------------------------------------------------
# route.tcl    Global route and repair, or detailed route and fill
# ----------------------------------------------------------------------

# Port delays follow the built tree
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_plan.tcl
source [file dirname [info script]]/report.tcl

# A run may be held to fewer threads than its cores
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

# M1 holds the cells' pins and rails, and the router reaches them from M2
set route_layers     M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25
# Detailed routing took up to 8 ps from hold into the SRAM inputs at FF
set route_hold_margin 10.0
# Every flavour has its own implant, so each gets fill of its own
set fill_masters {}
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}

set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment

# Lane cells keep their sizes, so the lane match stands
foreach channel {a b} {
    foreach lane {ca wd0 wd1} {
        lassign [lane_cells $channel $lane] flops drivers
        set names [concat [list lane_leaf_${channel}_${lane} u_tx_${channel}.u_gate_${lane}.u_icg] \
            [lmap inst [concat $flops $drivers] {$inst getName}]]
        set_dont_touch [get_cells $names]
        set_dont_touch [get_cells -quiet lane_delay_${channel}_${lane}_*]
        set_dont_touch [get_nets -of_objects [get_ports tx_${channel}_${lane}*]]
    }
}
set_dont_touch [lane_flop_nets]

if {$::env(ROUTE_STEP) eq "global"} {

    # ------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------

    global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    stage_report 5_1_grt_before

    # ------------------------------------------------------------------
    # Repair on the global routes
    # ------------------------------------------------------------------

    # Lane window paths leave the repair, as after the tree
    set_false_path -to [get_ports tx_*]

    # Routed wires add slew to what global routes show, so a tenth of each
    # limit is kept in hand. The scan enables are held by case analysis in
    # these constraints and are repaired too.
    global_route -start_incremental
    repair_design -case_ports -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $route_hold_margin

    # Slew of the weak hold cells
    repair_design -case_ports -slew_margin 10

    # Case analysis leaves the scan enable trees untimed, so their slews go
    # unseen; it is lifted for one more repair, which then sees them
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_after.rpt

    estimate_parasitics -global_routing
    write_db $results_dir/5_1_grt.odb
    stage_report 5_1_grt

} else {

    # ------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------

    detailed_route \
        -output_drc $reports_dir/5_2_route_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -spread_off_track \
        -verbose 1

    # ------------------------------------------------------------------
    # Repair on extracted wires
    # ------------------------------------------------------------------

    # Detailed routes can move a core path by tens of ps from its global
    # route, and a hold cell put in for FF can then cost the same end its
    # setup at SS. Both corners are repaired together on the extracted
    # wires, and the touched nets are routed again. The lane windows stay
    # with the lane ECO.
    set_false_path -to [get_ports tx_*]
    set routed_setup_margin 3.0
    set routed_hold_margin  3.0
    set routed_drc_report   $reports_dir/5_2_repair_drc.rpt
    source $::env(ROUTED_REPAIR_SCRIPT)

    # ------------------------------------------------------------------
    # Fill
    # ------------------------------------------------------------------

    filler_placement $fill_masters
    check_placement -verbose

    write_db  $results_dir/5_route.odb
    write_def $results_dir/5_route.def

    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    stage_report 5_route
}
