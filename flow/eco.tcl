# ECO on the routed block, with extracted parasitics at both corners.
#
# Step 1 mends slew misses in place: the driver of each net whose slew is over
# the limit less a margin takes the SLVT flavour of its own cell. The flavours
# have the same outline and pins (they differ only in the threshold implant
# layer), so no wire changes and nothing is routed again.
# Step 2 runs only if a slew, setup or hold miss is left after step 1: the
# resizer repairs, new and resized cells are legalized, and the block is routed
# again from new guides with every signal wire destroyed. In the third full
# pass, an incremental reroute of the changed nets alone stopped four times with
# DRT-1231 (a pin without access point) on a pin of a cell that it had not touched.

source flow/common.tcl
read_db $build/6_3_detail_route.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set reports $build/reports
set db [ord::get_db]
set block [ord::get_db_block]

# Parasitics from the routed database, extracted in a session of their own
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_3_detail_route.spef
}

proc slack_report {file} {
    sta::redirect_file_begin $file
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    sta::redirect_file_end
    puts [exec cat $file]
}
slack_report $reports/eco_slack_before.txt

# The libraries' default_max_transition is 320 ps for the standard cells. The
# search below reads slews only and sets no limit, since a design-wide
# set_max_transition would also bind the register files' pins, whose Liberty
# limit the timer does not apply.
set slew_limit 320.0
set slew_margin_ps 32.0

# Input pins whose slew at either corner is over the threshold
proc slew_pins {threshold} {
    set pins {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {[get_property $pin slew_max] > $threshold} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# The instance that drives a pin's net, or "" for a port or a macro
proc net_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        return ""
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

# The worst slew at the loads of the net that an instance drives
proc load_slew {cell} {
    set worst 0.0
    foreach driver [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# The SLVT twin of a cell's master if it has the same outline, else ""
proc slvt_twin {master} {
    global db
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        return ""
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    return $twin
}

# Step 1: flavour swaps, until no driver over the margin is left to swap
set swapped {}
set kept {}
set undone [dict create]
for {set round 0} {$round < 3} {incr round} {
    set count 0
    foreach pin [slew_pins [expr {$slew_limit - $slew_margin_ps}]] {
        set cell [net_driver $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $undone [$inst getName]]} {
            continue
        }
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set from [[$inst getMaster] getName]
        set slew_before [load_slew $cell]
        # One Liberty cell a corner has the name; the first links the instance
        replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
        if {[[$inst getMaster] getName] ne [$twin getName]} {
            puts "Error: [$inst getName] kept $from"
            exit 1
        }
        set slew_after [load_slew $cell]

        # A tie cell's SLVT flavour has the slower output slew: such a swap is undone
        if {$slew_after >= $slew_before} {
            replace_cell $cell [lindex [get_lib_cells */$from] 0]
            dict set undone [$inst getName] 1
            lappend kept [format "%s %s kept: %.1f ps with %s" [$inst getName] $from $slew_after [$twin getName]]
            continue
        }
        lappend swapped [format "%s %s %s, %.1f to %.1f ps (driving %s)" [$inst getName] $from [$twin getName] $slew_before $slew_after $pin]
        incr count
    }
    if {$count == 0} {
        break
    }
}
set file [open $reports/eco_swaps.txt w]
puts $file "Drivers of nets over [expr {$slew_limit - $slew_margin_ps}] ps, swapped to their SLVT flavour: [llength $swapped]"
foreach line $swapped {
    puts $file $line
}
puts $file "Swaps undone, since the slew did not fall: [llength $kept]"
foreach line $kept {
    puts $file $line
}
close $file
puts [exec cat $reports/eco_swaps.txt]
slack_report $reports/eco_slack_swapped.txt

# Step 2, only for a miss that step 1 left
set slew_left [sta::max_slew_violation_count]
set cap_left [sta::max_capacitance_violation_count]
# The timer's own unit is the second
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "ECO after flavour swaps: [llength $swapped] swaps, $slew_left slew misses, $cap_left capacitance misses, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"

if {$slew_left > 0 || $cap_left > 0 || $setup_slack < 0 || $hold_slack < 0} {
    puts "ECO: a miss is left, so the resizer repairs and the block is routed again"
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 100
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    set_flow_dont_use
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental

    # Every signal wire goes, and the whole block is routed again, globally and
    # in detail, so that pin access is found as in the first detailed route
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: $destroyed nets routed again"
    global_route -congestion_report_file $reports/eco_congestion.rpt
    set route_arguments [list -output_drc $reports/eco_violations.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_arguments
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas -report_file $reports/eco_antennas_$round.txt]} {
            break
        }
        repair_antennas
        detailed_route {*}$route_arguments
    }
    check_antennas -report_file $reports/eco_antennas.txt
}
global_connect
if {![design_is_routed]} {
    puts "Error: unrouted nets remain"
    exit 1
}

write_stage 6_4_eco
