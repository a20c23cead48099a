#!/usr/bin/env python3
import argparse
import sys

from generate import Profile, SliceGenerator
from syntax import B_SLICE, I_SLICE, P_SLICE, SliceParam, decode_slice, encode_slice

STRUCTURES = ("frame", "field", "mbaff")


def make_param(rng, slice_type, structure):
    width = rng.choice((1, 2, 3, 5, 11))
    height = rng.choice((2, 4, 6))
    param = SliceParam(
        slice_type=slice_type,
        cabac_init_idc=rng.randrange(3),
        slice_qp=rng.randrange(52),
        mbaff=structure == "mbaff",
        field_pic=structure == "field",
        bottom_field=structure == "field" and rng.random() < 0.5,
        transform_8x8_mode=rng.random() < 0.7,
        direct_8x8_inference=structure != "frame" or rng.random() < 0.7,
        monochrome=rng.random() < 0.15,
        num_ref_l0_minus1=rng.choice((0, 0, 1, 3, 31)) if slice_type != I_SLICE else 0,
        num_ref_l1_minus1=rng.choice((0, 1, 2)) if slice_type == B_SLICE else 0,
        width_mbs=width,
        height_mbs=height,
    )
    if param.mbaff:
        param.direct_8x8_inference = True
    size = param.pic_size
    first = rng.randrange(size // 2) if rng.random() < 0.5 else 0
    if param.mbaff:
        first &= ~1
    param.first_mb = first
    return param, size - first


def check(seed, slice_type, structure, verbose=False, flip=False):
    import random
    rng = random.Random(seed)
    param, count = make_param(rng, slice_type, structure)
    profile = Profile(
        skip=rng.choice((0.0, 0.3, 0.7)),
        intra=rng.choice((0.05, 0.3)),
        pcm=rng.choice((0.0, 0.05, 0.2)),
        coeff=rng.choice((0.1, 0.4, 0.9)),
        field_pair=rng.choice((0.0, 0.5, 1.0)),
    )
    source = SliceGenerator(param, profile, seed).macroblocks(count)
    encoder, data = encode_slice(param, source)
    written = encoder.written_bits
    if flip:
        data = bytearray(data)
        data[written // 16] ^= 0x80 >> (written // 2 % 8)
        data = bytes(data)
    decoder = decode_slice(param, data)
    problems = []
    if encoder.cause or decoder.cause:
        problems.append(f"cause encoder {encoder.cause} decoder {decoder.cause}")
    if decoder.words != encoder.words:
        first = next(i for i, (a, b) in enumerate(zip(decoder.words + [None] * 9, encoder.words + [None] * 9)) if a != b)
        problems.append(f"words differ from {first}")
    if decoder.syntax != encoder.syntax:
        problems.append("syntax differs")
    if decoder.reader.pos != written:
        problems.append(f"consumed {decoder.reader.pos} of {written} bits")
    if decoder.bins != encoder.bins:
        problems.append(f"bins {decoder.bins} vs {encoder.bins}")
    for src, got in zip(source, encoder.syntax):
        coded = {key: value for key, value in src.blocks.items() if any(value)}
        if not src.skip and src.mb_type not in (25, 30, 48) and coded != got.blocks:
            problems.append("encoder levels differ from the source")
            break
    if verbose or problems:
        print(f"seed {seed} {('P', 'B', 'I')[slice_type]} {structure} mbs {count} "
              f"bins {decoder.bins} bits {written}: {'; '.join(problems) or 'ok'}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit in the middle of every slice; every round trip must then fail")
    args = parser.parse_args()
    passed = failed = 0
    for seed in range(args.seeds):
        for slice_type in (I_SLICE, P_SLICE, B_SLICE):
            for structure in STRUCTURES:
                agreed = check(seed * 16 + slice_type * 4 + STRUCTURES.index(structure), slice_type, structure,
                               args.verbose and not args.flip, args.flip)
                if agreed != args.flip:
                    passed += 1
                else:
                    failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
