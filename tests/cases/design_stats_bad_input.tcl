# Bad databases for the design statistics: every cell with an SLVT twin swapped
# to it, and a block without cells

read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_DIR)/slvt_swapped.odb

foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}
write_db $::env(CASE_DIR)/no_cells.odb
