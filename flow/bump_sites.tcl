# ----------------------------------------------------------------------
# bump_sites.tcl    Supply feed points under the assumed bumps
# ----------------------------------------------------------------------

# Each bump lands its pad, 16 um across, on the M9 strap of its net where
# the M8 strap of that net crosses it. The feed points follow the strap
# across the pad, written as lines for the static IR sources of the
# sign-off configuration.
set pad_size 16.0
set pad_step 4.0

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set core_box [$block getCoreArea]
set box_x0   [expr {double([$core_box xMin]) / $dbu}]
set box_y0   [expr {double([$core_box yMin]) / $dbu}]
set box_x1   [expr {double([$core_box xMax]) / $dbu}]
set box_y1   [expr {double([$core_box yMax]) / $dbu}]
set die_box  [$block getDieArea]
set die_y0   [expr {double([$die_box yMin]) / $dbu}]
set die_y1   [expr {double([$die_box yMax]) / $dbu}]

proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            set box [expr {$layer eq "M9" ? [list [$wire xMin] [$wire xMax]] : [list [$wire yMin] [$wire yMax]]}]
            lappend centres [expr {([lindex $box 0] + [lindex $box 1]) / 2.0 / $::dbu}]
        }
    }
    return [lsort -real -unique $centres]
}

proc nearest {value centres} {
    set best [lindex $centres 0]
    foreach centre $centres {
        if {abs($centre - $value) < abs($best - $value)} {
            set best $centre
        }
    }
    return $best
}

# A site inside the core must have the M8 and M9 straps of its net crossing
# at it. A site just outside the core whose pad still reaches over it, as the
# north row of VSS bumps does on this outline, lands on the M9 strap under it,
# and only the part of the pad over the core feeds it.
set feed_lines {}
foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2.0}]] {
    set columns [strap_centres $net M9]
    set rows    [strap_centres $net M8]
    set points {}
    set sites  0
    for {set x [expr {$box_x0 + $bump_offset + $shift}]} {$x < $box_x1} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$box_y0 + $bump_offset + $shift}]} {$y - $pad_size / 2.0 < $box_y1} {set y [expr {$y + $bump_pitch}]} {
            set strap_x [nearest $x $columns]
            if {abs($strap_x - $x) > $top_width} {
                error [format "no %s M9 strap under the bump site %.2f %.2f" $net $x $y]
            }
            if {$y < $box_y1} {
                set strap_y [nearest $y $rows]
                if {abs($strap_y - $y) > $top_width} {
                    error [format "no %s strap crossing at the bump site %.2f %.2f" $net $x $y]
                }
            } else {
                set strap_y $y
            }
            incr sites

            # The M9 straps run north to south, so the pad covers a length of one
            for {set offset [expr {-$pad_size / 2.0}]} {$offset <= $pad_size / 2.0} {set offset [expr {$offset + $pad_step}]} {
                set point_y [expr {$strap_y + $offset}]
                if {$point_y > $box_y0 && $point_y < $box_y1} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
    puts [format "bump sites: %s %d sites, %d feed points" $net $sites [llength $points]]
    lappend feed_lines "sources.$net = \[[join $points {, }]\]"
}
