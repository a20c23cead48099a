source [file dirname [info script]]/setup.tcl
source $project/flow/scan.tcl

read_db $results/floorplan.odb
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
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set member 0
    foreach pattern $loop_registers { if {[string match $pattern $name]} { set member 1 } }
    foreach pattern $loop_excluded { if {[string match $pattern $name]} { set member 0 } }
    if {$member} { lappend loop_anchors $inst }
}
set forward [logic_cone $loop_anchors forward]
set backward [logic_cone $loop_anchors backward]
set loop_candidates $loop_anchors
dict for {inst _} $backward {
    if {[dict exists $forward $inst]} { lappend loop_candidates $inst }
}

# No parasitics are loaded yet, so these are slacks with ideal wires. Only outputs and data inputs count, because
# the unbuffered reset nets fail recovery by tens of ns at this point.
set loop_cells {}
set loop_area 0.0
foreach inst $loop_candidates {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "output" && [get_property $pin lib_pin_name] ne "D"} continue
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    if {$worst >= $loop_slack} continue
    lappend loop_cells $inst
    set master [$inst getMaster]
    set loop_area [expr {$loop_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core [$block getCoreArea]
set region_width [expr {sqrt($loop_area / $loop_density * $loop_aspect)}]
set region_height [expr {$region_width / $loop_aspect}]
set region_x [expr {([$core xMin] + [$core xMax]) / 2 - [ord::microns_to_dbu [expr {$region_width / 2}]]}]
set region_y [expr {[$core yMin] + [ord::microns_to_dbu $south_band]}]
set region [odb::dbRegion_create $block loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x $region_y \
    [expr {$region_x + [ord::microns_to_dbu $region_width]}] [expr {$region_y + [ord::microns_to_dbu $region_height]}]
set group [odb::dbGroup_create $region loop]
foreach inst $loop_cells { $group addInst $inst }
puts [format "loop cluster: %d of %d candidates, %.0f um2, region %.1f x %.1f um at (%.1f, %.1f)" \
    [llength $loop_cells] [llength $loop_candidates] $loop_area $region_width $region_height \
    [ord::dbu_to_microns $region_x] [ord::dbu_to_microns $region_y]]

# FIRST PLACEMENT
# The pins are placed with the floorplan, so this run has no -skip_io, which would also leave out the timing weights.
global_placement -density $place_density -random_seed $place_seed -timing_driven

# SCAN CHAINS
stitch_scan_chains
global_placement -incremental -density $place_density -random_seed $place_seed -timing_driven

# REPAIR AND LEGALIZE
# Each input and output gets a buffer of its own at the pin. Without them 58 ports met logic directly, which the
# sign-off's electrical check refuses (run full-1).
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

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
report_checks -path_delay max -from [get_cells u_ctx_store.entry_state*]
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_verilog $results/place.v
write_stage place
