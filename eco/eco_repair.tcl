# Release 1.1 ECO, repair of the nets that the ECO changed. Every other net
# keeps its 1.0 wires; the changed nets lose theirs and are routed again by
# eco/eco_route.tcl.

source flow/common.tcl
source eco/common.tcl
read_db $build/7_0_eco_placed.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set reports $build/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 1.0 cells with their places, and the nets that the placement session changed
set start [dict create]
set handle [open $reports/eco_start_cells.txt]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    dict set start [join [lrange $fields 3 end] " "] [lrange $fields 0 2]
}
close $handle
set changed [dict create]
set handle [open $reports/eco_changed_nets.txt]
while {[gets $handle line] >= 0} {
    dict set changed $line 1
}
close $handle
set pins_before [net_pins]

proc is_new {inst} {
    global start
    return [expr {![dict exists $start [$inst getName]]}]
}

# A buffer that takes the given loads off their net, placed at their mean or
# at the given instance
set repair_index 0
proc buffer_loads {net loads master {beside ""}} {
    global block db repair_index
    set name eco11_repair_$repair_index
    incr repair_index
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    set xs 0
    set ys 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        incr xs $x
        incr ys $y
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {$beside ne ""} {
        lassign [centre $beside] xs ys
        $buffer setLocation $xs $ys
    } else {
        $buffer setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    }
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Input pins over a slew, with their nets, on changed nets only
proc slow_pins {threshold} {
    global changed
    set result {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew <= $threshold} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
            lappend result [list $iterm $net $slew]
        }
    }
    return $result
}

# A 1.0 net that the patch gives new loads keeps its own timing: where the
# new loads lie more than 10 um from the net's driver, or number four or more,
# and the net, with them connected as placed, has a setup slack under 60 ps
# at its driver or a slew over 200 ps at a load (placement estimate, worst
# corner), the new loads go behind a buffer beside the driver, so that the
# net gains one pin and a short stub. The first placement without it gave
# the inverters before the ddc_overrange ports, whose budget leaves 350 ps
# inside the block, wires across the block to the counters, and those ports
# missed setup by up to 40 ps at SS. A buffer on every such net (181 in run
# eco-1) adds a net and a cell beside a 1.0 driver each, which the router
# must reach among 1.0 wires; the placement estimate reads 1.0's long nets
# slower than their extraction, so the 60 ps and 200 ps margins are on the
# safe side.
set far [expr {10 * $dbu}]
set isolation_slack 60.0
set isolation_slew 200.0
estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set driver_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver ne "" && [is_new $driver]} {
        continue
    }
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] == 0} {
            continue
        }
        set driver_pin [get_ports [[lindex $ports 0] getName]]
    }
    set loads {}
    set reach 0
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_new [$iterm getInst]] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend loads $iterm
            if {$driver ne ""} {
                lassign [centre $driver] dx dy
                lassign [centre [$iterm getInst]] lx ly
                set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
            }
        }
    }
    if {!([llength $loads] >= 4 || ([llength $loads] > 0 && $reach > $far))} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$load_slew ne "INF"} {
                set slew [expr {max($slew, $load_slew)}]
            }
        }
    }
    set slack [get_property $driver_pin slack_max]
    if {$slack eq "INF"} {
        set slack 1e9
    }
    set kept [expr {$slack >= $isolation_slack && $slew <= $isolation_slew}]
    puts [format "eco: %s %s new loads %d, reach %.1f um, slack %.1f ps, slew %.1f ps" \
        [expr {$kept ? "direct" : "isolate"}] [$net getName] [llength $loads] [expr {double($reach) / $dbu}] $slack $slew]
    if {!$kept} {
        lappend candidates [list $net $loads $driver]
    }
}
set repair_cells {}
set isolated 0
foreach entry $candidates {
    lassign $entry net loads driver
    lappend repair_cells [buffer_loads $net $loads BUFx4f_ASAP7_75t_R $driver]
    incr isolated
}
if {[llength $repair_cells]} {
    legalize $repair_cells
}
puts "eco: $isolated 1.0 nets have their new loads behind a buffer"
dict for {name value} [changed_nets $pins_before] {
    dict set changed $name 1
}

