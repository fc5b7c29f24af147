# Floorplan and scan targets, held against a stage's database
# Usage: CHECK_ODB=build/achillea_lin/5_place.odb openroad -exit scripts/check_floorplan.tcl

source flow/common.tcl
source flow/plan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results {}

proc result {status item detail} {
    global results
    lappend results [list $status $item $detail]
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set core_box [$block getCoreArea]
set core [list [um [$core_box xMin]] [um [$core_box yMin]] [um [$core_box xMax]] [um [$core_box yMax]]]
lassign $core x0 y0 x1 y1
set die_box [$block getDieArea]
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

# Utilization: cells and macros over the core; taps count once placed
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
        if {![$inst isPlaced]} { incr unplaced }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f + macros %.0f over %.0f um2), target %.0f%%" \
    $utilization $cell_area $macro_area $core_area [expr {100 * $plan(utilization)}]]
if {abs($utilization - 100 * $plan(utilization)) <= 2.0} {
    result PASS utilization $detail
} else {
    result FAIL utilization $detail
}
if {$unplaced == 0} {
    result INFO placed_utilization [format "%.1f%% with taps" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Aspect ratio, long edges north and south
set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
set detail [format "%.3f x %.3f um, %.2f:1" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $aspect]
result [expr {abs($aspect - $plan(aspect)) <= 0.1 ? "PASS" : "FAIL"}] aspect_ratio $detail

# Macros at their planned slots and orientations
set tolerance 0.002
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $plan(macro_master) || ![regexp {u_ram_l(\d)_f(\d)\.u_macro$} $name -> lane field]} {
        result FAIL macro/$name "not in the plan"
        continue
    }
    lassign [macro_slot $core $lane $field] x y orient
    set box [$inst getBBox]
    set found [list [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    if {abs([lindex $found 0] - $x) > $tolerance || abs([lindex $found 1] - $y) > $tolerance || [lindex $found 2] ne $orient} {
        result FAIL macro/$name [format "at %.3f %.3f %s, planned %.3f %.3f %s" {*}$found $x $y $orient]
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        result FAIL macro/$name "placement status [$inst getPlacementStatus]"
    } else {
        result PASS macro/$name [format "%.3f %.3f %s" {*}$found]
    }
}
if {$macro_count != 16} {
    result FAIL macros "$macro_count macros, planned 16"
}

# Channels: a placement blockage over each, and no cell inside
foreach row {north south} {
    foreach field {0 1 2 3} {
        lassign [channel_box $core $row $field] cx1 cy1 cx2 cy2
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[um [$box xMin]] <= $cx1 + $tolerance && [um [$box xMax]] >= $cx2 - $tolerance
                && [um [$box yMin]] <= $cy1 + $tolerance && [um [$box yMax]] >= $cy2 - $tolerance} {
                set covered 1
            }
        }
        set intruders {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[um [$box xMax]] > $cx1 && [um [$box xMin]] < $cx2 && [um [$box yMax]] > $cy1 && [um [$box yMin]] < $cy2} {
                lappend intruders [$inst getName]
            }
        }
        set item channel/$row/$field
        if {!$covered} {
            result FAIL $item "no placement blockage"
        } elseif {[llength $intruders]} {
            result FAIL $item "[llength $intruders] cells inside: [lrange $intruders 0 4]"
        } else {
            result PASS $item [format "%.3f to %.3f um, empty" $cx1 $cx2]
        }
    }
}

# Pins on their planned edges, lane pins within their lane
set boundary [half_boundary $core]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        result FAIL pin/$name "not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMax] == [$die_box yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die_box yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die_box xMin]} {
        set edge west
    } else {
        set edge east
    }
    set planned [port_edge $name]
    set planned_layer [expr {$planned eq "west" ? $plan(pin_layer_west) : $plan(pin_layer_north_south)}]
    set lane [port_lane $name]
    if {$edge ne $planned} {
        result FAIL pin/$name "on the $edge edge, planned $planned"
    } elseif {$layer ne $planned_layer} {
        result FAIL pin/$name "on $layer, planned $planned_layer"
    } elseif {$lane >= 0 && ($cx < [lindex [lane_span $core $lane] 0] || $cx > [lindex [lane_span $core $lane] 1])} {
        result FAIL pin/$name [format "at x %.2f, outside lane %d" $cx $lane]
    } elseif {$name eq "core_clk" && abs($cx - $boundary) > 5.0} {
        result FAIL pin/$name [format "at x %.2f, planned at the half boundary %.2f" $cx $boundary]
    } else {
        result PASS pin/$name "$edge $layer"
    }
}

