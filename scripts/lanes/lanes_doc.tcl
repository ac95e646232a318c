# ----------------------------------------------------------------------
# lanes_doc.tcl    Lane table of both corners as a document
# ----------------------------------------------------------------------

source [file dirname [info script]]/../figures/limits.tcl

set lanes_dir $::env(LANES_DIR)
set document  $::env(LANES_DOC)
set database  $::env(LANES_DB)
set run       [expr {[info exists ::env(LANES_SOURCE)] && $::env(LANES_SOURCE) ne "" ? $::env(LANES_SOURCE) : "not stated"}]
set corners   {slow fast}

# ----------------------------------------------------------------------
# Corner figures
# ----------------------------------------------------------------------

# A corner whose figures are missing or come from another database counts
# as not measured, so every lane then fails
array set lanes {}
set problems {}
foreach corner $corners {
    set file $lanes_dir/lanes_$corner.tcl
    if {![file exists $file]} {
        lappend problems "$corner corner: not measured, no figures in $file"
        continue
    }
    source $file
    if {![info exists lanes($corner,database)] ||
        [file normalize $lanes($corner,database)] ne [file normalize $database]} {
        lappend problems "$corner corner: not measured, the figures in $file are of another database"
        array unset lanes $corner,*
    }
}

proc figure {corner key} {
    if {[info exists ::lanes($corner,$key)]} {
        return $::lanes($corner,$key)
    }
    return ""
}

proc ps {value} {
    return [expr {$value eq "" ? "n/a" : [format %.1f $value]}]
}

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

# Each test is an expression in v, applied to every value; a failing value
# is printed with its format from formats. A value that is missing fails.
set misses {}
proc judge {label formats values test} {
    if {"" in $values} {
        lappend ::problems "$label: not measured"
        return FAIL
    }
    set failed {}
    foreach form $formats value $values {
        set v $value
        if {![expr $test]} {
            lappend failed [format $form [ps $value]]
        }
    }
    if {[llength $failed] > 0} {
        lappend ::misses "$label: [join $failed {, }]"
        return MISS
    }
    return pass
}

set at_corners  {"%s ps at SS" "%s ps at FF"}
set slack_names {"setup %s ps at SS" "hold %s ps at SS" "setup %s ps at FF" "hold %s ps at FF"}

proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-*s $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# Words of a paragraph in lines of at most 110 characters
proc paragraph {args} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} [join $args " "]] {
        if {$line ne "" && [string length "$line $word"] > 110} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc limit {value} {
    return [format %g $value]
}

# ----------------------------------------------------------------------
# Command and write lanes
# ----------------------------------------------------------------------

set skew_rows   {}
set window_rows {}
array set lane_clocks {}
foreach channel $channels {
    foreach lane $tx_lanes {
        set name ${channel}_${lane}
        set clocks {}
        set skews  {}
        set slacks {}
        foreach corner $corners {
            lappend clocks [figure $corner tx,$name,clock]
            lappend skews  [figure $corner tx,$name,skew]
            lappend slacks [figure $corner tx,$name,setup] [figure $corner tx,$name,hold]
            lappend lane_clocks($corner,$channel) [figure $corner tx,$name,clock]
        }
        set bits [figure slow tx,$name,bits]
        set result [judge "tx $name skew" $at_corners $skews "abs(\$v) <= $lane_skew_limit"]
        lappend skew_rows [list $name [expr {$bits eq "" ? "n/a" : $bits}] {*}[lmap value $clocks {ps $value}] \
            {*}[lmap value $skews {ps $value}] $result]
        set result [judge "tx $name window" $slack_names $slacks {$v >= 0}]
        lappend window_rows [list $name {*}[lmap value $slacks {ps $value}] $result]
    }
}

# Spread of the lane clocks at their pins, by channel and over the block
proc lane_spread {values} {
    if {"" in $values || [llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set spread_rows {}
foreach group [concat $channels block] {
    set spreads {}
    foreach corner $corners {
        if {$group eq "block"} {
            set values [concat {*}[lmap channel $channels {set lane_clocks($corner,$channel)}]]
        } else {
            set values $lane_clocks($corner,$group)
        }
        lappend spreads [lane_spread $values]
    }
    set label [expr {$group eq "block" ? "Block" : "Channel [string toupper $group]"}]
    set result [judge "tx [string tolower $label] spread" $at_corners $spreads "\$v <= $lane_spread_limit"]
    lappend spread_rows [list $label {*}[lmap value $spreads {ps $value}] $result]
}

# ----------------------------------------------------------------------
# Read lanes
# ----------------------------------------------------------------------

set capture_rows {}
set domain_rows  {}
set slack_rows   {}
foreach channel $channels {
    set name rx_$channel
    set insertions {}
    set spreads    {}
    set domain     {}
    set slacks     {}
    foreach corner $corners {
        lappend insertions [figure $corner rx,$name,capture_max]
        lappend spreads    [figure $corner rx,$name,spread]
        lappend domain     [figure $corner rx,$name,domain_min] [figure $corner rx,$name,domain_max] \
                           [figure $corner rx,$name,domain_mean]
        lappend slacks     [figure $corner rx,$name,setup] [figure $corner rx,$name,hold]
    }
    set flops [figure slow rx,$name,flops]
    set sinks [figure slow rx,$name,sinks]
    set results [list [judge "$name capture spread" $at_corners $spreads "\$v <= $capture_spread_limit"] \
                      [judge "$name capture insertion" $at_corners $insertions "\$v <= $rx_insertion_limit"]]
    set result [expr {"FAIL" in $results ? "FAIL" : ("MISS" in $results ? "MISS" : "pass")}]
    lappend capture_rows [list $name [expr {$flops eq "" ? "n/a" : $flops}] {*}[lmap value $spreads {ps $value}] \
        {*}[lmap value $insertions {ps $value}] $result]
    if {"" in $domain} {
        lappend problems "$name whole domain: not measured"
    }
    lappend domain_rows [list $name [expr {$sinks eq "" ? "n/a" : $sinks}] {*}[lmap value $domain {ps $value}]]
    set result [judge "$name slack" $slack_names $slacks {$v >= 0}]
    lappend slack_rows [list $name {*}[lmap value $slacks {ps $value}] $result]
}

# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

set failed [expr {[llength $problems] + [llength $misses] > 0}]
set verdict "[llength $misses] figures outside their budgets, [llength $problems] not measured"
if {!$failed} {
    set verdict "every lane within its budget"
}
set text {}
lappend text ".. Generated by make lanes: scripts/lanes/lanes.tcl at each corner, then" \
    "   scripts/lanes/lanes_doc.tcl. Edit those scripts, not this file." ""
set title "DMC PHY lanes: layout figures"
lappend text [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""

lappend text [paragraph "The command, write and read lanes of the routed ``dmc`` block are given below as static" \
    "timing measures them on the layout at SS and at FF, one corner to a session. The functional constraints" \
    "are read as after the clock tree, and the parasitics are extracted from the routing. Times are in ps. A" \
    "clock time is the late arrival of the active clock edge at a pin, less the edge time."] ""
lappend text [paragraph "The layout and the run that the figures come from are given in the following table."] ""
lappend text [table {Item Value} [list \
    [list Database "``$database``"] \
    [list Script "``scripts/lanes/lanes.tcl``"] \
    [list Run $run] \
    [list Result $verdict]]] ""

lappend text [heading "1. Command and write lanes" =] ""
lappend text [paragraph "Each lane's data leaves edge-aligned with its forwarded clock ``tx_clk_*``. The skew of a bit" \
    "is its data arrival at the pin less the lane clock's, over both data edges, and is negative when data" \
    "leads. The worst skew of a lane is the one of largest magnitude."] ""

lappend text [heading "1.1 Clock and skew" -] ""
lappend text [paragraph "The following table gives the number of bits, the lane clock arrival at its pin and the" \
    "worst skew of each lane, which must stay within [limit $lane_skew_limit] ps at both corners."] ""
lappend text [table {Lane Bits "Clock SS" "Clock FF" "Skew SS" "Skew FF" Result} $skew_rows] ""

lappend text [heading "1.2 Window slack" -] ""
lappend text [paragraph "The window slack is the worst setup and hold slack at the lane pins against the lane clock," \
    "which must not be negative. It is given for each lane in the following table."] ""
lappend text [table {Lane "Setup SS" "Hold SS" "Setup FF" "Hold FF" Result} $window_rows] ""

lappend text [heading "1.3 Spread between lanes" -] ""
lappend text [paragraph "The PHY deskews up to [limit $lane_spread_limit] ps between lanes. The spread of the lane" \
    "clock arrivals at the pins, for each channel and over the block, is given in the following table."] ""
lappend text [table {Lanes SS FF Result} $spread_rows] ""

lappend text [heading "2. Read lanes" =] ""
lappend text [paragraph "Each read lane is captured on its ``rx_clk_X`` by flops at its pins (``u_rx_X.capture_*``)," \
    "which are timed from the rx clock edge at the pins. The FIFO write side hangs below a buffer of its own" \
    "and is clocked later, so the insertion limit applies to the capture flops alone."] ""

lappend text [heading "2.1 Capture flops" -] ""
lappend text [paragraph "The spread of the clock arrival at the capture flops must stay within" \
    "[limit $capture_spread_limit] ps, and their latest arrival within [limit $rx_insertion_limit] ps, at both" \
    "corners. Both are given in the following table."] ""
lappend text [table {Lane Flops "Spread SS" "Spread FF" "Insertion SS" "Insertion FF" Result} $capture_rows] ""

lappend text [heading "2.2 Whole rx domain" -] ""
lappend text [paragraph "The following table gives the earliest, latest and mean clock arrival over every register" \
    "of each rx clock, capture flops and FIFO write side. These figures are reported only."] ""
lappend text [table {Lane Sinks "Min SS" "Max SS" "Mean SS" "Min FF" "Max FF" "Mean FF"} $domain_rows] ""

lappend text [heading "2.3 Slack from the lane inputs" -] ""
lappend text [paragraph "The worst setup and hold slack of the paths from the ``rx_X_*`` data inputs must not be" \
    "negative. They are given in the following table."] ""
lappend text [table {Lane "Setup SS" "Hold SS" "Setup FF" "Hold FF" Result} $slack_rows] ""

lappend text [heading "3. Result" =] ""
if {!$failed} {
    lappend text "Every lane is within its budget at both corners."
} else {
    lappend text "The following figures are outside their budgets or could not be measured:" ""
    foreach line [concat $problems $misses] {
        lappend text "- $line"
    }
}

file mkdir [file dirname $document]
set out [open $document w]
puts $out [join $text \n]
close $out

foreach line [concat $problems $misses] {
    puts "lanes: $line"
}
puts "lanes: $document, $verdict"
exit $failed
