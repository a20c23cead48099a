#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

from generate import Profile, SliceGenerator
from pair_start import slice_range
from syntax import B_SLICE, I_SLICE, P_SLICE, SliceParam, decode_slice, encode_slice
from tables import INIT_TABLES

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

WAIT = (0xFFF, 0)
REG_CONTROL = 0x001
REG_SLICE_CFG0 = 0x010
REG_SLICE_CFG1 = 0x011


def to_words(data):
    padded = bytes(data) + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]


class Slice:
    def __init__(self, param, words, note=""):
        self.param = param
        self.words = words
        self.note = note
        decoder = decode_slice(param, b"".join(w.to_bytes(8, "big") for w in words))
        self.output = decoder.words
        self.bins = decoder.bins
        self.cause = decoder.cause
        self.mbs = decoder.mbs_done
        self.end_addr = decoder.end_addr
        self.pair_start = slice_range(param, words)

    def status(self):
        return (self.end_addr & 0xFFFF) << 16 | self.cause << 1 | int(self.cause != 0)


def build(param, profile, seed, count=None, edit=None, zero_words=0, cut_words=None, phases=None):
    """Encode one slice and return it as bitstream words with its expected output."""
    generator = SliceGenerator(param, profile, seed)
    if phases:
        source = []
        for index, (phase_profile, phase_count) in enumerate(phases):
            generator.profile = phase_profile
            source += generator.macroblocks(phase_count, end=index == len(phases) - 1)
    else:
        source = generator.macroblocks(count if count is not None else param.pic_size - param.first_mb)
    if edit:
        edit(source)
    encoder, data = encode_slice(param, source)
    data += bytes(2 * zero_words)
    words = to_words(data)
    if cut_words is not None:
        words = words[:cut_words]
    return Slice(param, words)


# CASES

def dense_intra(**changes):
    base = Profile(intra16=0.1, pcm=0.0, transform_8x8=0.5, field_pair=0.5, cbp_bit=0.95,
                   chroma=0.9, block_coded=0.95, coeff=0.55, large_level=0.02, qp_delta=0.2)
    return replace(base, **changes)


def case_workload():
    param = SliceParam(I_SLICE, slice_qp=22, mbaff=True, transform_8x8_mode=True,
                       width_mbs=6, height_mbs=6)
    return [build(param, dense_intra(), "workload")]


def case_short():
    slices = []
    param = SliceParam(I_SLICE, slice_qp=30, width_mbs=2, height_mbs=2, transform_8x8_mode=True)
    slices.append(build(param, dense_intra(coeff=0.2), "short-i", count=2))
    param = SliceParam(P_SLICE, cabac_init_idc=1, slice_qp=28, width_mbs=2, height_mbs=2,
                       num_ref_l0_minus1=1, transform_8x8_mode=True)
    slices.append(build(param, Profile(skip=0.3, coeff=0.2), "short-p", count=4))
    param = SliceParam(B_SLICE, cabac_init_idc=2, slice_qp=32, mbaff=True, width_mbs=2, height_mbs=2,
                       num_ref_l0_minus1=1, num_ref_l1_minus1=0, transform_8x8_mode=True)
    slices.append(build(param, Profile(skip=0.2, coeff=0.2), "short-b", count=4))
    return slices


def case_frame():
    slices = []
    common = dict(width_mbs=11, height_mbs=9, transform_8x8_mode=True)
    param = SliceParam(I_SLICE, slice_qp=27, **common)
    slices.append(build(param, dense_intra(coeff=0.3, pcm=0.02, intra16=0.3), "frame-i", count=22))
    param = SliceParam(P_SLICE, cabac_init_idc=0, slice_qp=26, num_ref_l0_minus1=2, first_mb=22, **common)
    slices.append(build(param, Profile(coeff=0.25), "frame-p", count=33))
    param = SliceParam(B_SLICE, cabac_init_idc=1, slice_qp=30, num_ref_l0_minus1=1, num_ref_l1_minus1=1,
                       direct_8x8_inference=False, first_mb=60, **common)
    slices.append(build(param, Profile(coeff=0.2, direct=0.25), "frame-b", count=39))
    return slices


