# ----------------------------------------------------------------------
# eco_insert.tcl    Functional ECO: new cones placed on the routed block
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_plan.tcl
source [file dirname [info script]]/eco_halos.tcl
source $::env(ECO_CONES)

# Names of new cells and nets; a later ECO on this database takes its own
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

set db    [ord::get_db]
set block [ord::get_db_block]

set start_insts [$block getInsts]
set start_nets  [$block getNets]
set start_count [llength $start_insts]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fill comes out ahead of the edit and goes back after it, so that new
# cells find the free sites
set fill_count 0
foreach inst $start_insts {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
set start_insts [$block getInsts]
puts "eco insert: $fill_count fill cells taken out"

# ----------------------------------------------------------------------
# Nets of the patched netlist
# ----------------------------------------------------------------------

set net_index  0
set cell_index 0
array set eco_net {}

proc new_net {} {
    set name "${::prefix}net_$::net_index"
    incr ::net_index
    return [odb::dbNet_create $::block $name]
}

# A port's own buffer stays its only load
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set iterm [lindex $loads 0]
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getNet]
                }
            }
        }
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

foreach entry $eco_boundary {
    lassign $entry name kind source pin
    switch $kind {
        port { set eco_net($name) [port_net $source] }
        cell { set eco_net($name) [pin_net $source $pin] }
        new  { set eco_net($name) [new_net] }
        tie {
            set inst [odb::dbInst_create $block [$db findMaster $source] "${prefix}tie_$cell_index"]
            incr cell_index
            set eco_net($name) [new_net]
            [$inst findITerm $pin] connect $eco_net($name)
        }
    }
}

proc eco_net_of {name} {
    if {![info exists ::eco_net($name)]} {
        set ::eco_net($name) [new_net]
    }
    return $::eco_net($name)
}

# ----------------------------------------------------------------------
# Dead cones
# ----------------------------------------------------------------------

# The changed registers let go of their old data nets, and every cell
# left without a load is removed, back to the registers
set dead_nets {}
foreach entry $eco_old_registers {
    lassign $entry name data
    set iterm [[$block findInst $name] findITerm D]
    lappend dead_nets [[$iterm getNet] getName]
    $iterm disconnect
}

set removed {}
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set has_load 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set has_load 1
        }
    }
    if {$has_load} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead_nets [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco insert: [llength $removed] dead cells removed"

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

set new_insts {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {[lsearch -exact -index 0 $eco_new_registers $name] >= 0 || [lsearch -exact $eco_new_registers $name] >= 0} {
        # Stored as the release database stores a register of the netlist:
        # brackets that are not a bus index carry a backslash, so that
        # parasitics written from the database name the same instance
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name "${prefix}cell_$cell_index"
        incr cell_index
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "eco: could not create $inst_name ($master)"
    }
    foreach {pin net} $pins {
        if {$pin eq "CLK"} {
            continue
        }
        [$inst findITerm $pin] connect [eco_net_of $net]
    }
    lappend new_insts $inst
}

# New registers get a leaf buffer of their own, beside the leaf of a
# changed register of their unit and on the same tree net. Hung on that
# leaf instead, they slowed its sinks by up to 19 ps. The new leaf takes
# the sibling leaf's buffer, and its tree net gains one pin.
set clock_leaves {}
array set leaf_spot {}
set leaf_mode [expr {[info exists ::env(ECO_NEW_LEAF)] ? $::env(ECO_NEW_LEAF) : "buffer"}]
foreach {name sibling} $eco_clock_siblings {
    set sibling_leaf [[[$block findInst $sibling] findITerm CLK] getNet]
    set leaf_name [$sibling_leaf getName]

    # A pair of registers can hang on the sibling leaf itself, which then
    # gains two sinks and its tree net nothing
    if {$leaf_mode eq "sibling"} {
        foreach iterm [$sibling_leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_spot($name) [[$iterm getInst] getLocation]
            }
        }
        [[$block findInst $name] findITerm CLK] connect $sibling_leaf
        puts "eco insert: $name hung on $leaf_name"
        continue
    }

    if {![dict exists $clock_leaves $leaf_name]} {
        set driver ""
        foreach iterm [$sibling_leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: no driver on the clock leaf $leaf_name"
        }
        set index [dict size $clock_leaves]
        set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}clkleaf_$index"]
        set leaf [odb::dbNet_create $block "${prefix}clknet_$index"]
        $leaf setSigType CLOCK
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $leaf
            }
        }
        dict set clock_leaves $leaf_name [list $buffer $leaf {}]
        puts "eco insert: clock leaf ${prefix}clkleaf_$index ([[$driver getMaster] getName]) beside $leaf_name"
    }
    lassign [dict get $clock_leaves $leaf_name] buffer leaf sinks
    set register [$block findInst $name]
    foreach iterm [$sibling_leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_spot($name) [[$iterm getInst] getLocation]
        }
    }
    [$register findITerm CLK] connect $leaf
    dict set clock_leaves $leaf_name [list $buffer $leaf [concat $sinks [list $register]]]
}

foreach entry $eco_old_registers {
    lassign $entry name data
    [[$block findInst $name] findITerm D] connect [eco_net_of $data]
}

add_global_connection -net VDD -inst_pattern "$prefix.*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern "$prefix.*" -pin_pattern {^VSS$} -ground
foreach entry $eco_new_registers {
    set pattern [regsub -all {[^A-Za-z0-9_]} [string map {[ \\[ ] \\]} $entry] {\\&}]
    add_global_connection -net VDD -inst_pattern "^$pattern\$" -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern "^$pattern\$" -pin_pattern {^VSS$} -ground
}
global_connect
puts "eco insert: [llength $new_insts] cells added"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, taken
# over a few rounds so that cells inside a cone follow its boundary
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return ""
    }
    return [$inst getLocation]
}

