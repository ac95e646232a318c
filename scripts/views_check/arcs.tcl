# ----------------------------------------------------------------------
# arcs.tcl    Port arcs of the block or its model, in ps
# ----------------------------------------------------------------------

# Arrival of a clock's rising edge at a port, for one data edge and side,
# less the edge; empty where that clock does not reach the port
proc port_arrival {port clock edge side} {
    with_output_to_variable text [list report_arrival -digits 6 [get_ports $port]]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_early rise_late fall_early fall_late]
            || $name ne $clock} {
            continue
        }
        set value [set ${edge}_[expr {$side eq "max" ? "late" : "early"}]]
        if {![string is double -strict $value]} {
            return ""
        }
        return [expr {$value - [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]}]
    }
    return ""
}

# Setup or hold constraint of an input against a clock at the clock port,
# the way a timing model states it: data delay, check margin and capture
# clock delay, with no uncertainty. The largest over the endpoints counts.
proc input_arc {port clock edge kind} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set start [port_arrival $port $clock $edge $side]
    if {$start eq ""} {
        error "no $clock arrival at $port"
    }
    set arc ""
    set sram 0
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                      -group_path_count 50 -endpoint_path_count 1] {
        if {[get_name [$path target_clk]] ne $clock} {
            continue
        }
        set data   [expr {[$path data_arrival_time] * 1e12 - $start}]
        set margin [expr {[$path margin] * 1e12}]
        set clock_delay [expr {[$path target_clk_delay] * 1e12}]
        set value [expr {$kind eq "setup" ? $data + $margin - $clock_delay : $clock_delay - $data + $margin}]
        if {$arc eq "" || $value > $arc} {
            set arc $value
            set sram [on_sram $path]
        }
    }
    if {$arc eq ""} {
        error "no $kind path from $port to $clock"
    }
    return [list $arc $sram]
}

# Every arc named in ARC_INPUTS and ARC_OUTPUTS (port:clock), one a line,
# with 1 where its worst path starts or ends at an SRAM
proc write_arcs {file} {
    set out [open $file w]
    foreach item $::env(ARC_INPUTS) {
        lassign [split $item :] port clock
        foreach kind {setup hold} {
            foreach edge {rise fall} {
                puts $out [format "arc %s %s %s %s %.3f %d" $port $clock $kind $edge {*}[input_arc $port $clock $edge $kind]]
            }
        }
    }
    foreach item $::env(ARC_OUTPUTS) {
        lassign [split $item :] port clock
        foreach side {max min} {
            foreach edge {rise fall} {
                set value [port_arrival $port $clock $edge $side]
                if {$value eq ""} {
                    error "no $clock arrival at $port"
                }
                set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                                      -unconstrained -group_path_count 1] 0]
                set sram [expr {$path ne "" && [on_sram $path]}]
                puts $out [format "arc %s %s %s %s %.3f %d" $port $clock $side $edge $value $sram]
            }
        }
    }
    close $out
}
