# ----------------------------------------------------------------------
# views_sdc.tcl    Block constraints of one mode at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)
set views_dir  $::env(VIEWS_DIR)

set_thread_count $place_threads
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

# The constraints pick each reference register on the timing at hand, so
# the handed-off parasitics are read first, as sign-off reads them
read_spef -corner $corner $views_dir/${design_top}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source [file dirname [info script]]/settings.tcl

set written $::env(VIEWS_RAW_DIR)/${design_top}_${mode}_$corner.sdc
write_sdc $written

# ----------------------------------------------------------------------
# Numeric port delays
# ----------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a register, less the edge
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } $line -> name early late] && $name eq $clock} {
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                break
            }
            set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
            return [list [expr {$early - $edge}] [expr {$late - $edge}]]
        }
    }
    error "no rising $clock arrival at $pin"
}

# Against a reference register the timer credits the clock path that an
# output's launching register shares with it, which a numeric delay cannot
# do. The credit that keeps the port's worst slack, in ps, is returned.
proc output_credit {port clock kind} {
    with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay $kind \
        -group_path_count 200 -endpoint_path_count 200 -format full -digits 4]
    set worst ""
    set bare ""
    set end_clock ""
    set crpr 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*\(output port clocked by (\S+)\)} $line -> end_clock]
            || [regexp {^Endpoint: \S+ \(output port clocked by (\S+)\)} $line -> end_clock]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack]} {
            if {$end_clock eq $clock} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$bare eq "" || $slack - abs($crpr) < $bare} {
                    set bare [expr {$slack - abs($crpr)}]
                }
            }
            set end_clock ""
            set crpr 0.0
        }
    }
    return [expr {$worst eq "" ? 0.0 : $worst - $bare}]
}

# An input delay counts from the reference register's launching edge: the
# late arrival for -max, the early one for -min. An output delay counts to
# its capturing edge: the early arrival for -max, the late one for -min.
# The arrival holds the whole clock path, so a generated clock's delays are
# marked as including its source latency, which the timer would add again.
set pattern {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\])(.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$}
array set offsets {}
set lines {}
set resolved 0
set largest_credit 0.0

set in [open $written]
while {[gets $in line] >= 0} {
    if {![regexp $pattern $line -> command delay clock_words clock flags pin port_words port]} {
        if {[string match "*-reference_pin*" $line]} {
            error "port delay not resolved: $line"
        }
        lappend lines $line
        continue
    }
    if {[regexp -- {-clock_fall|-reference_fall|-source_latency_included} $flags]} {
        error "port delay form not handled: $line"
    }
    if {![info exists offsets($pin,$clock)]} {
        set offsets($pin,$clock) [rise_arrival $pin $clock]
    }
    lassign $offsets($pin,$clock) early late
    if {[get_property [get_clocks $clock] is_generated]} {
        set clock_words "$clock_words -source_latency_included"
    }

    set sides [regexp -all -inline -- {-min|-max} $flags]
    set flags [string trim [regsub -all -- {-min|-max} $flags ""]]
    if {[llength $sides] == 0} {
        set sides {-min -max}
    }
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
        } elseif {$side eq "-max"} {
            set credit [output_credit $port $clock max]
            set value [expr {$delay - $early - $credit}]
        } else {
            set credit [output_credit $port $clock min]
            set value [expr {$delay - $late + $credit}]
        }
        if {$command eq "set_output_delay"} {
            set largest_credit [expr {max($largest_credit, $credit)}]
        }
        lappend lines [format "%s %.4f %s %s %s %s" $command $value $clock_words $side $flags $port_words]
        incr resolved
    }
}
close $in

# ----------------------------------------------------------------------
# Block constraints
# ----------------------------------------------------------------------

set sdc_file $views_dir/${design_top}_${mode}_$corner.sdc
set out [open $sdc_file w]
foreach line $lines {
    if {[string match "current_design *" $line]} {
        puts $out "# Port delays resolved at the $corner corner from the clock arrival at their reference registers,"
        puts $out "# output delays with the common clock path credit of their launching registers"
    }
    puts $out $line
}
close $out

puts [format "views sdc: %-5s %-4s %5d port delays resolved, %d reference registers, output credit up to %.1f ps" \
    $mode $corner $resolved [array size offsets] $largest_credit]
foreach key [lsort [array names offsets]] {
    lassign [split $key ,] pin clock
    puts [format "views sdc:   %-12s early %9.3f late %9.3f  %s" $clock {*}$offsets($key) $pin]
}
