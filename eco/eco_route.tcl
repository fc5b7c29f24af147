# Release 1.1 ECO, detailed routing of the nets that the ECO changed. The
# other nets keep their 1.0 wires, which the router reads as they are.

source flow/common.tcl
read_db $build/7_1_eco_grt.odb
read_slow_corner
set_flow_rc
set reports $build/reports

set route_arguments [list -output_drc $reports/eco_drt_violations.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $reports/eco_drt_antennas_$round.txt]} {
        break
    }
    repair_antennas
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/eco_drt_antennas.txt
global_connect

if {![design_is_routed]} {
    puts "Error: unrouted nets remain"
    exit 1
}
write_stage 6_4_eco
