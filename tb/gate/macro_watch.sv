module macro_watch (
  input logic clk,
  input logic men,
  input logic bist_en,
  input logic bist_men
);

  logic       previous_valid = 1'b0;
  logic       previous_bist_en;
  logic       previous_busy;
  logic       quiet_next = 1'b0;
  int unsigned bist_cycles = 0;

  initial gate_pkg::macro_count++;

  // KNOWN PINS
  always @(gate_pkg::sample) begin
    if ($isunknown({men, bist_en, bist_men})) begin
      gate_pkg::unknown_errors++;
      if (gate_pkg::unknown_errors <= 20)
        $display("UNKNOWN %m: A_MEN %b A_BIST_EN %b A_BIST_MEN %b at %0t", men, bist_en, bist_men, $time);
    end
  end

  // ENABLE RULE
  // No access in the cycle before, the cycle of and the cycle after a change of A_BIST_EN.
  always @(posedge clk) begin
    logic busy;
    busy = men !== 1'b0 || bist_men !== 1'b0;
    if (quiet_next && busy) begin
      gate_pkg::rule_errors++;
      $display("RULE %m: access in the cycle after an A_BIST_EN change at %0t", $time);
    end
    quiet_next = 1'b0;
    if (previous_valid && !$isunknown({previous_bist_en, bist_en}) && bist_en != previous_bist_en) begin
      if (busy || previous_busy) begin
        gate_pkg::rule_errors++;
        $display("RULE %m: access around an A_BIST_EN change at %0t", $time);
      end
      quiet_next = 1'b1;
    end
    if (bist_en === 1'b1) begin
      bist_cycles++;
      if (bist_cycles > gate_pkg::bist_cycles_max) gate_pkg::bist_cycles_max = bist_cycles;
    end
    previous_valid = 1'b1;
    previous_bist_en = bist_en;
    previous_busy = busy;
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_watch u_watch (.clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_watch u_watch (.clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_watch u_watch (.clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
