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
set rcx_rules $platform/rcx_patterns.rules
set layout_tech $platform/sg13g2.lyt
set layer_map $platform/sg13g2.map

# FLOORPLAN
# The outline follows from the standard-cell area at placement (run place-loop3-3) and the 13 macros at 53% utilization.
# The die is 1.5:1 and keeps a fixed margin around the core for the pins, so the core is a little under 1.5:1.
set cell_area 1407400.0             ;# um2
set macro_area 863812.0             ;# um2
set target_utilization 0.53
set die_aspect 1.5
set core_margin {33.6 22.68}
set site_width 0.48
set row_height 3.78
lassign $core_margin margin_x margin_y
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_offset [expr {2 * $margin_x - 2 * $die_aspect * $margin_y}]
set core_height [expr {(sqrt($core_offset ** 2 + 4 * $die_aspect * $core_area) - $core_offset) / (2 * $die_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round(($die_aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
set core_box [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] { format %.2f $value }]
set die_box [lmap value [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] { format %.2f $value }]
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
set scan_port_buffer sg13g2_buf_2
set scan_tie_cell sg13g2_tiehi
# The TAP, its mode registers and the trst_n synchronizer hold the test mode while the chains shift.
set scan_exclude {u_tap_ctrl.state* u_tap_ctrl.ir_shift* u_tap_ctrl.instruction* u_tap_ctrl.scan_mode* u_tap_ctrl.bist_mode* u_tap_ctrl.tdo* u_trst_sync.*}
set scan_mode_net u_tap_ctrl.scan_mode
set scan_sync_first_stage {*.meta*}
set scan_enable_port scan_en
set scan_enable_fanout 8             ;# the library's fanout limit
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}   ;# from the loads up, the last for higher levels
set scan_enable_port_buffer sg13g2_buf_8

# PLACEMENT
set place_density 0.62
set place_seed 1
set place_repair_passes 5           ;# rounds of setup repair before the tree

# The decode loop is placed in one region at the west end of the decode core, beside the context bank below it and
# the bit window above it. Its cells are chosen by unit: the registers of the engine, the context working set, the
# element sequencer, the syntax sequencer's state, and the bit window, and the logic on paths between them. The region
# is sized from their own cell area. Without it the loop spread over 2 mm of the core and its paths ran 1.3 mm at
# sign-off (full-4). Regions chosen by slack crowded too few cells into too little room (cluster-10), and one that held
# the registers alone left their logic outside (region-1).
set loop_registers {u_arith_engine.* u_ctx_store.* u_bin_seq.u_elem.* u_bin_seq.state_q* u_bin_seq.it_part_q*
    u_bs_buffer.consume_q* u_bs_buffer.window*}
set loop_excluded {u_ctx_store.bank_* u_ctx_store.u_ctx_ram*}   ;# bank ports and read registers stay at the banks
set loop_fanout 64                  ;# select and enable nets wider than this end the search
# At 0.6 the region left no room for other cells, and the channel between the south-west macros overflowed in global
# routing (run region-8). At 0.5 the loop placed with 0.27 ns of slack and routed globally at -0.06 ns, against -0.67 ns
# without the region (runs region-12 and grt-11).
set loop_density 0.5
set loop_timing_weights {-timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20}   ;# release 1.3
set tdo_region 30.0                 ;# um, square at the tdo pin
set read_strip 36.0                 ;# um of rows along each macro's pin edge beyond the halo

# CLOCK TREE
set reset_tree_drivers {*rst_sync.u_bypass}   ;# each synchronizer's output mux drives its domain's resets
# The clock mux and the six region gates stand in one row above the clk pin.
set clock_root_cells {u_cg_core u_cg_nbr u_cg_ctx u_clk_mux_core u_cg_init u_cg_bsbuf u_cg_fifo}
set clock_root_row 1                ;# rows above the core's south edge
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_fanout 8                  ;# the library's fanout limit binds clock nets too
set setup_margin 0.0
set hold_margin 0.1                 ;# hold into the SRAM pins needs more than the flops

# GLOBAL ROUTE
# Metal2 is the crowded pin layer and Metal3 carries most of the rest, so both keep more spare tracks for the
# detailed router than the upper layers. With 0.65 and 0.5 the routes overflowed the reserved capacity by 2,142
# tracks over the west half of the decode core, mostly vertical, while real tracks were free (run grt-6).
set route_adjustments {Metal2 0.35 Metal3 0.35 Metal4 0.05 Metal5 0.05}
set clock_layers Metal3-Metal5
set antenna_diode sg13g2_antennanp
set antenna_margin 30               ;# percent below the antenna ratio limits

# DETAILED ROUTE
set route_bottom_layer Metal1
set route_top_layer Metal5
set route_seed 1

# FILL
# Decap cells go in before detailed routing, because placed later they can break the Metal1 spacing rule.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# STREAM
# The SRAM layouts hold empty placeholder cells, which come once for each macro layout that has them.
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?}
