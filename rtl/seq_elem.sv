// Bin-level decoder of one syntax element job, with the pair command chosen among prepared candidates.
module seq_elem
  import cabac_pkg::*;
  import seq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  slice_type,

  // JOB FROM THE MACROBLOCK SEQUENCER
  input  logic        job_start,
  input  logic [4:0]  job_kind,
  input  logic [8:0]  job_ctx0,
  input  logic        job_comp,
  input  logic [7:0]  job_ext,
  input  logic        job_mono,
  input  logic        job_modes8,         // four 8x8 prediction modes instead of sixteen
  input  logic [2:0]  job_cat,
  input  logic [6:0]  job_coeffs,         // maxNumCoeff
  input  logic        job_field,          // field-coded residual tables
  input  logic [7:0]  job_block,

  input  logic        raw_start,          // load CMD_RAW or CMD_INIT
  input  logic [1:0]  raw_op,
  input  logic [4:0]  raw_bits,
  input  logic        abort,
  input  logic        room,               // the record queue can take a word

  // ENGINE
  output pair_cmd_t   cmd,
  output logic        cmd_valid,
  input  logic        res_valid,
  input  logic [1:0]  res_count,
  input  logic        res_bin0,
  input  logic        res_bin1,

  // RESULT
  output logic        done,
  output logic [23:0] result,
  output logic        error,
  output logic [63:0] modes_word,
  output logic        rec_push,
  output logic [63:0] rec_word
);

  // STATE
  typedef struct packed {
    logic [4:0]  kind;
    logic [2:0]  ph;
    logic [5:0]  bin;
    logic [7:0]  val;
    logic [4:0]  k;
    logic [5:0]  i;
    logic [6:0]  nc;                      // numCoeff
    logic [6:0]  nz;
    logic [2:0]  eq1;                     // numDecodAbsLevelEq1
    logic [2:0]  gt1;                     // numDecodAbsLevelGt1
    logic [19:0] sfx;                     // Exp-Golomb suffix bits
    logic        neg;
    logic        err;
  } elem_t;

  typedef struct packed {
    logic [4:0]  kind;
    logic [1:0]  slice_type;
    logic [8:0]  ctx0;
    logic        comp;
    logic [7:0]  ext;
    logic        mono;
    logic        modes8;
    logic [2:0]  cat;
    logic        field;
  } param_t;

  typedef struct packed {
    logic        sig;
    logic [5:0]  idx;
    logic        block;
    logic        level;
    logic        neg;
    logic [3:0]  pre;
    logic [4:0]  k;
    logic [19:0] sfx;
    logic [6:0]  nz;
    logic        mode;
    logic [3:0]  nibble;
  } event_t;

  // Levels that a step can leave within one cycle: the one at the registered index, whose next index is n1, and
  // at depth three the one at n1, or at the registered index plus one after an inferred last coefficient. For
  // these two only the presence of a next index matters, because no state three bins deep is registered.
  typedef struct packed {
    logic [5:0]  i0;
    logic        v1;
    logic [5:0]  n1;
    logic        v2;
    logic        v3;
    logic [3:0]  at_end;                  // index i0 + k is the one before the last coefficient
    logic [3:0][8:0] sig;                 // significance and last contexts of indices i0 to i0 + 3
    logic [3:0][8:0] last;
  } chain_t;

  // 8x8 BLOCK TABLES (H.264, Table 9-43)
  localparam logic [3:0] SIG8_FRAME [0:62] = '{
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd5, 4'd5,
    4'd4, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd9, 4'd10, 4'd9, 4'd8, 4'd7,
    4'd7, 4'd6, 4'd11, 4'd12, 4'd13, 4'd11, 4'd6, 4'd7, 4'd8, 4'd9, 4'd14, 4'd10, 4'd9, 4'd8, 4'd6, 4'd11,
    4'd12, 4'd13, 4'd11, 4'd6, 4'd9, 4'd14, 4'd10, 4'd9, 4'd11, 4'd12, 4'd13, 4'd11, 4'd14, 4'd10, 4'd12
  };

  localparam logic [3:0] SIG8_FIELD [0:62] = '{
    4'd0, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd4, 4'd5,
    4'd6, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11, 4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11,
    4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11, 4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd13, 4'd13, 4'd9,
    4'd9, 4'd10, 4'd10, 4'd8, 4'd13, 4'd13, 4'd9, 4'd9, 4'd10, 4'd10, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14
  };

  function automatic logic [3:0] last8(input logic [5:0] i);
    if (i == 6'd0) begin
      return 4'd0;
    end else if (i < 6'd16) begin
      return 4'd1;
    end else if (i < 6'd32) begin
      return 4'd2;
    end else if (i < 6'd40) begin
      return 4'd3;
    end else if (i < 6'd48) begin
      return 4'd4;
    end else begin
      return 4'd5 + 4'(i[3:2]);
    end
  endfunction

  // CONTEXT BASES OF THE RESIDUAL BLOCK
  function automatic logic [8:0] sig_ctx(input param_t p, input logic [5:0] i);
    if (p.cat == 3'd5) begin
      return (p.field ? CTX_SIG8_FIELD : CTX_SIG8_FRAME) + 9'(p.field ? SIG8_FIELD[i] : SIG8_FRAME[i]);
    end else if (p.cat == 3'd3) begin
      return (p.field ? CTX_SIG_FIELD : CTX_SIG_FRAME) + sig_cat_offset(p.cat) + ((i > 6'd2) ? 9'd2 : 9'(i));
    end else begin
      return (p.field ? CTX_SIG_FIELD : CTX_SIG_FRAME) + sig_cat_offset(p.cat) + 9'(i);
    end
  endfunction

  function automatic logic [8:0] last_ctx(input param_t p, input logic [5:0] i);
    if (p.cat == 3'd5) begin
      return (p.field ? CTX_LAST8_FIELD : CTX_LAST8_FRAME) + 9'(last8(i));
    end else if (p.cat == 3'd3) begin
      return (p.field ? CTX_LAST_FIELD : CTX_LAST_FRAME) + sig_cat_offset(p.cat) + ((i > 6'd2) ? 9'd2 : 9'(i));
    end else begin
      return (p.field ? CTX_LAST_FIELD : CTX_LAST_FRAME) + sig_cat_offset(p.cat) + 9'(i);
    end
  endfunction

  function automatic logic [8:0] abs_ctx(input param_t p, input elem_t e);
    logic [8:0] base;
    logic [2:0] gt1_cap;
    base = (p.cat == 3'd5) ? CTX_ABS8 : (CTX_ABS + abs_cat_offset(p.cat));
    gt1_cap = (p.cat == 3'd3) ? 3'd3 : 3'd4;
    if (e.val == 8'd0) begin
      if (e.gt1 != 3'd0) begin
        return base;
      end else begin
        return base + ((e.eq1 >= 3'd3) ? 9'd4 : 9'(e.eq1) + 9'd1);
      end
    end else begin
      return base + 9'd5 + ((e.gt1 > gt1_cap) ? 9'(gt1_cap) : 9'(e.gt1));
    end
  endfunction

  // BIN DESCRIPTOR OF A STATE
  function automatic bin_desc_t regular(input logic [8:0] ctx);
    bin_desc_t d;
    d.valid = 1'b1;
    d.kind = BIN_REGULAR;
    d.ctx = ctx;
    return d;
  endfunction

  function automatic bin_desc_t desc(input elem_t e, input param_t p, input chain_t c);
    bin_desc_t d;
    logic [8:0] suffix_base;
    logic [8:0] mvd_base;
    logic       cond_a;
    logic       cond_b;
    d = '0;
    suffix_base = (p.slice_type == 2'd1) ? CTX_SUF_B : CTX_SUF_P;
    mvd_base = p.comp ? CTX_MVD_Y : CTX_MVD_X;
    cond_a = 1'b0;
    cond_b = 1'b0;
    case (e.kind)
      EL_SKIP, EL_FIELD, EL_T8X8: begin
        d = regular(p.ctx0);
      end

      EL_EOS: begin
        d.valid = 1'b1;
        d.kind = BIN_TERMINATE;
      end

      // ph 0 is the I-slice prefix (offset 3), ph 1 the intra suffix of P and B slices
      EL_MB_I: begin
        case (e.bin)
          6'd0: d = regular(e.ph[0] ? suffix_base : p.ctx0);
          6'd1: begin
            d.valid = 1'b1;
            d.kind = BIN_TERMINATE;
          end
          6'd2: d = regular(e.ph[0] ? suffix_base + 9'd1 : 9'd6);
          6'd3: d = regular(e.ph[0] ? suffix_base + 9'd2 : 9'd7);
          6'd4: d = regular(e.ph[0] ? (e.val[0] ? suffix_base + 9'd2 : suffix_base + 9'd3) : (e.val[0] ? 9'd8 : 9'd9));
          6'd5: d = regular(e.ph[0] ? suffix_base + 9'd3 : (e.val[1] ? 9'd9 : 9'd10));
          default: d = regular(e.ph[0] ? suffix_base + 9'd3 : 9'd10);
        endcase
      end

      EL_MB_P: begin
        case (e.bin)
          6'd0: d = regular(CTX_MB_P);
          6'd1: d = regular(CTX_MB_P + 9'd1);
          default: d = regular(e.val[0] ? CTX_MB_P + 9'd3 : CTX_MB_P + 9'd2);
        endcase
      end

      EL_MB_B: begin
        case (e.bin)
          6'd0: d = regular(p.ctx0);
          6'd1: d = regular(CTX_MB_B + 9'd3);
          6'd2: d = regular(e.val[0] ? CTX_MB_B + 9'd4 : CTX_MB_B + 9'd5);
          default: d = regular(CTX_MB_B + 9'd5);
        endcase
      end

      EL_SUB_P: begin
        d = regular(CTX_SUB_P + 9'(e.bin[1:0]));
      end

      EL_SUB_B: begin
        case (e.bin)
          6'd0: d = regular(CTX_SUB_B);
          6'd1: d = regular(CTX_SUB_B + 9'd1);
          6'd2: d = regular(e.val[0] ? CTX_SUB_B + 9'd2 : CTX_SUB_B + 9'd3);
          default: d = regular(CTX_SUB_B + 9'd3);
        endcase
      end

      EL_REF: begin
        if (e.val == 8'd0) begin
          d = regular(p.ctx0);
        end else begin
          d = regular((e.val == 8'd1) ? CTX_REF + 9'd4 : CTX_REF + 9'd5);
        end
      end

      EL_QPD: begin
        if (e.val == 8'd0) begin
          d = regular(p.ctx0);
        end else begin
          d = regular((e.val == 8'd1) ? CTX_QPD + 9'd2 : CTX_QPD + 9'd3);
        end
      end

      EL_CHROMA: begin
        d = regular((e.val == 8'd0) ? p.ctx0 : CTX_CHROMA + 9'd3);
      end

      EL_CBP: begin
        case (e.bin)
          6'd0: begin
            cond_a = p.ext[2];
            cond_b = p.ext[0];
          end
          6'd1: begin
            cond_a = !e.val[0];
            cond_b = p.ext[1];
          end
          6'd2: begin
            cond_a = p.ext[3];
            cond_b = !e.val[0];
          end
          6'd3: begin
            cond_a = !e.val[2];
            cond_b = !e.val[1];
          end
          6'd4: begin
            cond_a = p.ext[5];
            cond_b = p.ext[4];
          end
          default: begin
            cond_a = p.ext[7];
            cond_b = p.ext[6];
          end
        endcase
        if (e.bin < 6'd4) begin
          d = regular(CTX_CBP_LUMA + 9'(cond_a) + {7'd0, cond_b, 1'b0});
        end else if (e.bin == 6'd4) begin
          d = regular(CTX_CBP_CHROMA + 9'(cond_a) + {7'd0, cond_b, 1'b0});
        end else begin
          d = regular(CTX_CBP_CHROMA + 9'd4 + 9'(cond_a) + {7'd0, cond_b, 1'b0});
        end
      end

      EL_MODES: begin
        d = regular(e.ph[0] ? CTX_REM_MODE : CTX_PREV_MODE);
      end

      EL_MVD: begin
        if (e.ph == PH_PRE) begin
          case (e.val[3:0])
            4'd0: d = regular(p.ctx0);
            4'd1: d = regular(mvd_base + 9'd3);
            4'd2: d = regular(mvd_base + 9'd4);
            4'd3: d = regular(mvd_base + 9'd5);
            default: d = regular(mvd_base + 9'd6);
          endcase
        end else begin
          d.valid = 1'b1;
          d.kind = BIN_BYPASS;
        end
      end

      EL_RES: begin
        case (e.ph)
          PH_CBF:  d = regular(p.ctx0);
          PH_SIG:  d = regular(c.sig[2'(e.i - c.i0)]);
          PH_LAST: d = regular(c.last[2'(e.i - c.i0)]);
          PH_PRE:  d = regular(abs_ctx(p, e));
          default: begin
            d.valid = 1'b1;
            d.kind = BIN_BYPASS;
          end
        endcase
      end

      default: begin
      end
    endcase
    return d;
  endfunction

  // STEP BY ONE BIN
  function automatic logic [2:0] bump(input logic [2:0] count);
    return (count == 3'd7) ? count : count + 3'd1;
  endfunction

  function automatic void start_levels(inout elem_t n, inout event_t ev, input logic [5:0] j);
    n.i = j;
    n.ph = PH_PRE;
    n.val = '0;
    n.k = '0;
    ev.block = 1'b1;
    ev.nz = n.nz;
  endfunction

  function automatic void step(input elem_t e, input logic b, input param_t p, input chain_t c,
                               output elem_t n, output event_t ev);
    logic [5:0]  offset;
    logic [5:0]  bits;
    logic        next_valid;
    logic [5:0]  next_index;
    n = e;
    ev = '0;
    offset = (p.slice_type == 2'd1) ? 6'd23 : ((p.slice_type == 2'd0) ? 6'd5 : 6'd0);
    bits = 6'({e.val[4:0], b});
    next_valid = 1'b0;
    next_index = '0;

    case (e.kind)
      EL_SKIP, EL_FIELD, EL_T8X8, EL_EOS: begin
        n.val = 8'(b);
        n.kind = EL_DONE;
      end

      EL_MB_I: begin
        n.bin = e.bin + 6'd1;
        n.val = 8'(bits);
        case (e.bin)
          6'd0: begin
            if (!b) begin
              n.kind = EL_DONE;
              n.val = 8'(offset);
            end else begin
              n.val = '0;
            end
          end
          6'd1: begin
            if (b) begin
              n.kind = EL_DONE;
              n.val = 8'(offset + 6'd25);
            end else begin
              n.val = '0;
            end
          end
          6'd5: begin
            if (!e.val[1]) begin
              n.kind = EL_DONE;
              n.val = 8'(offset + 6'd1 + 6'(bits[1:0]) + (bits[3] ? 6'd12 : 6'd0));
            end
          end
          6'd6: begin
            n.kind = EL_DONE;
            n.val = 8'(offset + 6'd1 + 6'(bits[1:0]) + (bits[2] ? 6'd8 : 6'd4) + (bits[4] ? 6'd12 : 6'd0));
          end
          default: begin
          end
        endcase
      end

      EL_MB_P: begin
        n.bin = e.bin + 6'd1;
        case (e.bin)
          6'd0: begin
            if (b) begin
              n.kind = EL_MB_I;
              n.ph = 3'd1;
              n.bin = '0;
              n.val = '0;
            end
          end
          6'd1: begin
            n.val = 8'(b);
          end
          default: begin
            n.kind = EL_DONE;
            n.val = e.val[0] ? (b ? 8'd1 : 8'd2) : (b ? 8'd3 : 8'd0);
          end
        endcase
      end

      EL_MB_B: begin
        n.bin = e.bin + 6'd1;
        n.val = 8'(bits);
        case (e.bin)
          6'd0: begin
            if (!b) begin
              n.kind = EL_DONE;
              n.val = '0;
            end else begin
              n.val = '0;
            end
          end
          6'd2: begin
            if (!e.val[0]) begin
              n.kind = EL_DONE;
              n.val = 8'd1 + 8'(b);
            end
          end
          6'd5: begin
            if (!bits[3]) begin
              n.kind = EL_DONE;
              n.val = 8'(6'd3 + 6'(bits[2:0]));
            end else if (bits[2]) begin
              case (bits[1:0])
                2'b10: begin
                  n.kind = EL_DONE;
                  n.val = 8'd11;
                end
                2'b11: begin
                  n.kind = EL_DONE;
                  n.val = 8'd22;
                end
                2'b01: begin
                  n.kind = EL_MB_I;
                  n.ph = 3'd1;
                  n.bin = '0;
                  n.val = '0;
                end
                default: begin
                end
              endcase
            end
          end
          6'd6: begin
            n.kind = EL_DONE;
            n.val = 8'(bits[3] ? 6'd20 + 6'(b) : 6'd12 + 6'(bits[2:0]));
          end
          default: begin
          end
        endcase
      end

      EL_SUB_P: begin
        n.bin = e.bin + 6'd1;
        case (e.bin)
          6'd0: begin
            if (b) begin
              n.kind = EL_DONE;
              n.val = '0;
            end
          end
          6'd1: begin
            if (!b) begin
              n.kind = EL_DONE;
              n.val = 8'd1;
            end
          end
          default: begin
            n.kind = EL_DONE;
            n.val = b ? 8'd2 : 8'd3;
          end
        endcase
      end

      EL_SUB_B: begin
        n.bin = e.bin + 6'd1;
        n.val = 8'(bits);
        case (e.bin)
          6'd0: begin
            if (!b) begin
              n.kind = EL_DONE;
              n.val = '0;
            end else begin
              n.val = '0;
            end
          end
          6'd2: begin
            if (!e.val[0]) begin
              n.kind = EL_DONE;
              n.val = 8'd1 + 8'(b);
            end
          end
          6'd4: begin
            if (!bits[2]) begin
              n.kind = EL_DONE;
              n.val = 8'(6'd3 + 6'(bits[1:0]));
            end else if (bits[1]) begin
              n.kind = EL_DONE;
              n.val = 8'd11 + 8'(b);
            end
          end
          6'd5: begin
            n.kind = EL_DONE;
            n.val = 8'(6'd7 + 6'(bits[1:0]));
          end
          default: begin
          end
        endcase
      end

      // Values out of range end the job with an error: ref_idx above its limit (carried in the ext field), and
      // mb_qp_delta beyond 52 ones or equal to 26 (51 ones). Exp-Golomb prefixes stop after 16 ones.
      EL_REF, EL_QPD: begin
        if (b) begin
          n.val = 8'(e.val[6:0] + 7'd1);
          if (e.val[6:0] == ((e.kind == EL_QPD) ? 7'd52 : {1'b0, p.ext[5:0]})) begin
            n.kind = EL_DONE;
            n.err = 1'b1;
          end
        end else begin
          n.kind = EL_DONE;
          n.err = (e.kind == EL_QPD) && (e.val[6:0] == 7'd51);
        end
      end

      EL_CHROMA: begin
        if (b) begin
          n.val = 8'(e.val[1:0] + 2'd1);
          if (e.val[1:0] == 2'd2) begin
            n.kind = EL_DONE;
          end
        end else begin
          n.kind = EL_DONE;
        end
      end

      EL_CBP: begin
        n.bin = e.bin + 6'd1;
        case (e.bin)
          6'd0, 6'd1, 6'd2: begin
            n.val[{3'd0, e.bin[1:0]}] = b;
          end
          6'd3: begin
            n.val[3] = b;
            if (p.mono) begin
              n.kind = EL_DONE;
            end
          end
          6'd4: begin
            n.val[4] = b;
            if (!b) begin
              n.kind = EL_DONE;
            end
          end
          default: begin
            n.val[5:4] = b ? 2'd2 : 2'd1;
            n.kind = EL_DONE;
          end
        endcase
      end

      EL_MODES: begin
        if (!e.ph[0]) begin
          if (b) begin
            ev.mode = 1'b1;
            ev.idx = e.i;
            ev.nibble = 4'b1000;
            n.i = e.i + 6'd1;
            if (e.i == (p.modes8 ? 6'd3 : 6'd15)) begin
              n.kind = EL_DONE;
            end
          end else begin
            n.ph = 3'd1;
            n.bin = '0;
            n.val = '0;
          end
        end else begin
          n.val[{3'd0, e.bin[1:0]}] = b;
          n.bin = e.bin + 6'd1;
          if (e.bin == 6'd2) begin
            ev.mode = 1'b1;
            ev.idx = e.i;
            ev.nibble = {1'b0, b, e.val[1:0]};
            n.i = e.i + 6'd1;
            n.ph = 3'd0;
            if (e.i == (p.modes8 ? 6'd3 : 6'd15)) begin
              n.kind = EL_DONE;
            end
          end
        end
      end

      // UEG3 with signedValFlag 1 and uCoff 9 (H.264, clause 9.3.2.3)
      EL_MVD: begin
        case (e.ph)
          PH_PRE: begin
            if (b) begin
              n.val = 8'(e.val[3:0] + 4'd1);
              if (e.val[3:0] == 4'd8) begin
                n.ph = PH_SUFU;
                n.k = 5'd3;
              end
            end else if (e.val[3:0] == 4'd0) begin
              n.kind = EL_DONE;
            end else begin
              n.ph = PH_SIGN;
            end
          end
          PH_SUFU: begin
            if (b) begin
              n.k = e.k + 5'd1;
              if (e.k == 5'd19) begin
                n.kind = EL_DONE;
                n.err = 1'b1;
              end
            end else begin
              n.ph = PH_SUFB;
              n.bin = 6'(e.k);
            end
          end
          PH_SUFB: begin
            n.sfx = {e.sfx[18:0], b};
            n.bin = e.bin - 6'd1;
            if (e.bin == 6'd1) begin
              n.ph = PH_SIGN;
            end
          end
          default: begin
            n.neg = b;
            n.kind = EL_DONE;
          end
        endcase
      end

      // Residual block: coded_block_flag, significance map, then levels from the highest index down
      EL_RES: begin
        case (e.ph)
          PH_CBF: begin
            if (b) begin
              n.ph = PH_SIG;
              n.i = '0;
            end else begin
              n.val = '0;
              n.kind = EL_DONE;
            end
          end
          PH_SIG: begin
            if (b) begin
              ev.sig = 1'b1;
              ev.idx = e.i;
              n.nz = e.nz + 7'd1;
              n.ph = PH_LAST;
            end else begin
              n.i = e.i + 6'd1;
              if (c.at_end[2'(e.i - c.i0)]) begin
                ev.sig = 1'b1;
                ev.idx = e.i + 6'd1;
                n.nz = e.nz + 7'd1;
                start_levels(n, ev, e.i + 6'd1);
              end
            end
          end
          PH_LAST: begin
            if (b) begin
              n.nc = 7'(e.i) + 7'd1;
              start_levels(n, ev, e.i);
            end else begin
              n.i = e.i + 6'd1;
              if (c.at_end[2'(e.i - c.i0)]) begin
                ev.sig = 1'b1;
                ev.idx = e.i + 6'd1;
                n.nz = e.nz + 7'd1;
                start_levels(n, ev, e.i + 6'd1);
              end else begin
                n.ph = PH_SIG;
              end
            end
          end
          PH_PRE: begin
            if (b) begin
              n.val = 8'(e.val[3:0] + 4'd1);
              if (e.val[3:0] == 4'd13) begin
                n.ph = PH_SUFU;
                n.k = '0;
              end
            end else begin
              n.ph = PH_SIGN;
            end
          end
          PH_SUFU: begin
            if (b) begin
              n.k = e.k + 5'd1;
              if (e.k == 5'd16) begin
                n.kind = EL_DONE;
                n.err = 1'b1;
              end
            end else if (e.k == 5'd0) begin
              n.ph = PH_SIGN;
            end else begin
              n.ph = PH_SUFB;
              n.bin = 6'(e.k);
            end
          end
          PH_SUFB: begin
            n.sfx = {e.sfx[18:0], b};
            n.bin = e.bin - 6'd1;
            if (e.bin == 6'd1) begin
              n.ph = PH_SIGN;
            end
          end
          default: begin
            ev.level = 1'b1;
            ev.idx = e.i;
            ev.neg = b;
            ev.pre = e.val[3:0];
            ev.k = e.k;
            ev.sfx = e.sfx;
            if (e.val[3:0] == 4'd0) begin
              n.eq1 = bump(e.eq1);
            end else begin
              n.gt1 = bump(e.gt1);
            end
            if (e.i == c.i0) begin
              next_valid = c.v1;
              next_index = c.n1;
            end else if (c.v1 && (e.i == c.n1)) begin
              next_valid = c.v2;
            end else begin
              next_valid = c.v3;
            end
            if (next_valid) begin
              n.i = next_index;
              n.ph = PH_PRE;
              n.val = '0;
              n.k = '0;
              n.sfx = '0;
            end else begin
              n.val = 8'd1;
              n.kind = EL_DONE;
            end
          end
        endcase
      end

      default: begin
      end
    endcase
  endfunction

  function automatic pair_cmd_t make_cmd(input elem_t e, input elem_t after_zero, input elem_t after_one,
                                         input param_t p, input chain_t ch);
    pair_cmd_t c;
    c = '0;
    c.op = CMD_PAIR;
    c.bin0 = desc(e, p, ch);
    c.bin1_zero = desc(after_zero, p, ch);
    c.bin1_one = desc(after_one, p, ch);
    return c;
  endfunction

  function automatic logic [6:0] next_below(input logic [63:0] map, input logic [6:0] limit);
    logic [6:0] found;
    found = 7'h40;
    for (int j = 0; j < 64; j++) begin
      if (map[j] && (7'(j) < limit)) begin
        found = 7'(j);
      end
    end
    return found;
  endfunction

  // REGISTERS
  elem_t       e_q;
  param_t      p_q;
  pair_cmd_t   cmd_q;
  logic        pend_q;
  logic [63:0] sig_map_q;
  logic [63:0] modes_q;
  logic [7:0]  block_q;

  // CANDIDATES
  chain_t      chain;
  elem_t       s1 [2];
  elem_t       s2 [2][2];
  elem_t       s3 [2][2][2];
  event_t      v1 [2];
  event_t      v2 [2][2];
  event_t      unused_v3 [2][2][2];
  pair_cmd_t   cand2 [2][2];

  elem_t       e_init;
  param_t      p_init;
  chain_t      chain_init;
  elem_t       i_zero;
  elem_t       i_one;
  event_t      unused_i_zero;
  event_t      unused_i_one;
  pair_cmd_t   cmd_init;

  logic [6:0]  n1;
  logic [63:0] below;
  logic        below_two;

  assign n1 = next_below(sig_map_q, {1'b0, e_q.i});
  assign below = sig_map_q & ((64'd1 << e_q.i) - 64'd1);

  // At least two significant indices below the registered one, by a tree of (any, two) pairs
  always_comb begin
    logic [63:0] any;
    logic [63:0] two;
    any = below;
    two = '0;
    for (int width = 64; width > 1; width = width / 2) begin
      for (int j = 0; j < width / 2; j++) begin
        two[j] = two[2 * j] || two[2 * j + 1] || (any[2 * j] && any[2 * j + 1]);
        any[j] = any[2 * j] || any[2 * j + 1];
      end
    end
    below_two = two[0];
  end

  always_comb begin
    chain.i0 = e_q.i;
    for (int k = 0; k < 4; k++) begin
      chain.at_end[k] = (7'(e_q.i) + 7'(k) + 7'd2 == e_q.nc);
      chain.sig[k] = sig_ctx(p_q, e_q.i + 6'(k));
      chain.last[k] = last_ctx(p_q, e_q.i + 6'(k));
    end
    chain.v1 = !n1[6];
    chain.n1 = n1[5:0];
    chain.v2 = below_two;
    chain.v3 = sig_map_q[e_q.i] || !n1[6];
  end

  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      step(e_q, 1'(b0), p_q, chain, s1[b0], v1[b0]);
      for (int b1 = 0; b1 < 2; b1++) begin
        step(s1[b0], 1'(b1), p_q, chain, s2[b0][b1], v2[b0][b1]);
        for (int b2 = 0; b2 < 2; b2++) begin
          step(s2[b0][b1], 1'(b2), p_q, chain, s3[b0][b1][b2], unused_v3[b0][b1][b2]);
        end
      end
    end
    for (int b0 = 0; b0 < 2; b0++) begin
      for (int b1 = 0; b1 < 2; b1++) begin
        cand2[b0][b1] = make_cmd(s2[b0][b1], s3[b0][b1][0], s3[b0][b1][1], p_q, chain);
      end
    end
  end

  // JOB START
  always_comb begin
    p_init.kind = job_kind;
    p_init.slice_type = slice_type;
    p_init.ctx0 = job_ctx0;
    p_init.comp = job_comp;
    p_init.ext = job_ext;
    p_init.mono = job_mono;
    p_init.modes8 = job_modes8;
    p_init.cat = job_cat;
    p_init.field = job_field;

    e_init = '0;
    e_init.kind = job_kind;
    e_init.nc = job_coeffs;
    if ((job_kind == EL_RES) && (job_cat == 3'd5)) begin
      e_init.ph = PH_SIG;
    end
    if (job_kind == EL_MVD) begin
      e_init.ph = PH_PRE;
    end

    chain_init = '0;
    for (int k = 0; k < 4; k++) begin
      chain_init.sig[k] = sig_ctx(p_init, 6'(k));
      chain_init.last[k] = last_ctx(p_init, 6'(k));
    end

    step(e_init, 1'b0, p_init, chain_init, i_zero, unused_i_zero);
    step(e_init, 1'b1, p_init, chain_init, i_one, unused_i_one);
    cmd_init = make_cmd(e_init, i_zero, i_one, p_init, chain_init);
  end

  // OUTCOME
  logic        take;
  logic        two;
  elem_t       e_next;
  pair_cmd_t   cmd_next;
  event_t      ev0;
  event_t      ev1;

  assign take = res_valid && (cmd_q.op == CMD_PAIR);
  assign two = (res_count == 2'd2);

  always_comb begin
    // A single bin always ends the job, so no command follows it
    e_next = s1[res_bin0];
    cmd_next = '0;
    ev0 = v1[res_bin0];
    ev1 = '0;
    if (two) begin
      e_next = s2[res_bin0][res_bin1];
      cmd_next = cand2[res_bin0][res_bin1];
      ev1 = v2[res_bin0][res_bin1];
    end
  end

  // UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_q <= '0;
      p_q <= '0;
      cmd_q <= '0;
      pend_q <= 1'b0;
      block_q <= '0;
    end else if (abort) begin
      e_q <= '0;
      pend_q <= 1'b0;
    end else if (job_start) begin
      e_q <= e_init;
      p_q <= p_init;
      cmd_q <= cmd_init;
      pend_q <= cmd_init.bin0.valid;
      block_q <= job_block;
    end else if (raw_start) begin
      cmd_q <= '0;
      cmd_q.op <= raw_op;
      cmd_q.raw_bits <= raw_bits;
      pend_q <= 1'b1;
    end else if (take) begin
      e_q <= e_next;
      cmd_q <= cmd_next;
      pend_q <= cmd_next.bin0.valid;
    end else if (res_valid) begin
      pend_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_map_q <= '0;
      modes_q <= '0;
    end else if (job_start) begin
      sig_map_q <= '0;
      modes_q <= '0;
    end else if (take) begin
      if (ev0.sig) begin
        sig_map_q[ev0.idx] <= 1'b1;
      end
      if (ev1.sig) begin
        sig_map_q[ev1.idx] <= 1'b1;
      end
      if (ev0.mode) begin
        modes_q[4 * ev0.idx[3:0] +: 4] <= ev0.nibble;
      end
      if (ev1.mode) begin
        modes_q[4 * ev1.idx[3:0] +: 4] <= ev1.nibble;
      end
    end
  end

  // RECORDS
  // The event is registered and its word is built in the next cycle, which keeps the
  // level arithmetic off the decode loop. The parameters and block index it reads
  // change no earlier than the end of that cycle.
  event_t      ev_rec;
  event_t      ev_rec_q;
  logic        rec_push_q;
  logic [23:0] magnitude;
  logic [23:0] level;

  assign ev_rec = (ev0.block || ev0.level) ? ev0 : ev1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_push_q <= 1'b0;
      ev_rec_q <= '0;
    end else begin
      rec_push_q <= take && (ev0.block || ev0.level || ev1.block || ev1.level);
      ev_rec_q <= ev_rec;
    end
  end

  // coeff_abs_level_minus1 + 1 is the prefix count plus 2^k plus the suffix bits, k counting the prefix ones
  assign magnitude = 24'(ev_rec_q.pre) + (24'd1 << ev_rec_q.k) + 24'(ev_rec_q.sfx);
  assign level = ev_rec_q.neg ? 24'd0 - magnitude : magnitude;
  assign rec_push = rec_push_q;

  always_comb begin
    rec_word = '0;
    if (ev_rec_q.block) begin
      rec_word[63:60] = 4'h8;
      rec_word[59:56] = {1'b0, p_q.cat};
      rec_word[55:48] = block_q;
      rec_word[47:40] = {1'b0, ev_rec_q.nz};
    end else begin
      rec_word[63:60] = 4'h9;
      rec_word[55:50] = ev_rec_q.idx;
      rec_word[23:0] = level;
    end
  end

  // OUTPUTS
  assign cmd = cmd_q;
  assign cmd_valid = pend_q && room;
  assign done = (e_q.kind == EL_DONE);
  // An mvd of the escape is 9 + 2^k - 8 + the suffix bits, k starting at 3
  logic [23:0] mvd_magnitude;

  assign mvd_magnitude = 24'(e_q.val[3:0]) + ((e_q.k >= 5'd3) ? (24'd1 << e_q.k) - 24'd8 : 24'd0) + 24'(e_q.sfx);
  assign result = (p_q.kind == EL_MVD) ? (e_q.neg ? 24'd0 - mvd_magnitude : mvd_magnitude) : 24'(e_q.val);
  assign error = e_q.err;
  assign modes_word = modes_q;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && take && !two) begin
      assert (e_next.kind == EL_DONE)
        else $error("%m: single-bin result in element %0d without the end of the job", e_q.kind);
    end
  end
`endif

endmodule
