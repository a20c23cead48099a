source [file dirname [info script]]/setup.tcl

read_db $results/$::env(STAGE).odb
read_sdc $project/constraints/$::env(MODE).sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -format end -group_path_count 5
report_design_area
