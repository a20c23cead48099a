// Original and mutated arithmetic engine side by side from reset, compared at every output.
module arith_engine_miter
  import cabac_pkg::*;
#(
  parameter bit COMMAND_RULE = 1'b0      // commands restricted to what the element decoder sends
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  pair_cmd_t   cmd,
  input  logic        cmd_valid,
  input  logic [95:0] win_data,
  input  logic [6:0]  win_count,
  input  logic        win_last,
  input  logic        ctx_ready,
  input  logic [6:0]  state_bin0,
  input  logic [6:0]  state_zero,
  input  logic [6:0]  state_one
);

  typedef struct packed {
    logic        res_valid;
    logic [1:0]  res_count;
    logic        res_bin0;
    logic        res_bin1;
    logic [15:0] res_raw;
    logic        underrun;
    logic        underrun_bin0;
    logic [4:0]  consume;
    logic        update0;
    logic [6:0]  update0_state;
    logic        update1;
    logic [6:0]  update1_state;
    logic        active;
  } outputs_t;

  // RESET
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = started && rst_n;

  // COPIES
  outputs_t original;
  outputs_t mutant;

  arith_engine u_original (
    .clk, .rst_n (reset_n), .cmd, .cmd_valid, .win_data, .win_count, .win_last, .ctx_ready, .state_bin0,
    .state_zero, .state_one,
    .res_valid (original.res_valid), .res_count (original.res_count), .res_bin0 (original.res_bin0),
    .res_bin1 (original.res_bin1), .res_raw (original.res_raw), .underrun (original.underrun),
    .underrun_bin0 (original.underrun_bin0), .consume (original.consume), .update0 (original.update0),
    .update0_state (original.update0_state), .update1 (original.update1), .update1_state (original.update1_state),
    .active (original.active)
  );

  arith_engine_mutant u_mutant (
    .clk, .rst_n (reset_n), .cmd, .cmd_valid, .win_data, .win_count, .win_last, .ctx_ready, .state_bin0,
    .state_zero, .state_one,
    .res_valid (mutant.res_valid), .res_count (mutant.res_count), .res_bin0 (mutant.res_bin0),
    .res_bin1 (mutant.res_bin1), .res_raw (mutant.res_raw), .underrun (mutant.underrun),
    .underrun_bin0 (mutant.underrun_bin0), .consume (mutant.consume), .update0 (mutant.update0),
    .update0_state (mutant.update0_state), .update1 (mutant.update1), .update1_state (mutant.update1_state),
    .active (mutant.active)
  );

  // COMMAND RULE
  // A terminate bin 0 never comes with a bin 1 for the value 1, which would follow the end of the slice or the
  // I_PCM escape.
  always_comb begin
    if (COMMAND_RULE) begin
      assume ((cmd.bin0.kind == BIN_REGULAR) || (cmd.bin0.kind == BIN_BYPASS) || !cmd.bin1_one.valid);
    end
  end

  // OUTPUTS AND REGISTERS
  logic outputs_differ;
  logic registers_equal;

  assign outputs_differ = (original != mutant);
  assign registers_equal = (u_original.range_q == u_mutant.range_q) && (u_original.offset_q == u_mutant.offset_q)
      && (u_original.tail_known_q == u_mutant.tail_known_q) && (u_original.tail_short_q == u_mutant.tail_short_q)
      && (u_original.tail_fit0_q == u_mutant.tail_fit0_q);

  always_comb begin
    equal: assert (!outputs_differ && registers_equal);
  end

endmodule
