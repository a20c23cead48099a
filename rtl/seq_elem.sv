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
  input  logic        part_bin0,          // abort with bin 0 of the pair decoded, value in res_bin0
  input  logic        room,               // the record queue can take a word

  // ENGINE
  output pair_cmd_t   cmd,
  output logic        cmd_valid,
  input  logic        res_valid,
  input  logic [1:0]  res_count,
  input  logic        res_bin0,
  input  logic        res_bin1,

  // CONTEXT STATES
  output logic [5:0][5:0]      word_tag,       // working-set words read this cycle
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
    logic [5:0]  i;                       // map index, or mode index
    logic [5:0]  li;                      // level index, equal to i within a map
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
  // at depth three the one at n1 (next index n2), or the one at the registered index plus one after an inferred
  // last coefficient (next index n3). Depth three is registered as the next cycle's lookahead, so these indices
  // must be exact.
  typedef struct packed {
    logic [5:0]  i0;
    logic        v1;
    logic [5:0]  n1;
    logic        v2;
    logic [5:0]  n2;
    logic        v3;
    logic [5:0]  n3;
    logic [3:0]  at_end;                  // index i0 + k is the one before the last coefficient
    logic [3:0][8:0] sig;                 // significance and last contexts of indices i0 to i0 + 3
    logic [3:0][8:0] last;
  } chain_t;

  // 8x8 BLOCK TABLES (H.264, Table 9-43)
  // Index 63 has no significance flag, but the run of six map indices reads
  // it ahead of the end of a block. It repeats index 62, so every index has a
  // defined value at no cost in logic.
  localparam logic [3:0] SIG8_FRAME [0:63] = '{
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd5, 4'd5,
    4'd4, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd9, 4'd10, 4'd9, 4'd8, 4'd7,
    4'd7, 4'd6, 4'd11, 4'd12, 4'd13, 4'd11, 4'd6, 4'd7, 4'd8, 4'd9, 4'd14, 4'd10, 4'd9, 4'd8, 4'd6, 4'd11,
    4'd12, 4'd13, 4'd11, 4'd6, 4'd9, 4'd14, 4'd10, 4'd9, 4'd11, 4'd12, 4'd13, 4'd11, 4'd14, 4'd10, 4'd12, 4'd12
  };

  localparam logic [3:0] SIG8_FIELD [0:63] = '{
    4'd0, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd4, 4'd5,
    4'd6, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11, 4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11,
    4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11, 4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd13, 4'd13, 4'd9,
    4'd9, 4'd10, 4'd10, 4'd8, 4'd13, 4'd13, 4'd9, 4'd9, 4'd10, 4'd10, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14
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

  function automatic elem_t start_levels(input elem_t e, input logic [5:0] j);
    elem_t n;
    n = e;
    n.i = j;
    n.li = j;
    n.ph = PH_PRE;
    n.val = '0;
    n.k = '0;
    return n;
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
              n.li = '0;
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
              n.li = e.i + 6'd1;
              if (c.at_end[2'(e.i - c.i0)]) begin
                ev.sig = 1'b1;
                ev.idx = e.i + 6'd1;
                n.nz = e.nz + 7'd1;
                n = start_levels(n, e.i + 6'd1);
                ev.block = 1'b1;
                ev.nz = n.nz;
              end
            end
          end
          PH_LAST: begin
            if (b) begin
              n.nc = 7'(e.i) + 7'd1;
              n = start_levels(n, e.i);
              ev.block = 1'b1;
              ev.nz = n.nz;
            end else begin
              n.i = e.i + 6'd1;
              n.li = e.i + 6'd1;
              if (c.at_end[2'(e.i - c.i0)]) begin
                ev.sig = 1'b1;
                ev.idx = e.i + 6'd1;
                n.nz = e.nz + 7'd1;
                n = start_levels(n, e.i + 6'd1);
                ev.block = 1'b1;
                ev.nz = n.nz;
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
            ev.idx = e.li;
            ev.neg = b;
            ev.pre = e.val[3:0];
            ev.k = e.k;
            ev.sfx = e.sfx;
            if (e.val[3:0] == 4'd0) begin
              n.eq1 = bump(e.eq1);
            end else begin
              n.gt1 = bump(e.gt1);
            end
            if (e.li == c.i0) begin
              next_valid = c.v1;
              next_index = c.n1;
            end else if (c.v1 && (e.li == c.n1)) begin
              next_valid = c.v2;
              next_index = c.n2;
            end else begin
              next_valid = c.v3;
              next_index = c.n3;
            end
            if (next_valid) begin
              n.li = next_index;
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

  // Highest two set indices of a map, by a tree of pairs
  typedef struct packed {
    logic       v1;
    logic [5:0] n1;
    logic       v2;
    logic [5:0] n2;
  } top_t;

  function automatic top_t top_two(input logic [63:0] map);
    top_t node [64];
    for (int j = 0; j < 64; j++) begin
      node[j] = '0;
      node[j].v1 = map[j];
      node[j].n1 = 6'(j);
    end
    for (int width = 64; width > 1; width = width / 2) begin
      for (int j = 0; j < width / 2; j++) begin
        top_t hi;
        top_t lo;
        hi = node[2 * j + 1];
        lo = node[2 * j];
        if (!hi.v1) begin
          node[j] = lo;
        end else if (hi.v2) begin
          node[j] = hi;
        end else begin
          node[j] = {1'b1, hi.n1, lo.v1, lo.n1};
        end
      end
    end
    return node[0];
  endfunction

  // REGISTERS
  elem_t       e_q;
  elem_t       look_q [2];                // element after one more bin of 0 and of 1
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

  // LEVEL ORDER
  // The significant indices below the level index are registered with their highest two, so
  // the next levels come from registers. The tree encoder finds the highest two after a level
  // from the register, off the decode path.
  logic [63:0] below_q;
  top_t        below_top;
  logic [63:0] below_rest;
  logic [63:0] below_next;
  top_t        rest_top;
  top_t        top_next;

  assign below_rest = below_q & ~(64'd1 << below_top.n1);
  assign rest_top = top_two(below_rest);

  // MAP CONTEXTS
  // The significance and last contexts of indices i to i + 3 are registered. Within a map the
  // next command starts at most two indices further, so the next set is taken from a run of
  // six indices computed from the registers.
  logic [3:0][8:0] map_sig_q;
  logic [3:0][8:0] map_last_q;
  logic [3:0]      map_end_q;
  logic [5:0][8:0] sig_run;
  logic [5:0][8:0] last_run;
  logic [5:0]      end_run;
  logic [1:0]      map_shift;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      sig_run[j] = sig_ctx(p_q, e_q.i + 6'(j));
      last_run[j] = last_ctx(p_q, e_q.i + 6'(j));
      end_run[j] = (7'(e_q.i) + 7'(j) + 7'd2 == e_q.nc);
    end
  end

  always_comb begin
    chain.i0 = e_q.li;
    chain.at_end = map_end_q;
    chain.sig = map_sig_q;
    chain.last = map_last_q;
    chain.v1 = below_top.v1;
    chain.n1 = below_top.n1;
    chain.v2 = below_top.v2;
    chain.n2 = below_top.n2;
    chain.v3 = sig_map_q[e_q.li] || below_top.v1;
    chain.n3 = sig_map_q[e_q.li] ? e_q.li : below_top.n1;
  end

  // The states one bin ahead come from registers, so the next command is two steps deep.
  // The step from the element register itself only gives the first bin's event.
  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      step(e_q, 1'(b0), p_q, chain, s1[b0], v1[b0]);
      for (int b1 = 0; b1 < 2; b1++) begin
        step(look_q[b0], 1'(b1), p_q, chain, s2[b0][b1], v2[b0][b1]);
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
      chain_init.at_end[k] = (7'(k) + 7'd2 == job_coeffs);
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
    e_next = look_q[res_bin0];
    cmd_next = '0;
    ev0 = v1[res_bin0];
    ev1 = '0;
    if (two) begin
      e_next = s2[res_bin0][res_bin1];
      cmd_next = cand2[res_bin0][res_bin1];
      ev1 = v2[res_bin0][res_bin1];
    end
  end

  // Outside a map the shift is unused, and a larger one is cut to two bits
  // Index steps are formed for each outcome from the two-bin states and picked with it
  logic [1:0] shift_of [2][2];
  logic [1:0] below_of [2][2];              // 0 to 2 steps within the map, 3 for the next level
  logic [63:0] event_of [2][2];

  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      for (int b1 = 0; b1 < 2; b1++) begin
        logic [6:0] step_size;
        shift_of[b0][b1] = 2'(s2[b0][b1].i - e_q.i);
        step_size = {1'b0, s2[b0][b1].li} - {1'b0, e_q.li};
        below_of[b0][b1] = (step_size < 7'd3) ? step_size[1:0] : 2'd3;
        event_of[b0][b1] = '0;
        if (v1[b0].sig) begin
          event_of[b0][b1][v1[b0].idx] = 1'b1;
        end
        if (v2[b0][b1].sig) begin
          event_of[b0][b1][v2[b0][b1].idx] = 1'b1;
        end
      end
    end
  end

  assign map_shift = two ? shift_of[res_bin0][res_bin1] : 2'(look_q[res_bin0].i - e_q.i);

  // UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_q <= '0;
      look_q[0] <= '0;
      look_q[1] <= '0;
      map_sig_q <= '0;
      map_last_q <= '0;
      map_end_q <= '0;
      p_q <= '0;
      cmd_q <= '0;
      pend_q <= 1'b0;
      block_q <= '0;
    end else if (abort) begin
      e_q <= '0;
      pend_q <= 1'b0;
    end else if (job_start) begin
      e_q <= e_init;
      look_q[0] <= i_zero;
      look_q[1] <= i_one;
      map_sig_q <= chain_init.sig;
      map_last_q <= chain_init.last;
      map_end_q <= chain_init.at_end;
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
      look_q[0] <= s3[res_bin0][res_bin1][0];
      look_q[1] <= s3[res_bin0][res_bin1][1];
      for (int k = 0; k < 4; k++) begin
        map_sig_q[k] <= sig_run[k + int'(map_shift)];
        map_last_q[k] <= last_run[k + int'(map_shift)];
        map_end_q[k] <= end_run[k + int'(map_shift)];
      end
      cmd_q <= cmd_next;
      pend_q <= cmd_next.bin0.valid;
    end else if (res_valid) begin
      pend_q <= 1'b0;
    end
  end

  // The map after this pair's events, and the indices below the next level index: a run of
  // two indices further within the map, else the next significant index below.
  // A single bin ends the job, which clears both maps at the next start
  logic [63:0] sig_map_next;
  logic [1:0]  below_pick;

  assign sig_map_next = sig_map_q | event_of[res_bin0][res_bin1];
  assign below_pick = below_of[res_bin0][res_bin1];

  always_comb begin
    below_next = below_rest;
    for (int k = 0; k < 3; k++) begin
      if (below_pick == 2'(k)) begin
        below_next = sig_map_next & ((64'd1 << (e_q.li + 6'(k))) - 64'd1);
      end
    end
  end

  // Within a map the new indices below the next level index are the level index and the one
  // above it, both higher than every registered index. The highest two are formed for each
  // outcome and picked with it.
  logic  map_li;
  logic  map_li1;
  top_t  top_of [2][2];

  assign map_li = sig_map_q[e_q.li];
  assign map_li1 = sig_map_q[e_q.li + 6'd1];

  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      for (int b1 = 0; b1 < 2; b1++) begin
        logic at_li;
        logic at_li1;
        at_li = map_li || (v1[b0].sig && (v1[b0].idx == e_q.li)) || (v2[b0][b1].sig && (v2[b0][b1].idx == e_q.li));
        at_li1 = map_li1 || (v1[b0].sig && (v1[b0].idx == e_q.li + 6'd1))
                 || (v2[b0][b1].sig && (v2[b0][b1].idx == e_q.li + 6'd1));
        top_of[b0][b1] = rest_top;
        if (below_of[b0][b1] == 2'd0) begin
          top_of[b0][b1] = below_top;
        end else if (below_of[b0][b1] == 2'd1) begin
          top_of[b0][b1] = below_top;
          if (at_li) begin
            top_of[b0][b1] = {1'b1, e_q.li, below_top.v1, below_top.n1};
          end
        end else if (below_of[b0][b1] == 2'd2) begin
          top_of[b0][b1] = below_top;
          if (at_li1 && at_li) begin
            top_of[b0][b1] = {1'b1, e_q.li + 6'd1, 1'b1, e_q.li};
          end else if (at_li1) begin
            top_of[b0][b1] = {1'b1, e_q.li + 6'd1, below_top.v1, below_top.n1};
          end else if (at_li) begin
            top_of[b0][b1] = {1'b1, e_q.li, below_top.v1, below_top.n1};
          end
        end
      end
    end
  end

  assign top_next = top_of[res_bin0][res_bin1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_map_q <= '0;
      below_q <= '0;
      below_top <= '0;
      modes_q <= '0;
    end else if (job_start) begin
      sig_map_q <= '0;
      below_q <= '0;
      below_top <= '0;
      modes_q <= '0;
    end else if (take) begin
      sig_map_q <= sig_map_next;
      below_q <= below_next;
      below_top <= top_next;
      // Each nibble is written under its own index compare: the sign-off's mutant run simulates the Verilog that
      // Yosys writes back, where a shifted part-select with a computed base came out as base 0.
      for (int k = 0; k < 16; k++) begin
        if (ev0.mode && (ev0.idx[3:0] == 4'(k))) begin
          modes_q[4 * k +: 4] <= ev0.nibble;
        end
        if (ev1.mode && (ev1.idx[3:0] == 4'(k))) begin
          modes_q[4 * k +: 4] <= ev1.nibble;
        end
      end
    end
  end

  // CONTEXT STATES
  // The engine starts from registered states. Each cycle six working-set words are read:
  // the words the element can reach in its next command, the words of a job's first command,
  // or, after a miss, the words of the registered command. The outcome of the pair picks the
  // next command's states from these words, with the states the pair itself leaves forwarded.
  typedef struct packed {
    logic       found;
    logic [6:0] state;
  } lookup_t;

  function automatic logic needs_state(input bin_desc_t d);
    return d.valid && (d.kind == BIN_REGULAR);
  endfunction

  // Only the words in the mask are searched
  function automatic lookup_t find_state(input bin_desc_t d, input logic [5:0][5:0] tags, input logic [5:0] hits,
                                         input logic [5:0][7:0][6:0] words, input logic [5:0] mask = 6'b111111);
    lookup_t f;
    f = '0;
    f.found = !needs_state(d);
    for (int w = 0; w < 6; w++) begin
      if (mask[w] && hits[w] && (tags[w] == d.ctx[8:3])) begin
        f.found = 1'b1;
        f.state = f.state | words[w][d.ctx[2:0]];
      end
    end
    return f;
  endfunction

  // Home word of a header element; its contexts lie in this word and the next
  function automatic logic [5:0] home_word(input logic [4:0] kind, input logic suffix, input logic [1:0] slice_type);
    logic [8:0] first;
    case (kind)
      EL_SKIP:   first = (slice_type == 2'd1) ? CTX_SKIP_B : CTX_SKIP_P;
      EL_FIELD:  first = CTX_FIELD;
      EL_MB_I:   first = suffix ? ((slice_type == 2'd1) ? CTX_SUF_B : CTX_SUF_P) : CTX_MB_I;
      EL_MB_P:   first = CTX_MB_P;
      EL_MB_B:   first = CTX_MB_B;
      EL_SUB_P:  first = CTX_SUB_P;
      EL_SUB_B:  first = CTX_SUB_B;
      EL_REF:    first = CTX_REF;
      EL_MVD:    first = CTX_MVD_X;
      EL_QPD:    first = CTX_QPD;
      EL_CHROMA: first = CTX_CHROMA;
      EL_MODES:  first = CTX_PREV_MODE;
      EL_CBP:    first = CTX_CBP_LUMA;
      EL_T8X8:   first = CTX_T8X8;
      default:   first = CTX_MB_I;
    endcase
    return first[8:3];
  endfunction

  function automatic logic [5:0][5:0] word_run(input logic [5:0] first);
    return {first + 6'd5, first + 6'd4, first + 6'd3, first + 6'd2, first + 6'd1, first};
  endfunction

  function automatic logic [8:0] level_base(input logic [2:0] cat);
    return (cat == 3'd5) ? CTX_ABS8 : (CTX_ABS + abs_cat_offset(cat));
  endfunction

  logic [2:0][6:0] state_q;
  logic            ready_q;
  logic [5:0][5:0] ahead_tag;
  logic [5:0][5:0] start_tag;
  logic [5:0][5:0] retry_tag;

  // From index i of a significance map the next command uses significance contexts of
  // i + 1 to i + 3, last contexts of i to i + 2, or the first level's two prefix contexts.
  // An 8x8 map whose significance contexts of i + 1 to i + 3 span three words costs a cycle.
  always_comb begin
    logic [8:0] first_level;
    logic [8:0] second_bin;
    first_level = level_base(p_q.cat) + 9'd1;
    second_bin = level_base(p_q.cat) + 9'd5;
    ahead_tag = word_run(home_word(e_q.kind, e_q.ph[0], p_q.slice_type));
    if (e_q.kind == EL_RES) begin
      if ((e_q.ph == PH_CBF) || (e_q.ph == PH_SIG) || (e_q.ph == PH_LAST)) begin
        ahead_tag = {second_bin[8:3], first_level[8:3], chain.last[2][8:3], chain.last[0][8:3], chain.sig[3][8:3],
                     chain.sig[1][8:3]};
      end else begin
        ahead_tag = word_run(level_base(p_q.cat) >> 3);
      end
    end
  end

  // A job's first command: bin 0 in words 0 and 1 (or 2 for an 8x8 map), bin 1 after a zero in
  // words 0, 1 or 4, bin 1 after a one in words 0 to 3.
  always_comb begin
    logic [8:0] cbf_first;
    cbf_first = CTX_CBF + cbf_cat_offset(job_cat);
    start_tag = word_run(home_word(job_kind, 1'b0, slice_type));
    if (job_kind == EL_RES) begin
      start_tag = {chain_init.sig[1][8:3], chain_init.sig[1][8:3], chain_init.last[0][8:3], chain_init.sig[0][8:3],
                   cbf_first[8:3] + 6'd1, cbf_first[8:3]};
    end
  end

  // After a miss each bin of the registered command reads its own word
  assign retry_tag = {cmd_q.bin0.ctx[8:3], cmd_q.bin0.ctx[8:3], cmd_q.bin0.ctx[8:3], cmd_q.bin1_one.ctx[8:3],
                      cmd_q.bin1_zero.ctx[8:3], cmd_q.bin0.ctx[8:3]};

  // With no command registered the words serve the next job's first command
  always_comb begin
    if (!pend_q) begin
      word_tag = start_tag;
    end else if (ready_q) begin
      word_tag = ahead_tag;
    end else begin
      word_tag = retry_tag;
    end
  end

  // STATES OF EACH OUTCOME
  // A context of the registered command takes the state the pair leaves it: bin 1's update,
  // else bin 0's update, else the registered state of an unused bin-1 context.
  lookup_t   ahead_state [2][2][3];
  logic      carry0 [2][2][3];
  logic      carry1 [2][2][3];
  logic      ahead_ready [2][2];

  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      for (int b1 = 0; b1 < 2; b1++) begin
        bin_desc_t used1;
        logic      used1_regular;
        used1 = b0 ? cmd_q.bin1_one : cmd_q.bin1_zero;
        used1_regular = needs_state(used1);
        ahead_ready[b0][b1] = 1'b1;
        for (int k = 0; k < 3; k++) begin
          bin_desc_t d;
          lookup_t   f;
          d = (k == 0) ? cand2[b0][b1].bin0 : ((k == 1) ? cand2[b0][b1].bin1_zero : cand2[b0][b1].bin1_one);
          f = find_state(d, word_tag, word_hit, word_state);
          carry1[b0][b1][k] = used1_regular && (d.ctx == used1.ctx);
          carry0[b0][b1][k] = needs_state(cmd_q.bin0) && (d.ctx == cmd_q.bin0.ctx);
          if (needs_state(cmd_q.bin1_zero) && (d.ctx == cmd_q.bin1_zero.ctx)) begin
            f.found = 1'b1;
            f.state = state_q[1];
          end
          if (needs_state(cmd_q.bin1_one) && (d.ctx == cmd_q.bin1_one.ctx)) begin
            f.found = 1'b1;
            f.state = state_q[2];
          end
          if (carry0[b0][b1][k] || carry1[b0][b1][k]) begin
            f.found = 1'b1;
          end
          ahead_state[b0][b1][k] = f;
          ahead_ready[b0][b1] = ahead_ready[b0][b1] && f.found;
        end
      end
    end
  end

  // FIRST COMMAND OF A JOB
  // The neighbor increment of the first context arrives late, so the states of the four
  // contexts it can pick are found first. No later bin of the first command uses job_ctx0,
  // so bin 1 is looked up from a command built without it.
  function automatic logic [8:0] first_ctx(input logic [4:0] kind, input logic [1:0] slice_type, input logic comp,
                                           input logic [2:0] cat);
    case (kind)
      EL_SKIP:   return (slice_type == 2'd1) ? CTX_SKIP_B : CTX_SKIP_P;
      EL_FIELD:  return CTX_FIELD;
      EL_MB_I:   return CTX_MB_I;
      EL_MB_B:   return CTX_MB_B;
      EL_CHROMA: return CTX_CHROMA;
      EL_T8X8:   return CTX_T8X8;
      EL_QPD:    return CTX_QPD;
      EL_REF:    return CTX_REF;
      EL_MVD:    return comp ? CTX_MVD_Y : CTX_MVD_X;
      default:   return CTX_CBF + cbf_cat_offset(cat);
    endcase
  endfunction

  logic       start_inc;
  logic [8:0] start_first;
  logic [1:0] start_offset;
  param_t     p_blind;
  pair_cmd_t  cmd_blind;
  lookup_t    inc_state [4];

  always_comb begin
    case (job_kind)
      EL_SKIP, EL_FIELD, EL_MB_I, EL_MB_B, EL_CHROMA, EL_T8X8, EL_QPD, EL_REF, EL_MVD: start_inc = 1'b1;
      EL_RES: start_inc = (job_cat != 3'd5);
      default: start_inc = 1'b0;
    endcase
    start_first = first_ctx(job_kind, slice_type, job_comp, job_cat);
    start_offset = job_ctx0[1:0] - start_first[1:0];
    p_blind = p_init;
    p_blind.ctx0 = '0;
    cmd_blind = make_cmd(e_init, i_zero, i_one, p_blind, chain_init);
    for (int j = 0; j < 4; j++) begin
      inc_state[j] = find_state(regular(start_first + 9'(j)), word_tag, word_hit, word_state, 6'b000011);
    end
  end

  logic [2:0][6:0] next_state;
  lookup_t         start_state [3];
  lookup_t         retry_state [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      next_state[k] = ahead_state[res_bin0][res_bin1][k].state;
      if (carry1[res_bin0][res_bin1][k]) begin
        next_state[k] = update1_state;
      end else if (carry0[res_bin0][res_bin1][k]) begin
        next_state[k] = update0_state;
      end
    end
    start_state[0] = start_inc ? inc_state[start_offset]
                               : find_state(cmd_blind.bin0, word_tag, word_hit, word_state, 6'b000111);
    start_state[1] = find_state(cmd_blind.bin1_zero, word_tag, word_hit, word_state, 6'b010011);
    start_state[2] = find_state(cmd_blind.bin1_one, word_tag, word_hit, word_state, 6'b001111);
    retry_state[0] = find_state(cmd_q.bin0, word_tag, word_hit, word_state, 6'b000001);
    retry_state[1] = find_state(cmd_q.bin1_zero, word_tag, word_hit, word_state, 6'b000010);
    retry_state[2] = find_state(cmd_q.bin1_one, word_tag, word_hit, word_state, 6'b000100);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
      ready_q <= 1'b0;
    end else if (abort) begin
      ready_q <= 1'b0;
    end else if (job_start) begin
      for (int k = 0; k < 3; k++) begin
        state_q[k] <= start_state[k].state;
      end
      ready_q <= start_state[0].found && start_state[1].found && start_state[2].found;
    end else if (raw_start) begin
      ready_q <= 1'b0;
    end else if (take) begin
      state_q <= next_state;
      ready_q <= ahead_ready[res_bin0][res_bin1];
    end else if (!ready_q) begin
      for (int k = 0; k < 3; k++) begin
        state_q[k] <= retry_state[k].state;
      end
      ready_q <= retry_state[0].found && retry_state[1].found && retry_state[2].found;
    end
  end

  assign state_bin0 = state_q[0];
  assign state_zero = state_q[1];
  assign state_one = state_q[2];
  assign state_ready = ready_q;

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
      rec_push_q <= ((take || part_bin0) && (ev0.block || ev0.level)) || (take && (ev1.block || ev1.level));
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
    if (rst_n && pend_q && (cmd_q.op == CMD_PAIR) && (e_q.kind != EL_DONE) && (e_q.kind != EL_IDLE)) begin
      assert ((look_q[0] == s1[0]) && (look_q[1] == s1[1]))
        else $error("%m: registered lookahead differs from the element step in element %0d: e %h l0 %h s0 %h l1 %h s1 %h", e_q.kind, e_q, look_q[0], s1[0], look_q[1], s1[1]);
    end
    if (rst_n && pend_q && (e_q.kind == EL_RES) && ((e_q.ph == PH_SIG) || (e_q.ph == PH_LAST))) begin
      assert ((map_sig_q == sig_run[3:0]) && (map_last_q == last_run[3:0]) && (map_end_q == end_run[3:0]))
        else $error("%m: registered map contexts differ at index %0d", e_q.i);
    end
    if (rst_n && pend_q && (e_q.kind == EL_RES) && (p_q.cat == 3'd5) && ((e_q.ph == PH_SIG) || (e_q.ph == PH_LAST))) begin
      assert (e_q.i != 6'd63)
        else $error("%m: 8x8 significance map bin at index 63");
    end
    if (rst_n && take && two && (look_q[res_bin0].kind == EL_RES) && (p_q.cat == 3'd5)
        && ((look_q[res_bin0].ph == PH_SIG) || (look_q[res_bin0].ph == PH_LAST))) begin
      assert (look_q[res_bin0].i != 6'd63)
        else $error("%m: 8x8 significance map bin at index 63");
    end
    if (rst_n && pend_q && (e_q.kind == EL_RES)) begin
      assert (below_q == (sig_map_q & ((64'd1 << e_q.li) - 64'd1)))
        else $error("%m: registered significant indices below level %0d differ", e_q.li);
    end
    if (rst_n) begin
      assert (below_top == top_two(below_q))
        else $error("%m: registered highest significant indices below level %0d differ", e_q.li);
    end
    if (rst_n && job_start) begin
      assert (!pend_q)
        else $error("%m: job start with a command pending");
      assert ((cmd_blind.bin1_zero == cmd_init.bin1_zero) && (cmd_blind.bin1_one == cmd_init.bin1_one))
        else $error("%m: first command of element %0d uses the neighbor context after bin 0", job_kind);
      assert (!start_inc || (cmd_init.bin0.ctx - start_first < 9'd4))
        else $error("%m: first context %0d of element %0d outside its increment range", cmd_init.bin0.ctx, job_kind);
      assert (start_inc || (cmd_blind.bin0 == cmd_init.bin0))
        else $error("%m: first command of element %0d uses the neighbor context", job_kind);
    end
    if (rst_n && take && !two) begin
      assert (e_next.kind == EL_DONE)
        else $error("%m: single-bin result in element %0d without the end of the job", e_q.kind);
    end
  end
`endif

endmodule
