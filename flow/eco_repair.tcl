# ----------------------------------------------------------------------
# eco_repair.tcl    Timing repair of the ECO cones on routed wires
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_plan.tcl
source [file dirname [info script]]/eco_halos.tcl

if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}

set block [ord::get_db_block]

# A further round on the routed result writes under a stage name of its own
set stage [expr {[info exists ::env(ECO_REPAIR_STAGE)] ? $::env(ECO_REPAIR_STAGE) : "eco_3"}]
set repair_report [expr {$stage eq "eco_3" ? "eco_repair.rpt" : "${stage}_repair.rpt"}]

# Cells the ECO has added so far
set new_names {}
set handle [open $::env(ECO_INSERT_REPORT)]
foreach line [split [read $handle] \n] {
    # Fields as written: a name's backslashes are its own, not list quoting
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "added"} {
        dict set new_names [lindex $fields 1] 1
    }
}
close $handle

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Fill comes out first, so that buffers and larger cells find room
set fill_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}

# As in the first round, start cells keep their sizes and places, and
# start nets that reach no new cell keep their loads. The lane windows
# stay as released.
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] || [string match eco_clkleaf_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
set_false_path -to [get_ports tx_*]


array set start_master {}
array set start_place {}
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    set start_master($name) [[$inst getMaster] getName]
    set start_place($name) [$inst getLocation]
}

# The repair's own legalisation has moved start cells next to a new buffer
# by a site. With ECO_LOCK_REPAIR the start cells are locked through it.
set lock_repair [expr {[info exists ::env(ECO_LOCK_REPAIR)] && $::env(ECO_LOCK_REPAIR)}]
set start_spots {}
set repair_locked {}
if {$lock_repair} {
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            dict set start_spots [$inst getName] [$inst getLocation]
            lappend repair_locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
}

# Slew and load of the touched nets on their extracted wires, since those
# of placement can leave a select net of the new multiplexers over the limit
if {$lock_repair} {
    repair_design -slew_margin 10 -cap_margin 10
}

set repair_options {-skip_cell_moves -skip_placing_again}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin 3.0 {*}$repair_options

foreach entry $repair_locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

set resized 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_master($name)]} {
        if {[[$inst getMaster] getName] ne $start_master($name)} {
            incr resized
            dict set changed $name 1
        }
    } elseif {![$inst isDoNotTouch]} {
        dict set new_names $name 1
        dict set changed $name 1
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Placement and fill
# ----------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
set halos [add_macro_halos $block]
detailed_placement
remove_macro_halos $halos
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
foreach name [array names start_place] {
    if {[[$block findInst $name] getLocation] ne $start_place($name)} {
        dict set changed $name 1
    }
}

if {$lock_repair} {
    set start_moved 0
    dict for {name spot} $start_spots {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $spot} {
            puts "eco repair: start cell $name moved from $spot to [$inst getLocation]"
            incr start_moved
        }
    }
    if {$start_moved > 0} {
        error "eco repair: $start_moved start cells moved"
    }
    puts "eco repair: no start cell moved"
}

# The floorplan check reads the placement without fill, as after placement
write_def $::env(RESULTS_DIR)/${stage}_placed.def

set fill_masters {}
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters

# ----------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------

# Nets on a cell that this round added, resized or moved lose their
# wires, so that its pins are reached again, and are routed with the
# others of the ECO. Nets of the first round that kept their cells keep
# their wires, the tree net of a new clock leaf among them.
set touched_nets {}
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set touched 0
    set moved 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $new_names $name]} {
            set touched 1
        }
        if {[dict exists $changed $name]} {
            set moved 1
        }
    }
    if {$touched} {
        lappend touched_nets [$net getName]
    }
    if {$moved && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
set out [open $::env(RESULTS_DIR)/${stage}_touched_nets.txt w]
puts $out [join [lsort $touched_nets] \n]
close $out

set out [open $reports_dir/$repair_report w]
puts $out [format "%-24s %8d" cells_new [dict size $new_names]]
puts $out [format "%-24s %8d" new_cells_resized $resized]
puts $out [format "%-24s %8d" nets_touched [llength $touched_nets]]
puts $out [format "%-24s %8d" nets_cleared $cleared]
puts $out ""
foreach name [lsort [dict keys $new_names]] {
    puts $out "added   $name [[[$block findInst $name] getMaster] getName]"
}
close $out
puts "eco repair: [dict size $new_names] new cells, [dict size $changed] added, resized or moved, $cleared nets cleared"

write_db  $::env(RESULTS_DIR)/${stage}_repaired.odb
write_def $::env(RESULTS_DIR)/${stage}_repaired.def
