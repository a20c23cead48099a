.. Written by scripts/integration_tables.py from build/release_1_3/results/final.v (sha256 2bf3acaa0780) of run r13-8. Edit the script, not this file.


.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - First flop (next to the input)
     - Last flop (next to the output)
     - Lockup latches
     - Clock trees from input to output (flops)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 482
     - ``u_ctx_init.slice_param[4]$_SDFFE_PP0P_``
     - ``u_bin_seq.mvd_y_q[24]$_DFFE_PN0P_``
     - 55
     - init 74, clk_root 23, init 5, clk_root 10, core 24, init 5, core 30, init 5, core 12, init 20, tck 151, core 123
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 482
     - ``u_bin_seq.mvd_y_q[28]$_DFFE_PN0P_``
     - ``u_bin_seq.queue_q[132]$_DFFE_PP_``
     - 7
     - core 482
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 482
     - ``u_bin_seq.queue_q[133]$_DFFE_PP_``
     - ``u_bs_buffer.skid_data[97]$_DFF_P_``
     - 12
     - core 362, clk_root 120
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 482
     - ``u_bs_buffer.skid_data[96]$_DFF_P_``
     - ``u_ctx_store.entry_pending[0]$_SDFFE_PP0P_``
     - 4
     - clk_root 10, bsbuf 349, core 123
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 482
     - ``u_ctx_store.entry_valid[7]$_SDFFE_PP0P_``
     - ``u_bin_seq.u_elem.ev_rec_q[26]$_DFF_PN0_``
     - 0
     - core 482
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 483
     - ``u_bin_seq.u_elem.ev_rec_q[18]$_DFF_PN0_``
     - ``u_bin_seq.u_elem.look_q[1][76]$_DFFE_PN0P_``
     - 0
     - core 483
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 482
     - ``u_bin_seq.u_elem.look_q[1][78]$_DFFE_PN0P_``
     - ``u_ctx_init.u_init_ram3.rdata[29]$_DFF_P_``
     - 3
     - core 35, ctx 272, fifo 165, init 10
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 482
     - ``u_ctx_init.u_init_ram3.rdata[18]$_DFF_P_``
     - ``u_nbr_store.u_nbr_ram_bot_hi.rdata[62]$_DFF_P_``
     - 1
     - init 336, nbr 146
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 482
     - ``u_nbr_store.u_nbr_ram_bot_hi.rdata[59]$_DFF_P_``
     - ``u_ring_node.ring_out_data[6]$_DFF_PN0_``
     - 2
     - nbr 131, clk_root 207, ring_root 144
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 482
     - ``u_ring_node.ring_out_data[3]$_DFF_PN0_``
     - ``u_ring_node.u_write_fifo.entries[15][36]$_DFFE_PP_``
     - 0
     - ring_root 482
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 483
     - ``u_ring_node.u_write_fifo.entries[15][35]$_DFFE_PP_``
     - ``u_ctx_store.entry_state[10][3][5]$_DFFE_PP_``
     - 2
     - ring_root 409, core 74
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 482
     - ``u_ctx_store.entry_state[10][3][2]$_DFFE_PP_``
     - ``u_ctx_store.entry_state[3][4][4]$_DFFE_PP_``
     - 8
     - core 482
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 482
     - ``u_ctx_store.entry_state[3][4][0]$_DFFE_PP_``
     - ``u_nbr_store.above_top_q[79]$_DFF_P_``
     - 9
     - core 370, clk_root 48, nbr 64
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 482
     - ``u_nbr_store.above_bottom_q[117]$_DFF_P_``
     - ``u_nbr_store.left_top_q[115]$_DFF_P_``
     - 3
     - nbr 482
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 482
     - ``u_nbr_store.left_top_q[63]$_DFF_P_``
     - ``u_ring_node.u_slice_report.held[4]$_DFF_P_``
     - 3
     - nbr 391, clk_root 91
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 483
     - ``u_ring_node.u_slice_report.held[21]$_DFF_P_``
     - ``u_se_fifo.write_data[42]$_DFF_P_``
     - 3
     - clk_root 33, fifo 450


