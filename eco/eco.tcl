# Release 1.1 ECO, placement: the patch from eco/cones.py on a copy of release
# 1.0's final database. eco/eco_repair.tcl repairs the changed nets.

source flow/common.tcl
source flow/clock_trace.tcl
source eco/common.tcl
set base $::env(ECO_BASE)
read_db $base/6_final.odb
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
source $build/patch.tcl
set pins_before [net_pins]

# Start positions, fill aside
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}
set fill_before [expr {[llength [$block getInsts]] - [dict size $start]}]
remove_fillers
puts "eco: $fill_before fill cells removed, [dict size $start] cells kept"

# Gates that drive nothing after the patch
foreach name $patch_remove {
    odb::dbInst_destroy [find_inst $name]
}

# New nets and gates
foreach name $patch_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        puts "Error: net $name exists"
        exit 1
    }
    odb::dbNet_create $block $name
}
set added {}
foreach entry $patch_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend added $inst
}

# New registers go in as their scan twins, which drive QN only, as the
# synthesized flops do
set new_flops {}
foreach entry $patch_flops {
    lassign $entry name master pins
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
        puts "Error: $name is a $master, which has no scan twin"
        exit 1
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend added $inst
    lappend new_flops $inst
}

# Changed registers take their new next state
foreach entry $patch_reconnect {
    lassign $entry name pin net
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

# Nets left without pins
set orphans 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr orphans
    }
}
puts "eco: [llength $patch_remove] gates removed, [llength $patch_cells] gates and [llength $patch_flops] flops added, [llength $patch_reconnect] pins moved, $orphans nets removed"

# First positions: the mean of the placed cells that each new cell connects
# to, repeated so that cells deep in a new cone follow their neighbours
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [centre $neighbour] x y
                    incr xs $x
                    incr ys $y
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $added]} {
    puts "Error: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
    exit 1
}

legalize $added

# A signal that 1.0 buffers has copies of equal function: each new pin takes
# a copy whose driver is near it
set alternatives [dict create]
foreach {net others} $patch_alternatives {
    set group [concat [list $net] $others]
    foreach member $group {
        dict set alternatives $member $group
    }
}
# Each copy whose driver lies within 10 um of the nearest is as good for the
# pin; among those the pin takes the copy that most new pins take on their
# own, so that fewer 1.0 nets gain pins (and lose their wires).
# A copy driven by a hold cell (HB*) is left out while another copy exists:
# 1.0's hold repair put it there to delay one short path, it is the weakest
# driver of the group, and a new load on it pushed its slew past the limit
# (run eco-4: 361 ps at SS on the output of an HB4xp67 with a scan input and
# a new load 32 um away, which the placement estimate put under 200 ps).
set hold_copies_avoided 0
proc copy_distances {iterm} {
    global alternatives hold_copies_avoided
    lassign [centre [$iterm getInst]] x y
    set result {}
    set hold_result {}
    foreach name [dict get $alternatives [[$iterm getNet] getName]] {
        set candidate [find_net $name]
        foreach driver [$candidate getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [centre [$driver getInst]] dx dy
                set entry [list $candidate [expr {abs($dx - $x) + abs($dy - $y)}]]
                if {[string match HB* [[[$driver getInst] getMaster] getName]]} {
                    lappend hold_result $entry
                } else {
                    lappend result $entry
                }
            }
        }
    }
    if {[llength $result] == 0} {
        set result $hold_result
    } elseif {[llength $hold_result] > 0} {
        set nearest_hold [lindex [lsort -integer -index 1 $hold_result] 0 1]
        if {$nearest_hold < [lindex [lsort -integer -index 1 $result] 0 1]} {
            incr hold_copies_avoided
        }
    }
    return [lsort -integer -index 1 $result]
}
set copy_pins {}
set copy_votes [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $alternatives [$net getName]]} {
            continue
        }
        set choices [copy_distances $iterm]
        if {[llength $choices] == 0} {
            continue
        }
        lappend copy_pins [list $iterm $choices]
        dict incr copy_votes [[lindex $choices 0 0] getName]
    }
}
set copy_slack [expr {10 * $dbu}]
set switched 0
set shared 0
foreach entry $copy_pins {
    lassign $entry iterm choices
    set net [$iterm getNet]
    lassign [lindex $choices 0] best nearest
    set votes [dict get $copy_votes [$best getName]]
    foreach choice [lrange $choices 1 end] {
        lassign $choice candidate distance
        if {$distance > $nearest + $copy_slack} {
            break
        }
        set candidate_votes [expr {[dict exists $copy_votes [$candidate getName]] ? [dict get $copy_votes [$candidate getName]] : 0}]
        if {$candidate_votes > $votes} {
            set best $candidate
            set votes $candidate_votes
        }
    }
    if {$best ne [lindex $choices 0 0]} {
        incr shared
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr switched
    }
}
puts "eco: $switched new pins moved to a nearer copy of their signal, $shared of them to one within 10 um of the nearest that more new pins take"
puts "eco: $hold_copies_avoided new pins kept off a nearer copy driven by a hold cell"

# Clock and scan enable from the nearest ungated core_clk flop of 1.0, at
# most four new flops on any leaf net (runs eco-1 and eco-2 took two, on 33
# leaves; a leaf drives about 20 sinks, and each leaf that gains a flop
# loses its wires and is routed again). Leaves that clock a port register or a
# synchronizer are left alone, since their registers have the least hold
# margin (the port registers' budgets count from the leaf's arrival).
set port_leaves [dict create]
proc sequential {inst} {
    return [regexp {^(SDF|ICG|fakeregfile)} [[$inst getMaster] getName]]
}

