source [file dirname [info script]]/setup.tcl
source $project/flow/clock_report.tcl
source $project/flow/scan.tcl
source $project/flow/extraction.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc -mode func $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# TEST MODES
# Shift and capture are timed beside the functional mode, so that hold repair also sees the chain links and the
# scan enable into registers whose clock the skew step delays. Their scenes take each round's extraction.
set test_modes {shift capture}
foreach mode $test_modes {
    read_sdc -mode $mode $project/constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set corner_libraries [dict create slow [lmap library [get_libs *slow*] { get_name $library }] \
    fast [lmap library [get_libs *fast*] { get_name $library }]]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO TIES
# Each constant input of a macro (byte masks, A_DLY) gets a tie cell of its own, placed outside the halo in front of
# its pin. Shared and buffered by repair, 16 mask pins hung on one inverter across a context bank's edge and broke the
# macro's 0.595 ns slew limit by 9 ps (run part-6). The buffers and inverters that drove them are removed once
# unloaded.
proc constant_value {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_tielo { return $inverted }
            sg13g2_tiehi { return [expr {!$inverted}] }
            sg13g2_buf_* - sg13g2_dlygate* { set net [inst_net $cell A] }
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [inst_net $cell A] }
            default { return "" }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

proc drop_unloaded {net} {
    while {$net ne "" && ![has_loads $net]} {
        set driver [net_driver $net]
        set next ""
        if {$driver ne ""} {
            set cell [$driver getInst]
            if {![string match sg13g2_tie* [[$cell getMaster] getName]]} { set next [inst_net $cell A] }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc tie_macro_pins {} {
    global macro_halo
    set block [ord::get_db_block]
    set offset [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
    set tied 0
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach macro $macros {
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set value [constant_value $net]
            if {$value eq ""} continue
            set tie [new_inst [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] macro_tie]
            set tie_net [new_net macro_tie_net]
            $iterm disconnect
            $iterm connect $tie_net
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $tie_net
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                0 { set x [expr {[$box xMin] - $offset}] }
                1 { set x [expr {[$box xMax] + $offset}] }
                2 { set y [expr {[$box yMin] - $offset}] }
                3 { set y [expr {[$box yMax] + $offset}] }
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $tie_net setDoNotTouch 1
            drop_unloaded $net
            incr tied
        }
    }
    puts "macro ties: $tied pins"
}

# USEFUL SKEW
# Registers that miss setup while the paths that they launch have room take their clock later, through buffers of
# their own ahead of the clock pin, before the cells are sized. A register whose outputs have less room than its
# input needs takes what they can spare, which evens the slack of a loop between its registers. On the sixth layout
# 145 of the 186 registers that missed at sign-off had over 0.25 ns to spare on their outputs, while sizing alone
# stopped at -0.24 ns (run skew-1).
# A chain's first register keeps its clock: its scan input comes from a port with no delay, and a later clock broke
# hold in shift mode by 0.11 ns (run skew-2).
proc scan_head {name} {
    set net [inst_net [[ord::get_db_block] findInst $name] SCD]
    for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [inst_net [$driver getInst] A]
    }
    return 0
}

# The step is the mean delay of the skew buffers already in place, as the round's extraction times them; the first
# round counts the mean that sign-off read on the buffers of final-5 (run full-4).
proc skew_buffer_delay {} {
    global skew_step
    set total 0.0
    set count 0
    foreach buffer [get_cells -quiet skew_buf*] {
        set name [get_full_name $buffer]
        set total [expr {$total + [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { return $skew_step }
    puts [format "useful skew: %d buffers in place, %.3f ns each on the extraction" $count [expr {$total / $count}]]
    return [expr {$total / $count}]
}

# The registers at the ends of paths that miss setup, each as its cell, its clock pin, the path's slack and its
# room: the least setup slack of the paths that it launches. Ports, scan heads and cells without one clock pin or
# without outputs are left out.
proc late_registers {} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path_end endpoint]
        if {[get_property $end is_port] || [get_property $end direction] ne "input"} continue
        set cell [get_cells -of_objects $end]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $clock_pin] != 1 || [llength $outputs] == 0 || [scan_head [get_full_name $cell]]} continue
        set room 1e9
        foreach output $outputs {
            set room [expr {min($room, [get_property $output slack_max])}]
        }
        lappend found [list $cell $clock_pin [get_property $path_end slack] $room]
    }
    return $found
}

# Only flip-flops take a later clock. A clock gate or latch that misses setup while its outputs have room stops
# the ECO, because a later clock there moves the timing of every register behind it.
proc delay_late_captures {} {
    global skew_buffer skew_target skew_keep skew_limit skew_flops
    set step [skew_buffer_delay]
    set delays {}
    foreach register [late_registers] {
        lassign $register cell clock_pin slack room
        set need [expr {$skew_target - $slack}]
        set delay [expr {min($need, $room - $skew_keep)}]
        if {$delay < $step} continue
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {$master ni $skew_flops} {
            error "useful skew: [get_full_name $cell] ($master) misses setup with room on its outputs, and is no flip-flop"
        }
        lappend delays $clock_pin [expr {min(int(round($delay / $step)), $skew_limit)}]
    }
    set buffers 0
    foreach {clock_pin count} $delays {
        for {set n 0} {$n < $count} {incr n} {
            insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin -buffer_name skew_buf -net_name skew_net
            incr buffers
        }
    }
    puts "useful skew: [expr {[llength $delays] / 2}] registers take their clock later through $buffers buffers"
}
set skew_buffer sg13g2_buf_2
set skew_flops [lsort -unique [concat {*}$scan_flop_map]]
set skew_step 0.11                  ;# ns, first round
set skew_target 0.05                ;# ns of setup slack to reach
set skew_keep 0.05                  ;# ns left on the paths that the register launches
set skew_limit 4                    ;# buffers ahead of one clock pin

# REPAIR ROUNDS
# Each round times the routed design, repairs slew and load limits and hold, sizes cells on late paths and routes
# the touched nets again. The limits were broken by 17 pins after routing (run full-1).
# Each round reads the release's extraction (flow/extraction.tcl) into the corners and the test modes' scenes.
# Hold buffers and resized cells need room, so the decap cells leave the rows and come back before the router
# mends the nets. On the first routed layout two rounds of sizing took setup at slow from -1.39 ns to -0.45 ns and
# -0.35 ns (run eco-4). On the second, sizing stopped at -1.73 ns behind long nets from the slice parameters, and
# the first round with buffers reached -0.59 ns (run eco-5), so setup repair may add buffers.
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
    write_extraction eco_$round
    foreach corner [dict keys $extraction_spread] {
        read_spef -corner $corner $results/eco_${round}_$corner.spef
        read_spef -name ${corner}_$round $results/eco_${round}_$corner.spef
        foreach mode $test_modes {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef ${corner}_$round
        }
    }
    set_mode func
    report_wns
    report_tns
    report_worst_slack -min
    report_tns -min

    remove_fillers
    global_route -start_incremental
    if {$round == 1} { tie_macro_pins }
    delay_late_captures
    repair_design
    repair_timing -hold -hold_margin $hold_margin {*}[tool_args REPAIR_TOOL_ARGS]
    repair_timing -setup -setup_margin $setup_margin {*}[tool_args REPAIR_TOOL_ARGS]
    detailed_placement
    global_route -end_incremental
    place_decaps
    check_placement -verbose
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
        -output_drc $results/eco_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]
}

