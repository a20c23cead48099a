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
# The same parasitics as the power report of the window, so that the instances add up to its total.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} elseif {$def ne "" && [file exists $def]} {
    read_def -incremental $def
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope cabac_dec_tb/dut $::env(SAIF)
report_activity_annotation

# INSTANCES
# The clock pin of flops and clock gates is CLK, of the lockup latches GATE_N and of the macros A_CLK.
set clock_pins {CLK GATE_N A_CLK}
set handle [open $::env(BREAKDOWN) w]
puts $handle "instance,master,internal,switching,leakage,total,clock_net"
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set clock_net ""
    if {[string match sg13g2_*df* $master] || [string match sg13g2_*gcp* $master]
        || [string match sg13g2_dl* $master] || [string match RM_* $master]} {
        foreach pin [get_pins -of_objects $inst] {
            if {[lsearch -exact $clock_pins [get_property $pin lib_pin_name]] >= 0} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} { set clock_net [get_full_name $net] }
                break
            }
        }
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $handle [join [list [get_full_name $inst] $master $internal $switching $leakage $total $clock_net] ,]
}
close $handle
puts "power_breakdown: wrote $::env(BREAKDOWN)"
