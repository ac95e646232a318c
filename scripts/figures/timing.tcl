# ----------------------------------------------------------------------
# timing.tcl    Routed block timed at one corner, clock procs
# ----------------------------------------------------------------------

source [file dirname [info script]]/../../flow/settings.tcl

set_thread_count 3

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    puts "timing: CORNER must be slow or fast, not $corner"
    exit 1
}

# ----------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------

# A generated clock's latency mixes the corners when several are loaded,
# so each session holds one corner
define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(START_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/../../flow/settings.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Arrivals and slacks
# ----------------------------------------------------------------------

# Late arrival of one clock edge at a pin, less the edge time; empty when
# only other clocks reach the pin
proc late_arrival {pin clock edge transition} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set clocked 0
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name sense \
                  rise_early rise_late fall_early fall_late]} {
            continue
        }
        set clocked 1
        if {$name ne $clock || $sense ne $mark} {
            continue
        }
        set value [expr {$transition eq "rise" ? $rise_late : $fall_late}]
        if {![string is double -strict $value]} {
            error "no $transition arrival of $clock $mark at [get_full_name $pin]"
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
        return [expr {$value - $edge_time}]
    }
    if {!$clocked} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return ""
}

proc clock_arrival {pin clock edge transition} {
    set value [late_arrival $pin $clock $edge $transition]
    if {$value eq ""} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return $value
}

proc macro_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# Clock arrival at every register of a clock, on its active edge. The
# register search lists the SRAMs, which are left out, and runs on through
# clock gates, so the registers of a generated clock are listed under its
# master too and are left out by their arrivals.
proc register_arrivals {clock} {
    set macros [macro_names]
    set arrivals {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            if {[dict exists $macros [get_full_name [$pin instance]]]} {
                continue
            }
            set value [late_arrival $pin $clock $edge $edge]
            if {$value ne ""} {
                lappend arrivals $value
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "no registers on $clock"
    }
    return $arrivals
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clocks [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
        if {[llength $clocks] != 1} {
            error "macro [$inst getName] has [llength $clocks] clock pins"
        }
        lappend pins [lindex $clocks 0]
    }
    if {[llength $pins] == 0} {
        error "no macros"
    }
    return $pins
}

# The rx limit applies to the capture flops at the pins; the FIFO write
# side hangs one level lower on the same tree by design
proc capture_arrivals {clock} {
    set channel [string index $clock end]
    set capture [get_pins -quiet u_rx_${channel}.capture_*/CLK]
    if {[llength $capture] == 0} {
        error "no capture flops u_rx_${channel}.capture_*"
    }
    return [lmap pin $capture {clock_arrival $pin $clock rise rise}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Worst slack in ps over the paths of a find_timing_paths selection,
# counting only those that end on the named clock when one is given
proc worst_slack {kind label selection {clock ""}} {
    set worst ""
    foreach path [find_timing_paths {*}$selection -path_delay $kind -group_path_count 1] {
        set end_clock [$path endpoint_clock]
        if {$clock ne "" && ($end_clock eq "NULL" || [get_name $end_clock] ne $clock)} {
            continue
        }
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no [expr {$kind eq "max" ? "setup" : "hold"}] paths $label"
    }
    return $worst
}

proc find_ports {pattern} {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
        error "no ports $pattern"
    }
    return $found
}
