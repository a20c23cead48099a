// Reset synchronizer with asynchronous assertion and a scan bypass.
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In scan mode the raw reset passes, so a pattern shifted through these
  // flops can never reset the domain in the middle of a load. The mux is a
  // kit cell because a gate-built one can pulse low when scan_mode switches
  // with both inputs high, which would reset the domain (or the TAP itself).
  sg13g2_mux2_1 u_bypass (
    .A0 (held),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
