# Register-file inputs within 227 ps
#
# One TIEHIx1 per macro holds the 64 write-mask pins high. The macros of the
# top row have no rows above them and hard blockages in their channels, so
# their ties sit 20 to 41 um from the pin column, and in 1.0 the masks of
# five of them reached 236 to 369 ps against the macro's default_max_transition
# of 227 ps. Every other register-file input was under 150 ps. The tie cell
# has no timing arc, so the slew is the wire's own, and a stronger driver at
# the same place would not help. Where the tie is more than 15 um from the
# pins, three more tie cells beside it now each take 16 of the pins, which
# cuts the load at the end of each wire to a quarter.

set mask_ties {}
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set tie_net [[$inst findITerm {wmask_in[0]}] getNet]
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq "" || ![string match TIEHI* [[$tie getMaster] getName]]} {
        puts "Error: the write masks of [$inst getName] are not held by a tie cell"
        exit 1
    }

    # Distance from the tie to the nearest mask pin
    lassign [centre $tie] tx ty
    set nearest -1
    foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            continue
        }
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($px - $tx) + abs($py - $ty)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest <= 15 * $dbu} {
        continue
    }

    for {set group 1} {$group < 4} {incr group} {
        set net [odb::dbNet_create $block eco11_mask_${split}_$group]
        set cell [odb::dbInst_create $block [$tie getMaster] eco11_mask_tie_${split}_$group]
        [$cell findITerm H] connect $net
        for {set bit [expr {16 * $group}]} {$bit < 16 * ($group + 1)} {incr bit} {
            set iterm [$inst findITerm "wmask_in\[$bit\]"]
            $iterm disconnect
            $iterm connect $net
        }
        $cell setLocation $tx $ty
        $cell setPlacementStatus PLACED
        lappend mask_ties $cell
    }
    puts [format "eco: write masks of %s split over four ties (tie %.1f um from the pins)" [$inst getName] [expr {double($nearest) / $dbu}]]
    incr split
}
if {[llength $mask_ties]} {
    legalize $mask_ties
}
puts "eco: $split register files get three more write-mask ties"