def case_field():
    slices = []
    common = dict(field_pic=True, width_mbs=9, height_mbs=4, transform_8x8_mode=True)
    param = SliceParam(I_SLICE, slice_qp=29, **common)
    slices.append(build(param, dense_intra(coeff=0.3, intra16=0.3), "field-i", count=18))
    param = SliceParam(P_SLICE, cabac_init_idc=2, slice_qp=25, bottom_field=True, num_ref_l0_minus1=3,
                       first_mb=5, **common)
    slices.append(build(param, Profile(coeff=0.25), "field-p", count=31))
    param = SliceParam(B_SLICE, cabac_init_idc=0, slice_qp=33, num_ref_l0_minus1=1, num_ref_l1_minus1=1,
                       **common)
    slices.append(build(param, Profile(coeff=0.2, skip=0.4), "field-b"))

    # SliceQPY above 51 is clipped at initialization
    param = SliceParam(P_SLICE, cabac_init_idc=1, slice_qp=63, bottom_field=True, num_ref_l0_minus1=1, **common)
    slices.append(build(param, Profile(coeff=0.3), "field-p-qp63", count=6))
    return slices


def case_mbaff():
    slices = []
    common = dict(mbaff=True, width_mbs=8, height_mbs=10, transform_8x8_mode=True)
    inter = Profile(coeff=0.2, field_pair=0.5, mvd_edge=0.35, mvd_large=0.1, skip=0.25)
    dense = dense_intra(transform_8x8=0.7, coeff=0.6)
    param = SliceParam(P_SLICE, cabac_init_idc=0, slice_qp=27, num_ref_l0_minus1=1, **common)
    slices.append(build(param, inter, "mbaff-p", phases=[(replace(dense, intra=1.0, skip=0.0), 6), (inter, 24)]))
    param = SliceParam(B_SLICE, cabac_init_idc=1, slice_qp=29, num_ref_l0_minus1=1, num_ref_l1_minus1=0,
                       first_mb=30, **common)
    slices.append(build(param, inter, "mbaff-b", phases=[(replace(dense, intra=1.0, skip=0.0), 4), (inter, 28)]))
    param = SliceParam(P_SLICE, cabac_init_idc=2, slice_qp=24, num_ref_l0_minus1=0, first_mb=62, **common)
    slices.append(build(param, replace(inter, skip=0.5), "mbaff-p-skip"))

    # Frame pairs beside field pairs with refIdx 2 and 3, which set condTermFlagN only through the
    # field neighbor's refIdx > 1 test
    param = SliceParam(P_SLICE, cabac_init_idc=1, slice_qp=28, num_ref_l0_minus1=1, **common)
    profile = replace(inter, skip=0.0, intra=0.0, coeff=0.05, eight_parts=0.5)
    slices.append(build(param, profile, "mbaff-p-refs", count=32))
    return slices


def case_pcm():
    slices = []

    def pcm_at(*indices):
        def edit(source):
            rng = random.Random(len(source))
            for index in indices:
                mb = source[index]
                mb.skip = False
                mb.mb_type = {I_SLICE: 25, P_SLICE: 30, B_SLICE: 48}[slice_type]
                mb.pcm = bytes(rng.randrange(256) for _ in range(384))
                mb.blocks = {}
        return edit

    profile = Profile(pcm=0.15, coeff=0.2)
    slice_type = I_SLICE
    param = SliceParam(I_SLICE, slice_qp=26, mbaff=True, width_mbs=3, height_mbs=4, transform_8x8_mode=True)
    slices.append(build(param, dense_intra(pcm=0.2, coeff=0.2), "pcm-i", count=12, edit=pcm_at(0, 3, 4, 5, 11)))
    slice_type = P_SLICE
    param = SliceParam(P_SLICE, slice_qp=26, width_mbs=4, height_mbs=3, num_ref_l0_minus1=1)
    slices.append(build(param, replace(profile, intra=0.3), "pcm-p", count=12, edit=pcm_at(1, 2, 11)))
    slice_type = B_SLICE
    param = SliceParam(B_SLICE, slice_qp=26, mbaff=True, width_mbs=2, height_mbs=4, first_mb=2,
                       num_ref_l0_minus1=1, num_ref_l1_minus1=1)
    slices.append(build(param, replace(profile, intra=0.3), "pcm-b", count=6, edit=pcm_at(0, 1, 5)))
    return slices


