# Worst setup path at SS and hold path at FF into and out of the release 1.1
# counters, on a routed database with its view parasitics. A figure for the
# run record; the sign-off's timing check judges every path.
# Usage: BUILD=... ODB=... SPEF=... CORNER=SS|FF openroad -exit scripts/eco_paths.tcl

source flow/common.tcl
set corner $::env(CORNER)
read_db $::env(ODB)
foreach file [library_files $corner] {
    read_liberty $file
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set counters [get_cells -hierarchical {u_packet.u_registers.count_q* u_packet.u_registers.select_count_q*}]
if {[llength $counters] == 0} {
    puts "Error: no counter registers in $::env(ODB)"
    exit 1
}
puts "eco_paths: [llength $counters] counter registers, corner $corner"
set delay [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $delay -to [get_pins -of_objects $counters -filter "direction == input"] -format full -digits 1
report_checks -path_delay $delay -from $counters -format full -digits 1
