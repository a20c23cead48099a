`timescale 1ns/10ps
module reset_x_tb;

  localparam realtime CLK_HALF = 3.759;
  localparam realtime RING_HALF = 20.0;
  localparam realtime TCK_HALF = 25.0;
  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 400;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        bs_valid = 1'b0;
  logic        bs_last = 1'bx;
  logic [63:0] bs_data = 'x;
  logic        se_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'bx;
  logic [31:0] ring_in_data = 'x;
  wire         bs_ready;
  wire         se_valid;
  wire         se_last;
  wire  [63:0] se_data;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire  [31:0] ring_out_data;
  wire         ring_irq;
  wire         tdo;
  wire  [15:0] scan_out;

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;
  always #TCK_HALF tck = ~tck;

  cabac_dec dut (.*);

  `include "tap_tasks.svh"

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 8;
  string     names[OUTPUTS] = '{"bs_ready", "se_valid", "se_last", "ring_out_valid", "ring_out_sop", "ring_irq", "tdo", "scan_out"};
  realtime   known_from[OUTPUTS];
  logic      was_known[OUTPUTS];
  int        unknown_count[OUTPUTS];
  logic      checking = 1'b0;

  function automatic logic is_known(int i);
    case (i)
      0: return !$isunknown(bs_ready);
      1: return !$isunknown(se_valid);
      2: return !$isunknown(se_last);
      3: return !$isunknown(ring_out_valid);
      4: return !$isunknown(ring_out_sop);
      5: return !$isunknown(ring_irq);
      6: return !$isunknown(tdo);
      default: return !$isunknown(scan_out);
    endcase
  endfunction

  initial foreach (was_known[i]) begin
    was_known[i] = 1'b0;
    unknown_count[i] = 0;
    known_from[i] = -1;
  end

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (is_known(i) && !was_known[i]) known_from[i] = $realtime;
      if (!is_known(i)) known_from[i] = -1;
      was_known[i] = is_known(i);
      if (checking && !is_known(i)) unknown_count[i]++;
    end
    if (checking) -> gate_pkg::sample;
  end

  // RESETS
  initial begin
    int failures;
    $timeformat(-9, 0, " ns", 0);
    #200 rst_n = 1'b1;
    #60 ring_rst_n = 1'b1;
    #50 trst_n = 1'b1;
    tap_reset();
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("RESET released rst_n at 200 ns, ring_rst_n at 260 ns, trst_n at 310 ns, checking from %0t", $time);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s unknown %0d of %0d samples, known from %0.1f ns", names[i], unknown_count[i], CHECK_CYCLES,
               known_from[i]);
      if (unknown_count[i] != 0) failures++;
    end
    $display("MACROS %0d monitored, %0d unknown enable samples", gate_pkg::macro_count, gate_pkg::unknown_errors);
    if (gate_pkg::macro_count != 13) failures++;
    if (gate_pkg::unknown_errors != 0) failures++;
    if (failures == 0) $display("GATE PASS");
    else $error("GATE FAIL: %0d problems", failures);
    $finish;
  end

endmodule
