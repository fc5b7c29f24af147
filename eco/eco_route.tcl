# Release 1.1 ECO, global and detailed routing of the changed nets alone
#
# The detailed router reroutes every net that it reads, wires or not. So in a
# scratch database read from the ECO's DEF, every other signal net is made
# special, with its wires as special wires, which both routers keep as they
# are and route around. eco/splice_def.py then puts the new routes into the
# ECO's DEF.

source flow/common.tcl
read_physical
read_def $build/7_1_eco_repaired.def
read_slow_corner
set_flow_rc
set reports $build/reports
set block [ord::get_db_block]

set changed [dict create]
set handle [open $reports/eco_rerouted_nets.txt]
while {[gets $handle line] >= 0} {
    dict set changed $line 1
}
close $handle

# Held nets that an earlier round's violations named are routed too
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round 3
if {$round > 1} {
    set handle [open $reports/eco_released_nets.txt]
    while {[gets $handle line] >= 0} {
        dict set changed $line 1
    }
    close $handle
} else {
    close [open $reports/eco_released_nets.txt w]
}

# A net's wire as shapes: segments with their width and end extensions,
# vias and patches, decoded path by path. The decoder gives Tcl no patch
# offsets, so they come from the DEF, in the same order.
exec python3 eco/def_rects.py $build/7_1_eco_repaired.def $build/7_1_eco_rects.tcl
source $build/7_1_eco_rects.tcl

proc wire_shapes {net} {
    global rects
    set wire [$net getWire]
    set patches {}
    if {[dict exists $rects [$net getName]]} {
        set patches [dict get $rects [$net getName]]
    }
    set patch 0
    set shapes {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set layer ""
    set width 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous ""
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                set layer [$decoder getLayer]
                if {$previous ne ""} {
                    lassign $previous px py pext
                    set half [expr {$width / 2}]
                    if {$py == $y} {
                        set left [expr {$px < $x ? $px - $pext : $x - $extension}]
                        set right [expr {$px < $x ? $x + $extension : $px + $pext}]
                        lappend shapes [list box $layer $left [expr {$y - $half}] $right [expr {$y + $half}]]
                    } else {
                        set bottom [expr {$py < $y ? $py - $pext : $y - $extension}]
                        set top [expr {$py < $y ? $y + $extension : $py + $pext}]
                        lappend shapes [list box $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top]
                    }
                }
                set previous [list $x $y $extension]
            } \
            $odb::dbWireDecoder_VIA {
                lassign $previous x y
                lappend shapes [list via [$decoder getVia] $x $y]
                set layer [$decoder getLayer]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lassign $previous x y
                lappend shapes [list via [$decoder getTechVia] $x $y]
                set layer [$decoder getLayer]
            } \
            $odb::dbWireDecoder_RECT {
                if {$patch >= [llength $patches]} {
                    puts "Error: net [$net getName] has more patches than its DEF entry"
                    exit 1
                }
                lassign $previous x y
                lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
                incr patch
                lappend shapes [list box [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
    }
    odb::delete_dbWireDecoder $decoder
    if {$patch != [llength $patches]} {
        puts "Error: net [$net getName] has [llength $patches] patches in its DEF entry and $patch in its wire"
        exit 1
    }
    return $shapes
}

proc make_special {net shapes} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $shape kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# New cells may sit where 1.0 had fill under a net's first-metal wire or via.
# Such a net is routed again too, since held it would short the new pins.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set new_boxes [dict create]
set handle [open $reports/eco_new_cells.txt]
while {[gets $handle name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Error: new cell $name is not in the DEF"
        exit 1
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend new_boxes "$bx $by" $entry
        }
    }
}
close $handle

proc over_new_cell {shapes} {
    global new_boxes bin
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            set x1 [expr {$x - 20}]
            set y1 [expr {$y - 20}]
            set x2 [expr {$x + 20}]
            set y2 [expr {$y + 20}]
        } else {
            lassign $shape kind layer x1 y1 x2 y2
            if {[$layer getName] ne "M1"} {
                continue
            }
        }
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                if {![dict exists $new_boxes "$bx $by"]} {
                    continue
                }
                foreach box [dict get $new_boxes "$bx $by"] {
                    lassign $box cx1 cy1 cx2 cy2
                    if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set held 0
set released 0
set shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    set net_shapes [wire_shapes $net]
    if {[over_new_cell $net_shapes]} {
        odb::dbWire_destroy [$net getWire]
        dict set changed [$net getName] 1
        incr released
        continue
    }
    make_special $net $net_shapes
    incr shapes [llength $net_shapes]
    incr held
}
if {[llength $unrouted]} {
    puts "Error: [llength $unrouted] nets outside the ECO have no wires: [lrange $unrouted 0 9]"
    exit 1
}
puts "eco: $held nets held as special wires ($shapes shapes), [dict size $changed] nets to route, $released of them over new cells"
set handle [open $reports/eco_routed_nets.txt w]
dict for {name value} $changed {
    puts $handle $name
}
close $handle

# The flow's layer adjustments, as in the first global route
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose

# A round before the last stops after twelve passes; the held nets that
# its violations name, mostly wires laid beside 1.0's access points of pins
# that the changed nets now reach afresh, are routed with them next round
set passes [expr {$round < $last_round ? 12 : 64}]
set route_arguments [list -output_drc $reports/eco_drt_violations.rpt -droute_end_iter $passes -verbose 1]
detailed_route {*}$route_arguments
check_antennas -report_file $reports/eco_drt_antennas.txt
write_def $build/7_2_eco_scratch.def

# The router's last count of violations must be zero
set violations 0
if {[file exists $reports/eco_drt_violations.rpt]} {
    set handle [open $reports/eco_drt_violations.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $handle
}
puts "eco: round $round, $violations routing violations left"
if {$violations && $round < $last_round} {
    set handle [open $reports/eco_drt_violations.rpt]
    set named [regexp -all -inline {net:(\S+)} [read $handle]]
    close $handle
    set released {}
    foreach {match name} $named {
        if {$name ni {VDD VSS} && ![dict exists $changed $name] && $name ni $released} {
            lappend released $name
        }
    }
    if {[llength $released] == 0} {
        puts "Error: the violations name no held net to release"
        exit 1
    }
    set handle [open $reports/eco_released_nets.txt a]
    foreach name $released {
        puts $handle $name
    }
    close $handle
    puts "eco: round $round releases [llength $released] held nets for the next round"
    exit 3
}
if {$violations} {
    puts "Error: the detailed route of the changed nets left $violations violations"
    exit 1
}
