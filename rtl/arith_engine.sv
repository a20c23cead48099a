// Binary arithmetic decoder resolving up to two bins a cycle (H.264, clause 9.3.3.2).
module arith_engine
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND FROM BIN SEQUENCER
  input  pair_cmd_t   cmd,
  input  logic        cmd_valid,
  output logic        res_valid,
  output logic [1:0]  res_count,
  output logic        res_bin0,
  output logic        res_bin1,
  output logic [15:0] res_raw,
  output logic        underrun,

  // BIT WINDOW
  input  logic [95:0] win_data,
  input  logic [6:0]  win_count,
  input  logic        win_last,
  output logic [4:0]  consume,

  // CONTEXT STATES FROM THE WORKING SET
  input  logic        ctx_ready,
  input  logic [6:0]  state_bin0,
  input  logic [6:0]  state_zero,
  input  logic [6:0]  state_one,
  output logic        update0,
  output logic [6:0]  update0_state,
  output logic        update1,        // bin 1's context is bin1_one's when res_bin0 is 1
  output logic [6:0]  update1_state,

  output logic        active
);

  // TABLES
  // rangeTabLPS, H.264 Table 9-44, row pStateIdx, quarters 0 to 3 in bytes 0 to 3
  function automatic logic [31:0] lps_row(input logic [5:0] p);
    case (p)
      6'd0:  lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1:  lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2:  lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3:  lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4:  lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5:  lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6:  lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7:  lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8:  lps_row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9:  lps_row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: lps_row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: lps_row = {8'd135, 8'd117, 8'd99,  8'd81};
      6'd12: lps_row = {8'd128, 8'd111, 8'd94,  8'd77};
      6'd13: lps_row = {8'd122, 8'd105, 8'd89,  8'd73};
      6'd14: lps_row = {8'd116, 8'd100, 8'd85,  8'd69};
      6'd15: lps_row = {8'd110, 8'd95,  8'd80,  8'd66};
      6'd16: lps_row = {8'd104, 8'd90,  8'd76,  8'd62};
      6'd17: lps_row = {8'd99,  8'd86,  8'd72,  8'd59};
      6'd18: lps_row = {8'd94,  8'd81,  8'd69,  8'd56};
      6'd19: lps_row = {8'd89,  8'd77,  8'd65,  8'd53};
      6'd20: lps_row = {8'd85,  8'd73,  8'd62,  8'd51};
      6'd21: lps_row = {8'd80,  8'd69,  8'd59,  8'd48};
      6'd22: lps_row = {8'd76,  8'd66,  8'd56,  8'd46};
      6'd23: lps_row = {8'd72,  8'd63,  8'd53,  8'd43};
      6'd24: lps_row = {8'd69,  8'd59,  8'd50,  8'd41};
      6'd25: lps_row = {8'd65,  8'd56,  8'd48,  8'd39};
      6'd26: lps_row = {8'd62,  8'd54,  8'd45,  8'd37};
      6'd27: lps_row = {8'd59,  8'd51,  8'd43,  8'd35};
      6'd28: lps_row = {8'd56,  8'd48,  8'd41,  8'd33};
      6'd29: lps_row = {8'd53,  8'd46,  8'd39,  8'd32};
      6'd30: lps_row = {8'd50,  8'd43,  8'd37,  8'd30};
      6'd31: lps_row = {8'd48,  8'd41,  8'd35,  8'd29};
      6'd32: lps_row = {8'd45,  8'd39,  8'd33,  8'd27};
      6'd33: lps_row = {8'd43,  8'd37,  8'd31,  8'd26};
      6'd34: lps_row = {8'd41,  8'd35,  8'd30,  8'd24};
      6'd35: lps_row = {8'd39,  8'd33,  8'd28,  8'd23};
      6'd36: lps_row = {8'd37,  8'd32,  8'd27,  8'd22};
      6'd37: lps_row = {8'd35,  8'd30,  8'd26,  8'd21};
      6'd38: lps_row = {8'd33,  8'd29,  8'd24,  8'd20};
      6'd39: lps_row = {8'd31,  8'd27,  8'd23,  8'd19};
      6'd40: lps_row = {8'd30,  8'd26,  8'd22,  8'd18};
      6'd41: lps_row = {8'd28,  8'd25,  8'd21,  8'd17};
      6'd42: lps_row = {8'd27,  8'd23,  8'd20,  8'd16};
      6'd43: lps_row = {8'd25,  8'd22,  8'd19,  8'd15};
      6'd44: lps_row = {8'd24,  8'd21,  8'd18,  8'd14};
      6'd45: lps_row = {8'd23,  8'd20,  8'd17,  8'd14};
      6'd46: lps_row = {8'd22,  8'd19,  8'd16,  8'd13};
      6'd47: lps_row = {8'd21,  8'd18,  8'd15,  8'd12};
      6'd48: lps_row = {8'd20,  8'd17,  8'd14,  8'd12};
      6'd49: lps_row = {8'd19,  8'd16,  8'd14,  8'd11};
      6'd50: lps_row = {8'd18,  8'd15,  8'd13,  8'd11};
      6'd51: lps_row = {8'd17,  8'd15,  8'd12,  8'd10};
      6'd52: lps_row = {8'd16,  8'd14,  8'd12,  8'd10};
      6'd53: lps_row = {8'd15,  8'd13,  8'd11,  8'd9};
      6'd54: lps_row = {8'd14,  8'd12,  8'd11,  8'd9};
      6'd55: lps_row = {8'd14,  8'd12,  8'd10,  8'd8};
      6'd56: lps_row = {8'd13,  8'd11,  8'd9,   8'd8};
      6'd57: lps_row = {8'd12,  8'd11,  8'd9,   8'd7};
      6'd58: lps_row = {8'd12,  8'd10,  8'd9,   8'd7};
      6'd59: lps_row = {8'd11,  8'd10,  8'd8,   8'd7};
      6'd60: lps_row = {8'd11,  8'd9,   8'd8,   8'd6};
      6'd61: lps_row = {8'd10,  8'd9,   8'd7,   8'd6};
      6'd62: lps_row = {8'd9,   8'd8,   8'd7,   8'd6};
      default: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
    endcase
  endfunction

  // transIdxLPS, H.264 Table 9-45
  function automatic logic [5:0] trans_lps(input logic [5:0] p);
    case (p)
      6'd0:  trans_lps = 6'd0;
      6'd1:  trans_lps = 6'd0;
      6'd2:  trans_lps = 6'd1;
      6'd3:  trans_lps = 6'd2;
      6'd4:  trans_lps = 6'd2;
      6'd5:  trans_lps = 6'd4;
      6'd6:  trans_lps = 6'd4;
      6'd7:  trans_lps = 6'd5;
      6'd8:  trans_lps = 6'd6;
      6'd9:  trans_lps = 6'd7;
      6'd10: trans_lps = 6'd8;
      6'd11: trans_lps = 6'd9;
      6'd12: trans_lps = 6'd9;
      6'd13: trans_lps = 6'd11;
      6'd14: trans_lps = 6'd11;
      6'd15: trans_lps = 6'd12;
      6'd16: trans_lps = 6'd13;
      6'd17: trans_lps = 6'd13;
      6'd18: trans_lps = 6'd15;
      6'd19: trans_lps = 6'd15;
      6'd20: trans_lps = 6'd16;
      6'd21: trans_lps = 6'd16;
      6'd22: trans_lps = 6'd18;
      6'd23: trans_lps = 6'd18;
      6'd24: trans_lps = 6'd19;
      6'd25: trans_lps = 6'd19;
      6'd26: trans_lps = 6'd21;
      6'd27: trans_lps = 6'd21;
      6'd28: trans_lps = 6'd22;
      6'd29: trans_lps = 6'd22;
      6'd30: trans_lps = 6'd23;
      6'd31: trans_lps = 6'd24;
      6'd32: trans_lps = 6'd24;
      6'd33: trans_lps = 6'd25;
      6'd34: trans_lps = 6'd26;
      6'd35: trans_lps = 6'd26;
      6'd36: trans_lps = 6'd27;
      6'd37: trans_lps = 6'd27;
      6'd38: trans_lps = 6'd28;
      6'd39: trans_lps = 6'd29;
      6'd40: trans_lps = 6'd29;
      6'd41: trans_lps = 6'd30;
      6'd42: trans_lps = 6'd30;
      6'd43: trans_lps = 6'd30;
      6'd44: trans_lps = 6'd31;
      6'd45: trans_lps = 6'd32;
      6'd46: trans_lps = 6'd32;
      6'd47: trans_lps = 6'd33;
      6'd48: trans_lps = 6'd33;
      6'd49: trans_lps = 6'd33;
      6'd50: trans_lps = 6'd34;
      6'd51: trans_lps = 6'd34;
      6'd52: trans_lps = 6'd35;
      6'd53: trans_lps = 6'd35;
      6'd54: trans_lps = 6'd35;
      6'd55: trans_lps = 6'd36;
      6'd56: trans_lps = 6'd36;
      6'd57: trans_lps = 6'd36;
      6'd58: trans_lps = 6'd37;
      6'd59: trans_lps = 6'd37;
      6'd60: trans_lps = 6'd37;
      6'd61: trans_lps = 6'd38;
      6'd62: trans_lps = 6'd38;
      default: trans_lps = 6'd63;
    endcase
  endfunction

  // State after an MPS (transIdxMPS), state bit 6 is valMPS
  function automatic logic [6:0] next_mps(input logic [6:0] s);
    if (s[5:0] < 6'd62)
      next_mps = {s[6], s[5:0] + 6'd1};
    else
      next_mps = s;
  endfunction

  // State after an LPS, with the valMPS swap at pStateIdx 0 (clause 9.3.3.2.1.1)
  function automatic logic [6:0] next_lps(input logic [6:0] s);
    next_lps = {s[6] ^ (s[5:0] == 6'd0), trans_lps(s[5:0])};
  endfunction

  // Renormalization shift of an LPS range (rLPS is below 256, so at least 1)
  function automatic logic [2:0] lps_shift(input logic [7:0] r);
    if (r[7])
      lps_shift = 3'd1;
    else if (r[6])
      lps_shift = 3'd2;
    else if (r[5])
      lps_shift = 3'd3;
    else if (r[4])
      lps_shift = 3'd4;
    else if (r[3])
      lps_shift = 3'd5;
    else if (r[2])
      lps_shift = 3'd6;
    else
      lps_shift = 3'd7;
  endfunction

  // Offset shifted left by sh with the next window bits entering at the bottom
  function automatic logic [8:0] shift_in(input logic [8:0] x, input logic [2:0] sh, input logic [6:0] bits);
    logic [15:0] joined;
    joined = {x, bits} << sh;
    shift_in = joined[15:7];
  endfunction

  // REGISTERS
  logic [8:0] range_q;
  logic [8:0] offset_q;

  // PRECOMPUTED FROM REGISTERS AND STATES
  // Everything in this group depends on registers and the looked-up states only,
  // so it runs in parallel with bin 0's subtraction.
  logic [1:0]  quarter0;
  logic [9:0]  diff0;
  logic [6:0]  bits0;
  logic [31:0] row0;
  logic [7:0]  rlps0;
  logic [2:0]  sh_lps0;
  logic [8:0]  rnorm0;

  assign quarter0 = range_q[7:6];
  assign diff0    = {1'b0, offset_q} - {1'b0, range_q};
  assign bits0    = win_data[95:89];
  assign row0     = lps_row(state_bin0[5:0]);
  assign rlps0    = row0[8*quarter0 +: 8];
  assign sh_lps0  = lps_shift(rlps0);
  assign rnorm0   = 9'({1'b0, rlps0} << sh_lps0);

  // Bin 1 candidate states, forwarded from bin 0 when both bins use one context
  logic       bin0_regular;
  logic       same_zero;
  logic       same_one;
  logic [6:0] after_mps0;
  logic [6:0] after_lps0;
  logic [6:0] cand_state [2];

  assign bin0_regular = (cmd.bin0.kind == BIN_REGULAR);
  assign same_zero    = bin0_regular && (cmd.bin1_zero.ctx == cmd.bin0.ctx);
  assign same_one     = bin0_regular && (cmd.bin1_one.ctx == cmd.bin0.ctx);
  assign after_mps0   = next_mps(state_bin0);
  assign after_lps0   = next_lps(state_bin0);

  // Bin 0 decodes to value v after an MPS when v equals valMPS, else after an LPS
  always_comb begin
    if (same_zero)
      cand_state[0] = state_bin0[6] ? after_lps0 : after_mps0;
    else
      cand_state[0] = state_zero;
    if (same_one)
      cand_state[1] = state_bin0[6] ? after_mps0 : after_lps0;
    else
      cand_state[1] = state_one;
  end

  logic [31:0] cand_row     [2];
  logic [11:0] cand_shift   [2];
  logic [6:0]  cand_mps     [2];
  logic [6:0]  cand_lps     [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      cand_row[v] = lps_row(cand_state[v][5:0]);
      for (int q = 0; q < 4; q++)
        cand_shift[v][3*q +: 3] = lps_shift(cand_row[v][8*q +: 8]);
      cand_mps[v] = next_mps(cand_state[v]);
      cand_lps[v] = next_lps(cand_state[v]);
    end
  end

  // BIN 0
  // Regular
  logic [8:0] rmps0;
  logic [9:0] sum0;
  logic       lps0;
  logic       mps_sh0;

  assign rmps0   = range_q - {1'b0, rlps0};
  assign sum0    = diff0 + {2'b00, rlps0};
  assign lps0    = ~sum0[9];
  assign mps_sh0 = ~rmps0[8];

  // Bypass
  logic [9:0] byp_shifted0;
  logic [9:0] byp_diff0;
  logic       byp_val0;

  assign byp_shifted0 = {offset_q, win_data[95]};
  assign byp_diff0    = byp_shifted0 - {1'b0, range_q};
  assign byp_val0     = ~byp_diff0[9];

  // Terminate
  logic [8:0] trm_range0;
  logic [9:0] trm_diff0;
  logic       trm_val0;
  logic       trm_sh0;

  assign trm_range0 = range_q - 9'd2;
  assign trm_diff0  = {1'b0, offset_q} - {1'b0, trm_range0};
  assign trm_val0   = ~trm_diff0[9];
  assign trm_sh0    = ~trm_range0[8];

  // Bin 0 result: value, range, offset, offset minus range, bits taken
  logic       val0;
  logic [8:0] range1;
  logic [8:0] offset1;
  logic [9:0] diff1;
  logic [2:0] used0;
  logic       ends0;

  always_comb begin
    val0    = 1'b0;
    range1  = range_q;
    offset1 = offset_q;
    diff1   = diff0;
    used0   = 3'd0;
    ends0   = 1'b0;
    case (cmd.bin0.kind)
      BIN_REGULAR: begin
        val0 = state_bin0[6] ^ lps0;
        if (lps0) begin
          range1  = rnorm0;
          offset1 = shift_in(sum0[8:0], sh_lps0, bits0);
          diff1   = {1'b1, shift_in(diff0[8:0], sh_lps0, bits0)};
          used0   = sh_lps0;
        end else begin
          range1  = mps_sh0 ? {rmps0[7:0], 1'b0} : rmps0;
          offset1 = shift_in(offset_q, {2'b00, mps_sh0}, bits0);
          diff1   = mps_sh0 ? {sum0[8:0], bits0[6]} : sum0;
          used0   = {2'b00, mps_sh0};
        end
      end
      BIN_BYPASS: begin
        val0    = byp_val0;
        offset1 = byp_val0 ? byp_diff0[8:0] : byp_shifted0[8:0];
        diff1   = byp_val0 ? {diff0[8:0], win_data[95]} : byp_diff0;
        used0   = 3'd1;
      end
      default: begin
        val0   = trm_val0;
        ends0  = trm_val0;
        range1 = (trm_sh0 && !trm_val0) ? {trm_range0[7:0], 1'b0} : trm_range0;
        if (!trm_val0) begin
          offset1 = shift_in(offset_q, {2'b00, trm_sh0}, bits0);
          diff1   = trm_sh0 ? {trm_diff0[8:0], bits0[6]} : trm_diff0;
          used0   = {2'b00, trm_sh0};
        end
      end
    endcase
  end

  // BIN 1
  bin_desc_t  desc1;
  logic [6:0] state1;
  logic [6:0] bits1;
  logic [13:0] window_after0;
  logic [1:0] quarter1;
  logic [7:0] rlps1;
  logic [2:0] sh_lps1;
  logic [8:0] rnorm1;

  assign desc1         = val0 ? cmd.bin1_one : cmd.bin1_zero;
  assign state1        = val0 ? cand_state[1] : cand_state[0];
  assign window_after0 = 14'(win_data[95:82] << used0);
  assign bits1         = window_after0[13:7];
  assign quarter1      = range1[7:6];
  assign rlps1         = val0 ? cand_row[1][8*quarter1 +: 8] : cand_row[0][8*quarter1 +: 8];
  assign sh_lps1       = val0 ? cand_shift[1][3*quarter1 +: 3] : cand_shift[0][3*quarter1 +: 3];
  assign rnorm1        = 9'({1'b0, rlps1} << sh_lps1);

  // Regular
  logic [8:0] rmps1;
  logic [9:0] sum1;
  logic       lps1;
  logic       mps_sh1;

  assign rmps1   = range1 - {1'b0, rlps1};
  assign sum1    = diff1 + {2'b00, rlps1};
  assign lps1    = ~sum1[9];
  assign mps_sh1 = ~rmps1[8];

  // Bypass
  logic [9:0] byp_shifted1;
  logic [9:0] byp_diff1;
  logic       byp_val1;

  assign byp_shifted1 = {offset1, bits1[6]};
  assign byp_diff1    = byp_shifted1 - {1'b0, range1};
  assign byp_val1     = ~byp_diff1[9];

  // Terminate: offset >= range - 2 exactly when offset - range is -1 or -2
  logic [8:0] trm_range1;
  logic       trm_val1;
  logic       trm_sh1;

  assign trm_range1 = range1 - 9'd2;
  assign trm_val1   = &diff1[9:1];
  assign trm_sh1    = ~trm_range1[8];

  logic       val1;
  logic [8:0] range2;
  logic [8:0] offset2;
  logic [2:0] used1;

  always_comb begin
    val1    = 1'b0;
    range2  = range1;
    offset2 = offset1;
    used1   = 3'd0;
    case (desc1.kind)
      BIN_REGULAR: begin
        val1 = state1[6] ^ lps1;
        if (lps1) begin
          range2  = rnorm1;
          offset2 = shift_in(sum1[8:0], sh_lps1, bits1);
          used1   = sh_lps1;
        end else begin
          range2  = mps_sh1 ? {rmps1[7:0], 1'b0} : rmps1;
          offset2 = shift_in(offset1, {2'b00, mps_sh1}, bits1);
          used1   = {2'b00, mps_sh1};
        end
      end
      BIN_BYPASS: begin
        val1    = byp_val1;
        offset2 = byp_val1 ? byp_diff1[8:0] : byp_shifted1[8:0];
        used1   = 3'd1;
      end
      default: begin
        val1   = trm_val1;
        range2 = (trm_sh1 && !trm_val1) ? {trm_range1[7:0], 1'b0} : trm_range1;
        if (!trm_val1) begin
          offset2 = shift_in(offset1, {2'b00, trm_sh1}, bits1);
          used1   = {2'b00, trm_sh1};
        end
      end
    endcase
  end

  // COMMAND RESULT
  // A terminate bin 0 of 1 ends the arithmetic segment, so bin 1 is dropped
  logic       two_bins;
  logic [4:0] pair_bits;
  logic [4:0] raw_count;
  logic [4:0] total_bits;
  logic [4:0] need_bits;
  logic       window_full;
  logic       window_short;

  assign two_bins  = desc1.valid && !ends0;
  assign pair_bits = two_bins ? ({2'b00, used0} + {2'b00, used1}) : {2'b00, used0};
  assign raw_count = cmd.raw_bits;

  always_comb begin
    case (cmd.op)
      CMD_PAIR: begin
        total_bits = pair_bits;
        need_bits  = 5'd14;
      end
      CMD_INIT: begin
        total_bits = 5'd9;
        need_bits  = 5'd9;
      end
      default: begin
        total_bits = raw_count;
        need_bits  = raw_count;
      end
    endcase
  end

  // Normal operation waits for the worst case of the command. Once the last
  // word of the slice is in the window the exact count decides.
  assign window_full  = (win_count >= {2'b00, need_bits});
  assign window_short = ({2'b00, total_bits} > win_count);

  logic ctx_ok;

  assign ctx_ok    = (cmd.op != CMD_PAIR) || ctx_ready;
  assign res_valid = cmd_valid && ctx_ok && (window_full || (win_last && !window_short));
  assign underrun  = cmd_valid && ctx_ok && !window_full && win_last && window_short;
  assign consume   = res_valid ? total_bits : 5'd0;
  assign res_count = two_bins ? 2'd2 : 2'd1;
  assign res_bin0  = val0;
  assign res_bin1  = val1;
  assign res_raw   = 16'({16'h0000, win_data[95:80]} >> (5'd16 - raw_count));

  assign update0       = res_valid && (cmd.op == CMD_PAIR) && bin0_regular;
  assign update0_state = lps0 ? after_lps0 : after_mps0;
  assign update1       = res_valid && (cmd.op == CMD_PAIR) && two_bins && (desc1.kind == BIN_REGULAR);

  always_comb begin
    if (val0)
      update1_state = lps1 ? cand_lps[1] : cand_mps[1];
    else
      update1_state = lps1 ? cand_lps[0] : cand_mps[0];
  end

  // Stalls on a short window need no clock, so the region can close then
  assign active = cmd_valid && (window_full || win_last);

  // RANGE AND OFFSET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q  <= 9'd510;
      offset_q <= 9'd0;
    end else if (res_valid) begin
      case (cmd.op)
        CMD_PAIR: begin
          range_q  <= two_bins ? range2 : range1;
          offset_q <= two_bins ? offset2 : offset1;
        end
        CMD_INIT: begin
          range_q  <= 9'd510;
          offset_q <= win_data[95:87];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
