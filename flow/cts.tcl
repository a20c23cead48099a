source [file dirname [info script]]/setup.tcl
source $project/flow/clock_report.tcl

read_db $results/place.odb
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# TREES
# One tree below each root gate, one for the always-on registers below the clock mux, and one each for ring_clk
# and tck. The mode cases of the SDC keep tck out of the muxed trees.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_fanout \
    {*}[tool_args CTS_TOOL_ARGS]
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The SDC is read again with the tree in place, so that the port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $results/cts_clock_tree_unrepaired.rpt "clock tree synthesis"
report_wns
report_tns
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_args REPAIR_TOOL_ARGS]
repair_timing -hold -hold_margin $hold_margin {*}[tool_args REPAIR_TOOL_ARGS]
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_clock_trees $results/cts_clock_tree.rpt "clock tree synthesis and repair"
report_design_area
report_tns
report_wns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage cts
