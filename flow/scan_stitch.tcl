# Scan chains stitched by location, then a buffer at every port
#
# Twelve chains: eight in core_clk and one in each lane domain, so no chain
# crosses a domain and none needs a lockup latch. A synchronizer's first stage is
# always followed in its chain by its own second stage, so no chain ends on it
# and its output reaches no other register.
#
# Core chains: the core_clk flops are cut by height into eight bands of equal
# count; each band runs east along its lower half and back west along its upper
# half, so both ends of every chain lie at the west edge, at their ports. Lane
# chains run the same way inside their own domain.

source flow/common.tcl
source flow/clock_trace.tcl
read_db $build/5_place.odb
read_slow_corner
read_sdc constraints/flow.sdc
set_flow_rc
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set domains {core_clk 0 lane0_clk 8 lane1_clk 9 lane2_clk 10 lane3_clk 11}
foreach {clock first} $domains {
    set flops($clock) {}
}
set stray {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists flops($root)]} {
        lappend stray "[$inst getName] ($root)"
        continue
    }
    lappend flops($root) $inst
}
if {[llength $stray]} {
    puts "Error: scan flops outside the five clocks: [lrange $stray 0 9]"
    exit 1
}

# A synchronizer's second stage travels with its first stage
proc second_stage {block inst} {
    set name [$inst getName]
    if {![string match *stage1_q* $name]} {
        return ""
    }
    set partner [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$partner eq "NULL"} {
        puts "Error: no second stage for $name"
        exit 1
    }
    return $partner
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units: a flop, or a first stage with its second stage
proc units_of {block insts} {
    set seconds {}
    foreach inst $insts {
        set partner [second_stage $block $inst]
        if {$partner ne ""} {
            lappend seconds [$partner getName]
        }
    }
    set units {}
    foreach inst $insts {
        if {[$inst getName] in $seconds} {
            continue
        }
        set partner [second_stage $block $inst]
        lassign [centre $inst] x y
        set members [list $inst]
        if {$partner ne ""} {
            lappend members $partner
        }
        lappend units [list $x $y $members]
    }
    return $units
}

# Serpentine: east along the lower half of the band, west along the upper half
proc serpentine {units} {
    set by_y [lsort -integer -index 1 $units]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
    set order {}
    foreach unit [concat $lower $upper] {
        foreach inst [lindex $unit 2] {
            lappend order $inst
        }
    }
    return $order
}

set chains {}
foreach {clock first} $domains {
    set units [units_of $block $flops($clock)]
    if {$clock eq "core_clk"} {
        set by_y [lsort -integer -index 1 $units]
        set count [llength $by_y]
        for {set band 0} {$band < 8} {incr band} {
            set lo [expr {$band * $count / 8}]
            set hi [expr {($band + 1) * $count / 8 - 1}]
            lappend chains $band $clock [serpentine [lrange $by_y $lo $hi]]
        }
    } else {
        lappend chains $first $clock [serpentine $units]
    }
}

# Stitch: port -> SI of the first flop, QN -> SI of the next, last QN -> port.
# buffer_ports below puts a buffer at each end.
foreach net [$block getNets] {
    if {[string match scan_tie_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set order_file [open $build/reports/scan_chains.order w]
set report [open $build/reports/scan_chains.txt w]
puts $report "Scan chains, stitched by location (flow/scan_stitch.tcl)"
puts $report [format "%-6s %-10s %6s  %-44s %s" chain clock length first last]
foreach {chain clock order} [lsort -stride 3 -integer -index 0 $chains] {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]

    # The tie cell that held the output low goes, and the port joins the last QN
    foreach it [$out_net getITerms] {
        odb::dbInst_destroy [$it getInst]
    }
    set head [lindex $order 0]
    set tail [lindex $order end]
    $out_bterm disconnect
    odb::dbNet_destroy $out_net
    $out_bterm connect [[$tail findITerm QN] getNet]

    set previous $in_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order_file "$chain [$inst getName]"
    }
    puts $report [format "%-6d %-10s %6d  %-44s %s" $chain $clock [llength $order] [$head getName] [$tail getName]]
}
close $order_file

# The scan tie cells are left without loads
set removed 0
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        if {[llength [$net getITerms]] != 1} {
            puts "Error: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
            exit 1
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts $report "Scan tie cells removed: $removed"
close $report

# A buffer at every other port that switches; clock ports get their tree's root buffer
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The new nets (scan hops, port buffers, the scan enable) within slew and load limits
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
puts [exec cat $build/reports/scan_chains.txt]

write_stage 5_2_stitch
