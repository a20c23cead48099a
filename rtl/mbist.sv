// Memory BIST controller running March C- on all macros through their BIST ports.
module mbist (
  input  logic         clk,           // ungated core clock
  input  logic         rst_n,
  input  logic         srst,
  input  logic         tap_rst_n,     // tck domain reset, for the handshake
  input  logic         scan_mode,
  input  logic         bist_mode,     // from the TAP, asynchronous
  input  logic         bist_request,
  input  logic [12:0]  bist_select,
  input  logic         bist_solid,
  input  logic         bist_checker,
  output logic         bist_ack,
  output logic [130:0] bist_status,
  output logic         bist_hold,     // holds the decode side in reset
  output logic         bist_clock_on, // opens the memory clock gates
  output logic         bsbuf_ram_bist_en,
  output logic         bsbuf_ram_bist_men,
  output logic         bsbuf_ram_bist_wen,
  output logic         bsbuf_ram_bist_ren,
  output logic [7:0]   bsbuf_ram_bist_addr,
  output logic [63:0]  bsbuf_ram_bist_din,
  input  logic [63:0]  bsbuf_ram_rdata,
  output logic         nbr_ram_top_lo_bist_en,
  output logic         nbr_ram_top_lo_bist_men,
  output logic         nbr_ram_top_lo_bist_wen,
  output logic         nbr_ram_top_lo_bist_ren,
  output logic [7:0]   nbr_ram_top_lo_bist_addr,
  output logic [63:0]  nbr_ram_top_lo_bist_din,
  input  logic [63:0]  nbr_ram_top_lo_rdata,
  output logic         nbr_ram_top_hi_bist_en,
  output logic         nbr_ram_top_hi_bist_men,
  output logic         nbr_ram_top_hi_bist_wen,
  output logic         nbr_ram_top_hi_bist_ren,
  output logic [7:0]   nbr_ram_top_hi_bist_addr,
  output logic [63:0]  nbr_ram_top_hi_bist_din,
  input  logic [63:0]  nbr_ram_top_hi_rdata,
  output logic         nbr_ram_bot_lo_bist_en,
  output logic         nbr_ram_bot_lo_bist_men,
  output logic         nbr_ram_bot_lo_bist_wen,
  output logic         nbr_ram_bot_lo_bist_ren,
  output logic [7:0]   nbr_ram_bot_lo_bist_addr,
  output logic [63:0]  nbr_ram_bot_lo_bist_din,
  input  logic [63:0]  nbr_ram_bot_lo_rdata,
  output logic         nbr_ram_bot_hi_bist_en,
  output logic         nbr_ram_bot_hi_bist_men,
  output logic         nbr_ram_bot_hi_bist_wen,
  output logic         nbr_ram_bot_hi_bist_ren,
  output logic [7:0]   nbr_ram_bot_hi_bist_addr,
  output logic [63:0]  nbr_ram_bot_hi_bist_din,
  input  logic [63:0]  nbr_ram_bot_hi_rdata,
  output logic         ctx_ram0_bist_en,
  output logic         ctx_ram0_bist_men,
  output logic         ctx_ram0_bist_wen,
  output logic         ctx_ram0_bist_ren,
  output logic [5:0]   ctx_ram0_bist_addr,
  output logic [63:0]  ctx_ram0_bist_din,
  input  logic [63:0]  ctx_ram0_rdata,
  output logic         ctx_ram1_bist_en,
  output logic         ctx_ram1_bist_men,
  output logic         ctx_ram1_bist_wen,
  output logic         ctx_ram1_bist_ren,
  output logic [5:0]   ctx_ram1_bist_addr,
  output logic [63:0]  ctx_ram1_bist_din,
  input  logic [63:0]  ctx_ram1_rdata,
  output logic         init_ram0_bist_en,
  output logic         init_ram0_bist_men,
  output logic         init_ram0_bist_wen,
  output logic         init_ram0_bist_ren,
  output logic [7:0]   init_ram0_bist_addr,
  output logic [31:0]  init_ram0_bist_din,
  input  logic [31:0]  init_ram0_rdata,
  output logic         init_ram1_bist_en,
  output logic         init_ram1_bist_men,
  output logic         init_ram1_bist_wen,
  output logic         init_ram1_bist_ren,
  output logic [7:0]   init_ram1_bist_addr,
  output logic [31:0]  init_ram1_bist_din,
  input  logic [31:0]  init_ram1_rdata,
  output logic         init_ram2_bist_en,
  output logic         init_ram2_bist_men,
  output logic         init_ram2_bist_wen,
  output logic         init_ram2_bist_ren,
  output logic [7:0]   init_ram2_bist_addr,
  output logic [31:0]  init_ram2_bist_din,
  input  logic [31:0]  init_ram2_rdata,
  output logic         init_ram3_bist_en,
  output logic         init_ram3_bist_men,
  output logic         init_ram3_bist_wen,
  output logic         init_ram3_bist_ren,
  output logic [7:0]   init_ram3_bist_addr,
  output logic [31:0]  init_ram3_bist_din,
  input  logic [31:0]  init_ram3_rdata,
  output logic         fifo_ram_lo_bist_en,
  output logic         fifo_ram_lo_bist_men,
  output logic         fifo_ram_lo_bist_wen,
  output logic         fifo_ram_lo_bist_ren,
  output logic [7:0]   fifo_ram_lo_bist_addr,
  output logic [31:0]  fifo_ram_lo_bist_din,
  input  logic [31:0]  fifo_ram_lo_rdata,
  output logic         fifo_ram_hi_bist_en,
  output logic         fifo_ram_hi_bist_men,
  output logic         fifo_ram_hi_bist_wen,
  output logic         fifo_ram_hi_bist_ren,
  output logic [7:0]   fifo_ram_hi_bist_addr,
  output logic [31:0]  fifo_ram_hi_bist_din,
  input  logic [31:0]  fifo_ram_hi_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    WAKE,
    ENABLE,
    SETTLE,
    MARCH,
    DRAIN,
    DISABLE,
    QUIET,
    FINISH
  } bist_state_t;

  localparam int MACROS = 13;
  localparam logic [MACROS-1:0] SMALL_MACROS = 13'h0060;  // 64-word context banks

  logic tap_rst_seen_n;
  logic handshake_rst_n;
  logic mode_seen;
  logic request_seen;
  logic request_last;
  logic request_event;
  logic pending;
  logic running;
  logic take;
  logic [2:0] hold_age;
  logic hold_ready;

  logic [MACROS-1:0] select;
  logic use_solid;
  logic use_checker;

  bist_state_t state;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic second_op;
  logic background;                // 0 solid, 1 checkerboard
  logic [7:0] addr;
  logic march_complete;
  logic abort;

  logic op_read;
  logic op_inverted;
  logic op_last;
  logic descending;
  logic addr_last;
  logic [MACROS-1:0] in_range;

  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic din_even;
  logic din_odd;

  logic read_valid1;
  logic read_valid2;
  logic expect_even1;
  logic expect_odd1;
  logic expect_even;
  logic expect_odd;
  logic [7:0] read_addr1;
  logic [7:0] read_addr2;
  logic [MACROS-1:0] read_in_range;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail_now;

  logic overall_done;
  logic [MACROS-1:0] done;
  logic [MACROS-1:0] fail;
  logic [7:0] first_fail_addr [MACROS];

  // CROSSINGS
  // The handshake flops are cleared by either domain's reset, so neither
  // reset alone can invent a request or a completion.
  rst_sync u_tap_rst_sync (
    .clk       (clk),
    .rst_n_in  (tap_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tap_rst_seen_n)
  );

  assign handshake_rst_n = rst_n & tap_rst_seen_n;

  sync_2ff u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_seen)
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (bist_request),
    .q     (request_seen)
  );

  assign request_event = request_seen ^ request_last;

  // The run settings were launched with the request toggle and are held by
  // the TAP until the acknowledge, so they are stable here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      use_solid <= 1'b0;
      use_checker <= 1'b0;
    end else if (request_event) begin
      select <= bist_select;
      use_solid <= bist_solid;
      use_checker <= bist_checker;
    end
  end

  // DECODE HOLD
  // The hold rises with the synchronized bist_mode and falls only once the
  // sequencer is idle, at least four cycles after A_BIST_EN fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      hold_age <= '0;
    end else begin
      bist_hold <= mode_seen || (state != IDLE);
      if (!bist_hold) begin
        hold_age <= '0;
      end else if (!hold_ready) begin
        hold_age <= hold_age + 3'd1;
      end
    end
  end

  assign hold_ready = (hold_age == 3'd7);

  // REQUEST AND STATUS
  assign take = (state == IDLE) && pending && (hold_ready || !mode_seen);

  assign read_in_range = ~SMALL_MACROS | {MACROS{read_addr2[7:6] == 2'b00}};
  assign fail_now = {MACROS{read_valid2}} & select & read_in_range & mismatch;

  // The result is complete one cycle before the acknowledge toggles, so the
  // TAP never samples it while it changes.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_last <= 1'b0;
      pending <= 1'b0;
      running <= 1'b0;
      bist_ack <= 1'b0;
      overall_done <= 1'b0;
      done <= '0;
      fail <= '0;
      for (int i = 0; i < MACROS; i++) begin
        first_fail_addr[i] <= '0;
      end
    end else begin
      request_last <= request_seen;
      if (request_event) begin
        pending <= 1'b1;
      end else if (take) begin
        pending <= 1'b0;
      end

      if (take) begin
        running <= 1'b1;
        overall_done <= 1'b0;
        done <= '0;
        fail <= '0;
        for (int i = 0; i < MACROS; i++) begin
          first_fail_addr[i] <= '0;
        end
      end else begin
        for (int i = 0; i < MACROS; i++) begin
          if (fail_now[i]) begin
            fail[i] <= 1'b1;
            if (!fail[i]) begin
              first_fail_addr[i] <= read_addr2;
            end
          end
        end
        if ((state == QUIET) && (wait_count == 2'd0) && running) begin
          overall_done <= march_complete;
          done <= march_complete ? select : '0;
        end
        if ((state == FINISH) && running) begin
          running <= 1'b0;
          bist_ack <= request_last;
        end
      end
    end
  end

  always_comb begin
    bist_status[0] = overall_done;
    bist_status[13:1] = done;
    bist_status[26:14] = fail;
    for (int i = 0; i < MACROS; i++) begin
      bist_status[27 + 8*i +: 8] = first_fail_addr[i];
    end
  end

  // MARCH C- STEP
  // Elements: w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0.
  assign op_read = (element != 3'd0) && !second_op;
  assign op_inverted = second_op ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign op_last = second_op || (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign addr_last = descending ? (addr == 8'h00) : (addr == 8'hFF);
  assign in_range = ~SMALL_MACROS | {MACROS{addr[7:6] == 2'b00}};
  assign abort = !mode_seen || !running;

  // SEQUENCER
  // Every flop here drives a macro pin or a clock gate enable, so all take
  // the synchronous reset. On reset A_BIST_EN falls one cycle after A_BIST_MEN
  // to keep the datasheet's idle cycle.
  always_ff @(posedge clk) begin
    if (srst) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      background <= 1'b0;
      addr <= '0;
      march_complete <= 1'b0;
      bist_en <= bist_en & bist_men;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din_even <= 1'b0;
      din_odd <= 1'b0;
      bist_clock_on <= |bist_en;
    end else begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            march_complete <= 1'b0;
            element <= '0;
            second_op <= 1'b0;
            background <= !use_solid && use_checker;
            addr <= '0;
            wait_count <= 2'd2;
            if (mode_seen) begin
              bist_clock_on <= 1'b1;
              state <= WAKE;
            end else begin
              state <= FINISH;
            end
          end
        end

        WAKE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= ENABLE;
          end
        end

        ENABLE: begin
          bist_en <= select;
          state <= SETTLE;
        end

        SETTLE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (abort) begin
            wait_count <= 2'd2;
            state <= DRAIN;
          end else begin
            bist_men <= select & in_range;
            bist_wen <= !op_read;
            bist_ren <= op_read;
            bist_addr <= addr;
            din_even <= op_inverted ^ (background && addr[0]);
            din_odd <= op_inverted ^ (background && !addr[0]);
            second_op <= !op_last;
            if (op_last) begin
              if (!addr_last) begin
                addr <= descending ? addr - 8'd1 : addr + 8'd1;
              end else if (element != 3'd5) begin
                element <= element + 3'd1;
                addr <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
              end else if (!background && use_checker) begin
                background <= 1'b1;
                element <= '0;
                addr <= '0;
              end else begin
                march_complete <= 1'b1;
                wait_count <= 2'd2;
                state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= DISABLE;
          end
        end

        DISABLE: begin
          bist_en <= '0;
          wait_count <= 2'd2;
          state <= QUIET;
        end

        QUIET: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          bist_clock_on <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE PIPELINE
  // A read issued on the pins in cycle t is in the read registers in cycle
  // t+2, so the expected value follows the pins through two stages.
  always_ff @(posedge clk) begin
    if (srst) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= bist_ren;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_ren) begin
      expect_even1 <= din_even;
      expect_odd1 <= din_odd;
      read_addr1 <= bist_addr;
    end
    if (read_valid1) begin
      expect_even <= expect_even1;
      expect_odd <= expect_odd1;
      read_addr2 <= read_addr1;
    end
  end

  // MACRO PORTS
  assign bsbuf_ram_bist_en = bist_en[0];
  assign bsbuf_ram_bist_men = bist_men[0];
  assign bsbuf_ram_bist_wen = bist_wen;
  assign bsbuf_ram_bist_ren = bist_ren;
  assign bsbuf_ram_bist_addr = bist_addr[7:0];
  assign bsbuf_ram_bist_din = {32{din_odd, din_even}};
  assign mismatch[0] = (bsbuf_ram_rdata != {32{expect_odd, expect_even}});

  assign nbr_ram_top_lo_bist_en = bist_en[1];
  assign nbr_ram_top_lo_bist_men = bist_men[1];
  assign nbr_ram_top_lo_bist_wen = bist_wen;
  assign nbr_ram_top_lo_bist_ren = bist_ren;
  assign nbr_ram_top_lo_bist_addr = bist_addr[7:0];
  assign nbr_ram_top_lo_bist_din = {32{din_odd, din_even}};
  assign mismatch[1] = (nbr_ram_top_lo_rdata != {32{expect_odd, expect_even}});

  assign nbr_ram_top_hi_bist_en = bist_en[2];
  assign nbr_ram_top_hi_bist_men = bist_men[2];
  assign nbr_ram_top_hi_bist_wen = bist_wen;
  assign nbr_ram_top_hi_bist_ren = bist_ren;
  assign nbr_ram_top_hi_bist_addr = bist_addr[7:0];
  assign nbr_ram_top_hi_bist_din = {32{din_odd, din_even}};
  assign mismatch[2] = (nbr_ram_top_hi_rdata != {32{expect_odd, expect_even}});

  assign nbr_ram_bot_lo_bist_en = bist_en[3];
  assign nbr_ram_bot_lo_bist_men = bist_men[3];
  assign nbr_ram_bot_lo_bist_wen = bist_wen;
  assign nbr_ram_bot_lo_bist_ren = bist_ren;
  assign nbr_ram_bot_lo_bist_addr = bist_addr[7:0];
  assign nbr_ram_bot_lo_bist_din = {32{din_odd, din_even}};
  assign mismatch[3] = (nbr_ram_bot_lo_rdata != {32{expect_odd, expect_even}});

  assign nbr_ram_bot_hi_bist_en = bist_en[4];
  assign nbr_ram_bot_hi_bist_men = bist_men[4];
  assign nbr_ram_bot_hi_bist_wen = bist_wen;
  assign nbr_ram_bot_hi_bist_ren = bist_ren;
  assign nbr_ram_bot_hi_bist_addr = bist_addr[7:0];
  assign nbr_ram_bot_hi_bist_din = {32{din_odd, din_even}};
  assign mismatch[4] = (nbr_ram_bot_hi_rdata != {32{expect_odd, expect_even}});

  assign ctx_ram0_bist_en = bist_en[5];
  assign ctx_ram0_bist_men = bist_men[5];
  assign ctx_ram0_bist_wen = bist_wen;
  assign ctx_ram0_bist_ren = bist_ren;
  assign ctx_ram0_bist_addr = bist_addr[5:0];
  assign ctx_ram0_bist_din = {32{din_odd, din_even}};
  assign mismatch[5] = (ctx_ram0_rdata != {32{expect_odd, expect_even}});

  assign ctx_ram1_bist_en = bist_en[6];
  assign ctx_ram1_bist_men = bist_men[6];
  assign ctx_ram1_bist_wen = bist_wen;
  assign ctx_ram1_bist_ren = bist_ren;
  assign ctx_ram1_bist_addr = bist_addr[5:0];
  assign ctx_ram1_bist_din = {32{din_odd, din_even}};
  assign mismatch[6] = (ctx_ram1_rdata != {32{expect_odd, expect_even}});

  assign init_ram0_bist_en = bist_en[7];
  assign init_ram0_bist_men = bist_men[7];
  assign init_ram0_bist_wen = bist_wen;
  assign init_ram0_bist_ren = bist_ren;
  assign init_ram0_bist_addr = bist_addr[7:0];
  assign init_ram0_bist_din = {16{din_odd, din_even}};
  assign mismatch[7] = (init_ram0_rdata != {16{expect_odd, expect_even}});

  assign init_ram1_bist_en = bist_en[8];
  assign init_ram1_bist_men = bist_men[8];
  assign init_ram1_bist_wen = bist_wen;
  assign init_ram1_bist_ren = bist_ren;
  assign init_ram1_bist_addr = bist_addr[7:0];
  assign init_ram1_bist_din = {16{din_odd, din_even}};
  assign mismatch[8] = (init_ram1_rdata != {16{expect_odd, expect_even}});

  assign init_ram2_bist_en = bist_en[9];
  assign init_ram2_bist_men = bist_men[9];
  assign init_ram2_bist_wen = bist_wen;
  assign init_ram2_bist_ren = bist_ren;
  assign init_ram2_bist_addr = bist_addr[7:0];
  assign init_ram2_bist_din = {16{din_odd, din_even}};
  assign mismatch[9] = (init_ram2_rdata != {16{expect_odd, expect_even}});

  assign init_ram3_bist_en = bist_en[10];
  assign init_ram3_bist_men = bist_men[10];
  assign init_ram3_bist_wen = bist_wen;
  assign init_ram3_bist_ren = bist_ren;
  assign init_ram3_bist_addr = bist_addr[7:0];
  assign init_ram3_bist_din = {16{din_odd, din_even}};
  assign mismatch[10] = (init_ram3_rdata != {16{expect_odd, expect_even}});

  assign fifo_ram_lo_bist_en = bist_en[11];
  assign fifo_ram_lo_bist_men = bist_men[11];
  assign fifo_ram_lo_bist_wen = bist_wen;
  assign fifo_ram_lo_bist_ren = bist_ren;
  assign fifo_ram_lo_bist_addr = bist_addr[7:0];
  assign fifo_ram_lo_bist_din = {16{din_odd, din_even}};
  assign mismatch[11] = (fifo_ram_lo_rdata != {16{expect_odd, expect_even}});

  assign fifo_ram_hi_bist_en = bist_en[12];
  assign fifo_ram_hi_bist_men = bist_men[12];
  assign fifo_ram_hi_bist_wen = bist_wen;
  assign fifo_ram_hi_bist_ren = bist_ren;
  assign fifo_ram_hi_bist_addr = bist_addr[7:0];
  assign fifo_ram_hi_bist_din = {16{din_odd, din_even}};
  assign mismatch[12] = (fifo_ram_hi_rdata != {16{expect_odd, expect_even}});

endmodule
