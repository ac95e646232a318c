# ----------------------------------------------------------------------
# scan_swap.tcl    Plain flops to scan flops of the same drive
# ----------------------------------------------------------------------

# Synchronizer instances as written by synthesis; their flops keep no scan
set sync_file [file join [file dirname $::env(NETLIST)] sync_instances.txt]
set sync_prefixes {}
set file [open $sync_file]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        lappend sync_prefixes "[string trim $line]."
    }
}
close $file

proc in_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Every scan enable pin hangs on the scan_en port; repair buffers the net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# Only DFFHQN flops have a scan twin (SDFH, QN only, so chains invert); flops
# with an asynchronous reset are left as they are. The twin has more pins, so
# it is made anew under the same name and takes over the nets.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFFHQNx* $name]} {
        continue
    }
    if {[in_synchronizer [$inst getName]]} {
        incr skipped
        continue
    }
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
    set inst_name [$inst getName]
    $inst rename "$inst_name.plain"
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped, $skipped synchronizer flops kept"
