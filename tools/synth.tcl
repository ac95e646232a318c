# ----------------------------------------------------------------------
# synth.tcl    Synthesis of dmc with gatesyn
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set out_dir          $::env(SYNTH_DIR)
set netlist          $out_dir/$design_top.v
file mkdir $out_dir

set_thread_count $synth_threads

# Libraries: SS corner, macros last
read_liberty -dont_use $synth_dont_use {*}$slow_libs {*}$macro_libs

# Registers stay by name, with the stored polarity of the source, so that
# sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bits of unpacked arrays are named as sign-off's RTL reader names them: by
# first index and bit position, counted from the last element (an ascending
# array [16] puts element 15 at bit 0). With the default naming by element,
# u_ingress.id_channel[0][0] was bucket 0 in the netlist and bucket 15 in the
# reader, u_ingress.id_count[k][b][i] had no partner, and the registers that
# read them were reported as differing (runs/rtl_names.rst)
read_rtl -arrays bits -top $design_top {*}$::env(RTL_FILES)
link_design

# Kit cells and synchronizers stay as written. Hierarchical cells carry no
# module name here, so synchronizer instances are found by the instance
# names that the sources give them, and held to their two stage registers.
set kit_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
set_dont_touch $kit_cells

set sync_names {}
foreach source $::env(RTL_FILES) {
    set file [open $source]
    set text [read $file]
    close $file
    set pattern [format {\m(%s)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*[(\[]} [join $sync_modules |]]
    foreach {match module name} [regexp -all -inline $pattern $text] {
        lappend sync_names $name
    }
}
set sync_insts {}
foreach name [lsort -unique $sync_names] {
    foreach inst [get_cells -quiet -hierarchical [list *$name *$name\\\[*]] {
        set path [get_full_name $inst]
        regsub {\[[0-9]+\]$} [lindex [split $path .] end] {} local
        if {$local ne $name || ![get_property $inst is_hierarchical] || $path in $sync_insts} {
            continue
        }
        # The last stage takes the name of the port that it drives
        set stages [get_cells -quiet -hierarchical -filter {ref_name == register} \
                        [string map {[ \\[ ] \\]} $path].*]
        if {[llength $stages] == 2} {
            lappend sync_insts $path
            set_dont_touch [list $inst]
        }
    }
}
puts "synthesis: [llength $sync_insts] synchronizer instances kept"

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The stages guide the equivalence check and leave the netlist unchanged
synthesize -effort medium -stages $out_dir/stages
write_netlist $netlist
write_register_record $out_dir/registers.tsv

# The layout's scan steps keep these out of the chains
set file [open $out_dir/sync_instances.txt w]
puts $file [join [lsort $sync_insts] \n]
close $file

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 > $out_dir/checks.rpt

set total 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
set macro_area 0.0
set flops 0
set other_vt_flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells */$master]
    set cell_area [get_property $lib_cell area]
    if {$master in $macro_masters} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr total
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr by_vt($vt)
    }
    if {[string match DFF* $master]} {
        incr flops
        if {![string match *_75t_L $master]} { incr other_vt_flops }
    }
}

set slvt_share [expr {double($by_vt(SL)) / $total}]
set file [open $out_dir/summary.rpt w]
puts $file [format "%-22s %10d" cells $total]
puts $file [format "%-22s %10.1f" cell_area_um2 $area]
puts $file [format "%-22s %10.1f" macro_area_um2 $macro_area]
puts $file [format "%-22s %10d" flops $flops]
puts $file [format "%-22s %10d" flops_not_lvt $other_vt_flops]
puts $file [format "%-22s %10d" lvt_cells $by_vt(L)]
puts $file [format "%-22s %10d" rvt_cells $by_vt(R)]
puts $file [format "%-22s %10d" slvt_cells $by_vt(SL)]
puts $file [format "%-22s %10.3f" slvt_share $slvt_share]
close $file
puts [format "synthesis: %d cells, %.1f um2 of cells, SLVT share %.1f%%" $total $area [expr {100 * $slvt_share}]]

if {$slvt_share > $slvt_share_limit} {
    puts "ERROR: SLVT share [format %.3f $slvt_share] is over $slvt_share_limit"
    exit 1
}
