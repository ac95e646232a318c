# ----------------------------------------------------------------------
# final.tcl    Final DEF and netlist of the routed block
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

read_db $::env(START_DB)

# Cells added by the tree, repair and fill after the grid was built
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_def $final_dir/$design_top.def

# Fill, decap and tap cells carry no logic
set physical_masters [list $tap_master]
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend physical_masters ${name}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical_masters $final_dir/$design_top.v
