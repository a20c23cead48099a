// Chooses the left and above neighbor records of the current macroblock (H.264, clause 6.4.12, Table 6-4).
module nbr_remap
  import cabac_pkg::*;
(
  input  logic      mbaff,          // MbaffFrameFlag
  input  logic      cur_field,
  input  logic      cur_bottom,
  input  logic      left_avail,
  input  logic      above_avail,
  input  nbr_edge_t left_top,       // right column records of the left pair
  input  nbr_edge_t left_bottom,
  input  nbr_edge_t above_top,      // bottom row records of the above pair
  input  nbr_edge_t above_bottom,
  input  nbr_edge_t pair_top,       // bottom row record of the current pair's top macroblock
  output nbr_pos_t  nb_left_luma [3:0],
  output nbr_cpos_t nb_left_chroma [1:0],
  output nbr_edge_t nb_above
);

  logic       left_field;
  logic [3:0] luma_bottom;          // row takes mbAddrA + 1
  logic [1:0] luma_row [3:0];       // 4x4 row of yM in that macroblock
  logic [1:0] chroma_bottom;
  logic       chroma_row [1:0];
  logic       above_from_top;       // mbAddrB, the above pair's top macroblock
  logic       above_from_pair;      // CurrMbAddr - 1

  assign left_field = left_top.mb.field;

  // LEFT ROW MAP
  // The rows are those of the upper-left sample of each 4x4 block, so yN is even and only the even rows of the
  // table occur.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      luma_bottom[row] = 1'b0;
      luma_row[row] = 2'(row);
      if (mbaff) begin
        case ({cur_field, left_field})
          2'b00: begin
            luma_bottom[row] = cur_bottom;
          end
          2'b01: begin
            luma_row[row] = {cur_bottom, 1'(row / 2)};
          end
          2'b10: begin
            luma_bottom[row] = (row >= 2);
            luma_row[row] = {1'(row % 2), 1'b0};
          end
          default: begin
            luma_bottom[row] = cur_bottom;
          end
        endcase
      end
    end

    for (int row = 0; row < 2; row++) begin
      chroma_bottom[row] = 1'b0;
      chroma_row[row] = 1'(row);
      if (mbaff) begin
        case ({cur_field, left_field})
          2'b00: begin
            chroma_bottom[row] = cur_bottom;
          end
          2'b01: begin
            chroma_row[row] = cur_bottom;
          end
          2'b10: begin
            chroma_bottom[row] = 1'(row);
            chroma_row[row] = 1'b0;
          end
          default: begin
            chroma_bottom[row] = cur_bottom;
          end
        endcase
      end
    end
  end

  // LEFT RECORDS
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (luma_bottom[row]) begin
        nb_left_luma[row].mb = left_bottom.mb;
        nb_left_luma[row].blk = left_bottom.blk[luma_row[row]];
      end else begin
        nb_left_luma[row].mb = left_top.mb;
        nb_left_luma[row].blk = left_top.blk[luma_row[row]];
      end
      nb_left_luma[row].mb.avail = left_avail;
    end

    for (int row = 0; row < 2; row++) begin
      if (chroma_bottom[row]) begin
        nb_left_chroma[row].mb = left_bottom.mb;
        nb_left_chroma[row].cbf_cb = left_bottom.cbf_cb[chroma_row[row]];
        nb_left_chroma[row].cbf_cr = left_bottom.cbf_cr[chroma_row[row]];
      end else begin
        nb_left_chroma[row].mb = left_top.mb;
        nb_left_chroma[row].cbf_cb = left_top.cbf_cb[chroma_row[row]];
        nb_left_chroma[row].cbf_cr = left_top.cbf_cr[chroma_row[row]];
      end
      nb_left_chroma[row].mb.avail = left_avail;
    end
  end

  // ABOVE RECORD
  // Every choice lands in the bottom 4x4 row, also the yM = 2 * yN of a field top macroblock over a frame pair.
  assign above_from_pair = mbaff && !cur_field && cur_bottom;
  assign above_from_top = !mbaff || (cur_field && !cur_bottom && above_top.mb.field);

  always_comb begin
    if (above_from_pair) begin
      nb_above = pair_top;
      nb_above.mb.avail = 1'b1;
    end else if (above_from_top) begin
      nb_above = above_top;
      nb_above.mb.avail = above_avail;
    end else begin
      nb_above = above_bottom;
      nb_above.mb.avail = above_avail;
    end
  end

endmodule
