source [file dirname [info script]]/../flow/settings.tcl

# Setup paths at slow between given pins, timed with each of several extractions of one layout, one line a path and
# one a pin. Read in OpenROAD from the DEF, as the sign-off reads the layout.
set spefs $::env(PATHS_SPEFS)                ;# name path, name path, ...
set pairs_file $::env(PATHS_PAIRS)           ;# start pin and end pin, one pair a line
set out $::env(PATHS_OUT)
set_thread_count $threads

set source_handle [open $pairs_file]
set pairs [concat {*}[split [string trim [read $source_handle]] \n]]
close $source_handle
if {![llength $pairs] || [llength $pairs] % 2} { error "$pairs_file holds no list of pin pairs" }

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
read_def $::env(PATHS_DEF)

# TIMING
# The constraints are a resolved SDC (a hand-off SDC, or the one that the sign-off writes back), so that no reference
# register is picked anew for each extraction.
read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# PATHS
set handle [open $out w]
proc pin_or_port {name} {
    if {[llength [get_ports -quiet $name]]} { return [get_ports $name] }
    return [get_pins $name]
}
proc write_path {kind name index path_end} {
    global handle
    puts $handle [join [list $kind $name $index [format %.6f [get_property $path_end slack]]] \t]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        puts $handle [join [list point $kind $name $index [get_full_name $pin] [get_property $pin direction] \
            [format %.6f [get_property $point arrival]] [expr {$net eq "" ? "" : [get_full_name $net]}]] \t]
    }
}

# Each extraction gives the worst path of each pair, and the path along the first extraction's route through every
# pin of it, so that the stage delays of the extractions compare pin by pin.
set routes {}
foreach {name spef} $spefs {
    read_spef $spef
    set index 0
    set worst ""
    foreach {start end} $pairs {
        set path_end [lindex [find_timing_paths -path_delay max -through [pin_or_port $start] \
            -to [pin_or_port $end]] 0]
        if {$path_end eq ""} { error "no path from $start to $end with $name" }
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        write_path path $name $index $path_end
        if {[llength $routes] <= $index} {
            set through {}
            foreach point [lrange [get_property $path_end points] 0 end-1] {
                lappend through -through [get_property $point pin]
            }
            lappend routes $through
        }
        set route_end [lindex [find_timing_paths -path_delay max {*}[lindex $routes $index] -to [pin_or_port $end]] 0]
        if {$route_end eq ""} { error "no path along the route from $start to $end with $name" }
        write_path route $name $index $route_end
        incr index
    }
    puts "extraction_paths: $name, [expr {[llength $pairs] / 2}] paths, worst [format %.4f $worst] ns"
}
close $handle
