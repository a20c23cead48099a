import random
from dataclasses import dataclass

from syntax import B_PART_MODES, B_SLICE, B_SUB_MODES, I_SLICE, P_SLICE, Macroblock

# Vertical mvd magnitudes that sit on the field/frame class edges of the neighbor record
EDGE_MVDS = (16, 17, 32, 33, 34, 35, 64, 65, 66, 67)


@dataclass
class Profile:
    skip: float = 0.3
    skip_run: float = 0.6          # chance that a skip follows a skip
    intra: float = 0.1             # intra macroblocks in P and B slices
    pcm: float = 0.02
    intra16: float = 0.3
    transform_8x8: float = 0.5
    field_pair: float = 0.5
    direct: float = 0.15
    eight_parts: float = 0.25
    cbp_bit: float = 0.6
    chroma: float = 0.6
    block_coded: float = 0.7
    coeff: float = 0.3
    large_level: float = 0.03
    mvd_large: float = 0.1
    mvd_edge: float = 0.1
    qp_delta: float = 0.3
    level_one: bool = False        # every level +1 or -1 and every coefficient coded
    intra16_ac: float = None       # Intra16x16 with luma AC blocks; None leaves it to an even draw


def _coefficients(rng, profile, count, must_code=False):
    if profile.level_one:
        return [rng.choice((1, -1)) for _ in range(count)]
    coeffs = [0] * count
    if rng.random() < profile.block_coded or must_code:
        for i in range(count):
            if rng.random() < profile.coeff:
                coeffs[i] = _level(rng, profile)
        if must_code and not any(coeffs):
            coeffs[rng.randrange(count)] = _level(rng, profile)
    return coeffs


def _level(rng, profile):
    r = rng.random()
    if r < profile.large_level:
        magnitude = rng.choice((15, 16, 30, 100, 1000, 5000, 40000))
    elif r < 0.6:
        magnitude = 1
    elif r < 0.85:
        magnitude = 2
    else:
        magnitude = rng.randint(3, 14)
    return magnitude if rng.random() < 0.5 else -magnitude


def _mvd(rng, profile, vertical):
    r = rng.random()
    if vertical and r < profile.mvd_edge:
        magnitude = rng.choice(EDGE_MVDS)
    elif r < profile.mvd_edge + profile.mvd_large:
        magnitude = rng.choice((9, 10, 40, 200, 2047, 8191, 20000))
    elif r < 0.5:
        magnitude = 0
    else:
        magnitude = rng.randint(1, 8)
    return magnitude if rng.random() < 0.5 else -magnitude


