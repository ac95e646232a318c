# ----------------------------------------------------------------------
# place.tcl    Global placement, scan stitch, repair, legal placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# The platform's clock wire value is far above M5's, where the tree runs
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Chains follow the placement just made; the new output gates are placed by
# their last flop and legalized below
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every input that switches meets a buffer first. The scan ports are held
# by case analysis in the functional constraints, which the port command
# skips, so they get theirs one by one beside the pin.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# The port command skips an input that timing-driven placement has already
# buffered, where the port still meets each of those buffers. Every input
# that meets buffers alone now is listed, to keep exactly one buffer after
# repair below.
set buffered_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] > 0 && [llength [lsearch -all -inline -regexp -not $masters {^(BUF|HB|INV)}]] == 0} {
        lappend buffered_inputs [$bterm getName]
    }
}

set port_index 0
foreach port [get_ports {scan_mode scan_en scan_clk scan_in[*]}] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box   [$bterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -location [list $x $y] -buffer_name scan_port_buf_$port_index -net_name scan_port_net_$port_index
    incr port_index
}

# Hold repair would otherwise trade these for delay cells too weak to drive
# the enable trees
set_dont_touch [get_cells scan_port_buf_*]

# Outputs driven straight from a register or gate get a buffer too. Lane
# pins are left to the lane leaves, which rebuild each bit with one inverter.
set port_index 0
set port_loads 0
foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    if {[string match tx_* $name]} {
        continue
    }
    set driver NULL
    foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -location [list $x $y] -buffer_name out_port_buf_$port_index -net_name out_port_net_$port_index

    # Gates that read the port inside the block go ahead of the buffer.
    # Behind it they would see the port's load, which a timing model takes
    # at its largest, and their slew would slow the input checks.
    set port_net [[[ord::get_db_block] findBTerm $name] getNet]
    set buffer   NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match out_port_buf_* [$buffer getName]]} {
        error "no port buffer on $name"
    }
    set drive_net [[$buffer findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $drive_net
            incr port_loads
        }
    }
    incr port_index
}
puts "port buffers: $port_index outputs, $port_loads internal loads moved ahead of them"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement

# scan_en and scan_mode are held by case analysis in the functional
# constraints, so their nets are buffered only when asked for
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Each of those inputs keeps one buffer: repair can remove it where the
# port's loads are few, and leave reset or data pins on the port net. The
# buffers are then held, so that no later repair removes them; their loads
# may still be buffered.
set restored 0
set held {}
foreach name $buffered_inputs {
    set bterm  [[ord::get_db_block] findBTerm $name]
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isInputSignal]
        && [regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend held [[[lindex $iterms 0] getInst] getName]
        continue
    }
    set box [$bterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
        -location [list $x $y] -buffer_name in_port_buf_$restored -net_name in_port_net_$restored
    lappend held [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]
    puts "port buffers: buffer of $name put back"
    incr restored
}
set_dont_touch [get_cells $held]
if {[llength [get_cells $held]] != [llength $buffered_inputs]} {
    error "port buffers: [llength [get_cells $held]] of [llength $buffered_inputs] held"
}
puts "port buffers: [llength $buffered_inputs] inputs, $restored buffers put back, [llength $held] held"

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $results_dir/3_place.odb
write_def $results_dir/3_place.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

array set flavour {L 0 R 0 SL 0}
set cell_count 0
set cell_area 0.0
set used_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr flavour($vt)
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports_dir/3_place_summary.rpt w]
puts $summary [format "%-13s %10d" cells $cell_count]
puts $summary [format "%-13s %10.1f um2" cell_area $cell_area]
puts $summary [format "%-13s %10.1f %%" utilization [expr {100 * $used_area / $core_area}]]
foreach vt {L R SL} {
    puts $summary [format "%-13s %10d  %5.1f %%" ${vt}VT_cells $flavour($vt) [expr {100.0 * $flavour($vt) / $cell_count}]]
}
foreach {corner kind} {slow max slow min fast min} {
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    puts $summary [format "%-6s %-6s worst %9.1f ps  tns %11.1f ps" $corner $label \
        [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
}
close $summary

report_checks -corner slow -path_delay max -group_path_count 20 -format end > $reports_dir/3_place_setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 20 > $reports_dir/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $reports_dir/3_place_hold.rpt
report_design_area > $reports_dir/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_drv.rpt
