# ----------------------------------------------------------------------
# eco_report.tcl    Timing of the routed ECO on extracted wires
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_plan.tcl
source [file dirname [info script]]/report.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report $::env(ECO_STAGE)
