source [file dirname [info script]]/setup.tcl

read_db $results/grt.odb
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DECAP
place_decaps
check_placement -verbose

# DETAILED ROUTE
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
    -output_drc $results/route_drc.rpt -verbose 1 {*}[tool_args DRT_TOOL_ARGS]
check_antennas -report_file $results/route_antenna.rpt

write_stage route
