# Release 1.1 ECO: routing of the changed nets in the ECO's own database
#
# eco/eco_repair.tcl removed the wires of every net whose pins changed; every
# other net keeps its 1.0 wires. The global router routes only the nets
# without wires and counts the others' wires as used. The detailed router
# reads the wires as initial routing: its first three passes route only the
# nets without wires, and its later passes rip up and reroute only the nets
# in a violation's region, a 1.0 net beside a changed pin among them. The
# nets whose wires differ from 1.0's at the end are the ECO's rerouted nets
# (the frozen check counts them).

source flow/common.tcl
read_db $build/7_1_eco_repaired.odb
read_slow_corner
set_flow_rc
set reports $build/reports

set block [ord::get_db_block]

# Nets whose wires are removed too: at one of their pins the detailed router
# found no access point (DRT-1231) and stopped. eco/route_nets.txt lists the
# nets that earlier tries named; a pin that this run's earlier tries name
# (reports/eco_access_pins.txt, written by make from the log) adds its net.
set released {}
if {[file exists eco/route_nets.txt]} {
    set handle [open eco/route_nets.txt]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend released $line
        }
    }
    close $handle
}
if {[file exists $reports/eco_access_pins.txt]} {
    set handle [open $reports/eco_access_pins.txt]
    while {[gets $handle line] >= 0} {
        set cut [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            puts "Error: no instance for pin $line"
            exit 1
        }
        set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "Error: no net at pin $line"
            exit 1
        }
        lappend released [[$iterm getNet] getName]
    }
    close $handle
}
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "Error: no net $name"
        exit 1
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of $name removed (no access point at one of its pins in a try)"
    }
}

# The flow's layer adjustments, as in 1.0's global route
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt -verbose

# As 1.0's detailed route, antenna repair rounds included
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
# The router's last count of violations must be zero
if {[file exists $reports/eco_drt_violations.rpt]} {
    set handle [open $reports/eco_drt_violations.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$violations} {
        puts "Error: the detailed route left $violations violations"
        exit 1
    }
}
write_stage 6_4_eco
