# ----------------------------------------------------------------------
# eco_scan.tcl    ECO registers swapped and stitched into the chains
# ----------------------------------------------------------------------

# Sourced by eco_insert.tcl. Every plain flop outside a synchronizer
# becomes the scan twin of the release swap, and the flops of one clock
# leaf go into the chain that passes that leaf as one segment.

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

proc in_synchronizer {name prefixes} {
    set name [string map {\\ {}} $name]
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# The twin has more pins than the plain flop, so it is made anew at the
# plain flop's place and takes over its nets. A flop of this ECO keeps its
# name. A flop of the start database is removed, and its twin is named
# after it with _scan, since a start cell that kept its name in another
# place would count as moved. Returns the plain flops and their twins.
proc eco_scan_swap {block sync_file new_names} {
    set db [ord::get_db]
    set prefixes {}
    set handle [open $sync_file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} {
            lappend prefixes "[string trim $line]."
        }
    }
    close $handle

    set swapped {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFFHQNx* $master] || [in_synchronizer [$inst getName] $prefixes]} {
            continue
        }
        set twin [$db findMaster [string map {DFFHQN SDFH} $master]]
        if {$twin eq "NULL"} {
            error "eco scan: no scan twin of $master"
        }
        set name [$inst getName]
        set scan_name [expr {[dict exists $new_names $name] ? $name : "${name}_scan"}]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        $inst rename "$name.plain"
        set scan [odb::dbInst_create $block $twin $scan_name]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        $scan setOrient $orient

        # A start flop's twin starts a quarter of the way towards its clock
        # leaf's buffer: its clock pin loads the leaf more than the plain
        # flop's did, and the farthest one took the leaf's slew to 60.04 ps
        # at TT against a limit of 60
        lassign $location x y
        if {$scan_name ne $name} {
            set leaf [[$scan findITerm CLK] getNet]
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] leaf_x leaf_y
                    set x [expr {$x + ($leaf_x - $x) / 4}]
                    set y [expr {$y + ($leaf_y - $y) / 4}]
                }
            }
        }
        $scan setLocation $x $y
        $scan setPlacementStatus PLACED
        odb::dbInst_destroy $inst

        set pattern [regsub -all {[^A-Za-z0-9_]} $scan_name {\\&}]
        add_global_connection -net VDD -inst_pattern "^$pattern\$" -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern "^$pattern\$" -pin_pattern {^VSS$} -ground
        lappend swapped [list $name $master $scan_name]
    }
    global_connect
    return $swapped
}

# ----------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------

proc eco_scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The flop whose QN reaches a scan input, through the hold buffers of the
# link if there are any
proc eco_scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set iterm [eco_scan_driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Leaves that can take a group: its own, if release flops hang on it, or
# else the other leaves under the tree net that feeds its leaf buffer
proc eco_scan_leaves {leaf group} {
    set flops 0
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $group [$inst getName]] < 0} {
            incr flops
        }
    }
    if {$flops >= 2} {
        return [list $leaf]
    }
    set driver [eco_scan_driver $leaf]
    if {$driver eq ""} {
        error "eco scan: clock leaf [$leaf getName] has no driver"
    }
    set tree [[[$driver getInst] findITerm A] getNet]
    set leaves {}
    foreach iterm [$tree getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq [$driver getInst]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves [$output getNet]
            }
        }
    }
    return $leaves
}

