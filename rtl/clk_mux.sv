// Static clock select between two clocks.
module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no dedicated clock mux. The two-drive mux is used because the
  // select only changes while neither clock matters, so glitch-free switching
  // is not needed.
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
