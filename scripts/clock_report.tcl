# Clock tree, port-register and Gray-bus figures at one corner, run by scripts/clock_report.sh

source flow/common.tcl
set corner $::env(CLOCK_REPORT_CORNER)
set out $::env(CLOCK_REPORT_DIR)
file mkdir $out

# Limits (ps)
set skew_limit 80.0
set insertion_limit 350.0
set port_spread_limit 30.0
set launch_limit 600.0
set bit_skew_limit 150.0

set failures [open $out/failures.txt w]
proc fail {section text} {
    global failures corner
    puts $failures "$section $corner $text"
    flush $failures
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

# Session
# One corner per session, because with several corners loaded the clock
# latencies of one corner are mixed into the other's arrivals.
set odb $::env(CLOCK_REPORT_ODB)
set spef $::env(CLOCK_REPORT_SPEF)
read_db $odb
foreach file [library_files [string toupper $corner]] {
    read_liberty $file
}
read_sdc constraints/flow.sdc
set_flow_rc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes (no SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement (no SPEF)"
}

# The port budgets count from the mean clock arrival only once the trees are marked built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/flow.sdc
# The SDC's drivers and loads leave the port nets stale until the parasitics are read or estimated again
if {$spef ne ""} {
    read_spef $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Arrivals up to date, then the session's inputs on record
sta::worst_slack_cmd max

set notes [open $out/notes.txt w]
puts $notes "$corner: $odb, parasitics $parasitics"
close $notes

# Arrivals
# Latencies in ps from the clock's own edge. For a clock pin only clock tags
# count, for a data pin only data tags.
proc arrivals {pin clock transitions side {want_clock 1}} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach rf $transitions {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> name mark] || $name ne $clock} {
                    continue
                }
                if {[string match "*(clock *" $tag] != $want_clock} {
                    continue
                }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                lappend found [picoseconds [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
            }
            $paths finish
        }
    }
    return $found
}

# Late latency of a sink's active edge (falling for the kit's DFFL and SDFL flops)
proc clock_latency {pin clock {side max}} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set transition [expr {[string match {*DFFL*} $master] ? "fall" : "rise"}]
    set times [arrivals $pin $clock $transition $side]
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$times]
}

# Sinks
# Flop clock pins and every register-file pin that carries a clock (rclk has
# a clock-to-output arc, wclk only checks, so all_registers lists just rclk).
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            dict set sink_pins [get_full_name $pin] $pin
        }
    }
}

# {clock {pin latency}} and {instance {clock latency}}
set domains {}
set sink_cells {}
set unclocked {}
dict for {name pin} $sink_pins {
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks]} {
        lappend unclocked $name
        continue
    }
    foreach clock $pin_clocks {
        set clock_name [get_name $clock]
        set latency [clock_latency $pin $clock_name]
        if {$latency eq ""} {
            fail skew "$clock_name no arrival at $name"
            continue
        }
        dict set domains $clock_name $name $latency
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $sink_cells $cell $clock_name] || $latency > [dict get $sink_cells $cell $clock_name]} {
            dict set sink_cells $cell $clock_name $latency
        }
    }
}
if {[llength $unclocked]} {
    fail skew "[llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
}

set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail skew "[get_name $clock] not propagated"
    }
}

# Skew and insertion delay
set table [open $out/skew.txt w]
foreach clock $clocks {
    if {![dict exists $domains $clock]} {
        fail skew "$clock no sinks found"
        puts $table [format "%-6s %-10s %7d %8s %8s %8s  %-4s  %s" $corner $clock 0 - - - FAIL -]
        continue
    }
    set sinks [lsort -real -stride 2 -index 1 [dict get $domains $clock]]
    lassign [lrange $sinks 0 1] first earliest
    lassign [lrange $sinks end-1 end] last insertion
    set skew [expr {$insertion - $earliest}]
    set result PASS
    if {$skew > $skew_limit} {
        fail skew [format "%s skew %.1f ps over %.0f (%s %.1f, %s %.1f)" $clock $skew $skew_limit $first $earliest $last $insertion]
        set result FAIL
    }
    if {$insertion > $insertion_limit} {
        fail skew [format "%s insertion %.1f ps over %.0f (%s)" $clock $insertion $insertion_limit $last]
        set result FAIL
    }
    puts $table [format "%-6s %-10s %7d %8.1f %8.1f %8.1f  %-4s  %s" $corner $clock [expr {[llength $sinks] / 2}] \
        $earliest $insertion $skew $result $last]
}
close $table