# Scan chains
# Each hop is traced back through buffers from a scan input to the flop or port
# that drives it; a chain is then followed from its scan_in port to its scan_out port.
source flow/clock_trace.tcl

proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver $it
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_flops {}
set previous [dict create]
set next [dict create]
set tied 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lappend scan_flops $name
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [string match scan_tie_* [$net getName]]} {
        incr tied
        continue
    }
    set source [scan_source $net]
    dict set previous $name $source
    dict lappend next $source $name
}

# The port each chain's last flop reaches
set out_port [dict create]
for {set chain 0} {$chain < 12} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set source [scan_source [$bterm getNet]]
    dict set out_port $source "scan_out\[$chain\]"
}

if {[llength $scan_flops] == 0} {
    result OPEN scan_chains "not stitched yet (no scan flops in this stage)"
} elseif {$tied} {
    result OPEN scan_chains "not stitched yet ($tied of [llength $scan_flops] scan inputs tied low)"
} else {
    set on_chain 0
    for {set chain 0} {$chain < 12} {incr chain} {
        set port "scan_in\[$chain\]"
        set expected_clock [expr {$chain < 8 ? "core_clk" : "lane[expr {$chain - 8}]_clk"}]
        set heads [expr {[dict exists $next $port] ? [dict get $next $port] : {}}]
        if {[llength $heads] != 1} {
            result FAIL scan_chain/$chain "$port drives [llength $heads] scan inputs"
            continue
        }
        set flop [lindex $heads 0]
        set length 0
        set problems {}
        while {1} {
            incr length
            set inst [$block findInst $flop]
            set clock [clock_root [$inst findITerm CLK]]
            if {$clock ne $expected_clock} {
                lappend problems "$flop on $clock"
            }
            set successors [expr {[dict exists $next $flop] ? [dict get $next $flop] : {}}]
            if {[string match *stage1_q* $flop]} {
                set partner [string map {stage1_q stage2_q} $flop]
                if {$successors ne [list $partner]} {
                    lappend problems "first stage $flop is followed by {$successors}"
                }
            }
            if {[llength $successors] == 0} {
                break
            }
            if {[llength $successors] > 1 || $length > [llength $scan_flops]} {
                lappend problems "$flop feeds [llength $successors] scan inputs"
                break
            }
            set flop [lindex $successors 0]
        }
        set end [expr {[dict exists $out_port $flop] ? [dict get $out_port $flop] : "no port"}]
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "ends at $flop, which reaches $end"
        }
        incr on_chain $length
        if {[llength $problems]} {
            result FAIL scan_chain/$chain [join [lrange $problems 0 4] "; "]
        } else {
            result PASS scan_chain/$chain "$length flops on $expected_clock"
        }
    }
    if {$on_chain != [llength $scan_flops]} {
        result FAIL scan_chains "$on_chain of [llength $scan_flops] scan flops are on the twelve chains"
    } else {
        result PASS scan_chains "every one of [llength $scan_flops] scan flops on a chain"
    }
}

# Routing layers: signals up to M7, nothing but supplies on M8 and M9
set top_level [[[ord::get_db_tech] findLayer $plan(max_routing_layer)] getRoutingLevel]
set high {}
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
            }
        }
    }
    if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
if {[llength $high]} {
    result FAIL routing_layers "signals above $plan(max_routing_layer): [lrange [lsort -unique $high] 0 9]"
} elseif {[llength $routed]} {
    result FAIL routing_layers "[llength $routed] nets routed; wire layers are for the routed checks"
} else {
    result PASS routing_layers "ports up to $plan(max_routing_layer), no signal wires yet"
}

set failed 0
set counts {}
foreach entry $results {
    lassign $entry status item detail
    dict incr counts $status
    if {$status eq "FAIL"} { incr failed }
    if {$status ne "PASS" || [info exists ::env(CHECK_VERBOSE)]} {
        puts [format "%-5s %-40s %s" $status $item $detail]
    }
}
puts "check_floorplan: $::env(CHECK_ODB): $counts"
if {$failed} {
    exit 1
}
