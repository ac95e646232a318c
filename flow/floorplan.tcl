# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, grid and scan flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match DFFHQNx* $name]} {
        set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
        set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# The netlist's area gives an estimate; the frozen outline is used
set core_area  [expr {($cell_area * $cell_growth + $scan_area + $macro_area) / $target_util}]
set sites      [expr {2 * round(sqrt($core_area * $aspect) / $site_width / 2)}]
set rows       [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set estimate_w [expr {$sites * $site_width}]
set estimate_h [expr {$rows * $row_height}]
set core_w     $core_width
set core_h     $core_height
puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.3f x %.3f um (estimate %.2f x %.2f)" \
    $cell_area $scan_area $macro_area $core_w $core_h $estimate_w $estimate_h]

set core_x0 $core_margin
set core_y0 $core_margin
set die_w   [expr {$core_w + 2 * $core_margin}]
set die_h   [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Macro pins sit on the west edge of the LEF view, so R0 faces its pins west
# and MY faces them east. Channel A takes the west half, and its mirror image
# in the east half is channel B.

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro query $pattern found [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {pattern} {
    set inst [find_macro $pattern]
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Places the channel A macro at x, y from the core origin and its channel B
# twin mirrored about the vertical centre line
proc place_pair {pattern x y orient} {
    global core_x0 core_y0 core_w
    lassign [macro_size [string map {@ a} $pattern]] width height
    set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set xa [format %.3f [expr {$core_x0 + $x}]]
    set xb [format %.3f [expr {$core_x0 + $core_w - $x - $width}]]
    set ya [format %.3f [expr {$core_y0 + $y}]]
    place_macro -macro_name [[find_macro [string map {@ a} $pattern]] getName] -location [list $xa $ya] -orientation $orient -exact
    place_macro -macro_name [[find_macro [string map {@ b} $pattern]] getName] -location [list $xb $ya] -orientation $mirror -exact
}

lassign [macro_size u_rob_a*u_ram_st*] wide_w wide_h
lassign [macro_size u_q_a_st_rd*] queue_w queue_h
lassign [macro_size u_q_a_cr_rd*] small_w small_h

# South: reorder buffers on the outer edge, write buffers facing each other
# over the write lanes. The room left in the half goes to the two channels
# in proportion to the pin edges that face into each (one and two).
set half       [expr {$core_w / 2.0}]
set free_width [expr {$half - 3 * $wide_w - $centre_gap_min / 2.0 - 2 * $macro_halo}]
set rob_chan   [expr {$free_width / 3.0}]
set wbuf_chan  [expr {$free_width * 2.0 / 3.0}]
if {$rob_chan < $pin_channel_min || $wbuf_chan < $wide_channel_min} {
    error [format "outline too narrow for the macro plan: channels %.1f and %.1f um" $rob_chan $wbuf_chan]
}
set wbuf_even_x [snap_up [expr {$wide_w + $rob_chan}] $site_width]
set wbuf_odd_x  [snap_up [expr {$wbuf_even_x + $wide_w + $wbuf_chan}] $site_width]
set south_y     [snap_up $south_band $row_height]
set stack_y     [snap_up [expr {$south_y + $wide_h + $stack_gap}] $row_height]

place_pair u_rob_@.u_ram_st* 0.0 $south_y MY
place_pair u_rob_@.u_ram_cr* 0.0 $stack_y MY
place_pair u_wbuf_@.u_ram_even* $wbuf_even_x $south_y MY
place_pair u_wbuf_@.u_ram_odd*  $wbuf_odd_x  $south_y R0

# North: queues and template in columns west of the fabric pin span, every
# column facing the centre
set span_left  [expr {$half * (1.0 - $fabric_span)}]
set column1_x  [snap_down [expr {$span_left - $queue_w}] $site_width]
set column2_x  [snap_down [expr {$column1_x - $pin_channel_min - $queue_w}] $site_width]
set column3_x  [snap_down [expr {$column2_x - $pin_channel_min - $small_w}] $site_width]
set top_queue  [expr {$core_h - $queue_h}]
set top_small  [expr {$core_h - $small_h}]

place_pair u_q_@_st_rd* $column1_x $top_queue MY
set stack_small [snap_down [expr {$top_queue - $small_h - $stack_gap}] $row_height]

place_pair u_q_@_cr_rd* $column1_x $stack_small MY
place_pair u_q_@_st_wr* $column2_x $top_queue MY
place_pair u_q_@_cr_wr* $column2_x $stack_small MY
place_pair u_seq_@.*    $column3_x $top_small MY

# Stacked macros stand one gap apart; any other pair must stand clear
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach first $macros {
    set box [$first getBBox]
    foreach second $macros {
        if {$first eq $second} continue
        set other [$second getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------

# Soft blockages keep global placement out of the channels between a pin edge
# and the back of the next macro; repair may still put hold buffers there.
proc soft_channel {x0 y0 x1 y1} {
    global core_x0 core_y0 core_w
    create_blockage -soft -region [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
    create_blockage -soft -region [list [expr {$core_x0 + $core_w - $x1}] [expr {$core_y0 + $y0}] [expr {$core_x0 + $core_w - $x0}] [expr {$core_y0 + $y1}]]
}

soft_channel $wide_w $south_y $wbuf_even_x [expr {$south_y + $wide_h}]
soft_channel [expr {$column2_x + $queue_w}] [expr {$top_queue - $small_h}] $column1_x $core_h
soft_channel [expr {$column3_x + $small_w}] $top_small $column2_x $core_h

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# South edge, outer end to centre: read lanes, write lanes, command lane
set south_groups {
    rd0 {rx_@_rd0_dq* rx_@_rd0_dbi*}
    rd1 {rx_@_rd1_dq* rx_@_rd1_dbi* rx_@_rd_valid}
    wd0 {tx_@_wd0_* tx_clk_@_wd0}
    wd1 {tx_@_wd1_* tx_clk_@_wd1}
    ca  {tx_@_ca* tx_clk_@_ca}
}
set pin_count 0
foreach {group patterns} $south_groups {
    set names($group) [ports {*}[string map {@ a} $patterns]]
    incr pin_count [llength $names($group)]
}
set lane_start  [expr {$core_x0 + 2.0}]
set lane_end    [expr {$core_x0 + $half - $centre_gap_min / 2.0}]
set pin_pitch   [expr {($lane_end - $lane_start) / ($pin_count + 1)}]
set start       $lane_start
foreach {group patterns} $south_groups {
    set end [expr {$start + [llength $names($group)] * $pin_pitch}]
    set_io_pin_constraint -region bottom:[format %.3f $start]-[format %.3f $end] -pin_names [ports {*}[string map {@ a} $patterns]]
    set mirror_start [expr {2 * $core_x0 + $core_w - $end}]
    set mirror_end   [expr {2 * $core_x0 + $core_w - $start}]
    set_io_pin_constraint -region bottom:[format %.3f $mirror_start]-[format %.3f $mirror_end] -pin_names [ports {*}[string map {@ b} $patterns]]
    if {$group eq "rd0"} {
        set rx_clock_x [expr {$end + $pin_pitch / 2.0}]
        set start [expr {$end + $pin_pitch}]
    } else {
        set start $end
    }
}

# Clock pins on the die edge, snapped to the vertical pin layer's tracks
set pin_track [expr {[[[ord::get_db_tech] findLayer $pin_layer_ver] getPitch] / double($dbu)}]
proc south_pin {name x} {
    global pin_track pin_layer_ver
    set x [expr {0.012 + round(($x - 0.012) / $pin_track) * $pin_track}]
    place_pin -pin_name $name -layer $pin_layer_ver -location [list $x 0.0] -force_to_die_boundary
}
south_pin core_clk [expr {$core_x0 + $half}]
south_pin rx_clk_a $rx_clock_x
south_pin rx_clk_b [expr {2 * $core_x0 + $core_w - $rx_clock_x}]

# North: fabric ports over the centre span, between the queue columns
set fabric [ports st_req_* cr_req_* wd_* rr_*]
set span_right [expr {$core_x0 + $core_w - $span_left}]
set_io_pin_constraint -region top:[format %.3f [expr {$core_x0 + $span_left}]]-[format %.3f $span_right] -pin_names $fabric

# West: AXI, resets and scan above the reorder column
set west [ports axi_* core_rst_n rx_rst_*_n scan_*]
set west_low [expr {$core_y0 + $south_band + 2 * $wide_h + 2.0}]
set_io_pin_constraint -region left:[format %.3f $west_low]-[format %.3f [expr {$core_y0 + $core_h - 2.0}]] -pin_names $west

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2.0

# ----------------------------------------------------------------------
# Grid and scan flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/power.tcl
source [file dirname [info script]]/scan_swap.tcl

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

set file [open $results_dir/floorplan.tcl w]
puts $file [format "set core_box {%.3f %.3f %.3f %.3f}" $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]
puts $file [format "set core_cell_area %.1f" $cell_area]
puts $file [format "set core_scan_area %.1f" $scan_area]
puts $file [format "set core_macro_area %.1f" $macro_area]
close $file

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