# Port registers
# Registers that capture from the block's inputs or launch to its outputs,
# each held to the mean clock arrival of its own clock's set.
proc port_registers {clock inputs outputs} {
    global sink_cells
    set cells {}
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
            lappend cells [get_full_name $cell]
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
            lappend cells [get_full_name $cell]
        }
    }
    set found {}
    foreach cell [lsort -unique $cells] {
        if {[dict exists $sink_cells $cell $clock]} {
            dict set found $cell [dict get $sink_cells $cell $clock]
        }
    }
    return $found
}

set core_ports {ddc_* pkt_* sysref}
set port_sets [dict create core_clk [port_registers core_clk \
    [get_ports -quiet $core_ports -filter "direction == input"] \
    [get_ports -quiet $core_ports -filter "direction == output"]]]
foreach lane {0 1 2 3} {
    dict set port_sets lane${lane}_clk [port_registers lane${lane}_clk [get_ports lane${lane}_code*] {}]
}

set table [open $out/ports.txt w]
dict for {clock registers} $port_sets {
    if {![dict size $registers]} {
        fail ports "$clock no port registers found"
        puts $table [format "%-6s %-10s %9d %8s %8s %8s  %-4s  %s" $corner $clock 0 - - - FAIL -]
        continue
    }
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst ""
    set worst_offset 0.0
    dict for {cell latency} $registers {
        if {$worst eq "" || abs($latency - $mean) > abs($worst_offset)} {
            set worst $cell
            set worst_offset [expr {$latency - $mean}]
        }
    }
    set result PASS
    if {abs($worst_offset) > $port_spread_limit} {
        fail ports [format "%s %s %+.1f ps from the mean" $clock $worst $worst_offset]
        set result FAIL
    }
    puts $table [format "%-6s %-10s %9d %8.1f %8.1f %8.1f  %-4s  %s" $corner $clock [llength $values] $mean \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] $result $worst]
}
close $table

