# ----------------------------------------------------------------------
# synth_units.tcl    Cell count of dmc by unit
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $synth_threads

read_liberty -dont_use $synth_dont_use {*}$slow_libs {*}$macro_libs

# Same reading and register rules as the block's synthesis. The logic is
# optimised across the unit borders and its cells are then grouped back
# into the units, so the total stays close to the flat netlist's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -arrays bits -top $design_top {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium
report_cell_usage > $out_dir/units.rpt
report_cell_usage -flat > $out_dir/units_flat.rpt
