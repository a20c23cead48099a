// Unpacks a 128-bit above-pair word into an edge record, with avail left low.
module nbr_unpack
  import cabac_pkg::*;
(
  input  logic [127:0] word,
  output nbr_edge_t    edge_out
);

  always_comb begin
    edge_out = '0;

    // MACROBLOCK FIELDS
    edge_out.mb.kind = word[50:48];
    edge_out.mb.field = word[51];
    edge_out.mb.cbp_luma = word[55:52];
    edge_out.mb.cbp_chroma = word[57:56];
    edge_out.mb.t8x8 = word[58];
    edge_out.mb.chroma_pred_nz = word[59];
    edge_out.mb.cbf_dc_y = word[60];
    edge_out.mb.cbf_dc_cb = word[61];
    edge_out.mb.cbf_dc_cr = word[62];

    // POSITIONS
    for (int position = 0; position < 4; position++) begin
      for (int list = 0; list < 2; list++) begin
        edge_out.blk[position].mvd_x[list] = word[(position % 2) * 24 + (position / 2) * 64 + list * 12 +: 6];
        edge_out.blk[position].mvd_y_class[list] = word[(position % 2) * 24 + (position / 2) * 64 + list * 12 + 6 +: 6];
      end
      edge_out.blk[position].cbf_y = word[112 + position];
      edge_out.blk[position].ref_gt0 = word[120 + (position / 2) * 4 +: 2];
      edge_out.blk[position].ref_gt1 = word[122 + (position / 2) * 4 +: 2];
    end

    // CHROMA
    edge_out.cbf_cb = word[117:116];
    edge_out.cbf_cr = word[119:118];
  end

endmodule
