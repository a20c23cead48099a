// Context index of the first bin of each syntax element job, from the neighbors and the current macroblock.
module ctx_select
  import cabac_pkg::*;
  import seq_pkg::*;
(
  // SLICE
  input  logic [1:0]       slice_type,
  input  logic             mbaff,

  // REQUEST
  input  logic [4:0]       kind,
  input  logic             list,
  input  logic             comp,           // mvd component, 1 vertical
  input  logic [1:0]       x4,             // luma 4x4 column of the partition or block
  input  logic [1:0]       y4,
  input  logic [2:0]       cat,            // ctxBlockCat
  input  logic             chroma_cr,      // iCbCr of categories 3 and 4
  input  logic [1:0]       chroma_blk,     // chroma4x4BlkIdx of category 4

  // CURRENT MACROBLOCK
  input  logic             cur_field,
  input  logic             cur_bottom,
  input  logic             cur_intra,
  input  logic [15:0]      cur_cbf_y,      // per 4x4 block, raster order
  input  logic [3:0]       cur_cbf_cb,
  input  logic [3:0]       cur_cbf_cr,
  input  logic [1:0][3:0]  cur_ref_gt0,    // per list and 8x8 quadrant
  input  logic [1:0][15:0][5:0] cur_mvd_x, // per list and 4x4 block, raster order
  input  logic [1:0][15:0][5:0] cur_mvd_y,
  input  logic             prev_qp_nz,

  // NEIGHBORS
  input  nbr_pos_t         nb_left_luma [3:0],
  input  nbr_cpos_t        nb_left_chroma [1:0],
  input  nbr_edge_t        nb_above,
  input  logic             nb_left_pair_avail,
  input  logic             nb_left_pair_field,
  input  logic             nb_above_pair_avail,
  input  logic             nb_above_pair_field,

  // RESULT
  output logic [8:0]       ctx0,
  output logic [7:0]       cbp_ext,        // external condition flags of coded_block_pattern
  output logic             infer_field
);

  nbr_mb_t    mb_a;
  nbr_mb_t    mb_b;
  logic       a_cond;
  logic       b_cond;
  logic [1:0] inc_ab;
  logic [2:0] inc_ab2;

  logic [3:0] blk_left;
  logic [3:0] blk_up;
  logic [1:0] quad_left;
  logic [1:0] quad_up;

  logic [5:0] mvd_a;
  logic [5:0] mvd_b;
  logic [6:0] mvd_sum;

  logic       left_row8_first;
  logic       left_row8_second;

  assign mb_a = nb_left_luma[0].mb;
  assign mb_b = nb_above.mb;

  assign blk_left = {y4, x4 - 2'd1};
  assign blk_up = {y4 - 2'd1, x4};
  assign quad_left = {y4[1], blk_left[1]};
  assign quad_up = {blk_up[3], x4[1]};

  assign infer_field = nb_left_pair_avail ? nb_left_pair_field : (nb_above_pair_avail && nb_above_pair_field);

  // VERTICAL MVD SCALING
  // A neighbor's vertical class is turned back into absMvdCompN clipped at 33, doubled for a field neighbor of a
  // frame macroblock and halved for a frame neighbor of a field macroblock.
  function automatic logic [5:0] scaled_mvd_y(input logic [5:0] cls, input logic here_field, input logic there_field);
    logic [5:0] value;
    if (!mbaff || (here_field == there_field)) begin
      value = (cls <= 6'd33) ? cls : 6'd33;
    end else if (!here_field) begin
      value = (cls <= 6'd16) ? {cls[4:0], 1'b0} : 6'd33;
    end else if (cls <= 6'd33) begin
      value = {1'b0, cls[5:1]};
    end else if (cls <= 6'd49) begin
      value = cls - 6'd17;
    end else begin
      value = 6'd33;
    end
    return value;
  endfunction

  function automatic logic [5:0] clip_mvd(input logic [5:0] value);
    return (value <= 6'd33) ? value : 6'd33;
  endfunction

  // LEFT 8x8 ROW OF THE NEIGHBOR
  // Row of the left macroblock's 8x8 blocks that holds yM for yN = 0 and yN = 8 (H.264, Table 6-4).
  always_comb begin
    left_row8_first = 1'b0;
    left_row8_second = 1'b1;
    if (mbaff) begin
      case ({cur_field, nb_left_luma[0].mb.field})
        2'b01: begin
          left_row8_first = cur_bottom;
          left_row8_second = cur_bottom;
        end
        2'b10: begin
          left_row8_first = 1'b0;
          left_row8_second = 1'b0;
        end
        default: begin
          left_row8_first = 1'b0;
          left_row8_second = 1'b1;
        end
      endcase
    end
  end

  // CODED BLOCK PATTERN CONDITIONS
  always_comb begin
    cbp_ext[0] = mb_b.avail && !mb_b.cbp_luma[2];
    cbp_ext[1] = mb_b.avail && !mb_b.cbp_luma[3];
    cbp_ext[2] = nb_left_luma[0].mb.avail && !nb_left_luma[0].mb.cbp_luma[{left_row8_first, 1'b1}];
    cbp_ext[3] = nb_left_luma[2].mb.avail && !nb_left_luma[2].mb.cbp_luma[{left_row8_second, 1'b1}];
    cbp_ext[4] = mb_b.avail && (mb_b.cbp_chroma != 2'd0);
    cbp_ext[5] = mb_a.avail && (mb_a.cbp_chroma != 2'd0);
    cbp_ext[6] = mb_b.avail && (mb_b.cbp_chroma == 2'd2);
    cbp_ext[7] = mb_a.avail && (mb_a.cbp_chroma == 2'd2);
  end

  // NEIGHBOR CONDITIONS PER ELEMENT
  always_comb begin
    a_cond = 1'b0;
    b_cond = 1'b0;
    mvd_a = '0;
    mvd_b = '0;

    case (kind)
      EL_SKIP: begin
        a_cond = mb_a.avail && (mb_a.kind != MB_SKIP);
        b_cond = mb_b.avail && (mb_b.kind != MB_SKIP);
      end

      EL_FIELD: begin
        a_cond = nb_left_pair_avail && nb_left_pair_field;
        b_cond = nb_above_pair_avail && nb_above_pair_field;
      end

      EL_MB_I: begin
        a_cond = mb_a.avail && (mb_a.kind != MB_I_NXN);
        b_cond = mb_b.avail && (mb_b.kind != MB_I_NXN);
      end

      EL_MB_B: begin
        a_cond = mb_a.avail && (mb_a.kind != MB_SKIP) && (mb_a.kind != MB_DIRECT);
        b_cond = mb_b.avail && (mb_b.kind != MB_SKIP) && (mb_b.kind != MB_DIRECT);
      end

      EL_CHROMA: begin
        a_cond = mb_a.avail && mb_a.chroma_pred_nz;
        b_cond = mb_b.avail && mb_b.chroma_pred_nz;
      end

      EL_T8X8: begin
        a_cond = mb_a.avail && mb_a.t8x8;
        b_cond = mb_b.avail && mb_b.t8x8;
      end

      EL_QPD: begin
        a_cond = prev_qp_nz;
      end

      // refIdxZeroFlagN compares with 1 for a field neighbor of a frame macroblock
      EL_REF: begin
        if (x4 != 2'd0) begin
          a_cond = cur_ref_gt0[list][quad_left];
        end else if (nb_left_luma[y4].mb.avail) begin
          if (mbaff && !cur_field && nb_left_luma[y4].mb.field) begin
            a_cond = nb_left_luma[y4].blk.ref_gt1[list];
          end else begin
            a_cond = nb_left_luma[y4].blk.ref_gt0[list];
          end
        end
        if (y4 != 2'd0) begin
          b_cond = cur_ref_gt0[list][quad_up];
        end else if (mb_b.avail) begin
          if (mbaff && !cur_field && mb_b.field) begin
            b_cond = nb_above.blk[x4].ref_gt1[list];
          end else begin
            b_cond = nb_above.blk[x4].ref_gt0[list];
          end
        end
      end

      EL_MVD: begin
        if (x4 != 2'd0) begin
          mvd_a = comp ? clip_mvd(cur_mvd_y[list][blk_left]) : cur_mvd_x[list][blk_left];
        end else if (nb_left_luma[y4].mb.avail) begin
          mvd_a = comp ? scaled_mvd_y(nb_left_luma[y4].blk.mvd_y_class[list], cur_field, nb_left_luma[y4].mb.field)
                       : nb_left_luma[y4].blk.mvd_x[list];
        end
        if (y4 != 2'd0) begin
          mvd_b = comp ? clip_mvd(cur_mvd_y[list][blk_up]) : cur_mvd_x[list][blk_up];
        end else if (mb_b.avail) begin
          mvd_b = comp ? scaled_mvd_y(nb_above.blk[x4].mvd_y_class[list], cur_field, mb_b.field)
                       : nb_above.blk[x4].mvd_x[list];
        end
      end

      // An unavailable neighbor counts as coded for an intra macroblock (H.264, clause 9.3.3.1.1.9)
      EL_RES: begin
        case (cat)
          3'd0: begin
            a_cond = mb_a.avail ? mb_a.cbf_dc_y : cur_intra;
            b_cond = mb_b.avail ? mb_b.cbf_dc_y : cur_intra;
          end
          3'd3: begin
            a_cond = mb_a.avail ? (chroma_cr ? mb_a.cbf_dc_cr : mb_a.cbf_dc_cb) : cur_intra;
            b_cond = mb_b.avail ? (chroma_cr ? mb_b.cbf_dc_cr : mb_b.cbf_dc_cb) : cur_intra;
          end
          3'd4: begin
            if (chroma_blk[0]) begin
              a_cond = chroma_cr ? cur_cbf_cr[chroma_blk - 2'd1] : cur_cbf_cb[chroma_blk - 2'd1];
            end else if (nb_left_chroma[chroma_blk[1]].mb.avail) begin
              a_cond = chroma_cr ? nb_left_chroma[chroma_blk[1]].cbf_cr : nb_left_chroma[chroma_blk[1]].cbf_cb;
            end else begin
              a_cond = cur_intra;
            end
            if (chroma_blk[1]) begin
              b_cond = chroma_cr ? cur_cbf_cr[chroma_blk - 2'd2] : cur_cbf_cb[chroma_blk - 2'd2];
            end else if (mb_b.avail) begin
              b_cond = chroma_cr ? nb_above.cbf_cr[chroma_blk[0]] : nb_above.cbf_cb[chroma_blk[0]];
            end else begin
              b_cond = cur_intra;
            end
          end
          default: begin
            if (x4 != 2'd0) begin
              a_cond = cur_cbf_y[blk_left];
            end else if (nb_left_luma[y4].mb.avail) begin
              a_cond = nb_left_luma[y4].blk.cbf_y;
            end else begin
              a_cond = cur_intra;
            end
            if (y4 != 2'd0) begin
              b_cond = cur_cbf_y[blk_up];
            end else if (mb_b.avail) begin
              b_cond = nb_above.blk[x4].cbf_y;
            end else begin
              b_cond = cur_intra;
            end
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  assign inc_ab = {1'b0, a_cond} + {1'b0, b_cond};
  assign inc_ab2 = {2'b00, a_cond} + {1'b0, b_cond, 1'b0};
  assign mvd_sum = {1'b0, mvd_a} + {1'b0, mvd_b};

  // CONTEXT INDEX
  always_comb begin
    case (kind)
      EL_SKIP:   ctx0 = ((slice_type == 2'd1) ? CTX_SKIP_B : CTX_SKIP_P) + 9'(inc_ab);
      EL_FIELD:  ctx0 = CTX_FIELD + 9'(inc_ab);
      EL_MB_I:   ctx0 = CTX_MB_I + 9'(inc_ab);
      EL_MB_P:   ctx0 = CTX_MB_P;
      EL_MB_B:   ctx0 = CTX_MB_B + 9'(inc_ab);
      EL_SUB_P:  ctx0 = CTX_SUB_P;
      EL_SUB_B:  ctx0 = CTX_SUB_B;
      EL_CHROMA: ctx0 = CTX_CHROMA + 9'(inc_ab);
      EL_T8X8:   ctx0 = CTX_T8X8 + 9'(inc_ab);
      EL_QPD:    ctx0 = CTX_QPD + 9'(a_cond);
      EL_REF:    ctx0 = CTX_REF + 9'(inc_ab2);
      EL_MVD: begin
        if (mvd_sum < 7'd3) begin
          ctx0 = comp ? CTX_MVD_Y : CTX_MVD_X;
        end else if (mvd_sum > 7'd32) begin
          ctx0 = (comp ? CTX_MVD_Y : CTX_MVD_X) + 9'd2;
        end else begin
          ctx0 = (comp ? CTX_MVD_Y : CTX_MVD_X) + 9'd1;
        end
      end
      EL_RES:    ctx0 = CTX_CBF + cbf_cat_offset(cat) + 9'(inc_ab2);
      default:   ctx0 = '0;
    endcase
  end

endmodule
