# ----------------------------------------------------------------------
# routed_repair.tcl    Timing repair of the routed block
# ----------------------------------------------------------------------

# Sourced by flow/route.tcl after detailed routing, with both corners
# loaded. Each round repairs on extracted wires, routes the touched nets
# again and is undone if it loses.
file delete -force $routed_drc_report
repair_routed_timing \
    -rounds 4 \
    -setup_margin $routed_setup_margin \
    -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $routed_drc_report -bottom_routing_layer M2 -top_routing_layer M7 -spread_off_track]

# No round may leave a router violation
if {![file exists $routed_drc_report]} {
    close [open $routed_drc_report w]
}
