# Input slew at the register-file pins at one corner, run by scripts/regfile_slew.sh

source flow/common.tcl
set corner $::env(REGFILE_SLEW_CORNER)
set out $::env(REGFILE_SLEW_DIR)
file mkdir $out
file delete $out/done
set failures [open $out/failures.txt w]

proc fail {reason} {
    global failures corner
    puts $failures "$corner $reason"
    flush $failures
}

# A session that cannot go on leaves its reason and no done marker
proc give_up {reason} {
    fail $reason
    puts "regfile_slew: $reason"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}

# Liberty limits
# Returns the library default in ps, the input pins and buses of the cell with
# their limits in ps, and the number of input bits. A line the reader does not
# know fails the check, because a limit inside it could be missed.
proc liberty_limits {path cell_name} {
    need_file $path
    set file [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set text [read $file]
    close $file

    set stack {}
    set in_comment 0
    set pending ""
    set number 0
    set time_unit ""
    set default ""
    set found_cell 0
    set widths {}
    set pins {}
    foreach line [split $text \n] {
        incr number

        # Comments and continued lines
        if {$in_comment} {
            set end [string first */ $line]
            if {$end < 0} {
                continue
            }
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $line "" line
        set start [string first /* $line]
        if {$start >= 0} {
            set line [string range $line 0 [expr {$start - 1}]]
            set in_comment 1
        }
        if {[regexp {^(.*)\\\s*$} $line -> head]} {
            append pending "$head "
            continue
        }
        set line [string trim "$pending$line"]
        set pending ""
        if {$line eq ""} {
            continue
        }

        # Groups
        if {[regexp {^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$} $line -> group name]} {
            if {$group eq "cell" && [llength $stack] == 1 && $name eq $cell_name} {
                set found_cell 1
            }
            lappend stack [list $group $name]
            continue
        }
        if {[regexp {^\}\s*;?$} $line]} {
            if {![llength $stack]} {
                fail "Liberty line $number closes a group that was never opened"
            }
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[regexp {^\w+\s*\(.*\)\s*;?$} $line]} {
            continue
        }
        if {![regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value]} {
            fail "Liberty line $number not parsed: $line"
            continue
        }

        # Attributes of the library, its bus types and the cell's pins
        set depth [llength $stack]
        lassign [lindex $stack end] group name
        if {$depth == 1} {
            switch -- $attribute {
                time_unit { set time_unit $value }
                default_max_transition { set default $value }
            }
        } elseif {$depth == 2 && $group eq "type" && $attribute eq "bit_width"} {
            dict set widths $name $value
        } elseif {$depth >= 3 && [lindex $stack 1] eq [list cell $cell_name] && $group in {pin bus}} {
            if {![dict exists $pins $name]} {
                dict set pins $name [dict create kind $group]
                if {$depth == 4 && [lindex $stack 2 0] eq "bus"} {
                    dict set pins $name parent [lindex $stack 2 1]
                }
            }
            if {$attribute in {direction max_transition bus_type}} {
                dict set pins $name $attribute $value
            }
        }
    }
    if {$in_comment || $pending ne "" || [llength $stack]} {
        fail "Liberty $path ends inside a comment, line or group"
    }

    # Units and limits in ps
    set scales {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0}
    if {![regexp {^([0-9.]+)\s*(fs|ps|ns|us)$} $time_unit -> multiple unit] || ![string is double -strict $multiple]} {
        give_up "Liberty $path: time_unit '$time_unit' not understood"
    }
    set scale [expr {$multiple * [dict get $scales $unit]}]
    if {![string is double -strict $default] || $default <= 0} {
        give_up "Liberty $path: default_max_transition missing or not a positive number ('$default')"
    }
    set default [expr {$default * $scale}]
    if {!$found_cell} {
        give_up "Liberty $path has no cell $cell_name"
    }

    set inputs {}
    set bits 0
    dict for {name attributes} $pins {
        set direction ""
        if {[dict exists $attributes direction]} {
            set direction [dict get $attributes direction]
        } elseif {[dict exists $attributes parent] && [dict exists $pins [dict get $attributes parent] direction]} {
            set direction [dict get $pins [dict get $attributes parent] direction]
        }
        if {$direction eq ""} {
            fail "Liberty $path: pin $name has no direction"
            continue
        }
        if {$direction ne "input"} {
            continue
        }
        set limit $default
        if {[dict exists $attributes max_transition]} {
            set own [dict get $attributes max_transition]
            if {![string is double -strict $own] || $own <= 0} {
                fail "Liberty $path: pin $name max_transition '$own' not a positive number"
                continue
            }
            set limit [expr {min($limit, $own * $scale)}]
        }
        if {[dict exists $attributes parent]} {
            set parent [dict get $attributes parent]
            if {[dict exists $inputs $parent]} {
                set limit [expr {min($limit, [dict get $inputs $parent])}]
            }
            dict set inputs $name $limit
            continue
        }
        dict set inputs $name $limit
        if {[dict get $attributes kind] eq "pin"} {
            incr bits
        } elseif {[dict exists $attributes bus_type] && [dict exists $widths [dict get $attributes bus_type]]} {
            incr bits [dict get $widths [dict get $attributes bus_type]]
        } else {
            fail "Liberty $path: bus $name has no known width"
        }
    }
    return [list $default $inputs $bits]
}

# Limits
set start [clock seconds]
set cell_name fakeregfile_64x64
set libraries [library_files [string toupper $corner]]
set liberty [lsearch -inline -glob $libraries */$cell_name.lib]
if {$liberty eq ""} {
    give_up "the $corner corner loads no Liberty for $cell_name"
}
lassign [liberty_limits $liberty $cell_name] default limits bits
set override ""
if {[info exists ::env(REGFILE_SLEW_LIMIT_PS)] && $::env(REGFILE_SLEW_LIMIT_PS) ne ""} {
    set override $::env(REGFILE_SLEW_LIMIT_PS)
    if {![string is double -strict $override] || $override <= 0} {
        give_up "REGFILE_SLEW_LIMIT_PS '$override' is not a positive number"
    }
}

# REGFILE_SLEW_LIMIT_PS can only lower a limit, so that it never hides a pin
# over the Liberty's
proc pin_limit {port} {
    global limits override
    if {[dict exists $limits $port]} {
        set limit [dict get $limits $port]
    } elseif {[regexp {^(.*)\[\d+\]$} $port -> bus] && [dict exists $limits $bus]} {
        set limit [dict get $limits $bus]
    } else {
        return ""
    }
    if {$override ne ""} {
        set limit [expr {min($limit, $override)}]
    }
    return $limit
}

# Session
set odb $::env(REGFILE_SLEW_ODB)
set spef $::env(REGFILE_SLEW_SPEF)
need_file $odb
need_file $spef
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$odb holds no block"
}
foreach file $libraries {
    need_file $file
    read_liberty $file
}

# The port budgets in the SDC count from the built clock trees, so the
# parasitics go in first and once more after the SDC's drivers and loads
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] not propagated"
    }
}
sta::worst_slack_cmd max

