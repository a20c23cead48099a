// Packs one macroblock edge record into the 128-bit above-pair word.
module nbr_pack
  import cabac_pkg::*;
(
  input  nbr_edge_t    edge_in,
  output logic [127:0] word
);

  always_comb begin
    word = '0;

    // MOTION VECTOR DIFFERENCES
    for (int position = 0; position < 4; position++) begin
      for (int list = 0; list < 2; list++) begin
        word[(position % 2) * 24 + (position / 2) * 64 + list * 12 +: 6] = edge_in.blk[position].mvd_x[list];
        word[(position % 2) * 24 + (position / 2) * 64 + list * 12 + 6 +: 6] = edge_in.blk[position].mvd_y_class[list];
      end
    end

    // MACROBLOCK FIELDS
    word[50:48] = edge_in.mb.kind;
    word[51] = edge_in.mb.field;
    word[55:52] = edge_in.mb.cbp_luma;
    word[57:56] = edge_in.mb.cbp_chroma;
    word[58] = edge_in.mb.t8x8;
    word[59] = edge_in.mb.chroma_pred_nz;
    word[60] = edge_in.mb.cbf_dc_y;
    word[61] = edge_in.mb.cbf_dc_cb;
    word[62] = edge_in.mb.cbf_dc_cr;

    // CODED BLOCK FLAGS
    for (int position = 0; position < 4; position++) begin
      word[112 + position] = edge_in.blk[position].cbf_y;
    end
    word[117:116] = edge_in.cbf_cb;
    word[119:118] = edge_in.cbf_cr;

    // REFERENCE FLAGS, ONE SET PER 8X8 HALF
    word[121:120] = edge_in.blk[0].ref_gt0;
    word[123:122] = edge_in.blk[0].ref_gt1;
    word[125:124] = edge_in.blk[2].ref_gt0;
    word[127:126] = edge_in.blk[2].ref_gt1;
  end

endmodule
