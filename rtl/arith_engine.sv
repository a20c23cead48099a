// Binary arithmetic decoder resolving up to two bins a cycle (H.264, clause 9.3.3.2).
module arith_engine
  import cabac_pkg::*;
  import eng_tables_pkg::*;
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
  output logic        underrun_bin0,  // bin 0 of the starved pair has its bits, value in res_bin0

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

  // Offset shifted left by sh with the next window bits entering at the bottom
  function automatic logic [8:0] shift_in(input logic [8:0] x, input logic [2:0] sh, input logic [6:0] bits);
    logic [15:0] joined;
    joined = {x, bits} << sh;
    return joined[15:7];
  endfunction

  typedef struct packed {
    logic       val;
    logic [8:0] range;
    logic [8:0] offset;
    logic [2:0] used;
    logic       lps;
  } step_t;

  // One bin from a known range, offset and offset minus range
  function automatic step_t bin_step(input logic [1:0] kind, input logic [8:0] range, input logic [8:0] offset,
                                     input logic [9:0] diff, input logic [31:0] row, input logic mps,
                                     input logic [6:0] bits);
    step_t      step;
    logic [7:0] rlps;
    logic [2:0] sh;
    logic [9:0] sum;
    logic [8:0] rmps;
    logic [9:0] shifted;
    logic [9:0] bypass_diff;
    logic [8:0] trm_range;
    logic       trm_sh;

    rlps        = row[8*range[7:6] +: 8];
    sh          = lps_shift(rlps);
    sum         = diff + {2'b00, rlps};
    rmps        = range - {1'b0, rlps};
    shifted     = {offset, bits[6]};
    bypass_diff = shifted - {1'b0, range};
    trm_range   = range - 9'd2;
    trm_sh      = ~trm_range[8];

    step = '0;
    case (kind)
      BIN_REGULAR: begin
        step.lps = ~sum[9];
        step.val = mps ^ step.lps;
        if (step.lps) begin
          step.range  = 9'({1'b0, rlps} << sh);
          step.offset = shift_in(sum[8:0], sh, bits);
          step.used   = sh;
        end else begin
          step.range  = rmps[8] ? rmps : {rmps[7:0], 1'b0};
          step.offset = shift_in(offset, {2'b00, ~rmps[8]}, bits);
          step.used   = {2'b00, ~rmps[8]};
        end
      end
      BIN_BYPASS: begin
        step.val    = ~bypass_diff[9];
        step.offset = step.val ? bypass_diff[8:0] : shifted[8:0];
        step.used   = 3'd1;
        step.range  = range;
      end
      default: begin
        // offset >= range - 2 exactly when offset minus range is -1 or -2
        step.val = &diff[9:1];
        if (step.val) begin
          step.range  = trm_range;
          step.offset = offset;
        end else begin
          step.range  = trm_sh ? {trm_range[7:0], 1'b0} : trm_range;
          step.offset = shift_in(offset, {2'b00, trm_sh}, bits);
          step.used   = {2'b00, trm_sh};
        end
      end
    endcase
    return step;
  endfunction

  // REGISTERS
  logic [8:0] range_q;
  logic [8:0] offset_q;

  // BIN 0 TERMS FROM REGISTERS AND STATES
  logic [1:0] quarter0;
  logic [9:0] diff0;
  logic [6:0] bits0;
  logic       mps0;
  logic [7:0] rlps0;
  logic [7:0] rnorm0;
  logic [2:0] sh0;
  logic [9:0] sum0;
  logic [8:0] rmps0;
  logic       lps0;

  assign quarter0 = range_q[7:6];
  assign diff0    = {1'b0, offset_q} - {1'b0, range_q};
  assign bits0    = win_data[95:89];
  assign mps0     = state_bin0[6];
  assign rlps0    = RANGE_LPS[state_bin0[5:0]][8*quarter0 +: 8];
  assign rnorm0   = RANGE_NORM[state_bin0[5:0]][8*quarter0 +: 8];
  assign sh0      = RANGE_SHIFT[state_bin0[5:0]][3*quarter0 +: 3];
  assign sum0     = diff0 + {2'b00, rlps0};
  assign rmps0    = range_q - {1'b0, rlps0};
  assign lps0     = ~sum0[9];

  // BIN 1 CANDIDATES
  // Bin 1 on the MPS path of bin 0 uses the descriptor for value valMPS, on the LPS
  // path the other one. A candidate on bin 0's context takes the state bin 0 leaves.
  logic [6:0]  after_mps0;
  logic [6:0]  after_lps0;
  logic        same_zero;
  logic        same_one;
  logic [31:0] row_zero;
  logic [31:0] row_one;

  assign after_mps0 = next_mps(state_bin0);
  assign after_lps0 = next_lps(state_bin0);
  assign same_zero  = (cmd.bin0.kind == BIN_REGULAR) && (cmd.bin1_zero.ctx == cmd.bin0.ctx);
  assign same_one   = (cmd.bin0.kind == BIN_REGULAR) && (cmd.bin1_one.ctx == cmd.bin0.ctx);
  assign row_zero   = RANGE_LPS[state_zero[5:0]];
  assign row_one    = RANGE_LPS[state_one[5:0]];

  bin_desc_t   mps_desc1;
  logic        mps_same;
  logic [6:0]  mps_state1;
  logic [31:0] mps_row1;
  bin_desc_t   lps_desc1;
  logic        lps_same;
  logic [6:0]  lps_state1;
  logic [31:0] lps_row1;

  assign mps_desc1  = mps0 ? cmd.bin1_one : cmd.bin1_zero;
  assign mps_same   = mps0 ? same_one : same_zero;
  assign mps_state1 = mps_same ? after_mps0 : (mps0 ? state_one : state_zero);
  assign mps_row1   = mps_same ? RANGE_LPS_AFTER_MPS[state_bin0[5:0]] : (mps0 ? row_one : row_zero);
  assign lps_desc1  = mps0 ? cmd.bin1_zero : cmd.bin1_one;
  assign lps_same   = mps0 ? same_zero : same_one;
  assign lps_state1 = lps_same ? after_lps0 : (mps0 ? state_zero : state_one);
  assign lps_row1   = lps_same ? RANGE_LPS_AFTER_LPS[state_bin0[5:0]] : (mps0 ? row_zero : row_one);

  // PATH A: BIN 0 REGULAR, LPS
  // The range comes from the table, so bin 1 starts before bin 0's compare ends
  logic [8:0]  lps_range1;
  logic [8:0]  lps_offset1;
  logic [9:0]  lps_diff1;
  logic [13:0] lps_window;
  step_t       lps_step1;

  assign lps_range1  = {1'b1, rnorm0};
  assign lps_offset1 = shift_in(sum0[8:0], sh0, bits0);
  assign lps_diff1   = {1'b1, shift_in(diff0[8:0], sh0, bits0)};
  assign lps_window  = 14'(win_data[95:82] << sh0);
  assign lps_step1   = bin_step(lps_desc1.kind, lps_range1, lps_offset1, lps_diff1, lps_row1, lps_state1[6],
                                lps_window[13:7]);

  // PATH B: BIN 0 REGULAR, MPS
  // Bin 1's sums are formed for both renormalization shifts and all four quarters
  // as three-input adds, then picked by bin 0's rMPS.
  logic        mps_sh0;
  logic [8:0]  mps_offset1;
  logic [6:0]  mps_bits1;
  logic [1:0]  mps_quarter1;
  logic [9:0]  spec_sum  [2][4];
  logic [9:0]  spec_rmps [2][4];
  logic [9:0]  spec_bypass [2];
  logic [9:0]  base_sum  [2];
  logic [9:0]  base_rmps [2];
  logic [9:0]  base_bypass [2];
  logic [9:0]  rlps0_shifted [2];

  assign mps_sh0      = ~rmps0[8];
  assign mps_offset1  = mps_sh0 ? {offset_q[7:0], bits0[6]} : offset_q;
  assign mps_bits1    = mps_sh0 ? win_data[94:88] : win_data[95:89];
  assign mps_quarter1 = mps_sh0 ? rmps0[6:5] : rmps0[7:6];

  always_comb begin
    base_sum[0]      = diff0;
    base_sum[1]      = {diff0[8:0], bits0[6]};
    base_rmps[0]     = {1'b0, range_q};
    base_rmps[1]     = {range_q, 1'b0};
    base_bypass[0]   = {offset_q, bits0[6]} - {1'b0, range_q};
    base_bypass[1]   = {offset_q[7:0], bits0[6], bits0[5]} - {range_q, 1'b0};
    rlps0_shifted[0] = {2'b00, rlps0};
    rlps0_shifted[1] = {1'b0, rlps0, 1'b0};
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 4; q++) begin
        spec_sum[s][q]  = base_sum[s] + rlps0_shifted[s] + {2'b00, mps_row1[8*q +: 8]};
        spec_rmps[s][q] = base_rmps[s] - rlps0_shifted[s] - {2'b00, mps_row1[8*q +: 8]};
      end
      spec_bypass[s] = base_bypass[s] + rlps0_shifted[s];
    end
  end

  logic [7:0] mps_rlps1;
  logic [2:0] mps_sh_lps1;
  logic [9:0] mps_sum1;
  logic [9:0] mps_rmps1;
  logic [9:0] mps_bypass1;
  logic [9:0] mps_diff1;
  logic [8:0] mps_range1;
  logic [8:0] mps_trm_range1;
  step_t      mps_step1;

  assign mps_rlps1      = mps_row1[8*mps_quarter1 +: 8];
  assign mps_sh_lps1    = lps_shift(mps_rlps1);
  assign mps_sum1       = spec_sum[mps_sh0][mps_quarter1];
  assign mps_rmps1      = spec_rmps[mps_sh0][mps_quarter1];
  assign mps_bypass1    = spec_bypass[mps_sh0];
  assign mps_diff1      = mps_sh0 ? {sum0[8:0], bits0[6]} : sum0;
  assign mps_range1     = mps_sh0 ? {rmps0[7:0], 1'b0} : rmps0;
  assign mps_trm_range1 = mps_range1 - 9'd2;

  always_comb begin
    mps_step1 = '0;
    case (mps_desc1.kind)
      BIN_REGULAR: begin
        mps_step1.lps = ~mps_sum1[9];
        mps_step1.val = mps_state1[6] ^ mps_step1.lps;
        if (mps_step1.lps) begin
          mps_step1.range  = 9'({1'b0, mps_rlps1} << mps_sh_lps1);
          mps_step1.offset = shift_in(mps_sum1[8:0], mps_sh_lps1, mps_bits1);
          mps_step1.used   = mps_sh_lps1;
        end else begin
          mps_step1.range  = mps_rmps1[8] ? mps_rmps1[8:0] : {mps_rmps1[7:0], 1'b0};
          mps_step1.offset = shift_in(mps_offset1, {2'b00, ~mps_rmps1[8]}, mps_bits1);
          mps_step1.used   = {2'b00, ~mps_rmps1[8]};
        end
      end
      BIN_BYPASS: begin
        mps_step1.val    = ~mps_bypass1[9];
        mps_step1.offset = mps_step1.val ? mps_bypass1[8:0] : {mps_offset1[7:0], mps_bits1[6]};
        mps_step1.range  = mps_range1;
        mps_step1.used   = 3'd1;
      end
      default: begin
        mps_step1.val = &mps_diff1[9:1];
        if (mps_step1.val) begin
          mps_step1.range  = mps_trm_range1;
          mps_step1.offset = mps_offset1;
        end else begin
          mps_step1.range  = mps_trm_range1[8] ? mps_trm_range1 : {mps_trm_range1[7:0], 1'b0};
          mps_step1.offset = shift_in(mps_offset1, {2'b00, ~mps_trm_range1[8]}, mps_bits1);
          mps_step1.used   = {2'b00, ~mps_trm_range1[8]};
        end
      end
    endcase
  end

  // PATH C: BIN 0 BYPASS OR TERMINATE
  // Everything up to bin 1's table row comes from registers
  logic [9:0] byp_shifted0;
  logic [9:0] byp_diff0;
  logic       byp_val0;
  logic [8:0] trm_range0;
  logic [9:0] trm_diff0;
  logic       trm_val0;
  logic       trm_sh0;

  assign byp_shifted0 = {offset_q, win_data[95]};
  assign byp_diff0    = byp_shifted0 - {1'b0, range_q};
  assign byp_val0     = ~byp_diff0[9];
  assign trm_range0   = range_q - 9'd2;
  assign trm_diff0    = {1'b0, offset_q} - {1'b0, trm_range0};
  assign trm_val0     = ~trm_diff0[9];
  assign trm_sh0      = ~trm_range0[8];

  logic       other_val0;
  logic       other_ends0;
  logic [8:0] other_range1;
  logic [8:0] other_offset1;
  logic [9:0] other_diff1;
  logic [2:0] other_used0;

  always_comb begin
    other_ends0 = 1'b0;
    if (cmd.bin0.kind == BIN_BYPASS) begin
      other_val0    = byp_val0;
      other_range1  = range_q;
      other_offset1 = byp_val0 ? byp_diff0[8:0] : byp_shifted0[8:0];
      other_diff1   = byp_val0 ? {diff0[8:0], win_data[95]} : byp_diff0;
      other_used0   = 3'd1;
    end else begin
      // A terminate bin of 1 ends the arithmetic segment without renormalization
      other_val0  = trm_val0;
      other_ends0 = trm_val0;
      if (trm_val0) begin
        other_range1  = trm_range0;
        other_offset1 = offset_q;
        other_diff1   = trm_diff0;
        other_used0   = 3'd0;
      end else begin
        other_range1  = trm_sh0 ? {trm_range0[7:0], 1'b0} : trm_range0;
        other_offset1 = shift_in(offset_q, {2'b00, trm_sh0}, bits0);
        other_diff1   = trm_sh0 ? {trm_diff0[8:0], bits0[6]} : trm_diff0;
        other_used0   = {2'b00, trm_sh0};
      end
    end
  end

  bin_desc_t   other_desc1;
  logic [6:0]  other_state1;
  logic [31:0] other_row1;
  logic [13:0] other_window;
  step_t       other_step1;

  assign other_desc1  = other_val0 ? cmd.bin1_one : cmd.bin1_zero;
  assign other_state1 = other_val0 ? state_one : state_zero;
  assign other_row1   = other_val0 ? row_one : row_zero;
  assign other_window = 14'(win_data[95:82] << other_used0);
  assign other_step1  = bin_step(other_desc1.kind, other_range1, other_offset1, other_diff1, other_row1,
                                 other_state1[6], other_window[13:7]);

  // PATH SELECTION
  logic       val0;
  logic       ends0;
  logic [8:0] range1;
  logic [8:0] offset1;
  logic [2:0] used0;
  bin_desc_t  desc1;
  logic [6:0] state1;
  step_t      step1;

  always_comb begin
    if (cmd.bin0.kind != BIN_REGULAR) begin
      val0    = other_val0;
      ends0   = other_ends0;
      range1  = other_range1;
      offset1 = other_offset1;
      used0   = other_used0;
      desc1   = other_desc1;
      state1  = other_state1;
      step1   = other_step1;
    end else if (lps0) begin
      val0    = ~mps0;
      ends0   = 1'b0;
      range1  = lps_range1;
      offset1 = lps_offset1;
      used0   = sh0;
      desc1   = lps_desc1;
      state1  = lps_state1;
      step1   = lps_step1;
    end else begin
      val0    = mps0;
      ends0   = 1'b0;
      range1  = mps_range1;
      offset1 = mps_offset1;
      used0   = {2'b00, mps_sh0};
      desc1   = mps_desc1;
      state1  = mps_state1;
      step1   = mps_step1;
    end
  end

  // COMMAND RESULT
  logic       two_bins;
  logic [4:0] pair_bits;
  logic [4:0] raw_count;
  logic [4:0] total_bits;
  logic [4:0] need_bits;
  logic       window_full;
  logic       window_short;
  logic       ctx_ok;

  assign two_bins  = desc1.valid && !ends0;
  assign pair_bits = two_bins ? ({2'b00, used0} + {2'b00, step1.used}) : {2'b00, used0};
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

  // Normal operation waits for the worst case of the command. Once the last word of
  // the slice is in the window, the exact bit count decides one cycle later from a
  // register, to keep res_valid off the decode path. The command and the window hold
  // meanwhile because nothing is consumed.
  logic tail_wait;
  logic tail_known_q;
  logic tail_short_q;
  logic tail_fit0_q;

  assign window_full  = (win_count >= {2'b00, need_bits});
  assign window_short = ({2'b00, total_bits} > win_count);
  assign ctx_ok       = (cmd.op != CMD_PAIR) || ctx_ready;
  assign tail_wait    = cmd_valid && ctx_ok && !window_full && win_last;
  assign res_valid    = cmd_valid && ctx_ok && (window_full || (tail_wait && tail_known_q && !tail_short_q));
  assign underrun     = tail_wait && tail_known_q && tail_short_q;

  // A pair whose bin 1 runs short still decoded bin 0, which the slice counts
  assign underrun_bin0 = underrun && tail_fit0_q && (cmd.op == CMD_PAIR);

  assign consume      = res_valid ? total_bits : 5'd0;
  assign res_count    = two_bins ? 2'd2 : 2'd1;
  assign res_bin0     = val0;
  assign res_bin1     = step1.val;
  assign res_raw      = 16'({16'h0000, win_data[95:80]} >> (5'd16 - raw_count));

  assign update0       = res_valid && (cmd.op == CMD_PAIR) && (cmd.bin0.kind == BIN_REGULAR);
  assign update0_state = lps0 ? after_lps0 : after_mps0;
  assign update1       = res_valid && (cmd.op == CMD_PAIR) && two_bins && (desc1.kind == BIN_REGULAR);
  assign update1_state = step1.lps ? next_lps(state1) : next_mps(state1);

  // Stalls on a short window need no clock, so the region can close then
  assign active = cmd_valid && (window_full || win_last);

  // TAIL CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_known_q <= 1'b0;
      tail_short_q <= 1'b0;
      tail_fit0_q <= 1'b0;
    end else begin
      tail_known_q <= tail_wait && !res_valid;
      tail_short_q <= window_short;
      tail_fit0_q <= ({4'b0000, used0} <= win_count);
    end
  end

  // RANGE AND OFFSET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q  <= 9'd510;
      offset_q <= 9'd0;
    end else if (res_valid) begin
      case (cmd.op)
        CMD_PAIR: begin
          range_q  <= two_bins ? step1.range : range1;
          offset_q <= two_bins ? step1.offset : offset1;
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
