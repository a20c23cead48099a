// Wrapper of the 64x64 single-port macro with its read register and BIST port.
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] dout;

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // Loaded every cycle without enable or reset, so the macro output sees a
  // single flop input. The output holds between reads, so the register does too.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // ENABLE RULE CHECK
  // The datasheet forbids any access in the cycles on either side of an
  // A_BIST_EN change. The check covers one more cycle after it, a margin that
  // mbist keeps. The pins carry arbitrary values from time zero up to the
  // first reset, so the check starts when rst_n rises after three cycles low
  // (a synchronous reset can show a random level for a cycle or two before
  // that). It then stays on, also while BIST holds the decode side in reset.
`ifndef SYNTHESIS
  logic [1:0] reset_cycles = 2'd0;
  logic armed = 1'b0;
  logic bist_en_q;
  logic men_q;
  logic bist_men_q;
  logic bist_en_changed;
  logic after_change;

  assign bist_en_changed = !$isunknown({bist_en, bist_en_q}) && (bist_en != bist_en_q);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_cycles != 2'd3) begin
        reset_cycles <= reset_cycles + 2'd1;
      end
    end else if (reset_cycles == 2'd3) begin
      armed <= 1'b1;
    end else begin
      reset_cycles <= 2'd0;
    end
    if (armed && bist_en_changed) begin
      assert (!men_q && !bist_men_q && !men && !bist_men)
        else $error("A_BIST_EN changed next to an access (men %b/%b, bist_men %b/%b)", men_q, men, bist_men_q, bist_men);
    end
    if (armed && after_change) begin
      assert (!men && !bist_men)
        else $error("access in the cycle after an A_BIST_EN change");
    end
    after_change <= bist_en_changed;
    bist_en_q <= bist_en;
    men_q <= men;
    bist_men_q <= bist_men;
  end
`endif

endmodule
