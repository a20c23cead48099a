source [file dirname [info script]]/setup.tcl

read_db $results/cts.odb
if {[tool_args LAYOUT_HOOK] ne ""} { source $project/[tool_args LAYOUT_HOOK] }
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflowing route stops the flow here. Its database is kept for the congestion map.
if {[catch {global_route -congestion_report_file $results/grt_congestion.rpt {*}[tool_args GRT_TOOL_ARGS]} message]} {
    write_db $results/grt_congested.odb
    write_def $results/grt_congested.def
    error $message
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Design repair splits wide nets with small buffers, which only setup repair sizes up again, so setup repair
# runs here however far the clock is missed.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_args REPAIR_TOOL_ARGS]
repair_timing -hold -hold_margin $hold_margin {*}[tool_args REPAIR_TOOL_ARGS]
detailed_placement
global_route -end_incremental -congestion_report_file $results/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# REPORT
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage grt
