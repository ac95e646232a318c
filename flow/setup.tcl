# ----------------------------------------------------------------------
# setup.tcl    Libraries, design, constraints and wire values
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set results_dir      $::env(RESULTS_DIR)
set reports_dir      $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $place_threads

# Slow corner for setup, fast for hold; the macros have a typical view only
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}

# A stage starts from the netlist or from the database of the stage before
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design_top
}

# Derates ahead of the constraints, which may state their own
set_timing_derate -early [expr {1.0 - $derate_cells}]
set_timing_derate -late  [expr {1.0 + $derate_cells}]
foreach master $macro_masters {
    set_timing_derate -early [expr {1.0 - $derate_macros}] -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  [expr {1.0 + $derate_macros}] -cell_delay [get_lib_cells */$master]
}

# The constraints run in the global scope and may reuse the name of a
# setting, so the settings are read again behind them
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/settings.tcl

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use

# The platform's bar on *xp* cells also takes the hold buffers, which give
# several times the delay of the smallest buffer in the same area
unset_dont_use [get_lib_cells $hold_cells]
