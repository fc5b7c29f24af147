# Hand-off views of the routed block, one corner and one step to a session
#
# With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the next level. OpenSTA cannot take
# back a mode's constraints, so each mode gets a session of its own too.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set views $build/views
set reports $build/reports
file mkdir $views $reports
set spef $views/achillea_lin_$corner.spef
set port_slews $reports/view_port_slews_$corner.tcl

read_db $build/6_final.odb
foreach file [library_files $corner] {
    read_liberty $file
}

# Parasitics, and the slew that each input gets from the sign-off SDC's driver
if {$step eq "parasitics"} {
    # Abstract and netlist, written before extraction drops the router's patch wires
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $views/achillea_lin.lef
        write_verilog $views/achillea_lin.v
    }

    # The platform's extraction rules have one model, so both corners get the same values
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef

    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    # Input slews under the sign-off drivers
    set file [open $port_slews w]
    foreach port [all_inputs] {
        foreach side {max min} {
            foreach transition {rise fall} {
                puts $file [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $transition $side \
                    [get_property $port slew_${side}_$transition] [get_full_name $port]]
            }
        }
    }
    close $file
    exit
}

# Timing models of mode func or shift
set view_mode $step
set library achillea_lin_${view_mode}_$corner
read_spef $spef

# Constraints after the parasitics, so that the port budgets count from the
# extracted clock arrivals, and the SPEF again for the SDC's loads
set ::clock_tree_built 1
source constraints/views.tcl
source $port_slews
set_propagated_clock [all_clocks]
read_spef $spef

# Nothing may time the block between the SPEF and the model. After a search
# there, write_timing_model took that search's derated arrivals into every
# clock-to-output table (30 to 40 ps too late at SS), although it sets the
# derates aside.
write_timing_model -library_name $library $views/$library.lib

# Mean clock arrival from each clock pin, which the port budgets count from
set means {}
foreach clock [all_clocks] {
    lappend means [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# OCV at the ports
# write_timing_model sets the derates aside, so its setup and hold values
# leave out the block's own 5% OCV, which the chip cannot add to a check arc:
# up to 28 ps at SS, all of it optimistic. Each input's values are therefore
# replaced by those of the derated paths. The model also has one
# clock-to-output arc an output, the late one, which the chip derates as any
# cell. An output launched from several registers then reads its hold far too
# late, so a second library for the early analysis (read_liberty -min) takes
# each output's earliest path.
proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_output_delay])} {
            continue
        }
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# {port {setup|hold {clock {rise|fall ps}}}}, as the model's check arcs count
set checks {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach {check side} {setup max hold min} {
        foreach transition {rise fall} {
            set end [worst_end [find_timing_paths -${transition}_from $port -path_delay $side]]
            if {$end eq ""} {
                continue
            }
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
            set capture [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set clock [lindex [get_property [$end target_clk] sources] 0]
            if {$check eq "setup"} {
                set value [expr {$data - $capture + $margin}]
            } else {
                set value [expr {$capture - $data + $margin}]
            }
            dict set checks $name $check [get_full_name $clock] $transition $value
        }
    }
}

# {port {rise|fall ps}}: earliest less latest clock-to-output, without derates
unset_timing_derate
set early {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        set arrivals {}
        foreach side {max min} {
            set end [worst_end [find_timing_paths -${transition}_to $port -path_delay $side]]
            if {$end ne ""} {
                lappend arrivals [sta::time_sta_ui [$end data_arrival_time]]
            }
        }
        if {[llength $arrivals] == 2} {
            dict set early $name $transition [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
        }
    }
}

# The model's text, one value at a time: the check values of each input
# replaced, and for the early library each clock-to-output table shifted
proc rewrite_model {source_path late_path early_path} {
    global checks early library
    set source [open $source_path]
    set late [open $late_path w]
    set early_file [open $early_path w]
    set pin ""
    set related ""
    set type ""
    set table ""
    set replaced 0
    set shifted 0
    set largest 0.0
    while {[gets $source line] >= 0} {
        set early_line $line
        if {[regexp {^\s*library \((\S+)\)} $line -> name]} {
            set early_line [string map [list $name ${name}_min] $line]
        } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> table]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] && $table ne ""} {
            set check [string map {_rising "" _falling ""} $type]
            if {$check in {setup hold} && [dict exists $checks $pin $check $related $table]} {
                set value [dict get $checks $pin $check $related $table]
                set largest [expr {max($largest, abs($value - $numbers))}]
                set line [format {%svalues("%.5f");} $indent $value]
                set early_line $line
                dict unset checks $pin $check $related $table
                incr replaced
            } elseif {$type eq "rising_edge" && [dict exists $early $pin $table]} {
                set offset [dict get $early $pin $table]
                set values [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $offset}]}]
                set early_line [format {%svalues("%s");} $indent [join $values ,]]
                incr shifted
            }
            set table ""
        }
        puts $late $line
        puts $early_file $early_line
    }
    close $source
    close $late
    close $early_file

    # A measured value without its arc in the model means the two disagree on the ports
    set left {}
    dict for {pin pin_checks} $checks {
        dict for {check clocks} $pin_checks {
            dict for {clock transitions} $clocks {
                if {[dict size $transitions]} {
                    lappend left "$pin $check $clock"
                }
            }
        }
    }
    if {[llength $left]} {
        error "$library: no arc in the model for [llength $left] measured checks, first [lindex $left 0]"
    }
    return [list $replaced $shifted $largest]
}

file rename -force $views/$library.lib $views/$library.nominal
lassign [rewrite_model $views/$library.nominal $views/$library.lib $views/${library}_min.lib] replaced shifted largest
file delete $views/$library.nominal
set file [open $reports/views_$library.txt w]
puts $file [format "%s: %d check values replaced by the derated ones (largest change %.1f ps), %d clock-to-output tables shifted in %s_min" \
    $library $replaced $largest $shifted $library]
puts $file "$library: mean clock arrival from the pin, [join $means {, }]"
close $file
puts [exec cat $reports/views_$library.txt]

# The sign-off SDC as read, with its derates and drivers back
if {$corner eq "SS"} {
    source constraints/derates.tcl
    restore_port_drivers
    write_sdc -no_timestamp $views/achillea_lin_$view_mode.sdc
}
