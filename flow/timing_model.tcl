source [file dirname [info script]]/handoff_corners.tcl
set_thread_count $threads

set output $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# LIBRARIES
# Each corner is written in a session of its own. With several corners loaded, the fast model would take the slow
# clock-to-output delays and hide hold misses at the top.
define_corners $corner
read_corner_liberty $corner
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $output/${design}_$corner.spef

# CONSTRAINTS
# The model is written in the functional mode from the hand-off's own func.sdc, whose budgets are already resolved,
# without the port drive. A driving cell on the inputs would be counted into every arc of the model, and the top
# applies its own drivers.
set handle [open $output/func.sdc]
set lines [split [read $handle] \n]
close $handle
set model_sdc $output/work/func_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
read_sdc $model_sdc

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib

# SLACK
report_wns
report_tns
report_worst_slack -min
