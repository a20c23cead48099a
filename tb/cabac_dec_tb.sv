`timescale 1ns/1ps

module cabac_dec_tb;

  // CLOCKS AND RESETS
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  real  clk_period_ns;
  logic clk;
  logic ring_clk;
  logic ring_phase;
  logic ring_clk_stopped;
  logic tck;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;

  // PORTS
  logic [63:0] bs_data;
  logic        bs_last;
  logic        bs_valid;
  logic        bs_ready;
  logic [63:0] se_data;
  logic        se_last;
  logic        se_valid;
  logic        se_ready;
  logic        ring_in_valid;
  logic        ring_in_sop;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [31:0] ring_out_data;
  logic        ring_irq;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cabac_dec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bs_data        (bs_data),
    .bs_last        (bs_last),
    .bs_valid       (bs_valid),
    .bs_ready       (bs_ready),
    .se_data        (se_data),
    .se_last        (se_last),
    .se_valid       (se_valid),
    .se_ready       (se_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_irq       (ring_irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam logic [3:0]  NODE_ADDR = 4'd1;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h003;
  localparam logic [11:0] REG_SLICE_CFG0 = 12'h010;
  localparam logic [11:0] REG_SLICE_CFG1 = 12'h011;
  localparam logic [11:0] REG_SLICE_BINS = 12'h020;
  localparam logic [11:0] REG_TABLE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h0CABAC01;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CABA001;

  localparam int STATUS_TABLES_VALID = 0;
  localparam int STATUS_SLICE_BUSY = 1;
  localparam int STATUS_SLICE_DONE = 2;
  localparam int STATUS_SLICE_ERROR = 3;
  localparam int STATUS_START_REFUSED = 4;
  localparam int STATUS_LOAD_CANCELLED = 5;
  localparam logic [31:0] STATUS_PENDING = 32'h3C;

  localparam int TABLE_WORDS = 920;
  localparam int INIT_CYCLES_LIMIT = 240;
  localparam real RATE_LIMIT = 1.5;
  localparam int PAIR_START_LIMIT = 6;

  // TAP CODES
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [16:0] MBIST_ENTER = 17'h1FFFD;
  localparam logic [16:0] MBIST_START = 17'h1FFFF;
  localparam int MBIST_MACROS = 13;

  // Ring words sampled at the first edge after the synchronized release are still dropped.
  localparam int RING_RELEASE_DROP = 1;

  // RUN STATE
  string test_name;
  string case_name;
  int    seed;
  int    error_count;
  string first_error;
  bit    reset_acted;
  real   watchdog_ns;
  longint clk_cycles;

  function automatic void fail(input string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    $display("[%t] BENCH FAIL %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.518;
    #1.3;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // A stop holds ring_clk low and keeps the phase of its edges when it runs again.
  initial begin
    ring_clk = 1'b0;
    ring_phase = 1'b0;
    ring_clk_stopped = 1'b0;
    #7.1;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_phase = ~ring_phase;
      ring_clk = ring_phase && !ring_clk_stopped;
    end
  end

  initial begin
    tck = 1'b0;
    #13.7;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // CASE DATA
  logic [64:0] in_words [$];
  logic [64:0] out_words [$];
  logic [43:0] ring_cmds [$];
  logic [31:0] table_words [$];
  int          slice_bins [$];
  logic [31:0] slice_mbs [$];
  logic [31:0] slice_status [$];
  int          pair_start_least [$];
  int          pair_start_most [$];
  int          in_slice_first [$];
  int          out_slice_first [$];
  int          group_first [$];
  int          group_count;
  bit          bins_known;

  task automatic read_hex_file(input string path, input bit required, output bit found, ref logic [64:0] words [$]);
    int fd;
    int status;
    int count;
    logic [64:0] value;

    words.delete();
    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return;
    end
    status = $fscanf(fd, "%h", count);
    if (status != 1) begin
      fail($sformatf("%s: no entry count on the first line", path));
      $fclose(fd);
      return;
    end
    for (int i = 0; i < count; i++) begin
      status = $fscanf(fd, "%h", value);
      if (status != 1) begin
        fail($sformatf("%s: %0d entries announced, %0d found", path, count, i));
        break;
      end
      words.push_back(value);
    end
    $fclose(fd);
    found = 1'b1;
  endtask

  task automatic load_table_file();
    logic [64:0] raw [$];
    bit found;

    read_hex_file("tests/cases/tables.hex", 1'b1, found, raw);
    table_words.delete();
    foreach (raw[i])
      table_words.push_back(raw[i][31:0]);
    if (found && table_words.size() != TABLE_WORDS)
      fail($sformatf("tables.hex holds %0d words, %0d expected", table_words.size(), TABLE_WORDS));
  endtask

  task automatic load_case(input string name);
    logic [64:0] raw [$];
    bit found;
    string dir;

    dir = {"tests/cases/", name, "/"};
    case_name = name;
    read_hex_file({dir, "in.hex"}, 1'b1, found, in_words);
    read_hex_file({dir, "out.hex"}, 1'b1, found, out_words);
    read_hex_file({dir, "ring.hex"}, 1'b1, found, raw);
    ring_cmds.delete();
    foreach (raw[i])
      ring_cmds.push_back(raw[i][43:0]);
    read_hex_file({dir, "bins.hex"}, 1'b0, bins_known, raw);
    slice_bins.delete();
    if (bins_known) begin
      foreach (raw[i])
        slice_bins.push_back(int'(raw[i][31:0]));
    end
    read_hex_file({dir, "registers.hex"}, 1'b1, found, raw);
    slice_mbs.delete();
    slice_status.delete();
    foreach (raw[i]) begin
      slice_mbs.push_back(raw[i][63:32]);
      slice_status.push_back(raw[i][31:0]);
    end
    read_hex_file({dir, "pair_start.hex"}, 1'b1, found, raw);
    pair_start_least.delete();
    pair_start_most.delete();
    foreach (raw[i]) begin
      pair_start_least.push_back(int'(raw[i][15:8]));
      pair_start_most.push_back(int'(raw[i][7:0]));
    end

    in_slice_first.delete();
    in_slice_first.push_back(0);
    foreach (in_words[i])
      if (in_words[i][64])
        in_slice_first.push_back(i + 1);
    out_slice_first.delete();
    out_slice_first.push_back(0);
    foreach (out_words[i])
      if (out_words[i][64])
        out_slice_first.push_back(i + 1);

    group_first.delete();
    group_first.push_back(0);
    foreach (ring_cmds[i])
      if (ring_cmds[i] == 44'hfff00000000)
        group_first.push_back(i + 1);
    group_count = group_first.size() - 1;
    if (group_first[group_count] < ring_cmds.size()) begin
      group_first.push_back(ring_cmds.size());
      group_count++;
    end

    if (in_slice_first.size() - 1 != group_count || out_slice_first.size() - 1 != group_count)
      fail($sformatf("case %s: %0d ring groups, %0d input slices, %0d output slices", name, group_count,
                     in_slice_first.size() - 1, out_slice_first.size() - 1));
    if (bins_known && slice_bins.size() != group_count)
      fail($sformatf("case %s: bins.hex lists %0d slices, ring.hex %0d", name, slice_bins.size(), group_count));
    if (slice_mbs.size() != group_count)
      fail($sformatf("case %s: registers.hex lists %0d slices, ring.hex %0d", name, slice_mbs.size(), group_count));
    if (pair_start_least.size() != group_count)
      fail($sformatf("case %s: pair_start.hex lists %0d slices, ring.hex %0d", name, pair_start_least.size(),
                     group_count));
    note($sformatf("case %s: %0d slices, %0d input words, %0d output words", name, group_count, in_words.size(),
                   out_words.size()));
    reset_case_pointers();
  endtask

  // BITSTREAM SOURCE
  int     in_ptr;
  int     in_limit;
  int     in_gap_pct;
  bit     in_hold_in_reset;
  bit     in_stop;
  bit     in_drive_seen;
  bit     in_ready_seen;
  real    in_sample_time;
  longint in_first_cycle [int];
  longint last_input_cycle;

  // SYNTAX SINK
  int     out_ptr;
  int     out_limit;
  int     out_stall_pct;
  int     out_slow_pct;         // stalls in every second phase
  int     out_phase_cycles;
  bit     out_valid_seen;
  bit     out_ready_seen;
  logic [64:0] out_word_seen;
  real    out_sample_time;
  int     slice_end_count;
  bit     out_discard;
  int     out_discarded;
  longint slice_end_cycle [int];
  longint last_output_cycle;

  // PORT CHECKS
  real rst_fall_time;
  bit  decode_held;
  bit  scan_active;
  bit  quiet_output;

  function automatic int slice_of_input(input int index);
    for (int k = 0; k < in_slice_first.size() - 1; k++)
      if (index < in_slice_first[k + 1])
        return k;
    return in_slice_first.size() - 1;
  endfunction

  task automatic reset_case_pointers();
    in_ptr = 0;
    in_limit = 0;
    out_ptr = 0;
    out_limit = 0;
    slice_end_count = 0;
    slices_started = 0;
    in_first_cycle.delete();
    slice_end_cycle.delete();
  endtask

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(negedge clk) begin
    bit fire;
    bit reset_between;

    reset_between = (rst_fall_time > in_sample_time) || !rst_n;

    // A core reset empties the buffer, so input restarts at the first slice not yet started.
    if (reset_between && in_slice_first.size() > slices_started && in_ptr > in_slice_first[slices_started])
      in_ptr = in_slice_first[slices_started];

    // input transfer at the edge just passed
    fire = in_drive_seen && in_ready_seen && !reset_between && !scan_active;
    if (fire) begin
      int slice;

      slice = slice_of_input(in_ptr);
      if (in_ptr == in_slice_first[slice])
        in_first_cycle[slice] = clk_cycles;
      last_input_cycle = clk_cycles;
      in_ptr++;
    end

    if (bs_valid && !fire && !reset_between && !scan_active && !in_stop) begin
      // hold the word until it is taken
    end else if (in_ptr < in_limit && in_ptr < in_words.size() && (rst_n || in_hold_in_reset) && !scan_active && !in_stop &&
                 (in_gap_pct == 0 || $urandom_range(99) >= in_gap_pct)) begin
      bs_valid = 1'b1;
      {bs_last, bs_data} = in_words[in_ptr];
    end else begin
      bs_valid = 1'b0;
      bs_last = 1'b0;
      bs_data = '0;
    end
    in_drive_seen = bs_valid;
    in_ready_seen = (bs_ready === 1'b1);
    in_sample_time = $realtime;

    if (reset_acted && !scan_active && bs_ready !== 1'b0 && bs_ready !== 1'b1)
      fail("bs_ready is unknown");
    if (reset_acted && !scan_active && (!rst_n || decode_held) && bs_ready !== 1'b0)
      fail("bs_ready high while the decode side is in reset");
  end

  always @(negedge clk) begin
    bit fire;
    bit reset_between;

    reset_between = (rst_fall_time > out_sample_time) || !rst_n;

    // output transfer at the edge just passed
    fire = out_valid_seen && out_ready_seen && !reset_between && !scan_active;
    if (fire) begin
      last_output_cycle = clk_cycles;
      if (out_discard)
        out_discarded++;
      else if (quiet_output)
        fail($sformatf("output word %h during a quiet window", out_word_seen));
      else if (out_ptr >= out_limit || out_ptr >= out_words.size())
        fail($sformatf("unexpected output word %h (%0d words expected so far)", out_word_seen, out_limit));
      else begin
        if (out_word_seen !== out_words[out_ptr])
          fail($sformatf("case %s output word %0d: got %h, expected %h", case_name, out_ptr, out_word_seen,
                         out_words[out_ptr]));
        if (out_words[out_ptr][64]) begin
          slice_end_cycle[slice_end_count] = clk_cycles;
          slice_end_count++;
        end
        out_ptr++;
      end
    end

    // a stalled word must stay as it is
    if (out_valid_seen && !out_ready_seen && !reset_between && !scan_active && !decode_held && reset_acted) begin
      if (se_valid !== 1'b1)
        fail("se_valid dropped before the word was taken");
      else if ({se_last, se_data} !== out_word_seen)
        fail($sformatf("output word changed while stalled: %h became %h", out_word_seen, {se_last, se_data}));
    end

    if (out_phase_cycles > 0 && (clk_cycles / out_phase_cycles) % 2 == 1)
      se_ready = $urandom_range(99) >= out_slow_pct;
    else
      se_ready = (out_stall_pct == 0) || ($urandom_range(99) >= out_stall_pct);
    out_valid_seen = (se_valid === 1'b1);
    out_ready_seen = se_ready;
    out_word_seen = {se_last, se_data};
    out_sample_time = $realtime;

    if (reset_acted && !scan_active && se_valid !== 1'b0 && se_valid !== 1'b1)
      fail("se_valid is unknown");
    if (reset_acted && !scan_active && (!rst_n || decode_held) && se_valid !== 1'b0)
      fail("se_valid high while the decode side is in reset");
    if (reset_acted && !scan_active && scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h outside scan mode", scan_out));
  end

  // RING MASTER AND MONITOR
  typedef enum logic [1:0] {
    EXPECT_IDLE,
    EXPECT_WORD,
    EXPECT_FORWARD,
    EXPECT_RESPONSE
  } ring_expect_kind_t;

  typedef struct packed {
    ring_expect_kind_t kind;
    logic              sop;
    logic [31:0]       data;
  } ring_expect_t;

  typedef enum logic [1:0] {
    PACKET_FORWARD,
    PACKET_WRITE,
    PACKET_READ
  } packet_mode_t;

  logic [33:0]  ring_tx [$];
  logic [31:0]  ring_rx [$];
  logic [32:0]  ring_forwarded [$];
  ring_expect_t ring_expect_1;
  ring_expect_t ring_expect_2;
  int           packet_left;
  packet_mode_t packet_mode;
  int           ring_release_drop;
  bit           irq_must_be_low;
  longint       ring_cycles;
  int           ring_gap_pct;
  bit           ring_hold;      // the run drives ring_in itself

  function automatic ring_expect_t ring_predict(input logic [33:0] word);
    ring_expect_t expect_word;
    logic valid;
    logic sop;
    logic [31:0] data;

    {valid, sop, data} = word;
    expect_word = '{kind: EXPECT_IDLE, sop: 1'b0, data: 32'h0};
    if (!valid)
      return expect_word;
    if (sop) begin
      packet_left = int'(data[23:16]);
      if (data[31:28] == NODE_ADDR && data[27:26] == 2'd0) begin
        packet_mode = PACKET_WRITE;
      end else if (data[31:28] == NODE_ADDR && data[27:26] == 2'd1) begin
        packet_mode = PACKET_READ;
        expect_word = '{kind: EXPECT_WORD, sop: 1'b1, data: {data[31:28], 2'd2, data[25:0]}};
      end else begin
        packet_mode = PACKET_FORWARD;
        expect_word = '{kind: EXPECT_FORWARD, sop: 1'b1, data: data};
      end
    end else if (packet_left > 0) begin
      packet_left--;
      case (packet_mode)
        PACKET_WRITE: expect_word.kind = EXPECT_IDLE;
        PACKET_READ: expect_word.kind = EXPECT_RESPONSE;
        default: expect_word = '{kind: EXPECT_FORWARD, sop: 1'b0, data: data};
      endcase
    end else begin
      expect_word = '{kind: EXPECT_FORWARD, sop: 1'b0, data: data};
    end
    return expect_word;
  endfunction

  always @(negedge ring_rst_n) begin
    ring_expect_1 = '{kind: EXPECT_IDLE, sop: 1'b0, data: 32'h0};
    ring_expect_2 = '{kind: EXPECT_IDLE, sop: 1'b0, data: 32'h0};
    packet_left = 0;
    packet_mode = PACKET_FORWARD;
  end

  always @(negedge ring_clk) begin
    logic [33:0] word;

    ring_cycles++;

    // compare with the word sent two edges ago
    if (reset_acted && !scan_active) begin
      case (ring_expect_2.kind)
        EXPECT_IDLE:
          if (ring_out_valid !== 1'b0)
            fail($sformatf("ring_out word %h where the ring must be idle", ring_out_data));
        EXPECT_WORD, EXPECT_FORWARD:
          if ({ring_out_valid, ring_out_sop, ring_out_data} !== {1'b1, ring_expect_2.sop, ring_expect_2.data})
            fail($sformatf("ring_out %b %b %h, expected 1 %b %h", ring_out_valid, ring_out_sop, ring_out_data,
                           ring_expect_2.sop, ring_expect_2.data));
          else if (ring_expect_2.kind == EXPECT_FORWARD)
            ring_forwarded.push_back({ring_out_sop, ring_out_data});
        default:
          if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
            fail($sformatf("read response word missing (valid %b sop %b)", ring_out_valid, ring_out_sop));
          else
            ring_rx.push_back(ring_out_data);
      endcase
      if (ring_irq !== 1'b0 && ring_irq !== 1'b1)
        fail("ring_irq is unknown");
      if ((irq_must_be_low || !ring_rst_n) && ring_irq !== 1'b0)
        fail("ring_irq raised during a quiet window");
    end
    ring_expect_2 = ring_expect_1;

    // next word
    word = '0;
    if (ring_tx.size() > 0) begin
      if (ring_gap_pct == 0 || ring_tx[0][32] || $urandom_range(99) >= ring_gap_pct)
        word = ring_tx.pop_front();
    end
    if (!ring_hold)
      {ring_in_valid, ring_in_sop, ring_in_data} = word;
    if (!ring_rst_n || ring_release_drop > 0) begin
      ring_expect_1 = '{kind: EXPECT_IDLE, sop: 1'b0, data: 32'h0};
      if (ring_rst_n)
        ring_release_drop--;
    end else begin
      ring_expect_1 = ring_predict(word);
    end
  end

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_drain();
    int waited;

    waited = 0;
    while (ring_tx.size() > 0 && waited < 20000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_tx.size() > 0)
      fail("ring transmit queue does not drain");
  endtask

  function automatic logic [31:0] ring_header(input logic [3:0] node, input logic [1:0] opcode, input int length,
                                              input logic [11:0] address);
    return {node, opcode, 2'b00, 8'(length), 4'h0, address};
  endfunction

  task automatic ring_queue_packet(input logic [3:0] node, input logic [1:0] opcode, input logic [11:0] address,
                                   ref logic [31:0] words [$]);
    ring_tx.push_back({1'b1, 1'b1, ring_header(node, opcode, words.size(), address)});
    foreach (words[i])
      ring_tx.push_back({1'b1, 1'b0, words[i]});
  endtask

  task automatic ring_write_burst(input logic [11:0] address, ref logic [31:0] words [$]);
    ring_queue_packet(NODE_ADDR, 2'd0, address, words);
    ring_drain();
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] words [$];

    words.push_back(data);
    ring_write_burst(address, words);
  endtask

  task automatic ring_read_burst(input logic [11:0] address, input int count, output logic [31:0] words [$]);
    logic [31:0] zeros [$];
    int waited;

    for (int i = 0; i < count; i++)
      zeros.push_back(32'h0);
    ring_rx.delete();
    ring_queue_packet(NODE_ADDR, 2'd1, address, zeros);
    waited = 0;
    while (ring_rx.size() < count && waited < count + 64) begin
      @(negedge ring_clk);
      waited++;
    end
    words = ring_rx;
    ring_rx.delete();
    if (words.size() < count) begin
      fail($sformatf("ring read of %0d words at %h: %0d words came back", count, address, words.size()));
      while (words.size() < count)
        words.push_back(32'hxxxxxxxx);
    end
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] words [$];

    ring_read_burst(address, 1, words);
    data = words[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    expect_register(REG_STATUS, value, what);
  endtask

  // TABLE LOAD
  task automatic queue_table_load(input int first_word, input int word_count);
    logic [31:0] words [$];
    int w;

    w = first_word;
    while (w < first_word + word_count) begin
      int table_index;
      int offset;

      table_index = w / 230;
      offset = w % 230;
      words.delete();
      while (w < first_word + word_count && w / 230 == table_index) begin
        words.push_back(table_words[w]);
        w++;
      end
      ring_queue_packet(NODE_ADDR, 2'd0, REG_TABLE + 12'(256 * table_index + offset), words);
    end
  endtask

  task automatic load_tables();
    logic [31:0] words [$];
    logic [31:0] status;
    int polls;

    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, TABLE_WORDS);
    ring_drain();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_TABLES_VALID] !== 1'b1 && polls < 40);
    if (status[STATUS_TABLES_VALID] !== 1'b1)
      fail($sformatf("tables_valid not set after a complete load (STATUS %h)", status));
    if (status[STATUS_LOAD_CANCELLED] !== 1'b0)
      fail($sformatf("load_cancelled set after a complete load (STATUS %h)", status));
  endtask

  // TAP DRIVER
  real tap_capture_time;
  bit  scan_in_toggle;

  always @(negedge tck)
    if (scan_in_toggle)
      scan_in = 16'($urandom);

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;

    repeat (cycles) tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;

    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(input int length, input logic [255:0] value, output logic [255:0] captured);
    bit bit_out;

    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    bit unused;
    logic [255:0] captured;

    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift(4, 256'(code), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [255:0] value, output logic [255:0] captured);
    bit unused;

    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_capture_time = $realtime + TCK_PERIOD_NS / 4.0;
    tap_shift(length, value, captured);
  endtask

  // Shifts a register in two parts with a stay in Pause between them, and leaves through Pause and Exit2.
  task automatic tap_shift_paused(input int length, input int first_part, input logic [255:0] value,
                                  output logic [255:0] captured);
    bit bit_out;

    captured = '0;
    for (int i = 0; i < first_part; i++) begin
      tap_cycle(i == first_part - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = first_part; i < length; i++) begin
      tap_cycle(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction_paused(input logic [3:0] code);
    bit unused;
    logic [255:0] captured;

    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift_paused(4, 2, 256'(code), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR gave %b across Pause-IR, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data_paused(input int length, input int first_part, input logic [255:0] value,
                                 output logic [255:0] captured);
    bit unused;

    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift_paused(length, first_part, value, captured);
  endtask

  // Capture then straight to Exit1 and Update, so the captured value is written back unshifted.
  task automatic tap_capture_update(input bit instruction);
    bit unused;

    tap_cycle(1'b1, 1'b0, unused);
    if (instruction)
      tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic expect_idcode(input string what);
    logic [255:0] captured;

    tap_data(32, 256'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %h, expected %h", what, captured[31:0], IDCODE_VALUE));
  endtask

  // SCAN_MODE captures the present mode and writes the bit shifted in.
  task automatic scan_mode_access(input logic value, output logic captured_mode);
    logic [255:0] captured;

    tap_instruction(IR_SCAN_MODE);
    tap_data(1, 256'(value), captured);
    captured_mode = captured[0];
  endtask

  task automatic mbist_ctrl_access(input logic [16:0] value, output logic [16:0] captured_ctrl);
    logic [255:0] captured;

    tap_instruction(IR_MBIST_CTRL);
    tap_data(17, 256'(value), captured);
    captured_ctrl = captured[16:0];
  endtask

  // RESETS
  task automatic pulse_rst(input int cycles);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_rst();
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_rst();
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    ring_release_drop = RING_RELEASE_DROP;
  endtask

  task automatic pulse_ring_rst(input int cycles);
    assert_ring_rst();
    ring_wait(cycles);
    release_ring_rst();
  endtask

  task automatic pulse_trst(input int cycles);
    @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b1;
  endtask

  task automatic bring_up();
    bs_valid = 1'b0;
    bs_last = 1'b0;
    bs_data = '0;
    se_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    // Reset edges after time zero, so that a netlist started from random state sees them.
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    reset_acted = 1'b1;
    #200;
    @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b1;
    release_ring_rst();
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    ring_wait(8);
    tap_reset();
  endtask

  // SLICE PLAYER
  int     slices_started;
  logic [31:0] status_word;
  logic [31:0] ring_cfg_last [2];
  logic [31:0] irq_enable;
  bit     in_free;
  int     init_cycles_max;
  int     pair_start_max;
  longint measured_bins;
  longint measured_cycles;

  task automatic release_slice(input int slice);
    if (!in_free && in_slice_first[slice + 1] > in_limit)
      in_limit = in_slice_first[slice + 1];
    out_limit = out_slice_first[slice + 1];
  endtask

  // Sends the writes of one group and returns when its start command has left the bench.
  task automatic send_group(input int group);
    for (int i = group_first[group]; i < group_first[group + 1]; i++) begin
      logic [11:0] address;
      logic [31:0] data;

      {address, data} = ring_cmds[i];
      if (address == 12'hfff)
        continue;
      if (address == REG_IRQ_ENABLE)
        irq_enable = data & STATUS_PENDING;
      ring_write(address, data);
      if (address == REG_CONTROL && data[0]) begin
        release_slice(slices_started);
        slices_started++;
      end
    end
  endtask

  task automatic wait_slice_end(input int count, input int limit_cycles);
    int waited;

    waited = 0;
    while (slice_end_count < count && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (slice_end_count < count)
      fail($sformatf("case %s: slice %0d did not end within %0d cycles (%0d of %0d output words)", case_name,
                     count - 1, limit_cycles, out_ptr, out_limit));
  endtask

  task automatic check_slice_registers(input int slice);
    logic [31:0] status;
    logic [31:0] counters [$];
    logic [63:0] end_word;
    int polls;
    logic [31:0] expected;

    end_word = out_words[out_slice_first[slice + 1] - 1][63:0];
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_SLICE_BUSY] !== 1'b0 && polls < 20);

    expected = 32'h1 | (32'h1 << STATUS_SLICE_DONE) | (32'(end_word[56]) << STATUS_SLICE_ERROR);
    if (status !== expected)
      fail($sformatf("case %s slice %0d: STATUS %h after the slice, expected %h", case_name, slice, status, expected));
    ring_wait(2);
    if (irq_enable[STATUS_SLICE_DONE] && ring_irq !== 1'b1)
      fail("ring_irq low with slice_done pending and enabled");

    ring_read_burst(REG_SLICE_BINS, 6, counters);
    if (bins_known && counters[0] !== 32'(slice_bins[slice]))
      fail($sformatf("case %s slice %0d: SLICE_BINS %0d, the model decodes %0d", case_name, slice, counters[0],
                     slice_bins[slice]));
    if (counters[0] !== 32'h0 && (counters[1] === 32'h0 || counters[1] < (counters[0] + 1) / 2))
      fail($sformatf("slice %0d: SLICE_CYCLES %0d is too few for %0d bins", slice, counters[1], counters[0]));
    if (counters[2] === 32'h0 || counters[2] >= INIT_CYCLES_LIMIT)
      fail($sformatf("slice %0d: INIT_CYCLES %0d, limit under %0d", slice, counters[2], INIT_CYCLES_LIMIT));
    if (counters[3] > PAIR_START_LIMIT)
      fail($sformatf("slice %0d: PAIR_START_MAX %0d, limit %0d", slice, counters[3], PAIR_START_LIMIT));
    if (pair_start_least[slice] == pair_start_most[slice] && counters[3] !== 32'(pair_start_most[slice]))
      fail($sformatf("case %s slice %0d: PAIR_START_MAX %0d, the model gives %0d", case_name, slice, counters[3],
                     pair_start_most[slice]));
    if (pair_start_least[slice] != pair_start_most[slice] &&
        (counters[3] < 32'(pair_start_least[slice]) || counters[3] > 32'(pair_start_most[slice])))
      fail($sformatf("case %s slice %0d: PAIR_START_MAX %0d, the model gives %0d to %0d", case_name, slice,
                     counters[3], pair_start_least[slice], pair_start_most[slice]));
    if (counters[4] !== slice_mbs[slice])
      fail($sformatf("case %s slice %0d: SLICE_MBS %0d, the model completes %0d macroblocks", case_name, slice,
                     counters[4], slice_mbs[slice]));
    expected = {end_word[15:0], 12'h000, end_word[55:53], end_word[56]};
    if (slice_status[slice] !== expected)
      fail($sformatf("case %s slice %0d: registers.hex gives SLICE_STATUS %h, SLICE_END %h", case_name, slice,
                     slice_status[slice], end_word));
    if (counters[5] !== expected)
      fail($sformatf("case %s slice %0d: SLICE_STATUS %h, expected %h from SLICE_END %h", case_name, slice, counters[5],
                     expected, end_word));
    if (int'(counters[2]) > init_cycles_max)
      init_cycles_max = int'(counters[2]);
    if (int'(counters[3]) > pair_start_max)
      pair_start_max = int'(counters[3]);

    ring_write(REG_STATUS, STATUS_PENDING);
    expect_status(32'h1, $sformatf("slice %0d: STATUS after clearing", slice));
    if (ring_irq !== 1'b0)
      fail("ring_irq still high after the pending bits were cleared");
  endtask

  // Plays groups first to last of the loaded case, each to its slice end.
  task automatic play_groups(input int first, input int last);
    for (int g = first; g <= last; g++) begin
      int target;

      target = slices_started + 1;
      send_group(g);
      if (slices_started != target)
        fail($sformatf("case %s ring group %0d holds no single SLICE_START", case_name, g));
      wait_slice_end(target, 100000);
      check_slice_registers(target - 1);
    end
  endtask

  task automatic play_case(input string name);
    load_case(name);
    if (in_free)
      in_limit = in_words.size();
    play_groups(0, group_count - 1);
    wait_all_input();
  endtask

  task automatic wait_all_input();
    int waited;

    waited = 0;
    while ((in_ptr < in_limit || bs_valid) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (in_ptr < in_limit)
      fail($sformatf("case %s: input stalled at word %0d of %0d", case_name, in_ptr, in_limit));
  endtask

  // Moves both streams past a slice the decoder has dropped.
  task automatic abandon_slice(input int slice);
    in_ptr = in_slice_first[slice + 1];
    if (in_limit < in_ptr)
      in_limit = in_ptr;
    out_ptr = out_slice_first[slice + 1];
    out_limit = out_ptr;
    slice_end_count = slice + 1;
  endtask

  task automatic setup_ring();
    irq_enable = STATUS_PENDING;
    ring_write(REG_IRQ_ENABLE, irq_enable);
  endtask

  // Waits for no output for a number of cycles, the decoder having run out of input.
  task automatic wait_output_settled(input int quiet_cycles, input int limit_cycles);
    int waited;

    waited = 0;
    while ((clk_cycles - last_output_cycle < quiet_cycles || clk_cycles - last_input_cycle < quiet_cycles) &&
           waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // RUNS
  // Case names come from +case (a comma-separated list) or the run's default.
  task automatic case_list(input string default_cases, output string names [$]);
    string text;
    int start;

    if (!$value$plusargs("case=%s", text))
      text = default_cases;
    names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic run_stream(input string default_cases);
    string names [$];

    case_list(default_cases, names);
    load_table_file();
    setup_ring();
    load_tables();
    foreach (names[i])
      play_case(names[i]);
  endtask

  // Plays a case with input and output never stalled and measures its rate over the slices.
  task automatic measure_case(input string name, input string figure);
    real rate;

    play_case(name);
    measured_bins = 0;
    measured_cycles = 0;
    if (!bins_known)
      fail($sformatf("case %s has no bins.hex, so the rate cannot be measured", name));
    for (int k = 0; k < group_count && bins_known; k++) begin
      if (!in_first_cycle.exists(k) || !slice_end_cycle.exists(k))
        continue;
      measured_bins += slice_bins[k];
      measured_cycles += slice_end_cycle[k] - in_first_cycle[k];
    end
    if (measured_cycles > 0) begin
      rate = real'(measured_bins) / real'(measured_cycles);
      $display("FIGURE %s %0.3f", figure, rate);
      if (rate < RATE_LIMIT)
        fail($sformatf("case %s decodes %0.3f bins a cycle, at least %0.1f required", name, rate, RATE_LIMIT));
    end
  endtask

  task automatic run_workload();
    string name;

    if (!$value$plusargs("case=%s", name))
      name = "workload";
    load_table_file();
    setup_ring();
    load_tables();
    measure_case(name, "bins_per_cycle");
    $display("FIGURE cycles %0d", measured_cycles);
    $display("FIGURE init_cycles %0d", init_cycles_max);
    $display("FIGURE pair_start_max %0d", pair_start_max);
  endtask

  task automatic run_backpressure();
    load_table_file();
    setup_ring();
    load_tables();

    // Levels of 1 in every position give the most output words per bin, which the output FIFO must carry
    // at the full rate while nothing stalls.
    measure_case("dense_level1", "dense_bins_per_cycle");

    in_gap_pct = 30;
    out_stall_pct = 50;
    out_slow_pct = 90;
    out_phase_cycles = 3000;
    in_free = 1'b1;
    play_case("dense_level1");
    play_case("mbaff");
  endtask


  task automatic run_idle();
    string name;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int half;

    if (!$value$plusargs("case=%s", name))
      name = "short";
    load_table_file();
    setup_ring();
    load_tables();
    load_case(name);

    note("empty input before any slice");
    quiet_idle_window(1000, "before the first slice");

    note("starve slice 0 half way");
    send_group(0);
    half = (in_slice_first[0] + in_slice_first[1]) / 2;
    in_limit = half;
    wait_output_progress(0, 1);
    wait_output_settled(400, 40000);
    read_status(status_before);
    if (status_before[STATUS_SLICE_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h while slice 0 waits for input, slice_busy expected", status_before));
    if (out_ptr >= out_slice_first[1])
      fail("slice 0 ended before its input was complete");
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    quiet_idle_window(4000, "slice starved of input");
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    read_status(status_after);
    if (status_after !== status_before)
      fail($sformatf("STATUS changed from %h to %h while the slice waited for input", status_before, status_after));

    note("resume and finish");
    in_limit = in_slice_first[1];
    wait_slice_end(1, 100000);
    check_slice_registers(0);

    note("between slices");
    quiet_idle_window(1000, "between slices");
    play_groups(1, group_count - 1);
    wait_all_input();
  endtask

  task automatic quiet_idle_window(input int cycles, input string what);
    quiet_output = 1'b1;
    irq_must_be_low = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      if (se_valid !== 1'b0)
        fail($sformatf("se_valid high while idle (%s)", what));
    end
    quiet_output = 1'b0;
    irq_must_be_low = 1'b0;
  endtask

  // RING ACCESS
  task automatic ring_queue_words(input logic [3:0] node, input logic [1:0] opcode, input logic [11:0] address,
                                  input int count);
    logic [31:0] words [$];

    for (int i = 0; i < count; i++)
      words.push_back($urandom);
    ring_queue_packet(node, opcode, address, words);
  endtask

  task automatic expect_refused_start(input string what);
    logic [31:0] status;

    ring_write(REG_CONTROL, 32'h1);
    ring_wait(2);
    read_status(status);
    if (status[STATUS_START_REFUSED] !== 1'b1 || status[STATUS_SLICE_BUSY] !== 1'b0)
      fail($sformatf("%s: SLICE_START not refused (STATUS %h)", what, status));
    if (irq_enable[STATUS_START_REFUSED] && ring_irq !== 1'b1)
      fail($sformatf("%s: ring_irq low with start_refused pending and enabled", what));
    quiet_output = 1'b1;
    repeat (400) @(negedge clk);
    quiet_output = 1'b0;
    ring_write(REG_STATUS, STATUS_PENDING);
  endtask

  task automatic run_ring();
    string name;
    logic [31:0] words [$];
    logic [31:0] data;
    logic [31:0] status;
    int forwarded_before;

    if (!$value$plusargs("case=%s", name))
      name = "short";
    load_table_file();

    note("reset values and read-only behaviour");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_status(32'h0, "STATUS after reset");
    ring_read_burst(REG_SLICE_BINS, 6, words);
    foreach (words[i])
      if (words[i] !== 32'h0)
        fail($sformatf("register %h reads %h after reset", REG_SLICE_BINS + 12'(i), words[i]));
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_register(REG_SLICE_CFG0, 32'h0, "SLICE_CFG0 after reset");
    expect_register(REG_SLICE_CFG1, 32'h0, "SLICE_CFG1 after reset");
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    expect_register(REG_TABLE, 32'h0, "TABLE");
    expect_register(12'h123, 32'h0, "unmapped address");
    ring_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_STATUS, 32'hFFFFFFFF);
    expect_status(32'h0, "STATUS after writing ones");

    note("read-write registers, one packet for both slice parameter words");
    words.delete();
    words.push_back(32'hFFFFFFFF);
    words.push_back(32'h89ABCDEF);
    ring_write_burst(REG_SLICE_CFG0, words);
    ring_read_burst(REG_SLICE_CFG0, 2, words);
    if (words[0] !== 32'h03FFFFFF || words[1] !== 32'h89ABCDEF)
      fail($sformatf("SLICE_CFG0/1 read %h %h after writing FFFFFFFF 89ABCDEF", words[0], words[1]));
    ring_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    expect_register(REG_IRQ_ENABLE, STATUS_PENDING, "IRQ_ENABLE after writing ones");

    note("address wraps within a packet");
    ring_read_burst(12'hFFF, 2, words);
    if (words[0] !== 32'h0 || words[1] !== ID_VALUE)
      fail($sformatf("read across address FFF gave %h %h", words[0], words[1]));

    note("back-to-back packets with a read straight after a write");
    words.delete();
    words.push_back(32'h00000030);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_IRQ_ENABLE, words);
    ring_rx.delete();
    ring_queue_words(NODE_ADDR, 2'd1, REG_IRQ_ENABLE, 1);
    ring_queue_words(NODE_ADDR, 2'd1, REG_ID, 0);
    ring_queue_words(NODE_ADDR, 2'd1, REG_ID, 1);
    ring_drain();
    ring_wait(4);
    if (ring_rx.size() != 2 || ring_rx[0] !== 32'h30 || ring_rx[1] !== ID_VALUE)
      fail($sformatf("back-to-back read responses: %0d words", ring_rx.size()));
    ring_rx.delete();

    note("packets of other nodes and stray words pass unchanged");
    forwarded_before = ring_forwarded.size();
    ring_queue_words(4'd5, 2'd0, REG_SLICE_CFG0, 3);
    ring_queue_words(4'd0, 2'd1, REG_ID, 2);
    ring_queue_words(NODE_ADDR, 2'd2, REG_SLICE_CFG0, 2);
    ring_queue_words(NODE_ADDR, 2'd3, REG_SLICE_CFG1, 1);
    ring_tx.push_back({1'b1, 1'b0, 32'hDEADBEEF});
    ring_queue_words(4'd15, 2'd0, 12'hFFF, 255);
    ring_gap_pct = 30;
    ring_queue_words(4'd2, 2'd1, REG_ID, 4);
    ring_drain();
    ring_gap_pct = 0;
    ring_wait(4);
    if (ring_forwarded.size() - forwarded_before != 4 + 3 + 3 + 2 + 1 + 256 + 5)
      fail($sformatf("%0d words forwarded for other nodes, %0d sent", ring_forwarded.size() - forwarded_before,
                     4 + 3 + 3 + 2 + 1 + 256 + 5));
    expect_register(REG_SLICE_CFG0, 32'h03FFFFFF, "SLICE_CFG0 after packets for other nodes");

    note("a write split by idle cycles");
    ring_gap_pct = 50;
    words.delete();
    words.push_back(32'h12345678);
    words.push_back(32'h00ABCDEF);
    ring_write_burst(REG_SLICE_CFG0, words);
    ring_gap_pct = 0;
    ring_read_burst(REG_SLICE_CFG0, 2, words);
    if (words[0] !== 32'h02345678 || words[1] !== 32'h00ABCDEF)
      fail($sformatf("SLICE_CFG0/1 read %h %h after a write with gaps", words[0], words[1]));

    note("interrupt follows status and enable");
    irq_enable = 32'h0;
    ring_write(REG_IRQ_ENABLE, 32'h0);
    ring_write(REG_CONTROL, 32'h1);
    ring_wait(3);
    expect_status(32'h1 << STATUS_START_REFUSED, "SLICE_START with tables_valid clear");
    if (ring_irq !== 1'b0)
      fail("ring_irq high with every enable clear");
    ring_write(REG_IRQ_ENABLE, 32'h1 << STATUS_START_REFUSED);
    ring_wait(2);
    if (ring_irq !== 1'b1)
      fail("ring_irq low with start_refused pending and enabled");
    ring_write(REG_STATUS, 32'h1 << STATUS_START_REFUSED);
    ring_wait(2);
    if (ring_irq !== 1'b0)
      fail("ring_irq high after start_refused was cleared");
    irq_enable = STATUS_PENDING;
    ring_write(REG_IRQ_ENABLE, irq_enable);
    expect_refused_start("no tables loaded");

    note("out-of-order table word cancels the load");
    ring_write(REG_CONTROL, 32'h2);
    ring_write(REG_TABLE + 12'd1, table_words[1]);
    ring_wait(12);
    expect_status(32'h1 << STATUS_LOAD_CANCELLED, "load with an out-of-order word");

    note("each pending bit clears alone");
    ring_write(REG_CONTROL, 32'h1);
    ring_wait(3);
    expect_status((32'h1 << STATUS_LOAD_CANCELLED) | (32'h1 << STATUS_START_REFUSED), "two bits pending");
    ring_write(REG_STATUS, 32'h1 << STATUS_LOAD_CANCELLED);
    expect_status(32'h1 << STATUS_START_REFUSED, "after clearing load_cancelled alone");
    ring_write(REG_STATUS, 32'h1 << STATUS_START_REFUSED);
    expect_status(32'h0, "after clearing start_refused alone");

    note("load interrupted by the core reset");
    words.delete();
    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, 300);
    ring_drain();
    pulse_rst(12);
    ring_wait(8);
    queue_table_load(300, TABLE_WORDS - 300);
    ring_drain();
    ring_wait(12);
    expect_status(32'h1 << STATUS_LOAD_CANCELLED, "load interrupted by rst_n");
    ring_write(REG_STATUS, STATUS_PENDING);
    expect_refused_start("load interrupted by rst_n");

    note("core reset while table words stream in");
    words.delete();
    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, TABLE_WORDS);
    ring_wait(200);
    pulse_rst(12);
    ring_drain();
    ring_wait(12);
    expect_status(32'h1 << STATUS_LOAD_CANCELLED, "load with rst_n during its words");
    ring_write(REG_STATUS, STATUS_PENDING);

    note("LOAD_BEGIN while rst_n is low");
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    ring_wait(8);
    ring_write(REG_CONTROL, 32'h2);
    ring_wait(2);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    ring_wait(12);
    expect_status(32'h1 << STATUS_LOAD_CANCELLED, "LOAD_BEGIN during rst_n");
    ring_write(REG_STATUS, STATUS_PENDING);

    note("a second LOAD_BEGIN restarts the load, and a start in the same word is refused");
    words.delete();
    words.push_back(32'h3);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, 100);
    words.delete();
    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, TABLE_WORDS);
    ring_drain();
    ring_wait(12);
    read_status(status);
    if (status !== (32'h1 | (32'h1 << STATUS_START_REFUSED)))
      fail($sformatf("STATUS %h after a restarted load with a start beside LOAD_BEGIN", status));
    ring_write(REG_STATUS, STATUS_PENDING);

    // Two slices started back to back. The second slice's parameters and start reach the core while the
    // first initializes, so they must queue behind its start.
    load_case(name);
    if (group_count < 3)
      fail($sformatf("case %s needs at least 3 slices for the ring run", name));
    send_group_queued(0);
    send_group_queued(1);
    ring_queue_words(NODE_ADDR, 2'd1, REG_ID, 1);
    ring_queue_words(4'd7, 2'd0, REG_ID, 2);
    ring_drain();
    ring_rx.delete();
    wait_slice_end(2, 100000);
    check_slice_registers(1);
    play_groups(2, group_count - 1);
    wait_all_input();
  endtask

  // Queues a group's writes without waiting for them to leave.
  task automatic send_group_queued(input int group);
    for (int i = group_first[group]; i < group_first[group + 1]; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] words [$];

      {address, data} = ring_cmds[i];
      if (address == 12'hfff)
        continue;
      words.delete();
      words.push_back(data);
      ring_queue_packet(NODE_ADDR, 2'd0, address, words);
      if (address == REG_CONTROL && data[0]) begin
        release_slice(slices_started);
        slices_started++;
      end
    end
  endtask

  // Sends a group whose start must be refused.
  task automatic send_group_refused(input int group, input string what);
    logic [31:0] status;

    for (int i = group_first[group]; i < group_first[group + 1]; i++) begin
      logic [11:0] address;
      logic [31:0] data;

      {address, data} = ring_cmds[i];
      if (address != 12'hfff)
        ring_write(address, data);
    end
    ring_wait(3);
    read_status(status);
    if (status[STATUS_START_REFUSED] !== 1'b1 || status[STATUS_SLICE_BUSY] !== 1'b0)
      fail($sformatf("%s: SLICE_START not refused (STATUS %h)", what, status));
    quiet_output = 1'b1;
    repeat (400) @(negedge clk);
    quiet_output = 1'b0;
    ring_write(REG_STATUS, STATUS_PENDING);
  endtask

  // RESETS
  int next_group;

  task automatic next_slice_ready();
    if (next_group >= group_count) begin
      wait_all_input();
      load_case(case_name);
      next_group = 0;
    end
  endtask

  task automatic play_next();
    next_slice_ready();
    play_groups(next_group, next_group);
    next_group++;
  endtask

  task automatic expect_ring_kept(input string what);
    logic [31:0] words [$];

    expect_register(REG_IRQ_ENABLE, irq_enable, what);
    ring_read_burst(REG_SLICE_CFG0, 2, words);
    if (words[0][25:0] !== ring_cfg_last[0][25:0] || words[1] !== ring_cfg_last[1])
      fail($sformatf("%s: SLICE_CFG0/1 read %h %h, last written %h %h", what, words[0], words[1],
                     ring_cfg_last[0], ring_cfg_last[1]));
  endtask

  task automatic note_group_cfg(input int group);
    for (int i = group_first[group]; i < group_first[group + 1]; i++) begin
      if (ring_cmds[i][43:32] == REG_SLICE_CFG0)
        ring_cfg_last[0] = ring_cmds[i][31:0];
      if (ring_cmds[i][43:32] == REG_SLICE_CFG1)
        ring_cfg_last[1] = ring_cmds[i][31:0];
    end
  endtask

  task automatic core_reset_at_idle(input int cycles, input string what);
    quiet_output = 1'b1;
    irq_must_be_low = 1'b1;
    pulse_rst(cycles);
    repeat (600) @(negedge clk);
    expect_status(32'h1, what);
    expect_ring_kept(what);
    quiet_output = 1'b0;
    irq_must_be_low = 1'b0;
  endtask

  task automatic ring_reset_at_idle(input string what);
    logic [31:0] words [$];

    quiet_output = 1'b1;
    ring_tx.delete();
    assert_ring_rst();
    ring_wait(6);
    release_ring_rst();

    // a read whose header meets the synchronized release, then one that must be answered
    ring_queue_words(NODE_ADDR, 2'd1, REG_ID, 1);
    ring_rx.delete();
    ring_queue_words(NODE_ADDR, 2'd1, REG_ID, 1);
    ring_drain();
    ring_wait(4);
    if (ring_rx.size() != 1 || ring_rx[0] !== ID_VALUE)
      fail($sformatf("%s: read after the ring reset gave %0d words", what, ring_rx.size()));
    ring_rx.delete();

    expect_status(32'h0, what);
    expect_register(REG_IRQ_ENABLE, 32'h0, what);
    ring_read_burst(REG_SLICE_CFG0, 2, words);
    if (words[0] !== 32'h0 || words[1] !== 32'h0)
      fail($sformatf("%s: SLICE_CFG0/1 read %h %h", what, words[0], words[1]));
    ring_read_burst(REG_SLICE_BINS, 6, words);
    foreach (words[i])
      if (words[i] !== 32'h0)
        fail($sformatf("%s: register %h reads %h", what, REG_SLICE_BINS + 12'(i), words[i]));
    repeat (200) @(negedge clk);
    quiet_output = 1'b0;
    irq_enable = 32'h0;
    expect_refused_start(what);
    setup_ring();
    load_tables();
  endtask

  // Complemented table words, so that any of them left in the tables spoils a later decode.
  task automatic queue_spoiled_load();
    logic [31:0] words [$];

    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    for (int t = 0; t < 4; t++) begin
      words.delete();
      for (int w = 0; w < 230; w++)
        words.push_back(~table_words[230 * t + w]);
      ring_queue_packet(NODE_ADDR, 2'd0, REG_TABLE + 12'(256 * t), words);
    end
  endtask

  // Waits until a load has completed or been cancelled, then compares STATUS.
  task automatic expect_load_result(input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;

    ring_drain();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_TABLES_VALID] !== 1'b1 && polls < 40);
    if (status !== value)
      fail($sformatf("%s: STATUS %h after the load, expected %h", what, status, value));
  endtask

  // Moves to a reset edge in mid-load: the index sets how far the load has run, the clk edge after the last ring
  // edge and the phase within that clk cycle.
  task automatic wait_load_phase(input int index);
    ring_wait(60 + 173 * index);
    @(posedge ring_clk);
    repeat (index) @(posedge clk);
    #(clk_period_ns * (0.1 + 0.21 * real'(index)));
  endtask

  task automatic ring_reset_in_load(input int index);
    logic [31:0] words [$];
    string what;

    what = $sformatf("ring_rst_n in mid-load, phase %0d", index);
    note(what);
    quiet_output = 1'b1;
    queue_spoiled_load();
    wait_load_phase(index);
    ring_rst_n = 1'b0;
    ring_wait(1 + index);

    // Two stray words meet the release and must be dropped. The load that follows has its header at the first
    // edge the node handles, so its LOAD_BEGIN is the first write into the core after the reset.
    @(posedge ring_clk);
    ring_tx.delete();
    ring_tx.push_back({1'b1, 1'b0, 32'hD1CE0001});
    ring_tx.push_back({1'b1, 1'b0, 32'hD1CE0002});
    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, TABLE_WORDS);
    #(RING_PERIOD_NS * 0.75);
    ring_rst_n = 1'b1;
    ring_release_drop = RING_RELEASE_DROP;

    expect_load_result(32'h1, what);
    expect_register(REG_IRQ_ENABLE, 32'h0, what);
    ring_read_burst(REG_SLICE_CFG0, 2, words);
    if (words[0] !== 32'h0 || words[1] !== 32'h0)
      fail($sformatf("%s: SLICE_CFG0/1 read %h %h", what, words[0], words[1]));
    ring_read_burst(REG_SLICE_BINS, 6, words);
    foreach (words[i])
      if (words[i] !== 32'h0)
        fail($sformatf("%s: register %h reads %h", what, REG_SLICE_BINS + 12'(i), words[i]));
    quiet_output = 1'b0;
    irq_enable = 32'h0;
    setup_ring();
    next_slice_ready();
    note_group_cfg(next_group);
    play_next();
  endtask

  task automatic core_reset_in_load(input int index);
    logic [31:0] words [$];
    logic [31:0] status;
    string what;

    what = $sformatf("rst_n in mid-load, phase %0d", index);
    note(what);
    quiet_output = 1'b1;
    queue_spoiled_load();
    wait_load_phase(index);
    rst_n = 1'b0;

    // Odd steps hold the reset long enough to see the cancel and clear it while the core is still down.
    if (index % 2 == 1) begin
      ring_wait(4);
      ring_tx.delete();
      read_status(status);
      if (status !== (32'h1 << STATUS_LOAD_CANCELLED))
        fail($sformatf("%s: STATUS %h while rst_n is low, load_cancelled alone expected", what, status));
      ring_write(REG_STATUS, STATUS_PENDING);
      expect_status(32'h0, what);
    end else begin
      repeat (3 + 7 * index) @(negedge clk);
    end

    // A LOAD_BEGIN sampled at the first ring edge after the release is dropped and cancels its load. The one
    // sampled at the sixth edge is taken, and its table words follow at once.
    @(posedge ring_clk);
    ring_tx.delete();
    words.push_back(32'h2);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    repeat (3) ring_tx.push_back(34'h0);
    ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
    queue_table_load(0, TABLE_WORDS);
    #(RING_PERIOD_NS * 1.25);
    @(posedge clk);
    #(clk_period_ns * (0.94 - 0.21 * real'(index)));
    rst_n = 1'b1;

    expect_load_result((32'h1 << STATUS_LOAD_CANCELLED) | 32'h1, what);
    expect_ring_kept(what);
    ring_write(REG_STATUS, STATUS_PENDING);
    quiet_output = 1'b0;
    next_slice_ready();
    note_group_cfg(next_group);
    play_next();
  endtask

  task automatic run_resets();
    string name;
    logic [31:0] status;
    int k;
    logic [16:0] ctrl;

    if (!$value$plusargs("case=%s", name))
      name = "short";
    load_table_file();
    setup_ring();
    load_tables();
    load_case(name);
    next_group = 0;

    note("core reset at idle, after an even and an odd number of events");
    note_group_cfg(next_group);
    play_next();
    core_reset_at_idle(20, "rst_n at idle after an even event count");
    note_group_cfg(next_group);
    play_next();
    core_reset_at_idle(20, "rst_n at idle after an odd event count");

    // A three-cycle pulse clears the FIFO read side well before the ring side sees it, which would replay old
    // entries if the pointers were not cleared on both sides.
    core_reset_at_idle(3, "three-cycle rst_n pulse");
    note_group_cfg(next_group);
    play_next();

    note("input offered through the reset and a start written at once after it");
    next_slice_ready();
    k = slices_started;
    in_hold_in_reset = 1'b1;
    in_limit = in_slice_first[k + 1];
    pulse_rst(10);
    ring_write(REG_CONTROL, 32'h1);
    ring_wait(2);
    read_status(status);
    if (status[STATUS_START_REFUSED] !== 1'b1 || status[STATUS_SLICE_BUSY] !== 1'b0)
      fail($sformatf("SLICE_START right after rst_n not refused (STATUS %h)", status));
    ring_write(REG_STATUS, STATUS_PENDING);
    in_hold_in_reset = 1'b0;
    ring_wait(4);
    note_group_cfg(next_group);
    play_next();

    note("core reset in mid-slice");
    next_slice_ready();
    k = slices_started;
    send_group(next_group);
    wait_output_progress(k, 20);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    abandon_slice(k);
    quiet_output = 1'b1;
    irq_must_be_low = 1'b1;
    repeat (10) @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    repeat (600) @(negedge clk);
    expect_status(32'h1, "rst_n in mid-slice");
    quiet_output = 1'b0;
    irq_must_be_low = 1'b0;
    next_group++;
    play_next();

    note("ring reset at idle, after both event parities");
    ring_reset_at_idle("ring_rst_n at idle");
    note_group_cfg(next_group);
    play_next();
    ring_reset_at_idle("ring_rst_n at idle after one more slice");
    play_next();

    note("ring reset in mid-slice: the slice completes, its end is not reported");
    next_slice_ready();
    k = slices_started;
    send_group(next_group);
    next_group++;
    wait_output_progress(k, 20);
    ring_tx.delete();
    assert_ring_rst();
    ring_wait(10);
    release_ring_rst();
    wait_slice_end(k + 1, 100000);
    ring_wait(20);
    expect_status(32'h0, "ring_rst_n in mid-slice");
    expect_register(REG_SLICE_BINS, 32'h0, "ring_rst_n in mid-slice");
    irq_enable = 32'h0;
    setup_ring();

    note("ring reset in mid-load, then the rest of the words without LOAD_BEGIN");
    begin
      logic [31:0] words [$];

      words.push_back(32'h2);
      ring_queue_packet(NODE_ADDR, 2'd0, REG_CONTROL, words);
      queue_table_load(0, 500);
      ring_wait(300);
      ring_tx.delete();
      assert_ring_rst();
      ring_wait(4);
      release_ring_rst();
      ring_wait(4);
      setup_ring();
      queue_table_load(300, TABLE_WORDS - 300);
      ring_drain();
      ring_wait(12);
      read_status(status);
      if (status[STATUS_TABLES_VALID] !== 1'b0)
        fail($sformatf("tables_valid set after a load cut by ring_rst_n (STATUS %h)", status));
      expect_refused_start("load cut by ring_rst_n");
    end
    load_tables();
    play_next();

    note("each reset alone in mid-load at five phases against clk");
    for (int i = 0; i < 5; i++)
      ring_reset_in_load(i);
    for (int i = 0; i < 5; i++)
      core_reset_in_load(i);

    note("TAP reset in mid-slice, with an access in its first cycle after");
    next_slice_ready();
    k = slices_started;
    send_group(next_group);
    next_group++;
    wait_output_progress(k, 20);
    pulse_trst(4);
    tap_idle(4);
    expect_idcode("first access after trst_n");
    wait_slice_end(k + 1, 100000);
    check_slice_registers(k);

    note("TAP reset clears bist mode, which held the decode side");
    mbist_ctrl_access(MBIST_ENTER, ctrl);
    repeat (20) @(negedge clk);
    decode_held = 1'b1;
    repeat (200) @(negedge clk);
    decode_held = 1'b0;
    pulse_trst(4);
    tap_reset();
    mbist_ctrl_access(17'h0, ctrl);
    if (ctrl[1:0] !== 2'b00)
      fail($sformatf("MBIST_CTRL captures %h after trst_n, bist mode and busy expected clear", ctrl));
    read_status(status);
    if (status[STATUS_TABLES_VALID] !== 1'b0)
      fail($sformatf("tables_valid still set after bist mode (STATUS %h)", status));
    pulse_rst(10);
    ring_wait(6);
    load_tables();
    play_next();
    wait_all_input();
  endtask

  task automatic wait_output_progress(input int slice, input int words);
    int waited;
    int target;

    target = out_slice_first[slice] + words;
    if (target > out_slice_first[slice + 1] - 2)
      target = (out_slice_first[slice] + out_slice_first[slice + 1]) / 2;
    waited = 0;
    while (out_ptr < target && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (out_ptr < target)
      fail($sformatf("slice %0d gave no output before the reset", slice));
  endtask

  // MEMORY BIST
  task automatic bist_poll_idle(input logic [16:0] setting, input string what);
    logic [16:0] ctrl;
    int polls;

    polls = 0;
    do begin
      mbist_ctrl_access(setting, ctrl);
      polls++;
    end while (ctrl[1] === 1'b1 && polls < 400);
    if (ctrl[1] !== 1'b0)
      fail($sformatf("%s: BIST still busy after 400 polls", what));
  endtask

  task automatic expect_bist_status(input logic overall, input logic [12:0] macros, input string what);
    logic [255:0] captured;

    tap_instruction(IR_MBIST_STATUS);
    tap_data(131, 256'h0, captured);
    if (captured[0] !== overall || captured[13:1] !== macros || captured[130:14] !== '0)
      fail($sformatf("%s: MBIST_STATUS %h, expected done %b, macros %h and no failure", what, captured[130:0],
                     overall, macros));
  endtask

  // Runs the macros of a mask on the backgrounds that the setting chooses, already in bist mode.
  task automatic bist_partial_run(input logic [16:0] setting, input string what);
    logic [16:0] ctrl;

    mbist_ctrl_access(setting, ctrl);
    mbist_ctrl_access(setting | 17'h2, ctrl);
    if (ctrl !== setting)
      fail($sformatf("%s: MBIST_CTRL captures %h on the start scan, expected %h", what, ctrl, setting));
    tap_idle(40);
    bist_poll_idle(setting, what);
    expect_bist_status(1'b1, setting[16:4], what);
  endtask

  // The full run's A_BIST_EN rises on the eighth clk edge after the start edge (four to take the toggle, four with
  // the memory clocks on) and falls 5,125 cycles later. The power window of the all-macro run is placed there.
  task automatic print_bist_window(input real start_time);
    #(start_time - $realtime);
    repeat (8) @(posedge clk);
    $display("FIGURE bist_window_start_ns %0.3f", $realtime);
    repeat (5125) @(posedge clk);
    $display("FIGURE bist_window_end_ns %0.3f", $realtime);
  endtask

  task automatic run_bist();
    string name;
    logic [16:0] ctrl;
    logic [255:0] captured;
    logic mode;
    real start_time;
    real done_time;
    int polls;
    int k;
    int bist_cycles;

    if (!$value$plusargs("case=%s", name))
      name = "short";
    load_table_file();
    setup_ring();
    load_tables();
    load_case(name);
    next_group = 0;
    play_next();

    note("enter bist mode while a slice decodes");
    next_slice_ready();
    k = slices_started;
    send_group(next_group);
    next_group++;
    wait_output_progress(k, 10);
    tap_reset();
    mbist_ctrl_access(MBIST_ENTER, ctrl);
    if (ctrl[1:0] !== 2'b00)
      fail($sformatf("MBIST_CTRL captures %h before bist mode", ctrl));
    in_stop = 1'b1;
    out_discard = 1'b1;
    repeat (20) @(negedge clk);
    abandon_slice(k);
    decode_held = 1'b1;
    in_stop = 1'b0;
    out_discard = 1'b0;

    note("scan mode is refused while bist mode is set");
    scan_mode_access(1'b1, mode);
    scan_mode_access(1'b0, mode);
    if (mode !== 1'b0)
      fail("SCAN_MODE set while bist mode was on");

    note("full March C- run on every macro");
    mbist_ctrl_access(MBIST_START, ctrl);
    start_time = $realtime + TCK_PERIOD_NS / 4.0;
    fork
      print_bist_window(start_time);
    join_none
    if (ctrl !== MBIST_ENTER)
      fail($sformatf("MBIST_CTRL captures %h on the start scan, expected %h", ctrl, MBIST_ENTER));
    tap_idle(600);
    polls = 0;
    do begin
      mbist_ctrl_access(MBIST_ENTER, ctrl);
      polls++;
    end while (ctrl[1] === 1'b1 && polls < 400);
    done_time = tap_capture_time;
    if (ctrl[1] !== 1'b0)
      fail("BIST still busy after 20,000 cycles");
    bist_cycles = int'((done_time - start_time) / clk_period_ns);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles >= 20000)
      fail($sformatf("BIST took %0d cycles, limit 20,000", bist_cycles));

    tap_instruction(IR_MBIST_STATUS);
    tap_data(131, 256'h0, captured);
    if (captured[0] !== 1'b1 || captured[13:1] !== 13'h1FFF || captured[130:14] !== '0)
      fail($sformatf("MBIST_STATUS %h, expected done, every macro done and no failure", captured[130:0]));

    note("runs on the context banks alone, on one background each");
    bist_partial_run(17'h00609, "context banks, checkerboard");
    bist_partial_run(17'h00201, "context bank 0, no background bit");

    note("a run aborted by clearing bist mode is answered with every done bit clear");
    mbist_ctrl_access(MBIST_START, ctrl);
    tap_idle(40);
    decode_held = 1'b0;
    mbist_ctrl_access(17'h1FFFC, ctrl);
    if (ctrl[1:0] !== 2'b11)
      fail($sformatf("MBIST_CTRL captures %h 40 test clocks after a start, bist mode and busy expected", ctrl));
    bist_poll_idle(17'h1FFFC, "run aborted by clearing bist mode");
    expect_bist_status(1'b0, 13'h0, "run aborted by clearing bist mode");

    note("a run aborted by Test-Logic-Reset is answered the same way");
    mbist_ctrl_access(MBIST_ENTER, ctrl);
    repeat (20) @(negedge clk);
    decode_held = 1'b1;
    mbist_ctrl_access(MBIST_START, ctrl);
    tap_idle(40);
    decode_held = 1'b0;
    tap_reset();
    bist_poll_idle(17'h0, "run aborted by Test-Logic-Reset");
    expect_bist_status(1'b0, 13'h0, "run aborted by Test-Logic-Reset");

    note("leave bist mode; the tables now hold test patterns");
    decode_held = 1'b0;
    mbist_ctrl_access(17'h0, ctrl);
    pulse_trst(4);
    tap_reset();
    pulse_rst(10);
    ring_wait(8);
    read_status(status_word);
    if (status_word[STATUS_TABLES_VALID] !== 1'b0)
      fail($sformatf("tables_valid set after BIST (STATUS %h)", status_word));
    next_slice_ready();
    note_group_cfg(next_group);
    send_group_refused(next_group, "slice start after BIST without a reload");
    pulse_ring_rst(4);
    ring_wait(4);
    setup_ring();
    load_tables();
    play_next();

    note("a run cut short by trst_n leaves no result");
    mbist_ctrl_access(MBIST_ENTER, ctrl);
    repeat (20) @(negedge clk);
    decode_held = 1'b1;
    mbist_ctrl_access(MBIST_START, ctrl);
    tap_idle(100);
    mbist_ctrl_access(MBIST_ENTER, ctrl);
    if (ctrl[1] !== 1'b1)
      fail("BIST not busy 100 test clocks after its start");
    decode_held = 1'b0;
    pulse_trst(4);
    tap_reset();
    tap_instruction(IR_MBIST_STATUS);
    tap_data(131, 256'h0, captured);
    if (captured[13:0] !== 14'h0)
      fail($sformatf("MBIST_STATUS %h after a run cut by trst_n, done bits expected clear", captured[130:0]));
    mbist_ctrl_access(17'h0, ctrl);
    if (ctrl[1:0] !== 2'b00)
      fail($sformatf("MBIST_CTRL captures %h after trst_n", ctrl));
    pulse_rst(10);
    pulse_ring_rst(4);
    ring_wait(4);
    setup_ring();
    load_tables();
    play_next();
    wait_all_input();
  endtask

  // SCAN ENTRY
  task automatic run_scan();
    string name;
    logic [255:0] captured;
    logic [16:0] ctrl;
    logic mode;

    if (!$value$plusargs("case=%s", name))
      name = "short";

    note("identification and bypass");
    expect_idcode("IDCODE after Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    tap_data(9, 256'h0A5, captured);
    if (captured[8:0] !== 9'h14A)
      fail($sformatf("BYPASS shifted out %h, expected 14A", captured[8:0]));
    tap_instruction(4'h7);
    tap_data(5, 256'h13, captured);
    if (captured[4:0] !== 5'h06)
      fail($sformatf("unused instruction 7 shifted out %h, expected the bypass register", captured[4:0]));
    tap_instruction(IR_IDCODE);
    expect_idcode("IDCODE instruction");

    note("scans across Pause-IR and Pause-DR, and updates without a shift");
    tap_instruction_paused(IR_BYPASS);
    tap_data_paused(9, 4, 256'h0A5, captured);
    if (captured[8:0] !== 9'h14A)
      fail($sformatf("BYPASS across Pause-DR shifted out %h, expected 14A", captured[8:0]));
    tap_capture_update(1'b1);
    expect_idcode("instruction loaded from Capture-IR alone");
    tap_data_paused(32, 13, 256'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE across Pause-DR reads %h, expected %h", captured[31:0], IDCODE_VALUE));
    tap_capture_update(1'b0);
    expect_idcode("IDCODE after a capture and update without a shift");

    note("functional decode with scan inputs moving");
    load_table_file();
    setup_ring();
    load_tables();
    load_case(name);
    next_group = 0;
    scan_in_toggle = 1'b1;
    play_next();
    scan_in_toggle = 1'b0;

    note("enter scan mode");
    scan_mode_access(1'b1, mode);
    scan_active = 1'b1;
    if (mode !== 1'b0)
      fail("SCAN_MODE captured 1 before scan entry");
    scan_mode_access(1'b1, mode);
    if (mode !== 1'b1)
      fail("SCAN_MODE captured 0 after scan entry");
    tap_capture_update(1'b0);
    mbist_ctrl_access(MBIST_ENTER, ctrl);
    mbist_ctrl_access(17'h0, ctrl);
    if (ctrl[0] !== 1'b0)
      fail("bist mode set while scan mode was on");

    note("shift and capture clocks with TMS held at 0");
    scan_en = 1'b1;
    scan_in_toggle = 1'b1;
    tap_idle(64);
    scan_en = 1'b0;
    tap_idle(2);
    scan_in_toggle = 1'b0;
    scan_in = '0;

    // The shift leaves the ring node's state undefined. In scan mode the raw ring_rst_n reaches the node, so the
    // tester's reset in capture brings it to idle, where a stray word is forwarded. ring_clk is stopped, so only
    // tck can move the word.
    note("ring_rst_n in capture, then the ring tree runs on tck, so a stray word passes on test clocks");
    ring_hold = 1'b1;
    ring_clk_stopped = 1'b1;
    @(negedge tck);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge tck);
    ring_rst_n = 1'b1;
    @(negedge tck);
    {ring_in_valid, ring_in_sop, ring_in_data} = {1'b1, 1'b0, 32'hC0DE5CA5};
    repeat (4) @(negedge tck);
    if ({ring_out_valid, ring_out_sop, ring_out_data} !== {1'b1, 1'b0, 32'hC0DE5CA5})
      fail($sformatf("ring_out %b %b %h in scan mode, expected the stray word forwarded", ring_out_valid, ring_out_sop,
                     ring_out_data));
    {ring_in_valid, ring_in_sop, ring_in_data} = '0;
    repeat (4) @(negedge tck);
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid still high in scan mode after the stray word");
    ring_clk_stopped = 1'b0;
    ring_hold = 1'b0;

    note("leave scan mode, then all three resets");
    scan_mode_access(1'b0, mode);
    if (mode !== 1'b1)
      fail("SCAN_MODE captured 0 while in scan mode");
    scan_mode_access(1'b0, mode);
    if (mode !== 1'b0)
      fail("SCAN_MODE captured 1 after leaving scan mode");

    note("enter scan mode again and leave it by trst_n");
    scan_mode_access(1'b1, mode);
    scan_mode_access(1'b1, mode);
    if (mode !== 1'b1)
      fail("SCAN_MODE captured 0 after the second scan entry");
    pulse_trst(4);
    tap_reset();
    scan_mode_access(1'b0, mode);
    if (mode !== 1'b0)
      fail("SCAN_MODE captured 1 after trst_n");
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(negedge clk);
    scan_active = 1'b0;
    ring_tx.delete();
    @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b1;
    release_ring_rst();
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    ring_wait(8);
    tap_reset();
    expect_status(32'h0, "STATUS after scan mode and resets");
    irq_enable = 32'h0;
    next_slice_ready();
    note_group_cfg(next_group);
    send_group_refused(next_group, "slice start after scan mode without a reload");
    setup_ring();
    load_tables();
    play_next();
    while (next_group < group_count)
      play_next();
    wait_all_input();
  endtask

  // TEST SELECTION
  initial begin
    error_count = 0;
    first_error = "";
    reset_acted = 1'b0;
    clk_cycles = 0;
    ring_cycles = 0;
    watchdog_ns = 1.5e6;
    in_gap_pct = 0;
    out_stall_pct = 0;
    out_slow_pct = 0;
    out_phase_cycles = 0;
    ring_gap_pct = 0;
    ring_hold = 1'b0;
    in_hold_in_reset = 1'b0;
    in_stop = 1'b0;
    out_discard = 1'b0;
    out_discarded = 0;
    scan_in_toggle = 1'b0;
    tap_capture_time = 0.0;
    in_free = 1'b0;
    in_drive_seen = 1'b0;
    in_ready_seen = 1'b0;
    in_sample_time = 0.0;
    out_valid_seen = 1'b0;
    out_ready_seen = 1'b0;
    out_word_seen = '0;
    out_sample_time = 0.0;
    rst_fall_time = 0.0;
    decode_held = 1'b0;
    scan_active = 1'b0;
    quiet_output = 1'b0;
    irq_must_be_low = 1'b0;
    ring_release_drop = 0;
    packet_left = 0;
    packet_mode = PACKET_FORWARD;
    ring_expect_1 = '{kind: EXPECT_IDLE, sop: 1'b0, data: 32'h0};
    ring_expect_2 = '{kind: EXPECT_IDLE, sop: 1'b0, data: 32'h0};
    last_input_cycle = 0;
    last_output_cycle = 0;
    init_cycles_max = 0;
    pair_start_max = 0;
    irq_enable = 32'h0;
    reset_case_pointers();

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (test_name == "resets")
      watchdog_ns = 3.0e6;
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));

    bring_up();
    case (test_name)
      "workload": run_workload();
      "mbaff": run_stream("mbaff");
      "frame": run_stream("frame,monochrome,damaged");
      "field": run_stream("field");
      "pcm": run_stream("pcm");
      "backpressure": run_backpressure();
      "width": run_stream("width");
      "idle": run_idle();
      "ring": run_ring();
      "resets": run_resets();
      "bist": run_bist();
      "scan": run_scan();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