# Gray write pointers
# Per bit: the launch delay is the late arrival at the first stage's D less
# the late clock arrival at the pointer flop. The latency count runs from the
# lane edge at its reference to the core edge at its reference, the mean
# register clock arrivals that the port budgets count from. Those means take
# each register midway between its early and late arrival, so the offset
# does too: a lane edge at phase p after the counting core edge is caught at
# that edge if p + offset <= 0, with offset = D - lane reference + setup -
# (capture clock - core reference), each arrival midway between early and
# late. The window shows how far on-chip variation can move the offset: late
# D and early capture clock against early D and late capture clock. The
# first stage's hold time is not counted.
set period [get_property [get_clocks core_clk] period]
set core_reference [mean_clock_arrival core_clk]
set bits_table [open $out/gray_bits.txt w]
set lanes_table [open $out/gray_lanes.txt w]
set band_table [open $out/band.txt w]
set offsets_table [open $out/offsets.txt w]
set windows_table [open $out/offsets_window.txt w]
foreach lane {0 1 2 3} {
    set clock lane${lane}_clk
    set lane_reference [mean_clock_arrival $clock]
    set pointers {}
    foreach cell [get_cells -quiet u_rx${lane}.wr_gray_q*] {
        if {[regexp {wr_gray_q\[(\d+)\]} [get_full_name $cell] -> bit]} {
            dict set pointers $bit $cell
        }
    }
    set stages {}
    foreach cell [get_cells -quiet u_rx${lane}.u_gray_sync.stage1_q*] {
        if {[regexp {stage1_q\[(\d+)\]} [get_full_name $cell] -> bit]} {
            dict set stages $bit $cell
        }
    }
    if {![dict size $pointers] || [lsort [dict keys $pointers]] ne [lsort [dict keys $stages]]} {
        fail gray "lane$lane pointer bits [lsort [dict keys $pointers]] against first-stage bits [lsort [dict keys $stages]]"
        fail band "lane$lane not measured"
        puts $lanes_table [format "%-6s %-5s %10s %10s  %s" $corner lane$lane - - FAIL]
        continue
    }

    set launches {}
    set late_arrivals {}
    set offsets {}
    set window_highs {}
    set window_lows {}
    set measured 1
    foreach bit [lsort -integer [dict keys $pointers]] {
        set pointer [dict get $pointers $bit]
        set stage [dict get $stages $bit]
        set pointer_clock [clock_latency [get_pins [get_full_name $pointer]/CLK] $clock]
        set pointer_early [clock_latency [get_pins [get_full_name $pointer]/CLK] $clock min]
        set capture_late [clock_latency [get_pins [get_full_name $stage]/CLK] core_clk]
        set capture_early [clock_latency [get_pins [get_full_name $stage]/CLK] core_clk min]
        set data_pin [get_pins [get_full_name $stage]/D]
        set late [arrivals $data_pin $clock {rise fall} max 0]
        set early [arrivals $data_pin $clock {rise fall} min 0]
        set path [find_timing_paths -from $pointer -to $data_pin -path_delay max]
        if {$pointer_clock eq "" || $pointer_early eq "" || $capture_late eq "" || $capture_early eq "" || ![llength $late] || ![llength $early] || ![llength $path]} {
            fail gray "lane$lane bit $bit not measured"
            fail band "lane$lane bit $bit not measured"
            set measured 0
            continue
        }
        set late [tcl::mathfunc::max {*}$late]
        set early [tcl::mathfunc::min {*}$early]
        set setup [picoseconds [[lindex $path 0] margin]]
        set launch [expr {$late - $pointer_clock}]
        set offset [expr {($late + $early) / 2.0 - $lane_reference + $setup - (($capture_late + $capture_early) / 2.0 - $core_reference)}]
        set window_high [expr {$late - $lane_reference + $setup - ($capture_early - $core_reference)}]
        set window_low [expr {$early - $lane_reference - ($capture_late - $core_reference)}]
        lappend launches $launch
        lappend late_arrivals $late
        lappend offsets $offset
        lappend window_highs $window_high
        lappend window_lows $window_low
        if {$launch > $launch_limit} {
            fail gray [format "lane%d bit %d launch %.1f ps over %.0f" $lane $bit $launch $launch_limit]
        }
        puts $bits_table [format "%-6s %-5s %3d %9.1f %9.1f %9.1f %9.1f %7.1f %9.1f %9.1f %9.1f %9.1f" $corner lane$lane $bit \
            [expr {($pointer_clock + $pointer_early) / 2.0 - $lane_reference}] $launch $late $early $setup \
            [expr {($capture_late + $capture_early) / 2.0 - $core_reference}] $offset $window_low $window_high]
    }
    if {!$measured} {
        puts $lanes_table [format "%-6s %-5s %10s %10s  %s" $corner lane$lane - - FAIL]
        continue
    }

    set launch_max [tcl::mathfunc::max {*}$launches]
    set bit_skew [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
    set result PASS
    if {$launch_max > $launch_limit} {
        set result FAIL
    }
    if {$bit_skew > $bit_skew_limit} {
        fail gray [format "lane%d bit skew %.1f ps over %.0f" $lane $bit_skew $bit_skew_limit]
        set result FAIL
    }
    puts $lanes_table [format "%-6s %-5s %10.1f %10.1f  %s" $corner lane$lane $launch_max $bit_skew $result]

    # The band: lane edges between the counting boundary and some bit's decision point
    set offset_high [tcl::mathfunc::max {*}$offsets]
    set offset_low [tcl::mathfunc::min {*}$offsets]
    set band_low [expr {min(0.0, -$offset_high)}]
    set band_high [expr {max(0.0, -$offset_low)}]
    set width [expr {$band_high - $band_low}]
    set result PASS
    if {$width > 0.0} {
        fail band [format "lane%d band %.1f ps (lane edges %+.1f to %+.1f ps about the core edge)" $lane $width $band_low $band_high]
        set result FAIL
    }
    puts $band_table [format "%-6s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f%%  %s" $corner lane$lane \
        $lane_reference $core_reference $offset_low $offset_high \
        [tcl::mathfunc::min {*}$window_lows] [tcl::mathfunc::max {*}$window_highs] $band_low $width \
        [expr {100.0 * $width / $period}] $result]
    puts $offsets_table [format "%s %d %.1f %.1f" $corner $lane $offset_high $offset_low]
    puts $windows_table [format "%s %d %.1f %.1f" $corner $lane \
        [tcl::mathfunc::max {*}$window_highs] [tcl::mathfunc::min {*}$window_lows]]
}
close $bits_table
close $lanes_table
close $band_table
close $offsets_table
close $windows_table

close $failures
set done [open $out/done w]
close $done
