#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

import h264_stream
from syntax import decode_slice

ROOT = Path(__file__).resolve().parent.parent
WIDTH, HEIGHT, FRAMES = 320, 192, 8

COMMON = ["--profile", "high", "--preset", "medium", "--threads", "1", "--no-progress",
          "--keyint", "6", "--min-keyint", "6", "--no-scenecut", "--b-adapt", "0"]

# Each stream: name, x264 options, input chroma format
STREAMS = [
    ("mbaff_qp20", ["--tff", "--qp", "20", "--bframes", "2", "--ref", "3", "--partitions", "all"], "i420"),
    ("mbaff_qp12", ["--bff", "--qp", "12", "--bframes", "1", "--ref", "2", "--direct", "temporal"], "i420"),
    ("mbaff_qp36_slices", ["--tff", "--qp", "36", "--bframes", "3", "--b-pyramid", "normal",
                           "--slice-max-mbs", "70", "--weightp", "2"], "i420"),
    ("mbaff_4x4_cqm", ["--tff", "--qp", "26", "--no-8x8dct", "--bframes", "2", "--cqm", "jvt",
                       "--partitions", "all", "--ref", "4", "--weightb"], "i420"),
    ("frame_qp18", ["--qp", "18", "--bframes", "2", "--ref", "3", "--partitions", "all",
                    "--slices", "3"], "i420"),
    ("frame_qp30_weighted", ["--qp", "30", "--bframes", "2", "--weightp", "2", "--direct", "temporal",
                             "--subme", "9", "--trellis", "2"], "i420"),
    ("mbaff_mono", ["--tff", "--qp", "22", "--bframes", "2", "--output-csp", "i400"], "i420"),
]

# Streams through the library for cabac_init_idc 1 and 2: name, idc, qp, interlaced
LIBRARY_STREAMS = [
    ("mbaff_idc1", 1, 22, 1),
    ("mbaff_idc2", 2, 18, 1),
    ("frame_idc1", 1, 16, 0),
    ("frame_idc2", 2, 12, 0),
]


