# DESIGN
set design cabac_dec
set results $::env(RESULTS)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set project [file normalize [file dirname [info script]]/..]

# LIBRARIES
# Views come from the flow platform where it has them, as sign-off reads them, and from the PDK otherwise.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc view {kind name} {
    global platform pdk
    set local $platform/$kind/$name
    if {[file exists $local]} { return $local }
    switch -glob $name {
        RM_* { return $pdk/sg13g2_sram/$kind/$name }
        default { return $pdk/sg13g2_stdcell/$kind/$name }
    }
}
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set die_box {0 0 2136.96 1425.06}
set core_box {33.6 22.68 2103.36 1402.38}
set site CoreSite
set macro_halo 40.0
set macro_gap 20.0
set stack_gap 121.0                 ;# 120 um and room for the site grid
set south_band 345.0
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID
set rail_width 0.44
set core_strap_width 6.0
set core_strap_pitch 75.6
set top_strap_width 8.0
set top_strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 12.0
set tap_count_per_edge 3

# SCAN
set scan_chain_count 16
set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_lockup_cell sg13g2_dllrq_1
set scan_gate_cell sg13g2_and2_1
set scan_tie_cell sg13g2_tiehi
# The TAP, its mode registers and the trst_n synchronizer hold the test mode while the chains shift.
set scan_exclude {u_tap_ctrl.state* u_tap_ctrl.ir_shift* u_tap_ctrl.instruction* u_tap_ctrl.scan_mode* u_tap_ctrl.bist_mode* u_tap_ctrl.tdo* u_trst_sync.*}
set scan_mode_net u_tap_ctrl.scan_mode
set scan_sync_first_stage {*.meta*}

# PLACEMENT
set place_density 0.62
set place_seed 1
