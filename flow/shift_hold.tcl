# ----------------------------------------------------------------------
# shift_hold.tcl    Hold repair in scan shift after the tree
# ----------------------------------------------------------------------

# The functional constraints hold the scan ports by case analysis, so the
# shift paths from them see no hold repair there. This session reads the
# shift constraints alone and pads what misses.
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Shift hold
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 4.0

# Paths from the scan inputs count from the tester's edge at the mean clock
# arrival and reach the chain heads after the routed wires have moved them,
# so they get a wider margin, which costs nothing at the shift rate
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin 15.0

# Slew of the weak hold cells
repair_design -case_ports -slew_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db  $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
