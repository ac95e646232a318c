# ----------------------------------------------------------------------
# sdc_read.tcl    A written SDC read on the hand-off netlist alone
# ----------------------------------------------------------------------

source [file dirname [info script]]/../../flow/settings.tcl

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

# Every message between these lines comes from the constraints
puts "sdc read: begin $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "sdc read: error $message"
    exit 1
}
puts "sdc read: end"