# Chain of every scan flop, walked back from each scan output gate through
# the flops' scan inputs and any buffer or inverter on a link
proc eco_scan_chains {block} {
    set chain_of {}
    foreach inst [$block getInsts] {
        if {![regexp {^scan_out_gate_(\d+)$} [$inst getName] -> chain]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        for {set step 0} {$step < 100000} {incr step} {
            set driver [eco_scan_driver $net]
            if {$driver eq ""} {
                break
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set chain_of [$cell getName] $chain
                set net [[$cell findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set net [[$cell findITerm A] getNet]
            } else {
                error "eco scan: chain $chain passes [$cell getName] ($master)"
            }
        }
    }
    return $chain_of
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Each group goes in at the link between two flops of one leaf that lies
# nearest to it, ordered from the link's first flop by nearest neighbour,
# so that the chain gains no link across the block
proc eco_scan_stitch {block names report chains_in chains_out} {
    set groups {}
    set added {}
    set buffers {}
    set chain_of [eco_scan_chains $block]
    foreach name $names {
        set inst [$block findInst $name]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $name
    }

    set used {}
    set out [open $report w]
    puts $out [format "%-40s %5s  %-40s  %s" leaf flops "link into" "first / last"]
    dict for {leaf_name group} $groups {
        set sum_x 0
        set sum_y 0
        foreach name $group {
            lassign [eco_scan_centre [$block findInst $name]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]

        set best ""
        set best_cost 0
        foreach leaf [eco_scan_leaves [$block findNet $leaf_name] $group] {
            foreach iterm [$leaf getITerms] {
                set target [$iterm getInst]
                if {![string match SDFH* [[$target getMaster] getName]] || [lsearch -exact $group [$target getName]] >= 0} {
                    continue
                }
                if {[dict exists $used [$target getName]]} {
                    continue
                }
                set link [[$target findITerm SI] getNet]
                if {$link eq "NULL"} {
                    continue
                }
                set source [eco_scan_source $link]
                if {$source eq "" || [[$source findITerm CLK] getNet] ne $leaf} {
                    continue
                }
                lassign [eco_scan_centre $source] sx sy
                lassign [eco_scan_centre $target] tx ty
                set cost [expr {abs($sx - $centre_x) + abs($sy - $centre_y) + abs($tx - $centre_x) + abs($ty - $centre_y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $source $target $link]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            error "eco scan: no chain link between two flops of a leaf for $leaf_name"
        }
        lassign $best source target link
        dict set used [$target getName] 1

        # Nearest neighbour from the link's first flop
        set order {}
        set left $group
        lassign [eco_scan_centre $source] x y
        while {[llength $left] > 0} {
            set pick ""
            set pick_cost 0
            foreach name $left {
                lassign [eco_scan_centre [$block findInst $name]] nx ny
                set cost [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$pick eq "" || $cost < $pick_cost} {
                    set pick $name
                    set pick_cost $cost
                }
            }
            lappend order $pick
            set left [lsearch -all -inline -not -exact $left $pick]
            lassign [eco_scan_centre [$block findInst $pick]] x y
        }

        # The segment's scan enables take a buffer of their own on the
        # enable net of the link's second flop, whose driver was sized for
        # its own loads only
        set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
            "${::prefix}scan_en_buf_[llength $buffers]"]
        set scan_enable [odb::dbNet_create $block "${::prefix}scan_en_[llength $buffers]"]
        [$enable_buffer findITerm A] connect [[$target findITerm SE] getNet]
        [$enable_buffer findITerm Y] connect $scan_enable
        $enable_buffer setLocation $centre_x $centre_y
        $enable_buffer setPlacementStatus PLACED
        lappend buffers $enable_buffer

        # Link, segment, and the segment's end into the link's second flop
        set previous $link
        [$target findITerm SI] disconnect
        foreach name $order {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_enable
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${name}_QN"]
                [$inst findITerm QN] connect $previous
            }
        }
        [$target findITerm SI] connect $previous

        if {![dict exists $chain_of [$target getName]]} {
            error "eco scan: [$target getName] is on no chain"
        }
        set chain [dict get $chain_of [$target getName]]
        dict incr added $chain [llength $order]
        puts $out [format "%-40s %5d  %-40s  %s / %s  chain %d" $leaf_name [llength $order] \
            "[$source getName] > [$target getName]" [lindex $order 0] [lindex $order end] $chain]
    }
    close $out

    # The release's chain report with the new lengths; the segments sit
    # inside their chains, so the ends stay
    set handle [open $chains_in]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    set out [open $chains_out w]
    puts $out [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        lassign [regexp -all -inline {\S+} $line] chain clock flops first slash last
        if {[dict exists $added $chain]} {
            incr flops [dict get $added $chain]
        }
        puts $out [format "%-6d %-9s %7d  %s / %s" $chain $clock $flops $first $last]
    }
    close $out
    global_connect
    return $buffers
}
