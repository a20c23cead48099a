// Plain model of the kit's clock gate cell, for the formal reads only.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The gate is left open, so that the registers behind it take a new value in every cycle. No rule or proof
  // reads such a register.
  assign GCLK = CLK;

endmodule
