source [file dirname [info script]]/settings.tcl

# Paths of the decode loop on a routed DEF with an extraction, one line a point, for scripts/loop_paths.py.
# Read in OpenROAD from the DEF, as sign-off reads the layout.
set def $::env(LOOP_DEF)
set spef $::env(LOOP_SPEF)
set out $::env(LOOP_OUT)
set path_count [expr {[info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : 200}]
set_thread_count $threads

# VIEWS
lassign [dict get $corner_libs slow] cell_lib macro_corner
read_liberty [view lib $cell_lib.lib]
foreach macro $macro_masters {
    read_liberty [view lib ${macro}_$macro_corner.lib]
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}
read_def $def

# TIMING
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} { read_spef $spef }

# PATHS
# The worst paths of the clk group, with each pin and its net, and the cells' locations, for scripts/loop_paths.py.
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -path_group clk \
    -format full_clock_expanded -fields {input_pin net} -digits 4 > $out.rpt

set micron [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $out.cells w]
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \t]
}
close $handle

# ROLE OF EACH CELL
# A cell on the worst paths is placed by its cones: without the engine's offset register in its fan-in it works
# ahead of the bin decision, with it and with the engine's registers in its fan-out it is part of the decision, and
# otherwise it selects and updates after it.
set role_paths [expr {[info exists ::env(LOOP_ROLE_PATHS)] ? $::env(LOOP_ROLE_PATHS) : 40}]
set handle [open $out.rpt]
set text [read $handle]
close $handle
set outputs {}
set count 0
foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line] && [incr count] > $role_paths} break
    if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [v^] (\S+)/(Y|X|Q|GCLK) \((\S+)\)} $line -> cell pin master]} {
        if {[string match clkbuf* $cell] || [string match sg13g2_slgcp* $master] || [string match sg13g2_mux2* $master] && [string match u_clk_mux* $cell]} continue
        dict set outputs $cell/$pin 1
    }
}
set handle [open $out.roles w]
foreach pin [dict keys $outputs] {
    set fanin [lmap start [get_fanin -to [get_pins $pin] -startpoints_only -flat] { get_full_name $start }]
    set fanout [lmap end [get_fanout -from [get_pins $pin] -endpoints_only -flat] { get_full_name $end }]
    set offset [expr {[lsearch -glob $fanin {u_arith_engine.offset_q*}] >= 0}]
    set engine [expr {[lsearch -glob $fanout {u_arith_engine.offset_q*}] >= 0}]
    puts $handle [join [list $pin $offset $engine [llength $fanin] [llength $fanout]] \t]
}
close $handle
puts "loop_report: $path_count paths in $out.rpt, roles of [dict size $outputs] cells in $out.roles"
