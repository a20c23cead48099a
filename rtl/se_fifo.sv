// Output FIFO of syntax records: write skid, SRAM backlog with bypass, output skid at the pins.
module se_fifo (
  input  logic        clk,          // output FIFO region clock
  input  logic        rst_n,
  input  logic        srst,

  // RECORDS FROM THE SEQUENCER
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready,

  // SYNTAX OUT
  output logic [63:0] se_data,
  output logic        se_last,
  output logic        se_valid,
  input  logic        se_ready,

  output logic        active,

  // MACRO BIST
  input  logic        fifo_ram_lo_bist_en,
  input  logic        fifo_ram_lo_bist_men,
  input  logic        fifo_ram_lo_bist_wen,
  input  logic        fifo_ram_lo_bist_ren,
  input  logic [7:0]  fifo_ram_lo_bist_addr,
  input  logic [31:0] fifo_ram_lo_bist_din,
  output logic [31:0] fifo_ram_lo_rdata,
  input  logic        fifo_ram_hi_bist_en,
  input  logic        fifo_ram_hi_bist_men,
  input  logic        fifo_ram_hi_bist_wen,
  input  logic        fifo_ram_hi_bist_ren,
  input  logic [7:0]  fifo_ram_hi_bist_addr,
  input  logic [31:0] fifo_ram_hi_bist_din,
  output logic [31:0] fifo_ram_hi_rdata
);

  // WRITE SKID
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_leaves;

  assign rec_ready = !write_valid || write_leaves;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (rec_ready) begin
      write_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_ready && rec_valid) begin
      write_data <= rec_data;
      write_last <= rec_last;
    end
  end

  // BACKLOG STATE
  // The last flag of a backlog word rides in a flop array beside the macros.
  logic [8:0]   ram_wr;
  logic [8:0]   ram_rd;
  logic [8:0]   ram_fill;
  logic         ram_empty;
  logic         ram_full;
  logic [255:0] ram_last;

  assign ram_fill = ram_wr - ram_rd;
  assign ram_empty = (ram_fill == 9'd0);
  assign ram_full = ram_fill[8];

  // READ PIPELINE
  // One read at a time: pins set at d+1, macro at d+2, read registers hold
  // the word from d+3 until it moves to the output skid.
  logic read_sent;
  logic read_done;
  logic word_held;
  logic held_last;
  logic read_busy;

  assign read_busy = read_sent || read_done || word_held;

  // OUTPUT SKID
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        stage_ready;  // from flops only
  logic        stage_in_valid;
  logic [63:0] stage_in_data;
  logic        stage_in_last;
  logic [63:0] ram_rdata;

  assign stage_ready = !skid_valid;

  // ARBITRATION
  logic bypass;
  logic read_issue;
  logic write_issue;
  logic held_moves;

  assign held_moves = word_held && stage_ready;
  assign bypass = write_valid && ram_empty && !read_busy && stage_ready;
  assign read_issue = !ram_empty && !read_busy && !skid_valid;
  assign write_issue = write_valid && !bypass && !read_issue && !ram_full;
  assign write_leaves = bypass || write_issue;

  assign stage_in_valid = held_moves || bypass;
  assign stage_in_data = word_held ? ram_rdata : write_data;
  assign stage_in_last = word_held ? held_last : write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wr <= '0;
      ram_rd <= '0;
      read_sent <= 1'b0;
      read_done <= 1'b0;
      word_held <= 1'b0;
    end else begin
      ram_wr <= ram_wr + 9'(write_issue);
      ram_rd <= ram_rd + 9'(read_issue);
      read_sent <= read_issue;
      read_done <= read_sent;
      if (read_done) begin
        word_held <= 1'b1;
      end else if (held_moves) begin
        word_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      ram_last[ram_wr[7:0]] <= write_last;
    end
    if (read_issue) begin
      held_last <= ram_last[ram_rd[7:0]];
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
        ram_addr <= read_issue ? ram_rd[7:0] : ram_wr[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      ram_din <= write_data;
    end
  end

  sram_256x32 u_fifo_ram_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din[31:0]),
    .rdata     (ram_rdata[31:0]),
    .bist_en   (fifo_ram_lo_bist_en),
    .bist_men  (fifo_ram_lo_bist_men),
    .bist_wen  (fifo_ram_lo_bist_wen),
    .bist_ren  (fifo_ram_lo_bist_ren),
    .bist_addr (fifo_ram_lo_bist_addr),
    .bist_din  (fifo_ram_lo_bist_din)
  );

  sram_256x32 u_fifo_ram_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din[63:32]),
    .rdata     (ram_rdata[63:32]),
    .bist_en   (fifo_ram_hi_bist_en),
    .bist_men  (fifo_ram_hi_bist_men),
    .bist_wen  (fifo_ram_hi_bist_wen),
    .bist_ren  (fifo_ram_hi_bist_ren),
    .bist_addr (fifo_ram_hi_bist_addr),
    .bist_din  (fifo_ram_hi_bist_din)
  );

  assign fifo_ram_lo_rdata = ram_rdata[31:0];
  assign fifo_ram_hi_rdata = ram_rdata[63:32];

  // OUTPUT REGISTER AND SKID
  // se_ready only enables these flops, which sit at the east pins. Words
  // enter the stage from flops, so nothing reaches the pins without a flop.
  logic out_load;

  assign out_load = se_ready || !se_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      se_valid <= 1'b0;
      se_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        se_valid <= skid_valid || stage_in_valid;
        se_last <= skid_valid ? skid_last : (stage_in_valid && stage_in_last);
        skid_valid <= 1'b0;
      end else if (stage_in_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      se_data <= skid_valid ? skid_data : stage_in_data;
    end
    if (!out_load && stage_in_valid) begin
      skid_data <= stage_in_data;
      skid_last <= stage_in_last;
    end
  end

  // CLOCK DEMAND
  assign active = rec_valid || write_valid || !ram_empty || read_busy || se_valid || skid_valid;

endmodule
