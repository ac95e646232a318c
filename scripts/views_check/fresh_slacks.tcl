# ----------------------------------------------------------------------
# fresh_slacks.tcl    Slacks of a written SDC on the hand-off views
# ----------------------------------------------------------------------

source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/slacks.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $views_dir/$design_top.v
link_design $design_top
read_spef -corner $corner $views_dir/${design_top}_$corner.spef

# Every message between these lines comes from the constraints
puts "sdc read: begin $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "sdc read: error $message"
    exit 1
}
puts "sdc read: end"

write_slacks $::env(SLACKS_FILE)
