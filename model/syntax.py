from dataclasses import dataclass, field as dc_field

import records
import tables as T
from engine import BitReader, BitWriter, Decoder, Encoder, OutOfData, init_contexts

P_SLICE, B_SLICE, I_SLICE = 0, 1, 2

# MACROBLOCK KINDS
I_NXN, I_16X16, I_PCM, SKIP, DIRECT, INTER = range(6)

PRED_L0, PRED_L1, PRED_BI = 1, 2, 3

# B partition prediction modes for mb_type 1 to 21 (Table 7-14)
B_PART_MODES = {
    1: (PRED_L0,), 2: (PRED_L1,), 3: (PRED_BI,),
    4: (PRED_L0, PRED_L0), 5: (PRED_L0, PRED_L0), 6: (PRED_L1, PRED_L1), 7: (PRED_L1, PRED_L1),
    8: (PRED_L0, PRED_L1), 9: (PRED_L0, PRED_L1), 10: (PRED_L1, PRED_L0), 11: (PRED_L1, PRED_L0),
    12: (PRED_L0, PRED_BI), 13: (PRED_L0, PRED_BI), 14: (PRED_L1, PRED_BI), 15: (PRED_L1, PRED_BI),
    16: (PRED_BI, PRED_L0), 17: (PRED_BI, PRED_L0), 18: (PRED_BI, PRED_L1), 19: (PRED_BI, PRED_L1),
    20: (PRED_BI, PRED_BI), 21: (PRED_BI, PRED_BI),
}

# B sub_mb_type 1 to 12 (Table 7-18): prediction mode and partition shape
B_SUB_MODES = {
    1: (PRED_L0, "8x8"), 2: (PRED_L1, "8x8"), 3: (PRED_BI, "8x8"),
    4: (PRED_L0, "8x4"), 5: (PRED_L0, "4x8"), 6: (PRED_L1, "8x4"), 7: (PRED_L1, "4x8"),
    8: (PRED_BI, "8x4"), 9: (PRED_BI, "4x8"),
    10: (PRED_L0, "4x4"), 11: (PRED_L1, "4x4"), 12: (PRED_BI, "4x4"),
}
P_SUB_SHAPES = {0: "8x8", 1: "8x4", 2: "4x8", 3: "4x4"}

# Sub-macroblock partition origins inside an 8x8 block
SUB_ORIGINS = {
    "8x8": [(0, 0)],
    "8x4": [(0, 0), (0, 4)],
    "4x8": [(0, 0), (4, 0)],
    "4x4": [(0, 0), (4, 0), (0, 4), (4, 4)],
}
SUB_SIZES = {"8x8": (8, 8), "8x4": (8, 4), "4x8": (4, 8), "4x4": (4, 4)}

