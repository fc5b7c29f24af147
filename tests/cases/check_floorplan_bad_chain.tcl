# A bad chain: the core reset synchronizer's first stage feeds another flop
read_db $::env(STITCHED_ODB)
set block [ord::get_db_block]
set second [$block findInst {u_core_reset_sync.stage2_q$_DFF_P_}]
set second_in [[$second findITerm SI] getNet]
set second_out [[$second findITerm QN] getNet]
foreach it [$second_out getITerms] {
    if {[$it getMTerm] ne "NULL" && [[$it getMTerm] getName] eq "SI"} {
        set after $it
    }
}
[$second findITerm SI] disconnect
[$second findITerm SI] connect $second_out
$after disconnect
$after connect $second_in
write_db $::env(CASE_DIR)/chain_broken.odb