def pattern(frames, width, height, seed=7):
    """Interlaced test pattern: panning texture, moving blocks, field offset and noise."""
    rng = np.random.default_rng(seed)
    yy, xx = np.mgrid[0:height, 0:width].astype(np.float64)
    texture = rng.integers(0, 256, size=(height * 2, width * 2)).astype(np.float64)
    out = bytearray()
    for index in range(frames):
        luma = np.zeros((height, width))
        for parity in (0, 1):
            # The right half moves between fields and favors field pairs, the left half
            # moves only between frames and favors frame pairs.
            time = np.where(xx >= width // 2, 2 * index + parity, 2 * index)
            shift_x, shift_y = 3 * time, time
            base = (96 + 50 * np.sin((xx + 1.7 * time) / 9.0) * np.cos((yy - time) / 13.0)
                    + 0.35 * texture[(yy.astype(int) + shift_y) % (2 * height),
                                     (xx.astype(int) + shift_x) % (2 * width)])
            time = 2 * index + parity
            box_x = (40 + 7 * time) % (width - 64)
            box_y = (30 + 3 * time) % (height - 48)
            inside = (xx >= box_x) & (xx < box_x + 64) & (yy >= box_y) & (yy < box_y + 48)
            base = np.where(inside, 230 - 0.5 * texture[yy.astype(int), xx.astype(int)] * 0.3, base)
            luma[parity::2] = base[parity::2]
        luma += rng.normal(0, 3.0, size=luma.shape)
        out += np.clip(luma, 0, 255).astype(np.uint8).tobytes()
        chroma_u = 128 + 40 * np.sin((xx[::2, ::2] + 5 * index) / 17.0)
        chroma_v = 128 + 40 * np.cos((yy[::2, ::2] - 3 * index) / 11.0)
        out += np.clip(chroma_u, 0, 255).astype(np.uint8).tobytes()
        out += np.clip(chroma_v, 0, 255).astype(np.uint8).tobytes()
    return bytes(out)


def encode(name, options, work):
    source = work / "pattern.yuv"
    if not source.exists():
        source.write_bytes(pattern(FRAMES, WIDTH, HEIGHT))
    target = work / f"{name}.264"
    command = ["x264", *COMMON, *options, "--input-res", f"{WIDTH}x{HEIGHT}", "--fps", "25",
               "-o", str(target), str(source)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"x264 failed for {name}: {result.stderr.strip()}")
    return target.read_bytes()


def encode_library(name, idc, qp, interlaced, work):
    helper = work / "x264_idc"
    source_file = Path(__file__).resolve().parent / "x264_idc.c"
    if not helper.exists() or helper.stat().st_mtime < source_file.stat().st_mtime:
        subprocess.run(["cc", "-O1", "-o", str(helper), str(source_file), "-lx264"], check=True)
    source = work / "pattern.yuv"
    if not source.exists():
        source.write_bytes(pattern(FRAMES, WIDTH, HEIGHT))
    target = work / f"{name}.264"
    subprocess.run([str(helper), str(source), str(WIDTH), str(HEIGHT), str(FRAMES), str(idc), str(qp),
                    str(interlaced), str(target)], check=True, capture_output=True)
    return target.read_bytes()


class ContextUse:
    def __init__(self):
        self.used = set()
        self.table = 0

    def bin(self, kind, ctx, value):
        if ctx is not None:
            self.used.add((self.table, ctx))

    def element(self, name):
        pass

    def word(self):
        pass


def check_stream(name, stream, flip=False, usage=None):
    counts = {"slices": 0, "bins": 0, "mbs": 0, "failed": 0, "field_mbs": 0}
    types = set()
    idcs = set()
    for header in h264_stream.slices(stream):
        data = header.data
        if flip:
            middle = header.stop_ends[0] // 2
            data = bytearray(data)
            data[middle // 8] ^= 0x80 >> (middle % 8)
            data = bytes(data)
        if usage is not None:
            usage.table = 0 if header.param.slice_type == 2 else 1 + header.param.cabac_init_idc
        coder = decode_slice(header.param, data, trace=usage)
        consumed = coder.reader.pos
        counts["slices"] += 1
        counts["bins"] += coder.bins
        counts["mbs"] += len(coder.syntax)
        counts["field_mbs"] += sum(1 for mb in coder.syntax if mb.field)
        types.add("PBI"[header.param.slice_type])
        if header.param.slice_type != 2:
            idcs.add(str(header.param.cabac_init_idc))
        if coder.cause or consumed not in header.stop_ends:
            counts["failed"] += 1
            if counts["failed"] <= 3:
                print(f"  {name}: slice at mb {header.param.first_mb} type {'PBI'[header.param.slice_type]}: "
                      f"cause {coder.cause}, end mb {coder.end_addr}, consumed {consumed} of "
                      f"{'/'.join(map(str, header.stop_ends))} bits")
    counts["types"] = "".join(sorted(types))
    counts["idc"] = ",".join(sorted(idcs))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "model" / "x264"))
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit in the middle of every slice; every slice must then fail")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if shutil.which("x264") is None:
        print("x264 not found (apt-get install x264)")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path("/usr/include/x264.h").exists():
        print("x264.h not found (apt-get install libx264-dev)")
        return 1
    jobs = [(name, lambda name=name, options=options: encode(name, options, work))
            for name, options, _ in STREAMS]
    jobs += [(name, lambda name=name, idc=idc, qp=qp, inter=inter: encode_library(name, idc, qp, inter, work))
             for name, idc, qp, inter in LIBRARY_STREAMS]
    usage = ContextUse()
    passed = failed = 0
    for name, make in jobs:
        if args.only and name not in args.only:
            continue
        stream = make()
        counts = check_stream(name, stream, flip=args.flip, usage=usage)
        ok = counts["failed"] == 0 if not args.flip else counts["failed"] == counts["slices"]
        print(f"{'PASS' if ok else 'FAIL'} {name}: {counts['slices']} slices ({counts['types']}, "
              f"cabac_init_idc {counts['idc']}), "
              f"{counts['mbs']} macroblocks, {counts['field_mbs']} in field pairs, {counts['bins']} bins, "
              f"{counts['failed']} slices off their stop bit")
        if ok:
            passed += 1
        else:
            failed += 1
    for table, label in enumerate(("I", "cabac_init_idc 0", "cabac_init_idc 1", "cabac_init_idc 2")):
        used = sum(1 for key in usage.used if key[0] == table)
        print(f"contexts decoded with the {label} table: {used}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
