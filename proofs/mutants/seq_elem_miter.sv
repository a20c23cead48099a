// Original and mutated element decoder side by side from reset, compared at every output.
module seq_elem_miter
  import cabac_pkg::*;
  import seq_pkg::*;
#(
  parameter bit ENGINE_RULES = 1'b0,     // inputs restricted to what the engine and the sequencer drive
  parameter bit LOOKAHEAD_KIND = 1'b0,   // invariant on the mb_type lookahead
  parameter bit MAP_INDEX = 1'b0         // invariant on the significance map indices
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slice_type,
  input  logic                 job_start,
  input  logic [4:0]           job_kind,
  input  logic [8:0]           job_ctx0,
  input  logic                 job_comp,
  input  logic [7:0]           job_ext,
  input  logic                 job_mono,
  input  logic                 job_modes8,
  input  logic [2:0]           job_cat,
  input  logic [6:0]           job_coeffs,
  input  logic                 job_field,
  input  logic [7:0]           job_block,
  input  logic                 raw_start,
  input  logic [1:0]           raw_op,
  input  logic [4:0]           raw_bits,
  input  logic                 abort,
  input  logic                 part_bin0,
  input  logic                 room,
  input  logic                 res_valid,
  input  logic [1:0]           res_count,
  input  logic                 res_bin0,
  input  logic                 res_bin1,
  input  logic [5:0]           word_hit,
  input  logic [5:0][7:0][6:0] word_state,
  input  logic                 update0,
  input  logic [6:0]           update0_state,
  input  logic                 update1,
  input  logic [6:0]           update1_state
);

  typedef struct packed {
    pair_cmd_t             cmd;
    logic                  cmd_valid;
    logic [5:0][5:0]       word_tag;
    logic [6:0]            state_bin0;
    logic [6:0]            state_zero;
    logic [6:0]            state_one;
    logic                  state_ready;
    logic                  done;
    logic [23:0]           result;
    logic                  error;
    logic [63:0]           modes_word;
    logic                  rec_push;
    logic [63:0]           rec_word;
  } outputs_t;

  // RESET
  // Both copies start in reset, so that every register begins at its reset value.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = started && rst_n;

  // COPIES
  outputs_t original;
  outputs_t mutant;

  seq_elem u_original (
    .clk, .rst_n (reset_n), .slice_type, .job_start, .job_kind, .job_ctx0, .job_comp, .job_ext, .job_mono,
    .job_modes8, .job_cat, .job_coeffs, .job_field, .job_block, .raw_start, .raw_op, .raw_bits, .abort, .part_bin0,
    .room, .res_valid, .res_count, .res_bin0, .res_bin1, .word_hit, .word_state, .update0, .update0_state,
    .update1, .update1_state,
    .cmd (original.cmd), .cmd_valid (original.cmd_valid), .word_tag (original.word_tag),
    .state_bin0 (original.state_bin0), .state_zero (original.state_zero), .state_one (original.state_one),
    .state_ready (original.state_ready), .done (original.done), .result (original.result), .error (original.error),
    .modes_word (original.modes_word), .rec_push (original.rec_push), .rec_word (original.rec_word)
  );

  seq_elem_mutant u_mutant (
    .clk, .rst_n (reset_n), .slice_type, .job_start, .job_kind, .job_ctx0, .job_comp, .job_ext, .job_mono,
    .job_modes8, .job_cat, .job_coeffs, .job_field, .job_block, .raw_start, .raw_op, .raw_bits, .abort, .part_bin0,
    .room, .res_valid, .res_count, .res_bin0, .res_bin1, .word_hit, .word_state, .update0, .update0_state,
    .update1, .update1_state,
    .cmd (mutant.cmd), .cmd_valid (mutant.cmd_valid), .word_tag (mutant.word_tag),
    .state_bin0 (mutant.state_bin0), .state_zero (mutant.state_zero), .state_one (mutant.state_one),
    .state_ready (mutant.state_ready), .done (mutant.done), .result (mutant.result), .error (mutant.error),
    .modes_word (mutant.modes_word), .rec_push (mutant.rec_push), .rec_word (mutant.rec_word)
  );

  // INPUT RULES
  // The engine answers only a valid command, and the sequencer loads raw and init commands only.
  always_comb begin
    if (ENGINE_RULES) begin
      assume (!res_valid || original.cmd_valid);
      assume (raw_op != CMD_PAIR);
    end
  end

  // OUTPUTS AND REGISTERS
  // Every register pair is compared as well, since the outputs alone are not inductive: the copies could sit in
  // different unreachable states. One assertion holds all terms, so that the model checker sees a single
  // property that is inductive as a whole.
  logic outputs_differ;
  logic registers_equal;

  assign outputs_differ = (original != mutant);
  assign registers_equal = (u_original.e_q == u_mutant.e_q) && (u_original.look_q == u_mutant.look_q)
      && (u_original.p_q == u_mutant.p_q) && (u_original.cmd_q == u_mutant.cmd_q)
      && (u_original.pend_q == u_mutant.pend_q) && (u_original.sig_map_q == u_mutant.sig_map_q)
      && (u_original.modes_q == u_mutant.modes_q) && (u_original.block_q == u_mutant.block_q)
      && (u_original.below_q == u_mutant.below_q) && (u_original.below_top == u_mutant.below_top)
      && (u_original.map_sig_q == u_mutant.map_sig_q) && (u_original.map_last_q == u_mutant.map_last_q)
      && (u_original.map_end_q == u_mutant.map_end_q) && (u_original.state_q == u_mutant.state_q)
      && (u_original.ready_q == u_mutant.ready_q) && (u_original.rec_push_q == u_mutant.rec_push_q)
      && (u_original.ev_rec_q == u_mutant.ev_rec_q);

  // INVARIANTS OF THE ORIGINAL
  // After a bin of 0 an mb_type in a P slice is at its second bin, and after a bin of 1 it has become the intra
  // suffix. Neither lookahead state can be a P mb_type otherwise.
  logic lookahead_kind;

  assign lookahead_kind = (u_original.look_q[1].kind != EL_MB_P)
      && ((u_original.look_q[0].kind != EL_MB_P) || (u_original.look_q[0].bin == 6'd1));

  // Within a significance map the level index follows the map index, and while a pair command is pending the
  // lookahead after a 0 stands one index further than the element.
  function automatic logic map_index_ok(input logic [4:0] kind, input logic [2:0] ph, input logic [5:0] i,
                                        input logic [5:0] li);
    return (kind != EL_RES) || ((ph != PH_SIG) && (ph != PH_LAST)) || (li == i);
  endfunction

  logic map_index;

  assign map_index = map_index_ok(u_original.e_q.kind, u_original.e_q.ph, u_original.e_q.i, u_original.e_q.li)
      && map_index_ok(u_original.look_q[0].kind, u_original.look_q[0].ph, u_original.look_q[0].i,
                      u_original.look_q[0].li)
      && map_index_ok(u_original.look_q[1].kind, u_original.look_q[1].ph, u_original.look_q[1].i,
                      u_original.look_q[1].li)
      && (!u_original.pend_q || (u_original.cmd_q.op != CMD_PAIR) || (u_original.look_q[0].kind != EL_RES)
          || (u_original.look_q[0].ph != PH_SIG) || (u_original.look_q[0].li == u_original.e_q.li + 6'd1));

  always_comb begin
    equal: assert (!outputs_differ && registers_equal && (!LOOKAHEAD_KIND || lookahead_kind)
                   && (!MAP_INDEX || map_index));
  end

endmodule
