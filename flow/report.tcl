# ----------------------------------------------------------------------
# report.tcl    Timing and clock reports of a layout stage
# ----------------------------------------------------------------------

proc group_slacks {group corner kind} {
    set paths [find_timing_paths -path_group $group -corner $corner -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    if {[llength $paths] == 0} {
        set path [lindex [find_timing_paths -path_group $group -corner $corner -path_delay $kind -group_path_count 1] 0]
        if {$path ne ""} {
            set worst [expr {[$path slack] * 1e12}]
        } else {
            set worst nan
        }
    }
    return [list $worst $total [llength $paths]]
}

# Slack in ps, or a dash where no path is timed
proc slack_text {value} {
    if {$value eq "nan"} {
        return "-"
    }
    return [format %.1f $value]
}

proc stage_report {stage} {
    set reports $::reports_dir
    set out [open $reports/${stage}_summary.rpt w]

    # Slack by path group
    puts $out [format "%-14s %-6s %-6s %9s %11s %7s" group corner check "worst ps" "tns ps" failing]
    foreach group [lmap clock [all_clocks] {get_name $clock}] {
        foreach {corner kind} {slow max fast max slow min fast min} {
            set label [expr {$kind eq "max" ? "setup" : "hold"}]
            lassign [group_slacks $group $corner $kind] worst total count
            puts $out [format "%-14s %-6s %-6s %9s %11.1f %7d" $group $corner $label [slack_text $worst] $total $count]
        }
    }

    # Lane windows at the pins
    puts $out ""
    puts $out [format "%-8s %-6s %9s %9s" lane corner "setup ps" "hold ps"]
    foreach channel {a b} {
        foreach lane {ca wd0 wd1} {
            foreach corner {slow fast} {
                lassign [lane_window $channel $lane $corner] setup hold
                puts $out [format "%-8s %-6s %9s %9s" ${channel}_${lane} $corner [slack_text $setup] [slack_text $hold]]
            }
        }
    }
    close $out

    foreach corner {slow fast} {
        report_clock_latency -corner $corner > $reports/${stage}_latency_$corner.rpt
        report_clock_skew -corner $corner > $reports/${stage}_skew_$corner.rpt
    }
    report_checks -corner slow -path_delay max -group_path_count 10 > $reports/${stage}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 10 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
}
