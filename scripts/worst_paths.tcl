# Ten worst endpoints of each path group at one corner: setup at SS, hold at FF
# Usage: WORST_ODB=build/achillea_lin/6_final.odb WORST_SPEF=x.spef WORST_CORNER=SS|FF
#        [WORST_MODE=func|shift] [WORST_OUT=file] openroad -exit -no_init scripts/worst_paths.tcl

source flow/common.tcl
set corner $::env(WORST_CORNER)
set mode [expr {[info exists ::env(WORST_MODE)] ? $::env(WORST_MODE) : "func"}]
set odb $::env(WORST_ODB)
set spef $::env(WORST_SPEF)
set count 10
array set check_of {SS setup FF hold}
if {![info exists check_of($corner)]} {
    error "worst_paths: corner $corner, expected SS (setup) or FF (hold)"
}
set check $check_of($corner)
set side [expr {$check eq "setup" ? "max" : "min"}]
foreach path [list $odb $spef constraints/$mode.sdc] {
    if {![file readable $path]} {
        error "worst_paths: cannot read $path"
    }
}

read_db $odb
foreach file [library_files $corner] {
    read_liberty $file
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc in_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Depth and the largest cell and wire delays after the startpoint. A step into
# a driver pin is a cell's delay, a step into a load pin the net's.
proc data_path {end} {
    set points [get_property $end points]
    set depth 0
    set cell_delay 0.0
    set cell ""
    set wire_delay 0.0
    set wire ""
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                incr depth
                if {$step > $cell_delay} {
                    set instance [$pin instance]
                    set cell_delay $step
                    set cell "[get_full_name $instance] ([get_property $instance ref_name])"
                }
            } elseif {$step > $wire_delay} {
                set wire_delay $step
                set wire [get_full_name [$pin net]]
            }
        }
        set previous $arrival
    }
    return [list $depth $cell_delay $cell $wire_delay $wire]
}

# Clock latency at a register's clock pin, late or early as side says. Every
# clock here rises at time 0, so the arrival of a clock tag is its latency.
proc register_latency {instance side} {
    foreach pin [get_pins -of_objects $instance] {
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set latency ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*(clock *" [$path tag]]} {
                set time [in_ps [$path arrival]]
                if {$latency eq "" || ($side eq "max") == ($time > $latency)} {
                    set latency $time
                }
            }
        }
        $paths finish
        if {$latency ne ""} {
            return $latency
        }
    }
    error "worst_paths: no clock arrival at [get_full_name $instance]"
}

set out [expr {[info exists ::env(WORST_OUT)] ? $::env(WORST_OUT) : "/dev/stdout"}]
set file [open $out w]
puts $file "Worst $check endpoints by path group, mode $mode, corner $corner"
puts $file "Database $odb, parasitics $spef"
puts $file "Times in ps. launch: clock latency at the launching register, or the arrival at an input port"
puts $file "(its external delay and reference latency); capture: clock latency at the capturing register"
puts $file "(0 at an output port); skew: capture less launch; data: launch to endpoint, clock-to-output"
puts $file "included; depth: cells on the data path after the startpoint."
# The path ends are read out first: the clock latencies of their registers
# are looked up afterwards, since a clock search frees the path ends.
foreach group [lsort [sta::path_group_names]] {
    set rows {}
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count $count -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set from_port [$start is_top_level_port]
        lappend rows [list [in_ps [$end slack]] \
            [expr {$from_port ? "" : [get_full_name [$start instance]]}] \
            [get_property [lindex [get_property $end points] 0] arrival] \
            [expr {[$end is_output_delay] ? 0.0 : [in_ps [$end target_clk_delay]]}] \
            [in_ps [$end data_arrival_time]] [in_ps [$end margin]] \
            [get_full_name $start] [get_full_name [get_property $end endpoint]] \
            [data_path $end] [expr {[$end is_path_delay] ? " (path delay exception)" : ""}] \
            [$end is_output_delay]]
    }
    if {![llength $rows]} {
        continue
    }
    puts $file ""
    puts $file "Path group $group, [llength $rows] worst endpoints"
    puts $file [format "%3s %7s %7s %7s %7s %7s %5s %6s  %-44s %-44s  %s" \
        "" slack launch capture skew data depth margin startpoint endpoint "largest cell delay; largest wire delay"]
    set rank 0
    foreach row $rows {
        incr rank
        lassign $row slack register start_arrival capture arrival margin startpoint endpoint path note to_output
        lassign $path depth cell_delay cell wire_delay wire
        if {$register eq ""} {
            set launch $start_arrival
            set skew -
        } else {
            set launch [register_latency [get_cells $register] $side]
            set skew [expr {$to_output ? "-" : [format %.1f [expr {$capture - $launch}]]}]
        }
        puts $file [format "%3d %7.1f %7.1f %7.1f %7s %7.1f %5d %6.1f  %-44s %-44s  %.1f %s; %.1f %s%s" \
            $rank $slack $launch $capture $skew [expr {$arrival - $launch}] $depth $margin \
            $startpoint $endpoint $cell_delay $cell $wire_delay $wire $note]
    }
}
close $file
