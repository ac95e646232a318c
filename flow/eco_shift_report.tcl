# ----------------------------------------------------------------------
# eco_shift_report.tcl    Shift-mode hold on the new scan links
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Scan inputs of the ECO's scan flops and of each segment's next flop
set block [ord::get_db_block]
set pins {}
set handle [open $::env(ECO_INSERT_REPORT)]
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "added" && [string match SDFH* [lindex $fields 2]]} {
        lappend pins [lindex $fields 1]
    }
}
close $handle
set handle [open $::env(ECO_SCAN_REPORT)]
foreach line [split [read $handle] \n] {
    if {[regexp { > (\S+)} $line -> target]} {
        lappend pins $target
    }
}
close $handle

set out [open $::env(ECO_SHIFT_OUT) w]
puts $out [format "%-56s %10s %10s" "scan input" "hold ps" "setup ps"]
set worst ""
foreach name $pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco shift report: no instance $name"
    }
    set pin [sta::find_pin "$name/SI"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts $out [format "%-56s %10.1f %10.1f" "$name/SI" $hold $setup]
    if {$worst eq "" || $hold < $worst} {
        set worst $hold
    }
}
close $out
puts [format "eco shift: %d new links, worst hold slack %.1f ps" [llength $pins] $worst]
if {$worst < 0} {
    exit 1
}
