source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# TYPICAL CORNER
define_corners typ
read_liberty -corner typ [view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macro_masters {
    read_liberty -corner typ [view lib ${macro}_typ_1p20V_25C.lib]
}

# LEF
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}

# NETLIST
read_verilog $::env(NETLIST)
link_design $design
read_sdc $project/constraints/$::env(MODE).sdc

# PARASITICS
# Without a SPEF the wires are estimated from the placement in the DEF of the same stage, with the kit's typical
# values per micron.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted $spef"
} elseif {$def ne "" && [file exists $def]} {
    read_def -incremental $def
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
    set parasitics "placement $def"
} else {
    set parasitics "none"
}

# ACTIVITY
read_saif -scope cabac_dec_tb/dut $::env(SAIF)

# REPORT
set report $::env(REPORT)
set handle [open $report w]
puts $handle "run $::env(RUN)"
puts $handle "mode $::env(MODE)"
puts $handle "netlist $::env(NETLIST)"
puts $handle "parasitics $parasitics"
puts $handle "activity $::env(SAIF)"
close $handle
sta::redirect_file_append_begin $report
report_activity_annotation
report_power -digits 4
sta::redirect_file_end

# UNITS
# Power of each unit by the first level of the instance name, the macros apart, to show where idle power stays.
set units [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set unit [lindex [split $name .] 0]
    if {[string match RM_* [get_property $inst ref_name]]} {
        set unit macros
    } elseif {$unit eq $name} {
        set unit other
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {![dict exists $units $unit]} { dict set units $unit 0.0 }
    dict set units $unit [expr {[dict get $units $unit] + $total}]
}
set handle [open $report a]
foreach unit [lsort [dict keys $units]] {
    puts $handle [format "unit %-16s %10.4f mW" $unit [expr {[dict get $units $unit] * 1e3}]]
}
close $handle
