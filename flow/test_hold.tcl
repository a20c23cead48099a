source [file dirname [info script]]/setup.tcl

# The functional SDC holds scan_en low, so the repair of the clock tree stage never sees the shift paths. This
# session repairs hold in shift mode, where the chains and the test resets are timed, on the same database.
set stage $::env(STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $project/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5

# REPAIR
repair_timing -hold -hold_margin $hold_margin {*}[tool_args REPAIR_TOOL_ARGS]
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_design_area
write_stage $stage
