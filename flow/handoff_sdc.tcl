source [file dirname [info script]]/handoff_corners.tcl
set_thread_count $threads

set output $::env(HANDOFF_DIR)
set mode $::env(MODE)

# LAYOUT
define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
    read_corner_liberty $corner
}
read_db $::env(HANDOFF_DB)
foreach corner [dict keys $handoff_corners] {
    read_spef -corner $corner $output/${design}_$corner.spef
}

# CONSTRAINTS
# The mode's SDC counts its port budgets from a reference register of each clock tree, which the sign-off's clock
# arrival procedures pick on this layout. With all three corners loaded they pick the register nearest the mean
# arrival at every corner, and write_sdc keeps only the register's pin.
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output/work/${mode}_written.sdc

# The driving cell is written with the name of the slow library, which a session of another corner does not have.
set handle [open $output/work/${mode}_written.sdc]
set text [read $handle]
close $handle
set handle [open $output/$mode.sdc w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1}]
close $handle