def case_width():
    slices = []
    param = SliceParam(P_SLICE, slice_qp=28, mbaff=True, width_mbs=1, height_mbs=8, num_ref_l0_minus1=1,
                       transform_8x8_mode=True)
    slices.append(build(param, Profile(coeff=0.2, skip=0.3, intra=0.2), "width-1"))
    sparse = Profile(skip=0.85, skip_run=0.95, coeff=0.1, intra=0.1, cbp_bit=0.3)
    param = SliceParam(P_SLICE, slice_qp=30, mbaff=True, width_mbs=256, height_mbs=4, num_ref_l0_minus1=0)
    slices.append(build(param, sparse, "width-256"))
    param = SliceParam(B_SLICE, slice_qp=30, mbaff=True, width_mbs=256, height_mbs=4, first_mb=2 * 200,
                       num_ref_l0_minus1=0, num_ref_l1_minus1=0)
    slices.append(build(param, sparse, "width-256-mid"))
    return slices


def case_damaged():
    slices = []
    param = SliceParam(P_SLICE, slice_qp=26, width_mbs=5, height_mbs=4, num_ref_l0_minus1=1,
                       transform_8x8_mode=True)
    good = build(param, Profile(coeff=0.3), "damaged-cut", count=20)
    slices.append(Slice(param, good.words[:len(good.words) // 2]))
    slices.append(build(param, Profile(coeff=0.3), "damaged-zero-words", count=20, zero_words=13))

    def past_end(source):
        source[-1].end_of_slice = False
    slices.append(build(replace(param, first_mb=14), Profile(coeff=0.2), "damaged-beyond", count=6,
                        edit=past_end))

    def bad_ref(source):
        for mb in source:
            if not mb.skip and mb.mb_type in (0, 1, 2):
                mb.ref[0][0] = 2
                return
    slices.append(build(param, Profile(coeff=0.2, intra=0.0), "damaged-ref", count=10, edit=bad_ref))

    def bad_qp(source):
        for mb in source:
            if not mb.skip and (mb.cbp_luma or mb.cbp_chroma):
                mb.qp_delta = 26
                return
    slices.append(build(param, Profile(coeff=0.3, skip=0.0), "damaged-qp", count=10, edit=bad_qp))

    # Exp-Golomb suffixes with a 17th 1 bin
    def long_mvd(source):
        for mb in source:
            if mb.mvd[0]:
                part = next(iter(mb.mvd[0]))
                mb.mvd[0][part] = (1 << 21, 0)
                return
    slices.append(build(param, Profile(coeff=0.2, intra=0.0, skip=0.0), "damaged-mvd", count=6, edit=long_mvd))

    def long_level(source):
        for mb in source:
            for key, coeffs in mb.blocks.items():
                for i, level in enumerate(coeffs):
                    if level:
                        coeffs[i] = -(1 << 18)
                        return
    slices.append(build(param, Profile(coeff=0.3, skip=0.0), "damaged-level", count=6, edit=long_level))

    # cabac_zero_words that leave the last word in the buffer's read register at the slice end
    for zero_words in range(3, 8):
        slices.append(build(param, Profile(coeff=0.3), f"damaged-tail-{zero_words}", count=3, zero_words=zero_words))

    # first address already beyond the picture, with one word for the block to discard
    slices.append(Slice(replace(param, first_mb=param.pic_size), [0x5A5A5A5A5A5A5A5A]))
    slices.append(build(param, Profile(coeff=0.3), "damaged-after", count=20))
    return slices


class ElementTrace:
    """Names of the syntax elements in decoding order."""

    def __init__(self):
        self.names = []

    def element(self, name):
        self.names.append(name)

    def word(self):
        pass

    def bin(self, *args):
        pass


def stop_kind(param, words):
    """How a cut stream stops, or None if it does not run out of data."""
    trace = ElementTrace()
    decoder = decode_slice(param, b"".join(w.to_bytes(8, "big") for w in words), trace=trace)
    if decoder.cause != 1:
        return None
    addr = decoder.cur_addr
    before = decoder.mbs.get(addr - 1)
    return dict(failed=trace.names[-2],
                waiting=decoder.pending_top is not None,
                top_emitted=(param.mbaff and addr % 2 == 1 and decoder.pending_top is None
                             and before.skip and not decoder.mbs[addr].skip),
                after_skip=before is not None and before.skip,
                skipped=addr in decoder.mbs and decoder.mbs[addr].skip)


def cut_at(param, profile, prefix, wanted):
    """The first seed and cut, in whole words, at which the slice stops as wanted."""
    for number in range(200):
        generator = SliceGenerator(param, profile, f"{prefix}{number}")
        source = generator.macroblocks(param.pic_size - param.first_mb)
        words = to_words(encode_slice(param, source)[1])
        for cut in range(1, len(words)):
            kind = stop_kind(param, words[:cut])
            if kind is not None and wanted(**kind):
                return Slice(param, words[:cut])
    raise RuntimeError(f"{prefix}: no seed stops as wanted")


def case_slice_mbs():
    """Slices cut where SLICE_MBS must leave out, or count, a skipped MBAFF top macroblock."""
    slices = []
    sparse = Profile(skip=0.6, skip_run=0.7, coeff=0.1, intra=0.1)
    common = dict(mbaff=True, width_mbs=4, height_mbs=4, num_ref_l0_minus1=0, num_ref_l1_minus1=0)
    p_slice = SliceParam(P_SLICE, slice_qp=27, **common)
    b_slice = SliceParam(B_SLICE, slice_qp=35, **common)

    def waiting_at(element):
        return lambda failed, waiting, top_emitted, after_skip, skipped: waiting and failed == element

    def emitted(failed, waiting, top_emitted, after_skip, skipped):
        return top_emitted

    def skip_run_at(element):
        return lambda failed, waiting, top_emitted, after_skip, skipped: after_skip and failed == element

    def after_skip_run(failed, waiting, top_emitted, after_skip, skipped):
        return after_skip and not skipped and failed != "mb_skip_flag"

    # skipped top waiting for the field flag, data out in the bottom's mb_skip_flag or mb_field_decoding_flag
    for param in (p_slice, b_slice):
        slices.append(cut_at(param, sparse, "skip-", waiting_at("mb_skip_flag")))
        slices.append(cut_at(param, sparse, "field-", waiting_at("mb_field_decoding_flag")))

    # skipped top emitted, data out later in the bottom
    for param in (p_slice, b_slice):
        slices.append(cut_at(param, sparse, "emitted-", emitted))

    # frame skip runs that end in an error, at a skip flag and in the next coded macroblock
    frame = SliceParam(P_SLICE, slice_qp=27, width_mbs=4, height_mbs=4, num_ref_l0_minus1=0)
    slices.append(cut_at(frame, sparse, "run-", skip_run_at("mb_skip_flag")))
    slices.append(cut_at(frame, sparse, "coded-", after_skip_run))
    return slices


def case_dense_level1():
    param = SliceParam(I_SLICE, slice_qp=20, width_mbs=4, height_mbs=3)
    profile = Profile(intra16=0.0, pcm=0.0, level_one=True)
    return [build(param, profile, "dense-level1")]


def case_monochrome():
    slices = []
    common = dict(monochrome=True, width_mbs=6, height_mbs=4, transform_8x8_mode=True)
    param = SliceParam(I_SLICE, slice_qp=28, mbaff=True, **common)
    slices.append(build(param, dense_intra(pcm=0.1, intra16=0.3, coeff=0.3), "mono-i"))
    param = SliceParam(P_SLICE, slice_qp=28, num_ref_l0_minus1=1, **common)
    slices.append(build(param, Profile(coeff=0.3, intra=0.2, pcm=0.2), "mono-p"))
    param = SliceParam(B_SLICE, slice_qp=28, field_pic=True, num_ref_l0_minus1=0, num_ref_l1_minus1=1,
                       width_mbs=6, height_mbs=2, monochrome=True, transform_8x8_mode=True)
    slices.append(build(param, Profile(coeff=0.3, intra=0.2, pcm=0.1), "mono-b"))
    return slices


def quiet_intra(mb):
    mb.mb_type = 0
    mb.transform_8x8 = True
    mb.pred_modes = [(1, 0)] * 4
    mb.chroma_pred = 0
    mb.cbp_luma = 0
    mb.cbp_chroma = 0
    mb.qp_delta = 0
    mb.blocks = {}


def case_pair_start():
    """I slices whose pair starts meet a held or dirty context word, in an MBAFF slice and at the tail of the data."""
    slices = []

    # MBAFF pair start whose victim, chosen a cycle ahead, holds the field flag's word
    param = SliceParam(I_SLICE, slice_qp=12, mbaff=True, transform_8x8_mode=True, width_mbs=3, height_mbs=4)
    profile = Profile(coeff=0.05, pcm=0.0, intra16=0.3, field_pair=0.5)
    slices.append(build(param, profile, "mbaff-start-1074"))

    # The last pair starts with 13 bits left and a dirty victim in the first word's bank.
    def quiet_but_one(source):
        for mb in source[:-2] + source[-1:]:
            quiet_intra(mb)
    param = SliceParam(I_SLICE, cabac_init_idc=3, slice_qp=15, transform_8x8_mode=True, width_mbs=5, height_mbs=4,
                       first_mb=12)
    slices.append(build(param, dense_intra(transform_8x8=0.3), "tail-230", count=8, edit=quiet_but_one))

    # cut slice (cause 1) with the same tail
    param = SliceParam(I_SLICE, slice_qp=15, transform_8x8_mode=True, width_mbs=6, height_mbs=3, first_mb=5)
    slices.append(build(param, dense_intra(coeff=0.3), "tail-cut-4", cut_words=19))
    return slices


def case_counters():
    slices = []

    # cut slice whose last pair decodes only its first bin
    param = SliceParam(I_SLICE, cabac_init_idc=1, slice_qp=6, width_mbs=3, height_mbs=4)
    profile = Profile(intra16=0.6, pcm=0.0, coeff=0.15, cbp_bit=0.5, transform_8x8=0.0)
    slices.append(build(param, profile, "alone-2404", cut_words=11))

    # first address beyond the picture, then a slice whose INIT_CYCLES must restart
    param = SliceParam(I_SLICE, slice_qp=30, width_mbs=2, height_mbs=2, transform_8x8_mode=True)
    slices.append(Slice(replace(param, first_mb=param.pic_size), [0x5A5A5A5A5A5A5A5A]))
    slices.append(build(param, dense_intra(coeff=0.2), "counters-after", count=4))
    return slices


def case_intra_rate():
    """4:2:0 intra residual slices of about 550 to 620 bins and 80 to 95 levels a macroblock."""
    slices = []
    common = dict(width_mbs=12, height_mbs=6, transform_8x8_mode=True)
    residual = Profile(pcm=0.0, large_level=0.01, qp_delta=0.2)

    param = SliceParam(I_SLICE, slice_qp=24, **common)
    profile = replace(residual, intra16=1.0, intra16_ac=1.0, block_coded=0.55, coeff=0.55)
    slices.append(build(param, profile, "rate-i16"))

    param = SliceParam(I_SLICE, slice_qp=28, **common)
    profile = replace(residual, intra16=0.33, intra16_ac=1.0, transform_8x8=0.0, cbp_bit=0.7, chroma=0.8,
                      block_coded=0.6, coeff=0.55)
    slices.append(build(param, profile, "rate-mix"))

    param = SliceParam(I_SLICE, slice_qp=20, **common)
    profile = replace(residual, intra16=0.0, transform_8x8=1.0, cbp_bit=0.45, chroma=0.7, block_coded=0.7,
                      coeff=0.6)
    slices.append(build(param, profile, "rate-t8"))
    return slices


def case_intra_nxn():
    """4:2:0 I_NxN 4x4 slices, eight fields and eight frames, of about 490 to 510 bins and 65 to 70 levels a
    macroblock."""
    slices = []
    profile = Profile(intra16=0.0, pcm=0.0, cbp_bit=0.97, chroma=0.5, block_coded=0.52, coeff=0.45,
                      large_level=0.002, qp_delta=0.2)
    qps = (20, 31, 23, 26, 29, 21, 24, 30, 27, 22, 25, 28, 31, 20, 26, 24)

    # Each slice takes the first seed that gives it 35,000 to 37,000 bins.
    for index, qp in enumerate(qps):
        field = index % 2 == 0
        param = SliceParam(I_SLICE, slice_qp=qp, field_pic=field, bottom_field=field and index % 4 == 2,
                           width_mbs=12, height_mbs=6)
        for number in range(50):
            item = build(param, profile, f"nxn-{index}-{number}")
            if 35000 <= item.bins <= 37000:
                slices.append(item)
                break
        else:
            raise RuntimeError(f"intra_nxn slice {index}: no seed gives 35,000 to 37,000 bins")
    return slices


ALL = {
    "workload": case_workload,
    "short": case_short,
    "frame": case_frame,
    "field": case_field,
    "mbaff": case_mbaff,
    "pcm": case_pcm,
    "width": case_width,
    "damaged": case_damaged,
    "dense_level1": case_dense_level1,
    "monochrome": case_monochrome,
    "slice_mbs": case_slice_mbs,
    "pair_start": case_pair_start,
    "counters": case_counters,
    "intra_rate": case_intra_rate,
    "intra_nxn": case_intra_nxn,
}


# FILE WRITERS

def write_lines(path, lines):
    path.write_text(f"{len(lines):x}\n" + "".join(line + "\n" for line in lines))


def write_case(name, slices):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    ring = []
    stream = []
    output = []
    for item in slices:
        ring += [(REG_SLICE_CFG0, item.param.cfg0()), (REG_SLICE_CFG1, item.param.cfg1()),
                 (REG_CONTROL, 1), WAIT]
        stream += [f"{int(i == len(item.words) - 1)}{w:016x}" for i, w in enumerate(item.words)]
        output += [f"{int(i == len(item.output) - 1)}{w:016x}" for i, w in enumerate(item.output)]
    write_lines(folder / "ring.hex", [f"{address:03x}{data:08x}" for address, data in ring])
    write_lines(folder / "in.hex", stream)
    write_lines(folder / "out.hex", output)
    write_lines(folder / "bins.hex", [f"{item.bins:x}" for item in slices])
    write_lines(folder / "registers.hex", [f"{item.mbs:08x}{item.status():08x}" for item in slices])
    write_lines(folder / "pair_start.hex", [f"{item.pair_start[0]:02x}{item.pair_start[1]:02x}" for item in slices])


def write_tables():
    lines = []
    for table in INIT_TABLES:
        for w in range(230):
            (m0, n0), (m1, n1) = table[2 * w], table[2 * w + 1]
            value = (m0 & 0xFF) | (n0 & 0xFF) << 8 | (m1 & 0xFF) << 16 | (n1 & 0xFF) << 24
            lines.append(f"{value:08x}")
    write_lines(CASES / "tables.hex", lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    write_tables()
    for name in args.names or ALL:
        slices = ALL[name]()
        write_case(name, slices)
        summary = ", ".join(f"{s.bins} bins cause {s.cause}" for s in slices)
        print(f"{name}: {len(slices)} slices, {sum(len(s.words) for s in slices)} words in, "
              f"{sum(len(s.output) for s in slices)} words out ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
