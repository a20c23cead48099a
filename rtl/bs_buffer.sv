// Bitstream buffer: input skid, circular word buffer in SRAM and the bit window of the engine.
module bs_buffer (
  input  logic        clk_io,       // ungated clock of the input skid
  input  logic        clk,          // bitstream buffer region clock
  input  logic        rst_n,
  input  logic        srst,

  // BITSTREAM IN
  input  logic [63:0] bs_data,
  input  logic        bs_last,
  input  logic        bs_valid,
  output logic        bs_ready,

  // BIT WINDOW
  output logic [95:0] win_data,
  output logic [6:0]  win_count,
  output logic        win_last,
  output logic [2:0]  bit_phase,
  input  logic [4:0]  consume,
  input  logic        slice_flush,
  output logic        active,

  // MACRO BIST
  input  logic        bsbuf_bist_en,
  input  logic        bsbuf_bist_men,
  input  logic        bsbuf_bist_wen,
  input  logic        bsbuf_bist_ren,
  input  logic [7:0]  bsbuf_bist_addr,
  input  logic [63:0] bsbuf_bist_din,
  output logic [63:0] bsbuf_rdata
);

  // INPUT SKID
  // Two entries written straight from the pins. The region side owns the
  // read pointer, so a stopped region clock only holds words back.
  logic [63:0] skid_data [2];
  logic        skid_last [2];
  logic [1:0]  skid_wr;
  logic [1:0]  skid_rd;
  logic [1:0]  skid_wr_next;
  logic        skid_accept;
  logic        skid_pop;
  logic [1:0]  skid_fill;

  assign skid_accept = bs_valid && bs_ready;
  assign skid_wr_next = skid_wr + 2'(skid_accept);

  always_ff @(posedge clk_io or negedge rst_n) begin
    if (!rst_n) begin
      skid_wr <= '0;
      bs_ready <= 1'b0;
    end else begin
      skid_wr <= skid_wr_next;
      bs_ready <= ((skid_wr_next - skid_rd) < 2'd2);
    end
  end

  always_ff @(posedge clk_io) begin
    if (skid_accept) begin
      skid_data[skid_wr[0]] <= bs_data;
      skid_last[skid_wr[0]] <= bs_last;
    end
  end

  assign skid_fill = skid_wr - skid_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_rd <= '0;
    end else begin
      skid_rd <= skid_rd + 2'(skid_pop);
    end
  end

  // WORD BUFFER STATE
  logic [8:0] buf_wr;
  logic [8:0] buf_rd;
  logic [8:0] buf_fill;
  logic       buf_full;
  logic       buf_empty;

  assign buf_fill = buf_wr - buf_rd;
  assign buf_full = buf_fill[8];
  assign buf_empty = (buf_fill == 9'd0);

  // LAST WORD ADDRESSES
  // Only the addresses of words flagged bs_last are kept, four at most.
  logic [7:0] last_addr [4];
  logic [2:0] last_wr;
  logic [2:0] last_rd;
  logic       last_full;
  logic       last_at_read;
  logic       last_push;
  logic       last_pop;

  assign last_full = ((last_wr - last_rd) == 3'd4);
  assign last_at_read = (last_wr != last_rd) && (last_addr[last_rd[1:0]] == buf_rd[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_wr <= '0;
      last_rd <= '0;
    end else begin
      last_wr <= last_wr + 3'(last_push);
      last_rd <= last_rd + 3'(last_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (last_push) begin
      last_addr[last_wr[1:0]] <= buf_wr[7:0];
    end
  end

  // WINDOW STATE
  // The registers hold the window before the engine's last count is taken off,
  // and the view shifts by that registered count at the start of the cycle.
  // This keeps consume, which settles at the end of the decode loop, off the
  // 128-bit shift.
  logic [127:0] window;
  logic [7:0]   window_bits;
  logic         window_last;
  logic [2:0]   phase;
  logic         flushing;
  logic [4:0]   consume_q;
  logic [127:0] view;
  logic [7:0]   view_bits;

  assign view = window << consume_q;
  assign view_bits = window_bits - 8'(consume_q);

  // READ PIPELINE
  // A read decided in cycle d sets the macro pins at edge d+1, the macro
  // samples them at d+2 and the read register holds the word from d+3 until
  // the next read, so the word can wait there for room in the window.
  logic read_sent;
  logic read_sent_last;
  logic read_done;
  logic read_done_last;
  logic word_held;
  logic word_held_last;
  logic last_ahead;

  assign last_ahead = window_last || (read_sent && read_sent_last) || (read_done && read_done_last) || (word_held && word_held_last);

  // ARBITRATION
  logic read_issue;
  logic write_issue;
  logic drop_word;
  logic insert;
  logic [63:0] ram_rdata;

  assign drop_word = flushing && !buf_empty && !slice_flush;
  assign read_issue = !flushing && !slice_flush && !buf_empty && !last_ahead && !read_sent && !read_done && !word_held
                      && (view_bits <= 8'd96);
  assign write_issue = !read_issue && (skid_fill != 2'd0) && !buf_full && !(skid_last[skid_rd[0]] && last_full);
  assign skid_pop = write_issue;
  assign last_push = write_issue && skid_last[skid_rd[0]];
  assign last_pop = (read_issue || drop_word) && last_at_read;
  assign insert = word_held && (view_bits <= 8'd64) && !slice_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr <= '0;
      buf_rd <= '0;
    end else begin
      buf_wr <= buf_wr + 9'(write_issue);
      buf_rd <= buf_rd + 9'(read_issue || drop_word);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_sent_last <= 1'b0;
      read_done <= 1'b0;
      read_done_last <= 1'b0;
      word_held <= 1'b0;
      word_held_last <= 1'b0;
    end else if (slice_flush) begin
      read_sent <= 1'b0;
      read_done <= 1'b0;
      word_held <= 1'b0;
    end else begin
      read_sent <= read_issue;
      read_sent_last <= last_at_read;
      read_done <= read_sent;
      read_done_last <= read_sent_last;
      if (read_done) begin
        word_held <= 1'b1;
        word_held_last <= read_done_last;
      end else if (insert) begin
        word_held <= 1'b0;
      end
    end
  end

  // MACRO PINS
  logic       ram_men;
  logic       ram_wen;
  logic       ram_ren;
  logic [7:0] ram_addr;
  logic [63:0] ram_din;

  always_ff @(posedge clk) begin
    if (srst) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_men <= read_issue || write_issue;
      ram_wen <= write_issue;
      ram_ren <= read_issue;
      if (read_issue || write_issue) begin
        ram_addr <= read_issue ? buf_rd[7:0] : buf_wr[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      ram_din <= skid_data[skid_rd[0]];
    end
  end

  sram_256x64 u_bsbuf_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .rdata     (ram_rdata),
    .bist_en   (bsbuf_bist_en),
    .bist_men  (bsbuf_bist_men),
    .bist_wen  (bsbuf_bist_wen),
    .bist_ren  (bsbuf_bist_ren),
    .bist_addr (bsbuf_bist_addr),
    .bist_din  (bsbuf_bist_din)
  );

  assign bsbuf_rdata = ram_rdata;

  // BIT WINDOW
  logic [127:0] window_filled;
  logic [7:0]   bits_filled;

  assign window_filled = insert ? (view | ({ram_rdata, 64'd0} >> view_bits)) : view;
  assign bits_filled = view_bits + (insert ? 8'd64 : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_bits <= '0;
      window_last <= 1'b0;
      phase <= '0;
      flushing <= 1'b0;
      consume_q <= '0;
    end else if (slice_flush) begin
      window <= '0;
      window_bits <= '0;
      window_last <= 1'b0;
      phase <= '0;
      flushing <= !last_ahead;
      consume_q <= '0;
    end else begin
      window <= window_filled;
      window_bits <= bits_filled;
      consume_q <= consume;
      phase <= phase + consume_q[2:0];
      if (insert && word_held_last) begin
        window_last <= 1'b1;
      end
      if (drop_word && last_at_read) begin
        flushing <= 1'b0;
      end
    end
  end

  assign win_data = view[127:32];
  assign win_count = (view_bits > 8'd96) ? 7'd96 : view_bits[6:0];
  assign win_last = window_last;
  assign bit_phase = phase + consume_q[2:0];

  // CLOCK DEMAND
  assign active = (skid_fill != 2'd0) || read_sent || read_done || flushing
                  || (word_held && (view_bits <= 8'd64))
                  || (!buf_empty && !last_ahead && !word_held && (view_bits <= 8'd96));

endmodule
