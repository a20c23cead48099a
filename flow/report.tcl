source [file dirname [info script]]/setup.tcl

set stage $::env(STAGE)
read_db $results/$stage.odb
if {$stage ni {floorplan place}} { set ::clock_tree_built 1 }
read_sdc $project/constraints/$::env(MODE).sdc
if {$stage in {floorplan place}} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    if {$stage eq "cts"} {
        estimate_parasitics -placement
    } elseif {$stage eq "grt"} {
        estimate_parasitics -global_routing
    } else {
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $results/${stage}_$::env(MODE).spef
        read_spef $results/${stage}_$::env(MODE).spef
    }
}

report_tns
report_wns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -format end -group_path_count 5
report_design_area
