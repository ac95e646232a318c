# ----------------------------------------------------------------------
# lanes.tcl    Lane clock, skew and slack figures at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/../figures/timing.tcl
source [file dirname [info script]]/../figures/limits.tcl

set lanes_dir $::env(LANES_DIR)
file mkdir $lanes_dir

# Each figure becomes one line of Tcl that the document step reads back
set lines {}
set failures 0
proc record {key value} {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.3f $value]
    }
    lappend ::lines [list set lanes($::corner,$key) $value]
}

proc unmeasured {key message} {
    incr ::failures
    record $key,error $message
    puts "lanes: $key not measured, $message"
}

record database $::env(START_DB)

# ----------------------------------------------------------------------
# Command and write lanes
# ----------------------------------------------------------------------

# Skew is the data arrival at each lane pin less the lane clock's rise at
# its own pin, over the bits and both data edges; negative data leads
foreach channel $channels {
    foreach lane $tx_lanes {
        set name  ${channel}_${lane}
        set clock tx_clk_${channel}_${lane}
        if {[catch {
            set bits [find_ports tx_${name}*]
            set lane_arrival [clock_arrival [lindex [find_ports $clock] 0] $clock rise rise]
            set skews {}
            foreach port $bits {
                foreach transition {rise fall} {
                    lappend skews [expr {[clock_arrival $port core_clk rise $transition] - $lane_arrival}]
                }
            }
            set setup [worst_slack max "to tx_${name}" [list -to $bits] $clock]
            set hold  [worst_slack min "to tx_${name}" [list -to $bits] $clock]
        } message]} {
            unmeasured tx,$name $message
            continue
        }
        set low  [tcl::mathfunc::min {*}$skews]
        set high [tcl::mathfunc::max {*}$skews]
        record tx,$name,bits     [llength $bits]
        record tx,$name,clock    $lane_arrival
        record tx,$name,skew_min $low
        record tx,$name,skew_max $high
        record tx,$name,skew     [expr {abs($low) > abs($high) ? $low : $high}]
        record tx,$name,setup    $setup
        record tx,$name,hold     $hold
    }
}

# ----------------------------------------------------------------------
# Read lanes
# ----------------------------------------------------------------------

foreach channel $channels {
    set name  rx_$channel
    set clock rx_clk_$channel
    if {[catch {
        set capture [capture_arrivals $clock]
        set domain  [register_arrivals $clock]
        set inputs  [find_ports rx_${channel}_*]
        set setup   [worst_slack max "from rx_${channel}_*" [list -from $inputs]]
        set hold    [worst_slack min "from rx_${channel}_*" [list -from $inputs]]
    } message]} {
        unmeasured rx,$name $message
        continue
    }
    record rx,$name,flops       [llength $capture]
    record rx,$name,capture_min [tcl::mathfunc::min {*}$capture]
    record rx,$name,capture_max [tcl::mathfunc::max {*}$capture]
    record rx,$name,spread      [spread $capture]
    record rx,$name,sinks       [llength $domain]
    record rx,$name,domain_min  [tcl::mathfunc::min {*}$domain]
    record rx,$name,domain_max  [tcl::mathfunc::max {*}$domain]
    record rx,$name,domain_mean [mean $domain]
    record rx,$name,setup       $setup
    record rx,$name,hold        $hold
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set file $lanes_dir/lanes_$corner.tcl
set out [open $file w]
puts $out [join $lines \n]
close $out
puts "lanes: $corner figures in $file, $failures lanes not measured"

exit [expr {$failures > 0 ? 1 : 0}]