# Slew: the standard cells' default_max_transition is 320 ps. A changed net
# with a load over 288 ps and at least four new loads has them moved behind
# a buffer, so that the 1.0 loads see the net as it was. With fewer new loads
# a buffer's own input is as large a load as those it takes off, and the
# placement estimate reads 1.0's long nets up to 50 ps slower than their
# extraction, so such nets are only listed here and judged after routing.
estimate_parasitics -placement
set threshold 288.0
set buffered [dict create]
foreach entry [slow_pins $threshold] {
    lassign $entry iterm net slew
    if {[dict exists $buffered [$net getName]]} {
        continue
    }
    dict set buffered [$net getName] 1
    set loads {}
    set old_loads 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[is_new [$load getInst]]} {
            lappend loads $load
        } else {
            incr old_loads
        }
    }
    puts [format "eco: %s at %.1f ps on %s, %d new and %d 1.0 loads" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slew [$net getName] [llength $loads] $old_loads]
    if {[llength $loads] < 4} {
        continue
    }
    lappend repair_cells [buffer_loads $net $loads BUFx4f_ASAP7_75t_R]
}
if {[llength $repair_cells]} {
    legalize $repair_cells
}
dict for {name value} [changed_nets $pins_before] {
    dict set changed $name 1
}
estimate_parasitics -placement
sta::redirect_file_begin $reports/eco_slew_after_repair.txt
foreach entry [slow_pins $threshold] {
    lassign $entry iterm net slew
    puts [format "%s/%s %.1f ps on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [$net getName]]
}
sta::redirect_file_end

# Hold at FF on the endpoints of changed nets, with scan_en free in the flow's
# constraints so that the new scan hops are timed: a delay cell goes in
# front of each endpoint under the margin, for three rounds at most
set hold_margin 5.0
set hold_cells {}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set fixes 0
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || !([is_new $inst] || [dict exists $changed [$net getName]])} {
            continue
        }
        if {[[$iterm getMTerm] getName] ni {D SI}} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack >= $hold_margin} {
            continue
        }
        set cell [buffer_loads $net [list $iterm] HB1xp67_ASAP7_75t_R]
        lappend hold_cells $cell
        lappend repair_cells $cell
        puts [format "eco: hold %.1f ps at %s/%s, %s added" $slack [$inst getName] [[$iterm getMTerm] getName] [$cell getName]]
        incr fixes
    }
    if {$fixes == 0} {
        break
    }
    legalize $hold_cells
    dict for {name value} [changed_nets $pins_before] {
        dict set changed $name 1
    }
}

# No 1.0 cell may have moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        continue
    }
    lassign [dict get $start $name] x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    puts "Error: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]"
    exit 1
}

# The changed nets lose their wires
dict for {name value} [changed_nets $pins_before] {
    dict set changed $name 1
}
set rerouted 0
set handle [open $reports/eco_rerouted_nets.txt w]
dict for {name value} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
    incr rerouted
}
close $handle
check_placement -verbose
global_connect

estimate_parasitics -placement
sta::redirect_file_begin $reports/eco_repair_slack.txt
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_repair_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_repair_hold_ff.txt

set handle [open $reports/eco_new_cells.txt w]
foreach inst [$block getInsts] {
    if {[is_new $inst]} {
        puts $handle [$inst getName]
    }
}
close $handle

set file [open $reports/eco_repair.txt w]
puts $file "Buffers in front of new loads on 1.0 nets: $isolated"
puts $file "Buffers for slew: [expr {[llength $repair_cells] - [llength $hold_cells] - $isolated}]"
puts $file "Delay cells for hold: [llength $hold_cells]"
puts $file "Nets routed again: $rerouted"
foreach inst $repair_cells {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
close $file
puts [exec cat $reports/eco_repair.txt]
puts [exec cat $reports/eco_repair_slack.txt]

write_db $build/7_1_eco_repaired.odb
write_def $build/7_1_eco_repaired.def
