`timescale 1ns/10ps
module bist_run_tb;

  localparam realtime CLK_HALF = 3.759;
  localparam realtime RING_HALF = 20.0;
  localparam realtime TCK_HALF = 25.0;
  localparam int MACROS = 13;
  localparam int CYCLE_LIMIT = 20000;
  localparam int POLL_GAP = 50;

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

  `include "tap_tasks.svh"

  // RUN LENGTH
  // The start and completion toggles differ exactly while a run is outstanding.
  wire bist_request = dut.\u_tap_ctrl.bist_request ;
  wire bist_ack = dut.\u_mbist.bist_ack ;
  int unsigned run_cycles = 0;
  int unsigned clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (bist_request !== bist_ack) run_cycles++;
  end

  string macro_names[MACROS] = '{"bsbuf_ram", "nbr_ram_top_lo", "nbr_ram_top_hi", "nbr_ram_bot_lo", "nbr_ram_bot_hi",
                                 "ctx_ram0", "ctx_ram1", "init_ram0", "init_ram1", "init_ram2", "init_ram3",
                                 "fifo_ram_lo", "fifo_ram_hi"};

  initial begin
    logic [255:0] captured;
    logic [130:0] status;
    int unsigned  started;
    int unsigned  polls;
    logic         acknowledged;
    int           failures;

    $timeformat(-9, 0, " ns", 0);
    failures = 0;
    #200 rst_n = 1'b1;
    #60 ring_rst_n = 1'b1;
    #50 trst_n = 1'b1;
    tap_reset();

    // START
    tap_instruction(4'h3);
    tap_data(17, 256'h1FFFD, captured);
    tap_data(17, 256'h1FFFF, captured);
    started = clk_cycles;
    $display("BIST start at %0t, captured MBIST_CTRL %05h", $time, captured[16:0]);
    if (captured[16:0] !== 17'h1FFFD) begin
      $display("BIST captured %05h before the start, expected 1fffd", captured[16:0]);
      failures++;
    end

    // POLL
    polls = 0;
    do begin
      tap_idle(POLL_GAP);
      tap_data(17, 256'h1FFFD, captured);
      polls++;
    end while (captured[1] !== 1'b0 && clk_cycles - started < CYCLE_LIMIT);
    acknowledged = bist_request === bist_ack;
    $display("BIST busy cleared after %0d polls, %0d clk cycles after the start update", polls, clk_cycles - started);
    if (captured[1] !== 1'b0) begin
      $display("BIST still busy after %0d clk cycles", CYCLE_LIMIT);
      failures++;
    end

    // RESULT
    tap_instruction(4'h4);
    tap_data(131, '0, captured);
    status = captured[130:0];
    $display("STATUS %033h", status);
    $display("RESULT done %b", status[0]);
    if (status[0] !== 1'b1) failures++;
    for (int i = 0; i < MACROS; i++) begin
      $display("MACRO %0d %s done %b fail %b address %02h", i, macro_names[i], status[1 + i], status[14 + i],
               status[27 + 8 * i +: 8]);
      if (status[1 + i] !== 1'b1 || status[14 + i] !== 1'b0 || status[27 + 8 * i +: 8] !== 8'h00) failures++;
    end

    // LEAVE
    tap_instruction(4'h3);
    tap_data(17, '0, captured);
    tap_idle(20);

    $display("CYCLES request to acknowledge %0d, acknowledged %b, longest A_BIST_EN high %0d, limit %0d", run_cycles,
             acknowledged, gate_pkg::bist_cycles_max, CYCLE_LIMIT);
    $display("MACROS %0d monitored, %0d enable rule breaches", gate_pkg::macro_count, gate_pkg::rule_errors);
    if (acknowledged !== 1'b1 || run_cycles == 0 || run_cycles >= CYCLE_LIMIT) failures++;
    if (gate_pkg::macro_count != MACROS || gate_pkg::rule_errors != 0) failures++;
    if (failures == 0) $display("GATE PASS");
    else $error("GATE FAIL: %0d problems", failures);
    $finish;
  end

endmodule
