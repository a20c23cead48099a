// Neighbor store: above-pair banks, left and current pair flops, availability and the MBAFF remap.
module nbr_store
  import cabac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst,

  input  slice_param_t slice_param,

  // PAIR SEQUENCE FROM BIN_SEQ
  input  logic         pair_start,
  input  logic [7:0]   pair_col,
  input  logic [7:0]   pair_row,
  input  logic         cur_field,
  input  logic         cur_bottom,
  input  logic         mb_done,
  input  nbr_edge_t    mb_bottom_row,
  input  nbr_edge_t    mb_right_col,

  // NEIGHBORS OF THE CURRENT MACROBLOCK
  output logic         nbr_ready,
  output nbr_pos_t     nb_left_luma [3:0],
  output nbr_cpos_t    nb_left_chroma [1:0],
  output nbr_edge_t    nb_above,
  output logic         nb_left_pair_avail,
  output logic         nb_left_pair_field,
  output logic         nb_above_pair_avail,
  output logic         nb_above_pair_field,

  output logic         active,

  // MACRO BIST PORTS
  input  logic         nbr_ram_top_lo_bist_en,
  input  logic         nbr_ram_top_lo_bist_men,
  input  logic         nbr_ram_top_lo_bist_wen,
  input  logic         nbr_ram_top_lo_bist_ren,
  input  logic [7:0]   nbr_ram_top_lo_bist_addr,
  input  logic [63:0]  nbr_ram_top_lo_bist_din,
  output logic [63:0]  nbr_ram_top_lo_rdata,
  input  logic         nbr_ram_top_hi_bist_en,
  input  logic         nbr_ram_top_hi_bist_men,
  input  logic         nbr_ram_top_hi_bist_wen,
  input  logic         nbr_ram_top_hi_bist_ren,
  input  logic [7:0]   nbr_ram_top_hi_bist_addr,
  input  logic [63:0]  nbr_ram_top_hi_bist_din,
  output logic [63:0]  nbr_ram_top_hi_rdata,
  input  logic         nbr_ram_bot_lo_bist_en,
  input  logic         nbr_ram_bot_lo_bist_men,
  input  logic         nbr_ram_bot_lo_bist_wen,
  input  logic         nbr_ram_bot_lo_bist_ren,
  input  logic [7:0]   nbr_ram_bot_lo_bist_addr,
  input  logic [63:0]  nbr_ram_bot_lo_bist_din,
  output logic [63:0]  nbr_ram_bot_lo_rdata,
  input  logic         nbr_ram_bot_hi_bist_en,
  input  logic         nbr_ram_bot_hi_bist_men,
  input  logic         nbr_ram_bot_hi_bist_wen,
  input  logic         nbr_ram_bot_hi_bist_ren,
  input  logic [7:0]   nbr_ram_bot_hi_bist_addr,
  input  logic [63:0]  nbr_ram_bot_hi_bist_din,
  output logic [63:0]  nbr_ram_bot_hi_rdata
);

  // Records are held in 127 flops: bit 63 of the 128-bit word is reserved and tied to 0 at the macros.
  localparam int RECORD_BITS = 127;

  logic                   pair_end;
  logic                   top_done;

  // current pair
  logic                   mbaff_q;             // MbaffFrameFlag of the pair's slice
  logic                   single_column_q;     // picture one pair wide
  logic [7:0]             col_q;
  logic [7:0]             row_q;
  logic                   avail_step_q;
  logic                   placed_q;            // availability known for the current pair
  logic                   left_avail_q;
  logic                   above_avail_q;
  logic [RECORD_BITS-1:0] right_top_q;         // right column of the top macroblock
  logic [RECORD_BITS-1:0] din_top_q;           // bottom row of the top macroblock, also its write data
  logic [RECORD_BITS-1:0] din_bottom_q;

  // left and above pairs
  logic [RECORD_BITS-1:0] left_top_q;
  logic [RECORD_BITS-1:0] left_bottom_q;
  logic [RECORD_BITS-1:0] above_top_q;
  logic [RECORD_BITS-1:0] above_bottom_q;
  logic                   above_valid_q;
  logic                   above_wait_q;

  // prefetch
  logic [7:0]             prefetch_col_q;
  logic                   prefetch_req_q;
  logic                   read_out_q;          // macro output carries a read this cycle
  logic                   landed_q;            // read registers hold an unused prefetch
  logic                   read_issue;
  logic                   take_prefetch;

  // macro pins
  logic                   men_top_q;
  logic                   men_bottom_q;
  logic                   wen_q;
  logic                   ren_q;
  logic [7:0]             addr_q;

  logic [127:0]           bottom_word;
  logic [127:0]           right_word;
  logic [RECORD_BITS-1:0] bottom_record;
  logic [RECORD_BITS-1:0] right_record;
  logic [RECORD_BITS-1:0] rdata_top;
  logic [RECORD_BITS-1:0] rdata_bottom;

  logic [16:0]            pair_addr;
  logic [15:0]            first_unit;
  logic [15:0]            first_q;             // first pair address of the slice
  logic [16:0]            first_below_q;       // first address whose above pair is in the slice, less one

  nbr_edge_t              left_top;
  nbr_edge_t              left_bottom;
  nbr_edge_t              above_top;
  nbr_edge_t              above_bottom;
  nbr_edge_t              pair_top;

  assign pair_end = mb_done && (cur_bottom || !mbaff_q);
  assign top_done = mb_done && mbaff_q && !cur_bottom;

  // INCOMING RECORDS
  nbr_pack u_pack_bottom (
    .edge_in (mb_bottom_row),
    .word    (bottom_word)
  );

  nbr_pack u_pack_right (
    .edge_in (mb_right_col),
    .word    (right_word)
  );

  assign bottom_record = {bottom_word[127:64], bottom_word[62:0]};
  assign right_record = {right_word[127:64], right_word[62:0]};

  // PAIR POSITION AND AVAILABILITY
  // Slices hold consecutive addresses, so a neighbor pair is in the slice when its address is at least the
  // slice's first (H.264, clause 6.4.9).
  assign pair_addr = 17'(row_q) * 17'(slice_param.width_mbs_minus1) + 17'(row_q) + 17'(col_q);
  assign first_unit = slice_param.mbaff ? {1'b0, slice_param.first_mb[15:1]} : slice_param.first_mb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbaff_q <= 1'b0;
      single_column_q <= 1'b0;
      col_q <= '0;
      row_q <= '0;
      first_q <= '0;
      first_below_q <= '0;
      avail_step_q <= 1'b0;
      placed_q <= 1'b0;
      left_avail_q <= 1'b0;
      above_avail_q <= 1'b0;
    end else if (pair_start) begin
      mbaff_q <= slice_param.mbaff;
      single_column_q <= (slice_param.width_mbs_minus1 == 8'd0);
      col_q <= pair_col;
      row_q <= pair_row;
      first_q <= first_unit;
      first_below_q <= 17'(first_unit) + 17'(slice_param.width_mbs_minus1);
      avail_step_q <= 1'b1;
      placed_q <= 1'b0;
    end else if (avail_step_q) begin
      left_avail_q <= (col_q != 8'd0) && (pair_addr > 17'(first_q));
      above_avail_q <= (row_q != 8'd0) && (pair_addr > first_below_q);
      avail_step_q <= 1'b0;
      placed_q <= 1'b1;
    end else if (pair_end) begin
      placed_q <= 1'b0;
    end
  end

  // CURRENT PAIR RECORDS
  always_ff @(posedge clk) begin
    if (top_done) begin
      right_top_q <= right_record;
    end
    if (top_done || (pair_end && !mbaff_q)) begin
      din_top_q <= bottom_record;
    end
    if (pair_end && mbaff_q) begin
      din_bottom_q <= bottom_record;
    end

    // A skipped top macroblock leaves with the inferred field flag, and the bottom one may decode another. The
    // pair's flag is the bottom's, so it replaces bit 51 (field) of the top records at the pair end.
    if (pair_end && mbaff_q) begin
      din_top_q[51] <= bottom_record[51];
    end
  end

  // LEFT PAIR
  always_ff @(posedge clk) begin
    if (pair_end) begin
      left_top_q <= mbaff_q ? {right_top_q[126:52], right_record[51], right_top_q[50:0]} : right_record;
      left_bottom_q <= right_record;
    end
  end

  // PREFETCH REQUEST
  // The next pair's above column is read once per pair. A pair end takes the port first, and its write never
  // meets the prefetched column unless the picture is one pair wide, where the read is skipped and the written
  // records are forwarded instead.
  assign read_issue = prefetch_req_q && !pair_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_req_q <= 1'b0;
      prefetch_col_q <= '0;
    end else if (pair_start) begin
      prefetch_req_q <= (slice_param.width_mbs_minus1 != 8'd0);
      prefetch_col_q <= (pair_col == slice_param.width_mbs_minus1) ? 8'd0 : pair_col + 8'd1;
    end else if (read_issue) begin
      prefetch_req_q <= 1'b0;
    end
  end

  // MACRO ACCESS
  always_ff @(posedge clk) begin
    if (srst) begin
      men_top_q <= 1'b0;
      men_bottom_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
    end else if (pair_end) begin
      men_top_q <= 1'b1;
      men_bottom_q <= mbaff_q;
      wen_q <= 1'b1;
      ren_q <= 1'b0;
      addr_q <= col_q;
    end else if (read_issue) begin
      men_top_q <= 1'b1;
      men_bottom_q <= mbaff_q;
      wen_q <= 1'b0;
      ren_q <= 1'b1;
      addr_q <= prefetch_col_q;
    end else begin
      men_top_q <= 1'b0;
      men_bottom_q <= 1'b0;
    end
  end

  // READ TRACKING
  assign take_prefetch = landed_q && (pair_end || above_wait_q) && !single_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out_q <= 1'b0;
      landed_q <= 1'b0;
    end else begin
      read_out_q <= men_top_q && ren_q;
      if (read_out_q) begin
        landed_q <= 1'b1;
      end else if (take_prefetch) begin
        landed_q <= 1'b0;
      end
    end
  end

  // ABOVE PAIR
  // Loaded when the current pair ends, from the read registers, or from the written records in a one-pair-wide
  // picture. A prefetch still in flight at the pair end is waited for.
  assign rdata_top = {nbr_ram_top_hi_rdata, nbr_ram_top_lo_rdata[62:0]};
  assign rdata_bottom = {nbr_ram_bot_hi_rdata, nbr_ram_bot_lo_rdata[62:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_valid_q <= 1'b0;
      above_wait_q <= 1'b0;
    end else if (pair_end && single_column_q) begin
      above_valid_q <= 1'b1;
      above_wait_q <= 1'b0;
    end else if (take_prefetch) begin
      above_valid_q <= 1'b1;
      above_wait_q <= 1'b0;
    end else if (pair_end) begin
      above_valid_q <= 1'b0;
      above_wait_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_end && single_column_q) begin
      above_top_q <= mbaff_q ? {din_top_q[126:52], bottom_record[51], din_top_q[50:0]} : bottom_record;
      above_bottom_q <= bottom_record;
    end else if (take_prefetch) begin
      above_top_q <= rdata_top;
      above_bottom_q <= rdata_bottom;
    end
  end

  // BANKS
  sram_256x64 u_nbr_ram_top_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men_top_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       ({1'b0, din_top_q[62:0]}),
    .rdata     (nbr_ram_top_lo_rdata),
    .bist_en   (nbr_ram_top_lo_bist_en),
    .bist_men  (nbr_ram_top_lo_bist_men),
    .bist_wen  (nbr_ram_top_lo_bist_wen),
    .bist_ren  (nbr_ram_top_lo_bist_ren),
    .bist_addr (nbr_ram_top_lo_bist_addr),
    .bist_din  (nbr_ram_top_lo_bist_din)
  );

  sram_256x64 u_nbr_ram_top_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men_top_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_top_q[126:63]),
    .rdata     (nbr_ram_top_hi_rdata),
    .bist_en   (nbr_ram_top_hi_bist_en),
    .bist_men  (nbr_ram_top_hi_bist_men),
    .bist_wen  (nbr_ram_top_hi_bist_wen),
    .bist_ren  (nbr_ram_top_hi_bist_ren),
    .bist_addr (nbr_ram_top_hi_bist_addr),
    .bist_din  (nbr_ram_top_hi_bist_din)
  );

  sram_256x64 u_nbr_ram_bot_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men_bottom_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       ({1'b0, din_bottom_q[62:0]}),
    .rdata     (nbr_ram_bot_lo_rdata),
    .bist_en   (nbr_ram_bot_lo_bist_en),
    .bist_men  (nbr_ram_bot_lo_bist_men),
    .bist_wen  (nbr_ram_bot_lo_bist_wen),
    .bist_ren  (nbr_ram_bot_lo_bist_ren),
    .bist_addr (nbr_ram_bot_lo_bist_addr),
    .bist_din  (nbr_ram_bot_lo_bist_din)
  );

  sram_256x64 u_nbr_ram_bot_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men_bottom_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_bottom_q[126:63]),
    .rdata     (nbr_ram_bot_hi_rdata),
    .bist_en   (nbr_ram_bot_hi_bist_en),
    .bist_men  (nbr_ram_bot_hi_bist_men),
    .bist_wen  (nbr_ram_bot_hi_bist_wen),
    .bist_ren  (nbr_ram_bot_hi_bist_ren),
    .bist_addr (nbr_ram_bot_hi_bist_addr),
    .bist_din  (nbr_ram_bot_hi_bist_din)
  );

  // REMAP
  nbr_unpack u_unpack_left_top (
    .word     ({left_top_q[126:63], 1'b0, left_top_q[62:0]}),
    .edge_out (left_top)
  );

  nbr_unpack u_unpack_left_bottom (
    .word     ({left_bottom_q[126:63], 1'b0, left_bottom_q[62:0]}),
    .edge_out (left_bottom)
  );

  nbr_unpack u_unpack_above_top (
    .word     ({above_top_q[126:63], 1'b0, above_top_q[62:0]}),
    .edge_out (above_top)
  );

  nbr_unpack u_unpack_above_bottom (
    .word     ({above_bottom_q[126:63], 1'b0, above_bottom_q[62:0]}),
    .edge_out (above_bottom)
  );

  nbr_unpack u_unpack_pair_top (
    .word     ({din_top_q[126:63], 1'b0, din_top_q[62:0]}),
    .edge_out (pair_top)
  );

  nbr_remap u_remap (
    .mbaff          (mbaff_q),
    .cur_field      (cur_field),
    .cur_bottom     (cur_bottom),
    .left_avail     (left_avail_q),
    .above_avail    (above_avail_q),
    .left_top       (left_top),
    .left_bottom    (left_bottom),
    .above_top      (above_top),
    .above_bottom   (above_bottom),
    .pair_top       (pair_top),
    .nb_left_luma   (nb_left_luma),
    .nb_left_chroma (nb_left_chroma),
    .nb_above       (nb_above)
  );

  // PAIR FLAGS AND STATUS
  assign nb_left_pair_avail = left_avail_q;
  assign nb_left_pair_field = left_top.mb.field;
  assign nb_above_pair_avail = above_avail_q;
  assign nb_above_pair_field = above_top.mb.field;

  assign nbr_ready = placed_q && (above_valid_q || !above_avail_q);
  assign active = avail_step_q || prefetch_req_q || men_top_q || read_out_q || above_wait_q;

`ifndef SYNTHESIS
  // PROTOCOL CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) mb_done |-> nbr_ready)
    else $error("%m: mb_done while the neighbors are not ready");
`endif

endmodule
