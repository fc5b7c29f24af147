# Broken copies of a stitched database: one hop cut in chain 3, two flops swapped in chain 10
# Usage: GOOD_ODB=... ORDER=... CASE_DIR=... openroad -exit -no_init tests/cases/scan_shift_bad_input.tcl

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set order [open $::env(ORDER)]
while {[gets $order line] >= 0} {
    # Not lassign: the names keep their escaped brackets
    regexp {^(\d+) (\S+)$} $line -> chain name
    lappend chains($chain) $name
}
close $order

proc flop {chain position} {
    global block chains
    set inst [$block findInst [lindex $chains($chain) $position]]
    if {$inst eq "NULL"} {
        puts "Error: no flop at chain $chain position $position"
        exit 1
    }
    return $inst
}

proc rewire {inst net} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
}

# Cut: the SI pin of chain 3's flop 500 is left open
set cut [flop 3 500]
set old_net [[$cut findITerm SI] getNet]
[$cut findITerm SI] disconnect
write_db $::env(CASE_DIR)/hop_cut.odb
rewire $cut $old_net

# Swap: chain 10 runs 69, 71, 70, 72
set before [flop 10 69]
set first [flop 10 70]
set second [flop 10 71]
set after [flop 10 72]
set before_qn [[$before findITerm QN] getNet]
set first_qn [[$first findITerm QN] getNet]
set second_qn [[$second findITerm QN] getNet]
rewire $second $before_qn
rewire $first $second_qn
rewire $after $first_qn
write_db $::env(CASE_DIR)/flops_swapped.odb
