// Asynchronous FIFO with Gray-coded pointers and a flop array.
module async_fifo #(
  parameter int WIDTH = 44,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_take
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] entries [DEPTH];

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;

  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;

  logic wr_accept;
  logic rd_accept;

  // WRITE SIDE
  // The pointers have no asynchronous reset. Each side clears its own on its
  // clock, and its owner holds off transfers until the other side has done so.
  // A transfer wins over a clear, which meets one only in the cycle a side
  // reopens, with its pointer already at zero.
  assign wr_full = (wr_gray == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]});
  assign wr_accept = wr_en && !wr_full;
  assign wr_bin_next = wr_bin + PTR_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      entries[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // POINTER CROSSINGS
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_ptr_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (1'b1),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (1'b1),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  // READ SIDE
  assign rd_valid = (rd_gray != wr_gray_at_rd);
  assign rd_accept = rd_take && rd_valid;
  assign rd_bin_next = rd_bin + PTR_BITS'(1);
  assign rd_data = entries[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_accept) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end
  end

endmodule