class SliceGenerator:
    def __init__(self, param, profile, seed):
        self.p = param
        self.profile = profile
        self.rng = random.Random(seed)
        self.next_addr = param.first_mb
        self.prev_skip = False
        self.pair_field = False

    def macroblocks(self, count, end=True):
        """Syntax for the next count macroblocks; with end set the last one ends the slice."""
        p = self.p
        rng = self.rng
        out = []
        prev_skip = self.prev_skip
        pair_field = self.pair_field
        for n in range(count):
            addr = self.next_addr
            self.next_addr += 1
            if p.mbaff and addr % 2 == 0:
                pair_field = rng.random() < self.profile.field_pair
            field = pair_field if p.mbaff else p.field_pic
            mb = self._macroblock(field, prev_skip)
            mb.field = field
            prev_skip = mb.skip
            out.append(mb)
        self.prev_skip = prev_skip
        self.pair_field = pair_field
        out[-1].end_of_slice = end
        if p.mbaff:
            for top, bottom in zip(out[0::2], out[1::2]):
                if top.skip and bottom.skip:
                    continue
                top.field = bottom.field = top.field
        return out

    def _macroblock(self, field, prev_skip):
        p = self.p
        rng = self.rng
        prof = self.profile
        mb = Macroblock()
        if p.slice_type != I_SLICE:
            chance = prof.skip_run if prev_skip else prof.skip
            if rng.random() < chance:
                mb.skip = True
                return mb
        intra = p.slice_type == I_SLICE or rng.random() < prof.intra
        if intra:
            self._intra(mb)
        else:
            self._inter(mb, field)
        if p.slice_type == P_SLICE and intra:
            mb.mb_type += 5
        elif p.slice_type == B_SLICE and intra:
            mb.mb_type += 23
        return mb

    def _intra(self, mb):
        p = self.p
        rng = self.rng
        prof = self.profile
        r = rng.random()
        if r < prof.pcm:
            mb.mb_type = 25
            size = 256 if p.monochrome else 384
            mb.pcm = bytes(rng.randrange(256) for _ in range(size))
            return
        if r < prof.pcm + prof.intra16 and not prof.level_one:
            pred = rng.randrange(4)
            chroma = 0 if p.monochrome else rng.choice((0, 1, 2))
            luma = rng.randrange(2) if prof.intra16_ac is None else int(rng.random() < prof.intra16_ac)
            mb.mb_type = 1 + pred + 4 * chroma + 12 * luma
            mb.cbp_luma = 15 if luma else 0
            mb.cbp_chroma = chroma
            if not p.monochrome:
                mb.chroma_pred = rng.randrange(4)
            mb.qp_delta = self._qp_delta()
            mb.blocks[(0, 0)] = _coefficients(rng, prof, 16)
            if luma:
                for blk in range(16):
                    mb.blocks[(1, blk)] = _coefficients(rng, prof, 15)
            self._chroma_blocks(mb)
            return
        mb.mb_type = 0
        mb.transform_8x8 = (p.transform_8x8_mode and not prof.level_one
                            and rng.random() < prof.transform_8x8)
        count = 4 if mb.transform_8x8 else 16
        mb.pred_modes = []
        for _ in range(count):
            if rng.random() < 0.5:
                mb.pred_modes.append((1, 0))
            else:
                mb.pred_modes.append((0, rng.randrange(8)))
        if not p.monochrome:
            mb.chroma_pred = rng.randrange(4)
        self._pick_cbp(mb)
        self._residual(mb)

    def _inter(self, mb, field):
        p = self.p
        rng = self.rng
        prof = self.profile
        allow_8x8_transform = True
        if p.slice_type == B_SLICE and rng.random() < prof.direct:
            mb.mb_type = 0
            allow_8x8_transform = p.direct_8x8_inference
        elif rng.random() < prof.eight_parts:
            mb.mb_type = 3 if p.slice_type == P_SLICE else 22
            mb.sub_types = [rng.randrange(4) if p.slice_type == P_SLICE else rng.randrange(13)
                            for _ in range(4)]
            for index, sub in enumerate(mb.sub_types):
                if p.slice_type == B_SLICE and sub == 0:
                    if not p.direct_8x8_inference:
                        allow_8x8_transform = False
                    continue
                shape = self._sub_shape(sub)
                if shape != "8x8":
                    allow_8x8_transform = False
                parts = {"8x8": 1, "8x4": 2, "4x8": 2, "4x4": 4}[shape]
                for lst in (0, 1):
                    if self._sub_uses(sub, lst):
                        mb.ref[lst][index] = self._ref(lst, field)
                        for sub_index in range(parts):
                            mb.mvd[lst][(index, sub_index)] = (_mvd(rng, prof, False), _mvd(rng, prof, True))
        else:
            if p.slice_type == P_SLICE:
                mb.mb_type = rng.randrange(3)
                modes = [(1, 0)] * (1 if mb.mb_type == 0 else 2)
            else:
                mb.mb_type = rng.randint(1, 21)
                modes = [((m & 1) != 0, (m & 2) != 0) for m in B_PART_MODES[mb.mb_type]]
            for index, (uses0, uses1) in enumerate(modes):
                for lst, uses in ((0, uses0), (1, uses1)):
                    if uses:
                        mb.ref[lst][index] = self._ref(lst, field)
                        mb.mvd[lst][(index, 0)] = (_mvd(rng, prof, False), _mvd(rng, prof, True))
        self._pick_cbp(mb)
        mb.transform_8x8 = (bool(mb.cbp_luma) and p.transform_8x8_mode and allow_8x8_transform
                            and rng.random() < prof.transform_8x8)
        self._residual(mb)

    def _sub_shape(self, sub):
        if self.p.slice_type == P_SLICE:
            return {0: "8x8", 1: "8x4", 2: "4x8", 3: "4x4"}[sub]
        return B_SUB_MODES[sub][1]

    def _sub_uses(self, sub, lst):
        if self.p.slice_type == P_SLICE:
            return lst == 0
        mode = B_SUB_MODES[sub][0]
        return mode == 3 or mode == lst + 1

    def _ref(self, lst, field):
        p = self.p
        count = p.num_ref_l0_minus1 if lst == 0 else p.num_ref_l1_minus1
        limit = 2 * count + 1 if (p.mbaff and field) else count
        if limit == 0:
            return 0
        if self.rng.random() < 0.5:
            return 0
        return self.rng.randint(0, limit)

    def _qp_delta(self):
        rng = self.rng
        if rng.random() >= self.profile.qp_delta:
            return 0
        if rng.random() < 0.1:
            return rng.choice((-26, 25))
        return rng.randint(-4, 4)

    def _pick_cbp(self, mb):
        p = self.p
        rng = self.rng
        prof = self.profile
        if prof.level_one:
            mb.cbp_luma = 15
            mb.cbp_chroma = 0 if p.monochrome else 2
            return
        mb.cbp_luma = sum(1 << b for b in range(4) if rng.random() < prof.cbp_bit)
        mb.cbp_chroma = 0 if p.monochrome or rng.random() >= prof.chroma else rng.choice((1, 2))

    def _residual(self, mb):
        rng = self.rng
        prof = self.profile
        if mb.cbp_luma or mb.cbp_chroma:
            mb.qp_delta = self._qp_delta()
        for b8 in range(4):
            if not (mb.cbp_luma >> b8) & 1:
                continue
            if mb.transform_8x8:
                mb.blocks[(5, b8)] = _coefficients(rng, prof, 64, must_code=True)
            else:
                for b4 in range(4):
                    mb.blocks[(2, 4 * b8 + b4)] = _coefficients(rng, prof, 16)
        self._chroma_blocks(mb)

    def _chroma_blocks(self, mb):
        rng = self.rng
        prof = self.profile
        if self.p.monochrome:
            return
        if mb.cbp_chroma:
            for icbcr in range(2):
                mb.blocks[(3, icbcr)] = _coefficients(rng, prof, 4)
        if mb.cbp_chroma == 2:
            for index in range(8):
                mb.blocks[(4, index)] = _coefficients(rng, prof, 15)
