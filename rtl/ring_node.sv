// Configuration ring node with the ring registers and the crossings into the core clock.
module ring_node #(
  parameter logic [3:0] NODE_ADDR = 4'd1
) (
  // RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,
  output logic        ring_irq,

  // CORE
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_take,
  output logic        ring_down,
  input  logic        slice_end,
  input  logic        slice_error,
  input  logic [2:0]  slice_cause,
  input  logic [15:0] slice_next_mb,
  input  logic [31:0] slice_bins,
  input  logic [31:0] slice_cycles,
  input  logic [15:0] init_cycles,
  input  logic [7:0]  pair_start_max,
  input  logic [15:0] slice_mbs,
  input  logic        load_done,
  input  logic        load_abort,

  // TEST
  input  logic        scan_mode,
  input  logic        bist_mode
);

  localparam logic [31:0] ID_VALUE = 32'h0CABAC01;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS         = 12'h002;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h003;
  localparam logic [11:0] ADDR_SLICE_CFG0     = 12'h010;
  localparam logic [11:0] ADDR_SLICE_CFG1     = 12'h011;
  localparam logic [11:0] ADDR_SLICE_BINS     = 12'h020;
  localparam logic [11:0] ADDR_SLICE_CYCLES   = 12'h021;
  localparam logic [11:0] ADDR_INIT_CYCLES    = 12'h022;
  localparam logic [11:0] ADDR_PAIR_START_MAX = 12'h023;
  localparam logic [11:0] ADDR_SLICE_MBS      = 12'h024;
  localparam logic [11:0] ADDR_SLICE_STATUS   = 12'h025;

  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam int REPORT_BITS = 124;

  // RESET VIEWS
  // The first pair is cleared by rst_n itself, so a core reset shorter than
  // a ring cycle still reaches the second pair. The second pair has no reset,
  // so after a ring reset the node knows at once whether the core is up.
  logic core_alive;
  logic core_up;
  logic ring_up_at_core;

  sync_2ff u_core_alive (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_alive)
  );

  sync_2ff u_core_up (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_up)
  );

  sync_2ff u_ring_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_up_at_core)
  );

  assign ring_down = !ring_up_at_core;

  // TEST MODES
  logic scan_at_ring;
  logic bist_at_ring;
  logic test_mode;

  sync_2ff u_scan_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (scan_mode),
    .q     (scan_at_ring)
  );

  sync_2ff u_bist_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_mode),
    .q     (bist_at_ring)
  );

  assign test_mode = scan_at_ring || bist_at_ring;

  // CROSSING STATE
  // Each side of the write FIFO and of the report handshakes clears its own
  // state on its own clock and passes transfers only once the other side has
  // cleared. An open flag falls at once with its own reset, while its pointer
  // is cleared only after the synchronized copy follows, so the other side
  // always sees the flag fall before the pointer moves.
  logic ring_open;             // ring side passed transfers in the last cycle
  logic ring_open_late;
  logic ring_clear;
  logic ring_cleared;
  logic core_cleared_at_ring;
  logic core_ready;            // core side seen cleared since the ring side closed
  logic core_ready_next;
  logic ring_pass;

  logic core_open;             // core side passed transfers in the last cycle
  logic core_open_late;
  logic core_clear;
  logic core_cleared;
  logic ring_open_at_core;
  logic ring_ready;            // ring side seen closed since the core side closed
  logic ring_ready_next;
  logic core_pass;

  sync_2ff u_ring_open_late (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_open),
    .q     (ring_open_late)
  );

  sync_2ff u_core_cleared_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_cleared),
    .q     (core_cleared_at_ring)
  );

  assign core_ready_next = core_cleared_at_ring || (core_ready && !ring_open_late);
  assign ring_pass = core_up && (ring_open || (core_ready_next && ring_cleared));
  assign ring_clear = !core_up || (!ring_open && !ring_open_late);

  always_ff @(posedge ring_clk) begin
    ring_cleared <= ring_clear;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_open <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ring_open <= ring_pass;
      core_ready <= core_ready_next;
    end
  end

  sync_2ff u_core_open_late (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (core_open_late)
  );

  sync_2ff u_ring_open_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_open),
    .q     (ring_open_at_core)
  );

  assign ring_ready_next = !ring_open_at_core || (ring_ready && !core_open_late);
  assign core_pass = ring_open_at_core && (core_open || (ring_ready_next && core_cleared));
  assign core_clear = !ring_open_at_core || (!core_open && !core_open_late);

  always_ff @(posedge clk) begin
    core_cleared <= core_clear;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      core_open <= core_pass;
      ring_ready <= ring_ready_next;
    end
  end

  // Report handshakes are held in reset while their side is closed. In scan
  // mode the raw reset ports rule, because the open flags are chain flops.
  logic report_rst_core_n;
  logic report_rst_ring_n;

  assign report_rst_core_n = scan_mode ? rst_n : !core_cleared;
  assign report_rst_ring_n = scan_mode ? ring_rst_n : ring_open;

  // INPUT REGISTER
  logic        in_valid;
  logic        in_sop;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
      in_data <= ring_in_data;
    end
  end

  // PACKET STATE
  logic        own_active;  // data words of a packet for this node remain
  logic        own_read;
  logic [7:0]  own_left;
  logic [11:0] own_addr;

  logic [3:0]  head_dest;
  logic [1:0]  head_op;
  logic [7:0]  head_length;
  logic        head_seen;
  logic        head_mine;
  logic        word_seen;
  logic        word_mine;
  logic        write_word;
  logic        read_word;

  assign head_dest = in_data[31:28];
  assign head_op = in_data[27:26];
  assign head_length = in_data[23:16];
  assign head_seen = in_valid && in_sop;
  assign head_mine = head_seen && (head_dest == NODE_ADDR) && ((head_op == OP_WRITE) || (head_op == OP_READ));
  assign word_seen = in_valid && !in_sop;
  assign word_mine = word_seen && own_active;
  assign write_word = word_mine && !own_read;
  assign read_word = word_mine && own_read;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      own_active <= 1'b0;
      own_read <= 1'b0;
      own_left <= '0;
      own_addr <= '0;
    end else if (head_seen) begin
      own_active <= head_mine && (head_length != 8'd0);
      own_read <= (head_op == OP_READ);
      own_left <= head_length;
      own_addr <= in_data[11:0];
    end else if (word_mine) begin
      own_active <= (own_left != 8'd1);
      own_left <= own_left - 8'd1;
      own_addr <= own_addr + 12'd1;
    end
  end

  // REGISTERS
  logic        tables_valid;
  logic        loading;
  logic [4:0]  starts_open;  // accepted starts not yet reported as ended
  logic        slice_done;
  logic        slice_failed;
  logic        start_refused;
  logic        load_cancelled;
  logic [5:2]  irq_enable;
  logic [25:0] slice_cfg0;
  logic [31:0] slice_cfg1;
  logic [31:0] reg_slice_bins;
  logic [31:0] reg_slice_cycles;
  logic [15:0] reg_init_cycles;
  logic [7:0]  reg_pair_start_max;
  logic [15:0] reg_slice_mbs;
  logic [19:0] reg_slice_status;
  logic        slice_busy;
  logic [5:0]  status;

  assign slice_busy = (starts_open != 5'd0);
  assign status = {load_cancelled, start_refused, slice_failed, slice_done, slice_busy, tables_valid};

  // WRITE DECODE
  logic is_control;
  logic is_status;
  logic is_irq_enable;
  logic is_cfg0;
  logic is_cfg1;
  logic is_table;
  logic fifo_full;
  logic core_room;
  logic load_begin;
  logic start_request;
  logic start_accept;
  logic start_refuse;
  logic load_accept;
  logic table_drop;
  logic push;
  logic [31:0] push_data;

  assign is_control = (own_addr == ADDR_CONTROL);
  assign is_status = (own_addr == ADDR_STATUS);
  assign is_irq_enable = (own_addr == ADDR_IRQ_ENABLE);
  assign is_cfg0 = (own_addr == ADDR_SLICE_CFG0);
  assign is_cfg1 = (own_addr == ADDR_SLICE_CFG1);
  assign is_table = (own_addr[11:10] == 2'b01);

  assign core_room = ring_pass && !fifo_full;
  assign load_begin = write_word && is_control && in_data[1];
  assign start_request = write_word && is_control && in_data[0];
  assign start_accept = start_request && !in_data[1] && tables_valid && !test_mode && core_room;
  assign start_refuse = start_request && !start_accept;
  assign load_accept = load_begin && !test_mode && core_room;
  assign table_drop = write_word && is_table && !core_room;

  assign push = write_word && core_room && (is_cfg0 || is_cfg1 || is_table || start_accept || load_accept);
  assign push_data = is_control ? {30'd0, load_accept, start_accept} : in_data;

  // CORE REPORTS
  logic                   slice_report;
  logic [REPORT_BITS-1:0] slice_report_data;
  logic                   load_report;
  logic                   load_report_done;
  logic                   slice_taken;
  logic                   load_finished;
  logic                   load_failed;

  assign slice_taken = slice_report && ring_pass && slice_busy;
  assign load_finished = load_report && ring_pass && loading && load_report_done;
  assign load_failed = load_report && ring_pass && loading && !load_report_done;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tables_valid <= 1'b0;
      loading <= 1'b0;
      starts_open <= '0;
      slice_done <= 1'b0;
      slice_failed <= 1'b0;
      start_refused <= 1'b0;
      load_cancelled <= 1'b0;
      irq_enable <= '0;
      slice_cfg0 <= '0;
      slice_cfg1 <= '0;
      reg_slice_bins <= '0;
      reg_slice_cycles <= '0;
      reg_init_cycles <= '0;
      reg_pair_start_max <= '0;
      reg_slice_mbs <= '0;
      reg_slice_status <= '0;
    end else begin
      // write 1 to clear, before the events so that a set wins
      if (write_word && is_status) begin
        if (in_data[2]) slice_done <= 1'b0;
        if (in_data[3]) slice_failed <= 1'b0;
        if (in_data[4]) start_refused <= 1'b0;
        if (in_data[5]) load_cancelled <= 1'b0;
      end
      if (write_word && is_irq_enable) begin
        irq_enable <= in_data[5:2];
      end
      if (write_word && is_cfg0) begin
        slice_cfg0 <= in_data[25:0];
      end
      if (write_word && is_cfg1) begin
        slice_cfg1 <= in_data;
      end

      // slice starts and ends
      starts_open <= starts_open + 5'(start_accept) - 5'(slice_taken);
      if (start_refuse) begin
        start_refused <= 1'b1;
      end
      if (slice_taken) begin
        slice_done <= 1'b1;
        {reg_slice_bins, reg_slice_cycles, reg_init_cycles, reg_pair_start_max, reg_slice_mbs, reg_slice_status} <= slice_report_data;
        if (slice_report_data[0]) begin
          slice_failed <= 1'b1;
        end
      end

      // table loads
      if (load_finished) begin
        tables_valid <= 1'b1;
        loading <= 1'b0;
      end
      if (load_failed) begin
        load_cancelled <= 1'b1;
        loading <= 1'b0;
      end
      if (table_drop && loading) begin
        load_cancelled <= 1'b1;
        loading <= 1'b0;
      end
      if (load_begin) begin
        tables_valid <= 1'b0;
        loading <= load_accept;
        if (!load_accept) begin
          load_cancelled <= 1'b1;
        end
      end

      // core reset and test modes
      if (!core_up) begin
        starts_open <= '0;
      end
      if (loading && (!core_up || test_mode)) begin
        load_cancelled <= 1'b1;
        loading <= 1'b0;
      end
      if (test_mode) begin
        tables_valid <= 1'b0;
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (own_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_STATUS:         read_value = {26'd0, status};
      ADDR_IRQ_ENABLE:     read_value = {26'd0, irq_enable, 2'd0};
      ADDR_SLICE_CFG0:     read_value = {6'd0, slice_cfg0};
      ADDR_SLICE_CFG1:     read_value = slice_cfg1;
      ADDR_SLICE_BINS:     read_value = reg_slice_bins;
      ADDR_SLICE_CYCLES:   read_value = reg_slice_cycles;
      ADDR_INIT_CYCLES:    read_value = {16'd0, reg_init_cycles};
      ADDR_PAIR_START_MAX: read_value = {24'd0, reg_pair_start_max};
      ADDR_SLICE_MBS:      read_value = {16'd0, reg_slice_mbs};
      ADDR_SLICE_STATUS:   read_value = {reg_slice_status[19:4], 12'd0, reg_slice_status[3:0]};
      default:             read_value = '0;
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= '0;
      ring_irq <= 1'b0;
    end else begin
      ring_out_valid <= in_valid && !(head_mine && (head_op == OP_WRITE)) && !write_word;
      ring_out_sop <= head_seen;
      if (head_mine && (head_op == OP_READ)) begin
        ring_out_data <= {in_data[31:28], OP_RESPONSE, in_data[25:0]};
      end else if (read_word) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= in_data;
      end
      ring_irq <= |(status[5:2] & irq_enable);
    end
  end

  // WRITE FIFO INTO THE CORE
  logic fifo_valid;

  async_fifo #(
    .WIDTH      (44),
    .DEPTH_LOG2 (4)
  ) u_write_fifo (
    .wr_clk   (ring_clk),
    .wr_clear (ring_clear),
    .wr_en    (push),
    .wr_data  ({own_addr, push_data}),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_clear (core_clear),
    .rd_valid (fifo_valid),
    .rd_data  ({cfg_addr, cfg_data}),
    .rd_take  (cfg_take && core_pass)
  );

  assign cfg_valid = fifo_valid && core_pass;

  // REPORTS FROM THE CORE
  toggle_sync #(
    .WIDTH (REPORT_BITS)
  ) u_slice_report (
    .src_clk   (clk),
    .src_rst_n (report_rst_core_n),
    .src_send  (slice_end),
    .src_data  ({slice_bins, slice_cycles, init_cycles, pair_start_max, slice_mbs, slice_next_mb, slice_cause, slice_error}),
    .dst_clk   (ring_clk),
    .dst_rst_n (report_rst_ring_n),
    .dst_event (slice_report),
    .dst_data  (slice_report_data)
  );

  toggle_sync #(
    .WIDTH (1)
  ) u_load_report (
    .src_clk   (clk),
    .src_rst_n (report_rst_core_n),
    .src_send  (load_done || load_abort),
    .src_data  (load_done),
    .dst_clk   (ring_clk),
    .dst_rst_n (report_rst_ring_n),
    .dst_event (load_report),
    .dst_data  (load_report_done)
  );

endmodule
