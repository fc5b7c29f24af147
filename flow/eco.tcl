# Timing ECO on the routed block: repair with extracted parasitics at both
# corners, then reroute only the nets whose pins changed

source flow/common.tcl
read_db $build/6_3_detail_route.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set reports $build/reports
set block [ord::get_db_block]

# Parasitics from the routed database, extracted in a session of their own
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_3_detail_route.spef
}
sta::redirect_file_begin $reports/eco_slack_before.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
puts [exec cat $reports/eco_slack_before.txt]

# Placement of every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_flow_dont_use

# Only new and resized cells move in legalization, each a site clear of its
# neighbours, so that routed cells keep their pin access
set held {}
set placed_new {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell]} {
            lappend placed_new $cell
        }
    }
}
if {[llength $placed_new]} {
    set_placement_padding -instances $placed_new -left 1 -right 1
}
detailed_placement -max_displacement {1000 200}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# New, resized or moved cells lose the wires of their nets
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells changed, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# With nothing changed the routing stands as it is
if {$changed > 0} {
    detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 64 -verbose 1
}
global_connect
if {![design_is_routed]} {
    puts "Error: unrouted nets remain"
    exit 1
}

write_stage 6_4_eco