array set spot {}
foreach inst $new_insts {
    set spot([$inst getName]) ""
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set name [$other_inst getName]
                if {[info exists spot($name)]} {
                    if {$spot($name) ne ""} {
                        lassign $spot($name) x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                } else {
                    lassign [$other_inst getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    set sum_x [expr {$sum_x + [$box xMin]}]
                    set sum_y [expr {$sum_y + [$box yMin]}]
                    incr count
                }
            }
        }
        # A new register is drawn halfway to its clock leaf, which keeps the
        # leaf short and its arrival near the sibling leaf's
        if {$count > 0 && [info exists leaf_spot([$inst getName])]} {
            lassign $leaf_spot([$inst getName]) x y
            set sum_x [expr {$sum_x + $count * $x}]
            set sum_y [expr {$sum_y + $count * $y}]
            set count [expr {2 * $count}]
        }
        if {$count > 0} {
            set spot([$inst getName]) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}

# A new clock leaf starts on its sibling's buffer and is legalised beside
# it, so that the tree net gains only a short branch
dict for {leaf_name entry} $clock_leaves {
    lassign $entry buffer leaf sinks
    set sibling_net [$block findNet $leaf_name]
    foreach iterm [$sibling_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $buffer setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
}

foreach inst $new_insts {
    if {[string match ${prefix}clkleaf_* [$inst getName]]} {
        continue
    }
    set point $spot([$inst getName])
    if {$point eq ""} {
        error "eco: no connected pin to place [$inst getName] by"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}tie_* [$inst getName]]} {
        set load [lindex [[[lindex [$inst getITerms] 0] getNet] getITerms] 0]
        $inst setLocation {*}[[$load getInst] getLocation]
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
    }
}

# Plain flops become scan flops in place, the start database's too
set scan_swapped {}
if {[info exists ::env(ECO_SCAN_SYNC)]} {
    source [file dirname [info script]]/eco_scan.tcl
    set new_names {}
    foreach inst $new_insts {
        dict set new_names [$inst getName] 1
    }
    set scan_swapped [eco_scan_swap $block $::env(ECO_SCAN_SYNC) $new_names]
    set new_insts {}
    foreach name [dict keys $new_names] {
        if {[lsearch -exact -index 0 $scan_swapped $name] < 0} {
            lappend new_insts [$block findInst $name]
        }
    }
    foreach entry $scan_swapped {
        lassign $entry name master scan_name
        lappend new_insts [$block findInst $scan_name]
        if {$name ne $scan_name} {
            lappend removed [list $name $master]
        }
    }
    puts "eco insert: [llength $scan_swapped] plain flops swapped for scan flops"
}

# Start cells are locked, so only the new ones move
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
proc lock_start_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]]} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}
proc unlock_start_cells {locked} {
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

set locked [lock_start_cells]
set halos [add_macro_halos $block]
detailed_placement
remove_macro_halos $halos
unlock_start_cells $locked

if {[llength $scan_swapped] > 0} {
    set enable_buffers [eco_scan_stitch $block [lmap entry $scan_swapped {lindex $entry 2}] $reports_dir/eco_scan.rpt \
        $::env(ECO_SCAN_CHAINS) $reports_dir/scan_chains.rpt]
    foreach buffer $enable_buffers {
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
    }
    puts "eco insert: scan flops stitched in [llength $enable_buffers] segments, each with a scan enable buffer"
}

set moved 0.0
foreach inst $new_insts {
    if {![info exists spot([$inst getName])] || $spot([$inst getName]) eq ""} {
        continue
    }
    lassign $spot([$inst getName]) x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {$moved + abs($new_x - $x) + abs($new_y - $y)}]
}
puts [format "eco insert: mean legalisation move %.1f um" [expr {$moved / [llength $new_insts] / 1000.0}]]

# ----------------------------------------------------------------------
# Repair of the new cones
# ----------------------------------------------------------------------

# Start cells keep their sizes, and start nets that reach no new cell
# keep their loads; repair works with new buffers and new cells only
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set touched_nets {}
foreach net [$block getNets] {
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        lappend touched_nets [$net getName]
    } elseif {[$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
puts "eco insert: [llength $touched_nets] nets reach new cells"

# Slew and load on placement wires here; timing waits for routed wires
estimate_parasitics -placement
repair_design

foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        dict set new_names [$inst getName] 1
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set locked [lock_start_cells]
set halos [add_macro_halos $block]
detailed_placement
remove_macro_halos $halos
unlock_start_cells $locked
set fill_masters {}
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# Nets that reach a new cell are routed by the ECO, clock leaves too
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend touched_nets [$net getName]
            break
        }
    }
}
set out [open $results_dir/eco_1_touched_nets.txt w]
puts $out [join [lsort $touched_nets] \n]
close $out

set added [expr {[dict size $new_names]}]
set out [open $reports_dir/eco_insert.rpt w]
puts $out [format "%-24s %8d" cells_added $added]
puts $out [format "%-24s %8d" cells_removed [llength $removed]]
puts $out [format "%-24s %8d" fill_removed $fill_count]
puts $out [format "%-24s %8d" nets_touched [llength $touched_nets]]
puts $out ""
foreach entry $removed {
    puts $out "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name [lsort [dict keys $new_names]] {
    puts $out "added   $name [[[$block findInst $name] getMaster] getName]"
}
close $out
puts "eco insert: $added cells added, [llength $removed] removed"

write_db $results_dir/eco_1_placed.odb
write_def $results_dir/eco_1_placed.def
