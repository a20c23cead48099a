// Resets and aborts in the middle of a March C- run, with the SRAM enable rule checked on all 13 macros.
`timescale 1ns/1ps
module tb_mbist;

`include "ports.svh"

  logic [12:0] en_all;
  logic [12:0] men_all;
  logic [12:0] en_q;
  logic [12:0] men_q;
  logic [12:0] changed_q;
  logic        checking;
  int          changes;
  int          breaches;
  int          scenario;
  logic        core_rst_n;
  logic        srst_meta;
  logic        srst_q;

  mbist u_dut (.*);

  // CLOCK AND RESETS
  initial clk = 1'b0;
  always #3.759 clk = !clk;

  // srst follows the core reset through two flops, as in cabac_dec.
  always_ff @(posedge clk) begin
    srst_meta <= !core_rst_n;
    srst_q <= srst_meta;
  end

  assign srst = srst_q;
  assign rst_n = core_rst_n;

  // MACRO READ DATA
  assign bsbuf_ram_rdata = '0;
  assign nbr_ram_top_lo_rdata = '0;
  assign nbr_ram_top_hi_rdata = '0;
  assign nbr_ram_bot_lo_rdata = '0;
  assign nbr_ram_bot_hi_rdata = '0;
  assign ctx_ram0_rdata = '0;
  assign ctx_ram1_rdata = '0;
  assign init_ram0_rdata = '0;
  assign init_ram1_rdata = '0;
  assign init_ram2_rdata = '0;
  assign init_ram3_rdata = '0;
  assign fifo_ram_lo_rdata = '0;
  assign fifo_ram_hi_rdata = '0;

  // ENABLE RULE
  // A_MEN comes from the decode side, which bist_hold keeps idle, so only A_BIST_MEN is seen here. Where A_BIST_EN
  // differs between two samples, A_BIST_MEN must be low in both of them and in the sample after, as the SRAM
  // wrapper checks it.
  assign en_all = {fifo_ram_hi_bist_en, fifo_ram_lo_bist_en, init_ram3_bist_en, init_ram2_bist_en, init_ram1_bist_en,
                   init_ram0_bist_en, ctx_ram1_bist_en, ctx_ram0_bist_en, nbr_ram_bot_hi_bist_en, nbr_ram_bot_lo_bist_en,
                   nbr_ram_top_hi_bist_en, nbr_ram_top_lo_bist_en, bsbuf_ram_bist_en};
  assign men_all = {fifo_ram_hi_bist_men, fifo_ram_lo_bist_men, init_ram3_bist_men, init_ram2_bist_men,
                    init_ram1_bist_men, init_ram0_bist_men, ctx_ram1_bist_men, ctx_ram0_bist_men,
                    nbr_ram_bot_hi_bist_men, nbr_ram_bot_lo_bist_men, nbr_ram_top_hi_bist_men,
                    nbr_ram_top_lo_bist_men, bsbuf_ram_bist_men};

  always @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < 13; i++) begin
        if (en_all[i] !== en_q[i]) begin
          changes++;
          if (men_q[i] !== 1'b0 || men_all[i] !== 1'b0) begin
            breaches++;
            $display("BREACH scenario %0d macro %0d: A_BIST_EN %b -> %b with A_BIST_MEN %b/%b", scenario, i, en_q[i],
                     en_all[i], men_q[i], men_all[i]);
          end
        end
        if (changed_q[i] && men_all[i] !== 1'b0) begin
          breaches++;
          $display("BREACH scenario %0d macro %0d: A_BIST_MEN %b in the cycle after an A_BIST_EN change", scenario, i,
                   men_all[i]);
        end
      end
    end
    changed_q <= en_all ^ en_q;
    en_q <= en_all;
    men_q <= men_all;
  end

  // TAP SIDE
  task automatic start_run();
    bist_mode = 1'b1;
    repeat (20) @(negedge clk);
    bist_select = 13'h1FFF;
    bist_solid = 1'b1;
    bist_checker = 1'b1;
    bist_request = !bist_request;
  endtask

  task automatic wait_march(int cycles);
    int waited;
    waited = 0;
    while (u_dut.state != u_dut.MARCH && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (u_dut.state != u_dut.MARCH)
      $error("scenario %0d: run never reached MARCH", scenario);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic settle(string name);
    repeat (40) @(negedge clk);
    if (en_all !== '0 || men_all !== '0)
      $error("scenario %0d (%s): A_BIST_EN %h A_BIST_MEN %h after the reset", scenario, name, en_all, men_all);
    if (u_dut.state != u_dut.IDLE)
      $error("scenario %0d (%s): sequencer in state %0d after the reset", scenario, name, u_dut.state);
    $display("SCENARIO %0d %s: en %h men %h state %0d, %0d changes, %0d breaches so far", scenario, name, en_all,
             men_all, u_dut.state, changes, breaches);
  endtask

  task automatic bring_up();
    bist_mode = 1'b0;
    bist_request = 1'b0;
    bist_select = '0;
    bist_solid = 1'b0;
    bist_checker = 1'b0;
    core_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    tap_rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  // SCENARIOS
  initial begin
    scan_mode = 1'b0;
    test_enable = 1'b0;
    checking = 1'b0;
    changes = 0;
    breaches = 0;
    scenario = 0;
    bring_up();
    checking = 1'b1;

    // core reset of 1, 5 and 9 cycles at six points of the march
    for (int offset = 0; offset < 6; offset++) begin
      for (int hold = 1; hold <= 9; hold += 4) begin
        scenario++;
        start_run();
        wait_march(100 + offset);
        #1.0 core_rst_n = 1'b0;
        repeat (hold) @(negedge clk);
        core_rst_n = 1'b1;
        bist_mode = 1'b0;
        settle($sformatf("rst_n %0d cycles at march+%0d", hold, 100 + offset));
        bring_up();
      end
    end

    // The TAP reset also clears bist_mode, and reaches the handshake without a clk edge.
    for (int offset = 0; offset < 6; offset++) begin
      scenario++;
      start_run();
      wait_march(300 + offset);
      #2.0 tap_rst_n = 1'b0;
      bist_mode = 1'b0;
      repeat (3) @(negedge clk);
      tap_rst_n = 1'b1;
      settle($sformatf("trst_n at march+%0d", 300 + offset));
      bring_up();
    end

    // abort by bist_mode alone
    scenario++;
    start_run();
    wait_march(500);
    bist_mode = 1'b0;
    settle("bist_mode cleared");

    // full run
    scenario++;
    start_run();
    repeat (5400) @(negedge clk);
    $display("SCENARIO %0d full run: overall_done %b done %h", scenario, bist_status[0], bist_status[13:1]);
    if (bist_status[13:0] !== {13'h1FFF, 1'b1})
      $error("full run did not complete");

    $display("RESULT %0d scenarios, %0d A_BIST_EN changes, %0d breaches", scenario, changes, breaches);
    if (breaches != 0 || changes == 0)
      $error("enable rule broken or never exercised");
    $finish;
  end

endmodule
