// The engine answers only the command that the element decoder holds valid.
module engine_rule (
  input logic res_valid,
  input logic cmd_valid
);

  always_comb begin
    answer_needs_command: assert (!res_valid || cmd_valid);
  end

endmodule

bind arith_engine engine_rule u_engine_rule (.res_valid, .cmd_valid);
