# Release 1.1 ECO: the spliced DEF as the routed database

source flow/common.tcl
read_physical
read_def $build/7_2_eco_route.def
set block [ord::get_db_block]

# A database read from DEF has no supply rules, which the final stage's fill needs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    puts "Error: [llength $open] nets have no wires: [lrange $open 0 9]"
    exit 1
}
write_stage 6_4_eco
