// Element codes and context offsets shared by the syntax sequencer and context selection.
package seq_pkg;

  // ELEMENT JOBS
  localparam logic [4:0] EL_IDLE   = 5'd0;
  localparam logic [4:0] EL_DONE   = 5'd1;
  localparam logic [4:0] EL_SKIP   = 5'd2;
  localparam logic [4:0] EL_FIELD  = 5'd3;
  localparam logic [4:0] EL_MB_I   = 5'd4;   // I-slice mb_type, and the intra suffix in P and B slices
  localparam logic [4:0] EL_MB_P   = 5'd5;
  localparam logic [4:0] EL_MB_B   = 5'd6;
  localparam logic [4:0] EL_SUB_P  = 5'd7;
  localparam logic [4:0] EL_SUB_B  = 5'd8;
  localparam logic [4:0] EL_REF    = 5'd9;
  localparam logic [4:0] EL_MVD    = 5'd10;
  localparam logic [4:0] EL_CBP    = 5'd11;
  localparam logic [4:0] EL_QPD    = 5'd12;
  localparam logic [4:0] EL_CHROMA = 5'd13;
  localparam logic [4:0] EL_T8X8   = 5'd14;
  localparam logic [4:0] EL_MODES  = 5'd15;
  localparam logic [4:0] EL_RES    = 5'd16;
  localparam logic [4:0] EL_EOS    = 5'd17;

  // RESIDUAL PHASES
  localparam logic [2:0] PH_CBF  = 3'd0;
  localparam logic [2:0] PH_SIG  = 3'd1;
  localparam logic [2:0] PH_LAST = 3'd2;
  localparam logic [2:0] PH_PRE  = 3'd3;
  localparam logic [2:0] PH_SUFU = 3'd4;   // Exp-Golomb unary part
  localparam logic [2:0] PH_SUFB = 3'd5;   // Exp-Golomb fixed part
  localparam logic [2:0] PH_SIGN = 3'd6;

  // CONTEXT OFFSETS (H.264, Table 9-34)
  localparam logic [8:0] CTX_MB_I      = 9'd3;
  localparam logic [8:0] CTX_SKIP_P    = 9'd11;
  localparam logic [8:0] CTX_MB_P      = 9'd14;
  localparam logic [8:0] CTX_SUF_P     = 9'd17;
  localparam logic [8:0] CTX_SUB_P     = 9'd21;
  localparam logic [8:0] CTX_SKIP_B    = 9'd24;
  localparam logic [8:0] CTX_MB_B      = 9'd27;
  localparam logic [8:0] CTX_SUF_B     = 9'd32;
  localparam logic [8:0] CTX_SUB_B     = 9'd36;
  localparam logic [8:0] CTX_MVD_X     = 9'd40;
  localparam logic [8:0] CTX_MVD_Y     = 9'd47;
  localparam logic [8:0] CTX_REF       = 9'd54;
  localparam logic [8:0] CTX_QPD       = 9'd60;
  localparam logic [8:0] CTX_CHROMA    = 9'd64;
  localparam logic [8:0] CTX_PREV_MODE = 9'd68;
  localparam logic [8:0] CTX_REM_MODE  = 9'd69;
  localparam logic [8:0] CTX_FIELD     = 9'd70;
  localparam logic [8:0] CTX_CBP_LUMA  = 9'd73;
  localparam logic [8:0] CTX_CBP_CHROMA = 9'd77;
  localparam logic [8:0] CTX_CBF       = 9'd85;
  localparam logic [8:0] CTX_SIG_FRAME = 9'd105;
  localparam logic [8:0] CTX_LAST_FRAME = 9'd166;
  localparam logic [8:0] CTX_ABS       = 9'd227;
  localparam logic [8:0] CTX_SIG_FIELD = 9'd277;
  localparam logic [8:0] CTX_LAST_FIELD = 9'd338;
  localparam logic [8:0] CTX_T8X8      = 9'd399;
  localparam logic [8:0] CTX_SIG8_FRAME = 9'd402;
  localparam logic [8:0] CTX_LAST8_FRAME = 9'd417;
  localparam logic [8:0] CTX_ABS8      = 9'd426;
  localparam logic [8:0] CTX_SIG8_FIELD = 9'd436;
  localparam logic [8:0] CTX_LAST8_FIELD = 9'd451;

  // ctxBlockCatOffset (H.264, Table 9-40) for categories 0 to 4
  function automatic logic [8:0] cbf_cat_offset(input logic [2:0] cat);
    case (cat)
      3'd1: cbf_cat_offset = 9'd4;
      3'd2: cbf_cat_offset = 9'd8;
      3'd3: cbf_cat_offset = 9'd12;
      3'd4: cbf_cat_offset = 9'd16;
      default: cbf_cat_offset = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] sig_cat_offset(input logic [2:0] cat);
    case (cat)
      3'd1: sig_cat_offset = 9'd15;
      3'd2: sig_cat_offset = 9'd29;
      3'd3: sig_cat_offset = 9'd44;
      3'd4: sig_cat_offset = 9'd47;
      default: sig_cat_offset = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] abs_cat_offset(input logic [2:0] cat);
    case (cat)
      3'd1: abs_cat_offset = 9'd10;
      3'd2: abs_cat_offset = 9'd20;
      3'd3: abs_cat_offset = 9'd30;
      3'd4: abs_cat_offset = 9'd39;
      default: abs_cat_offset = 9'd0;
    endcase
  endfunction

endpackage