# MARGIN ROUND
# Release 1.3 ends the rounds with one more on a new extraction, whose setup repair aims at its goal's margin
# (ECO_SETUP_MARGIN) and changes few cells at a time in place. With that margin in the rounds' own repair the first
# round changed 13,000 nets and left the second at -0.76 ns (run r13-3).
if {[tool_args ECO_SETUP_MARGIN] ne ""} {
    read_scaled_extraction eco_margin
    report_wns
    report_worst_slack -min
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin [tool_args ECO_SETUP_MARGIN] {*}[tool_args MARGIN_TOOL_ARGS]
    repair_timing -hold -hold_margin $hold_margin {*}[tool_args MARGIN_TOOL_ARGS]
    detailed_placement
    global_route -end_incremental
    place_decaps
    check_placement -verbose
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
        -output_drc $results/eco_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]
}

# LAST SETUP MISSES
# Where a flop still misses setup behind a long last net that a small gate drives with a slow edge, a buffer at the
# gate drives the wire. Setup repair takes such a step back while other ends miss by as much: on release 1.2 a
# sg13g2_nor2_2 drove 63 fF to u_bin_seq.u_elem.state_q[1] with 0.43 ns of slew after the last round (run rel12).
# Release 1.2 sets ECO_LATE_NETS.
set late_net_buffer sg13g2_buf_8
set late_net_wire 0.02                ;# pF of wire on the flop's net
set late_net_slew 0.2                 ;# ns at the flop's pin
set late_skew_buffer sg13g2_buf_1
set late_skew_step 0.08               ;# ns, one sg13g2_buf_1 into a clock pin at slow
if {[info exists ::env(ECO_LATE_NETS)] && $::env(ECO_LATE_NETS) ne ""} {
    read_scaled_extraction eco_late
    set late_nets {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port] || [get_property $pin slew_max] < $late_net_slew} continue
        set net [get_nets -of_objects $pin]
        if {[get_property $net wire_capacitance] < $late_net_wire} continue
        lappend late_nets [get_full_name $net]
    }
    set late_nets [lsort -unique $late_nets]

    # A flop that misses with less room on its outputs than a skew buffer's step takes the smaller step of one
    # sg13g2_buf_1 where that room covers it. u_bin_seq.u_elem.state_q[15] missed by 0.013 ns at sign-off with
    # 0.09 ns of room, under the 0.12 ns step (run rel12).
    set late_skew {}
    foreach register [late_registers] {
        lassign $register cell clock_pin slack room
        if {[get_property [get_lib_cells -of_objects $cell] name] ni $skew_flops} continue
        if {$room >= $late_skew_step} { lappend late_skew $clock_pin }
    }
    remove_fillers
    global_route -start_incremental
    foreach clock_pin $late_skew {
        insert_buffer -buffer_cell $late_skew_buffer -load_pins $clock_pin -buffer_name late_skew -net_name late_skew_net
    }
    puts "last setup misses: [llength $late_skew] flops take one $late_skew_buffer ahead of the clock"
    foreach name $late_nets {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -buffer_cell $late_net_buffer -net $name -location $location -buffer_name late_buf \
            -net_name late_net
    }
    puts "last setup misses: [llength $late_nets] long nets buffered"
    detailed_placement
    global_route -end_incremental
    place_decaps
    check_placement -verbose
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
        -output_drc $results/eco_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]
}

# ANTENNAS
# The first detailed route left a few hundred nets over the cumulative ratio on Metal3 and Metal4 (run route-1).
# Diodes go in next to the gates and the touched nets are routed again, a round at a time.
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $results/eco_antenna.rpt] == 0} break
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    place_decaps
    check_placement -verbose
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
        -output_drc $results/eco_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]
}

# ROUTER MARKERS
# A macro's data and mask pins stand 0.25 um apart, and the router can leave a Metal2 spacing marker between two of
# their access wires, as it did at the turned bitstream buffer (runs route-1, full-1 and full-4). The router's own
# step routes those nets again.
if {[tool_args ECO_ROUTE_HOOK] ne ""} {
    source $project/[tool_args ECO_ROUTE_HOOK]
}
check_antennas -report_file $results/eco_antenna.rpt

write_stage eco
