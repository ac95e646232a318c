# ----------------------------------------------------------------------
# corner_report.tcl    Clocks and lane windows at one corner
# ----------------------------------------------------------------------

# A generated clock's latency mixes the corners when several are loaded,
# so the lane windows are judged here with one corner alone

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_plan.tcl

set corner       $::env(CORNER)
set reports_dir  $::env(REPORTS_DIR)
file mkdir $reports_dir

define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(START_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/settings.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set out [open $reports_dir/corner_$corner.rpt w]

# Slack by clock
puts $out [format "%-14s %9s %9s" group "setup ps" "hold ps"]
foreach clock [all_clocks] {
    set group [get_name $clock]
    set slacks {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "nan" : [$path slack] * 1e12}]
    }
    puts $out [format "%-14s %9.1f %9.1f" $group {*}$slacks]
}

# Lane windows
puts $out ""
puts $out [format "%-8s %9s %9s" lane "setup ps" "hold ps"]
foreach channel {a b} {
    foreach lane {ca wd0 wd1} {
        puts $out [format "%-8s %9.1f %9.1f" ${channel}_${lane} {*}[lane_window $channel $lane $corner]]
    }
}

# Clock arrival at the rx capture flops
puts $out ""
puts $out [format "%-14s %9s %9s %9s" sinks "min ps" "max ps" "spread ps"]
foreach channel {a b} {
    set arrivals {}
    foreach pin [get_pins u_rx_${channel}.capture_*/CLK] {
        lappend arrivals [expr {[get_property $pin arrival_max_rise]}]
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-14s %9.1f %9.1f %9.1f" rx_${channel}_capture $low $high [expr {$high - $low}]]
}
close $out

report_clock_latency > $reports_dir/corner_${corner}_latency.rpt
report_clock_skew    > $reports_dir/corner_${corner}_skew.rpt
