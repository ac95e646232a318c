# ----------------------------------------------------------------------
# flat_arcs.tcl    Port arcs of the routed block at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/sram.tcl
source [file dirname [info script]]/arcs.tcl

set corner    $::env(CORNER)
set spef_file $::env(VIEWS_DIR)/${design_top}_$corner.spef

define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)
read_spef -corner $corner $spef_file

# The constraints the models were written from, without port drivers
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# The port loads were set after the parasitics, which time them only once
# read again
read_spef -corner $corner $spef_file

write_arcs $::env(ARCS_FILE)
