#!/usr/bin/env python3
import argparse
import sys

from engine import REGULAR
from syntax import I_SLICE, SliceCoder

# Cycles from pair_start to the first bin, pair_start counted as cycle 1
PIPELINE = 5
WRITE_BACK = 1

# A pair waits for the window to hold its worst case of 14 bits. Once the slice's last word is in the window, a pair
# with fewer bits left is decided from a register one cycle later.
PAIR_WORST_BITS = 14
TAIL_WAIT = 1

# ctxIdx 72 of mb_field_decoding_flag sits in word 9, the word that the hint at the end of every pair of an MBAFF
# I slice fetches.
FIELD_HINT_WORD = 9


class FirstBins:
    """Context word of the first bin of each pair, in decoding order."""

    def __init__(self):
        self.words = []
        self.bits_left = []
        self.waiting = False
        self.coder = None

    def element(self, name):
        if name == "pair_start":
            self.waiting = True
            reader = self.coder.reader
            self.bits_left.append(reader.limit - reader.pos)

    def word(self):
        pass

    def bin(self, kind, ctx, value):
        if self.waiting:
            self.words.append(ctx >> 3 if kind == REGULAR else None)
            self.waiting = False


def pair_latencies(param, first_word):
    """Least and most cycles of one pair, by the pair-start rule."""
    if first_word is None or param.slice_type != I_SLICE:
        return PIPELINE, PIPELINE
    if param.mbaff and first_word == FIELD_HINT_WORD:
        return PIPELINE, PIPELINE
    return PIPELINE, PIPELINE + WRITE_BACK


def slice_range(param, words):
    """Least and most PAIR_START_MAX of a slice given as bitstream words."""
    trace = FirstBins()
    coder = SliceCoder(param, encode=False, trace=trace)
    trace.coder = coder
    coder.decode(b"".join(w.to_bytes(8, "big") for w in words))
    if not trace.words:
        return 0, 0

    # The working set is empty after initialization, so the first pair's word takes a free entry.
    ranges = [(PIPELINE, PIPELINE)] + [pair_latencies(param, word) for word in trace.words[1:]]
    tail = [TAIL_WAIT if left < PAIR_WORST_BITS else 0 for left in trace.bits_left[:len(ranges)]]
    return (max(least + wait for (least, _), wait in zip(ranges, tail)),
            max(most + wait for (_, most), wait in zip(ranges, tail)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to list (default: all)")
    args = parser.parse_args()

    from make_cases import ALL
    exact = 0
    total = 0
    for name in args.names or ALL:
        for index, item in enumerate(ALL[name]()):
            least, most = slice_range(item.param, item.words)
            print(f"{name} slice {index}: {least}" + (f" to {most}" if most != least else ""))
            exact += least == most
            total += 1
    print(f"{total} slices, {exact} exact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
