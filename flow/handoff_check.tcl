source [file dirname [info script]]/handoff_corners.tcl

set output $::env(HANDOFF_DIR)
set view $::env(VIEW)

# Each view is read in a fresh session, as the chip reads it. The views with signal pins list them, bit by bit, for
# comparison with the others.
proc fail {message} {
    global view
    puts "$view: FAIL, $message"
    exit 1
}

proc read_cell_lefs {} {
    global macro_masters
    read_lef [view lef sg13g2_tech.lef]
    read_lef [view lef sg13g2_stdcell.lef]
    foreach macro $macro_masters {
        read_lef [view lef $macro.lef]
    }
}

# Ports by clock in each mode, as its constraints time them, and the ports that its case analysis holds. In shift and
# capture tck is the only clock, and the resets pass their synchronizers raw, so they have hold arcs there.
set functional_ports {
    clocks {
        clk {bs_* se_* rst_n}
        ring_clk {ring_in_* ring_out_* ring_irq ring_rst_n}
        tck {tms tdi tdo trst_n}
    }
    held {scan_en scan_in* scan_out*}
    asynchronous {rst_n ring_rst_n trst_n}
}
set test_ports {bs_* se_* ring_in_* ring_out_* ring_irq rst_n ring_rst_n trst_n tms tdi tdo scan_in* scan_out*}
set mode_ports [dict create \
    func $functional_ports \
    bist $functional_ports \
    shift [dict create clocks [list tck $test_ports] held {scan_en} asynchronous {}] \
    capture [dict create clocks [list tck [concat $test_ports scan_en]] held {} asynchronous {}]]
