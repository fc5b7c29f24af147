# Timing views read back at one corner and in one mode, run by scripts/view_compare.sh
#
# Role flat times the routed netlist with its SPEF under the mode's sign-off SDC.
# Role model times the Liberty model as the only instance of an empty top, with
# the same clocks, drivers, loads and port budgets, and compares the two.

source flow/common.tcl
set role $::env(VIEW_COMPARE_ROLE)
set corner $::env(VIEW_COMPARE_CORNER)
set mode $::env(VIEW_COMPARE_MODE)
set out $::env(VIEW_COMPARE_DIR)
file mkdir $out
file delete $out/$role.done

proc give_up {reason} {
    global out role
    set file [open $out/$role.failed w]
    puts $file $reason
    close $file
    puts "view_compare: $reason"
    puts FAIL
    exit 1
}
file delete $out/$role.failed

proc need_file {path} {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}

proc in_ui {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Worst checked path end of a list: path delays (the asynchronous inputs'
# set_max_delay) are left out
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

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Port values (ps), as the model's arcs define them. Inputs: setup is the data
# delay from the port less the capture clock's delay from its port plus the
# library setup, hold the reverse. Outputs: the arrival after the launching
# edge, which is at time 0 for every clock here. The budgets cancel out.
proc port_values {file} {
    set clock_ports [clock_ports]
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set base [regsub {\[\d+\]$} $name {}]
        if {[get_property $port direction] eq "input"} {
            foreach {check side} {setup max hold min} {
                set end [worst_end [find_timing_paths -from $port -path_delay $side]]
                if {$end eq ""} {
                    continue
                }
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set data [expr {[in_ui [$end data_arrival_time]] - $start}]
                set capture [in_ui [$end target_clk_delay]]
                set margin [in_ui [$end margin]]
                if {$check eq "setup"} {
                    set value [expr {$data - $capture + $margin}]
                } else {
                    set value [expr {$capture - $data + $margin}]
                }
                puts $file [format "%s %s %s %s %.3f" $name $base [get_name [$end target_clk]] $check $value]
                incr count
            }
        } else {
            foreach {check side} {output_max max output_min min} {
                set end [worst_end [find_timing_paths -to $port -path_delay $side]]
                if {$end eq ""} {
                    continue
                }
                set value [in_ui [$end data_arrival_time]]
                puts $file [format "%s %s %s %s %.3f" $name $base [get_name [$end target_clk]] $check $value]
                incr count
            }
        }
    }
    return $count
}

# Flat timing
# The top's constraints are the sign-off SDC's clocks, drivers, loads and
# derates, with each port budget moved from the register nearest the mean clock
# arrival to the clock port by that mean: the top has no registers to refer to.
proc run_flat {} {
    global corner mode out
    set netlist $::env(VIEW_COMPARE_NETLIST)
    set spef $::env(VIEW_COMPARE_SPEF)
    need_file $netlist
    need_file $spef

    read_physical
    foreach file [library_files $corner] {
        read_liberty $file
    }
    read_verilog $netlist
    link_design achillea_lin
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    set file [open $out/flat.txt w]
    set count [port_values $file]
    close $file
    if {$count == 0} {
        give_up "no port path found in the flat netlist"
    }

    # Mean clock arrival and the spread of the registers' arrivals
    set file [open $out/clocks.txt w]
    set means {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [::clock_arrival::measure $name] - pins corner_means
        if {![dict size $corner_means]} {
            give_up "$name has no clock arrival at any register"
        }
        set times {}
        dict for {pin corners} $pins {
            lappend times [in_ui [lindex [dict values $corners] 0]]
        }
        set mean [mean_clock_arrival $name]
        dict set means $name $mean
        puts $file [format "%s %d %.1f %.1f %.1f" $name [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    close $file

    write_sdc -no_timestamp $out/signoff.sdc
    set source [open $out/signoff.sdc]
    set top [open $out/top.sdc w]
    puts $top "# Top constraints of the [string toupper $corner] read-back in mode $mode"
    while {[gets $source line] >= 0} {
        if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)(\[get_ports .*\])$} \
                $line -> direction value clock flags ports]} {
            set flags [regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $flags {}]
            set offset [dict get $means $clock]
            if {$direction eq "output"} {
                set offset [expr {-$offset}]
            }
            puts $top [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" \
                $direction [expr {$value + $offset}] $clock $flags $ports]
        } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_input_transition|set_timing_derate|set_case_analysis) } $line] \
                && ![regexp {get_(pins|cells|lib_cells|nets)} $line]} {
            puts $top $line
        }
    }
    close $source
    close $top
}