# Routed length per layer (um) of a net's wire
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
proc route_lengths {net} {
    global decoder dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$previous ne ""} {
                set previous [list [lindex $previous 0] [[$decoder getLayer] getName]]
            }
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && [lindex $previous 1] eq $layer} {
                lassign [lindex $previous 0] x y
                dict incr lengths $layer [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            }
            set previous [list $point $layer]
        }
    }
    set result {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        dict set result $layer [expr {double([dict get $lengths $layer]) / $dbu}]
    }
    return $result
}

# Register-file instances
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell_name} {
        lappend instances [$inst getName]
    }
}
set instances [lsort $instances]
if {![llength $instances]} {
    give_up "no $cell_name instance in $odb"
}

# Slew, limit and driver of every input pin
set rows {}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
        fail "$instance not found by the timer"
        continue
    }
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pins] != $bits} {
        fail "$instance has [llength $pins] input pins, the Liberty $bits"
    }
    foreach pin $pins {
        set port [get_property $pin name]
        set limit [pin_limit $port]
        if {$limit eq ""} {
            fail "$instance/$port has no limit in the Liberty"
            continue
        }
        # The kit's tie cells have no timing arc, so on a tie net the slew is
        # the routed wire's alone and the same at every corner
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        # A slew of exactly zero is what the timer gives a pin it never reached
        if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
            fail "$instance/$port has no slew (rise '$rise', fall '$fall')"
            continue
        }

        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            fail "$instance/$port has no net"
            continue
        }
        set drivers {}
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver_cell [get_cells -of_objects $driver]
            lappend drivers [list [get_property $driver_cell ref_name] [get_full_name $driver]]
        }
        foreach port_driver [get_ports -quiet -of_objects $net -filter "direction == input"] {
            lappend drivers [list port [get_full_name $port_driver]]
        }
        if {[llength $drivers] != 1} {
            fail "$instance/$port net [get_full_name $net] has [llength $drivers] drivers"
            continue
        }
        lassign [lindex $drivers 0] driver_cell driver_name
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set lengths [route_lengths [sta::sta_to_db_net $net]]
        set length -
        set layers -
        if {[dict size $lengths]} {
            set length [format %.1f [tcl::mathop::+ {*}[dict values $lengths]]]
            set layers {}
            dict for {layer value} $lengths {
                lappend layers [format %s:%.1f $layer $value]
            }
            set layers [join $layers ,]
        }

        set worst [expr {max($rise, $fall)}]
        lappend rows [list $instance $port $rise $fall $limit [expr {$limit - $worst}] \
            [get_full_name $net] $loads $length $layers $driver_cell $driver_name]
    }
}
if {![llength $rows]} {
    give_up "no register-file pin measured"
}

