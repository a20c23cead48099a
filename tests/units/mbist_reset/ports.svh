  // CLOCK AND RESETS
  logic          clk;
  logic          rst_n;
  logic          srst;
  logic          tap_rst_n;
  logic          scan_mode;
  logic          test_enable;

  // TAP SIDE
  logic          bist_mode;
  logic          bist_request;
  logic [12:0]   bist_select;
  logic          bist_solid;
  logic          bist_checker;
  logic          bist_ack;
  logic [130:0]  bist_status;

  // DECODE SIDE
  logic          bist_hold;
  logic          bist_clock_on;

  // MACRO PORTS
  logic          bsbuf_ram_bist_en;
  logic          bsbuf_ram_bist_men;
  logic          bsbuf_ram_bist_wen;
  logic          bsbuf_ram_bist_ren;
  logic [7:0]    bsbuf_ram_bist_addr;
  logic [63:0]   bsbuf_ram_bist_din;
  logic [63:0]   bsbuf_ram_rdata;

  logic          nbr_ram_top_lo_bist_en;
  logic          nbr_ram_top_lo_bist_men;
  logic          nbr_ram_top_lo_bist_wen;
  logic          nbr_ram_top_lo_bist_ren;
  logic [7:0]    nbr_ram_top_lo_bist_addr;
  logic [63:0]   nbr_ram_top_lo_bist_din;
  logic [63:0]   nbr_ram_top_lo_rdata;

  logic          nbr_ram_top_hi_bist_en;
  logic          nbr_ram_top_hi_bist_men;
  logic          nbr_ram_top_hi_bist_wen;
  logic          nbr_ram_top_hi_bist_ren;
  logic [7:0]    nbr_ram_top_hi_bist_addr;
  logic [63:0]   nbr_ram_top_hi_bist_din;
  logic [63:0]   nbr_ram_top_hi_rdata;

  logic          nbr_ram_bot_lo_bist_en;
  logic          nbr_ram_bot_lo_bist_men;
  logic          nbr_ram_bot_lo_bist_wen;
  logic          nbr_ram_bot_lo_bist_ren;
  logic [7:0]    nbr_ram_bot_lo_bist_addr;
  logic [63:0]   nbr_ram_bot_lo_bist_din;
  logic [63:0]   nbr_ram_bot_lo_rdata;

  logic          nbr_ram_bot_hi_bist_en;
  logic          nbr_ram_bot_hi_bist_men;
  logic          nbr_ram_bot_hi_bist_wen;
  logic          nbr_ram_bot_hi_bist_ren;
  logic [7:0]    nbr_ram_bot_hi_bist_addr;
  logic [63:0]   nbr_ram_bot_hi_bist_din;
  logic [63:0]   nbr_ram_bot_hi_rdata;

  logic          ctx_ram0_bist_en;
  logic          ctx_ram0_bist_men;
  logic          ctx_ram0_bist_wen;
  logic          ctx_ram0_bist_ren;
  logic [5:0]    ctx_ram0_bist_addr;
  logic [63:0]   ctx_ram0_bist_din;
  logic [63:0]   ctx_ram0_rdata;

  logic          ctx_ram1_bist_en;
  logic          ctx_ram1_bist_men;
  logic          ctx_ram1_bist_wen;
  logic          ctx_ram1_bist_ren;
  logic [5:0]    ctx_ram1_bist_addr;
  logic [63:0]   ctx_ram1_bist_din;
  logic [63:0]   ctx_ram1_rdata;

  logic          init_ram0_bist_en;
  logic          init_ram0_bist_men;
  logic          init_ram0_bist_wen;
  logic          init_ram0_bist_ren;
  logic [7:0]    init_ram0_bist_addr;
  logic [31:0]   init_ram0_bist_din;
  logic [31:0]   init_ram0_rdata;

  logic          init_ram1_bist_en;
  logic          init_ram1_bist_men;
  logic          init_ram1_bist_wen;
  logic          init_ram1_bist_ren;
  logic [7:0]    init_ram1_bist_addr;
  logic [31:0]   init_ram1_bist_din;
  logic [31:0]   init_ram1_rdata;

  logic          init_ram2_bist_en;
  logic          init_ram2_bist_men;
  logic          init_ram2_bist_wen;
  logic          init_ram2_bist_ren;
  logic [7:0]    init_ram2_bist_addr;
  logic [31:0]   init_ram2_bist_din;
  logic [31:0]   init_ram2_rdata;

  logic          init_ram3_bist_en;
  logic          init_ram3_bist_men;
  logic          init_ram3_bist_wen;
  logic          init_ram3_bist_ren;
  logic [7:0]    init_ram3_bist_addr;
  logic [31:0]   init_ram3_bist_din;
  logic [31:0]   init_ram3_rdata;

  logic          fifo_ram_lo_bist_en;
  logic          fifo_ram_lo_bist_men;
  logic          fifo_ram_lo_bist_wen;
  logic          fifo_ram_lo_bist_ren;
  logic [7:0]    fifo_ram_lo_bist_addr;
  logic [31:0]   fifo_ram_lo_bist_din;
  logic [31:0]   fifo_ram_lo_rdata;

  logic          fifo_ram_hi_bist_en;
  logic          fifo_ram_hi_bist_men;
  logic          fifo_ram_hi_bist_wen;
  logic          fifo_ram_hi_bist_ren;
  logic [7:0]    fifo_ram_hi_bist_addr;
  logic [31:0]   fifo_ram_hi_bist_din;
  logic [31:0]   fifo_ram_hi_rdata;
