# ----------------------------------------------------------------------
# hold_summary.tcl    Hold buffer classes over both modes and corners
# ----------------------------------------------------------------------

set hold_dir $::env(HOLD_DIR)
set sessions {func_fast func_slow shift_fast shift_slow}
set fixes    {"scan shift" "chains ordered by clock leaf" "SRAM inputs" "macro clocks one level up"}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# A buffer can go only where every session lets it; a missing session or
# one with other buffers fails the summary
array set row {}
array set now {}
array set fix {}
set boundary 0
set names {}
foreach session $sessions {
    set file $hold_dir/hold_$session.tsv
    if {![file exists $file]} {
        puts "hold summary: no $file"
        exit 1
    }
    set seen {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^# boundary_buffers (\d+)} $line -> count]} {
            set boundary [expr {max($boundary, $count)}]
            continue
        }
        lassign [split $line \t] name kind master class subclass slack removable_now removable_fix
        lappend seen $name
        if {![info exists row($name)] || [lindex $row($name) 1] eq "untimed"} {
            set row($name) [list $kind $class $subclass]
        }
        set now($name) [expr {[info exists now($name)] ? $now($name) && $removable_now : $removable_now}]
        set fix($name) [expr {[info exists fix($name)] ? $fix($name) && $removable_fix : $removable_fix}]
    }
    close $in
    set seen [lsort $seen]
    if {$names eq ""} {
        set names $seen
    } elseif {$seen ne $names} {
        puts "hold summary: $file holds other buffers than [lindex $sessions 0]"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

array set tally {}
foreach name $names {
    lassign $row($name) kind class subclass
    set key [list $class $subclass]
    lappend keys $key
    foreach item {inserted sized now fix} {
        if {![info exists tally($key,$item)]} {
            set tally($key,$item) 0
        }
    }
    incr tally($key,$kind)
    if {$kind eq "inserted"} {
        incr tally($key,now) $now($name)
        incr tally($key,fix) [expr {[dict exists $fixes $class] ? $fix($name) : $now($name)}]
    }
}

set lines {}
set format "%-20s %-18s %8s %6s %8s %8s  %s"
lappend lines "Hold buffers over func and shift at SS and FF, from [join $sessions {, }] in $hold_dir"
lappend lines "A buffer could go when every session keeps its margin without it. Routed is as the layout stands,"
lappend lines "fix is with the change named for the class."
lappend lines ""
lappend lines [format $format class subclass inserted sized routed fix change]
set order {"scan shift" "SRAM inputs" "functional core" "rx capture to FIFO" "rx FIFO write side" \
           "input ports" "output ports" other untimed}
set totals {0 0 0 0}
foreach class $order {
    foreach key [lsort -unique [lmap key $keys {if {[lindex $key 0] ne $class} continue; set key}]] {
        set values [lmap item {inserted sized now fix} {set tally($key,$item)}]
        set change [expr {[dict exists $fixes $class] ? [dict get $fixes $class] : "-"}]
        lappend lines [format $format {*}$key {*}$values $change]
        set totals [lmap total $totals value $values {expr {$total + $value}}]
    }
}
lappend lines [format $format total "" {*}$totals ""]
lappend lines ""
lappend lines "The scan fix column takes every link as if on one leaf; with the chains ordered by leaf, about"
lappend lines "$boundary buffers stay at the links between leaves (worst session), which leaves a saving of"
set scan_fix 0
foreach key [lsort -unique $keys] {
    if {[lindex $key 0] eq "scan shift"} {
        incr scan_fix $tally($key,fix)
    }
}
lappend lines "about [expr {max(0, $scan_fix - $boundary)}] scan buffers."

set out [open $hold_dir/hold_classes.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
