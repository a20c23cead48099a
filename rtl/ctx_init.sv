// Slice parameters, init table loading and slice-start context initialization.
module ctx_init
  import cabac_pkg::*;
(
  input  logic         clk,            // init table region
  input  logic         srst,

  // RING WRITE FIFO, READ SIDE
  input  logic         rfifo_valid,
  input  logic [11:0]  rfifo_addr,
  input  logic [31:0]  rfifo_data,
  output logic         rfifo_pop,
  input  logic         ring_down,      // ring side in reset, synchronized

  // SLICE CONTROL
  output slice_param_t slice_param,
  output logic         slice_go,
  input  logic         slice_end,
  output logic         load_done,
  output logic         load_abort,

  // CONTEXT WORDS TO THE BANKS
  output logic         init_busy,
  output logic         init_write,
  output logic [5:0]   init_word,
  output logic [63:0]  init_data,

  // BIST
  input  logic         init_ram0_bist_en,
  input  logic         init_ram0_bist_men,
  input  logic         init_ram0_bist_wen,
  input  logic         init_ram0_bist_ren,
  input  logic [7:0]   init_ram0_bist_addr,
  input  logic [31:0]  init_ram0_bist_din,
  output logic [31:0]  init_ram0_rdata,
  input  logic         init_ram1_bist_en,
  input  logic         init_ram1_bist_men,
  input  logic         init_ram1_bist_wen,
  input  logic         init_ram1_bist_ren,
  input  logic [7:0]   init_ram1_bist_addr,
  input  logic [31:0]  init_ram1_bist_din,
  output logic [31:0]  init_ram1_rdata,
  input  logic         init_ram2_bist_en,
  input  logic         init_ram2_bist_men,
  input  logic         init_ram2_bist_wen,
  input  logic         init_ram2_bist_ren,
  input  logic [7:0]   init_ram2_bist_addr,
  input  logic [31:0]  init_ram2_bist_din,
  output logic [31:0]  init_ram2_rdata,
  input  logic         init_ram3_bist_en,
  input  logic         init_ram3_bist_men,
  input  logic         init_ram3_bist_wen,
  input  logic         init_ram3_bist_ren,
  input  logic [7:0]   init_ram3_bist_addr,
  input  logic [31:0]  init_ram3_bist_din,
  output logic [31:0]  init_ram3_rdata,

  output logic         active
);

  localparam logic [11:0] ADDR_CONTROL    = 12'h001;
  localparam logic [11:0] ADDR_SLICE_CFG0 = 12'h010;
  localparam logic [11:0] ADDR_SLICE_CFG1 = 12'h011;
  localparam int          TABLE_ROWS      = 58;     // 230 words striped over four macros
  localparam logic [7:0]  LAST_WORD       = 8'd229;

  // FIFO HEAD REGISTER
  // The oldest entry is held in flops before it is decoded, so the read of the FIFO's entries, which cross from
  // ring_clk, ends at a register and the decode starts from one.
  logic        head_valid_q;
  logic [11:0] head_addr_q;
  logic [31:0] head_data_q;
  logic        take;

  assign rfifo_pop = rfifo_valid && (!head_valid_q || take);

  always_ff @(posedge clk) begin
    if (srst || ring_down) begin
      head_valid_q <= 1'b0;
    end else if (rfifo_pop) begin
      head_valid_q <= 1'b1;
    end else if (take) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rfifo_pop) begin
      head_addr_q <= rfifo_addr;
      head_data_q <= rfifo_data;
    end
  end

  // FIFO HEAD DECODE
  logic       is_control;
  logic       is_cfg0;
  logic       is_cfg1;
  logic       is_table;
  logic       start_request;
  logic       load_request;
  logic [1:0] table_index;
  logic [7:0] table_word;
  logic       table_in_range;

  assign is_control     = (head_addr_q == ADDR_CONTROL);
  assign is_cfg0        = (head_addr_q == ADDR_SLICE_CFG0);
  assign is_cfg1        = (head_addr_q == ADDR_SLICE_CFG1);
  assign is_table       = (head_addr_q[11:10] == 2'b01);
  assign start_request  = is_control && head_data_q[0];
  assign load_request   = is_control && head_data_q[1];
  assign table_index    = head_addr_q[9:8];
  assign table_word     = head_addr_q[7:0];
  assign table_in_range = (table_word <= LAST_WORD);

  // SLICE STATE
  // Every FIFO entry waits while an init reads the tables, so the slice is
  // initialized from the tables and parameters as they were at its start.
  // A slice start also waits for the slice before it to end.
  logic initializing;
  logic decoding;
  logic slice_go_next;
  logic take_start;
  logic take_table;

  assign take       = head_valid_q && !initializing && !(start_request && decoding);
  assign take_start = take && start_request;
  assign take_table = take && is_table;

  // PARAMETER COPIES
  // Cleared with the ring registers on a ring reset, kept through a core reset.
  logic [25:0] cfg0_q;
  logic [31:0] cfg1_q;

  always_ff @(posedge clk) begin
    if (ring_down) begin
      cfg0_q <= '0;
      cfg1_q <= '0;
    end else if (take && is_cfg0) begin
      cfg0_q <= head_data_q[25:0];
    end else if (take && is_cfg1) begin
      cfg1_q <= head_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      slice_param <= '0;
    end else if (take_start) begin
      slice_param.slice_type           <= cfg0_q[1:0];
      slice_param.cabac_init_idc       <= cfg0_q[3:2];
      slice_param.slice_qp             <= cfg0_q[9:4];
      slice_param.mbaff                <= cfg0_q[10];
      slice_param.field_pic            <= cfg0_q[11];
      slice_param.bottom_field         <= cfg0_q[12];
      slice_param.transform_8x8_mode   <= cfg0_q[13];
      slice_param.direct_8x8_inference <= cfg0_q[14];
      slice_param.monochrome           <= cfg0_q[15];
      slice_param.num_ref_l0_minus1    <= cfg0_q[20:16];
      slice_param.num_ref_l1_minus1    <= cfg0_q[25:21];
      slice_param.first_mb             <= cfg1_q[15:0];
      slice_param.width_mbs_minus1     <= cfg1_q[23:16];
      slice_param.height_mbs_minus1    <= cfg1_q[31:24];
    end
  end

  // TABLE LOAD COUNT
  logic       loading;
  logic [1:0] expect_table;
  logic [7:0] expect_word;
  logic       in_order;

  assign in_order = (table_index == expect_table) && (table_word == expect_word);

  always_ff @(posedge clk) begin
    if (srst || ring_down) begin
      loading      <= 1'b0;
      expect_table <= '0;
      expect_word  <= '0;
      load_done    <= 1'b0;
      load_abort   <= 1'b0;
    end else begin
      load_done  <= 1'b0;
      load_abort <= 1'b0;
      if (take && load_request) begin
        loading      <= 1'b1;
        expect_table <= '0;
        expect_word  <= '0;
      end else if (take_table && loading) begin
        if (!in_order) begin
          loading    <= 1'b0;
          load_abort <= 1'b1;
        end else if (table_word == LAST_WORD) begin
          expect_word  <= '0;
          expect_table <= expect_table + 2'd1;
          if (expect_table == 2'd3) begin
            loading   <= 1'b0;
            load_done <= 1'b1;
          end
        end else begin
          expect_word <= expect_word + 8'd1;
        end
      end
    end
  end

  // INIT READ SEQUENCE
  // One row of the four macros is eight contexts. Rows of table t start at 58 t;
  // table 0 is for I slices, tables 1 to 3 for cabac_init_idc 0 to 2.
  logic [5:0] read_index;
  logic       reading;
  logic [7:0] table_base;
  logic [1:0] init_table;

  assign init_table = (cfg0_q[1:0] == 2'd2) ? 2'd0 : ((cfg0_q[3:2] == 2'd3) ? 2'd3 : cfg0_q[3:2] + 2'd1);

  always_ff @(posedge clk) begin
    if (srst) begin
      initializing <= 1'b0;
      reading      <= 1'b0;
      read_index   <= '0;
      table_base   <= '0;
    end else begin
      if (take_start) begin
        initializing <= 1'b1;
        reading      <= 1'b1;
        read_index   <= '0;
        table_base   <= 8'(init_table * TABLE_ROWS);
      end else if (reading) begin
        read_index <= read_index + 6'd1;
        if (read_index == 6'(TABLE_ROWS - 1))
          reading <= 1'b0;
      end
      if (slice_go_next)
        initializing <= 1'b0;
    end
  end

  // MACRO PINS
  logic [3:0]  ram_men_q;
  logic        ram_wen_q;
  logic        ram_ren_q;
  logic [7:0]  ram_addr_q;
  logic [31:0] ram_din_q;
  logic [7:0]  write_row;

  assign write_row = 8'(table_index * TABLE_ROWS) + {2'b00, table_word[7:2]};

  always_ff @(posedge clk) begin
    if (srst) begin
      ram_men_q  <= '0;
      ram_wen_q  <= 1'b0;
      ram_ren_q  <= 1'b0;
      ram_addr_q <= '0;
      ram_din_q  <= '0;
    end else if (reading) begin
      ram_men_q  <= 4'b1111;
      ram_wen_q  <= 1'b0;
      ram_ren_q  <= 1'b1;
      ram_addr_q <= table_base + {2'b00, read_index};
    end else if (take_table && table_in_range) begin
      ram_men_q  <= 4'b0001 << table_word[1:0];
      ram_wen_q  <= 1'b1;
      ram_ren_q  <= 1'b0;
      ram_addr_q <= write_row;
      ram_din_q  <= head_data_q;
    end else begin
      ram_men_q <= '0;
      ram_wen_q <= 1'b0;
      ram_ren_q <= 1'b0;
    end
  end

  logic [3:0][31:0] ram_rdata;

  assign init_ram0_rdata = ram_rdata[0];
  assign init_ram1_rdata = ram_rdata[1];
  assign init_ram2_rdata = ram_rdata[2];
  assign init_ram3_rdata = ram_rdata[3];

  sram_256x32 u_init_ram0 (
    .clk       (clk),
    .rst_n     (!srst),
    .men       (ram_men_q[0]),
    .wen       (ram_wen_q),
    .ren       (ram_ren_q),
    .addr      (ram_addr_q),
    .din       (ram_din_q),
    .rdata     (ram_rdata[0]),
    .bist_en   (init_ram0_bist_en),
    .bist_men  (init_ram0_bist_men),
    .bist_wen  (init_ram0_bist_wen),
    .bist_ren  (init_ram0_bist_ren),
    .bist_addr (init_ram0_bist_addr),
    .bist_din  (init_ram0_bist_din)
  );

  sram_256x32 u_init_ram1 (
    .clk       (clk),
    .rst_n     (!srst),
    .men       (ram_men_q[1]),
    .wen       (ram_wen_q),
    .ren       (ram_ren_q),
    .addr      (ram_addr_q),
    .din       (ram_din_q),
    .rdata     (ram_rdata[1]),
    .bist_en   (init_ram1_bist_en),
    .bist_men  (init_ram1_bist_men),
    .bist_wen  (init_ram1_bist_wen),
    .bist_ren  (init_ram1_bist_ren),
    .bist_addr (init_ram1_bist_addr),
    .bist_din  (init_ram1_bist_din)
  );

  sram_256x32 u_init_ram2 (
    .clk       (clk),
    .rst_n     (!srst),
    .men       (ram_men_q[2]),
    .wen       (ram_wen_q),
    .ren       (ram_ren_q),
    .addr      (ram_addr_q),
    .din       (ram_din_q),
    .rdata     (ram_rdata[2]),
    .bist_en   (init_ram2_bist_en),
    .bist_men  (init_ram2_bist_men),
    .bist_wen  (init_ram2_bist_wen),
    .bist_ren  (init_ram2_bist_ren),
    .bist_addr (init_ram2_bist_addr),
    .bist_din  (init_ram2_bist_din)
  );

  sram_256x32 u_init_ram3 (
    .clk       (clk),
    .rst_n     (!srst),
    .men       (ram_men_q[3]),
    .wen       (ram_wen_q),
    .ren       (ram_ren_q),
    .addr      (ram_addr_q),
    .din       (ram_din_q),
    .rdata     (ram_rdata[3]),
    .bist_en   (init_ram3_bist_en),
    .bist_men  (init_ram3_bist_men),
    .bist_wen  (init_ram3_bist_wen),
    .bist_ren  (init_ram3_bist_ren),
    .bist_addr (init_ram3_bist_addr),
    .bist_din  (init_ram3_bist_din)
  );

  // READ TRACKING
  // Pins in the cycle after the issue, read data two cycles after the pins.
  logic [3:1] row_valid;
  logic [5:0] row_index [3:1];

  always_ff @(posedge clk) begin
    if (srst) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row_valid[2:1], reading};
    end
    row_index[1] <= read_index;
    row_index[2] <= row_index[1];
    row_index[3] <= row_index[2];
  end

  // CONTEXT STATES, H.264 clause 9.3.1.1
  logic [5:0] qp_clipped;

  assign qp_clipped = (slice_param.slice_qp > 6'd51) ? 6'd51 : slice_param.slice_qp;

  function automatic logic [6:0] init_state(input logic [7:0] m, input logic [7:0] n, input logic [5:0] qp);
    logic signed [14:0] product;
    logic signed [14:0] pre;
    logic [6:0]         clipped;
    product = $signed(m) * $signed({1'b0, qp});
    pre = (product >>> 4) + 15'($signed(n));
    if (pre < 15'sd1)
      clipped = 7'd1;
    else if (pre > 15'sd126)
      clipped = 7'd126;
    else
      clipped = pre[6:0];
    if (clipped <= 7'd63)
      return {1'b0, 6'(7'd63 - clipped)};
    else
      return {1'b1, 6'(clipped - 7'd64)};
  endfunction

  // Contexts 460 to 463 do not exist and are written as zero
  logic [63:0] row_states;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 2; j++) begin
        row_states[16*k + 8*j +: 8] = {1'b0, init_state(ram_rdata[k][16*j +: 8], ram_rdata[k][16*j + 8 +: 8], qp_clipped)};
        if (row_index[3] == 6'(TABLE_ROWS - 1) && k >= 2)
          row_states[16*k + 8*j +: 8] = 8'd0;
      end
    end
  end

  assign slice_go_next = init_write && (init_word == 6'(TABLE_ROWS - 1));

  always_ff @(posedge clk) begin
    if (srst) begin
      init_write <= 1'b0;
      init_word  <= '0;
      init_data  <= '0;
      init_busy  <= 1'b0;
      slice_go   <= 1'b0;
      decoding   <= 1'b0;
    end else begin
      init_write <= row_valid[3];
      if (row_valid[3]) begin
        init_word <= row_index[3];
        init_data <= row_states;
      end
      if (take_start)
        init_busy <= 1'b1;
      else if (slice_go_next)
        init_busy <= 1'b0;
      slice_go <= slice_go_next;
      if (slice_go_next)
        decoding <= 1'b1;
      else if (slice_end)
        decoding <= 1'b0;
    end
  end

  // CLOCK REQUEST
  assign active = srst || rfifo_valid || head_valid_q || ring_down || slice_end || initializing || (|ram_men_q) || (|row_valid)
                  || init_write || slice_go || load_done || load_abort;

endmodule