# BIN STRINGS
I_MB_TYPE_BINS = {0: (0,), 25: (1, 1)}
for _t in range(24):
    _pred, _chroma, _luma = _t % 4, (_t // 4) % 3, _t // 12
    _bins = (1, 0, _luma, int(_chroma != 0))
    if _chroma:
        _bins += (int(_chroma == 2),)
    I_MB_TYPE_BINS[1 + _t] = _bins + (_pred >> 1, _pred & 1)

P_MB_TYPE_BINS = {0: (0, 0, 0), 1: (0, 1, 1), 2: (0, 1, 0), 3: (0, 0, 1), "intra": (1,)}

B_MB_TYPE_BINS = {
    0: (0,), 1: (1, 0, 0), 2: (1, 0, 1),
    3: (1, 1, 0, 0, 0, 0), 4: (1, 1, 0, 0, 0, 1), 5: (1, 1, 0, 0, 1, 0), 6: (1, 1, 0, 0, 1, 1),
    7: (1, 1, 0, 1, 0, 0), 8: (1, 1, 0, 1, 0, 1), 9: (1, 1, 0, 1, 1, 0), 10: (1, 1, 0, 1, 1, 1),
    11: (1, 1, 1, 1, 1, 0),
    12: (1, 1, 1, 0, 0, 0, 0), 13: (1, 1, 1, 0, 0, 0, 1), 14: (1, 1, 1, 0, 0, 1, 0),
    15: (1, 1, 1, 0, 0, 1, 1), 16: (1, 1, 1, 0, 1, 0, 0), 17: (1, 1, 1, 0, 1, 0, 1),
    18: (1, 1, 1, 0, 1, 1, 0), 19: (1, 1, 1, 0, 1, 1, 1),
    20: (1, 1, 1, 1, 0, 0, 0), 21: (1, 1, 1, 1, 0, 0, 1),
    22: (1, 1, 1, 1, 1, 1), "intra": (1, 1, 1, 1, 0, 1),
}

P_SUB_BINS = {0: (1,), 1: (0, 0), 2: (0, 1, 1), 3: (0, 1, 0)}
B_SUB_BINS = {
    0: (0,), 1: (1, 0, 0), 2: (1, 0, 1),
    3: (1, 1, 0, 0, 0), 4: (1, 1, 0, 0, 1), 5: (1, 1, 0, 1, 0), 6: (1, 1, 0, 1, 1),
    7: (1, 1, 1, 0, 0, 0), 8: (1, 1, 1, 0, 0, 1), 9: (1, 1, 1, 0, 1, 0), 10: (1, 1, 1, 0, 1, 1),
    11: (1, 1, 1, 1, 0), 12: (1, 1, 1, 1, 1),
}

TERM = -1  # marks the terminate bin inside a bin string

QP_DELTA_MAX_ONES = 52
EG_MAX_ONES = 16


class SliceEnd(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


def blk_xy(blk):
    """Upper-left luma sample of 4x4 block luma4x4BlkIdx (clause 6.4.3)."""
    return (8 * ((blk >> 2) & 1) + 4 * (blk & 1), 8 * (blk >> 3) + 4 * ((blk >> 1) & 1))


def blk_at(x, y):
    return 8 * (y // 8) + 4 * (x // 8) + 2 * ((y % 8) // 4) + ((x % 8) // 4)


@dataclass
class SliceParam:
    slice_type: int
    cabac_init_idc: int = 0
    slice_qp: int = 26
    mbaff: bool = False
    field_pic: bool = False
    bottom_field: bool = False
    transform_8x8_mode: bool = False
    direct_8x8_inference: bool = True
    monochrome: bool = False
    num_ref_l0_minus1: int = 0
    num_ref_l1_minus1: int = 0
    first_mb: int = 0
    width_mbs: int = 1
    height_mbs: int = 1

    @property
    def pic_size(self):
        return self.width_mbs * self.height_mbs

    def cfg0(self):
        return (self.slice_type | self.cabac_init_idc << 2 | self.slice_qp << 4
                | int(self.mbaff) << 10 | int(self.field_pic) << 11 | int(self.bottom_field) << 12
                | int(self.transform_8x8_mode) << 13 | int(self.direct_8x8_inference) << 14
                | int(self.monochrome) << 15 | self.num_ref_l0_minus1 << 16
                | self.num_ref_l1_minus1 << 21)

    def cfg1(self):
        return self.first_mb | (self.width_mbs - 1) << 16 | (self.height_mbs - 1) << 24


@dataclass
class Macroblock:
    """Syntax of one macroblock, as generated for encoding or as decoded."""
    skip: bool = False
    field: bool = False
    mb_type: int = 0
    transform_8x8: bool = False
    pred_modes: list = dc_field(default_factory=list)   # (prev flag, rem) per block
    chroma_pred: int = 0
    sub_types: list = dc_field(default_factory=list)
    ref: list = dc_field(default_factory=lambda: [[0] * 4, [0] * 4])
    mvd: list = dc_field(default_factory=lambda: [{}, {}])  # (part, sub) -> (x, y)
    cbp_luma: int = 0
    cbp_chroma: int = 0
    qp_delta: int = 0
    blocks: dict = dc_field(default_factory=dict)       # (cat, idx) -> coefficient list
    pcm: bytes = b""
    end_of_slice: bool = False


class MbState:
    """What neighbors need of a decoded macroblock."""
    __slots__ = ("addr", "field", "skip", "kind", "t8x8", "cbp_luma", "cbp_chroma",
                 "chroma_pred", "qp_delta", "cbf_dc", "cbf_luma", "cbf_chroma",
                 "ref", "mvd")

    def __init__(self, addr, field):
        self.addr = addr
        self.field = field
        self.skip = False
        self.kind = SKIP
        self.t8x8 = False
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.chroma_pred = 0
        self.qp_delta = 0
        self.cbf_dc = [0, 0, 0]
        self.cbf_luma = [0] * 16
        self.cbf_chroma = [[0] * 4, [0] * 4]
        self.ref = [[-1] * 4, [-1] * 4]
        self.mvd = [[(0, 0)] * 16, [(0, 0)] * 16]  # raster 4x4 order

    @property
    def intra(self):
        return self.kind in (I_NXN, I_16X16, I_PCM)


# One walker decodes a slice from bits or encodes it from syntax values, so the
# two directions share binarization, context selection and record output.
class SliceCoder:
    def __init__(self, param, encode=False, trace=None):
        self.p = param
        self.encode = encode
        self.trace = trace
        self.words = []
        self.mbs = {}
        self.syntax = []
        states, mps = init_contexts(param.slice_type, param.cabac_init_idc, param.slice_qp)
        self.states = states
        self.mps = mps
        self.cause = 0
        self.end_addr = 0
        self.mbs_done = 0          # SLICE_MBS

    # ENTRY POINTS

    def decode(self, data, limit_bits=None):
        self.reader = BitReader(data, limit_bits)
        self.engine = Decoder(self.reader, self.states, self.mps, self.trace)
        self._run(None)
        return self.words

    def encode_slice(self, macroblocks):
        self.writer = BitWriter()
        self.engine = Encoder(self.writer, self.states, self.mps, self.trace)
        self._run(list(macroblocks))
        self.written_bits = self.writer.bit_length
        while not self.writer.byte_aligned():
            self.writer.put(0)
        return self.writer.data()

    @property
    def bins(self):
        return self.engine.bins

    # BIN PRIMITIVES

    def _bin(self, ctx, value):
        if self.encode:
            return self.engine.decision(ctx, value)
        return self.engine.decision(ctx)

    def _bypass(self, value):
        if self.encode:
            return self.engine.bypass(value)
        return self.engine.bypass()

    def _terminate(self, value):
        if self.encode:
            return self.engine.terminate(value)
        return self.engine.terminate()

    def _element(self, name):
        if self.trace is not None:
            self.trace.element(name)

    def _emit(self, word):
        self.words.append(word)
        if self.trace is not None:
            self.trace.word()

    def _tree(self, strings, ctx_of, value):
        """Bin string lookup; ctx_of(binIdx, prior bins) gives ctxIdx or TERM."""
        if self.encode:
            bins = strings[value]
            for index, b in enumerate(bins):
                ctx = ctx_of(index, bins[:index])
                if ctx == TERM:
                    self._terminate(b)
                else:
                    self._bin(ctx, b)
            return value
        lookup = {bins: key for key, bins in strings.items()}
        bins = ()
        while bins not in lookup:
            ctx = ctx_of(len(bins), bins)
            b = self.engine.terminate() if ctx == TERM else self.engine.decision(ctx)
            bins += (b,)
        return lookup[bins]

    def _unary(self, ctx_of, value, max_ones=None):
        """Unary bins; decoding stops with cause 3 once max_ones is passed."""
        count = 0
        while True:
            want = None if value is None else int(count < value)
            if not self._bin(ctx_of(count), want):
                return count
            count += 1
            if max_ones is not None and count > max_ones and not self.encode:
                raise SliceEnd(3)

    def _exp_golomb(self, k, value):
        ones = 0
        if self.encode:
            rest = value
            while rest >= (1 << k):
                self._bypass(1)
                rest -= 1 << k
                k += 1
            self._bypass(0)
            for shift in range(k - 1, -1, -1):
                self._bypass((rest >> shift) & 1)
            return value
        total = 0
        while self._bypass(None):
            total += 1 << k
            k += 1
            ones += 1
            if ones > EG_MAX_ONES:
                raise SliceEnd(3)
        suffix = 0
        for _ in range(k):
            suffix = (suffix << 1) | self._bypass(None)
        return total + suffix

    # SLICE LOOP

    def _run(self, source):
        p = self.p
        addr = p.first_mb
        self.prev_mb = None
        self.pending_top = None
        try:
            if addr >= p.pic_size:
                self.end_addr = addr
                raise SliceEnd(2)
            self.engine.start()
            index = 0
            prev_skipped = False
            while True:
                self.cur_addr = addr
                self._element("pair_start" if (not p.mbaff or addr % 2 == 0) else "mb_start")
                src = source[index] if source is not None else None
                index += 1
                top = addr % 2 == 0
                if p.mbaff and top:
                    self.pair_field = self._inferred_field(addr)
                    self.pair_field_decoded = False
                elif not p.mbaff:
                    self.pair_field = p.field_pic
                mb = MbState(addr, self.pair_field)
                self.cur = mb
                self.mbs[addr] = mb
                syntax = Macroblock()

                skip = False
                if p.slice_type != I_SLICE:
                    skip = self._mb_skip_flag(mb, src.skip if src else None)
                syntax.skip = skip
                if not skip:
                    if p.mbaff and (top or prev_skipped):
                        self.pair_field = self._mb_field_flag(src.field if src else None)
                        self.pair_field_decoded = True
                        mb.field = self.pair_field
                        if not top:
                            self.mbs[addr - 1].field = self.pair_field
                    self._flush_pending_top()
                    syntax.field = mb.field
                    self._macroblock_layer(mb, src, syntax)
                    self.mbs_done += 1
                else:
                    mb.skip = True
                    mb.kind = SKIP
                    if p.slice_type == P_SLICE:
                        mb.ref = [[0] * 4, [-1] * 4]
                    if p.mbaff and top:
                        self.pending_top = (mb, syntax)
                    else:
                        if p.mbaff and not self.pair_field_decoded:
                            self.mbs[addr - 1].field = self.pair_field
                        mb.field = self.pair_field
                        self._flush_pending_top()
                        syntax.field = mb.field
                        self._element("mb_word")
                        self._emit(records.mb_word(addr, True, mb.field, 0, False))
                        self.mbs_done += 1
                self.prev_mb = mb
                prev_skipped = skip
                self.syntax.append(syntax)

                if p.mbaff and top:
                    end = False
                else:
                    self._element("end_of_slice_flag")
                    end = bool(self._terminate(int(src.end_of_slice) if src else None))
                syntax.end_of_slice = end
                addr += 1
                if end:
                    self.end_addr = addr
                    break
                if addr >= p.pic_size:
                    self.end_addr = addr
                    if self.encode:
                        self.engine.terminate(1)
                    raise SliceEnd(2)
        except SliceEnd as stop:
            self.cause = stop.cause
            if stop.cause != 2:
                self.end_addr = self.cur_addr
        except OutOfData:
            self.cause = 1
            self.end_addr = self.cur_addr
        self._element("slice_end")
        self._emit(records.slice_end_word(self.cause, self.end_addr))

    def _flush_pending_top(self):
        if self.pending_top is None:
            return
        top_mb, syntax = self.pending_top
        top_mb.field = self.pair_field
        syntax.field = self.pair_field
        self.pending_top = None
        self._element("mb_word")
        self._emit(records.mb_word(top_mb.addr, True, top_mb.field, 0, False))
        self.mbs_done += 1

    # NEIGHBORS (clauses 6.4.10 to 6.4.12)

    def _pair_neighbors(self, addr):
        """Top macroblock addresses of the left and above pairs, or None."""
        p = self.p
        pair = addr // 2
        left = 2 * (pair - 1) if pair % p.width_mbs else None
        above = 2 * (pair - p.width_mbs)
        left = left if left is not None and left >= p.first_mb else None
        above = above if above >= p.first_mb else None
        return left, above

    def _inferred_field(self, addr):
        left, above = self._pair_neighbors(addr)
        if left is not None:
            return self.mbs[left].field
        if above is not None:
            return self.mbs[above].field
        return False

    def _neighbor(self, xn, yn, max_w=16, max_h=16):
        """Neighbor macroblock and position for a location outside the current macroblock."""
        p = self.p
        cur = self.cur_addr
        if not p.mbaff:
            if xn < 0:
                addr = cur - 1 if cur % p.width_mbs else None
            else:
                addr = cur - p.width_mbs
            if addr is None or addr < p.first_mb:
                return None, 0, 0
            return self.mbs[addr], (xn + max_w) % max_w, (yn + max_h) % max_h

        left, above = self._pair_neighbors(cur)
        top = cur % 2 == 0
        cur_frame = not self.pair_field
        if xn < 0:
            if left is None:
                return None, 0, 0
            left_frame = not self.mbs[left].field
            if cur_frame:
                if top:
                    if left_frame:
                        addr, ym = left, yn
                    else:
                        addr, ym = left + (yn % 2), yn >> 1
                else:
                    if left_frame:
                        addr, ym = left + 1, yn
                    else:
                        addr, ym = left + (yn % 2), (yn + max_h) >> 1
            else:
                if top:
                    if left_frame:
                        if yn < max_h // 2:
                            addr, ym = left, yn << 1
                        else:
                            addr, ym = left + 1, (yn << 1) - max_h
                    else:
                        addr, ym = left, yn
                else:
                    if left_frame:
                        if yn < max_h // 2:
                            addr, ym = left, (yn << 1) + 1
                        else:
                            addr, ym = left + 1, (yn << 1) + 1 - max_h
                    else:
                        addr, ym = left + 1, yn
            return self.mbs[addr], xn + max_w, ym

        if cur_frame:
            if top:
                if above is None:
                    return None, 0, 0
                addr, ym = above + 1, yn
            else:
                addr, ym = cur - 1, yn
        else:
            if above is None:
                return None, 0, 0
            if top:
                if not self.mbs[above].field:
                    addr, ym = above + 1, 2 * yn
                else:
                    addr, ym = above, yn
            else:
                addr, ym = above + 1, yn
        return self.mbs[addr], xn, (ym + max_h) % max_h

    def _mb_neighbors(self):
        a = self._neighbor(-1, 0)[0]
        b = self._neighbor(0, -1)[0]
        return a, b

    def _luma4x4_neighbor(self, mb, blk, direction):
        x, y = blk_xy(blk)
        xn, yn = (x - 1, y) if direction == 0 else (x, y - 1)
        if xn >= 0 and yn >= 0:
            return mb, blk_at(xn, yn)
        nb, xw, yw = self._neighbor(xn, yn)
        if nb is None:
            return None, 0
        return nb, blk_at(xw, yw)

    def _chroma4x4_neighbor(self, mb, blk, direction):
        x, y = 4 * (blk % 2), 4 * (blk // 2)
        xn, yn = (x - 1, y) if direction == 0 else (x, y - 1)
        if xn >= 0 and yn >= 0:
            return mb, 2 * (yn // 4) + xn // 4
        nb, xw, yw = self._neighbor(xn, yn, 8, 8)
        if nb is None:
            return None, 0
        return nb, 2 * (yw // 4) + xw // 4

    def _partition_neighbor(self, mb, x, y, direction):
        xn, yn = (x - 1, y) if direction == 0 else (x, y - 1)
        if xn >= 0 and yn >= 0:
            return mb, xn, yn
        nb, xw, yw = self._neighbor(xn, yn)
        return nb, xw, yw

    # MACROBLOCK-LEVEL ELEMENTS

    def _mb_skip_flag(self, mb, value):
        self._element("mb_skip_flag")
        a, b = self._mb_neighbors()
        inc = sum(1 for n in (a, b) if n is not None and not n.skip)
        base = T.CTX_SKIP_P if self.p.slice_type == P_SLICE else T.CTX_SKIP_B
        return bool(self._bin(base + inc, None if value is None else int(value)))

    def _mb_field_flag(self, value):
        self._element("mb_field_decoding_flag")
        left, above = self._pair_neighbors(self.cur_addr)
        inc = sum(1 for n in (left, above) if n is not None and self.mbs[n].field)
        return bool(self._bin(T.CTX_FIELD + inc, None if value is None else int(value)))

    def _mb_type(self, src):
        self._element("mb_type")
        st = self.p.slice_type
        a, b = self._mb_neighbors()
        value = src.mb_type if src else None
        if st == I_SLICE:
            inc = sum(1 for n in (a, b) if n is not None and n.kind != I_NXN)
            return self._intra_mb_type(value, T.CTX_MB_TYPE_I + inc, prefix=False)
        if st == P_SLICE:
            def ctx_p(index, bins):
                if index == 0:
                    return T.CTX_MB_TYPE_P
                if index == 1:
                    return T.CTX_MB_TYPE_P + 1
                return T.CTX_MB_TYPE_P + (2 if bins[1] != 1 else 3)
            key = None if value is None else (value if value < 5 else "intra")
            got = self._tree(P_MB_TYPE_BINS, ctx_p, key)
            if got != "intra":
                return got
            return 5 + self._intra_mb_type(None if value is None else value - 5,
                                           T.CTX_MB_TYPE_P_SUFFIX, prefix=True)
        inc = sum(1 for n in (a, b) if n is not None and n.kind not in (SKIP, DIRECT))

        def ctx_b(index, bins):
            if index == 0:
                return T.CTX_MB_TYPE_B + inc
            if index == 1:
                return T.CTX_MB_TYPE_B + 3
            if index == 2:
                return T.CTX_MB_TYPE_B + (4 if bins[1] else 5)
            return T.CTX_MB_TYPE_B + 5
        key = None if value is None else (value if value < 23 else "intra")
        got = self._tree(B_MB_TYPE_BINS, ctx_b, key)
        if got != "intra":
            return got
        return 23 + self._intra_mb_type(None if value is None else value - 23,
                                        T.CTX_MB_TYPE_B_SUFFIX, prefix=True)

    def _intra_mb_type(self, value, first_ctx, prefix):
        base = first_ctx if prefix else T.CTX_MB_TYPE_I

        def ctx_i(index, bins):
            if index == 0:
                return first_ctx
            if index == 1:
                return TERM
            if prefix:
                if index == 2:
                    return base + 1
                if index == 3:
                    return base + 2
                if index == 4:
                    return base + (2 if bins[3] else 3)
                return base + 3
            if index == 2:
                return base + 3
            if index == 3:
                return base + 4
            if index == 4:
                return base + (5 if bins[3] else 6)
            if index == 5:
                return base + (6 if bins[3] else 7)
            return base + 7
        return self._tree(I_MB_TYPE_BINS, ctx_i, value)

    def _kind_of(self, mb_type):
        st = self.p.slice_type
        intra_type = None
        if st == I_SLICE:
            intra_type = mb_type
        elif st == P_SLICE and mb_type >= 5:
            intra_type = mb_type - 5
        elif st == B_SLICE and mb_type >= 23:
            intra_type = mb_type - 23
        if intra_type is not None:
            if intra_type == 0:
                return I_NXN, 0
            if intra_type == 25:
                return I_PCM, 0
            return I_16X16, intra_type
        if st == B_SLICE and mb_type == 0:
            return DIRECT, 0
        return INTER, 0

    # MACROBLOCK LAYER

    def _macroblock_layer(self, mb, src, syntax):
        p = self.p
        mb_type = self._mb_type(src)
        syntax.mb_type = mb_type
        kind, i16 = self._kind_of(mb_type)
        mb.kind = kind

        if kind == I_PCM:
            self._element("mb_word")
            self._emit(records.mb_word(mb.addr, False, mb.field, mb_type, False))
            self._pcm(mb, src, syntax)
            return

        eight_parts = (p.slice_type == P_SLICE and mb_type == 3) or (p.slice_type == B_SLICE and mb_type == 22)
        no_sub_below_8x8 = True
        if eight_parts:
            self._element("mb_word")
            self._emit(records.mb_word(mb.addr, False, mb.field, mb_type, False))
            no_sub_below_8x8 = self._sub_mb_pred(mb, src, syntax)
        else:
            if p.transform_8x8_mode and kind == I_NXN:
                self._element("transform_size_8x8_flag")
                mb.t8x8 = self._transform_8x8_flag(src.transform_8x8 if src else None)
            syntax.transform_8x8 = mb.t8x8
            self._element("mb_word")
            self._emit(records.mb_word(mb.addr, False, mb.field, mb_type, mb.t8x8))
            self._mb_pred(mb, src, syntax, mb_type, kind)

        if kind == I_16X16:
            mb.cbp_luma = 15 if (i16 - 1) >= 12 else 0
            mb.cbp_chroma = ((i16 - 1) // 4) % 3
        else:
            self._coded_block_pattern(mb, src)
            if (mb.cbp_luma and p.transform_8x8_mode and kind != I_NXN and no_sub_below_8x8
                    and (kind != DIRECT or p.direct_8x8_inference)):
                self._element("transform_size_8x8_flag")
                mb.t8x8 = self._transform_8x8_flag(src.transform_8x8 if src else None)
                syntax.transform_8x8 = mb.t8x8
        syntax.cbp_luma = mb.cbp_luma
        syntax.cbp_chroma = mb.cbp_chroma

        qp_parsed = bool(mb.cbp_luma or mb.cbp_chroma or kind == I_16X16)
        if qp_parsed:
            mb.qp_delta = self._mb_qp_delta(src.qp_delta if src else None)
            syntax.qp_delta = mb.qp_delta
        self._element("coded_word")
        self._emit(records.coded_word(mb.cbp_luma | mb.cbp_chroma << 4, mb.t8x8, mb.chroma_pred,
                                      mb.qp_delta, qp_parsed))
        if qp_parsed:
            self._residual(mb, src, syntax, kind)

    def _transform_8x8_flag(self, value):
        a, b = self._mb_neighbors()
        inc = sum(1 for n in (a, b) if n is not None and n.t8x8)
        return bool(self._bin(T.CTX_TRANSFORM_8X8 + inc, None if value is None else int(value)))

    def _pcm(self, mb, src, syntax):
        count = 256 if self.p.monochrome else 384
        mb.cbp_luma = 15
        mb.cbp_chroma = 2
        mb.cbf_dc = [1, 1, 1]
        mb.cbf_luma = [1] * 16
        mb.cbf_chroma = [[1] * 4, [1] * 4]
        if self.encode:
            while not self.writer.byte_aligned():
                self.writer.put(0)
            for value in src.pcm:
                self.writer.put_bits(value, 8)
            for start in range(0, count, 8):
                self._element("pcm_word")
                self._emit(records.pcm_word(src.pcm[start:start + 8]))
            syntax.pcm = bytes(src.pcm)
            self.engine.start()
            return
        reader = self.reader
        while not reader.byte_aligned():
            reader.bit()
        data = bytearray()
        for start in range(0, count, 8):
            chunk = bytes(reader.bits(8) for _ in range(8))
            data += chunk
            self._element("pcm_word")
            self._emit(records.pcm_word(chunk))
        syntax.pcm = bytes(data)
        self.engine.start()

    # PREDICTION

    def _mb_pred(self, mb, src, syntax, mb_type, kind):
        p = self.p
        if kind in (I_NXN, I_16X16):
            if kind == I_NXN:
                count = 4 if mb.t8x8 else 16
                modes = []
                for index in range(count):
                    want = src.pred_modes[index] if src else (None, None)
                    self._element("prev_intra_pred_mode_flag")
                    flag = self._bin(T.CTX_PREV_INTRA, None if want[0] is None else int(want[0]))
                    rem = 0
                    if not flag:
                        self._element("rem_intra_pred_mode")
                        for bit in range(3):
                            b = self._bin(T.CTX_REM_INTRA, None if want[1] is None else (want[1] >> bit) & 1)
                            rem |= b << bit
                    modes.append((flag, rem))
                syntax.pred_modes = modes
                self._element("modes_word")
                self._emit(records.modes_word(modes))
            if not p.monochrome:
                mb.chroma_pred = self._chroma_pred(src.chroma_pred if src else None)
                syntax.chroma_pred = mb.chroma_pred
            return
        if kind == DIRECT:
            mb.ref = [[-1] * 4, [-1] * 4]
            return
        if p.slice_type == P_SLICE:
            shape = {0: "16x16", 1: "16x8", 2: "8x16"}[mb_type]
            modes = (PRED_L0,) * (1 if shape == "16x16" else 2)
        else:
            shape = "16x16" if mb_type <= 3 else ("16x8" if mb_type % 2 == 0 else "8x16")
            modes = B_PART_MODES[mb_type]
        parts = []
        for index, mode in enumerate(modes):
            if shape == "16x16":
                x, y, w, h = 0, 0, 16, 16
            elif shape == "16x8":
                x, y, w, h = 0, 8 * index, 16, 8
            else:
                x, y, w, h = 8 * index, 0, 8, 16
            parts.append((index, mode, x, y, w, h))

        refs = [[0] * 4, [0] * 4]
        parsed = [False, False]
        mb.ref = [[-1] * 4, [-1] * 4]
        for lst in (0, 1):
            for index, mode, x, y, w, h in parts:
                if not self._uses(mode, lst):
                    continue
                value = 0
                if self._ref_present(lst):
                    want = src.ref[lst][index] if src else None
                    value = self._ref_idx(mb, lst, x, y, want)
                    parsed[lst] = True
                refs[lst][index] = value
                self._set_ref(mb, lst, x, y, w, h, value)
            syntax.ref[lst] = refs[lst]
            if parsed[lst]:
                self._element("ref_word")
                self._emit(records.ref_word(lst, refs[lst]))
        for lst in (0, 1):
            for index, mode, x, y, w, h in parts:
                if self._uses(mode, lst):
                    self._mvd(mb, src, syntax, lst, index, 0, x, y, w, h)

    def _sub_mb_pred(self, mb, src, syntax):
        p = self.p
        subs = []
        for index in range(4):
            want = src.sub_types[index] if src else None
            subs.append(self._sub_mb_type(want))
        syntax.sub_types = subs
        self._element("sub_word")
        self._emit(records.sub_word(subs))

        no_sub_below_8x8 = True
        parts = []
        for index, sub in enumerate(subs):
            x0, y0 = 8 * (index % 2), 8 * (index // 2)
            if p.slice_type == P_SLICE:
                mode, shape, direct = PRED_L0, P_SUB_SHAPES[sub], False
            elif sub == 0:
                mode, shape, direct = 0, "8x8", True
            else:
                (mode, shape), direct = B_SUB_MODES[sub], False
            if direct:
                if not p.direct_8x8_inference:
                    no_sub_below_8x8 = False
            elif shape != "8x8":
                no_sub_below_8x8 = False
            parts.append((index, mode, shape, direct, x0, y0))

        refs = [[0] * 4, [0] * 4]
        parsed = [False, False]
        mb.ref = [[-1] * 4, [-1] * 4]
        for lst in (0, 1):
            for index, mode, shape, direct, x0, y0 in parts:
                if direct or not self._uses(mode, lst):
                    continue
                value = 0
                if self._ref_present(lst):
                    want = src.ref[lst][index] if src else None
                    value = self._ref_idx(mb, lst, x0, y0, want)
                    parsed[lst] = True
                refs[lst][index] = value
                self._set_ref(mb, lst, x0, y0, 8, 8, value)
            syntax.ref[lst] = refs[lst]
            if parsed[lst]:
                self._element("ref_word")
                self._emit(records.ref_word(lst, refs[lst]))
        for lst in (0, 1):
            for index, mode, shape, direct, x0, y0 in parts:
                if direct or not self._uses(mode, lst):
                    continue
                w, h = SUB_SIZES[shape]
                for sub_index, (dx, dy) in enumerate(SUB_ORIGINS[shape]):
                    self._mvd(mb, src, syntax, lst, index, sub_index, x0 + dx, y0 + dy, w, h)
        return no_sub_below_8x8

    @staticmethod
    def _uses(mode, lst):
        return mode == PRED_BI or (mode == PRED_L0 and lst == 0) or (mode == PRED_L1 and lst == 1)

    def _ref_present(self, lst):
        p = self.p
        count = p.num_ref_l0_minus1 if lst == 0 else p.num_ref_l1_minus1
        return count > 0 or self.pair_field != p.field_pic

    def _ref_limit(self, lst):
        p = self.p
        count = p.num_ref_l0_minus1 if lst == 0 else p.num_ref_l1_minus1
        if p.mbaff and self.pair_field:
            return 2 * count + 1
        return count

    @staticmethod
    def _set_ref(mb, lst, x, y, w, h, value):
        for quad in range(4):
            qx, qy = 8 * (quad % 2), 8 * (quad // 2)
            if x <= qx < x + w and y <= qy < y + h:
                mb.ref[lst][quad] = value

    def _sub_mb_type(self, value):
        self._element("sub_mb_type")
        if self.p.slice_type == P_SLICE:
            return self._tree(P_SUB_BINS, lambda index, bins: T.CTX_SUB_MB_TYPE_P + index, value)

        def ctx_b(index, bins):
            if index == 0:
                return T.CTX_SUB_MB_TYPE_B
            if index == 1:
                return T.CTX_SUB_MB_TYPE_B + 1
            if index == 2:
                return T.CTX_SUB_MB_TYPE_B + (2 if bins[1] else 3)
            return T.CTX_SUB_MB_TYPE_B + 3
        return self._tree(B_SUB_BINS, ctx_b, value)

    def _ref_idx(self, mb, lst, x, y, value):
        self._element("ref_idx")
        inc = 0
        for direction in (0, 1):
            nb, xw, yw = self._partition_neighbor(mb, x, y, direction)
            if nb is None:
                continue
            quad = 2 * (yw // 8) + xw // 8
            ref = nb.ref[lst][quad]
            threshold = 1 if (self.p.mbaff and not self.pair_field and nb.field) else 0
            if ref > threshold:
                inc += 1 if direction == 0 else 2
        limit = self._ref_limit(lst)

        def ctx_of(index):
            return T.CTX_REF_IDX + (inc if index == 0 else (4 if index == 1 else 5))
        return self._unary(ctx_of, value, max_ones=limit)

    def _mvd(self, mb, src, syntax, lst, part, sub, x, y, w, h):
        want = src.mvd[lst].get((part, sub), (0, 0)) if src else (None, None)
        values = []
        for comp in (0, 1):
            self._element("mvd")
            total = 0
            for direction in (0, 1):
                nb, xw, yw = self._partition_neighbor(mb, x, y, direction)
                if nb is None:
                    continue
                value = nb.mvd[lst][4 * (yw // 4) + xw // 4][comp]
                if comp == 1 and self.p.mbaff:
                    if not self.pair_field and nb.field:
                        value *= 2
                    elif self.pair_field and not nb.field:
                        value //= 2
                total += value
            inc = 0 if total < 3 else (1 if total <= 32 else 2)
            base = T.CTX_MVD_X if comp == 0 else T.CTX_MVD_Y
            values.append(self._mvd_value(base, inc, want[comp]))
        magnitude = (abs(values[0]), abs(values[1]))
        for by in range(y // 4, (y + h) // 4):
            for bx in range(x // 4, (x + w) // 4):
                mb.mvd[lst][4 * by + bx] = magnitude
        syntax.mvd[lst][(part, sub)] = (values[0], values[1])
        self._element("mvd_word")
        self._emit(records.mvd_word(lst, part, sub, values[0], values[1]))

    def _mvd_value(self, base, inc, value):
        magnitude = None if value is None else abs(value)

        def ctx_of(index):
            return base + (inc if index == 0 else min(index + 2, 6))
        prefix = self._unary_capped(ctx_of, magnitude, 9)
        if prefix == 9:
            rest = self._exp_golomb(3, None if magnitude is None else magnitude - 9)
            prefix += rest
        if prefix == 0:
            return 0
        negative = self._bypass(None if value is None else int(value < 0))
        return -prefix if negative else prefix

    def _unary_capped(self, ctx_of, value, cmax):
        count = 0
        while count < cmax:
            want = None if value is None else int(count < value)
            if not self._bin(ctx_of(count), want):
                return count
            count += 1
        return count

    def _chroma_pred(self, value):
        self._element("intra_chroma_pred_mode")
        a, b = self._mb_neighbors()
        inc = sum(1 for n in (a, b)
                  if n is not None and n.kind in (I_NXN, I_16X16) and n.chroma_pred != 0)

        def ctx_of(index):
            return T.CTX_CHROMA_PRED + (inc if index == 0 else 3)
        return self._unary_capped(ctx_of, value, 3)

    # CODED BLOCK PATTERN AND QP

    def _coded_block_pattern(self, mb, src):
        self._element("coded_block_pattern")
        luma = 0
        want_luma = src.cbp_luma if src else None
        for b8 in range(4):
            x, y = 8 * (b8 % 2), 8 * (b8 // 2)
            inc = 0
            for direction, weight in ((0, 1), (1, 2)):
                xn, yn = (x - 1, y) if direction == 0 else (x, y - 1)
                if xn >= 0 and yn >= 0:
                    b8n = 2 * (yn // 8) + xn // 8
                    coded = (luma >> b8n) & 1
                    cond = 0 if coded else 1
                else:
                    nb, xw, yw = self._neighbor(xn, yn)
                    if nb is None or nb.kind == I_PCM:
                        cond = 0
                    elif nb.kind != SKIP and (nb.cbp_luma >> (2 * (yw // 8) + xw // 8)) & 1:
                        cond = 0
                    else:
                        cond = 1
                inc += weight * cond
            b = self._bin(T.CTX_CBP_LUMA + inc, None if want_luma is None else (want_luma >> b8) & 1)
            luma |= b << b8
        mb.cbp_luma = luma
        chroma = 0
        if not self.p.monochrome:
            a, b = self._mb_neighbors()
            want = src.cbp_chroma if src else None

            def cond(n, bin_index):
                if n is None:
                    return 0
                if n.kind == I_PCM:
                    return 1
                if n.kind == SKIP:
                    return 0
                return int(n.cbp_chroma != 0) if bin_index == 0 else int(n.cbp_chroma == 2)
            inc0 = cond(a, 0) + 2 * cond(b, 0)
            first = self._bin(T.CTX_CBP_CHROMA + inc0, None if want is None else int(want != 0))
            if first:
                inc1 = cond(a, 1) + 2 * cond(b, 1) + 4
                second = self._bin(T.CTX_CBP_CHROMA + inc1, None if want is None else int(want == 2))
                chroma = 2 if second else 1
        mb.cbp_chroma = chroma

    def _mb_qp_delta(self, value):
        self._element("mb_qp_delta")
        prev = self.prev_mb
        cond = 0
        if prev is not None and prev.kind not in (SKIP, I_PCM) and prev.qp_delta != 0:
            if prev.kind == I_16X16 or prev.cbp_luma or prev.cbp_chroma:
                cond = 1
        mapped = None
        if value is not None:
            mapped = 2 * value - 1 if value > 0 else -2 * value

        def ctx_of(index):
            return T.CTX_QP_DELTA + (cond if index == 0 else (2 if index == 1 else 3))
        count = self._unary(ctx_of, mapped, max_ones=QP_DELTA_MAX_ONES)
        result = (count + 1) // 2 if count % 2 else -(count // 2)
        if not self.encode and not -26 <= result <= 25:
            raise SliceEnd(3)
        return result

    # RESIDUAL (clause 7.3.5.3)

    def _residual(self, mb, src, syntax, kind):
        p = self.p
        blocks = src.blocks if src else None
        if kind == I_16X16:
            self._residual_block(mb, 0, 0, blocks, syntax, 16)
        for b8 in range(4):
            if not mb.t8x8:
                for b4 in range(4):
                    blk = 4 * b8 + b4
                    if (mb.cbp_luma >> b8) & 1:
                        if kind == I_16X16:
                            self._residual_block(mb, 1, blk, blocks, syntax, 15)
                        else:
                            self._residual_block(mb, 2, blk, blocks, syntax, 16)
            elif (mb.cbp_luma >> b8) & 1:
                self._residual_block(mb, 5, b8, blocks, syntax, 64)
        if p.monochrome:
            return
        for icbcr in range(2):
            if mb.cbp_chroma & 3:
                self._residual_block(mb, 3, icbcr, blocks, syntax, 4)
        for icbcr in range(2):
            for blk in range(4):
                if mb.cbp_chroma & 2:
                    self._residual_block(mb, 4, 4 * icbcr + blk, blocks, syntax, 15)

    def _cbf_cond(self, mb, cat, idx, direction):
        if cat == 0:
            nb = self._mb_neighbors()[direction]
            block = None
            if nb is not None and nb.kind == I_16X16:
                block = nb.cbf_dc[0]
        elif cat in (1, 2):
            nb, blk = self._luma4x4_neighbor(mb, idx, direction)
            block = None
            if nb is not None and nb.kind not in (SKIP, I_PCM) and (nb.cbp_luma >> (blk >> 2)) & 1:
                block = 1 if nb.t8x8 else nb.cbf_luma[blk]
        elif cat == 3:
            nb = self._mb_neighbors()[direction]
            block = None
            if nb is not None and nb.kind not in (SKIP, I_PCM) and nb.cbp_chroma != 0:
                block = nb.cbf_dc[1 + idx]
        else:
            icbcr, blk = idx // 4, idx % 4
            nb, blk_n = self._chroma4x4_neighbor(mb, blk, direction)
            block = None
            if nb is not None and nb.kind not in (SKIP, I_PCM) and nb.cbp_chroma == 2:
                block = nb.cbf_chroma[icbcr][blk_n]
        if nb is None:
            return 1 if mb.intra else 0
        if nb.kind == I_PCM:
            return 1
        if block is None:
            return 0
        return block

    def _set_cbf(self, mb, cat, idx, value):
        if cat == 0:
            mb.cbf_dc[0] = value
        elif cat in (1, 2):
            mb.cbf_luma[idx] = value
        elif cat == 3:
            mb.cbf_dc[1 + idx] = value
        elif cat == 4:
            mb.cbf_chroma[idx // 4][idx % 4] = value
        else:
            for blk in range(4 * idx, 4 * idx + 4):
                mb.cbf_luma[blk] = value

    def _residual_block(self, mb, cat, idx, blocks, syntax, max_coeff):
        coeffs = None
        if blocks is not None:
            coeffs = blocks.get((cat, idx), [0] * max_coeff)
        field_coded = self.pair_field
        if max_coeff != 64:
            self._element("coded_block_flag")
            inc = self._cbf_cond(mb, cat, idx, 0) + 2 * self._cbf_cond(mb, cat, idx, 1)
            want = None if coeffs is None else int(any(coeffs))
            cbf = self._bin(T.CTX_CBF + T.CBF_CAT_OFFSET[cat] + inc, want)
        else:
            cbf = 1
        self._set_cbf(mb, cat, idx, cbf)
        if not cbf:
            return

        if cat == 5:
            sig_base = T.CTX_SIG_8X8_FIELD if field_coded else T.CTX_SIG_8X8_FRAME
            last_base = T.CTX_LAST_8X8_FIELD if field_coded else T.CTX_LAST_8X8_FRAME
            sig_map = T.SIG_8X8_FIELD if field_coded else T.SIG_8X8_FRAME
            abs_base = T.CTX_ABS_LEVEL_8X8
        else:
            offset = T.SIG_CAT_OFFSET[cat]
            sig_base = (T.CTX_SIG_FIELD if field_coded else T.CTX_SIG_FRAME) + offset
            last_base = (T.CTX_LAST_FIELD if field_coded else T.CTX_LAST_FRAME) + offset
            abs_base = T.CTX_ABS_LEVEL + T.ABS_CAT_OFFSET[cat]

        last_nonzero = None
        if coeffs is not None:
            last_nonzero = max(i for i, c in enumerate(coeffs) if c)
        significant = [0] * max_coeff
        num_coeff = max_coeff
        i = 0
        while i < num_coeff - 1:
            if cat == 5:
                sig_inc, last_inc = sig_map[i], T.LAST_8X8[i]
            elif cat == 3:
                sig_inc = last_inc = min(i, 2)
            else:
                sig_inc = last_inc = i
            self._element("significant_coeff_flag")
            sig = self._bin(sig_base + sig_inc, None if coeffs is None else int(coeffs[i] != 0))
            if sig:
                significant[i] = 1
                self._element("last_significant_coeff_flag")
                last = self._bin(last_base + last_inc, None if coeffs is None else int(i == last_nonzero))
                if last:
                    num_coeff = i + 1
            i += 1
        significant[num_coeff - 1] = 1
        count = sum(significant)
        self._element("block_word")
        self._emit(records.block_word(cat, idx, count))

        levels = [0] * max_coeff
        eq1 = 0
        gt1 = 0
        for i in range(num_coeff - 1, -1, -1):
            if not significant[i]:
                continue
            want = None if coeffs is None else abs(coeffs[i]) - 1
            first_inc = 0 if gt1 else min(4, 1 + eq1)
            rest_inc = 5 + min(4 - (1 if cat == 3 else 0), gt1)

            def ctx_of(index, first_inc=first_inc, rest_inc=rest_inc):
                return abs_base + (first_inc if index == 0 else rest_inc)
            self._element("coeff_abs_level_minus1")
            value = self._unary_capped(ctx_of, want, 14)
            if value == 14:
                value += self._exp_golomb(0, None if want is None else want - 14)
            self._element("coeff_sign_flag")
            negative = self._bypass(None if coeffs is None else int(coeffs[i] < 0))
            level = -(value + 1) if negative else value + 1
            if value == 0:
                eq1 += 1
            else:
                gt1 += 1
            levels[i] = level
            self._element("level_word")
            self._emit(records.level_word(i, level))
        syntax.blocks[(cat, idx)] = levels


def decode_slice(param, data, limit_bits=None, trace=None):
    coder = SliceCoder(param, encode=False, trace=trace)
    coder.decode(data, limit_bits)
    return coder


def encode_slice(param, macroblocks, trace=None):
    coder = SliceCoder(param, encode=True, trace=trace)
    data = coder.encode_slice(macroblocks)
    return coder, data
