// Held-data toggle handshake carrying one event and its data word across clocks.
module toggle_sync #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_event,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_at_dst;
  logic             acknowledge;
  logic             acknowledge_at_src;
  logic [WIDTH-1:0] held;
  logic             src_idle;

  // SOURCE
  // A send that meets a transfer in flight is dropped, so the held word
  // never changes while the destination may sample it.
  assign src_idle = (request == acknowledge_at_src);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_send && src_idle) begin
      request <= !request;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_send && src_idle) begin
      held <= src_data;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_src)
  );

  // DESTINATION
  sync_2ff u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_at_dst)
  );

  assign dst_event = (request_at_dst != acknowledge);
  assign dst_data = held;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_at_dst;
    end
  end

endmodule
