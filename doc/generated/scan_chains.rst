.. Written by scripts/integration_tables.py from build/release_1_5/results/final.v (sha256 60a730f308f2) of run r15-1. Edit the script, not this file.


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
     - 486
     - ``u_ctx_init.slice_param[2]$_SDFFE_PP0P_``
     - ``u_bin_seq.mvd_y_q[7]$_DFFE_PN0P_``
     - 55
     - init 90, clk_root 3, init 5, clk_root 36, core 6, init 5, core 30, init 5, core 12, init 20, tck 151, core 123
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 487
     - ``u_bin_seq.mvd_y_q[50]$_DFFE_PN0P_``
     - ``u_bin_seq.queue_q[148]$_DFFE_PP_``
     - 7
     - core 487
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 487
     - ``u_bin_seq.queue_q[141]$_DFFE_PP_``
     - ``u_bs_buffer.skid_data[120]$_DFF_P_``
     - 12
     - core 357, clk_root 130
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 487
     - ``u_bs_buffer.last_addr[1][7]$_DFFE_PP_``
     - ``u_ctx_store.newer[9][11]$_SDFFE_PP0P_``
     - 3
     - bsbuf 349, core 138
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 487
     - ``u_ctx_store.newer[2][9]$_SDFFE_PP0P_``
     - ``u_bin_seq.cbp_q[3]$_DFFE_PN0P_``
     - 0
     - core 487
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 487
     - ``u_bin_seq.cbp_q[1]$_DFFE_PN0P_``
     - ``u_bin_seq.u_elem.look_q[0][41]$_DFFE_PN0P_``
     - 0
     - core 487
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 487
     - ``u_bin_seq.u_elem.look_q[1][28]$_DFFE_PN0P_``
     - ``u_ctx_init.ram_wen_q$_SDFF_PP0_``
     - 3
     - core 45, ctx 272, fifo 165, init 5
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 487
     - ``u_ctx_init.ram_men_q[2]$_SDFF_PP0_``
     - ``u_nbr_store.u_nbr_ram_top_lo.rdata[26]$_DFF_P_``
     - 1
     - init 336, nbr 151
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 487
     - ``u_nbr_store.u_nbr_ram_top_lo.rdata[27]$_DFF_P_``
     - ``u_ring_node.u_write_fifo.entries[0][7]$_DFFE_PP_``
     - 2
     - nbr 126, clk_root 213, ring_root 148
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 487
     - ``u_ring_node.u_write_fifo.entries[11][7]$_DFFE_PP_``
     - ``u_ring_node.u_write_fifo.entries[1][8]$_DFFE_PP_``
     - 0
     - ring_root 487
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 487
     - ``u_ring_node.u_write_fifo.entries[0][8]$_DFFE_PP_``
     - ``u_ctx_store.entry_state[10][2][2]$_DFFE_PP_``
     - 2
     - ring_root 414, core 73
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 487
     - ``u_ctx_store.entry_state[10][2][0]$_DFFE_PP_``
     - ``u_ctx_store.entry_state[3][7][3]$_DFFE_PP_``
     - 8
     - core 487
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 487
     - ``u_ctx_store.entry_state[4][3][5]$_DFFE_PP_``
     - ``u_nbr_store.above_bottom_q[75]$_DFF_P_``
     - 8
     - core 384, clk_root 48, nbr 55
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 487
     - ``u_nbr_store.above_bottom_q[107]$_DFF_P_``
     - ``u_nbr_store.left_top_q[116]$_DFF_P_``
     - 3
     - nbr 487
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 487
     - ``u_nbr_store.left_top_q[114]$_DFF_P_``
     - ``u_ring_node.u_slice_report.held[114]$_DFF_P_``
     - 3
     - nbr 395, clk_root 92
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 487
     - ``u_ring_node.u_slice_report.held[122]$_DFF_P_``
     - ``u_se_fifo.write_data[43]$_DFF_P_``
     - 3
     - clk_root 37, fifo 450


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
     - ``u_ctx_init.slice_param[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_1``
     - ``u_ctx_init.slice_param[48]$_SDFFE_PP0P_``
     - init, ``clockgate$_10``
   * - 0
     - 10
     - ``scan_lockup_0_1``
     - ``u_ctx_init.slice_param[46]$_SDFFE_PP0P_``
     - init, ``clockgate$_10``
     - ``u_ctx_init.slice_param[51]$_SDFFE_PP0P_``
     - init, ``clockgate$_11``
   * - 0
     - 15
     - ``scan_lockup_0_2``
     - ``u_ctx_init.slice_param[52]$_SDFFE_PP0P_``
     - init, ``clockgate$_11``
     - ``u_ctx_init.table_base[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_12``
   * - 0
     - 19
     - ``scan_lockup_0_3``
     - ``u_ctx_init.table_base[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_12``
     - ``u_ctx_init.table_base[6]$_SDFFE_PP0P_``
     - init, ``clockgate$_13``
   * - 0
     - 23
     - ``scan_lockup_0_4``
     - ``u_ctx_init.table_base[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_13``
     - ``u_ctx_init.ram_din_q[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_14``
   * - 0
     - 28
     - ``scan_lockup_0_5``
     - ``u_ctx_init.ram_din_q[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_14``
     - ``u_ctx_init.ram_din_q[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_15``
   * - 0
     - 33
     - ``scan_lockup_0_6``
     - ``u_ctx_init.ram_din_q[9]$_SDFFE_PP0P_``
     - init, ``clockgate$_15``
     - ``u_ctx_init.ram_din_q[10]$_SDFFE_PP0P_``
     - init, ``clockgate$_16``
   * - 0
     - 38
     - ``scan_lockup_0_7``
     - ``u_ctx_init.ram_din_q[14]$_SDFFE_PP0P_``
     - init, ``clockgate$_16``
     - ``u_ctx_init.ram_din_q[17]$_SDFFE_PP0P_``
     - init, ``clockgate$_17``
   * - 0
     - 43
     - ``scan_lockup_0_8``
     - ``u_ctx_init.ram_din_q[16]$_SDFFE_PP0P_``
     - init, ``clockgate$_17``
     - ``u_ctx_init.ram_din_q[22]$_SDFFE_PP0P_``
     - init, ``clockgate$_18``
   * - 0
     - 47
     - ``scan_lockup_0_9``
     - ``u_ctx_init.ram_din_q[23]$_SDFFE_PP0P_``
     - init, ``clockgate$_18``
     - ``u_ctx_init.ram_din_q[24]$_SDFFE_PP0P_``
     - init, ``clockgate$_19``
   * - 0
     - 51
     - ``scan_lockup_0_10``
     - ``u_ctx_init.ram_din_q[25]$_SDFFE_PP0P_``
     - init, ``clockgate$_19``
     - ``u_ctx_init.slice_param[9]$_SDFFE_PP0P_``
     - init, ``clockgate$_2``
   * - 0
     - 56
     - ``scan_lockup_0_11``
     - ``u_ctx_init.slice_param[6]$_SDFFE_PP0P_``
     - init, ``clockgate$_2``
     - ``u_ctx_init.ram_din_q[31]$_SDFFE_PP0P_``
     - init, ``clockgate$_20``
   * - 0
     - 60
     - ``scan_lockup_0_12``
     - ``u_ctx_init.ram_din_q[28]$_SDFFE_PP0P_``
     - init, ``clockgate$_20``
     - ``u_ctx_init.init_word[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_21``
   * - 0
     - 63
     - ``scan_lockup_0_13``
     - ``u_ctx_init.init_word[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_21``
     - ``u_ctx_init.init_word[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_22``
   * - 0
     - 66
     - ``scan_lockup_0_14``
     - ``u_ctx_init.init_word[3]$_SDFFE_PP0P_``
     - init, ``clockgate$_22``
     - ``u_ctx_init.ram_addr_q[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_23``
   * - 0
     - 70
     - ``scan_lockup_0_15``
     - ``u_ctx_init.ram_addr_q[3]$_SDFFE_PP0P_``
     - init, ``clockgate$_23``
     - ``u_ctx_init.ram_addr_q[7]$_SDFFE_PP0P_``
     - init, ``clockgate$_24``
   * - 0
     - 74
     - ``scan_lockup_0_16``
     - ``u_ctx_init.ram_addr_q[6]$_SDFFE_PP0P_``
     - init, ``clockgate$_24``
     - ``u_ctx_init.read_index[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_25``
   * - 0
     - 77
     - ``scan_lockup_0_17``
     - ``u_ctx_init.read_index[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_25``
     - ``u_ctx_init.read_index[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_26``
   * - 0
     - 80
     - ``scan_lockup_0_18``
     - ``u_ctx_init.read_index[3]$_SDFFE_PP0P_``
     - init, ``clockgate$_26``
     - ``u_ctx_init.slice_number[0]$_DFFE_PP_``
     - init, ``clockgate$_27``
   * - 0
     - 85
     - ``scan_lockup_0_19``
     - ``u_ctx_init.slice_number[2]$_DFFE_PP_``
     - init, ``clockgate$_27``
     - ``u_ctx_init.load_number[4]$_DFFE_PP_``
     - init, ``clockgate$_28``
   * - 0
     - 90
     - ``scan_lockup_0_20``
     - ``u_ctx_init.load_number[0]$_DFFE_PP_``
     - init, ``clockgate$_28``
     - ``u_ring_node.load_waiting_data[0]$_DFFE_PP_``
     - clk_root, ``clockgate$_29``
   * - 0
     - 93
     - ``scan_lockup_0_21``
     - ``u_ring_node.load_waiting_data[1]$_DFFE_PP_``
     - clk_root, ``clockgate$_29``
     - ``u_ctx_init.slice_param[10]$_SDFFE_PP0P_``
     - init, ``clockgate$_3``
   * - 0
     - 98
     - ``scan_lockup_0_22``
     - ``u_ctx_init.slice_param[14]$_SDFFE_PP0P_``
     - init, ``clockgate$_3``
     - ``u_ring_node.load_waiting_data[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_30``
   * - 0
     - 101
     - ``scan_lockup_0_23``
     - ``u_ring_node.load_waiting_data[3]$_DFFE_PP_``
     - clk_root, ``clockgate$_30``
     - ``u_mbist.read_addr1[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_31``
   * - 0
     - 106
     - ``scan_lockup_0_24``
     - ``u_mbist.read_addr1[1]$_DFFE_PP_``
     - clk_root, ``clockgate$_31``
     - ``u_mbist.read_addr1[7]$_DFFE_PP_``
     - clk_root, ``clockgate$_32``
   * - 0
     - 111
     - ``scan_lockup_0_25``
     - ``u_mbist.expect_odd1$_DFFE_PP_``
     - clk_root, ``clockgate$_32``
     - ``u_mbist.bist_en[0]$_DFFE_PP_``
     - clk_root, ``clockgate$_33``
   * - 0
     - 116
     - ``scan_lockup_0_26``
     - ``u_mbist.bist_en[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_33``
     - ``u_mbist.bist_en[6]$_DFFE_PP_``
     - clk_root, ``clockgate$_34``
   * - 0
     - 120
     - ``scan_lockup_0_27``
     - ``u_mbist.bist_en[8]$_DFFE_PP_``
     - clk_root, ``clockgate$_34``
     - ``u_mbist.bist_en[11]$_DFFE_PP_``
     - clk_root, ``clockgate$_35``
   * - 0
     - 124
     - ``scan_lockup_0_28``
     - ``u_mbist.bist_en[12]$_DFFE_PP_``
     - clk_root, ``clockgate$_35``
     - ``u_mbist.read_addr2[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_36``
   * - 0
     - 129
     - ``scan_lockup_0_29``
     - ``u_mbist.read_addr2[0]$_DFFE_PP_``
     - clk_root, ``clockgate$_36``
     - ``u_mbist.read_addr2[7]$_DFFE_PP_``
     - clk_root, ``clockgate$_37``
   * - 0
     - 134
     - ``scan_lockup_0_30``
     - ``u_mbist.expect_even$_DFFE_PP_``
     - clk_root, ``clockgate$_37``
     - ``u_ctx_store.entry_tag[2][1]$_DFFE_PP_``
     - core, ``clockgate$_38``
   * - 0
     - 137
     - ``scan_lockup_0_31``
     - ``u_ctx_store.entry_tag[2][2]$_DFFE_PP_``
     - core, ``clockgate$_38``
     - ``u_ctx_store.entry_tag[2][3]$_DFFE_PP_``
     - core, ``clockgate$_39``
   * - 0
     - 140
     - ``scan_lockup_0_32``
     - ``u_ctx_store.entry_tag[2][5]$_DFFE_PP_``
     - core, ``clockgate$_39``
     - ``u_ctx_init.slice_param[17]$_SDFFE_PP0P_``
     - init, ``clockgate$_4``
   * - 0
     - 145
     - ``scan_lockup_0_33``
     - ``u_ctx_init.slice_param[15]$_SDFFE_PP0P_``
     - init, ``clockgate$_4``
     - ``u_ctx_store.entry_tag[12][0]$_DFFE_PP_``
     - core, ``clockgate$_40``
   * - 0
     - 148
     - ``scan_lockup_0_34``
     - ``u_ctx_store.entry_tag[12][1]$_DFFE_PP_``
     - core, ``clockgate$_40``
     - ``u_ctx_store.entry_tag[12][3]$_DFFE_PP_``
     - core, ``clockgate$_41``
   * - 0
     - 151
     - ``scan_lockup_0_35``
     - ``u_ctx_store.entry_tag[12][4]$_DFFE_PP_``
     - core, ``clockgate$_41``
     - ``u_ctx_store.entry_tag[11][0]$_DFFE_PP_``
     - core, ``clockgate$_42``
   * - 0
     - 154
     - ``scan_lockup_0_36``
     - ``u_ctx_store.entry_tag[11][2]$_DFFE_PP_``
     - core, ``clockgate$_42``
     - ``u_ctx_store.entry_tag[11][5]$_DFFE_PP_``
     - core, ``clockgate$_43``
   * - 0
     - 157
     - ``scan_lockup_0_37``
     - ``u_ctx_store.entry_tag[11][3]$_DFFE_PP_``
     - core, ``clockgate$_43``
     - ``u_ctx_store.entry_tag[8][2]$_DFFE_PP_``
     - core, ``clockgate$_44``
   * - 0
     - 160
     - ``scan_lockup_0_38``
     - ``u_ctx_store.entry_tag[8][1]$_DFFE_PP_``
     - core, ``clockgate$_44``
     - ``u_ctx_store.entry_tag[8][5]$_DFFE_PP_``
     - core, ``clockgate$_45``
   * - 0
     - 163
     - ``scan_lockup_0_39``
     - ``u_ctx_store.entry_tag[8][3]$_DFFE_PP_``
     - core, ``clockgate$_45``
     - ``u_ctx_store.entry_tag[7][0]$_DFFE_PP_``
     - core, ``clockgate$_46``
   * - 0
     - 166
     - ``scan_lockup_0_40``
     - ``u_ctx_store.entry_tag[7][2]$_DFFE_PP_``
     - core, ``clockgate$_46``
     - ``u_ctx_store.entry_tag[7][3]$_DFFE_PP_``
     - core, ``clockgate$_47``
   * - 0
     - 169
     - ``scan_lockup_0_41``
     - ``u_ctx_store.entry_tag[7][4]$_DFFE_PP_``
     - core, ``clockgate$_47``
     - ``u_ctx_store.entry_tag[6][2]$_DFFE_PP_``
     - core, ``clockgate$_48``
   * - 0
     - 172
     - ``scan_lockup_0_42``
     - ``u_ctx_store.entry_tag[6][1]$_DFFE_PP_``
     - core, ``clockgate$_48``
     - ``u_ctx_store.entry_tag[6][5]$_DFFE_PP_``
     - core, ``clockgate$_49``
   * - 0
     - 175
     - ``scan_lockup_0_43``
     - ``u_ctx_store.entry_tag[6][3]$_DFFE_PP_``
     - core, ``clockgate$_49``
     - ``u_ctx_init.slice_param[24]$_SDFFE_PP0P_``
     - init, ``clockgate$_5``
   * - 0
     - 180
     - ``scan_lockup_0_44``
     - ``u_ctx_init.slice_param[21]$_SDFFE_PP0P_``
     - init, ``clockgate$_5``
     - ``u_ctx_store.entry_tag[3][0]$_DFFE_PP_``
     - core, ``clockgate$_50``
   * - 0
     - 183
     - ``scan_lockup_0_45``
     - ``u_ctx_store.entry_tag[3][2]$_DFFE_PP_``
     - core, ``clockgate$_50``
     - ``u_ctx_store.entry_tag[3][5]$_DFFE_PP_``
     - core, ``clockgate$_51``
   * - 0
     - 186
     - ``scan_lockup_0_46``
     - ``u_ctx_store.entry_tag[3][4]$_DFFE_PP_``
     - core, ``clockgate$_51``
     - ``u_ctx_store.entry_tag[1][0]$_DFFE_PP_``
     - core, ``clockgate$_52``
   * - 0
     - 189
     - ``scan_lockup_0_47``
     - ``u_ctx_store.entry_tag[1][2]$_DFFE_PP_``
     - core, ``clockgate$_52``
     - ``u_ctx_store.entry_tag[1][5]$_DFFE_PP_``
     - core, ``clockgate$_53``
   * - 0
     - 192
     - ``scan_lockup_0_48``
     - ``u_ctx_store.entry_tag[1][4]$_DFFE_PP_``
     - core, ``clockgate$_53``
     - ``u_ctx_init.slice_param[26]$_SDFFE_PP0P_``
     - init, ``clockgate$_6``
   * - 0
     - 197
     - ``scan_lockup_0_49``
     - ``u_ctx_init.slice_param[27]$_SDFFE_PP0P_``
     - init, ``clockgate$_6``
     - ``u_ctx_init.slice_param[30]$_SDFFE_PP0P_``
     - init, ``clockgate$_7``
   * - 0
     - 202
     - ``scan_lockup_0_50``
     - ``u_ctx_init.slice_param[33]$_SDFFE_PP0P_``
     - init, ``clockgate$_7``
     - ``u_ctx_init.slice_param[35]$_SDFFE_PP0P_``
     - init, ``clockgate$_8``
   * - 0
     - 207
     - ``scan_lockup_0_51``
     - ``u_ctx_init.slice_param[37]$_SDFFE_PP0P_``
     - init, ``clockgate$_8``
     - ``u_ctx_init.slice_param[44]$_SDFFE_PP0P_``
     - init, ``clockgate$_9``
   * - 0
     - 212
     - ``scan_lockup_0_52``
     - ``u_ctx_init.slice_param[41]$_SDFFE_PP0P_``
     - init, ``clockgate$_9``
     - ``u_tap_ctrl.dr_shift[96]$_DFFE_PN0P_``
     - tck
   * - 0
     - 363
     - ``scan_lockup_0_53``
     - ``u_tap_ctrl.bist_select[0]$_DFFE_PN0P_``
     - tck
     - ``u_bin_seq.mvd_x_q[90]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_x.u_cell``
   * - 0
     - 459
     - ``scan_lockup_0_54``
     - ``u_bin_seq.mvd_x_q[76]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_x.u_cell``
     - ``u_bin_seq.mvd_y_q[69]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_y.u_cell``
   * - 1
     - 69
     - ``scan_lockup_1``
     - ``u_bin_seq.mvd_y_q[83]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_mvd_y.u_cell``
     - ``u_bin_seq.ref_q[9]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_ref.u_cell``
   * - 1
     - 104
     - ``scan_lockup_1_1``
     - ``u_bin_seq.ref_gt1_q[2]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[0].u_cg_ref.u_cell``
     - ``u_bin_seq.mvd_x_q[186]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_x.u_cell``
   * - 1
     - 200
     - ``scan_lockup_1_2``
     - ``u_bin_seq.mvd_x_q[168]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_x.u_cell``
     - ``u_bin_seq.mvd_y_q[163]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_y.u_cell``
   * - 1
     - 296
     - ``scan_lockup_1_3``
     - ``u_bin_seq.mvd_y_q[177]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_mvd_y.u_cell``
     - ``u_bin_seq.ref_q[46]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_ref.u_cell``
   * - 1
     - 331
     - ``scan_lockup_1_4``
     - ``u_bin_seq.ref_gt0_q[6]$_DFFE_PN0P_``
     - core, ``u_bin_seq.g_list[1].u_cg_ref.u_cell``
     - ``u_bin_seq.queue_q[30]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[0].u_cg_queue.u_cell``
   * - 1
     - 396
     - ``scan_lockup_1_5``
     - ``u_bin_seq.queue_q[41]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[0].u_cg_queue.u_cell``
     - ``u_bin_seq.queue_q[95]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[1].u_cg_queue.u_cell``
   * - 1
     - 461
     - ``scan_lockup_1_6``
     - ``u_bin_seq.queue_q[107]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[1].u_cg_queue.u_cell``
     - ``u_bin_seq.queue_q[149]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[2].u_cg_queue.u_cell``
   * - 2
     - 39
     - ``scan_lockup_2``
     - ``u_bin_seq.queue_q[163]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[2].u_cg_queue.u_cell``
     - ``u_bin_seq.queue_q[214]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[3].u_cg_queue.u_cell``
   * - 2
     - 104
     - ``scan_lockup_2_1``
     - ``u_bin_seq.queue_q[228]$_DFFE_PP_``
     - core, ``u_bin_seq.g_queue_entry[3].u_cg_queue.u_cell``
     - ``u_bin_seq.dc_cr_q$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_coded_flags.u_cell``
   * - 2
     - 131
     - ``scan_lockup_2_2``
     - ``u_bin_seq.cbf_y_q[2]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_coded_flags.u_cell``
     - ``u_bin_seq.init_cycles[2]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_init_cycles.u_cell``
   * - 2
     - 147
     - ``scan_lockup_2_3``
     - ``u_bin_seq.init_cycles[14]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_init_cycles.u_cell``
     - ``u_bin_seq.mvd_v_q[9]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_mvd_word.u_cell``
   * - 2
     - 179
     - ``scan_lockup_2_4``
     - ``u_bin_seq.mvd_v_q[4]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_mvd_word.u_cell``
     - ``u_bin_seq.pcm_buf_q[43]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_pcm_buf.u_cell``
   * - 2
     - 227
     - ``scan_lockup_2_5``
     - ``u_bin_seq.pcm_buf_q[12]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_pcm_buf.u_cell``
     - ``u_bin_seq.pic_size_q[16]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_pic_size.u_cell``
   * - 2
     - 244
     - ``scan_lockup_2_6``
     - ``u_bin_seq.pic_size_q[2]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_pic_size.u_cell``
     - ``u_bin_seq.addr_q[9]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_position.u_cell``
   * - 2
     - 306
     - ``scan_lockup_2_7``
     - ``u_bin_seq.col_q[4]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_position.u_cell``
     - ``u_bin_seq.slice_mbs[0]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_mbs.u_cell``
   * - 2
     - 322
     - ``scan_lockup_2_8``
     - ``u_bin_seq.slice_mbs[15]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_mbs.u_cell``
     - ``u_bin_seq.slice_status[31]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_status.u_cell``
   * - 2
     - 341
     - ``scan_lockup_2_9``
     - ``u_bin_seq.slice_status[20]$_DFF_PN0_``
     - core, ``u_bin_seq.u_cg_slice_status.u_cell``
     - ``u_bin_seq.sub_q[9]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_sub.u_cell``
   * - 2
     - 357
     - ``scan_lockup_2_10``
     - ``u_bin_seq.sub_q[2]$_DFFE_PN0P_``
     - core, ``u_bin_seq.u_cg_sub.u_cell``
     - ``u_bs_buffer.skid_data[63]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[0].u_cg_skid_data.u_cell``
   * - 2
     - 422
     - ``scan_lockup_2_11``
     - ``u_bs_buffer.skid_data[56]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[0].u_cg_skid_data.u_cell``
     - ``u_bs_buffer.skid_data[123]$_DFF_P_``
     - clk_root, ``u_bs_buffer.g_skid_entry[1].u_cg_skid_data.u_cell``
   * - 3
     - 32
     - ``scan_lockup_3``
     - ``u_bs_buffer.last_addr[0][7]$_DFFE_PP_``
     - bsbuf, ``u_bs_buffer.u_cg_last_addr.u_cell``
     - ``u_bs_buffer.ram_din[28]$_DFF_P_``
     - bsbuf, ``u_bs_buffer.u_cg_ram_din.u_cell``
   * - 3
     - 96
     - ``scan_lockup_3_1``
     - ``u_bs_buffer.ram_din[43]$_DFF_P_``
     - bsbuf, ``u_bs_buffer.u_cg_ram_din.u_cell``
     - ``u_bs_buffer.consume_q[2]$_DFF_PN0_``
     - bsbuf
   * - 3
     - 349
     - ``scan_lockup_3_2``
     - ``u_bs_buffer.u_bsbuf_ram.rdata[63]$_DFF_P_``
     - bsbuf
     - ``u_ctx_store.newer[9][13]$_SDFFE_PP0P_``
     - core
   * - 6
     - 45
     - ``scan_lockup_6``
     - ``u_bin_seq.slice_flush$_DFF_PN0_``
     - core
     - ``u_ctx_store.bank_din_q[23]$_SDFFE_PP0P_``
     - ctx
   * - 6
     - 317
     - ``scan_lockup_6_1``
     - ``u_ctx_store.u_ctx_ram0.rdata[1]$_DFF_P_``
     - ctx
     - ``u_se_fifo.u_fifo_ram_lo.rdata[29]$_DFF_P_``
     - fifo
   * - 6
     - 482
     - ``scan_lockup_6_2``
     - ``u_se_fifo.u_fifo_ram_hi.rdata[6]$_DFF_P_``
     - fifo
     - ``u_ctx_init.ram_men_q[1]$_SDFF_PP0_``
     - init
   * - 7
     - 336
     - ``scan_lockup_7``
     - ``u_ctx_init.cfg1_q[20]$_DFFE_PP_``
     - init
     - ``u_nbr_store.avail_step_q$_DFFE_PN0P_``
     - nbr
   * - 8
     - 126
     - ``scan_lockup_8``
     - ``u_nbr_store.u_nbr_ram_top_lo.rdata[0]$_DFF_P_``
     - nbr
     - ``u_ring_node.u_write_fifo.rd_bin[1]$_DFFE_PP_``
     - clk_root
   * - 8
     - 339
     - ``scan_lockup_8_1``
     - ``u_bs_buffer.bs_ready$_DFF_PN0_``
     - clk_root
     - ``u_ring_node.u_write_fifo.entries[8][5]$_DFFE_PP_``
     - ring_root
   * - 10
     - 414
     - ``scan_lockup_10``
     - ``u_ring_node.reg_slice_mbs[10]$_DFFE_PN0P_``
     - ring_root
     - ``u_ctx_store.entry_state[0][6][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[0].u_cg_entry_state.u_cell``
   * - 10
     - 470
     - ``scan_lockup_10_1``
     - ``u_ctx_store.entry_state[0][1][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[0].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[10][3][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[10].u_cg_entry_state.u_cell``
   * - 11
     - 39
     - ``scan_lockup_11``
     - ``u_ctx_store.entry_state[10][7][0]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[10].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[11][2][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[11].u_cg_entry_state.u_cell``
   * - 11
     - 95
     - ``scan_lockup_11_1``
     - ``u_ctx_store.entry_state[11][1][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[11].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[12][6][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[12].u_cg_entry_state.u_cell``
   * - 11
     - 151
     - ``scan_lockup_11_2``
     - ``u_ctx_store.entry_state[12][5][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[12].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[13][2][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[13].u_cg_entry_state.u_cell``
   * - 11
     - 207
     - ``scan_lockup_11_3``
     - ``u_ctx_store.entry_state[13][3][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[13].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[14][2][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[14].u_cg_entry_state.u_cell``
   * - 11
     - 263
     - ``scan_lockup_11_4``
     - ``u_ctx_store.entry_state[14][1][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[14].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[15][0][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[15].u_cg_entry_state.u_cell``
   * - 11
     - 319
     - ``scan_lockup_11_5``
     - ``u_ctx_store.entry_state[15][5][4]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[15].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[1][7][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[1].u_cg_entry_state.u_cell``
   * - 11
     - 375
     - ``scan_lockup_11_6``
     - ``u_ctx_store.entry_state[1][1][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[1].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[2][7][0]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[2].u_cg_entry_state.u_cell``
   * - 11
     - 431
     - ``scan_lockup_11_7``
     - ``u_ctx_store.entry_state[2][5][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[2].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[3][7][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[3].u_cg_entry_state.u_cell``
   * - 12
     - 56
     - ``scan_lockup_12``
     - ``u_ctx_store.entry_state[4][6][6]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[4].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[5][1][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[5].u_cg_entry_state.u_cell``
   * - 12
     - 112
     - ``scan_lockup_12_1``
     - ``u_ctx_store.entry_state[5][0][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[5].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[6][6][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[6].u_cg_entry_state.u_cell``
   * - 12
     - 168
     - ``scan_lockup_12_2``
     - ``u_ctx_store.entry_state[6][6][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[6].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[7][1][0]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[7].u_cg_entry_state.u_cell``
   * - 12
     - 224
     - ``scan_lockup_12_3``
     - ``u_ctx_store.entry_state[7][3][2]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[7].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[8][5][3]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[8].u_cg_entry_state.u_cell``
   * - 12
     - 280
     - ``scan_lockup_12_4``
     - ``u_ctx_store.entry_state[8][7][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[8].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_state[9][7][5]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[9].u_cg_entry_state.u_cell``
   * - 12
     - 336
     - ``scan_lockup_12_5``
     - ``u_ctx_store.entry_state[9][4][1]$_DFFE_PP_``
     - core, ``u_ctx_store.g_entry[9].u_cg_entry_state.u_cell``
     - ``u_ctx_store.entry_tag[5][0]$_DFFE_PP_``
     - core, ``u_ctx_store.u_cg_entry_tag.u_cell``
   * - 12
     - 384
     - ``scan_lockup_12_6``
     - ``u_ctx_store.entry_tag[4][2]$_DFFE_PP_``
     - core, ``u_ctx_store.u_cg_entry_tag.u_cell``
     - ``u_mbist.bist_men[6]$_DFF_P_``
     - clk_root, ``u_mbist.u_cg_run.u_cell``
   * - 12
     - 432
     - ``scan_lockup_12_7``
     - ``u_mbist.bist_men[4]$_DFF_P_``
     - clk_root, ``u_mbist.u_cg_run.u_cell``
     - ``u_nbr_store.above_top_q[115]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_above.u_cell``
   * - 13
     - 195
     - ``scan_lockup_13``
     - ``u_nbr_store.above_top_q[2]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_above.u_cell``
     - ``u_nbr_store.din_bottom_q[60]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_din_bottom.u_cell``
   * - 13
     - 322
     - ``scan_lockup_13_1``
     - ``u_nbr_store.din_bottom_q[34]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_din_bottom.u_cell``
     - ``u_nbr_store.din_top_q[124]$_DFFE_PP_``
     - nbr, ``u_nbr_store.u_cg_din_top.u_cell``
   * - 13
     - 449
     - ``scan_lockup_13_2``
     - ``u_nbr_store.din_top_q[7]$_DFFE_PP_``
     - nbr, ``u_nbr_store.u_cg_din_top.u_cell``
     - ``u_nbr_store.left_bottom_q[59]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_left.u_cell``
   * - 14
     - 212
     - ``scan_lockup_14``
     - ``u_nbr_store.left_bottom_q[4]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_left.u_cell``
     - ``u_nbr_store.first_q[7]$_DFF_PN0_``
     - nbr, ``u_nbr_store.u_cg_pair.u_cell``
   * - 14
     - 271
     - ``scan_lockup_14_1``
     - ``u_nbr_store.single_column_q$_DFF_PN0_``
     - nbr, ``u_nbr_store.u_cg_pair.u_cell``
     - ``u_nbr_store.right_top_q[112]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_right_top.u_cell``
   * - 14
     - 395
     - ``scan_lockup_14_2``
     - ``u_nbr_store.right_top_q[13]$_DFF_P_``
     - nbr, ``u_nbr_store.u_cg_right_top.u_cell``
     - ``u_ring_node.u_slice_report.held[45]$_DFF_P_``
     - clk_root, ``u_ring_node.u_slice_report.g_gated.u_cg_held.u_cell``
   * - 15
     - 37
     - ``scan_lockup_15``
     - ``u_ring_node.u_slice_report.held[12]$_DFF_P_``
     - clk_root, ``u_ring_node.u_slice_report.g_gated.u_cg_held.u_cell``
     - ``u_se_fifo.ram_din[28]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_backlog_write.u_cell``
   * - 15
     - 357
     - ``scan_lockup_15_1``
     - ``u_se_fifo.ram_din[32]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_backlog_write.u_cell``
     - ``u_se_fifo.skid_data[21]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_skid_data.u_cell``
   * - 15
     - 422
     - ``scan_lockup_15_2``
     - ``u_se_fifo.skid_data[36]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_skid_data.u_cell``
     - ``u_se_fifo.write_data[28]$_DFF_P_``
     - fifo, ``u_se_fifo.u_cg_write_data.u_cell``
