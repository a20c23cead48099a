source [file dirname [info script]]/setup.tcl
source $project/flow/scan.tcl
source $project/flow/scan_enable.tcl

read_db $results/floorplan.odb
if {[tool_args LAYOUT_HOOK] ne ""} { source $project/[tool_args LAYOUT_HOOK] }
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# DECODE LOOP CLUSTER
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

# Combinational cells reached from the given cells, forward through outputs or backward through inputs.
proc logic_cone {starts direction} {
    global loop_fanout
    set seen [dict create]
    set frontier $starts
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $loop_fanout} continue
                if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                foreach other [$net getITerms] {
                    if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                    set cell [$other getInst]
                    if {[dict exists $seen $cell] || ![is_logic $cell]} continue
                    dict set seen $cell 1
                    lappend next $cell
                }
            }
        }
        set frontier $next
    }
    return $seen
}

set block [ord::get_db_block]
set loop_anchors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]
    set member 0
    foreach pattern $loop_registers { if {[string match $pattern $name]} { set member 1 } }
    foreach pattern $loop_excluded { if {[string match $pattern $name]} { set member 0 } }
    if {$member} { lappend loop_anchors $inst }
}
set loop_cells $loop_anchors
set forward [logic_cone $loop_anchors forward]
set backward [logic_cone $loop_anchors backward]
dict for {inst _} $backward {
    if {[dict exists $forward $inst]} { lappend loop_cells $inst }
}
set loop_area 0.0
foreach inst $loop_cells {
    set master [$inst getMaster]
    set loop_area [expr {$loop_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The region spans the decode core's height, from the south band to the halo of the north inner row, and starts at
# the west edge of the core.
set core [$block getCoreArea]
set north_inner [$block findInst u_nbr_store.u_nbr_ram_bot_lo.u_macro]
set region_bottom [expr {[$core yMin] + [ord::microns_to_dbu $south_band]}]
set region_top [expr {[[$north_inner getBBox] yMin] - [ord::microns_to_dbu $macro_halo]}]
set region_height [ord::dbu_to_microns [expr {$region_top - $region_bottom}]]
set region_width [expr {$loop_area / $loop_density / $region_height}]
set region [odb::dbRegion_create $block loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $region_bottom [expr {[$core xMin] + [ord::microns_to_dbu $region_width]}] $region_top
set group [odb::dbGroup_create $region loop]
foreach inst $loop_cells { $group addInst $inst }
puts [format "loop cluster: %d cells, %d of them registers, %.0f um2, region %.1f x %.1f um" \
    [llength $loop_cells] [llength $loop_anchors] $loop_area $region_width $region_height]

# TDO
# The TAP's output register stands next to its pin, because its path to the tester counts from the falling edge.
# The box stands on the rows nearest the pin, since the pin may lie in a macro's halo.
set tdo_box [[lindex [[$block findBTerm tdo] getBPins] 0] getBBox]
set tdo_x [expr {([$tdo_box xMin] + [$tdo_box xMax]) / 2}]
set size [ord::microns_to_dbu $tdo_region]
set tdo_place ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$core yMin] + $size || [$row_box dx] < $size} continue
    set x [expr {max([$row_box xMin], min($tdo_x - $size / 2, [$row_box xMax] - $size))}]
    set distance [expr {abs($x + $size / 2 - $tdo_x)}]
    if {$tdo_place eq "" || $distance < [lindex $tdo_place 0]} { set tdo_place [list $distance $x] }
}
if {$tdo_place eq ""} { error "tdo: no row near the core's south edge" }
set x [lindex $tdo_place 1]
set tdo_region_box [odb::dbRegion_create $block tdo]
$tdo_region_box setRegionType INCLUSIVE
odb::dbBox_create $tdo_region_box $x [$core yMin] [expr {$x + $size}] [expr {[$core yMin] + $size}]
set tdo_group [odb::dbGroup_create $tdo_region_box tdo]
set tdo_cells [lmap inst [$block getInsts] { expr {[string match u_tap_ctrl.tdo* [$inst getName]] ? $inst : [continue]} }]
if {[llength $tdo_cells] != 1} { error "tdo: [llength $tdo_cells] registers match u_tap_ctrl.tdo*" }
$tdo_group addInst [lindex $tdo_cells 0]

# READ REGISTERS
# Each macro's read register stands in a strip along the macro's pin edge, outside its halo, because the read
# leaves 1.7 ns after the macro's clock to output. The placer pulled the context bank's read register 460 um
# towards the working set (run region-8).
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wrapper [regsub {\.u_macro$} [$macro getName] ""]
    set registers [lmap inst [$block getInsts] { expr {[string match $wrapper.rdata* [$inst getName]] ? $inst : [continue]} }]
    if {![llength $registers]} { error "read register: none in $wrapper" }
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    set depth [ord::microns_to_dbu $read_strip]
    switch [$macro getOrient] {
        R0 { set strip [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]] }
        MX { set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]] }
        R90 { set strip [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]] }
        R270 { set strip [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] }
        default { error "read register: $wrapper has orientation [$macro getOrient]" }
    }
    set read_region [odb::dbRegion_create $block $wrapper.read]
    $read_region setRegionType INCLUSIVE
    odb::dbBox_create $read_region {*}$strip
    set read_group [odb::dbGroup_create $read_region $wrapper.read]
    foreach inst $registers { $read_group addInst $inst }
}

# FIRST PLACEMENT
# The pins are placed with the floorplan, so this run has no -skip_io, which would also leave out the timing weights.
# Release 1.3 sets PLACE_LOOP_WEIGHTS: the decode loop's wires cost it about 1.1 ns (runs/loop-1.rst), so the placer
# weights twice as many late nets twice as strongly, which took global routing after repair from -0.28 ns to 0.00
# (run r13-7).
set timing_weights {}
if {[tool_args PLACE_LOOP_WEIGHTS] ne ""} { set timing_weights $loop_timing_weights }
global_placement -density $place_density -random_seed $place_seed -timing_driven {*}$timing_weights

# SCAN CHAINS
stitch_scan_chains
global_placement -incremental -density $place_density -random_seed $place_seed -timing_driven {*}$timing_weights

# The regions only steer global placement. The buffers of repair and of the clock tree join no group, and with the
# regions in place legalization pushed them out of the loop region, which gave the tree 0.99 ns of slew at a register
# (run region-11). Without the regions legalization moves every cell freely.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# REPAIR AND LEGALIZE
# Each input and output gets a buffer of its own at the pin. Without them 58 ports met logic directly, which the
# sign-off's electrical check refuses (run full-1).
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
build_scan_enable_tree

# Setup repair starts from legal places, so that the legalizer after it only has to fit the changed cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $place_repair_passes
detailed_placement
global_connect
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay max -from [get_cells u_ctx_store.entry_state*] -format end -group_path_count 5
report_checks -path_delay max -to [get_cells u_bin_seq.u_elem.*] -format end -group_path_count 10
report_checks -path_delay max -from [get_cells u_ctx_store.entry_state*]
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_verilog $results/place.v
write_stage place