proc match_port {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc port_list {names} {
    if {[llength $names] == 1} { return [lindex $names 0] }
    return "[regsub {\[\d+\]$} [lindex $names 0] {}] ([llength $names] bits)"
}
proc port_clock {name clocks} {
    dict for {clock patterns} $clocks {
        if {[match_port $name $patterns]} { return $clock }
    }
    return ""
}
set arc_names {setup setup hold hold {Reg Clk to Q} {clock to output}}

set pins {}
switch -glob $view {
    lef {
        read_lef [view lef sg13g2_tech.lef]
        read_lef $output/$design.lef
        set tech [ord::get_db_tech]
        set micron [expr {double([$tech getDbUnitsPerMicron])}]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} { fail "$design.lef has no macro $design" }

        # SIZE
        set width [expr {[$master getWidth] / $micron}]
        set height [expr {[$master getHeight] / $micron}]
        lassign $die_box - - die_width die_height
        if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
            fail "size $width x $height um, the die is $die_width x $die_height um"
        }

        # SIGNAL PINS
        # Bitstream pins stand on the west edge, syntax pins on the east and the rest on the south, each on the
        # pin layer that runs across its edge.
        set sides {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
            if {[$mterm getSigType] ne "SIGNAL"} {
                dict set supplies $name $boxes
                continue
            }
            lappend pins $name
            if {[llength $boxes] != 1} { fail "pin $name has [llength $boxes] shapes" }
            set box [lindex $boxes 0]
            set edges [dict create \
                west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
                south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
            if {[dict get $edges $side] != 0} { fail "pin $name does not reach the edge" }
            set expected [expr {[string match bs_* $name] ? "west" : [string match se_* $name] ? "east" : "south"}]
            set layer [[$box getTechLayer] getName]
            set expected_layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
            if {$side ne $expected || $layer ne $expected_layer} {
                fail "pin $name is on the $side edge on $layer, expected the $expected edge on $expected_layer"
            }
            dict incr sides "$side $layer"
        }

        # SUPPLY TAPS
        set taps {}
        foreach name {VDD VSS} {
            if {![dict exists $supplies $name]} { fail "no supply pin $name" }
            set north 0
            set south 0
            foreach box [dict get $supplies $name] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "TopMetal2"} { fail "$name has a shape on $layer" }
                if {[$box yMin] > [$master getHeight] / 2} { incr north } else { incr south }
            }
            if {$north != $tap_count_per_edge || $south != $tap_count_per_edge} {
                fail "$name has $north taps in the north half and $south in the south, not $tap_count_per_edge each"
            }
            lappend taps "$name $north north $south south"
        }

        # OBSTRUCTIONS
        set routing {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
            if {[$layer getName] eq "TopMetal2"} break
        }
        set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
        foreach layer $routing {
            if {$layer ni $obstructed} { fail "no obstruction on $layer" }
        }

        set edge_pins [lmap {key count} $sides { format "%d %s" $count $key }]
        puts "lef: $design $width x $height um, pins [join $edge_pins {, }], taps on TopMetal2 [join $taps {, }],\
            obstructions on [join $routing { }]"
    }
    netlist {
        # Linked against the LEFs alone, since the Liberty cells list no supply pins and the netlist connects them.
        read_cell_lefs
        read_verilog $output/$design.v
        link_design $design
        set block [ord::get_db_block]
        set supplies {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "INOUT"} {
                lappend supplies [$bterm getName]
            } else {
                lappend pins [$bterm getName]
            }
        }
        if {[lsort $supplies] ne {VDD VSS}} { fail "supply ports [lsort $supplies], expected VDD VSS" }
        puts "netlist: [llength [$block getInsts]] instances, supply ports [lsort $supplies]"
    }
    liberty_* {
        lassign [split [string range $view 8 end] _] mode corner
        if {![dict exists $mode_ports $mode] || $corner eq ""} { fail "unknown view" }
        set timed [dict get $mode_ports $mode]
        set model [model_name $mode $corner]
        read_liberty $output/$model.lib
        set library [get_name [lindex [get_libs *] 0]]
        set cell [get_lib_cells $library/$design]
        if {$cell eq ""} { fail "$model.lib has no cell $design" }
        set pins [lmap pin [get_lib_pins $library/$design/*] {
            if {[$pin is_bus]} continue
            get_name $pin
        }]

        # ARCS
        # Every timed input has a capacitance and a setup arc against its clock, and a hold arc unless it is an
        # asynchronous reset. Every timed output has a clock-to-output arc. A port that the mode holds has no arc.
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set from] eq "NULL"} continue
            dict lappend arcs [get_name [$arc_set to]] "[get_name [$arc_set from]] [$arc_set role]"
        }
        set counts {}
        set missing {}
        set held {}
        foreach name $pins {
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            set base [regsub {\[\d+\]$} $name {}]
            if {[match_port $name [dict get $timed held]]} {
                if {[llength $found]} { dict lappend held $base $name }
                continue
            }
            set clock [port_clock $name [dict get $timed clocks]]
            if {$clock eq ""} continue
            set pin [get_lib_pins $library/$design/$name]
            if {[get_property $pin direction] eq "input"} {
                set needed [expr {[match_port $name [dict get $timed asynchronous]] ? {setup} : {setup hold}}]
                if {[get_property $pin capacitance] <= 0} { fail "$name has no capacitance" }
            } else {
                set needed {{Reg Clk to Q}}
            }
            foreach role $needed {
                if {"$clock $role" ni $found} {
                    dict lappend missing [list "[dict get $arc_names $role] arc from $clock" $base] $name
                } else {
                    dict incr counts [dict get $arc_names $role]
                }
            }
        }
        if {[dict size $missing]} {
            fail "no [join [lmap {key names} $missing { format "%s at %s" [lindex $key 0] [port_list $names] }] {, }]"
        }
        if {[dict size $held]} {
            fail "arcs on the ports that $mode holds: [join [lmap {base names} $held { port_list $names }] {, }]"
        }

        # BLACK BOX
        # The model is instantiated in a top of its own with propagated clocks, as the chip times it, and a few arcs
        # are read at the instance.
        set ports {}
        foreach name $pins {
            set direction [get_property [get_lib_pins $library/$design/$name] direction]
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
                set width [expr {[dict exists $ports $base] ? [lindex [dict get $ports $base] 1] : 0}]
                dict set ports $base [list $direction [expr {max($width, $index + 1)}]]
            } else {
                dict set ports $name [list $direction 0]
            }
        }
        set top $output/work/top_${mode}_$corner.v
        set handle [open $top w]
        puts $handle "module top ([join [dict keys $ports] {, }]);"
        dict for {name port} $ports {
            lassign $port direction width
            puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
        }
        puts $handle "  $design u_block ([join [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }] {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $top
        link_design top
        create_clock -name clk -period 7.518 [get_ports clk]
        create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
        create_clock -name tck -period 50.0 [get_ports tck]
        set_propagated_clock [all_clocks]
        set_load 0.010 [all_outputs]

        set samples {clk bs_data[0] clk rst_n clk se_data[0] ring_clk ring_in_data[0] ring_clk ring_out_data[0] tck tdi
            tck tdo}
        if {$mode eq "shift"} {
            set samples {tck scan_in[0] tck scan_out[0] tck bs_data[0] tck rst_n tck tdi tck tdo}
        } elseif {$mode eq "capture"} {
            set samples {tck scan_in[0] tck scan_en tck scan_out[0] tck bs_data[0] tck se_data[0] tck tdo}
        }
        foreach {clock name} $samples {
            set arc [list report_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$name]]
            with_output_to_variable text $arc
            set times {}
            foreach line [split $text \n] {
                if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} continue
                if {[regexp {(\S+):(\S+)$} $line -> early late]} { dict lappend times $role $early $late }
            }
            if {![dict size $times]} { fail "no arc from $clock to $name" }
            set ranges [lmap {role values} $times {
                format "%s %.2f to %.2f ns" [dict get $arc_names $role] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
            }]
            puts "liberty $mode $corner: $name from $clock, [join $ranges {, }]"
        }
        set loads [lmap name {bs_data[0] clk} {
            format "%.4f pF at %s" [get_property [get_lib_pins $library/$design/$name] capacitance] $name
        }]
        puts "liberty $mode $corner: capacitance [join $loads {, }]"
        set totals [lmap {role count} $counts { format "%d %s" $count $role }]
        puts "liberty $mode $corner: cell $design, [join $totals {, }] arcs on the timed ports"
    }
    sdc_* {
        lassign [split [string range $view 4 end] _] mode corner
        if {![dict exists $handoff_corners $corner]} { fail "unknown corner $corner" }
        set sdc $output/$mode.sdc
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        foreach pattern {{^\s*source\s} /opt/signoff at_mean_arrival mean_clock_arrival} {
            if {[regexp -line $pattern $text]} { fail "$mode.sdc holds $pattern" }
        }

        # NETLIST
        # One corner a session, with the corner's Liberty, SPEF and the timer's settings of the sign-off: on-chip
        # variation, recovery and removal checks, and clock gating checks.
        read_cell_lefs
        define_corners $corner
        read_corner_liberty $corner
        read_verilog $output/$design.v
        link_design $design
        read_spef -corner $corner $output/${design}_$corner.spef
        set_operating_conditions -analysis_type on_chip_variation
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1

        # CONSTRAINTS
        # The SDC is read with source refused and with every object query required to match, so that a file it
        # needs or a name it misses stops the check.
        rename source handoff_source
        proc source {args} { fail "the constraints source [lindex $args end]" }
        foreach command {get_cells get_clocks get_nets get_pins get_ports} {
            rename $command handoff_$command
            proc $command {args} [string map [list COMMAND $command] {
                set found [handoff_COMMAND {*}$args]
                if {![llength $found]} { fail "COMMAND $args matches nothing" }
                return $found
            }]
        }
        read_sdc $sdc
        foreach command {get_cells get_clocks get_nets get_pins get_ports} {
            rename $command {}
            rename handoff_$command $command
        }

        # SLACK
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        set slacks {}
        set ends {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} { fail "no $side path" }
            lappend slacks [format %.6f [get_property $path slack]]
            lappend ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
        lassign $slacks setup hold
        puts "sdc $mode $corner: clocks $clocks, setup [format %.4f $setup] ns ([lindex $ends 0]),\
            hold [format %.4f $hold] ns ([lindex $ends 1])"
        set handle [open $output/work/slack_${mode}_$corner.txt w]
        puts $handle "$mode $corner $setup $hold"
        close $handle
    }
    default {
        fail "unknown view"
    }
}

if {[llength $pins]} {
    set handle [open $output/work/pins_$view.txt w]
    puts $handle [join [lsort $pins] \n]
    close $handle
    puts "$view: [llength $pins] signal pins"
}
