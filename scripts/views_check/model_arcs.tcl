# ----------------------------------------------------------------------
# model_arcs.tcl    Port arcs of a timing model in a wrapper
# ----------------------------------------------------------------------

source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/sram.tcl
source [file dirname [info script]]/arcs.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)

# ----------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------

# The wrapper takes the clocks and the ports of the arcs, whole buses
# included, with the widths of the netlist's declarations
set widths {}
set in [open $views_dir/$design_top.v]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        dict set widths $name [list $direction [string trim $range]]
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $in

set names {}
foreach item [concat $::env(ARC_INPUTS) $::env(ARC_OUTPUTS)] {
    lassign [split $item :] port clock
    foreach name [list [regsub {\[\d+\]$} $port ""] $clock] {
        if {![dict exists $widths $name]} {
            error "no port $name in the netlist"
        }
        if {$name ni $names} {
            lappend names $name
        }
    }
}

set wrapper $check_dir/model_wrapper_$corner.v
set out [open $wrapper w]
puts $out "module ${design_top}_wrapper ([join $names {, }]);"
foreach name $names {
    lassign [dict get $widths $name] direction range
    puts $out "  $direction $range $name;"
}
puts $out "  $design_top u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out

# ----------------------------------------------------------------------
# Model timing
# ----------------------------------------------------------------------

define_corners $corner
read_liberty -corner $corner $views_dir/${design_top}_$corner.lib
read_lef $tech_lef
read_lef $views_dir/$design_top.lef
read_verilog $wrapper
link_design ${design_top}_wrapper

# The model's arcs hold its clock tree, which the timer takes off again
# for an ideal clock, so the clocks are propagated as at the chip
foreach clock [lsort -unique [lmap item [concat $::env(ARC_INPUTS) $::env(ARC_OUTPUTS)] {lindex [split $item :] 1}]] {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Ideal input edges and the output loads of the block's constraints
foreach item $::env(ARC_INPUTS) {
    lassign [split $item :] port clock
    set_input_delay 0 -clock $clock [get_ports $port]
}
set sdc [open $::env(BLOCK_SDC)]
set block_sdc [read $sdc]
close $sdc
foreach item $::env(ARC_OUTPUTS) {
    lassign [split $item :] port clock
    if {![regexp "set_load -pin_load (\\S+) \\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\]" $block_sdc -> load]} {
        error "no load of $port in $::env(BLOCK_SDC)"
    }
    set_load $load [get_ports $port]
}

write_arcs $::env(ARCS_FILE)

# The model's delays to the outputs carry no derate, so they are timed a
# second time with the block's own, as the chip will time them
if {![regexp {set_timing_derate -early (\S+)\n} $block_sdc -> early]
    || ![regexp {set_timing_derate -late (\S+)\n} $block_sdc -> late]} {
    error "no cell derates in $::env(BLOCK_SDC)"
}
set_timing_derate -early $early
set_timing_derate -late  $late
write_arcs $::env(DERATED_ARCS_FILE)
