source [file dirname [info script]]/setup.tcl
source $project/flow/clock_report.tcl
source $project/flow/scan.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc log {text} {
    puts "functional eco: $text"
}

# Setup and hold of the paths through the given pins, and of the whole design, in the functional mode.
proc report_patch_timing {stage pins} {
    foreach {corner check} {slow max fast min} {
        set paths [find_timing_paths -through $pins -path_delay $check -corner $corner -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        log "$stage: [expr {$check eq "max" ? "setup" : "hold"}] at $corner through the patch $slack ns"
    }
    report_worst_slack -max
    report_worst_slack -min
    report_checks -through $pins -path_delay max -corner slow -format full_clock_expanded
}

# The release's extraction gives the slack of each net that the patch may read.
read_spef -corner slow $::env(START_SPEF)

# START
# The release's cells keep their places. Decap and fill cells leave the rows and come back after the patch.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# PATCH
# Each line of the patch file adds a cell, connects one of its pins, moves a register's data input to the new logic,
# or removes a cell that fed only the old logic.
set touched [dict create]

# A patch input reads the copy of its register's output with the most setup slack: the register's own net, or the
# output of buffers or of an even number of inverters behind it. Read straight from the registers, the patch slowed
# the decode loop, which starts at some of them, by 0.09 ns (run eco-mbs-2).
proc driver_slack {net} {
    set driver [net_driver $net]
    get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

# A copy qualifies only if the patch's loads keep it within the library's fanout limit. One copy with eight loads
# took a ninth and broke the limit in every mode (run signoff-eco-1).
proc best_copy {net extra} {
    global max_fanout
    set best ""
    set best_slack 0
    set pending [list $net 0]
    if {[load_count $net] + $extra <= $max_fanout} {
        set best $net
        set best_slack [driver_slack $net]
    }
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            switch -glob $master {
                sg13g2_buf_* { set output [inst_net [$iterm getInst] X]; set parity $inverted }
                sg13g2_inv_* { set output [inst_net [$iterm getInst] Y]; set parity [expr {!$inverted}] }
                default continue
            }
            if {$output eq ""} continue
            lappend pending $output $parity
            if {$parity || [load_count $output] + $extra > $max_fanout} continue
            set slack [driver_slack $output]
            if {$best eq "" || $slack > $best_slack} {
                set best $output
                set best_slack $slack
            }
        }
    }
    if {$best eq ""} { error "functional eco: no copy of [$net getName] has room for $extra more loads" }
    return $best
}
set max_fanout 8                    ;# the library's fanout limit

proc patch_net {kind name} {
    global block
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        pin {
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "functional eco: no instance for $name" }
            set net [inst_net $inst [string range $name [expr {$split + 1}] end]]
            if {$net ne "" && ![dict exists $::copies $name]} {
                dict set ::copies $name [best_copy $net [dict get $::boundary_loads $name]]
            }
            if {$net ne ""} { set net [dict get $::copies $name] }
        }
        port {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "" : [$bterm getNet]}]
        }
    }
    if {$net eq "" || $net eq "NULL"} { error "functional eco: no net for $kind $name" }
    dict set ::touched [$net getName] 1
    return $net
}

set handle [open $::env(PATCH)]
set patch_lines [split [read $handle] \n]
close $handle
set boundary_loads [dict create]
set copies [dict create]
foreach line $patch_lines {
    lassign [split $line \t] kind - - source name
    if {$kind eq "pin" && $source eq "pin"} { dict incr boundary_loads $name }
}

set patch_cells {}
set removals {}
set data_inputs {}
foreach line $patch_lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell - pin {}
        data { lappend data_inputs [lrange $fields 1 end] }
        remove { lappend removals [lindex $fields 1] }
        "" {}
        default { error "functional eco: unknown patch line '$line'" }
    }
}

# The old logic goes first, so that the copies of its inputs count their loads without it. Its cells go once nothing
# reads them, outputs first.
foreach data $data_inputs {
    set iterm [[$block findInst [lindex $data 0]] findITerm D]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
set pending $removals
while {[llength $pending]} {
    set left {}
    foreach name $pending {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "functional eco: $name to remove is not in the layout" }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [has_loads $net]} { set loaded 1 }
        }
        if {$loaded} { lappend left $name; continue }
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            dict set touched [$net getName] 1
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
    if {[llength $left] == [llength $pending]} { error "functional eco: [llength $left] cells to remove still drive loads" }
    set pending $left
}

