# ----------------------------------------------------------------------
# sram.tcl    Paths that start or end at an SRAM macro
# ----------------------------------------------------------------------

# Such a path rests on the macros' typical-only views
proc on_sram {path} {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        if {[get_property $cell ref_name] in $::macro_masters} {
            return 1
        }
    }
    return 0
}
