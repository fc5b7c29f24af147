# Global routing on M2 to M7, then repair with global-route parasitics at both corners

source flow/common.tcl
read_db $build/6_1_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set reports $build/reports

# Routing resources
# The lower layers carry the pin access and the rails' vias, so they keep more
# room back than the upper ones.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/grt_slack_before_repair.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

# Repair with routed-length parasitics
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
# Extraction after routing read port-input hold paths 15 ps worse than this estimate
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
set_flow_dont_use
# Repair buffers on the long register-file nets can land over a macro row, which
# is 28 um high, so legalization may move a cell further than its default reach
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt

# Antennas
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
sta::redirect_file_begin $reports/grt_slack.txt
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
puts [exec cat $reports/grt_slack_before_repair.txt]
puts [exec cat $reports/grt_slack.txt]

write_guides $build/6_2_global_route.guide
write_stage 6_2_global_route
