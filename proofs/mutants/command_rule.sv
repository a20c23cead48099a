// A terminate bin 0 is never followed by a bin 1 for the value 1.
module command_rule
  import cabac_pkg::*;
(
  input logic      clk,
  input logic      rst_n,
  input pair_cmd_t cmd
);

  // The first cycle is in reset, so that the command register starts from its reset value.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    terminate_ends_pair: assert ((cmd.bin0.kind == BIN_REGULAR) || (cmd.bin0.kind == BIN_BYPASS)
        || !cmd.bin1_one.valid);
  end

endmodule

bind seq_elem command_rule u_command_rule (.clk, .rst_n, .cmd);
