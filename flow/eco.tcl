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

proc extracted {name} {
    global build platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $build/$name.spef
    }
}

proc slack_report {file} {
    sta::redirect_file_begin $file
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    sta::redirect_file_end
    puts [exec cat $file]
}

extracted 6_4_eco_before
slack_report $reports/eco_slack_before.txt

# Placement of every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_flow_dont_use
detailed_placement -max_displacement {1000 200}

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

detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 64 -verbose 1
global_connect
if {![design_is_routed]} {
    puts "Error: unrouted nets remain"
    exit 1
}

extracted 6_4_eco_after
slack_report $reports/eco_slack_after.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_hold_ff.txt

write_stage 6_4_eco
