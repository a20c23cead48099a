// Shared types and constants of the decoder's internal interfaces.
package cabac_pkg;

  // BIN KINDS
  localparam logic [1:0] BIN_REGULAR   = 2'd0;
  localparam logic [1:0] BIN_BYPASS    = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;

  // ENGINE COMMANDS
  localparam logic [1:0] CMD_PAIR = 2'd0;  // one or two bins
  localparam logic [1:0] CMD_INIT = 2'd1;  // range 510, offset from the next 9 bits
  localparam logic [1:0] CMD_RAW  = 2'd2;  // take 1 to 16 raw bits (alignment, I_PCM samples)

  localparam int CTX_COUNT = 460;
  localparam int CTX_WORDS = 58;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [8:0] ctx;   // ctxIdx, ignored for bypass and terminate
  } bin_desc_t;

  // Bin 1 is taken from bin1_zero when bin 0 decodes to 0, else from bin1_one.
  // A bin 1 entry with valid low makes the command a single bin.
  typedef struct packed {
    logic [1:0] op;
    bin_desc_t  bin0;
    bin_desc_t  bin1_zero;
    bin_desc_t  bin1_one;
    logic [4:0] raw_bits;
  } pair_cmd_t;

  // MACROBLOCK KINDS SEEN BY NEIGHBORS
  localparam logic [2:0] MB_I_NXN   = 3'd0;
  localparam logic [2:0] MB_I_16X16 = 3'd1;
  localparam logic [2:0] MB_I_PCM   = 3'd2;
  localparam logic [2:0] MB_SKIP    = 3'd3;  // P_Skip and B_Skip
  localparam logic [2:0] MB_DIRECT  = 3'd4;  // B_Direct_16x16
  localparam logic [2:0] MB_INTER   = 3'd5;

  // Macroblock-level fields of a neighbor, or of the current macroblock once decoded
  typedef struct packed {
    logic       avail;
    logic [2:0] kind;
    logic       field;
    logic [3:0] cbp_luma;
    logic [1:0] cbp_chroma;
    logic       t8x8;
    logic       chroma_pred_nz;  // intra_chroma_pred_mode != 0
    logic       cbf_dc_y;        // Intra16x16 DC
    logic       cbf_dc_cb;
    logic       cbf_dc_cr;
  } nbr_mb_t;

  // Fields of one 4x4 luma edge position (bottom row or right column)
  typedef struct packed {
    logic             cbf_y;
    logic [1:0]       ref_gt0;      // per list: refIdx > 0
    logic [1:0]       ref_gt1;      // per list: refIdx > 1
    logic [1:0][5:0]  mvd_x;        // per list: |mvd| clipped at 33
    logic [1:0][5:0]  mvd_y_class;  // per list: vertical magnitude class
  } nbr_blk_t;

  // One macroblock's record at an edge: 4 luma positions and 2 chroma positions
  typedef struct packed {
    nbr_mb_t          mb;
    nbr_blk_t [3:0]   blk;
    logic [1:0]       cbf_cb;       // chroma AC, per chroma 4x4 position
    logic [1:0]       cbf_cr;
  } nbr_edge_t;

  // Left neighbor of one luma 4x4 row, and of one chroma 4x4 row
  typedef struct packed {
    nbr_mb_t    mb;
    nbr_blk_t   blk;
  } nbr_pos_t;

  typedef struct packed {
    nbr_mb_t    mb;
    logic       cbf_cb;
    logic       cbf_cr;
  } nbr_cpos_t;

  // SLICE PARAMETERS latched at slice start
  typedef struct packed {
    logic [1:0]  slice_type;        // 0 P, 1 B, 2 I
    logic [1:0]  cabac_init_idc;
    logic [5:0]  slice_qp;          // SliceQPY, 0 to 51
    logic        mbaff;
    logic        field_pic;
    logic        bottom_field;
    logic        transform_8x8_mode;
    logic        direct_8x8_inference;
    logic        monochrome;        // chroma_format_idc 0
    logic [4:0]  num_ref_l0_minus1;
    logic [4:0]  num_ref_l1_minus1;
    logic [7:0]  width_mbs_minus1;  // PicWidthInMbs - 1
    logic [7:0]  height_mbs_minus1; // PicHeightInMbs - 1 of the frame or field
    logic [15:0] first_mb;          // first_mb_in_slice * (1 + MbaffFrameFlag)
  } slice_param_t;

endpackage
