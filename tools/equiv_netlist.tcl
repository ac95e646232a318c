# ----------------------------------------------------------------------
# equiv_netlist.tcl    Netlist of a layout database for eqcheck
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(EQUIV_DB)

# Taps, fillers and decaps carry no logic
set bare_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend bare_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $bare_masters $::env(EQUIV_NETLIST)

# Liberty of the check: the synthesis corner and the macros
set file [open $::env(EQUIV_LIBERTY) w]
puts $file [join [concat $slow_libs $macro_libs] \n]
close $file
