// Proof-only model of the clock gate wrapper, which the gate_enable pass replaces by a load enable.
(* blackbox *)
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
endmodule
