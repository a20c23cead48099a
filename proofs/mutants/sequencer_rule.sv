// The sequencer loads raw and init commands only, never a pair command.
module sequencer_rule
  import cabac_pkg::*;
(
  input logic [1:0] raw_op
);

  always_comb begin
    raw_not_pair: assert (raw_op != CMD_PAIR);
  end

endmodule

bind bin_seq sequencer_rule u_sequencer_rule (.raw_op);
