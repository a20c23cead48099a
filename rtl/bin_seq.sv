// Macroblock-layer syntax sequencer: addressing, element order, records and slice end.
module bin_seq
  import cabac_pkg::*;
  import seq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // SLICE CONTROL
  input  slice_param_t      slice_param,
  input  logic              slice_go,
  output logic              slice_end,
  output logic              slice_error,
  output logic              slice_flush,

  // ENGINE
  output pair_cmd_t         cmd,
  output logic              cmd_valid,
  input  logic              res_valid,
  input  logic [1:0]        res_count,
  input  logic              res_bin0,
  input  logic              res_bin1,
  input  logic [15:0]       res_raw,
  input  logic              underrun,
  input  logic              underrun_bin0,
  input  logic [2:0]        bit_phase,

  // CONTEXT STATES
  output logic [5:0][5:0]      word_tag,
  input  logic [5:0]           word_hit,
  input  logic [5:0][7:0][6:0] word_state,
  input  logic                 update0,
  input  logic [6:0]           update0_state,
  input  logic                 update1,
  input  logic [6:0]           update1_state,
  output logic [6:0]           state_bin0,
  output logic [6:0]           state_zero,
  output logic [6:0]           state_one,
  output logic                 state_ready,

  // CONTEXT WORKING SET HINTS
  output logic              pf_valid,
  output logic [8:0]        pf_ctx,
  output logic              ps_fetch,
  output logic [2:0][8:0]   ps_ctx,             // fetched from [2] down, in decode order

  // NEIGHBOR STORE
  output logic              pair_start,
  output logic [7:0]        pair_col,
  output logic [7:0]        pair_row,
  output logic              cur_field,
  output logic              cur_bottom,
  output logic              mb_done,
  output nbr_edge_t         mb_bottom_row,
  output nbr_edge_t         mb_right_col,
  input  logic              nbr_ready,
  input  nbr_pos_t          nb_left_luma [3:0],
  input  nbr_cpos_t         nb_left_chroma [1:0],
  input  nbr_edge_t         nb_above,
  input  logic              nb_left_pair_avail,
  input  logic              nb_left_pair_field,
  input  logic              nb_above_pair_avail,
  input  logic              nb_above_pair_field,

  // RECORDS
  output logic              rec_valid,
  output logic [63:0]       rec_data,
  output logic              rec_last,
  input  logic              rec_ready,

  // COUNTERS
  output logic [31:0]       slice_bins,
  output logic [31:0]       slice_cycles,
  input  logic              init_busy,
  output logic [15:0]       init_cycles,
  output logic [7:0]        pair_start_max,
  output logic [15:0]       slice_mbs,
  output logic [31:0]       slice_status,

  output logic              active
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PAIR_START_LIMIT = 6;

  typedef enum logic [4:0] {
    S_IDLE,
    S_DIVIDE,
    S_INIT,
    S_PAIR,
    S_NBWAIT,
    S_SKIP,
    S_FIELD,
    S_TOPWORD,
    S_MBTYPE,
    S_T8A,
    S_MBWORD,
    S_MODES,
    S_MODEWORD,
    S_CHROMA,
    S_SUB,
    S_SUBWORD,
    S_REF,
    S_REFWORD,
    S_MVD,
    S_MVDWORD,
    S_CBP,
    S_T8B,
    S_QPD,
    S_CODED,
    S_RES,
    S_PCMALIGN,
    S_PCMDATA,
    S_PCMINIT,
    S_MBEND,
    S_EOS,
    S_NEXT,
    S_END
  } state_t;

  // PARTITION TABLES (H.264, Tables 7-13, 7-14, 7-17, 7-18)
  // Prediction use is coded {list 1, list 0}; shapes are 0 16x16, 1 16x8, 2 8x16, 3 8x8 (or 8x8, 8x4, 4x8, 4x4).
  function automatic logic [1:0] mb_shape(input logic is_b, input logic [5:0] t);
    if (!is_b) begin
      return t[1:0];
    end else if (t == 6'd22) begin
      return 2'd3;
    end else if (t <= 6'd3) begin
      return 2'd0;
    end else begin
      return t[0] ? 2'd2 : 2'd1;
    end
  endfunction

  function automatic logic [2:0] mb_parts(input logic is_b, input logic [5:0] t);
    if (is_b && (t == 6'd0)) begin
      return 3'd0;
    end else begin
      case (mb_shape(is_b, t))
        2'd0: return 3'd1;
        2'd3: return 3'd4;
        default: return 3'd2;
      endcase
    end
  endfunction

  function automatic logic [1:0] pred_use(input logic [1:0] mode);
    case (mode)
      2'd0: return 2'b01;
      2'd1: return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic logic [1:0] mb_part_use(input logic is_b, input logic [5:0] t, input logic part);
    logic [3:0] pair_modes;
    if (!is_b) begin
      return 2'b01;
    end else if (t <= 6'd3) begin
      return t[1:0];
    end else begin
      case ((t - 6'd4) >> 1)
        6'd0: pair_modes = {2'd0, 2'd0};
        6'd1: pair_modes = {2'd1, 2'd1};
        6'd2: pair_modes = {2'd0, 2'd1};
        6'd3: pair_modes = {2'd1, 2'd0};
        6'd4: pair_modes = {2'd0, 2'd2};
        6'd5: pair_modes = {2'd1, 2'd2};
        6'd6: pair_modes = {2'd2, 2'd0};
        6'd7: pair_modes = {2'd2, 2'd1};
        default: pair_modes = {2'd2, 2'd2};
      endcase
      return part ? pred_use(pair_modes[1:0]) : pred_use(pair_modes[3:2]);
    end
  endfunction

  function automatic logic [1:0] sub_shape(input logic is_b, input logic [3:0] s);
    if (!is_b) begin
      return s[1:0];
    end else if (s <= 4'd3) begin
      return 2'd0;
    end else if (s >= 4'd10) begin
      return 2'd3;
    end else begin
      return s[0] ? 2'd2 : 2'd1;
    end
  endfunction

  function automatic logic [2:0] sub_parts(input logic is_b, input logic [3:0] s);
    case (sub_shape(is_b, s))
      2'd0: return 3'd1;
      2'd3: return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [1:0] sub_use(input logic is_b, input logic [3:0] s);
    if (!is_b) begin
      return 2'b01;
    end else if (s <= 4'd3) begin
      return s[1:0];
    end else if (s >= 4'd10) begin
      return pred_use(2'(s - 4'd10));
    end else begin
      return pred_use(2'((s - 4'd4) >> 1));
    end
  endfunction

  // Region of a partition in 4x4 units: {x, y, width, height}
  function automatic logic [9:0] region(input logic [1:0] shape, input logic [1:0] part, input logic [1:0] sshape,
                                        input logic [1:0] sub);
    logic [1:0] x;
    logic [1:0] y;
    logic [2:0] w;
    logic [2:0] h;
    case (shape)
      2'd0: begin
        x = 2'd0;
        y = 2'd0;
        w = 3'd4;
        h = 3'd4;
      end
      2'd1: begin
        x = 2'd0;
        y = {part[0], 1'b0};
        w = 3'd4;
        h = 3'd2;
      end
      2'd2: begin
        x = {part[0], 1'b0};
        y = 2'd0;
        w = 3'd2;
        h = 3'd4;
      end
      default: begin
        x = {part[0], 1'b0};
        y = {part[1], 1'b0};
        w = 3'd2;
        h = 3'd2;
        case (sshape)
          2'd1: begin
            y[0] = sub[0];
            h = 3'd1;
          end
          2'd2: begin
            x[0] = sub[0];
            w = 3'd1;
          end
          2'd3: begin
            x[0] = sub[0];
            y[0] = sub[1];
            w = 3'd1;
            h = 3'd1;
          end
          default: begin
          end
        endcase
      end
    endcase
    return {x, y, w, h};
  endfunction

  function automatic logic covers(input logic [9:0] r, input logic [1:0] bx, input logic [1:0] by);
    logic [2:0] x;
    logic [2:0] y;
    x = {1'b0, r[9:8]};
    y = {1'b0, r[7:6]};
    return ({1'b0, bx} >= x) && ({1'b0, bx} < x + r[5:3]) && ({1'b0, by} >= y) && ({1'b0, by} < y + r[2:0]);
  endfunction

  // MVD MAGNITUDES
  function automatic logic [22:0] magnitude(input logic [23:0] v);
    return v[23] ? 23'(24'd0 - v) : v[22:0];
  endfunction

  function automatic logic [5:0] mvd_x_field(input logic [23:0] v);
    logic [22:0] m;
    m = magnitude(v);
    return (m > 23'd33) ? 6'd33 : m[5:0];
  endfunction

  function automatic logic [5:0] mvd_y_class(input logic [23:0] v);
    logic [22:0] m;
    m = magnitude(v);
    if (m <= 23'd33) begin
      return m[5:0];
    end else if (m <= 23'd65) begin
      return 6'd34 + 6'((m - 23'd34) >> 1);
    end else begin
      return 6'd50;
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic [23:0] v);
    if (!v[23] && (v[22:15] != 8'd0)) begin
      return 16'h7fff;
    end else if (v[23] && (v[22:15] != 8'hff)) begin
      return 16'h8000;
    end else begin
      return v[15:0];
    end
  endfunction

  // SLICE
  logic        is_p;
  logic        is_b;
  logic        is_i;
  logic        mbaff;
  logic        mono;
  logic [8:0]  width;

  assign is_p = (slice_param.slice_type == 2'd0);
  assign is_b = (slice_param.slice_type == 2'd1);
  assign is_i = (slice_param.slice_type == 2'd2);
  assign mbaff = slice_param.mbaff;
  assign mono = slice_param.monochrome;
  assign width = {1'b0, slice_param.width_mbs_minus1} + 9'd1;

  // STATE
  state_t      state_q;
  logic        jwait_q;
  logic        nb_seen_q;
  logic [15:0] addr_q;
  logic [7:0]  col_q;
  logic [7:0]  row_q;
  logic        bottom_q;
  logic        field_q;
  logic        top_skipped_q;
  logic [16:0] pic_size_q;
  logic [15:0] divide_n_q;
  logic [8:0]  divide_r_q;
  logic [4:0]  divide_step_q;

  // CURRENT MACROBLOCK
  logic        skip_q;
  logic [5:0]  mbtype_q;
  logic        intra_q;
  logic [4:0]  itype_q;                  // intra mb_type as numbered for I slices
  logic        t8_q;
  logic [1:0]  chroma_mode_q;
  logic [5:0]  cbp_q;
  logic [7:0]  qpd_q;
  logic        qpd_parsed_q;
  logic        prev_qp_nz_q;
  logic [3:0][3:0] sub_q;
  logic [1:0][5:0][5:0] ref_q;
  logic [1:0][3:0] ref_parsed_q;
  logic [15:0] mvd_h_q;
  logic [15:0] mvd_v_q;

  logic [15:0] cbf_y_q;
  logic [3:0]  cbf_cb_q;
  logic [3:0]  cbf_cr_q;
  logic        dc_y_q;
  logic        dc_cb_q;
  logic        dc_cr_q;
  logic [1:0][3:0] ref_gt0_q;
  logic [1:0][3:0] ref_gt1_q;
  logic [1:0][15:0][5:0] mvd_x_q;
  logic [1:0][15:0][5:0] mvd_y_q;

  // ITERATION
  logic        it_list_q;
  logic [1:0]  it_part_q;
  logic [1:0]  it_sub_q;
  logic        it_comp_q;
  logic [1:0]  res_phase_q;
  logic [4:0]  res_idx_q;
  logic [7:0]  pcm_count_q;
  logic [47:0] pcm_buf_q;

  // END
  logic        end_err_q;
  logic [2:0]  end_cause_q;
  logic [15:0] end_addr_q;

  // DERIVED MACROBLOCK PROPERTIES
  logic        inxn;
  logic        i16;
  logic        pcm;
  logic        direct16;
  logic        inter8x8;
  logic [1:0]  shape;
  logic [2:0]  parts;
  logic [3:0]  cur_sub;
  logic [1:0]  cur_sshape;
  logic [2:0]  cur_subparts;
  logic [1:0]  part_use;
  logic        part_present;
  logic        ref_present;
  logic [9:0]  part_region;
  logic [9:0]  mvd_region;
  logic [7:0]  ref_limit;
  logic        small_parts;
  logic [3:0]  i16_cbp_luma;
  logic [1:0]  i16_cbp_chroma;

  assign inxn = intra_q && (itype_q == 5'd0);
  assign pcm = intra_q && (itype_q == 5'd25);
  assign i16 = intra_q && !inxn && !pcm;
  assign direct16 = is_b && !intra_q && (mbtype_q == 6'd0);
  assign inter8x8 = !intra_q && (mb_shape(is_b, mbtype_q) == 2'd3) && !direct16;
  assign shape = mb_shape(is_b, mbtype_q);
  assign parts = mb_parts(is_b, mbtype_q);
  assign cur_sub = sub_q[it_part_q];
  assign cur_sshape = inter8x8 ? sub_shape(is_b, cur_sub) : 2'd0;
  assign cur_subparts = inter8x8 ? sub_parts(is_b, cur_sub) : 3'd1;
  assign part_use = inter8x8 ? sub_use(is_b, cur_sub) : mb_part_use(is_b, mbtype_q, it_part_q[0]);
  assign part_present = part_use[it_list_q];
  assign ref_present = part_present
                    && ((it_list_q ? slice_param.num_ref_l1_minus1 : slice_param.num_ref_l0_minus1) != 5'd0
                        || (mbaff && field_q));
  assign part_region = region(shape, it_part_q, 2'd0, 2'd0);

  // Largest legal ref_idx: a field macroblock of an MBAFF frame addresses each field of a reference frame
  always_comb begin
    logic [4:0] count;
    count = it_list_q ? slice_param.num_ref_l1_minus1 : slice_param.num_ref_l0_minus1;
    ref_limit = (mbaff && field_q) ? {1'b0, count, 1'b1} : {3'b000, count};
  end
  assign mvd_region = region(shape, it_part_q, cur_sshape, it_sub_q);

  // noSubMbPartSizeLessThan8x8Flag cleared
  always_comb begin
    small_parts = 1'b0;
    if (inter8x8) begin
      for (int p = 0; p < 4; p++) begin
        if (is_b && (sub_q[p] == 4'd0)) begin
          small_parts = small_parts || !slice_param.direct_8x8_inference;
        end else begin
          small_parts = small_parts || (sub_parts(is_b, sub_q[p]) != 3'd1);
        end
      end
    end
  end

  always_comb begin
    logic [4:0] t;
    t = itype_q - 5'd1;
    i16_cbp_luma = (t >= 5'd12) ? 4'hf : 4'h0;
    i16_cbp_chroma = 2'((t >= 5'd12) ? (t - 5'd12) >> 2 : t >> 2);
  end

  // RESIDUAL BLOCK OF THE ITERATION
  logic        res_present;
  logic [2:0]  res_cat;
  logic [6:0]  res_coeffs;
  logic [7:0]  res_block;
  logic [1:0]  res_x4;
  logic [1:0]  res_y4;

  always_comb begin
    res_present = 1'b0;
    res_cat = 3'd0;
    res_coeffs = 7'd16;
    res_block = {3'd0, res_idx_q};
    res_x4 = {res_idx_q[2], res_idx_q[0]};
    res_y4 = {res_idx_q[3], res_idx_q[1]};
    case (res_phase_q)
      2'd0: begin
        res_present = 1'b1;
        res_cat = 3'd0;
        res_block = 8'd0;
      end
      2'd1: begin
        if (t8_q) begin
          res_present = cbp_q[{1'b0, res_idx_q[1:0]}];
          res_cat = 3'd5;
          res_coeffs = 7'd64;
          res_x4 = {res_idx_q[0], 1'b0};
          res_y4 = {res_idx_q[1], 1'b0};
        end else begin
          res_present = cbp_q[{1'b0, res_idx_q[3:2]}];
          res_cat = i16 ? 3'd1 : 3'd2;
          res_coeffs = i16 ? 7'd15 : 7'd16;
        end
      end
      2'd2: begin
        res_present = !mono && (cbp_q[5:4] != 2'd0);
        res_cat = 3'd3;
        res_coeffs = 7'd4;
      end
      default: begin
        res_present = !mono && (cbp_q[5:4] == 2'd2);
        res_cat = 3'd4;
        res_coeffs = 7'd15;
      end
    endcase
  end

  // JOB REQUEST
  logic [4:0]  req_kind;
  logic        req_wanted;
  logic [1:0]  req_x4;
  logic [1:0]  req_y4;

  always_comb begin
    req_kind = EL_IDLE;
    req_wanted = 1'b1;
    req_x4 = 2'd0;
    req_y4 = 2'd0;
    case (state_q)
      S_SKIP:   req_kind = EL_SKIP;
      S_FIELD:  req_kind = EL_FIELD;
      S_MBTYPE: req_kind = is_i ? EL_MB_I : (is_b ? EL_MB_B : EL_MB_P);
      S_T8A:    req_kind = EL_T8X8;
      S_T8B:    req_kind = EL_T8X8;
      S_MODES:  req_kind = EL_MODES;
      S_CHROMA: req_kind = EL_CHROMA;
      S_SUB:    req_kind = is_b ? EL_SUB_B : EL_SUB_P;
      S_CBP:    req_kind = EL_CBP;
      S_QPD:    req_kind = EL_QPD;
      S_EOS:    req_kind = EL_EOS;
      S_REF: begin
        req_kind = EL_REF;
        req_wanted = ref_present;
        req_x4 = part_region[9:8];
        req_y4 = part_region[7:6];
      end
      S_MVD: begin
        req_kind = EL_MVD;
        req_wanted = part_present;
        req_x4 = mvd_region[9:8];
        req_y4 = mvd_region[7:6];
      end
      S_RES: begin
        req_kind = EL_RES;
        req_wanted = res_present;
        req_x4 = res_x4;
        req_y4 = res_y4;
      end
      default: req_wanted = 1'b0;
    endcase
  end

  // CONTEXT SELECTION
  logic [8:0]  sel_ctx0;
  logic [7:0]  sel_cbp_ext;
  logic        sel_infer_field;

  ctx_select u_ctx_select (
    .slice_type          (slice_param.slice_type),
    .mbaff               (mbaff),
    .kind                (req_kind),
    .list                (it_list_q),
    .comp                (it_comp_q),
    .x4                  (req_x4),
    .y4                  (req_y4),
    .cat                 (res_cat),
    .chroma_cr           ((res_phase_q == 2'd2) ? res_idx_q[0] : res_idx_q[2]),
    .chroma_blk          (res_idx_q[1:0]),
    .cur_field           (cur_field),
    .cur_bottom          (bottom_q),
    .cur_intra           (intra_q),
    .cur_cbf_y           (cbf_y_q),
    .cur_cbf_cb          (cbf_cb_q),
    .cur_cbf_cr          (cbf_cr_q),
    .cur_ref_gt0         (ref_gt0_q),
    .cur_mvd_x           (mvd_x_q),
    .cur_mvd_y           (mvd_y_q),
    .prev_qp_nz          (prev_qp_nz_q),
    .nb_left_luma        (nb_left_luma),
    .nb_left_chroma      (nb_left_chroma),
    .nb_above            (nb_above),
    .nb_left_pair_avail  (nb_left_pair_avail),
    .nb_left_pair_field  (nb_left_pair_field),
    .nb_above_pair_avail (nb_above_pair_avail),
    .nb_above_pair_field (nb_above_pair_field),
    .ctx0                (sel_ctx0),
    .cbp_ext             (sel_cbp_ext),
    .infer_field         (sel_infer_field)
  );

  // ELEMENT DECODER
  logic        job_state;
  logic        job_start;
  logic        raw_start;
  logic [1:0]  raw_op;
  logic [4:0]  raw_bits;
  logic        abort;
  logic        part_bin0;
  logic        room;
  logic        elem_done;
  logic [23:0] elem_result;
  logic        elem_error;
  logic [63:0] modes_word;
  logic        elem_push;
  logic [63:0] elem_word;
  logic        take_raw;

  assign job_state = (req_kind != EL_IDLE);
  assign job_start = job_state && !jwait_q && req_wanted && !abort;
  assign take_raw = res_valid && (cmd.op != CMD_PAIR);

  seq_elem u_elem (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_type  (slice_param.slice_type),
    .job_start   (job_start),
    .job_kind    (req_kind),
    .job_ctx0    (sel_ctx0),
    .job_comp    (it_comp_q),
    .job_ext     ((req_kind == EL_REF) ? ref_limit : sel_cbp_ext),
    .job_mono    (mono),
    .job_modes8  (t8_q),
    .job_cat     (res_cat),
    .job_coeffs  (res_coeffs),
    .job_field   (cur_field),
    .job_block   (res_block),
    .raw_start   (raw_start),
    .raw_op      (raw_op),
    .raw_bits    (raw_bits),
    .abort       (abort),
    .part_bin0   (part_bin0),
    .room        (room),
    .cmd         (cmd),
    .cmd_valid   (cmd_valid),
    .res_valid   (res_valid),
    .res_count   (res_count),
    .res_bin0    (res_bin0),
    .res_bin1    (res_bin1),
    .word_tag    (word_tag),
    .word_hit    (word_hit),
    .word_state  (word_state),
    .update0     (update0),
    .update0_state (update0_state),
    .update1     (update1),
    .update1_state (update1_state),
    .state_bin0  (state_bin0),
    .state_zero  (state_zero),
    .state_one   (state_one),
    .state_ready (state_ready),
    .done        (elem_done),
    .result      (elem_result),
    .error       (elem_error),
    .modes_word  (modes_word),
    .rec_push    (elem_push),
    .rec_word    (elem_word)
  );

  // RECORD QUEUE
  logic [QUEUE_DEPTH-1:0][64:0] queue_q;
  logic [1:0]  queue_rd_q;
  logic [1:0]  queue_wr_q;
  logic [2:0]  queue_count_q;
  logic        push;
  logic [63:0] push_word;
  logic        push_last;
  logic        queue_push;
  logic [64:0] queue_in;
  logic        pop;

  // A record of the element decoder enters the queue a cycle after its bins, so it
  // holds its place until then.
  assign room = ({1'b0, queue_count_q} + 4'(elem_push)) < 4'(QUEUE_DEPTH);
  assign queue_push = (push && room) || elem_push;
  assign queue_in = elem_push ? {1'b0, elem_word} : {push_last, push_word};
  assign pop = rec_valid && rec_ready;

  // SLICE_END can meet the record of a pair cut short by underrun, which enters the
  // queue in the cycle after the abort, so it waits that cycle out.
  logic end_room;

  assign end_room = room && !elem_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd_q <= '0;
      queue_wr_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_wr_q <= queue_wr_q + 2'd1;
      end
      if (pop) begin
        queue_rd_q <= queue_rd_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_wr_q] <= queue_in;
    end
  end

  assign rec_valid = (queue_count_q != 3'd0);
  assign rec_data = queue_q[queue_rd_q][63:0];
  assign rec_last = queue_q[queue_rd_q][64];

  // RECORD WORDS
  logic [63:0] mb_word;
  logic [63:0] top_word;
  logic [63:0] sub_word;
  logic [63:0] ref_word;
  logic [63:0] mvd_word;
  logic [63:0] coded_word;
  logic [63:0] end_word;

  always_comb begin
    mb_word = '0;
    mb_word[63:60] = 4'h1;
    mb_word[59:44] = addr_q;
    mb_word[43] = skip_q;
    mb_word[42] = cur_field;
    mb_word[41:36] = skip_q ? 6'd0 : mbtype_q;
    mb_word[35] = inxn && t8_q;

    top_word = '0;
    top_word[63:60] = 4'h1;
    top_word[59:44] = addr_q - 16'd1;
    top_word[43] = 1'b1;
    top_word[42] = cur_field;

    sub_word = '0;
    sub_word[63:60] = 4'h4;
    sub_word[15:0] = sub_q;

    ref_word = '0;
    ref_word[63:60] = 4'h5;
    ref_word[56] = it_list_q;
    ref_word[23:0] = ref_q[it_list_q];

    mvd_word = '0;
    mvd_word[63:60] = 4'h6;
    mvd_word[56] = it_list_q;
    mvd_word[55:54] = it_part_q;
    mvd_word[53:52] = it_sub_q;
    mvd_word[31:16] = mvd_h_q;
    mvd_word[15:0] = mvd_v_q;

    coded_word = '0;
    coded_word[63:60] = 4'h7;
    coded_word[5:0] = cbp_q;
    coded_word[6] = t8_q;
    coded_word[8:7] = chroma_mode_q;
    coded_word[16:9] = qpd_q;
    coded_word[17] = qpd_parsed_q;

    end_word = '0;
    end_word[63:60] = 4'hE;
    end_word[56] = end_err_q;
    end_word[55:53] = end_cause_q;
    end_word[15:0] = end_addr_q;
  end

  always_comb begin
    push = 1'b0;
    push_word = mb_word;
    push_last = 1'b0;
    case (state_q)
      S_TOPWORD: begin
        push = 1'b1;
        push_word = top_word;
      end
      S_MBWORD: begin
        push = 1'b1;
      end
      S_MODEWORD: begin
        push = 1'b1;
        push_word = modes_word;
      end
      S_SUBWORD: begin
        push = 1'b1;
        push_word = sub_word;
      end
      S_REFWORD: begin
        push = (ref_parsed_q[it_list_q] != 4'd0);
        push_word = ref_word;
      end
      S_MVDWORD: begin
        push = 1'b1;
        push_word = mvd_word;
      end
      S_CODED: begin
        push = 1'b1;
        push_word = coded_word;
      end
      S_PCMDATA: begin
        push = take_raw && (pcm_count_q[1:0] == 2'd3);
        push_word = {pcm_buf_q, res_raw};
      end
      S_END: begin
        push = !elem_push;
        push_word = end_word;
        push_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // RAW COMMANDS
  always_comb begin
    raw_start = 1'b0;
    raw_op = CMD_RAW;
    raw_bits = 5'd16;
    case (state_q)
      S_PCMALIGN: begin
        raw_start = !jwait_q && (bit_phase != 3'd0);
        raw_bits = 5'd8 - {2'b00, bit_phase};
      end
      S_PCMDATA: begin
        raw_start = !jwait_q || (take_raw && (pcm_count_q != (mono ? 8'd127 : 8'd191)));
      end
      S_INIT, S_PCMINIT: begin
        raw_start = !jwait_q;
        raw_op = CMD_INIT;
      end
      default: begin
      end
    endcase
  end

  // SLICE END CONDITIONS
  logic        fail_underrun;
  logic        fail_value;
  logic [16:0] next_addr;

  // Bin 0 of a pair whose bin 1 runs short is decoded, so it is counted and its record written
  assign fail_underrun = cmd_valid && underrun && (state_q != S_END) && (state_q != S_IDLE);
  assign part_bin0 = fail_underrun && underrun_bin0;
  assign fail_value = jwait_q && elem_done && elem_error && job_state;
  assign abort = fail_underrun || fail_value;
  assign next_addr = {1'b0, addr_q} + 17'd1;

  // MACROBLOCK RECORDS FOR THE NEIGHBOR STORE
  nbr_mb_t mb_fields;

  always_comb begin
    mb_fields.avail = 1'b1;
    if (skip_q) begin
      mb_fields.kind = MB_SKIP;
    end else if (inxn) begin
      mb_fields.kind = MB_I_NXN;
    end else if (pcm) begin
      mb_fields.kind = MB_I_PCM;
    end else if (intra_q) begin
      mb_fields.kind = MB_I_16X16;
    end else if (direct16) begin
      mb_fields.kind = MB_DIRECT;
    end else begin
      mb_fields.kind = MB_INTER;
    end
    mb_fields.field = cur_field;
    mb_fields.cbp_luma = pcm ? 4'hf : cbp_q[3:0];
    mb_fields.cbp_chroma = pcm ? 2'd2 : cbp_q[5:4];
    mb_fields.t8x8 = t8_q;
    mb_fields.chroma_pred_nz = intra_q && !pcm && (chroma_mode_q != 2'd0);
    mb_fields.cbf_dc_y = pcm || dc_y_q;
    mb_fields.cbf_dc_cb = pcm || dc_cb_q;
    mb_fields.cbf_dc_cr = pcm || dc_cr_q;
  end

  always_comb begin
    mb_bottom_row.mb = mb_fields;
    mb_right_col.mb = mb_fields;
    for (int k = 0; k < 4; k++) begin
      mb_bottom_row.blk[k].cbf_y = pcm || cbf_y_q[12 + k];
      mb_right_col.blk[k].cbf_y = pcm || cbf_y_q[4 * k + 3];
      for (int l = 0; l < 2; l++) begin
        mb_bottom_row.blk[k].ref_gt0[l] = ref_gt0_q[l][2 + k / 2];
        mb_bottom_row.blk[k].ref_gt1[l] = ref_gt1_q[l][2 + k / 2];
        mb_bottom_row.blk[k].mvd_x[l] = mvd_x_q[l][12 + k];
        mb_bottom_row.blk[k].mvd_y_class[l] = mvd_y_q[l][12 + k];
        mb_right_col.blk[k].ref_gt0[l] = ref_gt0_q[l][2 * (k / 2) + 1];
        mb_right_col.blk[k].ref_gt1[l] = ref_gt1_q[l][2 * (k / 2) + 1];
        mb_right_col.blk[k].mvd_x[l] = mvd_x_q[l][4 * k + 3];
        mb_right_col.blk[k].mvd_y_class[l] = mvd_y_q[l][4 * k + 3];
      end
    end
    for (int k = 0; k < 2; k++) begin
      mb_bottom_row.cbf_cb[k] = pcm || cbf_cb_q[2 + k];
      mb_bottom_row.cbf_cr[k] = pcm || cbf_cr_q[2 + k];
      mb_right_col.cbf_cb[k] = pcm || cbf_cb_q[2 * k + 1];
      mb_right_col.cbf_cr[k] = pcm || cbf_cr_q[2 * k + 1];
    end
  end

  // MACROBLOCK SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      jwait_q <= 1'b0;
      nb_seen_q <= 1'b0;
      addr_q <= '0;
      col_q <= '0;
      row_q <= '0;
      bottom_q <= 1'b0;
      field_q <= 1'b0;
      top_skipped_q <= 1'b0;
      pic_size_q <= '0;
      divide_n_q <= '0;
      divide_r_q <= '0;
      divide_step_q <= '0;
      skip_q <= 1'b0;
      mbtype_q <= '0;
      intra_q <= 1'b0;
      itype_q <= '0;
      t8_q <= 1'b0;
      chroma_mode_q <= '0;
      cbp_q <= '0;
      qpd_q <= '0;
      qpd_parsed_q <= 1'b0;
      prev_qp_nz_q <= 1'b0;
      sub_q <= '0;
      ref_q <= '0;
      ref_parsed_q <= '0;
      mvd_h_q <= '0;
      mvd_v_q <= '0;
      cbf_y_q <= '0;
      cbf_cb_q <= '0;
      cbf_cr_q <= '0;
      dc_y_q <= 1'b0;
      dc_cb_q <= 1'b0;
      dc_cr_q <= 1'b0;
      ref_gt0_q <= '0;
      ref_gt1_q <= '0;
      mvd_x_q <= '0;
      mvd_y_q <= '0;
      it_list_q <= 1'b0;
      it_part_q <= '0;
      it_sub_q <= '0;
      it_comp_q <= 1'b0;
      res_phase_q <= '0;
      res_idx_q <= '0;
      pcm_count_q <= '0;
      pcm_buf_q <= '0;
      end_err_q <= 1'b0;
      end_cause_q <= '0;
      end_addr_q <= '0;
    end else if (abort) begin
      state_q <= S_END;
      jwait_q <= 1'b0;
      end_err_q <= 1'b1;
      end_cause_q <= fail_underrun ? 3'd1 : 3'd3;
      end_addr_q <= addr_q;
    end else begin
      if (job_start || raw_start) begin
        jwait_q <= 1'b1;
      end

      case (state_q)
        S_IDLE: begin
          if (slice_go) begin
            state_q <= S_DIVIDE;
            addr_q <= slice_param.first_mb;
            pic_size_q <= 17'(width) * (17'(slice_param.height_mbs_minus1) + 17'd1);
            divide_n_q <= mbaff ? {1'b0, slice_param.first_mb[15:1]} : slice_param.first_mb;
            divide_r_q <= '0;
            divide_step_q <= '0;
            bottom_q <= 1'b0;
            field_q <= slice_param.field_pic;
            prev_qp_nz_q <= 1'b0;
            end_err_q <= 1'b0;
            end_cause_q <= '0;
          end
        end

        // Pair column and row by restoring division, one quotient bit a cycle
        S_DIVIDE: begin
          if (divide_step_q == 5'd16) begin
            col_q <= divide_r_q[7:0];
            if ({1'b0, addr_q} >= pic_size_q) begin
              state_q <= S_END;
              end_err_q <= 1'b1;
              end_cause_q <= 3'd2;
              end_addr_q <= addr_q;
            end else begin
              state_q <= S_INIT;
            end
          end else begin
            logic [9:0] partial;
            partial = {divide_r_q, divide_n_q[15]};
            divide_n_q <= {divide_n_q[14:0], 1'b0};
            divide_step_q <= divide_step_q + 5'd1;
            if (partial >= {1'b0, width}) begin
              divide_r_q <= 9'(partial - {1'b0, width});
              row_q <= {row_q[6:0], 1'b1};
            end else begin
              divide_r_q <= partial[8:0];
              row_q <= {row_q[6:0], 1'b0};
            end
          end
        end

        S_INIT: begin
          if (jwait_q && take_raw) begin
            jwait_q <= 1'b0;
            state_q <= S_PAIR;
          end
        end

        S_PAIR: begin
          state_q <= S_NBWAIT;
          nb_seen_q <= 1'b0;
        end

        // Macroblock start: clear the current macroblock and settle the pair's field flag
        S_NBWAIT: begin
          nb_seen_q <= 1'b1;
          if (nb_seen_q && nbr_ready) begin
            skip_q <= 1'b0;
            mbtype_q <= '0;
            intra_q <= is_i;
            itype_q <= '0;
            t8_q <= 1'b0;
            chroma_mode_q <= '0;
            cbp_q <= '0;
            qpd_q <= '0;
            qpd_parsed_q <= 1'b0;
            sub_q <= '0;
            ref_q <= '0;
            ref_parsed_q <= '0;
            cbf_y_q <= '0;
            cbf_cb_q <= '0;
            cbf_cr_q <= '0;
            dc_y_q <= 1'b0;
            dc_cb_q <= 1'b0;
            dc_cr_q <= 1'b0;
            ref_gt0_q <= '0;
            ref_gt1_q <= '0;
            mvd_x_q <= '0;
            mvd_y_q <= '0;
            if (mbaff && !bottom_q) begin
              field_q <= sel_infer_field;
              top_skipped_q <= 1'b0;
            end
            if (!is_i) begin
              state_q <= S_SKIP;
            end else if (mbaff && !bottom_q) begin
              state_q <= S_FIELD;
            end else begin
              state_q <= S_MBTYPE;
            end
          end
        end

        S_SKIP: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            skip_q <= elem_result[0];
            intra_q <= 1'b0;
            if (elem_result[0]) begin
              if (mbaff && !bottom_q) begin
                top_skipped_q <= 1'b1;
                state_q <= S_MBEND;
              end else if (mbaff && top_skipped_q) begin
                state_q <= S_TOPWORD;
              end else begin
                state_q <= S_MBWORD;
              end
            end else if (mbaff && (!bottom_q || top_skipped_q)) begin
              state_q <= S_FIELD;
            end else begin
              state_q <= S_MBTYPE;
            end
          end
        end

        S_FIELD: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            field_q <= elem_result[0];
            state_q <= bottom_q ? S_TOPWORD : S_MBTYPE;
          end
        end

        S_TOPWORD: begin
          if (room) begin
            state_q <= skip_q ? S_MBWORD : S_MBTYPE;
          end
        end

        S_MBTYPE: begin
          if (jwait_q && elem_done) begin
            logic [5:0] itype;
            jwait_q <= 1'b0;
            mbtype_q <= elem_result[5:0];
            itype = elem_result[5:0] - (is_b ? 6'd23 : (is_p ? 6'd5 : 6'd0));
            itype_q <= itype[4:0];
            intra_q <= is_i || (is_p && (elem_result[5:0] >= 6'd5)) || (is_b && (elem_result[5:0] >= 6'd23));
            if ((is_i || (is_p && (elem_result[5:0] >= 6'd5)) || (is_b && (elem_result[5:0] >= 6'd23)))
                && (itype == 6'd0) && slice_param.transform_8x8_mode) begin
              state_q <= S_T8A;
            end else begin
              state_q <= S_MBWORD;
            end
          end
        end

        S_T8A: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            t8_q <= elem_result[0];
            state_q <= S_MBWORD;
          end
        end

        S_MBWORD: begin
          if (room) begin
            it_list_q <= 1'b0;
            it_part_q <= '0;
            it_sub_q <= '0;
            it_comp_q <= 1'b0;
            if (skip_q) begin
              state_q <= S_MBEND;
            end else if (pcm) begin
              state_q <= S_PCMALIGN;
              pcm_count_q <= '0;
            end else if (inxn) begin
              state_q <= S_MODES;
            end else if (i16) begin
              cbp_q <= {i16_cbp_chroma, i16_cbp_luma};
              state_q <= mono ? S_QPD : S_CHROMA;
            end else if (inter8x8) begin
              state_q <= S_SUB;
            end else if (direct16) begin
              state_q <= S_CBP;
            end else begin
              state_q <= S_REF;
            end
          end
        end

        S_MODES: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            state_q <= S_MODEWORD;
          end
        end

        S_MODEWORD: begin
          if (room) begin
            state_q <= mono ? S_CBP : S_CHROMA;
          end
        end

        S_CHROMA: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            chroma_mode_q <= elem_result[1:0];
            state_q <= i16 ? S_QPD : S_CBP;
          end
        end

        S_SUB: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            sub_q[it_part_q] <= elem_result[3:0];
            it_part_q <= it_part_q + 2'd1;
            if (it_part_q == 2'd3) begin
              state_q <= S_SUBWORD;
            end
          end
        end

        S_SUBWORD: begin
          if (room) begin
            state_q <= S_REF;
          end
        end

        S_REF: begin
          if (!ref_present || (jwait_q && elem_done)) begin
            jwait_q <= 1'b0;
            if (ref_present) begin
              ref_q[it_list_q][it_part_q] <= elem_result[5:0];
              ref_parsed_q[it_list_q][it_part_q] <= 1'b1;
              for (int q = 0; q < 4; q++) begin
                if (covers(part_region, {1'(q % 2), 1'b0}, {1'(q / 2), 1'b0})) begin
                  ref_gt0_q[it_list_q][q] <= (elem_result[5:0] > 6'd0);
                  ref_gt1_q[it_list_q][q] <= (elem_result[5:0] > 6'd1);
                end
              end
            end
            if (3'(it_part_q) + 3'd1 < parts) begin
              it_part_q <= it_part_q + 2'd1;
            end else begin
              state_q <= S_REFWORD;
            end
          end
        end

        S_REFWORD: begin
          if (room) begin
            it_part_q <= '0;
            if (!it_list_q && is_b) begin
              it_list_q <= 1'b1;
              state_q <= S_REF;
            end else begin
              it_list_q <= 1'b0;
              state_q <= S_MVD;
            end
          end
        end

        S_MVD: begin
          if (!part_present || (jwait_q && elem_done)) begin
            jwait_q <= 1'b0;
            if (part_present) begin
              for (int k = 0; k < 16; k++) begin
                if (covers(mvd_region, 2'(k % 4), 2'(k / 4))) begin
                  if (it_comp_q) begin
                    mvd_y_q[it_list_q][k] <= mvd_y_class(elem_result);
                  end else begin
                    mvd_x_q[it_list_q][k] <= mvd_x_field(elem_result);
                  end
                end
              end
              if (it_comp_q) begin
                mvd_v_q <= saturate16(elem_result);
                state_q <= S_MVDWORD;
              end else begin
                mvd_h_q <= saturate16(elem_result);
              end
              it_comp_q <= !it_comp_q;
            end else begin
              it_sub_q <= '0;
              if (3'(it_part_q) + 3'd1 < parts) begin
                it_part_q <= it_part_q + 2'd1;
              end else if (!it_list_q && is_b) begin
                it_part_q <= '0;
                it_list_q <= 1'b1;
              end else begin
                state_q <= S_CBP;
              end
            end
          end
        end

        S_MVDWORD: begin
          if (room) begin
            state_q <= S_MVD;
            if (3'(it_sub_q) + 3'd1 < cur_subparts) begin
              it_sub_q <= it_sub_q + 2'd1;
            end else begin
              it_sub_q <= '0;
              if (3'(it_part_q) + 3'd1 < parts) begin
                it_part_q <= it_part_q + 2'd1;
              end else if (!it_list_q && is_b) begin
                it_part_q <= '0;
                it_list_q <= 1'b1;
              end else begin
                state_q <= S_CBP;
              end
            end
          end
        end

        S_CBP: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            cbp_q <= elem_result[5:0];
            if ((elem_result[3:0] != 4'd0) && slice_param.transform_8x8_mode && !intra_q && !small_parts
                && (!direct16 || slice_param.direct_8x8_inference)) begin
              state_q <= S_T8B;
            end else if (elem_result[5:0] != 6'd0) begin
              state_q <= S_QPD;
            end else begin
              state_q <= S_CODED;
            end
          end
        end

        S_T8B: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            t8_q <= elem_result[0];
            state_q <= S_QPD;
          end
        end

        // mb_qp_delta is unary-coded as 0, 1, -1, 2, -2 and so on (H.264, Table 9-3)
        S_QPD: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            qpd_q <= elem_result[0] ? 8'((elem_result[7:0] + 8'd1) >> 1) : 8'd0 - 8'(elem_result[7:0] >> 1);
            qpd_parsed_q <= 1'b1;
            state_q <= S_CODED;
          end
        end

        S_CODED: begin
          if (room) begin
            prev_qp_nz_q <= qpd_parsed_q && (qpd_q != 8'd0);
            res_phase_q <= i16 ? 2'd0 : 2'd1;
            res_idx_q <= '0;
            state_q <= S_RES;
          end
        end

        S_RES: begin
          if (!res_present || (jwait_q && elem_done)) begin
            jwait_q <= 1'b0;
            if (res_present) begin
              case (res_cat)
                3'd0: dc_y_q <= elem_result[0];
                3'd3: begin
                  if (res_idx_q[0]) begin
                    dc_cr_q <= elem_result[0];
                  end else begin
                    dc_cb_q <= elem_result[0];
                  end
                end
                3'd4: begin
                  if (res_idx_q[2]) begin
                    cbf_cr_q[res_idx_q[1:0]] <= elem_result[0];
                  end else begin
                    cbf_cb_q[res_idx_q[1:0]] <= elem_result[0];
                  end
                end
                3'd5: begin
                  cbf_y_q[{res_idx_q[1], 1'b0, res_idx_q[0], 1'b0}] <= 1'b1;
                  cbf_y_q[{res_idx_q[1], 1'b0, res_idx_q[0], 1'b1}] <= 1'b1;
                  cbf_y_q[{res_idx_q[1], 1'b1, res_idx_q[0], 1'b0}] <= 1'b1;
                  cbf_y_q[{res_idx_q[1], 1'b1, res_idx_q[0], 1'b1}] <= 1'b1;
                end
                default: cbf_y_q[{res_y4, res_x4}] <= elem_result[0];
              endcase
            end

            case (res_phase_q)
              2'd0: begin
                res_phase_q <= 2'd1;
                res_idx_q <= '0;
              end
              2'd1: begin
                if (t8_q) begin
                  if (res_idx_q == 5'd3) begin
                    res_phase_q <= 2'd2;
                    res_idx_q <= '0;
                  end else begin
                    res_idx_q <= res_idx_q + 5'd1;
                  end
                end else begin
                  if ((res_present ? res_idx_q + 5'd1 : res_idx_q + 5'd4) >= 5'd16) begin
                    res_phase_q <= 2'd2;
                    res_idx_q <= '0;
                  end else begin
                    res_idx_q <= res_present ? res_idx_q + 5'd1 : res_idx_q + 5'd4;
                  end
                end
              end
              2'd2: begin
                if (!res_present) begin
                  state_q <= S_MBEND;
                end else if (res_idx_q == 5'd1) begin
                  res_phase_q <= 2'd3;
                  res_idx_q <= '0;
                end else begin
                  res_idx_q <= res_idx_q + 5'd1;
                end
              end
              default: begin
                if (!res_present || (res_idx_q == 5'd7)) begin
                  state_q <= S_MBEND;
                end else begin
                  res_idx_q <= res_idx_q + 5'd1;
                end
              end
            endcase
          end
        end

        // I_PCM: alignment bits, then the sample bytes two at a time, then a new arithmetic segment
        S_PCMALIGN: begin
          if (!jwait_q && (bit_phase == 3'd0)) begin
            state_q <= S_PCMDATA;
          end else if (jwait_q && take_raw) begin
            jwait_q <= 1'b0;
            state_q <= S_PCMDATA;
          end
        end

        S_PCMDATA: begin
          if (jwait_q && take_raw) begin
            pcm_buf_q <= {pcm_buf_q[31:0], res_raw};
            pcm_count_q <= pcm_count_q + 8'd1;
            if (pcm_count_q == (mono ? 8'd127 : 8'd191)) begin
              jwait_q <= 1'b0;
              state_q <= S_PCMINIT;
            end
          end
        end

        S_PCMINIT: begin
          if (jwait_q && take_raw) begin
            jwait_q <= 1'b0;
            state_q <= S_MBEND;
          end
        end

        S_MBEND: begin
          if (skip_q || pcm) begin
            prev_qp_nz_q <= 1'b0;
          end
          state_q <= (mbaff && !bottom_q) ? S_NEXT : S_EOS;
        end

        S_EOS: begin
          if (jwait_q && elem_done) begin
            jwait_q <= 1'b0;
            if (elem_result[0]) begin
              state_q <= S_END;
              end_addr_q <= next_addr[15:0];
            end else begin
              state_q <= S_NEXT;
            end
          end
        end

        S_NEXT: begin
          if (next_addr >= pic_size_q) begin
            state_q <= S_END;
            end_err_q <= 1'b1;
            end_cause_q <= 3'd2;
            end_addr_q <= next_addr[15:0];
          end else begin
            addr_q <= next_addr[15:0];
            if (mbaff && next_addr[0]) begin
              bottom_q <= 1'b1;
              nb_seen_q <= 1'b0;
              state_q <= S_NBWAIT;
            end else begin
              bottom_q <= 1'b0;
              state_q <= S_PAIR;
              if ({1'b0, col_q} == {1'b0, slice_param.width_mbs_minus1}) begin
                col_q <= '0;
                row_q <= row_q + 8'd1;
              end else begin
                col_q <= col_q + 8'd1;
              end
            end
          end
        end

        S_END: begin
          if (end_room) begin
            state_q <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // NEIGHBOR STORE OUTPUTS
  assign pair_start = (state_q == S_PAIR);
  assign pair_col = col_q;
  assign pair_row = row_q;
  assign cur_field = mbaff ? field_q : slice_param.field_pic;
  assign cur_bottom = bottom_q;
  assign mb_done = (state_q == S_MBEND);

  // PAIR-START FETCH
  assign ps_fetch = pair_start;
  // The words are fetched in decode order. mb_type's first bin shares the word of
  // mb_skip_flag in P and B slices, and mb_field_decoding_flag spans words 8 and 9.
  logic [8:0] mbtype_ctx;
  logic [8:0] skip_ctx;
  logic [8:0] field_ctx_high;

  assign mbtype_ctx = is_b ? CTX_MB_B : (is_p ? CTX_MB_P : CTX_MB_I);
  assign skip_ctx = is_b ? CTX_SKIP_B : CTX_SKIP_P;
  assign field_ctx_high = CTX_FIELD + 9'd2;

  always_comb begin
    if (is_i && !mbaff) begin
      ps_ctx = {mbtype_ctx, mbtype_ctx, mbtype_ctx};
    end else if (is_i) begin
      ps_ctx = {CTX_FIELD, field_ctx_high, mbtype_ctx};
    end else if (mbaff) begin
      ps_ctx = {skip_ctx, CTX_FIELD, field_ctx_high};
    end else begin
      ps_ctx = {skip_ctx, mbtype_ctx, mbtype_ctx};
    end
  end

  // PREFETCH HINT
  // Names the first context of the syntax group that follows the job being started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_ctx <= '0;
    end else begin
      pf_valid <= job_start;
      case (req_kind)
        EL_SKIP, EL_FIELD: pf_ctx <= mbtype_ctx;
        EL_MB_I, EL_MB_P, EL_MB_B: pf_ctx <= is_i ? CTX_PREV_MODE : CTX_REF;
        EL_SUB_P, EL_SUB_B, EL_REF: pf_ctx <= CTX_MVD_X;
        EL_MODES, EL_CHROMA, EL_MVD, EL_T8X8: pf_ctx <= CTX_CBP_LUMA;
        EL_CBP: pf_ctx <= CTX_QPD;
        EL_QPD: pf_ctx <= CTX_CBF;
        EL_RES: pf_ctx <= (res_cat == 3'd5) ? CTX_ABS8 : CTX_ABS + abs_cat_offset(res_cat);
        // the end of a pair, where an MBAFF I slice needs the second field flag word early
        default: pf_ctx <= (is_i && mbaff) ? field_ctx_high : skip_ctx;
      endcase
    end
  end

  // SLICE END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_end <= 1'b0;
      slice_error <= 1'b0;
      slice_flush <= 1'b0;
    end else begin
      slice_end <= (state_q == S_END) && end_room;
      slice_error <= (state_q == S_END) && end_room && end_err_q;
      slice_flush <= (state_q == S_END) && end_room;
    end
  end

  // BIN TAKEN
  logic take_pair;

  assign take_pair = res_valid && (cmd.op == CMD_PAIR);

  // INIT CYCLES
  // Counting opens on the first cycle of init_busy, which follows the cycle that took the start command, so both
  // count, and closes with the slice's first bin.
  logic init_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_open_q <= 1'b0;
      init_cycles <= '0;
    end else if (init_busy && !init_open_q) begin
      init_open_q <= 1'b1;
      init_cycles <= 16'd2;
    end else if (init_open_q) begin
      if (take_pair) begin
        init_open_q <= 1'b0;
      end
      init_cycles <= init_cycles + 16'd1;
    end
  end

  // COUNTERS
  logic        part_bin0_q;
  logic        first_bin_q;
  logic        ps_open_q;
  logic [7:0]  ps_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_bins <= '0;
      slice_cycles <= '0;
      pair_start_max <= '0;
      slice_mbs <= '0;
      slice_status <= '0;
      part_bin0_q <= 1'b0;
      first_bin_q <= 1'b0;
      ps_open_q <= 1'b0;
      ps_count_q <= '0;
    end else if ((state_q == S_IDLE) && slice_go) begin
      slice_bins <= '0;
      slice_cycles <= '0;
      pair_start_max <= '0;
      slice_mbs <= '0;
      slice_status <= '0;
      part_bin0_q <= 1'b0;
      first_bin_q <= 1'b0;
      ps_open_q <= 1'b0;
    end else if (state_q != S_IDLE) begin
      part_bin0_q <= part_bin0;
      if (take_pair) begin
        slice_bins <= slice_bins + 32'(res_count);
        first_bin_q <= 1'b1;
      end else if (part_bin0_q) begin
        slice_bins <= slice_bins + 32'd1;
      end
      if (first_bin_q || take_pair) begin
        slice_cycles <= slice_cycles + 32'd1;
      end
      if (mb_done) begin
        slice_mbs <= slice_mbs + 16'd1;
      end
      if (pair_start) begin
        ps_open_q <= 1'b1;
        ps_count_q <= 8'd1;
      end else if (ps_open_q) begin
        if (ps_count_q != 8'hff) begin
          ps_count_q <= ps_count_q + 8'd1;
        end
        if (take_pair) begin
          ps_open_q <= 1'b0;
          if (ps_count_q + 8'd1 > pair_start_max) begin
            pair_start_max <= ps_count_q + 8'd1;
          end
        end
      end
      if ((state_q == S_END) && end_room) begin
        slice_status <= {end_addr_q, 12'd0, end_cause_q, end_err_q};
      end
    end
  end

  // CLOCK REQUEST
  // A job or raw command that waits only for bits changes no register here until the engine answers, so the
  // request drops and the engine's own request reopens the region once the window can supply the command.
  logic engine_wait;

  assign engine_wait = jwait_q && cmd_valid;
  assign active = ((state_q != S_IDLE) && !engine_wait) || slice_go || rec_valid || elem_push || slice_end;

`ifndef SYNTHESIS
  // PAIR-START BUDGET
  // The pair_start cycle counts as the first; the first bin of the pair must resolve by the sixth.
  always @(posedge clk) begin
    if (rst_n && ps_open_q && take_pair) begin
      assert (32'(ps_count_q) + 32'd1 <= PAIR_START_LIMIT)
        else $error("%m: first bin of the pair at %0d cycles after pair_start", ps_count_q + 8'd1);
    end
  end
`endif

endmodule
