# Procedures that the ECO sessions share

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Error: no instance $name"
        exit 1
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "Error: no net $name"
        exit 1
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins of every net, to find the nets that the ECO changes
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_nets {before} {
    set changed [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Every 1.0 cell is locked while the new ones are legalized
proc lock_start_cells {status} {
    global block start
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setPlacementStatus $status
        }
    }
}

# New gates keep a free site either side, for the router's pin access
proc legalize {insts} {
    lock_start_cells LOCKED
    set gates [get_cells -quiet eco11_*]
    if {[llength $gates]} {
        set_placement_padding -instances $gates -left 1 -right 1
    }
    detailed_placement
    lock_start_cells PLACED
}