.. list-table::
   :header-rows: 1

   * - Chain
     - After flop
     - Lockup latch
     - Flop before
     - Its clock
     - Flop after
     - Its clock
   * - 0
     - 5
     - ``scan_lockup_0``
     - ``u_ctx_init.slice_param[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_1``
     - ``u_ctx_init.slice_param[48]$_SDFFE_PP0P_``
     - init, ``clockgate$_10``
   * - 0
     - 10
     - ``scan_lockup_0_1``
     - ``u_ctx_init.slice_param[46]$_SDFFE_PP0P_``
     - init, ``clockgate$_10``
     - ``u_ctx_init.slice_param[50]$_SDFFE_PP0P_``
     - init, ``clockgate$_11``
   * - 0
     - 15
     - ``scan_lockup_0_2``
     - ``u_ctx_init.slice_param[49]$_SDFFE_PP0P_``
     - init, ``clockgate$_11``
     - ``u_ctx_init.table_base[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_12``
   * - 0
     - 19
     - ``scan_lockup_0_3``
     - ``u_ctx_init.table_base[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_12``
     - ``u_ctx_init.table_base[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_13``
   * - 0
     - 23
     - ``scan_lockup_0_4``
     - ``u_ctx_init.table_base[6]$_SDFFE_PP0P_``
     - init, ``clockgate$_13``
     - ``u_ctx_init.ram_din_q[4]$_SDFFE_PP0P_``
     - init, ``clockgate$_14``
   * - 0
     - 28
     - ``scan_lockup_0_5``
     - ``u_ctx_init.ram_din_q[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_14``
     - ``u_ctx_init.ram_din_q[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_15``
   * - 0
     - 33
     - ``scan_lockup_0_6``
     - ``u_ctx_init.ram_din_q[9]$_SDFFE_PP0P_``
     - init, ``clockgate$_15``
     - ``u_ctx_init.ram_din_q[13]$_SDFFE_PP0P_``
     - init, ``clockgate$_16``
   * - 0
     - 38
     - ``scan_lockup_0_7``
     - ``u_ctx_init.ram_din_q[14]$_SDFFE_PP0P_``
     - init, ``clockgate$_16``
     - ``u_ctx_init.ram_din_q[19]$_SDFFE_PP0P_``
     - init, ``clockgate$_17``
   * - 0
     - 43
     - ``scan_lockup_0_8``
     - ``u_ctx_init.ram_din_q[18]$_SDFFE_PP0P_``
     - init, ``clockgate$_17``
     - ``u_ctx_init.ram_din_q[22]$_SDFFE_PP0P_``
     - init, ``clockgate$_18``
   * - 0
     - 47
     - ``scan_lockup_0_9``
     - ``u_ctx_init.ram_din_q[23]$_SDFFE_PP0P_``
     - init, ``clockgate$_18``
     - ``u_ctx_init.ram_din_q[27]$_SDFFE_PP0P_``
     - init, ``clockgate$_19``
   * - 0
     - 51
     - ``scan_lockup_0_10``
     - ``u_ctx_init.ram_din_q[26]$_SDFFE_PP0P_``
     - init, ``clockgate$_19``
     - ``u_ctx_init.slice_param[9]$_SDFFE_PP0P_``
     - init, ``clockgate$_2``
   * - 0
     - 56
     - ``scan_lockup_0_11``
     - ``u_ctx_init.slice_param[8]$_SDFFE_PP0P_``
     - init, ``clockgate$_2``
     - ``u_ctx_init.ram_din_q[29]$_SDFFE_PP0P_``
     - init, ``clockgate$_20``
   * - 0
     - 60
     - ``scan_lockup_0_12``
     - ``u_ctx_init.ram_din_q[31]$_SDFFE_PP0P_``
     - init, ``clockgate$_20``
     - ``u_ctx_init.init_word[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_21``
   * - 0
     - 63
     - ``scan_lockup_0_13``
     - ``u_ctx_init.init_word[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_21``
     - ``u_ctx_init.init_word[4]$_SDFFE_PP0P_``
     - init, ``clockgate$_22``
   * - 0
     - 66
     - ``scan_lockup_0_14``
     - ``u_ctx_init.init_word[3]$_SDFFE_PP0P_``
     - init, ``clockgate$_22``
     - ``u_ctx_init.ram_addr_q[3]$_SDFFE_PP0P_``
     - init, ``clockgate$_23``
   * - 0
     - 70
     - ``scan_lockup_0_15``
     - ``u_ctx_init.ram_addr_q[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_23``
     - ``u_ctx_init.ram_addr_q[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_24``
   * - 0
     - 74
     - ``scan_lockup_0_16``
     - ``u_ctx_init.ram_addr_q[7]$_SDFFE_PP0P_``
     - init, ``clockgate$_24``
     - ``u_mbist.read_addr1[3]$_DFFE_PP_``
     - clk_root, ``clockgate$_25``
   * - 0
     - 79
     - ``scan_lockup_0_17``
     - ``u_mbist.read_addr1[1]$_DFFE_PP_``
     - clk_root, ``clockgate$_25``
     - ``u_mbist.read_addr1[5]$_DFFE_PP_``
     - clk_root, ``clockgate$_26``
   * - 0
     - 84
     - ``scan_lockup_0_18``
     - ``u_mbist.read_addr1[6]$_DFFE_PP_``
     - clk_root, ``clockgate$_26``
     - ``u_mbist.bist_en[0]$_DFFE_PP_``
     - clk_root, ``clockgate$_27``
   * - 0
     - 89
     - ``scan_lockup_0_19``
     - ``u_mbist.bist_en[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_27``
     - ``u_mbist.bist_en[5]$_DFFE_PP_``
     - clk_root, ``clockgate$_28``
   * - 0
     - 93
     - ``scan_lockup_0_20``
     - ``u_mbist.bist_en[6]$_DFFE_PP_``
     - clk_root, ``clockgate$_28``
     - ``u_mbist.bist_en[10]$_DFFE_PP_``
     - clk_root, ``clockgate$_29``
   * - 0
     - 97
     - ``scan_lockup_0_21``
     - ``u_mbist.bist_en[12]$_DFFE_PP_``
     - clk_root, ``clockgate$_29``
     - ``u_ctx_init.slice_param[11]$_SDFFE_PP0P_``
     - init, ``clockgate$_3``
   * - 0
     - 102
     - ``scan_lockup_0_22``
     - ``u_ctx_init.slice_param[10]$_SDFFE_PP0P_``
     - init, ``clockgate$_3``
     - ``u_mbist.read_addr2[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_30``
   * - 0
     - 107
     - ``scan_lockup_0_23``
     - ``u_mbist.read_addr2[1]$_DFFE_PP_``
     - clk_root, ``clockgate$_30``
     - ``u_mbist.read_addr2[7]$_DFFE_PP_``
     - clk_root, ``clockgate$_31``
   * - 0
     - 112
     - ``scan_lockup_0_24``
     - ``u_mbist.expect_odd$_DFFE_PP_``
     - clk_root, ``clockgate$_31``
     - ``u_ctx_store.entry_tag[15][0]$_DFFE_PP_``
     - core, ``clockgate$_32``
   * - 0
     - 115
     - ``scan_lockup_0_25``
     - ``u_ctx_store.entry_tag[15][1]$_DFFE_PP_``
     - core, ``clockgate$_32``
     - ``u_ctx_store.entry_tag[15][4]$_DFFE_PP_``
     - core, ``clockgate$_33``
   * - 0
     - 118
     - ``scan_lockup_0_26``
     - ``u_ctx_store.entry_tag[15][5]$_DFFE_PP_``
     - core, ``clockgate$_33``
     - ``u_ctx_store.entry_tag[14][2]$_DFFE_PP_``
     - core, ``clockgate$_34``
   * - 0
     - 121
     - ``scan_lockup_0_27``
     - ``u_ctx_store.entry_tag[14][1]$_DFFE_PP_``
     - core, ``clockgate$_34``
     - ``u_ctx_store.entry_tag[14][3]$_DFFE_PP_``
     - core, ``clockgate$_35``
   * - 0
     - 124
     - ``scan_lockup_0_28``
     - ``u_ctx_store.entry_tag[14][5]$_DFFE_PP_``
     - core, ``clockgate$_35``
     - ``u_ctx_store.entry_tag[13][2]$_DFFE_PP_``
     - core, ``clockgate$_36``
   * - 0
     - 127
     - ``scan_lockup_0_29``
     - ``u_ctx_store.entry_tag[13][1]$_DFFE_PP_``
     - core, ``clockgate$_36``
     - ``u_ctx_store.entry_tag[13][4]$_DFFE_PP_``
     - core, ``clockgate$_37``
   * - 0
     - 130
     - ``scan_lockup_0_30``
     - ``u_ctx_store.entry_tag[13][3]$_DFFE_PP_``
     - core, ``clockgate$_37``
     - ``u_ctx_store.entry_tag[12][0]$_DFFE_PP_``
     - core, ``clockgate$_38``
   * - 0
     - 133
     - ``scan_lockup_0_31``
     - ``u_ctx_store.entry_tag[12][1]$_DFFE_PP_``
     - core, ``clockgate$_38``
     - ``u_ctx_store.entry_tag[12][5]$_DFFE_PP_``
     - core, ``clockgate$_39``
   * - 0
     - 136
     - ``scan_lockup_0_32``
     - ``u_ctx_store.entry_tag[12][4]$_DFFE_PP_``
     - core, ``clockgate$_39``
     - ``u_ctx_init.slice_param[15]$_SDFFE_PP0P_``
     - init, ``clockgate$_4``
   * - 0
     - 141
     - ``scan_lockup_0_33``
     - ``u_ctx_init.slice_param[18]$_SDFFE_PP0P_``
     - init, ``clockgate$_4``
     - ``u_ctx_store.entry_tag[11][2]$_DFFE_PP_``
     - core, ``clockgate$_40``
   * - 0
     - 144
     - ``scan_lockup_0_34``
     - ``u_ctx_store.entry_tag[11][1]$_DFFE_PP_``
     - core, ``clockgate$_40``
     - ``u_ctx_store.entry_tag[11][3]$_DFFE_PP_``
     - core, ``clockgate$_41``
   * - 0
     - 147
     - ``scan_lockup_0_35``
     - ``u_ctx_store.entry_tag[11][5]$_DFFE_PP_``
     - core, ``clockgate$_41``
     - ``u_ctx_store.entry_tag[10][1]$_DFFE_PP_``
     - core, ``clockgate$_42``
   * - 0
     - 150
     - ``scan_lockup_0_36``
     - ``u_ctx_store.entry_tag[10][2]$_DFFE_PP_``
     - core, ``clockgate$_42``
     - ``u_ctx_store.entry_tag[10][5]$_DFFE_PP_``
     - core, ``clockgate$_43``
   * - 0
     - 153
     - ``scan_lockup_0_37``
     - ``u_ctx_store.entry_tag[10][4]$_DFFE_PP_``
     - core, ``clockgate$_43``
     - ``u_ctx_store.entry_tag[9][0]$_DFFE_PP_``
     - core, ``clockgate$_44``
   * - 0
     - 156
     - ``scan_lockup_0_38``
     - ``u_ctx_store.entry_tag[9][2]$_DFFE_PP_``
     - core, ``clockgate$_44``
     - ``u_ctx_store.entry_tag[9][3]$_DFFE_PP_``
     - core, ``clockgate$_45``
   * - 0
     - 159
     - ``scan_lockup_0_39``
     - ``u_ctx_store.entry_tag[9][4]$_DFFE_PP_``
     - core, ``clockgate$_45``
     - ``u_ctx_store.entry_tag[7][1]$_DFFE_PP_``
     - core, ``clockgate$_46``
   * - 0
     - 162
     - ``scan_lockup_0_40``
     - ``u_ctx_store.entry_tag[7][2]$_DFFE_PP_``
     - core, ``clockgate$_46``
     - ``u_ctx_store.entry_tag[7][3]$_DFFE_PP_``
     - core, ``clockgate$_47``
   * - 0
     - 165
     - ``scan_lockup_0_41``
     - ``u_ctx_store.entry_tag[7][5]$_DFFE_PP_``
     - core, ``clockgate$_47``
     - ``u_ctx_store.entry_tag[4][0]$_DFFE_PP_``
     - core, ``clockgate$_48``
   * - 0
     - 168
     - ``scan_lockup_0_42``
     - ``u_ctx_store.entry_tag[4][2]$_DFFE_PP_``
     - core, ``clockgate$_48``
     - ``u_ctx_store.entry_tag[4][4]$_DFFE_PP_``
     - core, ``clockgate$_49``
   * - 0
     - 171
     - ``scan_lockup_0_43``
     - ``u_ctx_store.entry_tag[4][3]$_DFFE_PP_``
     - core, ``clockgate$_49``
     - ``u_ctx_init.slice_param[24]$_SDFFE_PP0P_``
     - init, ``clockgate$_5``
   * - 0
     - 176
     - ``scan_lockup_0_44``
     - ``u_ctx_init.slice_param[21]$_SDFFE_PP0P_``
     - init, ``clockgate$_5``
     - ``u_ctx_store.entry_tag[3][0]$_DFFE_PP_``
     - core, ``clockgate$_50``
   * - 0
     - 179
     - ``scan_lockup_0_45``
     - ``u_ctx_store.entry_tag[3][2]$_DFFE_PP_``
     - core, ``clockgate$_50``
     - ``u_ctx_store.entry_tag[3][4]$_DFFE_PP_``
     - core, ``clockgate$_51``
   * - 0
     - 182
     - ``scan_lockup_0_46``
     - ``u_ctx_store.entry_tag[3][3]$_DFFE_PP_``
     - core, ``clockgate$_51``
     - ``u_ctx_store.entry_tag[0][0]$_DFFE_PP_``
     - core, ``clockgate$_52``
   * - 0
     - 185
     - ``scan_lockup_0_47``
     - ``u_ctx_store.entry_tag[0][2]$_DFFE_PP_``
     - core, ``clockgate$_52``
     - ``u_ctx_store.entry_tag[0][5]$_DFFE_PP_``
     - core, ``clockgate$_53``
   * - 0
     - 188
     - ``scan_lockup_0_48``
     - ``u_ctx_store.entry_tag[0][3]$_DFFE_PP_``
     - core, ``clockgate$_53``
     - ``u_ctx_init.slice_param[25]$_SDFFE_PP0P_``
     - init, ``clockgate$_6``
   * - 0
     - 193
     - ``scan_lockup_0_49``
     - ``u_ctx_init.slice_param[27]$_SDFFE_PP0P_``
     - init, ``clockgate$_6``
     - ``u_ctx_init.slice_param[34]$_SDFFE_PP0P_``
     - init, ``clockgate$_7``
   * - 0
     - 198
     - ``scan_lockup_0_50``
     - ``u_ctx_init.slice_param[30]$_SDFFE_PP0P_``
     - init, ``clockgate$_7``
     - ``u_ctx_init.slice_param[35]$_SDFFE_PP0P_``
     - init, ``clockgate$_8``
   * - 0
     - 203
     - ``scan_lockup_0_51``
     - ``u_ctx_init.slice_param[39]$_SDFFE_PP0P_``
     - init, ``clockgate$_8``
     - ``u_ctx_init.slice_param[40]$_SDFFE_PP0P_``
     - init, ``clockgate$_9``
   * - 0
     - 208
     - ``scan_lockup_0_52``
     - ``u_ctx_init.slice_param[41]$_SDFFE_PP0P_``
     - init, ``clockgate$_9``
     - ``u_tap_ctrl.bist_select[5]$_DFFE_PN0P_``
     - tck
   * - 0
     - 359
     - ``scan_lockup_0_53``
     - ``u_tap_ctrl.dr_shift[60]$_DFFE_PN0P_``
     - tck
     - ``u_bin_seq.mvd_x_q[47]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_x.u_cell``
   * - 0
     - 455
     - ``scan_lockup_0_54``
     - ``u_bin_seq.mvd_x_q[80]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_x.u_cell``
     - ``u_bin_seq.mvd_y_q[70]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_y.u_cell``
   * - 1
     - 69
     - ``scan_lockup_1``
     - ``u_bin_seq.mvd_y_q[75]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_y.u_cell``
     - ``u_bin_seq.ref_q[1]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_ref.u_cell``
   * - 1
     - 104
     - ``scan_lockup_1_1``
     - ``u_bin_seq.ref_gt1_q[2]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_ref.u_cell``
     - ``u_bin_seq.mvd_x_q[118]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_x.u_cell``
   * - 1
     - 200
     - ``scan_lockup_1_2``
     - ``u_bin_seq.mvd_x_q[176]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_x.u_cell``
     - ``u_bin_seq.mvd_y_q[166]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_y.u_cell``
   * - 1
     - 296
     - ``scan_lockup_1_3``
     - ``u_bin_seq.mvd_y_q[170]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_y.u_cell``
     - ``u_bin_seq.ref_q[36]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_ref.u_cell``
   * - 1
     - 331
     - ``scan_lockup_1_4``
     - ``u_bin_seq.ref_gt1_q[6]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_ref.u_cell``
     - ``u_bin_seq.queue_q[25]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[0].u_cg_queue.u_cell``
   * - 1
     - 396
     - ``scan_lockup_1_5``
     - ``u_bin_seq.queue_q[48]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[0].u_cg_queue.u_cell``
     - ``u_bin_seq.queue_q[89]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[1].u_cg_queue.u_cell``
   * - 1
     - 461
     - ``scan_lockup_1_6``
     - ``u_bin_seq.queue_q[99]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[1].u_cg_queue.u_cell``
     - ``u_bin_seq.queue_q[155]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[2].u_cg_queue.u_cell``
   * - 2
     - 44
     - ``scan_lockup_2``
     - ``u_bin_seq.queue_q[165]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[2].u_cg_queue.u_cell``
     - ``u_bin_seq.queue_q[220]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[3].u_cg_queue.u_cell``
   * - 2
     - 109
     - ``scan_lockup_2_1``
     - ``u_bin_seq.queue_q[230]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[3].u_cg_queue.u_cell``
     - ``u_bin_seq.cbf_y_q[4]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_coded_flags.u_cell``
   * - 2
     - 136
     - ``scan_lockup_2_2``
     - ``u_bin_seq.cbf_y_q[8]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_coded_flags.u_cell``
     - ``u_bin_seq.init_cycles[14]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_init_cycles.u_cell``
   * - 2
     - 152
     - ``scan_lockup_2_3``
     - ``u_bin_seq.init_cycles[0]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_init_cycles.u_cell``
     - ``u_bin_seq.mvd_h_q[11]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_mvd_word.u_cell``
   * - 2
     - 184
     - ``scan_lockup_2_4``
     - ``u_bin_seq.mvd_h_q[14]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_mvd_word.u_cell``
     - ``u_bin_seq.pcm_buf_q[37]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_pcm_buf.u_cell``
   * - 2
     - 232
     - ``scan_lockup_2_5``
     - ``u_bin_seq.pcm_buf_q[45]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_pcm_buf.u_cell``
     - ``u_bin_seq.pic_size_q[9]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_pic_size.u_cell``
   * - 2
     - 249
     - ``scan_lockup_2_6``
     - ``u_bin_seq.pic_size_q[0]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_pic_size.u_cell``
     - ``u_bin_seq.addr_q[12]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_position.u_cell``
   * - 2
     - 311
     - ``scan_lockup_2_7``
     - ``u_bin_seq.row_q[7]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_position.u_cell``
     - ``u_bin_seq.slice_mbs[13]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_mbs.u_cell``
   * - 2
     - 327
     - ``scan_lockup_2_8``
     - ``u_bin_seq.slice_mbs[0]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_mbs.u_cell``
     - ``u_bin_seq.slice_status[17]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_status.u_cell``
   * - 2
     - 346
     - ``scan_lockup_2_9``
     - ``u_bin_seq.slice_status[19]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_status.u_cell``
     - ``u_bin_seq.sub_q[10]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_sub.u_cell``
   * - 2
     - 362
     - ``scan_lockup_2_10``
     - ``u_bin_seq.sub_q[11]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_sub.u_cell``
     - ``u_bs_buffer.skid_last[0]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[0].u_cg_skid_data.u_cell``
   * - 2
     - 427
     - ``scan_lockup_2_11``
     - ``u_bs_buffer.skid_data[57]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[0].u_cg_skid_data.u_cell``
     - ``u_bs_buffer.skid_last[1]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[1].u_cg_skid_data.u_cell``
   * - 3
     - 10
     - ``scan_lockup_3``
     - ``u_bs_buffer.skid_data[121]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[1].u_cg_skid_data.u_cell``
     - ``u_bs_buffer.last_addr[1][7]$_DFFE_PP_``
     - bsbuf, ``u_bs_buffer.u_cg_last_addr.u_cell``
   * - 3
     - 42
     - ``scan_lockup_3_1``
     - ``u_bs_buffer.last_addr[2][7]$_DFFE_PP_``
     - bsbuf, ``u_bs_buffer.u_cg_last_addr.u_cell``
     - ``u_bs_buffer.ram_din[62]$_DFF_P_``
     - bsbuf, ``u_bs_buffer.u_cg_ram_din.u_cell``
   * - 3
     - 106
     - ``scan_lockup_3_2``
     - ``u_bs_buffer.ram_din[43]$_DFF_P_``
     - bsbuf, ``u_bs_buffer.u_cg_ram_din.u_cell``
     - ``u_bs_buffer.window_bits[2]$_DFF_PN0_``
     - bsbuf
   * - 3
     - 359
     - ``scan_lockup_3_3``
     - ``u_bs_buffer.u_bsbuf_ram.rdata[63]$_DFF_P_``
     - bsbuf
     - ``u_bin_seq.slice_cycles[17]$_DFFE_PN0P_``
     - core
   * - 6
     - 35
     - ``scan_lockup_6``
     - ``u_bin_seq.slice_flush$_DFF_PN0_``
     - core
     - ``u_ctx_store.bank_din_q[121]$_SDFF_PP0_``
     - ctx
   * - 6
     - 307
     - ``scan_lockup_6_1``
     - ``u_ctx_store.u_ctx_ram0.rdata[5]$_DFF_P_``
     - ctx
     - ``u_se_fifo.u_fifo_ram_lo.rdata[23]$_DFF_P_``
     - fifo
   * - 6
     - 472
     - ``scan_lockup_6_2``
     - ``u_se_fifo.u_fifo_ram_hi.rdata[7]$_DFF_P_``
     - fifo
     - ``u_ctx_init.ram_ren_q$_SDFF_PP0_``
     - init
   * - 7
     - 336
     - ``scan_lockup_7``
     - ``u_ctx_init.cfg1_q[28]$_DFFE_PP_``
     - init
     - ``u_nbr_store.left_avail_q$_DFFE_PN0P_``
     - nbr
   * - 8
     - 131
     - ``scan_lockup_8``
     - ``u_nbr_store.u_nbr_ram_top_lo.rdata[3]$_DFF_P_``
     - nbr
     - ``u_core_rst_sync.meta$_DFF_PN0_``
     - clk_root
   * - 8
     - 338
     - ``scan_lockup_8_1``
     - ``u_srst_sync.q$_DFF_P_``
     - clk_root
     - ``u_ring_node.reg_slice_mbs[14]$_DFFE_PN0P_``
     - ring_root
   * - 10
     - 409
     - ``scan_lockup_10``
     - ``u_ring_node.u_write_fifo.entries[0][8]$_DFFE_PP_``
     - ring_root
     - ``u_ctx_store.entry_state[0][0][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[0].u_cg_entry_state.u_cell``
   * - 10
     - 465
     - ``scan_lockup_10_1``
     - ``u_ctx_store.entry_state[0][5][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[0].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[10][7][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[10].u_cg_entry_state.u_cell``
   * - 11
     - 38
     - ``scan_lockup_11``
     - ``u_ctx_store.entry_state[10][1][0]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[10].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[11][7][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[11].u_cg_entry_state.u_cell``
   * - 11
     - 94
     - ``scan_lockup_11_1``
     - ``u_ctx_store.entry_state[11][5][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[11].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[12][7][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[12].u_cg_entry_state.u_cell``
   * - 11
     - 150
     - ``scan_lockup_11_2``
     - ``u_ctx_store.entry_state[12][2][0]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[12].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[13][3][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[13].u_cg_entry_state.u_cell``
   * - 11
     - 206
     - ``scan_lockup_11_3``
     - ``u_ctx_store.entry_state[13][0][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[13].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[14][7][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[14].u_cg_entry_state.u_cell``
   * - 11
     - 262
     - ``scan_lockup_11_4``
     - ``u_ctx_store.entry_state[14][2][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[14].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[15][3][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[15].u_cg_entry_state.u_cell``
   * - 11
     - 318
     - ``scan_lockup_11_5``
     - ``u_ctx_store.entry_state[15][5][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[15].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[1][2][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[1].u_cg_entry_state.u_cell``
   * - 11
     - 374
     - ``scan_lockup_11_6``
     - ``u_ctx_store.entry_state[1][5][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[1].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[2][0][0]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[2].u_cg_entry_state.u_cell``
   * - 11
     - 430
     - ``scan_lockup_11_7``
     - ``u_ctx_store.entry_state[2][5][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[2].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[3][2][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[3].u_cg_entry_state.u_cell``
   * - 12
     - 4
     - ``scan_lockup_12``
     - ``u_ctx_store.entry_state[3][5][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[3].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[4][3][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[4].u_cg_entry_state.u_cell``
   * - 12
     - 60
     - ``scan_lockup_12_1``
     - ``u_ctx_store.entry_state[4][2][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[4].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[5][3][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[5].u_cg_entry_state.u_cell``
   * - 12
     - 116
     - ``scan_lockup_12_2``
     - ``u_ctx_store.entry_state[5][5][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[5].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[6][4][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[6].u_cg_entry_state.u_cell``
   * - 12
     - 172
     - ``scan_lockup_12_3``
     - ``u_ctx_store.entry_state[6][5][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[6].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[7][7][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[7].u_cg_entry_state.u_cell``
   * - 12
     - 228
     - ``scan_lockup_12_4``
     - ``u_ctx_store.entry_state[7][0][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[7].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[8][6][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[8].u_cg_entry_state.u_cell``
   * - 12
     - 284
     - ``scan_lockup_12_5``
     - ``u_ctx_store.entry_state[8][2][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[8].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[9][7][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[9].u_cg_entry_state.u_cell``
   * - 12
     - 340
     - ``scan_lockup_12_6``
     - ``u_ctx_store.entry_state[9][5][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[9].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_tag[6][4]$_DFFE_PP_``
     - core, ``u_ctx_store.u_cg_entry_tag.u_cell``
   * - 12
     - 370
     - ``scan_lockup_12_7``
     - ``u_ctx_store.entry_tag[6][3]$_DFFE_PP_``
     - core, ``u_ctx_store.u_cg_entry_tag.u_cell``
     - ``u_mbist.bist_wen$_DFF_P_``
     - clk_root, ``u_mbist.u_cg_run.u_cell``
   * - 12
     - 418
     - ``scan_lockup_12_8``
     - ``u_mbist.bist_men[12]$_DFF_P_``
     - clk_root, ``u_mbist.u_cg_run.u_cell``
     - ``u_nbr_store.above_bottom_q[121]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_above.u_cell``
   * - 13
     - 186
     - ``scan_lockup_13``
     - ``u_nbr_store.above_top_q[14]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_above.u_cell``
     - ``u_nbr_store.din_bottom_q[55]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_din_bottom.u_cell``
   * - 13
     - 313
     - ``scan_lockup_13_1``
     - ``u_nbr_store.din_bottom_q[7]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_din_bottom.u_cell``
     - ``u_nbr_store.din_top_q[118]$_DFFE_PP_``
     - nbr, ``u_nbr_store.u_cg_din_top.u_cell``
   * - 13
     - 440
     - ``scan_lockup_13_2``
     - ``u_nbr_store.din_top_q[13]$_DFFE_PP_``
     - nbr, ``u_nbr_store.u_cg_din_top.u_cell``
     - ``u_nbr_store.left_bottom_q[115]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_left.u_cell``
   * - 14
     - 208
     - ``scan_lockup_14``
     - ``u_nbr_store.left_top_q[91]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_left.u_cell``
     - ``u_nbr_store.first_q[6]$_DFF_PN0_``
     - nbr, ``u_nbr_store.u_cg_pair.u_cell``
   * - 14
     - 267
     - ``scan_lockup_14_1``
     - ``u_nbr_store.row_q[5]$_DFF_PN0_``
     - nbr, ``u_nbr_store.u_cg_pair.u_cell``
     - ``u_nbr_store.right_top_q[115]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_right_top.u_cell``
   * - 14
     - 391
     - ``scan_lockup_14_2``
     - ``u_nbr_store.right_top_q[77]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_right_top.u_cell``
     - ``u_ring_node.u_slice_report.held[31]$_DFF_P_``
     - clk_root, ``u_ring_node.u_slice_report.g_gated.u_cg_held.u_cell``
   * - 15
     - 33
     - ``scan_lockup_15``
     - ``u_ring_node.u_slice_report.held[18]$_DFF_P_``
     - clk_root, ``u_ring_node.u_slice_report.g_gated.u_cg_held.u_cell``
     - ``u_se_fifo.ram_din[28]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_backlog_write.u_cell``
   * - 15
     - 353
     - ``scan_lockup_15_1``
     - ``u_se_fifo.ram_din[36]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_backlog_write.u_cell``
     - ``u_se_fifo.skid_data[20]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_skid_data.u_cell``
   * - 15
     - 418
     - ``scan_lockup_15_2``
     - ``u_se_fifo.skid_data[40]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_skid_data.u_cell``
     - ``u_se_fifo.write_data[29]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_write_data.u_cell``
