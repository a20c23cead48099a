.. Written by scripts/integration_tables.py from build/slice_mbs/results/final.v (sha256 467c4ee29187) of run eco-mbs-4. Edit the script, not this file.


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
     - ``u_mbist.read_addr1[3]$_DFFE_PP_``
     - ``u_bs_buffer.ram_addr[3]$_SDFFE_PP0P_``
     - 32
     - clk_root 5, init 49, clk_root 5, init 42, clk_root 5, init 8, clk_root 18, init 10, tck 151, bsbuf 189
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 482
     - ``u_bs_buffer.buf_rd[2]$_DFF_PN0_``
     - ``u_ctx_store.newer[1][12]$_SDFFE_PP0P_``
     - 1
     - bsbuf 160, core 322
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 482
     - ``u_ctx_store.newer[11][14]$_SDFFE_PP0P_``
     - ``u_bin_seq.u_elem.map_sig_q[22]$_DFFE_PN0P_``
     - 0
     - core 482
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 482
     - ``u_bin_seq.u_elem.map_sig_q[23]$_DFFE_PN0P_``
     - ``u_bin_seq.ref_q[51]$_DFFE_PN0P_``
     - 0
     - core 482
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 482
     - ``u_bin_seq.ref_parsed_q[6]$_DFFE_PN0P_``
     - ``u_bin_seq.queue_q[184]$_DFFE_PP_``
     - 0
     - core 482
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 483
     - ``u_bin_seq.queue_q[63]$_DFFE_PP_``
     - ``u_bin_seq.queue_q[104]$_DFFE_PP_``
     - 0
     - core 483
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 482
     - ``u_bin_seq.queue_q[169]$_DFFE_PP_``
     - ``u_bin_seq.u_elem.e_q[48]$_DFFE_PN0P_``
     - 0
     - core 482
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 482
     - ``u_bin_seq.u_elem.look_q[1][48]$_DFFE_PN0P_``
     - ``u_ctx_store.bank_din_q[123]$_SDFF_PP0_``
     - 1
     - core 349, ctx 133
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 482
     - ``u_ctx_store.bank_din_q[72]$_SDFF_PP0_``
     - ``u_se_fifo.ram_last[55]$_DFFE_PP_``
     - 1
     - ctx 139, fifo 343
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 482
     - ``u_se_fifo.ram_last[51]$_DFFE_PP_``
     - ``u_ctx_init.head_data_q[5]$_DFFE_PP_``
     - 1
     - fifo 272, init 210
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 483
     - ``u_ctx_init.head_data_q[2]$_DFFE_PP_``
     - ``u_nbr_store.left_top_q[80]$_DFFE_PP_``
     - 1
     - init 136, nbr 347
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 482
     - ``u_nbr_store.left_bottom_q[66]$_DFFE_PP_``
     - ``u_nbr_store.u_nbr_ram_bot_hi.rdata[19]$_DFF_P_``
     - 0
     - nbr 482
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 482
     - ``u_nbr_store.u_nbr_ram_bot_hi.rdata[20]$_DFF_P_``
     - ``u_mbist.element[2]$_DFFE_PP_``
     - 1
     - nbr 385, clk_root 97
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 482
     - ``u_mbist.second_op$_DFFE_PP_``
     - ``u_ring_node.u_write_fifo.entries[9][1]$_DFFE_PP_``
     - 1
     - clk_root 412, ring_root 70
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 482
     - ``u_ring_node.u_write_fifo.entries[14][1]$_DFFE_PP_``
     - ``u_ring_node.u_write_fifo.entries[12][11]$_DFFE_PP_``
     - 0
     - ring_root 482
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 483
     - ``u_ring_node.u_write_fifo.entries[10][33]$_DFFE_PP_``
     - ``u_ring_node.reg_slice_status[1]$_DFFE_PN0P_``
     - 0
     - ring_root 483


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
     - ``u_mbist.read_addr1[0]$_DFFE_PP_``
     - clk_root, ``clockgate$_1``
     - ``u_ctx_init.slice_param[11]$_SDFFE_PP0P_``
     - init, ``clockgate$_10``
   * - 0
     - 10
     - ``scan_lockup_0_1``
     - ``u_ctx_init.slice_param[12]$_SDFFE_PP0P_``
     - init, ``clockgate$_10``
     - ``u_ctx_init.slice_param[15]$_SDFFE_PP0P_``
     - init, ``clockgate$_11``
   * - 0
     - 15
     - ``scan_lockup_0_2``
     - ``u_ctx_init.slice_param[18]$_SDFFE_PP0P_``
     - init, ``clockgate$_11``
     - ``u_ctx_init.slice_param[24]$_SDFFE_PP0P_``
     - init, ``clockgate$_12``
   * - 0
     - 20
     - ``scan_lockup_0_3``
     - ``u_ctx_init.slice_param[22]$_SDFFE_PP0P_``
     - init, ``clockgate$_12``
     - ``u_ctx_init.slice_param[26]$_SDFFE_PP0P_``
     - init, ``clockgate$_13``
   * - 0
     - 25
     - ``scan_lockup_0_4``
     - ``u_ctx_init.slice_param[29]$_SDFFE_PP0P_``
     - init, ``clockgate$_13``
     - ``u_ctx_init.slice_param[34]$_SDFFE_PP0P_``
     - init, ``clockgate$_14``
   * - 0
     - 30
     - ``scan_lockup_0_5``
     - ``u_ctx_init.slice_param[30]$_SDFFE_PP0P_``
     - init, ``clockgate$_14``
     - ``u_ctx_init.slice_param[36]$_SDFFE_PP0P_``
     - init, ``clockgate$_15``
   * - 0
     - 35
     - ``scan_lockup_0_6``
     - ``u_ctx_init.slice_param[37]$_SDFFE_PP0P_``
     - init, ``clockgate$_15``
     - ``u_ctx_init.slice_param[44]$_SDFFE_PP0P_``
     - init, ``clockgate$_16``
   * - 0
     - 40
     - ``scan_lockup_0_7``
     - ``u_ctx_init.slice_param[41]$_SDFFE_PP0P_``
     - init, ``clockgate$_16``
     - ``u_ctx_init.slice_param[48]$_SDFFE_PP0P_``
     - init, ``clockgate$_17``
   * - 0
     - 45
     - ``scan_lockup_0_8``
     - ``u_ctx_init.slice_param[47]$_SDFFE_PP0P_``
     - init, ``clockgate$_17``
     - ``u_ctx_init.slice_param[50]$_SDFFE_PP0P_``
     - init, ``clockgate$_18``
   * - 0
     - 50
     - ``scan_lockup_0_9``
     - ``u_ctx_init.slice_param[53]$_SDFFE_PP0P_``
     - init, ``clockgate$_18``
     - ``u_ctx_init.table_base[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_19``
   * - 0
     - 54
     - ``scan_lockup_0_10``
     - ``u_ctx_init.table_base[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_19``
     - ``u_mbist.read_addr1[5]$_DFFE_PP_``
     - clk_root, ``clockgate$_2``
   * - 0
     - 59
     - ``scan_lockup_0_11``
     - ``u_mbist.expect_even1$_DFFE_PP_``
     - clk_root, ``clockgate$_2``
     - ``u_ctx_init.table_base[6]$_SDFFE_PP0P_``
     - init, ``clockgate$_20``
   * - 0
     - 63
     - ``scan_lockup_0_12``
     - ``u_ctx_init.table_base[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_20``
     - ``u_ctx_init.ram_din_q[4]$_SDFFE_PP0P_``
     - init, ``clockgate$_21``
   * - 0
     - 68
     - ``scan_lockup_0_13``
     - ``u_ctx_init.ram_din_q[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_21``
     - ``u_ctx_init.ram_din_q[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_22``
   * - 0
     - 73
     - ``scan_lockup_0_14``
     - ``u_ctx_init.ram_din_q[6]$_SDFFE_PP0P_``
     - init, ``clockgate$_22``
     - ``u_ctx_init.ram_din_q[13]$_SDFFE_PP0P_``
     - init, ``clockgate$_23``
   * - 0
     - 78
     - ``scan_lockup_0_15``
     - ``u_ctx_init.ram_din_q[12]$_SDFFE_PP0P_``
     - init, ``clockgate$_23``
     - ``u_ctx_init.ram_din_q[15]$_SDFFE_PP0P_``
     - init, ``clockgate$_24``
   * - 0
     - 83
     - ``scan_lockup_0_16``
     - ``u_ctx_init.ram_din_q[19]$_SDFFE_PP0P_``
     - init, ``clockgate$_24``
     - ``u_ctx_init.ram_din_q[23]$_SDFFE_PP0P_``
     - init, ``clockgate$_25``
   * - 0
     - 87
     - ``scan_lockup_0_17``
     - ``u_ctx_init.ram_din_q[22]$_SDFFE_PP0P_``
     - init, ``clockgate$_25``
     - ``u_ctx_init.ram_din_q[24]$_SDFFE_PP0P_``
     - init, ``clockgate$_26``
   * - 0
     - 91
     - ``scan_lockup_0_18``
     - ``u_ctx_init.ram_din_q[27]$_SDFFE_PP0P_``
     - init, ``clockgate$_26``
     - ``u_ctx_init.ram_din_q[31]$_SDFFE_PP0P_``
     - init, ``clockgate$_27``
   * - 0
     - 95
     - ``scan_lockup_0_19``
     - ``u_ctx_init.ram_din_q[28]$_SDFFE_PP0P_``
     - init, ``clockgate$_27``
     - ``u_ctx_init.init_word[2]$_SDFFE_PP0P_``
     - init, ``clockgate$_28``
   * - 0
     - 98
     - ``scan_lockup_0_20``
     - ``u_ctx_init.init_word[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_28``
     - ``u_ctx_init.init_word[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_29``
   * - 0
     - 101
     - ``scan_lockup_0_21``
     - ``u_ctx_init.init_word[3]$_SDFFE_PP0P_``
     - init, ``clockgate$_29``
     - ``u_mbist.bist_en[0]$_DFFE_PP_``
     - clk_root, ``clockgate$_3``
   * - 0
     - 106
     - ``scan_lockup_0_22``
     - ``u_mbist.bist_en[4]$_DFFE_PP_``
     - clk_root, ``clockgate$_3``
     - ``u_ctx_init.ram_addr_q[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_30``
   * - 0
     - 110
     - ``scan_lockup_0_23``
     - ``u_ctx_init.ram_addr_q[1]$_SDFFE_PP0P_``
     - init, ``clockgate$_30``
     - ``u_ctx_init.ram_addr_q[4]$_SDFFE_PP0P_``
     - init, ``clockgate$_31``
   * - 0
     - 114
     - ``scan_lockup_0_24``
     - ``u_ctx_init.ram_addr_q[5]$_SDFFE_PP0P_``
     - init, ``clockgate$_31``
     - ``u_mbist.bist_en[6]$_DFFE_PP_``
     - clk_root, ``clockgate$_4``
   * - 0
     - 118
     - ``scan_lockup_0_25``
     - ``u_mbist.bist_en[7]$_DFFE_PP_``
     - clk_root, ``clockgate$_4``
     - ``u_mbist.bist_en[9]$_DFFE_PP_``
     - clk_root, ``clockgate$_5``
   * - 0
     - 122
     - ``scan_lockup_0_26``
     - ``u_mbist.bist_en[11]$_DFFE_PP_``
     - clk_root, ``clockgate$_5``
     - ``u_mbist.read_addr2[3]$_DFFE_PP_``
     - clk_root, ``clockgate$_6``
   * - 0
     - 127
     - ``scan_lockup_0_27``
     - ``u_mbist.read_addr2[1]$_DFFE_PP_``
     - clk_root, ``clockgate$_6``
     - ``u_mbist.read_addr2[7]$_DFFE_PP_``
     - clk_root, ``clockgate$_7``
   * - 0
     - 132
     - ``scan_lockup_0_28``
     - ``u_mbist.expect_odd$_DFFE_PP_``
     - clk_root, ``clockgate$_7``
     - ``u_ctx_init.slice_param[4]$_SDFFE_PP0P_``
     - init, ``clockgate$_8``
   * - 0
     - 137
     - ``scan_lockup_0_29``
     - ``u_ctx_init.slice_param[0]$_SDFFE_PP0P_``
     - init, ``clockgate$_8``
     - ``u_ctx_init.slice_param[8]$_SDFFE_PP0P_``
     - init, ``clockgate$_9``
   * - 0
     - 142
     - ``scan_lockup_0_30``
     - ``u_ctx_init.slice_param[9]$_SDFFE_PP0P_``
     - init, ``clockgate$_9``
     - ``u_tap_ctrl.dr_shift[87]$_DFFE_PN0P_``
     - tck
   * - 0
     - 293
     - ``scan_lockup_0_31``
     - ``u_tap_ctrl.bist_select[2]$_DFFE_PN0P_``
     - tck
     - ``u_bs_buffer.window[35]$_DFF_PN0_``
     - bsbuf
   * - 1
     - 160
     - ``scan_lockup_1``
     - ``u_bs_buffer.u_bsbuf_ram.rdata[39]$_DFF_P_``
     - bsbuf
     - ``u_ctx_store.newer[7][9]$_SDFFE_PP0P_``
     - core
   * - 7
     - 349
     - ``scan_lockup_7``
     - ``u_bin_seq.mvd_y_q[170]$_DFFE_PN0P_``
     - core
     - ``u_ctx_store.bank_din_q[76]$_SDFF_PP0_``
     - ctx
   * - 8
     - 139
     - ``scan_lockup_8``
     - ``u_ctx_store.u_ctx_ram0.rdata[3]$_DFF_P_``
     - ctx
     - ``u_se_fifo.u_fifo_ram_lo.rdata[29]$_DFF_P_``
     - fifo
   * - 9
     - 272
     - ``scan_lockup_9``
     - ``u_se_fifo.u_fifo_ram_hi.rdata[8]$_DFF_P_``
     - fifo
     - ``u_ctx_init.read_index[5]$_SDFFE_PP0P_``
     - init
   * - 10
     - 136
     - ``scan_lockup_10``
     - ``u_ctx_init.cfg1_q[20]$_DFFE_PP_``
     - init
     - ``u_nbr_store.avail_step_q$_DFFE_PN0P_``
     - nbr
   * - 12
     - 385
     - ``scan_lockup_12``
     - ``u_nbr_store.din_top_q[10]$_DFFE_PP_``
     - nbr
     - ``u_ring_node.u_write_fifo.g_ptr_sync[0].u_wr_to_rd.q$_DFF_P_``
     - clk_root
   * - 13
     - 412
     - ``scan_lockup_13``
     - ``u_bs_buffer.skid_data[0][34]$_DFFE_PP_``
     - clk_root
     - ``u_ring_node.ring_out_data[4]$_DFF_PN0_``
     - ring_root
