# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set corner     $::env(CORNER)
set views_dir  $::env(VIEWS_DIR)
file mkdir $views_dir

set_thread_count $place_threads
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

# With both corners loaded, the fast model takes the slow clock-to-output,
# so each corner is written in a session of its own
define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The model is timed on the SPEF that is handed off, read back from the file
set spef_file $views_dir/${design_top}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner $corner $spef_file

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# These constraints have no driving cell on the inputs, since a timing
# model can count it into every arc from a clock port
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source [file dirname [info script]]/settings.tcl

write_timing_model -corner $corner -library_name ${design_top}_$corner -cell_name $design_top \
    $views_dir/${design_top}_$corner.lib

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

# These do not depend on the corner and are written by the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

    # Fill, decap and tap cells carry no logic
    set physical_masters [list $tap_master]
    foreach vt {L R SL} {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend physical_masters ${name}_ASAP7_75t_$vt
        }
    }
    write_verilog -remove_cells $physical_masters $views_dir/$design_top.v
}