# Forward from the data inputs and back from the outputs, through logic only
set frontier {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk lane0_clk lane1_clk lane2_clk lane3_clk scan_en rst_n}} {
        continue
    }
    if {[$bterm getNet] ne "NULL"} {
        lappend frontier [list [$bterm getNet] [$bterm getIoType]]
    }
}
set seen [dict create]
while {[llength $frontier]} {
    lassign [lindex $frontier end] net direction
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
            if {[sequential $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [list [$output getNet] INPUT]
                }
            }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
            if {[sequential $inst]} {
                if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
                    dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend frontier [list [$input getNet] OUTPUT]
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match *sync* [$inst getName]]} {
        dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
}
puts "eco: [dict size $port_leaves] leaf nets clock port registers or synchronizers"
set taps {}
set leaf_use [dict create]
foreach inst $new_flops {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {![string match SDF* [[$other getMaster] getName]] || ![dict exists $start [$other getName]]} {
            continue
        }
        set clock [[$other findITerm CLK] getNet]
        if {![regexp {^clknet_leaf_\d+_core_clk$} [$clock getName]]} {
            continue
        }
        if {[dict exists $port_leaves [$clock getName]]} {
            continue
        }
        if {[dict exists $leaf_use [$clock getName]] && [dict get $leaf_use [$clock getName]] >= 4} {
            continue
        }
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "Error: no core_clk flop near [$inst getName]"
        exit 1
    }
    set clock [[$best findITerm CLK] getNet]
    dict incr leaf_use [$clock getName]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    if {[clock_root [$inst findITerm CLK]] ne "core_clk"} {
        puts "Error: [$clock getName] is not a core_clk net"
        exit 1
    }
    lappend taps [format "%s on %s (beside %s, %.1f um)" [$inst getName] [$clock getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Scan: the new flops go into the core chain link nearest their centre, in
# nearest-neighbour order. No link into or out of a synchronizer is cut.
set order_file $base/reports/scan_chains.order
set chain_of [dict create]
set chain_order [dict create]
set handle [open $order_file]
while {[gets $handle line] >= 0} {
    # Names keep their escaped brackets, so the line is split, not read as a list
    set space [string first " " $line]
    set chain [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    dict set chain_of $name $chain
    dict lappend chain_order $chain $name
}
close $handle

set xs 0
set ys 0
foreach inst $new_flops {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
}
set cx [expr {$xs / [llength $new_flops]}]
set cy [expr {$ys / [llength $new_flops]}]
set best ""
set best_distance 0
dict for {chain names} $chain_order {
    if {$chain > 7} {
        continue
    }
    for {set index 1} {$index < [llength $names]} {incr index} {
        set previous [lindex $names [expr {$index - 1}]]
        set next [lindex $names $index]
        if {[string match *sync* $previous] || [string match *sync* $next]} {
            continue
        }
        lassign [centre [find_inst $next]] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $chain $index $previous $next]
            set best_distance $distance
        }
    }
}
lassign $best chain index previous next
set si [[find_inst $next] findITerm SI]
set head_net [$si getNet]

set left $new_flops
set ordered {}
lassign [centre [find_inst $previous]] x y
while {[llength $left]} {
    set pick 0
    set pick_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [centre [lindex $left $i]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$pick_distance < 0 || $distance < $pick_distance} {
            set pick $i
            set pick_distance $distance
        }
    }
    set inst [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend ordered $inst
    lassign [centre $inst] x y
}
set previous_net $head_net
foreach inst $ordered {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
}
$si disconnect
$si connect $previous_net

set names [dict get $chain_order $chain]
set inserted {}
foreach inst $ordered {
    lappend inserted [$inst getName]
}
dict set chain_order $chain [concat [lrange $names 0 [expr {$index - 1}]] $inserted [lrange $names $index end]]
set handle [open $reports/scan_chains.order w]
dict for {number names} $chain_order {
    foreach name $names {
        puts $handle "$number $name"
    }
}
close $handle
puts "eco: [llength $ordered] flops stitched into chain $chain between $previous and $next"

# Register-file inputs within the macro's own transition limit
source eco/regfile_ties.tcl

# For the next session: the nets that changed, and where every 1.0 cell stood
set handle [open $reports/eco_changed_nets.txt w]
dict for {name value} [changed_nets $pins_before] {
    puts $handle $name
}
close $handle
set handle [open $reports/eco_start_cells.txt w]
dict for {name place} $start {
    puts $handle "[lrange $place 0 2] $name"
}
close $handle

set file [open $reports/eco_placed.txt w]
puts $file "Cells added by the patch: [llength $added] ([llength $patch_cells] gates, [llength $new_flops] flops)"
puts $file "Write-mask ties added: [llength $mask_ties]"
puts $file "Cells removed: [llength $patch_remove]"
puts $file "Fill removed: $fill_before"
puts $file "New pins moved to another copy of their signal: $switched ($shared of them to a copy within 10 um of the nearest that more new pins take)"
puts $file "New pins kept off a nearer copy driven by a hold cell: $hold_copies_avoided"
puts $file "Scan: [llength $ordered] flops into chain $chain between $previous and $next"
puts $file "Clock taps:"
foreach line $taps {
    puts $file "  $line"
}
close $file
puts [exec cat $reports/eco_placed.txt]
write_db $build/7_0_eco_placed.odb
