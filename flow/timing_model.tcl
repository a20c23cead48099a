source [file dirname [info script]]/handoff_corners.tcl
set_thread_count $threads

set output $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES
# Every mode and corner is written in a session of its own. With several corners loaded, the fast model would take
# the slow clock-to-output delays and hide hold misses at the top.
define_corners $corner
read_corner_liberty $corner
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $output/${design}_$corner.spef

# CONSTRAINTS
# Each mode's model is written from the hand-off's own SDC of that mode, whose budgets are already resolved, without
# the port drive. A driving cell on the inputs would be counted into every arc of the model, and the top applies its
# own drivers. The case analysis of the mode stays, so a port it holds has no arcs in that model.
set handle [open $output/$mode.sdc]
set lines [split [read $handle] \n]
close $handle
set model_sdc $output/work/${mode}_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
read_sdc $model_sdc

# MODEL
set library [model_name $mode $corner]
write_timing_model -library_name $library -cell_name $design $output/$library.lib

# SLACK
report_wns
report_tns
report_worst_slack -min