# Model in an empty top
proc run_model {} {
    global corner mode out platform_dir
    set lef $::env(VIEW_COMPARE_LEF)
    set lib $::env(VIEW_COMPARE_LIB)
    set min_lib $::env(VIEW_COMPARE_MIN_LIB)
    set netlist $::env(VIEW_COMPARE_NETLIST)
    set limit $::env(VIEW_COMPARE_LIMIT)
    foreach path [list $lef $lib $min_lib $netlist $out/flat.txt $out/top.sdc] {
        need_file $path
    }

    # The top's ports are the block's, each wired to the pin of the same name
    set source [open $netlist]
    set declarations {}
    set names {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $names]} {
            break
        }
    }
    close $source
    if {![llength $names]} {
        give_up "no port declarations in $netlist"
    }
    set connections {}
    foreach name $names {
        lappend connections "        .$name\($name\)"
    }
    set top [open $out/top.v w]
    puts $top "module achillea_lin_top ([join $names {, }]);"
    puts $top [join $declarations "\n"]
    puts $top "    achillea_lin u_block (\n[join $connections ",\n"]\n    );"
    puts $top "endmodule"
    close $top

    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    foreach file [library_files $corner] {
        read_liberty $file
    }
    read_liberty -max $lib
    read_liberty -min $min_lib
    read_verilog $out/top.v
    link_design achillea_lin_top
    set master [get_property [get_cells u_block] ref_name]
    if {[get_lib_cells -quiet */achillea_lin] eq "" || $master ne "achillea_lin"} {
        give_up "the top's instance is not the Liberty model achillea_lin"
    }
    read_sdc $out/top.sdc

    set file [open $out/model.txt w]
    port_values $file
    close $file
    compare $limit
}

proc read_values {path} {
    set values {}
    set source [open $path]
    while {[gets $source line] >= 0} {
        lassign $line port base clock check value
        dict set values $port $check [list "$base $clock" $value]
    }
    close $source
    return $values
}

# Group worst values and the largest difference of any one port
proc compare {limit} {
    global out corner mode
    set flat [read_values $out/flat.txt]
    set model [read_values $out/model.txt]
    set order {setup hold output_max output_min}
    set groups {}
    set problems {}
    foreach port [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
        foreach check $order {
            set in_flat [dict exists $flat $port $check]
            set in_model [dict exists $model $port $check]
            if {!$in_flat && !$in_model} {
                continue
            }
            if {$in_flat != $in_model} {
                lappend problems "$port $check timed only in the [expr {$in_flat ? {flat netlist} : {model}}]"
                continue
            }
            lassign [dict get $flat $port $check] group flat_value
            lassign [dict get $model $port $check] model_group model_value
            if {$model_group ne $group} {
                lappend problems "$port $check against $model_group in the model, $group flat"
                continue
            }
            dict lappend groups [list {*}$group $check] [list $port $model_value $flat_value]
        }
    }

    set table [open $out/table.txt w]
    puts $table "View read-back, mode $mode, corner $corner: the Liberty model in an empty top against"
    puts $table "flat timing of the routed netlist with its SPEF (ps; a difference over $limit ps fails)"
    puts $table [format "%-16s %-10s %-10s %5s %9s %9s %8s %8s  %-16s %s" \
        group clock check ports model flat diff "port diff" "worst port" result]
    set failed 0
    set keys [dict keys $groups]
    foreach group [lsort -unique [lmap key $keys {lrange $key 0 1}]] {
        lassign $group base clock
        foreach check $order {
            if {[list $base $clock $check] ni $keys} {
                continue
            }
            set rows [dict get $groups [list $base $clock $check]]
            set pick [expr {$check eq "output_min" ? "min" : "max"}]
            set model_worst [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 1}]]
            set flat_worst [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 2}]]
            set largest 0.0
            set largest_port ""
            foreach row $rows {
                lassign $row port model_value flat_value
                set difference [expr {$model_value - $flat_value}]
                if {$largest_port eq "" || abs($difference) > abs($largest)} {
                    set largest $difference
                    set largest_port $port
                }
            }
            set difference [expr {$model_worst - $flat_worst}]
            set result PASS
            if {abs($difference) > $limit || abs($largest) > $limit} {
                set result FAIL
                incr failed
            }
            puts $table [format "%-16s %-10s %-10s %5d %9.1f %9.1f %8.1f %8.1f  %-16s %s" \
                $base $clock $check [llength $rows] $model_worst $flat_worst $difference $largest $largest_port $result]
        }
    }

    # Ports without arcs on either side: the asynchronous inputs and those held by case analysis
    set untimed {}
    set clock_ports [clock_ports]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $flat $name] && ![dict exists $model $name] && $name ni $clock_ports} {
            lappend untimed $name
        }
    }
    puts $table "Not timed at the ports in either: [join $untimed {, }]"
    foreach problem $problems {
        puts $table "FAIL $problem"
    }
    if {![dict size $groups]} {
        puts $table "FAIL no port was timed in both"
        incr failed
    }
    if {$failed || [llength $problems]} {
        puts $table "FAIL $mode $corner: [expr {$failed + [llength $problems]}] items"
    } else {
        puts $table "PASS $mode $corner"
    }
    close $table
    puts [exec cat $out/table.txt]
}

if {$role eq "flat"} {
    run_flat
} elseif {$role eq "model"} {
    run_model
} else {
    give_up "unknown role $role"
}
close [open $out/$role.done w]
