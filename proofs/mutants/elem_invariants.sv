// Invariants of the element decoder's lookahead registers and rules on its inputs, bound into the original.
module elem_invariants
  import cabac_pkg::*;
  import seq_pkg::*;
(
  input logic [4:0] e_kind,
  input logic [2:0] e_ph,
  input logic [5:0] e_i,
  input logic [5:0] e_li,
  input logic [4:0] zero_kind,       // lookahead after a bin of 0
  input logic [2:0] zero_ph,
  input logic [5:0] zero_bin,
  input logic [5:0] zero_i,
  input logic [5:0] zero_li,
  input logic [4:0] one_kind,        // lookahead after a bin of 1
  input logic [2:0] one_ph,
  input logic [5:0] one_i,
  input logic [5:0] one_li,
  input logic       pend_q,
  input logic [1:0] cmd_op,
  input logic       res_valid,
  input logic       cmd_valid,
  input logic [1:0] raw_op,
  input logic       clk,
  input logic       rst_n
);

  // The invariant proofs start in reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end


  function automatic logic map_index_ok(input logic [4:0] kind, input logic [2:0] ph, input logic [5:0] i,
                                        input logic [5:0] li);
    return (kind != EL_RES) || ((ph != PH_SIG) && (ph != PH_LAST)) || (li == i);
  endfunction

  // MB_TYPE LOOKAHEAD
  // After a bin of 0 a P-slice mb_type is at its second bin, and after a bin of 1 it has become the intra
  // suffix. Neither lookahead holds a P-slice mb_type otherwise.
  (* keep *) logic lookahead_kind;

  assign lookahead_kind = (one_kind != EL_MB_P) && ((zero_kind != EL_MB_P) || (zero_bin == 6'd1));

  // SIGNIFICANCE MAP
  // Within a map the level index follows the map index, and while a pair command is pending the lookahead after
  // a 0 stands one index further than the element.
  (* keep *) logic map_index;

  assign map_index = map_index_ok(e_kind, e_ph, e_i, e_li) && map_index_ok(zero_kind, zero_ph, zero_i, zero_li)
      && map_index_ok(one_kind, one_ph, one_i, one_li)
      && (!pend_q || (cmd_op != CMD_PAIR) || (zero_kind != EL_RES) || (zero_ph != PH_SIG) || (zero_li == e_li + 6'd1));

  // CHECKS
  // The invariant proofs assert them on the original from reset. The equivalence induction assumes them, as
  // well as the rules on the inputs that the engine and the sequencer were proved to keep.
  always_comb begin
`ifdef ASSUME_INVARIANTS
  `ifdef LOOKAHEAD_KIND
    assume (lookahead_kind);
  `endif
  `ifdef MAP_INDEX
    assume (map_index);
  `endif
`else
    assume (started || !rst_n);
  `ifdef LOOKAHEAD_KIND
    lookahead_kind_holds: assert (lookahead_kind);
  `endif
  `ifdef MAP_INDEX
    map_index_holds: assert (map_index);
  `endif
`endif
  `ifdef ENGINE_RULES
    assume (!res_valid || cmd_valid);
    assume (raw_op != CMD_PAIR);
  `endif
  end

endmodule

bind seq_elem elem_invariants u_invariants (
  .e_kind (e_q.kind), .e_ph (e_q.ph), .e_i (e_q.i), .e_li (e_q.li),
  .zero_kind (look_q[0].kind), .zero_ph (look_q[0].ph), .zero_bin (look_q[0].bin), .zero_i (look_q[0].i),
  .zero_li (look_q[0].li),
  .one_kind (look_q[1].kind), .one_ph (look_q[1].ph), .one_i (look_q[1].i), .one_li (look_q[1].li),
  .pend_q, .cmd_op (cmd_q.op), .res_valid, .cmd_valid, .raw_op, .clk, .rst_n
);
