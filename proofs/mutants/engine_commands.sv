// The rule on the engine's commands, assumed in the equivalence induction of the original engine.
module engine_commands
  import cabac_pkg::*;
(
  input pair_cmd_t cmd
);

  always_comb begin
`ifdef COMMAND_RULE
    assume ((cmd.bin0.kind == BIN_REGULAR) || (cmd.bin0.kind == BIN_BYPASS) || !cmd.bin1_one.valid);
`endif
  end

endmodule

bind arith_engine engine_commands u_commands (.cmd);
