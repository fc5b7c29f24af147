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

# The crossing clocking names its Gray-bit buffers and inverters like their
# nets. Verilog readers refuse an instance and a wire of one name, so such
# instances take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[$block findInst ${name}_cell] ne "NULL" || ![$inst rename ${name}_cell]} {
        puts "Error: $name could not be renamed"
        exit 1
    }
    incr renamed
}
puts "final: $renamed instances renamed away from their nets' names"

write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
