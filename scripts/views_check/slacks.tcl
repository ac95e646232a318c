# ----------------------------------------------------------------------
# slacks.tcl    Worst slack by clock and by port, in ps
# ----------------------------------------------------------------------

proc slack_ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.3f $value]
}

# Worst setup and hold slack of every path group (one for each clock, and
# the timer's own for asynchronous and gating checks), then of every port's
# worst path; a dash where nothing is timed
proc write_slacks {file} {
    array set worst {}
    set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
    foreach group $groups {
        foreach kind {max min} {
            set path [lindex [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1] 0]
            set worst($group,$kind) [expr {$path eq "" ? "-" : [slack_ps [expr {[$path slack] * 1e12}]]}]
        }
    }

    set out [open $file w]
    foreach group $groups {
        puts $out [format "group %s %s %s" [string map {" " _} $group] $worst($group,max) $worst($group,min)]
    }

    # A clock port's own slack is that of its clock network, which a
    # reference register ties to the port budgets, so it is kept apart
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        set object [get_ports $port]
        set kind [expr {$port in $clock_ports ? "clock_port" : "port"}]
        puts $out "$kind $port [slack_ps [get_property $object slack_max]] [slack_ps [get_property $object slack_min]]"
    }
    close $out
}
