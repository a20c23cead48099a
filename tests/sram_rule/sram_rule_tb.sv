// Drives one SRAM wrapper through the A_BIST_EN enable rule, legally or with a breach.
module sram_rule_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        men = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic [31:0] rdata;
  string       scenario;

  always #5 clk = !clk;

  sram_256x32 u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (1'b0),
    .ren       (men),
    .addr      (8'd0),
    .din       ('0),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (1'b0),
    .bist_ren  (bist_men),
    .bist_addr (8'd0),
    .bist_din  ('0)
  );

  // STEPS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
  endtask

  // A_BIST_EN changes with an access in the same cycle
  task automatic breach();
    men = 1'b1;
    bist_en = !bist_en;
    cycles(1);
    men = 1'b0;
    cycles(3);
  endtask

  // A_BIST_EN changes with idle cycles on both sides
  task automatic legal_change();
    men = 1'b0;
    bist_men = 1'b0;
    cycles(2);
    bist_en = !bist_en;
    cycles(2);
    bist_men = bist_en;
    men = !bist_en;
    cycles(4);
    men = 1'b0;
    bist_men = 1'b0;
  endtask

  // SCENARIOS
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "legal";
    end
    cycles(2);
    case (scenario)
      "before_reset": begin
        breach();
        apply_reset();
        legal_change();
      end
      "legal": begin
        apply_reset();
        legal_change();
        legal_change();
      end
      "breach": begin
        apply_reset();
        legal_change();
        breach();
      end
      "breach_in_reset": begin
        apply_reset();
        rst_n = 1'b0;
        cycles(2);
        breach();
      end
      default: begin
        $display("unknown scenario %s", scenario);
        $fatal(1);
      end
    endcase
    cycles(2);
    $display("SCENARIO %s ENDED", scenario);
    $finish;
  end

endmodule
