source [file dirname [info script]]/setup.tcl
source $project/flow/clock_report.tcl
source $project/flow/extraction.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# FILL
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_verilog $results/final.v
write_stage final

# The stream step takes the same views as this session, one argument a line, technology LEF first.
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
read_scaled_extraction final
report_clock_trees $results/final_clock_tree.rpt "routing"
report_design_area
report_tns
report_wns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
