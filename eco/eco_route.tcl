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

# A net's wire as special wires: segments with their width and end
# extensions, vias and patches, decoded path by path. The decoder gives Tcl no
# patch offsets, so they come from the DEF, in the same order.
exec python3 eco/def_rects.py $build/7_1_eco_repaired.def $build/7_1_eco_rects.tcl
source $build/7_1_eco_rects.tcl

proc wire_to_special {net} {
    global rects
    set wire [$net getWire]
    set patches {}
    if {[dict exists $rects [$net getName]]} {
        set patches [dict get $rects [$net getName]]
    }
    set patch 0
    set special [odb::dbSWire_create $net ROUTED]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set layer ""
    set width 0
    set shapes 0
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
                        odb::dbSBox_create $special $layer $left [expr {$y - $half}] $right [expr {$y + $half}] NONE
                    } else {
                        set bottom [expr {$py < $y ? $py - $pext : $y - $extension}]
                        set top [expr {$py < $y ? $y + $extension : $py + $pext}]
                        odb::dbSBox_create $special $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top NONE
                    }
                    incr shapes
                }
                set previous [list $x $y $extension]
            } \
            $odb::dbWireDecoder_VIA {
                lassign $previous x y
                odb::dbSBox_create $special [$decoder getVia] $x $y NONE
                set layer [$decoder getLayer]
                incr shapes
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lassign $previous x y
                odb::dbSBox_create $special [$decoder getTechVia] $x $y NONE
                set layer [$decoder getLayer]
                incr shapes
            } \
            $odb::dbWireDecoder_RECT {
                if {$patch >= [llength $patches]} {
                    puts "Error: net [$net getName] has more patches than its DEF entry"
                    exit 1
                }
                lassign $previous x y
                lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
                incr patch
                odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
                incr shapes
            }
    }
    odb::delete_dbWireDecoder $decoder
    if {$patch != [llength $patches]} {
        puts "Error: net [$net getName] has [llength $patches] patches in its DEF entry and $patch in its wire"
        exit 1
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

set held 0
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
    incr shapes [wire_to_special $net]
    incr held
}
if {[llength $unrouted]} {
    puts "Error: [llength $unrouted] nets outside the ECO have no wires: [lrange $unrouted 0 9]"
    exit 1
}
puts "eco: $held nets held as special wires ($shapes shapes), [dict size $changed] nets to route"

# The flow's layer adjustments, as in the first global route
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose

set route_arguments [list -output_drc $reports/eco_drt_violations.rpt -droute_end_iter 64 -verbose 1]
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
puts "eco: $violations routing violations left"
if {$violations} {
    puts "Error: the detailed route of the changed nets left $violations violations"
    exit 1
}
