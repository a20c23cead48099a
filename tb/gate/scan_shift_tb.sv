`timescale 1ns/10ps
module scan_shift_tb;

  localparam realtime CLK_HALF = 3.759;
  localparam realtime RING_HALF = 20.0;
  localparam realtime TCK_HALF = 25.0;
  localparam int CHAINS = 16;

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
  logic        bs_last = 1'b0;
  logic [63:0] bs_data = '0;
  logic        se_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = '0;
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

  wire scan_mode = dut.\u_tap_ctrl.scan_mode ;

  `include "tap_tasks.svh"

  // PATTERNS
  // Each chain gets all zeros, all ones and 0011 for one chain length each, then zeros to flush.
  int unsigned lengths[CHAINS];

  function automatic logic stimulus(int chain, int cycle);
    int unsigned length;
    length = lengths[chain];
    if (cycle < 0) return 1'bx;
    if (cycle < length) return 1'b0;
    if (cycle < 2 * length) return 1'b1;
    if (cycle < 3 * length) return (cycle - 2 * length) % 4 >= 2;
    return 1'b0;
  endfunction

  function automatic string pattern_name(int chain, int cycle);
    if (cycle < lengths[chain]) return "zeros";
    if (cycle < 2 * lengths[chain]) return "ones";
    if (cycle < 3 * lengths[chain]) return "0011";
    return "flush";
  endfunction

  initial begin
    string       path;
    logic [255:0] captured;
    int unsigned longest;
    int unsigned errors[CHAINS];
    int unsigned unknown[CHAINS];
    int          first_one[CHAINS];
    int unsigned mode_drops;
    int          failures;

    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths file");
    $readmemh(path, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0) $fatal(1, "chain %0d has no length", chain);
      if (lengths[chain] > longest) longest = lengths[chain];
      errors[chain] = 0;
      unknown[chain] = 0;
      first_one[chain] = -1;
    end

    // RESET AND SCAN ENTRY
    #200 rst_n = 1'b1;
    #60 ring_rst_n = 1'b1;
    #50 trst_n = 1'b1;
    tap_reset();
    tap_instruction(4'h2);
    tap_data(1, 256'h1, captured);
    #1;
    if (scan_mode !== 1'b1) $fatal(1, "scan_mode is %b after SCAN_MODE update", scan_mode);
    $display("SCAN entered at %0t, captured SCAN_MODE %b", $time, captured[0]);

    // SHIFT
    // Inputs change on the falling edge, and the outputs are read on the next falling edge after one shift.
    mode_drops = 0;
    @(negedge tck);
    scan_en = 1'b1;
    tms = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, 0);
    for (int cycle = 0; cycle < 4 * longest; cycle++) begin
      @(negedge tck);
      if (scan_mode !== 1'b1) mode_drops++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - int'(lengths[chain]) + 1;
        if (source >= 0 && scan_out[chain] === 1'b1 && first_one[chain] < 0) first_one[chain] = cycle + 1;
        if (source >= 0 && source < 4 * int'(lengths[chain])) begin
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          if (scan_out[chain] !== stimulus(chain, source)) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("MISMATCH chain %0d cycle %0d: %b for bit %0d of %s, expected %b", chain, cycle, scan_out[chain],
                       source, pattern_name(chain, source), stimulus(chain, source));
          end
        end
        scan_in[chain] = stimulus(chain, cycle + 1);
      end
    end
    scan_en = 1'b0;

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = first_one[chain] - int'(lengths[chain]);
      $display("CHAIN %0d length %0d measured %0d mismatches %0d unknown %0d", chain, lengths[chain], measured,
               errors[chain], unknown[chain]);
      if (errors[chain] != 0 || measured != int'(lengths[chain])) failures++;
    end
    $display("SCAN_MODE dropped in %0d of %0d shift cycles", mode_drops, 4 * longest);
    if (mode_drops != 0) failures++;
    if (failures == 0) $display("GATE PASS");
    else $error("GATE FAIL: %0d problems", failures);
    $finish;
  end

endmodule
