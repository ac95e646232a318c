# ----------------------------------------------------------------------
# power.tcl    Taps, supply grid to M9 and bump feed points
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Rows are cut one halo away from the macros; each row piece, the short ones
# beside macros included, starts and ends with a tap.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------

# Assumed bumps on a 50 um grid over the block, VSS offset from VDD by half a
# pitch both ways. The first VDD bump sits a quarter pitch into the core.
# M8 and M9 carry no signals, so each net has a 2 um strap (the layers' widest)
# every fifth of the bump pitch, the two nets alternating every tenth; the
# straps of each net pass through its bumps. A bump's current then spreads
# over a mesh on both top layers instead of one strap pair per 50 um, and M7
# carries it at most half a top pitch.
set bump_offset      [expr {$bump_pitch / 4.0}]
set top_width        2.0
set top_pitch        [expr {$bump_pitch / 5.0}]
set top_offset       [expr {fmod($bump_offset, $top_pitch) - $top_width / 2.0}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2.0 - $top_width}] \
    -pitch $top_pitch -offset $top_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2.0 - $top_width}] \
    -pitch $top_pitch -offset $top_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the kit, so their cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole view; the core's M5
# straps pass over them and take vias down
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net has shapes or pins off the grid"
    }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

source [file dirname [info script]]/bump_sites.tcl

set file [open $results_dir/power_sources.toml w]
puts $file [join $feed_lines \n]
close $file
