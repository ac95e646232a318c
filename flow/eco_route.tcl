# ----------------------------------------------------------------------
# eco_route.tcl    ECO route of a DEF with held special nets
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Converting the routed database within the session has crashed the tool,
# so the scratch session starts from DEF alone
read_def $::env(ECO_HELD_DEF)

# An ECO route has stopped on a pin without access point at nets that the
# ECO did not touch. Their wires are then destroyed as well, from the list
# in ECO_CLEAR_NETS, and the route is run again.
if {[info exists ::env(ECO_CLEAR_NETS)] && $::env(ECO_CLEAR_NETS) ne ""} {
    set block [ord::get_db_block]
    set handle [open $::env(ECO_CLEAR_NETS)]
    set names [regexp -all -inline {\S+} [read $handle]]
    close $handle
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "eco route: $name is no routable net of the design"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco route: wires of [llength $names] listed nets destroyed"
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set route_layers     M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment

# Guides for the detailed route, which keeps the wires already in place
global_route

detailed_route \
    -output_drc $::env(ECO_DRC_REPORT) \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -spread_off_track \
    -verbose 1

write_def $::env(ECO_ROUTED_DEF)
