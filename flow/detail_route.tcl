# Detailed routing on M1 to M7, with antenna repair rounds

source flow/common.tcl
read_db $build/6_2_global_route.odb
read_slow_corner
set_flow_rc
set reports $build/reports

set route_arguments [list -output_drc $reports/drt_violations.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# A repair round reroutes the changed nets only
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $reports/drt_antennas_$round.txt]} {
        break
    }
    repair_antennas
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/drt_antennas.txt
global_connect

if {![design_is_routed]} {
    puts "Error: unrouted nets remain"
    exit 1
}
write_stage 6_3_detail_route
