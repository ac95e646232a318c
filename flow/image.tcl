# ----------------------------------------------------------------------
# image.tcl    Picture of a saved layout stage
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros only; the supply grid would hide them
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
