# Bad clock report case: one core_clk flop and one Gray pointer bit behind chains of delay cells

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Instance by the start of its name; the database keeps the brackets escaped
proc find_inst {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no instance named $prefix*"
}

# Put count delay cells between the net on iterm and iterm itself, placed on its instance
proc delay_chain {iterm count prefix} {
    global block delay_cell
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $delay_cell ${prefix}_$index]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$cell findITerm Y] connect $net
    }
    $iterm connect $net
}

set flop [find_inst {u_rx0.u_monitor.rd_ptr_q[0]}]
delay_chain [$flop findITerm CLK] 6 clock_delay
puts "clock pin of [$flop getName] behind 6 delay cells"

set stage [find_inst {u_rx0.u_gray_sync.stage1_q[1]}]
delay_chain [$stage findITerm D] 8 gray_delay
puts "D of [$stage getName] behind 8 delay cells"

write_db $::env(BAD_ODB)
