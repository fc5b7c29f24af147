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

# Gray pointer crossings
# The latency count runs from each clock's mean register arrival, so the core
# decides on a lane's pointer an offset after the counting boundary: the
# pointer flop's clock against its lane's mean, plus launch and setup, less the
# first stage's clock against the core's mean. We close that offset with skew
# inside each domain's limit: the pointer flops take their clock from the
# lane's root buffer, or from a buffer of their own on the lane port where the
# lane tree is shallow, the synchronizer flops theirs from a short chain below
# their leaf, and the Gray bits get fast flops and a private inverter, because
# synthesis merged the top Gray bit with the binary pointer's, which drives
# the write decode.
set capture_buffer BUFx2_ASAP7_75t_SL
# Chain length and pointer tap per lane, from the offsets that
# scripts/clock_report.sh band measured on this tree at SS: one stage moves
# the decision by about 16 ps, and the latest chain must stay within the core
# skew limit
set capture_stages {0 2 1 2 2 1 3 1}
set pointer_buffer BUFx4f_ASAP7_75t_SL
set pointer_taps {0 port 1 root 2 port 3 root}
set crossing_flop SDFHx2_ASAP7_75t_SL
set crossing_inverter INVx2_ASAP7_75t_SL
set load_buffer BUFx2_ASAP7_75t_SL

proc crossing_place {inst anchors} {
    set xs {}
    set ys {}
    foreach anchor $anchors {
        lassign [centre $anchor] x y
        lappend xs $x
        lappend ys $y
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

proc crossing_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc crossing_cell {master name anchors} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    crossing_place $inst $anchors
    return $inst
}

proc align_crossings {report} {
    global block db capture_stages pointer_taps pointer_buffer crossing_flop crossing_inverter load_buffer capture_buffer
    set crossings [open $report w]
    foreach lane {0 1 2 3} {
        set pointers {}
        set stages {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match "u_rx$lane.wr_gray_q*" $name]} {
                lappend pointers $inst
            } elseif {[string match "u_rx$lane.u_gray_sync.stage*" $name]} {
                lappend stages $inst
            }
        }
        if {[llength $pointers] != 3 || [llength $stages] != 6} {
            puts "Error: lane $lane has [llength $pointers] pointer flops and [llength $stages] synchronizer flops"
            exit 1
        }

        # Pointer flops on the lane's root net, or on a buffer of their own from the port
        set port_net [[$block findBTerm lane${lane}_clk] getNet]
        if {[dict get $pointer_taps $lane] eq "port"} {
            set pointer_net [crossing_net clknet_pointer_lane$lane]
            set buffer [crossing_cell $pointer_buffer clkbuf_pointer_lane$lane $pointers]
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $pointer_net
        } else {
            foreach it [$port_net getITerms] {
                if {[$it isInputSignal]} {
                    set pointer_net [[[$it getInst] findITerm Y] getNet]
                }
            }
        }
        foreach pointer $pointers {
            [$pointer findITerm CLK] disconnect
            [$pointer findITerm CLK] connect $pointer_net
        }

        # Synchronizer flops at the end of a chain below their leaf
        set feed [[[lindex $stages 0] findITerm CLK] getNet]
        for {set stage 0} {$stage < [dict get $capture_stages $lane]} {incr stage} {
            set buffer [crossing_cell $capture_buffer clkbuf_capture_lane${lane}_$stage $stages]
            set next [crossing_net clknet_capture_lane${lane}_$stage]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $next
            set feed $next
        }
        foreach flop $stages {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $feed
        }

        # Fast flops, and a private inverter from each pointer bit to its first stage
        foreach flop [concat $pointers $stages] {
            $flop swapMaster [$db findMaster $crossing_flop]
        }
        foreach pointer $pointers {
            regexp {wr_gray_q\\?\[(\d+)} [$pointer getName] -> bit
            set first ""
            foreach flop $stages {
                if {[regexp {stage1_q\\?\[(\d+)} [$flop getName] -> stage_bit] && $stage_bit == $bit} {
                    set first $flop
                }
            }
            set data [$first findITerm D]
            set launch_net [$data getNet]
            set inverter [driver_of $launch_net]
            set out_net [[$pointer findITerm QN] getNet]
            if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $out_net} {
                puts "Error: [$first getName] is not driven by an inverter on [$pointer getName]"
                exit 1
            }
            $inverter swapMaster [$db findMaster $crossing_inverter]
            crossing_place $inverter [list $pointer $first]

            # The pointer's other loads behind a buffer, and the inverter's behind a twin of it
            set pointer_loads {}
            foreach it [$out_net getITerms] {
                if {[$it isInputSignal] && [$it getInst] ne $inverter} {
                    lappend pointer_loads $it
                }
            }
            set inverter_loads {}
            foreach it [$launch_net getITerms] {
                if {[$it isInputSignal] && [$it getInst] ne $first} {
                    lappend inverter_loads $it
                }
            }
            if {[llength $pointer_loads] + [llength $inverter_loads]} {
                set side_net [odb::dbNet_create $block gray_side_lane${lane}_$bit]
                set buffer [crossing_cell $load_buffer gray_side_lane${lane}_$bit [list $pointer]]
                foreach it $pointer_loads {
                    $it disconnect
                    $it connect $side_net
                }
                [$buffer findITerm A] connect $out_net
                [$buffer findITerm Y] connect $side_net
            }
            if {[llength $inverter_loads]} {
                set twin_net [odb::dbNet_create $block gray_twin_lane${lane}_$bit]
                set twin [crossing_cell INVx1_ASAP7_75t_R gray_twin_lane${lane}_$bit [list $pointer]]
                foreach it $inverter_loads {
                    $it disconnect
                    $it connect $twin_net
                }
                [$twin findITerm A] connect $side_net
                [$twin findITerm Y] connect $twin_net
            }
            # The hop to the second stage keeps its resolution time: no hold cells there
        set hop [[$first findITerm QN] getNet]
        $hop setDoNotTouch 1
        foreach it [$hop getITerms] {
            if {[$it isInputSignal] && [string match INV* [[[$it getInst] getMaster] getName]]} {
                [[[$it getInst] findITerm Y] getNet] setDoNotTouch 1
            }
        }
        puts $crossings [format "lane %d bit %d: %s -> %s through %s, %d pointer loads and %d inverter loads moved" \
                $lane $bit [$pointer getName] [$first getName] [$inverter getName] [llength $pointer_loads] [llength $inverter_loads]]
        }
    }
    close $crossings
}
align_crossings $reports/cts_crossings.txt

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
