source [file dirname [info script]]/setup.tcl
source $project/flow/clock_report.tcl

read_db $results/place.odb
if {[tool_args LAYOUT_HOOK] ne ""} { source $project/[tool_args LAYOUT_HOOK] }
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# RESET TREES
# Placement buffers the reset nets as chains, up to 27 buffers deep on the decode side, which misses recovery. The
# chains are taken out and each reset net gets a balanced fanout-8 tree from the tree builder, without wide wires.
proc buffer_tree {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend found [$inst getName] {*}[buffer_tree [[$inst findITerm X] getNet]]
    }
    return $found
}
set reset_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $reset_tree_drivers {
        if {[string match $pattern [$inst getName]]} { lappend reset_nets [[$inst findITerm X] getNet] }
    }
}
set chains [concat {*}[lmap net $reset_nets { buffer_tree $net }]]
# An empty list would take out every buffer of the design.
if {[llength $chains]} { remove_buffers {*}[get_cells $chains] }
clock_tree_synthesis -clk_nets [lmap net $reset_nets { $net getName }] -buf_list $clock_buffers \
    -sink_clustering_size $clock_fanout -apply_ndr none

# CLOCK TREES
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
report_buffer_levels $reset_nets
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
