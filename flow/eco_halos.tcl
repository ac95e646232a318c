# ----------------------------------------------------------------------
# eco_halos.tcl    Macro keep-outs during ECO legalisation
# ----------------------------------------------------------------------

# The release placement kept every cell out of a ring of macro_halo round
# each macro. ECO cells are legalised after the halos are gone, so hard
# placement blockages stand in for them while the new cells are placed.
proc add_macro_halos {block} {
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # New cells stay out of the lane band, so that only the last link of
    # a cone reaches a register in it
    if {[info exists ::env(ECO_KEEP_OUT_BAND)]} {
        set core [$block getCoreArea]
        set height [expr {round($::env(ECO_KEEP_OUT_BAND) * [$block getDbUnitsPerMicron])}]
        lappend blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
    }
    return $blockages
}

proc remove_macro_halos {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}