# The new logic, and the registers' data inputs on it.
foreach line $patch_lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master
            lappend patch_cells [new_inst $master $name]
        }
        pin {
            lassign $fields - name pin kind net_name
            [[$block findInst $name] findITerm $pin] connect [patch_net $kind $net_name]
        }
    }
}
foreach data $data_inputs {
    lassign $data register kind net_name
    [[$block findInst $register] findITerm D] connect [patch_net $kind $net_name]
}
log "[llength $patch_cells] cells added, [llength $removals] cells removed"

# PLACEMENT
# A patch cell starts at the mean of the start cells that it connects to (the driver of each input, the loads of its
# output), then moves to the mean of all its neighbors, patch cells included, for some rounds. The patch so gathers
# between its registers instead of spreading towards far readers of its inputs. The legalizer then takes each cell to
# the nearest free sites while every start cell is locked. Placed at the mean of its start cells alone, the count's
# carry chain spread over 150 um and missed setup by 0.58 ns (run eco-mbs-1).
proc neighbor_mean {cell placed} {
    global start_status
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            set others [$net getITerms]
        } else {
            set others [net_driver $net]
        }
        foreach other $others {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {![dict exists $start_status [$inst getName]] && ![dict exists $placed [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return "" }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set placed [dict create]
for {set pass 0} {$pass < 8 && [dict size $placed] < [llength $patch_cells]} {incr pass} {
    foreach cell $patch_cells {
        if {[dict exists $placed [$cell getName]]} continue
        set mean [neighbor_mean $cell $placed]
        if {$mean eq ""} continue
        $cell setLocation {*}$mean
        $cell setPlacementStatus PLACED
        dict set placed [$cell getName] 1
    }
}
if {[dict size $placed] < [llength $patch_cells]} { error "functional eco: a patch cell connects to no placed cell" }
for {set round 0} {$round < 20} {incr round} {
    foreach cell $patch_cells {
        $cell setLocation {*}[neighbor_mean $cell $placed]
    }
}

proc legalize_patch {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}
legalize_patch
estimate_parasitics -placement
set patch_pins [get_pins -of_objects [get_cells [lmap cell $patch_cells { $cell getName }]]]
report_patch_timing "placement" $patch_pins

# TIMING REPAIR
# Repair may size the patch's cells and buffer the patch's own nets. Every start cell and start net is held.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set patch_nets [dict create]
foreach cell $patch_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} { dict set patch_nets [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_args REPAIR_TOOL_ARGS]
repair_timing -hold -hold_margin $hold_margin {*}[tool_args REPAIR_TOOL_ARGS]
foreach object $held {
    $object setDoNotTouch 0
}
legalize_patch

# Cells that repair added or resized are new or moved, so their nets are routed again too.
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
        }
    }
}
set patch_pins [get_pins -of_objects [get_cells [lmap inst [$block getInsts] { expr {[dict exists $start_status [$inst getName]] ? [continue] : [$inst getName]} }]]]
report_patch_timing "repair" $patch_pins
place_decaps
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
log "[dict size $touched] nets changed"
global_route -end_incremental
estimate_parasitics -global_routing
report_patch_timing "global route" $patch_pins

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
    -output_drc $results/route_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]

# ANTENNAS
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $results/antenna.rpt] == 0} break
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    place_decaps
    check_placement -verbose
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
        -output_drc $results/route_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]
}
check_antennas -report_file $results/antenna.rpt

# FILL
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_verilog $results/final.v
write_stage final
set lefs [list [view lef sg13g2_tech.lef] [view lef sg13g2_stdcell.lef]]
set layouts [list [view gds sg13g2_stdcell.gds]]
foreach macro $macro_masters {
    lappend lefs [view lef $macro.lef]
    lappend layouts [view gds $macro.gds]
}
set handle [open $results/final_views.txt w]
puts $handle [join [list --tech $layout_tech --map $layer_map --lef {*}$lefs --gds {*}$layouts --allow-empty $gds_allow_empty] \n]
close $handle

# REPORT
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
foreach {corner factor} {slow 1.11 fast 0.89} {
    exec python3 $project/scripts/scale_spef.py --nominal $results/final.spef --factor $factor \
        --out $results/final_$corner.spef
    read_spef -corner $corner $results/final_$corner.spef
}
report_patch_timing "routed" $patch_pins
report_clock_trees $results/final_clock_tree.rpt "routing"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
