# Netlist and master list of one database, for the scan shift simulation
# Usage: ODB=... SCAN_OUT=dir openroad -exit -no_init scripts/scan_shift_netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
write_verilog $out/netlist.v

# Masters in use: name, kind, signal pins
set seen {}
set list [open $out/masters.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    puts $list "$name $kind $pins"
}
close $list

# Liberty files of the slow corner, as the flow reads them
source flow/common.tcl
set list [open $out/libraries.txt w]
puts $list [join [library_files SS] \n]
close $list
