# Clock trees, then timing repair at both corners with the trees' real latencies
#
# core_clk: a register tree of few, large stages with clock wires estimated on
# M5. The 32 register-file clock gates join the register tree after it is built,
# so the register files are not clocked from a separate, earlier macro tree.
# Lane clocks: one small tree each.

source flow/common.tcl
source flow/clock_trace.tcl
read_db $build/5_2_stitch.odb
read_corners
read_sdc constraints/flow.sdc
set_flow_rc
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports

# Register-file clock gates: an ICG whose gated clock reaches a register file
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    foreach it [$gclk getITerms] {
        if {[[$it getInst] getMaster] eq [$db findMaster fakeregfile_64x64]} {
            lappend macro_gates $inst
            break
        }
    }
}
puts "Register-file clock gates: [llength $macro_gates]"
if {[llength $macro_gates] != 32} {
    puts "Error: expected 32 register-file clock gates"
    exit 1
}
set core_net [[$block findBTerm core_clk] getNet]
foreach gate $macro_gates {
    set clk [$gate findITerm CLK]
    if {[$clk getNet] ne $core_net} {
        puts "Error: [$gate getName] is not on core_clk directly"
        exit 1
    }
    $clk disconnect
}

# Each register-file gate drives a 25 fF clock pin up to 25 um inside its channel.
# An ICGx1 there gave 700 ps of slew, so the gate is upsized and moved to the
# channel mouth in front of its pin.
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set mouth_gap [expr {[$block getDbUnitsPerMicron] / 2}]
foreach gate $macro_gates {
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    foreach it [[[$gate findITerm GCLK] getNet] getITerms] {
        set macro [$it getInst]
        if {[$macro getMaster] eq [$db findMaster fakeregfile_64x64]} {
            set pin_box [$it getBBox]
            set macro_box [$macro getBBox]
        }
    }
    if {[$macro_box yMin] > $core_middle} {
        set y [expr {[$macro_box yMin] - $mouth_gap}]
    } else {
        set y [expr {[$macro_box yMax] + $mouth_gap}]
    }
    $gate setLocation [$pin_box xMin] $y
}
detailed_placement

# Clock wires on M5 and above
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load

# Leaf buffers of the core tree: clock buffers that drive scan flops of core_clk
set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [$inst getSourceType] ne "TIMING"} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    set flops 0
    foreach it [$out getITerms] {
        if {[string match SDF* [[[$it getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [clock_root [$inst findITerm A]] eq "core_clk"} {
        lappend leaves $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each gate one stage above its nearest core_clk leaf buffer. A gate is slower
# than a leaf buffer, so it takes the place of two stages and the register file's
# clock pin arrives within the registers' spread.
proc feed_net {inst} {
    return [[$inst findITerm A] getNet]
}
proc driver_of {net} {
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
            return [$it getInst]
        }
    }
    return ""
}
set hung [open $reports/cts_macro_gates.txt w]
puts $hung "Register-file clock gates: nearest core_clk leaf buffer, distance, and the net the gate hangs on"
foreach gate $macro_gates {
    lassign [centre $gate] gx gy
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [centre $leaf] lx ly
        set distance [expr {abs($lx - $gx) + abs($ly - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [feed_net $best]
    for {set level 0} {$level < 1} {incr level} {
        set upper [driver_of $feed]
        if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
            break
        }
        set feed [feed_net $upper]
    }
    [$gate findITerm CLK] connect $feed
    puts $hung [format "%-48s %-28s %6.1f um  %s" [$gate getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$feed getName]]
}
close $hung

# Trees built: the SDC again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

proc clock_reports {tag} {
    global reports
    sta::redirect_file_begin $reports/cts_clocks_$tag.txt
    foreach corner {ss ff} {
        puts "== corner $corner"
        report_clock_skew -corner $corner -digits 1
    }
    report_clock_latency -digits 1
    sta::redirect_file_end
}
clock_reports built
write_stage 6_1_cts_tree

# Timing repair at both corners; hold repair may use the platform's delay cells
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_flow_dont_use
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
clock_reports repaired

sta::redirect_file_begin $reports/cts_slack.txt
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
puts [exec cat $reports/cts_slack.txt]

write_stage 6_1_cts
