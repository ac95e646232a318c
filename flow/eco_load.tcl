# ----------------------------------------------------------------------
# eco_load.tcl    Spliced ECO DEF into a database, with its timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ECO_DEF)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(ECO_DB)
