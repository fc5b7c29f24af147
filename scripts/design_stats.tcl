# Utilization and SLVT share of a stage database
# Usage: ODB=build/achillea_lin/6_final.odb openroad -exit -no_init scripts/design_stats.tcl

source flow/plan.tcl
set slvt_limit 32.0

proc give_up {reason} {
    puts "design_stats: $reason"
    puts FAIL
    exit 1
}

if {![info exists ::env(ODB)]} {
    give_up "no database given (ODB)"
}
set odb $::env(ODB)
if {![file readable $odb]} {
    give_up "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
    give_up "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    give_up "$odb has no core area"
}

# Cells by kind. Taps, fill, decaps and antenna cells are physical only and are
# kept out of both figures; tie cells drive logic and count as standard cells.
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set macros 0
set macro_area 0.0
set physical 0
set physical_area 0.0
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        set physical_area [expr {$physical_area + $area}]
        dict incr physical_masters [$master getName]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$cells == 0} {
    give_up "$odb holds no standard cells"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / $core_area}]
set open_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set physical_utilization [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
set share [expr {100.0 * $slvt / $cells}]
set area_share [expr {100.0 * $slvt_area / $cell_area}]
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]

puts "design_stats: $odb"
puts [format "%-26s %10.1f um2" "core" $core_area]
puts [format "%-26s %10.1f um2  %d cells, tie cells included" "standard cells" $cell_area $cells]
puts [format "%-26s %10.1f um2  %d" "macros" $macro_area $macros]
puts [format "%-26s %10.1f um2  %d cells, not counted below: %s" "physical only" $physical_area $physical $physical_masters]
puts [format "%-26s %9.1f%%  (cells and macros over the core, planned %.0f%% at the floorplan)" \
    "utilization" $utilization [expr {100 * $plan(utilization)}]]
puts [format "%-26s %9.1f%%  (%.1f%% of the core left by the macros)" "standard-cell utilization" $cell_utilization $open_utilization]
puts [format "%-26s %9.1f%%" "with physical-only cells" $physical_utilization]
puts [format "%-26s %9.1f%%  (%d of %d cells, %.1f%% of their area), limit %.0f%%  %s" \
    "SLVT share" $share $slvt $cells $area_share $slvt_limit $verdict]
puts $verdict
if {$verdict ne "PASS"} {
    exit 1
}
