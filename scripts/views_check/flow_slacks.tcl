# ----------------------------------------------------------------------
# flow_slacks.tcl    Flow slacks of one mode and corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/slacks.tcl
source [file dirname [info script]]/sram.tcl

set corner $::env(CORNER)

define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The project's constraints after the parasitics, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_slacks $::env(SLACKS_FILE)

# Groups whose worst path rests on an SRAM
set out [open $::env(SLACKS_FILE) a]
foreach group [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained] {
    set flags {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1] 0]
        lappend flags [expr {$path ne "" && [on_sram $path]}]
    }
    puts $out [format "sram %s %s" [string map {" " _} $group] [join $flags]]
}

# Worst paths into the SRAMs and out of them, at any slack
set macros [concat {*}[lmap master $macro_masters {get_cells -filter "ref_name == $master"}]]
set ends [dict create \
    into [list -to   [get_pins -of_objects $macros -filter "direction == input"]] \
    from [list -from [get_pins -of_objects $macros -filter "is_clock"]]]
dict for {label selection} $ends {
    set pair {}
    foreach kind {max min} {
        set worst ""
        foreach path [find_timing_paths {*}$selection -path_delay $kind -group_path_count 1] {
            set slack [expr {[$path slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend pair [slack_ps $worst]
    }
    puts $out "sram_paths $label [join $pair]"
}
close $out
