# Hand-off views of the routed block at one corner: SPEF and Liberty, and at the
# slow corner also the LEF abstract, the netlist and the SDC
#
# One corner to a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the next level.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
foreach file [library_files $corner] {
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The port drivers of the SDC would be counted into every arc of the timing model
set_input_transition 0 [all_inputs]

# The platform's extraction rules have one model, used at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/achillea_lin_$corner.spef
read_spef $views/achillea_lin_$corner.spef
write_timing_model -library_name achillea_lin_$corner $views/achillea_lin_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/achillea_lin.lef
    write_verilog $views/achillea_lin.v
    write_sdc $views/achillea_lin_func.sdc
}
