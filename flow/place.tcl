source [file dirname [info script]]/setup.tcl
source $project/flow/scan.tcl

read_db $results/floorplan.odb
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed -skip_io

# SCAN CHAINS
stitch_scan_chains
global_placement -incremental -density $place_density -random_seed $place_seed -timing_driven

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_verilog $results/place.v
write_stage place
