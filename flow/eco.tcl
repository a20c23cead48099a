source [file dirname [info script]]/setup.tcl
source $project/flow/clock_report.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR ROUNDS
# Each round times the routed design, repairs slew and load limits and hold, sizes cells on late paths and routes
# the touched nets again. The limits were broken by 17 pins after routing (run full-1).
# The extraction reaches the timer only through a SPEF file. Each corner reads it scaled by the extraction rules'
# 11%, as sign-off's maximum and minimum RC.
# Hold buffers and resized cells need room, so the decap cells leave the rows and come back before the router
# mends the nets. On the first routed layout two rounds of sizing took setup at slow from -1.39 ns to -0.45 ns and
# -0.35 ns (run eco-4). On the second, sizing stopped at -1.73 ns behind long nets from the slice parameters, and
# the first round with buffers reached -0.59 ns (run eco-5), so setup repair may add buffers.
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $results/eco_$round.spef
    foreach {corner factor} {slow 1.11 fast 0.89} {
        exec python3 $project/scripts/scale_spef.py --nominal $results/eco_$round.spef --factor $factor \
            --out $results/eco_${round}_$corner.spef
        read_spef -corner $corner $results/eco_${round}_$corner.spef
    }
    report_wns
    report_tns
    report_worst_slack -min
    report_tns -min

    remove_fillers
    global_route -start_incremental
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
# Pins of the turned bitstream-buffer macro stand 0.25 um apart, and the router can leave a Metal2 spacing marker
# between two of their access wires (runs route-1 and full-1). The router's own step routes those nets again.
if {[tool_args ECO_ROUTE_HOOK] ne ""} {
    source $project/[tool_args ECO_ROUTE_HOOK]
}
check_antennas -report_file $results/eco_antenna.rpt

write_stage eco
