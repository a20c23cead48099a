# Insertion delay and skew of each clock tree and region, read from the loaded database with propagated clocks.

set clock_sink_pins {CLK GATE_N A_CLK B_CLK}

proc clock_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : $net}
}

# Every pin that a clock net reaches through the tree's buffers and gates, as {iterm region kind}. A region starts
# at one of the root gates; a leaf gate from synthesis stays in its parent's region.
proc clock_tree_sinks {net region} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
            set inner $region
            foreach root $::clock_root_cells {
                if {[$inst getName] eq "$root.u_cell"} { set inner [string map {u_cg_ ""} $root] }
            }
            lappend found [list $iterm $region gate]
            lappend found {*}[clock_tree_sinks [clock_net_of $inst GCLK] $inner]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [clock_net_of $inst [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {$output ne ""} { lappend found {*}[clock_tree_sinks $output $region] }
        } elseif {[string match sg13g2_mux2_* $master]} {
            continue
        } elseif {[[$inst getMaster] isBlock]} {
            lappend found [list $iterm $region macro]
        } elseif {$pin in $::clock_sink_pins} {
            lappend found [list $iterm $region register]
        } else {
            lappend found [list $iterm $region data]
        }
    }
    return $found
}

# Late arrival of the clock's rising edge at a pin, in ns, or an empty string where the clock does not reach it.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return $late
}

proc report_clock_trees {file stage} {
    set block [ord::get_db_block]
    set trees {}
    set mux_core [$block findInst u_clk_mux_core.u_cell]
    set mux_ring [$block findInst u_clk_mux_ring.u_cell]
    lappend trees clk [clock_tree_sinks [clock_net_of $mux_core X] clk_root]
    lappend trees ring_clk [clock_tree_sinks [clock_net_of $mux_ring X] ring_root]
    lappend trees tck [clock_tree_sinks [[$block findBTerm tck] getNet] tck]

    set scenes [lmap scene [sta::scenes] { $scene name }]
    set handle [open $file w]
    puts $handle "Clock trees after $stage: latency from the clock port to the sinks, late arrival in ns"
    puts $handle "Macro counts clock pins, two a macro. Skew is the spread of the register and macro arrivals in the row.\n"
    puts $handle [format "%-10s %-9s %9s %6s %5s %6s %7s %7s %7s %7s %7s" tree clock registers macro data corner gate min mean max skew]
    dict for {clock sinks} $trees {
        set regions [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]
        set root [lindex [lindex $sinks 0] 1]
        set regions [list $root {*}[lsearch -all -inline -not -exact $regions $root] all]
        foreach region $regions {
            set members [lmap sink $sinks {
                if {$region ne "all" && [lindex $sink 1] ne $region} continue
                set sink
            }]
            set counts [dict create register 0 macro 0 data 0 gate 0]
            foreach sink $members { dict incr counts [lindex $sink 2] }
            foreach scene $scenes {
                set times {}
                foreach sink $members {
                    if {[lindex $sink 2] ni {register macro}} continue
                    set iterm [lindex $sink 0]
                    set time [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock $scene]
                    if {$time ne ""} { lappend times $time }
                }
                set gate_time "-"
                foreach root $::clock_root_cells {
                    if {[string map {u_cg_ ""} $root] eq $region} {
                        set gate_time [clock_arrival "$root.u_cell/CLK" $clock $scene]
                    }
                }
                if {[llength $times] == 0} {
                    puts $handle [format "%-10s %-9s %9d %6d %5d %6s %7s %7s %7s %7s %7s" $region $clock \
                        [dict get $counts register] [dict get $counts macro] [dict get $counts data] $scene - - - - -]
                    continue
                }
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $handle [format "%-10s %-9s %9d %6d %5d %6s %7s %7.3f %7.3f %7.3f %7.3f" $region $clock \
                    [dict get $counts register] [dict get $counts macro] [dict get $counts data] $scene \
                    [expr {$gate_time eq "-" || $gate_time eq "" ? "-" : [format %.3f $gate_time]}] $low $mean $high [expr {$high - $low}]]
            }
        }
    }
    close $handle
    set handle [open $file]
    puts [read $handle]
    close $handle
}

# Buffer levels between a net's driver and its loads, for the reset trees.
proc report_buffer_levels {nets} {
    foreach net $nets {
        set frontier [list $net]
        set levels {}
        for {set level 0} {[llength $frontier]} {incr level} {
            set next {}
            foreach current $frontier {
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm X] getNet]
                    } else {
                        dict incr levels $level
                    }
                }
            }
            set frontier $next
        }
        set driver [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; [$iterm getInst] getName }]
        set counts [lmap {level count} $levels { string cat "$count at $level" }]
        puts "buffer levels from $driver: [join $counts {, }]"
    }
}
