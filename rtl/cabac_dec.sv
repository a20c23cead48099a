// CABAC slice-data decoder: clock roots, resets, region gates and the units.
module cabac_dec
  import cabac_pkg::*;
#(
  parameter int CTX_WS_WORDS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // BITSTREAM IN
  input  logic [63:0] bs_data,
  input  logic        bs_last,
  input  logic        bs_valid,
  output logic        bs_ready,

  // SYNTAX OUT
  output logic [63:0] se_data,
  output logic        se_last,
  output logic        se_valid,
  input  logic        se_ready,

  // RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,
  output logic        ring_irq,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // TEST MODES
  logic scan_mode;
  logic bist_mode;

  // CLOCK ROOTS
  logic clk_root;
  logic ring_root;

  clk_mux u_clk_mux_core (
    .clk0    (clk),
    .clk1    (tck),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  clk_mux u_clk_mux_ring (
    .clk0    (ring_clk),
    .clk1    (tck),
    .select  (scan_mode),
    .clk_out (ring_root)
  );

  // RESETS
  logic core_rst_n;
  logic decode_rst_n;
  logic decode_rst_in_n;
  logic decode_srst_n;
  logic srst;
  logic ring_rst_sync_n;
  logic tap_rst_n;
  logic bist_hold;

  rst_sync u_core_rst_sync (
    .clk       (clk_root),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // The BIST hold is a chain flop, so it is kept out of the reset in scan mode, where the raw port must rule.
  assign decode_rst_in_n = rst_n && !(bist_hold && !scan_mode);

  rst_sync u_decode_rst_sync (
    .clk       (clk_root),
    .rst_n_in  (decode_rst_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (decode_rst_n)
  );

  // Synchronous reset for the flops at macro pins and gate enables, asserted two cycles after the reset.
  sync_2ff u_srst_sync (
    .clk   (clk_root),
    .rst_n (1'b1),
    .d     (decode_rst_n),
    .q     (decode_srst_n)
  );

  assign srst = !decode_srst_n;

  // The BIST controller runs while the decode side is held, so its own synchronous reset follows the core reset alone.
  logic core_srst_n;
  logic core_srst;

  sync_2ff u_core_srst_sync (
    .clk   (clk_root),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_srst_n)
  );

  assign core_srst = !core_srst_n;

  rst_sync u_ring_rst_sync (
    .clk       (ring_root),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // The TAP's synchronizer never bypasses, because the TAP holds scan mode itself.
  rst_sync u_trst_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .scan_mode (1'b0),
    .rst_n_out (tap_rst_n)
  );

  // REGION GATES
  logic bist_clock_on;
  logic engine_active;
  logic store_active;
  logic bank_active;
  logic init_active;
  logic seq_active;
  logic nbr_active;
  logic bs_active;
  logic fifo_active;
  logic slice_go;
  logic enable_core;
  logic enable_nbr;
  logic enable_ctx;
  logic enable_init;
  logic enable_bsbuf;
  logic enable_fifo;
  logic clk_core;
  logic clk_nbr;
  logic clk_ctx;
  logic clk_init;
  logic clk_bsbuf;
  logic clk_fifo;

  // Each unit's active output asks for the edge at the end of the same cycle, so the enables are combinations of
  // registered state that the gate latches while the clock is low. A region that takes a handshake or a command
  // from another region runs whenever that region runs, so that neither side sees a transfer the other missed.
  assign enable_core  = srst || engine_active || store_active || seq_active || slice_go;
  assign enable_nbr   = srst || enable_core || nbr_active || bist_clock_on;
  assign enable_ctx   = srst || enable_core || bank_active || init_active || bist_clock_on;
  assign enable_init  = srst || init_active || bist_clock_on;
  assign enable_bsbuf = srst || enable_core || bs_active || bist_clock_on;
  assign enable_fifo  = srst || enable_core || fifo_active || bist_clock_on;

  clk_gate u_cg_core (
    .clk         (clk_root),
    .enable      (enable_core),
    .test_enable (scan_en),
    .gclk        (clk_core)
  );

  clk_gate u_cg_nbr (
    .clk         (clk_root),
    .enable      (enable_nbr),
    .test_enable (scan_en),
    .gclk        (clk_nbr)
  );

  clk_gate u_cg_ctx (
    .clk         (clk_root),
    .enable      (enable_ctx),
    .test_enable (scan_en),
    .gclk        (clk_ctx)
  );

  clk_gate u_cg_init (
    .clk         (clk_root),
    .enable      (enable_init),
    .test_enable (scan_en),
    .gclk        (clk_init)
  );

  clk_gate u_cg_bsbuf (
    .clk         (clk_root),
    .enable      (enable_bsbuf),
    .test_enable (scan_en),
    .gclk        (clk_bsbuf)
  );

  clk_gate u_cg_fifo (
    .clk         (clk_root),
    .enable      (enable_fifo),
    .test_enable (scan_en),
    .gclk        (clk_fifo)
  );

  // UNIT NETS
  slice_param_t slice_param;
  pair_cmd_t    cmd;
  logic         cmd_valid;
  logic         res_valid;
  logic [1:0]   res_count;
  logic         res_bin0;
  logic         res_bin1;
  logic [15:0]  res_raw;
  logic         underrun;
  logic         underrun_bin0;
  logic [95:0]  win_data;
  logic [6:0]   win_count;
  logic         win_last;
  logic [2:0]   bit_phase;
  logic [4:0]   consume;
  logic         slice_flush;
  logic         ctx_ready;
  logic [6:0]   state_bin0;
  logic [6:0]   state_zero;
  logic [6:0]   state_one;
  logic         state_ready;
  logic [5:0][5:0]      word_tag;
  logic [5:0]           word_hit;
  logic [5:0][7:0][6:0] word_state;
  logic         update0;
  logic [6:0]   update0_state;
  logic         update1;
  logic [6:0]   update1_state;
  logic         pf_valid;
  logic [8:0]   pf_ctx;
  logic         ps_fetch;
  logic [2:0][8:0] ps_ctx;
  logic         init_busy;
  logic         init_write;
  logic [5:0]   init_word;
  logic [63:0]  init_data;
  logic         cfg_valid;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_data;
  logic         cfg_take;
  logic         ring_down;
  logic         load_done;
  logic         load_abort;
  logic         slice_end;
  logic         slice_error;
  logic [31:0]  slice_bins;
  logic [31:0]  slice_cycles;
  logic [15:0]  init_cycles;
  logic [7:0]   pair_start_max;
  logic [15:0]  slice_mbs;
  logic [31:0]  slice_status;
  logic         pair_start;
  logic [7:0]   pair_col;
  logic [7:0]   pair_row;
  logic         cur_field;
  logic         cur_bottom;
  logic         mb_done;
  nbr_edge_t    mb_bottom_row;
  nbr_edge_t    mb_right_col;
  logic         nbr_ready;
  nbr_pos_t     nb_left_luma [3:0];
  nbr_cpos_t    nb_left_chroma [1:0];
  nbr_edge_t    nb_above;
  logic         nb_left_pair_avail;
  logic         nb_left_pair_field;
  logic         nb_above_pair_avail;
  logic         nb_above_pair_field;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;
  logic         rec_ready;

  // BIST PORTS
  logic         bsbuf_bist_en;
  logic         bsbuf_bist_men;
  logic         bsbuf_bist_wen;
  logic         bsbuf_bist_ren;
  logic [7:0]   bsbuf_bist_addr;
  logic [63:0]  bsbuf_bist_din;
  logic [63:0]  bsbuf_rdata;
  logic         nbr_ram_top_lo_bist_en;
  logic         nbr_ram_top_lo_bist_men;
  logic         nbr_ram_top_lo_bist_wen;
  logic         nbr_ram_top_lo_bist_ren;
  logic [7:0]   nbr_ram_top_lo_bist_addr;
  logic [63:0]  nbr_ram_top_lo_bist_din;
  logic [63:0]  nbr_ram_top_lo_rdata;
  logic         nbr_ram_top_hi_bist_en;
  logic         nbr_ram_top_hi_bist_men;
  logic         nbr_ram_top_hi_bist_wen;
  logic         nbr_ram_top_hi_bist_ren;
  logic [7:0]   nbr_ram_top_hi_bist_addr;
  logic [63:0]  nbr_ram_top_hi_bist_din;
  logic [63:0]  nbr_ram_top_hi_rdata;
  logic         nbr_ram_bot_lo_bist_en;
  logic         nbr_ram_bot_lo_bist_men;
  logic         nbr_ram_bot_lo_bist_wen;
  logic         nbr_ram_bot_lo_bist_ren;
  logic [7:0]   nbr_ram_bot_lo_bist_addr;
  logic [63:0]  nbr_ram_bot_lo_bist_din;
  logic [63:0]  nbr_ram_bot_lo_rdata;
  logic         nbr_ram_bot_hi_bist_en;
  logic         nbr_ram_bot_hi_bist_men;
  logic         nbr_ram_bot_hi_bist_wen;
  logic         nbr_ram_bot_hi_bist_ren;
  logic [7:0]   nbr_ram_bot_hi_bist_addr;
  logic [63:0]  nbr_ram_bot_hi_bist_din;
  logic [63:0]  nbr_ram_bot_hi_rdata;
  logic         ctx_ram0_bist_en;
  logic         ctx_ram0_bist_men;
  logic         ctx_ram0_bist_wen;
  logic         ctx_ram0_bist_ren;
  logic [5:0]   ctx_ram0_bist_addr;
  logic [63:0]  ctx_ram0_bist_din;
  logic [63:0]  ctx_ram0_rdata;
  logic         ctx_ram1_bist_en;
  logic         ctx_ram1_bist_men;
  logic         ctx_ram1_bist_wen;
  logic         ctx_ram1_bist_ren;
  logic [5:0]   ctx_ram1_bist_addr;
  logic [63:0]  ctx_ram1_bist_din;
  logic [63:0]  ctx_ram1_rdata;
  logic         init_ram0_bist_en;
  logic         init_ram0_bist_men;
  logic         init_ram0_bist_wen;
  logic         init_ram0_bist_ren;
  logic [7:0]   init_ram0_bist_addr;
  logic [31:0]  init_ram0_bist_din;
  logic [31:0]  init_ram0_rdata;
  logic         init_ram1_bist_en;
  logic         init_ram1_bist_men;
  logic         init_ram1_bist_wen;
  logic         init_ram1_bist_ren;
  logic [7:0]   init_ram1_bist_addr;
  logic [31:0]  init_ram1_bist_din;
  logic [31:0]  init_ram1_rdata;
  logic         init_ram2_bist_en;
  logic         init_ram2_bist_men;
  logic         init_ram2_bist_wen;
  logic         init_ram2_bist_ren;
  logic [7:0]   init_ram2_bist_addr;
  logic [31:0]  init_ram2_bist_din;
  logic [31:0]  init_ram2_rdata;
  logic         init_ram3_bist_en;
  logic         init_ram3_bist_men;
  logic         init_ram3_bist_wen;
  logic         init_ram3_bist_ren;
  logic [7:0]   init_ram3_bist_addr;
  logic [31:0]  init_ram3_bist_din;
  logic [31:0]  init_ram3_rdata;
  logic         fifo_ram_lo_bist_en;
  logic         fifo_ram_lo_bist_men;
  logic         fifo_ram_lo_bist_wen;
  logic         fifo_ram_lo_bist_ren;
  logic [7:0]   fifo_ram_lo_bist_addr;
  logic [31:0]  fifo_ram_lo_bist_din;
  logic [31:0]  fifo_ram_lo_rdata;
  logic         fifo_ram_hi_bist_en;
  logic         fifo_ram_hi_bist_men;
  logic         fifo_ram_hi_bist_wen;
  logic         fifo_ram_hi_bist_ren;
  logic [7:0]   fifo_ram_hi_bist_addr;
  logic [31:0]  fifo_ram_hi_bist_din;
  logic [31:0]  fifo_ram_hi_rdata;

  // BITSTREAM BUFFER
  bs_buffer u_bs_buffer (
    .clk_io          (clk_root),
    .clk             (clk_bsbuf),
    .rst_n           (decode_rst_n),
    .srst            (srst),
    .bs_data         (bs_data),
    .bs_last         (bs_last),
    .bs_valid        (bs_valid),
    .bs_ready        (bs_ready),
    .win_data        (win_data),
    .win_count       (win_count),
    .win_last        (win_last),
    .bit_phase       (bit_phase),
    .consume         (consume),
    .slice_flush     (slice_flush),
    .active          (bs_active),
    .bsbuf_bist_en   (bsbuf_bist_en),
    .bsbuf_bist_men  (bsbuf_bist_men),
    .bsbuf_bist_wen  (bsbuf_bist_wen),
    .bsbuf_bist_ren  (bsbuf_bist_ren),
    .bsbuf_bist_addr (bsbuf_bist_addr),
    .bsbuf_bist_din  (bsbuf_bist_din),
    .bsbuf_rdata     (bsbuf_rdata)
  );

  // ARITHMETIC ENGINE
  arith_engine u_arith_engine (
    .clk           (clk_core),
    .rst_n         (decode_rst_n),
    .cmd           (cmd),
    .cmd_valid     (cmd_valid),
    .res_valid     (res_valid),
    .res_count     (res_count),
    .res_bin0      (res_bin0),
    .res_bin1      (res_bin1),
    .res_raw       (res_raw),
    .underrun      (underrun),
    .underrun_bin0 (underrun_bin0),
    .win_data      (win_data),
    .win_count     (win_count),
    .win_last      (win_last),
    .consume       (consume),
    .ctx_ready     (ctx_ready),
    .state_bin0    (state_bin0),
    .state_zero    (state_zero),
    .state_one     (state_one),
    .update0       (update0),
    .update0_state (update0_state),
    .update1       (update1),
    .update1_state (update1_state),
    .active        (engine_active)
  );

  // CONTEXT WORKING SET AND BANKS
  ctx_store #(
    .CTX_WS_WORDS (CTX_WS_WORDS)
  ) u_ctx_store (
    .clk                (clk_core),
    .clk_bank           (clk_ctx),
    .srst               (srst),
    .cmd                (cmd),
    .cmd_valid          (cmd_valid),
    .state_ready        (state_ready),
    .ctx_ready          (ctx_ready),
    .word_tag           (word_tag),
    .word_hit           (word_hit),
    .word_state         (word_state),
    .res_valid          (res_valid),
    .res_bin0           (res_bin0),
    .update0            (update0),
    .update0_state      (update0_state),
    .update1            (update1),
    .update1_state      (update1_state),
    .engine_active      (engine_active),
    .pf_valid           (pf_valid),
    .pf_ctx             (pf_ctx),
    .ps_fetch           (ps_fetch),
    .ps_ctx             (ps_ctx),
    .init_busy          (init_busy),
    .init_write         (init_write),
    .init_word          (init_word),
    .init_data          (init_data),
    .ctx_ram0_bist_en   (ctx_ram0_bist_en),
    .ctx_ram0_bist_men  (ctx_ram0_bist_men),
    .ctx_ram0_bist_wen  (ctx_ram0_bist_wen),
    .ctx_ram0_bist_ren  (ctx_ram0_bist_ren),
    .ctx_ram0_bist_addr (ctx_ram0_bist_addr),
    .ctx_ram0_bist_din  (ctx_ram0_bist_din),
    .ctx_ram0_rdata     (ctx_ram0_rdata),
    .ctx_ram1_bist_en   (ctx_ram1_bist_en),
    .ctx_ram1_bist_men  (ctx_ram1_bist_men),
    .ctx_ram1_bist_wen  (ctx_ram1_bist_wen),
    .ctx_ram1_bist_ren  (ctx_ram1_bist_ren),
    .ctx_ram1_bist_addr (ctx_ram1_bist_addr),
    .ctx_ram1_bist_din  (ctx_ram1_bist_din),
    .ctx_ram1_rdata     (ctx_ram1_rdata),
    .active             (store_active),
    .bank_active        (bank_active)
  );

  // SLICE START AND INIT TABLES
  ctx_init u_ctx_init (
    .clk                 (clk_init),
    .srst                (srst),
    .rfifo_valid         (cfg_valid),
    .rfifo_addr          (cfg_addr),
    .rfifo_data          (cfg_data),
    .rfifo_pop           (cfg_take),
    .ring_down           (ring_down),
    .slice_param         (slice_param),
    .slice_go            (slice_go),
    .slice_end           (slice_end),
    .load_done           (load_done),
    .load_abort          (load_abort),
    .init_busy           (init_busy),
    .init_write          (init_write),
    .init_word           (init_word),
    .init_data           (init_data),
    .init_ram0_bist_en   (init_ram0_bist_en),
    .init_ram0_bist_men  (init_ram0_bist_men),
    .init_ram0_bist_wen  (init_ram0_bist_wen),
    .init_ram0_bist_ren  (init_ram0_bist_ren),
    .init_ram0_bist_addr (init_ram0_bist_addr),
    .init_ram0_bist_din  (init_ram0_bist_din),
    .init_ram0_rdata     (init_ram0_rdata),
    .init_ram1_bist_en   (init_ram1_bist_en),
    .init_ram1_bist_men  (init_ram1_bist_men),
    .init_ram1_bist_wen  (init_ram1_bist_wen),
    .init_ram1_bist_ren  (init_ram1_bist_ren),
    .init_ram1_bist_addr (init_ram1_bist_addr),
    .init_ram1_bist_din  (init_ram1_bist_din),
    .init_ram1_rdata     (init_ram1_rdata),
    .init_ram2_bist_en   (init_ram2_bist_en),
    .init_ram2_bist_men  (init_ram2_bist_men),
    .init_ram2_bist_wen  (init_ram2_bist_wen),
    .init_ram2_bist_ren  (init_ram2_bist_ren),
    .init_ram2_bist_addr (init_ram2_bist_addr),
    .init_ram2_bist_din  (init_ram2_bist_din),
    .init_ram2_rdata     (init_ram2_rdata),
    .init_ram3_bist_en   (init_ram3_bist_en),
    .init_ram3_bist_men  (init_ram3_bist_men),
    .init_ram3_bist_wen  (init_ram3_bist_wen),
    .init_ram3_bist_ren  (init_ram3_bist_ren),
    .init_ram3_bist_addr (init_ram3_bist_addr),
    .init_ram3_bist_din  (init_ram3_bist_din),
    .init_ram3_rdata     (init_ram3_rdata),
    .active              (init_active)
  );

  // SYNTAX SEQUENCER
  bin_seq u_bin_seq (
    .clk                 (clk_core),
    .rst_n               (decode_rst_n),
    .slice_param         (slice_param),
    .slice_go            (slice_go),
    .slice_end           (slice_end),
    .slice_error         (slice_error),
    .slice_flush         (slice_flush),
    .cmd                 (cmd),
    .cmd_valid           (cmd_valid),
    .res_valid           (res_valid),
    .res_count           (res_count),
    .res_bin0            (res_bin0),
    .res_bin1            (res_bin1),
    .res_raw             (res_raw),
    .underrun            (underrun),
    .underrun_bin0       (underrun_bin0),
    .bit_phase           (bit_phase),
    .word_tag            (word_tag),
    .word_hit            (word_hit),
    .word_state          (word_state),
    .update0             (update0),
    .update0_state       (update0_state),
    .update1             (update1),
    .update1_state       (update1_state),
    .state_bin0          (state_bin0),
    .state_zero          (state_zero),
    .state_one           (state_one),
    .state_ready         (state_ready),
    .pf_valid            (pf_valid),
    .pf_ctx              (pf_ctx),
    .ps_fetch            (ps_fetch),
    .ps_ctx              (ps_ctx),
    .pair_start          (pair_start),
    .pair_col            (pair_col),
    .pair_row            (pair_row),
    .cur_field           (cur_field),
    .cur_bottom          (cur_bottom),
    .mb_done             (mb_done),
    .mb_bottom_row       (mb_bottom_row),
    .mb_right_col        (mb_right_col),
    .nbr_ready           (nbr_ready),
    .nb_left_luma        (nb_left_luma),
    .nb_left_chroma      (nb_left_chroma),
    .nb_above            (nb_above),
    .nb_left_pair_avail  (nb_left_pair_avail),
    .nb_left_pair_field  (nb_left_pair_field),
    .nb_above_pair_avail (nb_above_pair_avail),
    .nb_above_pair_field (nb_above_pair_field),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .rec_ready           (rec_ready),
    .slice_bins          (slice_bins),
    .slice_cycles        (slice_cycles),
    .init_busy           (init_busy),
    .init_cycles         (init_cycles),
    .pair_start_max      (pair_start_max),
    .slice_mbs           (slice_mbs),
    .slice_status        (slice_status),
    .active              (seq_active)
  );

  // NEIGHBOR STORE
  nbr_store u_nbr_store (
    .clk                      (clk_nbr),
    .rst_n                    (decode_rst_n),
    .srst                     (srst),
    .slice_param              (slice_param),
    .pair_start               (pair_start),
    .pair_col                 (pair_col),
    .pair_row                 (pair_row),
    .cur_field                (cur_field),
    .cur_bottom               (cur_bottom),
    .mb_done                  (mb_done),
    .mb_bottom_row            (mb_bottom_row),
    .mb_right_col             (mb_right_col),
    .nbr_ready                (nbr_ready),
    .nb_left_luma             (nb_left_luma),
    .nb_left_chroma           (nb_left_chroma),
    .nb_above                 (nb_above),
    .nb_left_pair_avail       (nb_left_pair_avail),
    .nb_left_pair_field       (nb_left_pair_field),
    .nb_above_pair_avail      (nb_above_pair_avail),
    .nb_above_pair_field      (nb_above_pair_field),
    .active                   (nbr_active),
    .nbr_ram_top_lo_bist_en   (nbr_ram_top_lo_bist_en),
    .nbr_ram_top_lo_bist_men  (nbr_ram_top_lo_bist_men),
    .nbr_ram_top_lo_bist_wen  (nbr_ram_top_lo_bist_wen),
    .nbr_ram_top_lo_bist_ren  (nbr_ram_top_lo_bist_ren),
    .nbr_ram_top_lo_bist_addr (nbr_ram_top_lo_bist_addr),
    .nbr_ram_top_lo_bist_din  (nbr_ram_top_lo_bist_din),
    .nbr_ram_top_lo_rdata     (nbr_ram_top_lo_rdata),
    .nbr_ram_top_hi_bist_en   (nbr_ram_top_hi_bist_en),
    .nbr_ram_top_hi_bist_men  (nbr_ram_top_hi_bist_men),
    .nbr_ram_top_hi_bist_wen  (nbr_ram_top_hi_bist_wen),
    .nbr_ram_top_hi_bist_ren  (nbr_ram_top_hi_bist_ren),
    .nbr_ram_top_hi_bist_addr (nbr_ram_top_hi_bist_addr),
    .nbr_ram_top_hi_bist_din  (nbr_ram_top_hi_bist_din),
    .nbr_ram_top_hi_rdata     (nbr_ram_top_hi_rdata),
    .nbr_ram_bot_lo_bist_en   (nbr_ram_bot_lo_bist_en),
    .nbr_ram_bot_lo_bist_men  (nbr_ram_bot_lo_bist_men),
    .nbr_ram_bot_lo_bist_wen  (nbr_ram_bot_lo_bist_wen),
    .nbr_ram_bot_lo_bist_ren  (nbr_ram_bot_lo_bist_ren),
    .nbr_ram_bot_lo_bist_addr (nbr_ram_bot_lo_bist_addr),
    .nbr_ram_bot_lo_bist_din  (nbr_ram_bot_lo_bist_din),
    .nbr_ram_bot_lo_rdata     (nbr_ram_bot_lo_rdata),
    .nbr_ram_bot_hi_bist_en   (nbr_ram_bot_hi_bist_en),
    .nbr_ram_bot_hi_bist_men  (nbr_ram_bot_hi_bist_men),
    .nbr_ram_bot_hi_bist_wen  (nbr_ram_bot_hi_bist_wen),
    .nbr_ram_bot_hi_bist_ren  (nbr_ram_bot_hi_bist_ren),
    .nbr_ram_bot_hi_bist_addr (nbr_ram_bot_hi_bist_addr),
    .nbr_ram_bot_hi_bist_din  (nbr_ram_bot_hi_bist_din),
    .nbr_ram_bot_hi_rdata     (nbr_ram_bot_hi_rdata)
  );

  // OUTPUT FIFO
  se_fifo u_se_fifo (
    .clk                   (clk_fifo),
    .rst_n                 (decode_rst_n),
    .srst                  (srst),
    .rec_valid             (rec_valid),
    .rec_data              (rec_data),
    .rec_last              (rec_last),
    .rec_ready             (rec_ready),
    .se_data               (se_data),
    .se_last               (se_last),
    .se_valid              (se_valid),
    .se_ready              (se_ready),
    .active                (fifo_active),
    .fifo_ram_lo_bist_en   (fifo_ram_lo_bist_en),
    .fifo_ram_lo_bist_men  (fifo_ram_lo_bist_men),
    .fifo_ram_lo_bist_wen  (fifo_ram_lo_bist_wen),
    .fifo_ram_lo_bist_ren  (fifo_ram_lo_bist_ren),
    .fifo_ram_lo_bist_addr (fifo_ram_lo_bist_addr),
    .fifo_ram_lo_bist_din  (fifo_ram_lo_bist_din),
    .fifo_ram_lo_rdata     (fifo_ram_lo_rdata),
    .fifo_ram_hi_bist_en   (fifo_ram_hi_bist_en),
    .fifo_ram_hi_bist_men  (fifo_ram_hi_bist_men),
    .fifo_ram_hi_bist_wen  (fifo_ram_hi_bist_wen),
    .fifo_ram_hi_bist_ren  (fifo_ram_hi_bist_ren),
    .fifo_ram_hi_bist_addr (fifo_ram_hi_bist_addr),
    .fifo_ram_hi_bist_din  (fifo_ram_hi_bist_din),
    .fifo_ram_hi_rdata     (fifo_ram_hi_rdata)
  );

  // RING NODE
  ring_node u_ring_node (
    .ring_clk       (ring_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_irq       (ring_irq),
    .clk            (clk_root),
    .rst_n          (core_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_take       (cfg_take),
    .ring_down      (ring_down),
    .slice_end      (slice_end),
    .slice_error    (slice_error),
    .slice_cause    (slice_status[3:1]),
    .slice_next_mb  (slice_status[31:16]),
    .slice_bins     (slice_bins),
    .slice_cycles   (slice_cycles),
    .init_cycles    (init_cycles),
    .pair_start_max (pair_start_max),
    .slice_mbs      (slice_mbs),
    .load_done      (load_done),
    .load_abort     (load_abort),
    .scan_mode      (scan_mode),
    .bist_mode      (bist_mode)
  );

  // TAP
  logic         bist_request;
  logic [12:0]  bist_select;
  logic         bist_solid;
  logic         bist_checker;
  logic         bist_ack;
  logic [130:0] bist_status;

  tap_ctrl u_tap_ctrl (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_select  (bist_select),
    .bist_solid   (bist_solid),
    .bist_checker (bist_checker),
    .bist_ack     (bist_ack),
    .bist_status  (bist_status)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk                      (clk_root),
    .rst_n                    (core_rst_n),
    .srst                     (core_srst),
    .tap_rst_n                (tap_rst_n),
    .scan_mode                (scan_mode),
    .bist_mode                (bist_mode),
    .bist_request             (bist_request),
    .bist_select              (bist_select),
    .bist_solid               (bist_solid),
    .bist_checker             (bist_checker),
    .bist_ack                 (bist_ack),
    .bist_status              (bist_status),
    .bist_hold                (bist_hold),
    .bist_clock_on            (bist_clock_on),
    .bsbuf_ram_bist_en        (bsbuf_bist_en),
    .bsbuf_ram_bist_men       (bsbuf_bist_men),
    .bsbuf_ram_bist_wen       (bsbuf_bist_wen),
    .bsbuf_ram_bist_ren       (bsbuf_bist_ren),
    .bsbuf_ram_bist_addr      (bsbuf_bist_addr),
    .bsbuf_ram_bist_din       (bsbuf_bist_din),
    .bsbuf_ram_rdata          (bsbuf_rdata),
    .nbr_ram_top_lo_bist_en   (nbr_ram_top_lo_bist_en),
    .nbr_ram_top_lo_bist_men  (nbr_ram_top_lo_bist_men),
    .nbr_ram_top_lo_bist_wen  (nbr_ram_top_lo_bist_wen),
    .nbr_ram_top_lo_bist_ren  (nbr_ram_top_lo_bist_ren),
    .nbr_ram_top_lo_bist_addr (nbr_ram_top_lo_bist_addr),
    .nbr_ram_top_lo_bist_din  (nbr_ram_top_lo_bist_din),
    .nbr_ram_top_lo_rdata     (nbr_ram_top_lo_rdata),
    .nbr_ram_top_hi_bist_en   (nbr_ram_top_hi_bist_en),
    .nbr_ram_top_hi_bist_men  (nbr_ram_top_hi_bist_men),
    .nbr_ram_top_hi_bist_wen  (nbr_ram_top_hi_bist_wen),
    .nbr_ram_top_hi_bist_ren  (nbr_ram_top_hi_bist_ren),
    .nbr_ram_top_hi_bist_addr (nbr_ram_top_hi_bist_addr),
    .nbr_ram_top_hi_bist_din  (nbr_ram_top_hi_bist_din),
    .nbr_ram_top_hi_rdata     (nbr_ram_top_hi_rdata),
    .nbr_ram_bot_lo_bist_en   (nbr_ram_bot_lo_bist_en),
    .nbr_ram_bot_lo_bist_men  (nbr_ram_bot_lo_bist_men),
    .nbr_ram_bot_lo_bist_wen  (nbr_ram_bot_lo_bist_wen),
    .nbr_ram_bot_lo_bist_ren  (nbr_ram_bot_lo_bist_ren),
    .nbr_ram_bot_lo_bist_addr (nbr_ram_bot_lo_bist_addr),
    .nbr_ram_bot_lo_bist_din  (nbr_ram_bot_lo_bist_din),
    .nbr_ram_bot_lo_rdata     (nbr_ram_bot_lo_rdata),
    .nbr_ram_bot_hi_bist_en   (nbr_ram_bot_hi_bist_en),
    .nbr_ram_bot_hi_bist_men  (nbr_ram_bot_hi_bist_men),
    .nbr_ram_bot_hi_bist_wen  (nbr_ram_bot_hi_bist_wen),
    .nbr_ram_bot_hi_bist_ren  (nbr_ram_bot_hi_bist_ren),
    .nbr_ram_bot_hi_bist_addr (nbr_ram_bot_hi_bist_addr),
    .nbr_ram_bot_hi_bist_din  (nbr_ram_bot_hi_bist_din),
    .nbr_ram_bot_hi_rdata     (nbr_ram_bot_hi_rdata),
    .ctx_ram0_bist_en         (ctx_ram0_bist_en),
    .ctx_ram0_bist_men        (ctx_ram0_bist_men),
    .ctx_ram0_bist_wen        (ctx_ram0_bist_wen),
    .ctx_ram0_bist_ren        (ctx_ram0_bist_ren),
    .ctx_ram0_bist_addr       (ctx_ram0_bist_addr),
    .ctx_ram0_bist_din        (ctx_ram0_bist_din),
    .ctx_ram0_rdata           (ctx_ram0_rdata),
    .ctx_ram1_bist_en         (ctx_ram1_bist_en),
    .ctx_ram1_bist_men        (ctx_ram1_bist_men),
    .ctx_ram1_bist_wen        (ctx_ram1_bist_wen),
    .ctx_ram1_bist_ren        (ctx_ram1_bist_ren),
    .ctx_ram1_bist_addr       (ctx_ram1_bist_addr),
    .ctx_ram1_bist_din        (ctx_ram1_bist_din),
    .ctx_ram1_rdata           (ctx_ram1_rdata),
    .init_ram0_bist_en        (init_ram0_bist_en),
    .init_ram0_bist_men       (init_ram0_bist_men),
    .init_ram0_bist_wen       (init_ram0_bist_wen),
    .init_ram0_bist_ren       (init_ram0_bist_ren),
    .init_ram0_bist_addr      (init_ram0_bist_addr),
    .init_ram0_bist_din       (init_ram0_bist_din),
    .init_ram0_rdata          (init_ram0_rdata),
    .init_ram1_bist_en        (init_ram1_bist_en),
    .init_ram1_bist_men       (init_ram1_bist_men),
    .init_ram1_bist_wen       (init_ram1_bist_wen),
    .init_ram1_bist_ren       (init_ram1_bist_ren),
    .init_ram1_bist_addr      (init_ram1_bist_addr),
    .init_ram1_bist_din       (init_ram1_bist_din),
    .init_ram1_rdata          (init_ram1_rdata),
    .init_ram2_bist_en        (init_ram2_bist_en),
    .init_ram2_bist_men       (init_ram2_bist_men),
    .init_ram2_bist_wen       (init_ram2_bist_wen),
    .init_ram2_bist_ren       (init_ram2_bist_ren),
    .init_ram2_bist_addr      (init_ram2_bist_addr),
    .init_ram2_bist_din       (init_ram2_bist_din),
    .init_ram2_rdata          (init_ram2_rdata),
    .init_ram3_bist_en        (init_ram3_bist_en),
    .init_ram3_bist_men       (init_ram3_bist_men),
    .init_ram3_bist_wen       (init_ram3_bist_wen),
    .init_ram3_bist_ren       (init_ram3_bist_ren),
    .init_ram3_bist_addr      (init_ram3_bist_addr),
    .init_ram3_bist_din       (init_ram3_bist_din),
    .init_ram3_rdata          (init_ram3_rdata),
    .fifo_ram_lo_bist_en      (fifo_ram_lo_bist_en),
    .fifo_ram_lo_bist_men     (fifo_ram_lo_bist_men),
    .fifo_ram_lo_bist_wen     (fifo_ram_lo_bist_wen),
    .fifo_ram_lo_bist_ren     (fifo_ram_lo_bist_ren),
    .fifo_ram_lo_bist_addr    (fifo_ram_lo_bist_addr),
    .fifo_ram_lo_bist_din     (fifo_ram_lo_bist_din),
    .fifo_ram_lo_rdata        (fifo_ram_lo_rdata),
    .fifo_ram_hi_bist_en      (fifo_ram_hi_bist_en),
    .fifo_ram_hi_bist_men     (fifo_ram_hi_bist_men),
    .fifo_ram_hi_bist_wen     (fifo_ram_hi_bist_wen),
    .fifo_ram_hi_bist_ren     (fifo_ram_hi_bist_ren),
    .fifo_ram_hi_bist_addr    (fifo_ram_hi_bist_addr),
    .fifo_ram_hi_bist_din     (fifo_ram_hi_bist_din),
    .fifo_ram_hi_rdata        (fifo_ram_hi_rdata)
  );

  // SCAN
  // The chains are stitched after placement, which connects scan_in and drives scan_out through gates on scan_mode.
  assign scan_out = '0;

endmodule