# Report, worst margin first
set rows [lsort -real -index 5 $rows]
set report [open $out/report.txt w]
puts $report "Register-file input slew at $corner ([llength $instances] instances of $cell_name, [llength $rows] pins)"
puts $report "Database $odb, parasitics $spef, constraints constraints/func.sdc with propagated clocks"
puts $report [format "Limit: default_max_transition %.1f ps from %s, smaller pin-level max_transition where given" $default $liberty]
if {$override ne ""} {
    puts $report [format "Limit lowered to at most %.1f ps by REGFILE_SLEW_LIMIT_PS" $override]
}
puts $report ""
set layout "%-6s %-44s %-14s %7s %7s %7s %7s %-4s  %-56s %5s %8s %-32s %-22s %s"
puts $report [format $layout corner instance pin rise fall limit margin ok net loads "wire_um" "layers_um" "driver_cell" "driver_pin"]
set over 0
foreach row $rows {
    lassign $row instance port rise fall limit margin net loads length layers driver_cell driver_name
    set result ok
    if {$margin < 0} {
        set result OVER
        incr over
    }
    puts $report [format "%-6s %-44s %-14s %7.1f %7.1f %7.1f %7.1f %-4s  %-56s %5d %8s %-32s %-22s %s" $corner $instance $port \
        $rise $fall $limit $margin $result $net $loads $length $layers $driver_cell $driver_name]
}
close $report
if {$over} {
    fail "$over pins over the limit"
}

# Summary
lassign [lindex $rows 0] instance port rise fall limit margin
set summary [open $out/summary.txt w]
puts $summary [format "%s pins %d worst %.1f %s/%s limit %.1f over %d seconds %d" $corner [llength $rows] \
    [expr {max($rise, $fall)}] $instance $port $limit $over [expr {[clock seconds] - $start}]]
close $summary

close $failures
close [open $out/done w]
