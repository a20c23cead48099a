# gatesyn script: tools/synth.tcl OUT_DIR TOP SDC FILE_LIST THREADS [ungated]
lassign $argv out_dir top sdc file_list threads gating

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view {kind name} {
    global platform pdk
    if {[file exists $platform/$kind/$name]} { return $platform/$kind/$name }
    if {[string match RM_* $name]} { return $pdk/sg13g2_sram/$kind/$name }
    return $pdk/sg13g2_stdcell/$kind/$name
}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $threads

# LIBRARIES
# The cell library comes first because it sets the units, and the macros follow it.
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [view lef sg13g2_tech.lef]
read_lef -library [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef -library [view lef $macro.lef]
}

# Probe, hold and multi-drive cells stay out. The scan flops and lockup latch come in after the floorplan.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllrq_1 sg13g2_lgcp_1}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# RTL
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle

# Registers are kept by name so that the netlist checks against the RTL register for register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$files
link_design $top

# CONSTRAINTS AND CLOCK GATES
read_sdc -read_dir /opt/signoff $sdc
# The ungated build is only the middle netlist of the equivalence check, never laid out.
if {$gating ne "ungated"} {
    set_clock_gating -cells sg13g2_slgcp_1
}

# BUILD
synthesize -stages $out_dir/stages
# Equivalence guide: inferred clock gates and kept registers, with the stages.
write_hints $out_dir/hints
report_results
report_cell_usage
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 -format end

write_netlist $out_dir/synth.v
