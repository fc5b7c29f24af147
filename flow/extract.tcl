# Parasitics of a routed database, and its slack at both corners
#
# Extraction drops the router's patch wires from the database in memory, so it
# runs in a session of its own that writes no database.

source flow/common.tcl
set name $::env(EXTRACT_STAGE)
read_db $build/$name.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$name.spef

read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build/$name.spef
}
set reports $build/reports
sta::redirect_file_begin $reports/${name}_slack.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${name}_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${name}_hold_ff.txt
puts [exec cat $reports/${name}_slack.txt]
