# Fill, supplies and the final database of the routed block

source flow/common.tcl
read_db $build/6_4_eco.odb
read_slow_corner
set reports $build/reports

# Each threshold flavour has its own implant, so each gets fillers of its own flavour
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

sta::redirect_file_begin $reports/final_area.txt
report_design_area
sta::redirect_file_end

write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
