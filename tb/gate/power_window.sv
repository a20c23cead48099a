module power_window (
  input logic clk,
  input logic bs_valid,
  input logic bs_ready,
  input logic se_valid,
  input logic se_ready,
  input logic se_last,
  input logic quiet_output
);

  bit input_seen = 1'b0;

  always @(posedge clk) begin
    if (bs_valid === 1'b1 && bs_ready === 1'b1 && !input_seen) begin
      input_seen = 1'b1;
      $display("WINDOW input_first %0.3f", $realtime);
    end
    if (se_valid === 1'b1 && se_ready === 1'b1 && se_last === 1'b1)
      $display("WINDOW slice_end %0.3f", $realtime);
  end

  always @(posedge quiet_output)
    $display("WINDOW quiet_start %0.3f", $realtime);

  always @(negedge quiet_output)
    $display("WINDOW quiet_end %0.3f", $realtime);

endmodule

bind cabac_dec_tb power_window u_power_window (
  .clk          (clk),
  .bs_valid     (bs_valid),
  .bs_ready     (bs_ready),
  .se_valid     (se_valid),
  .se_ready     (se_ready),
  .se_last      (se_last),
  .quiet_output (quiet_output)
);
