#!/usr/bin/env python3
import argparse
import sys
from collections import OrderedDict
from dataclasses import dataclass
from pathlib import Path

from engine import BYPASS, REGULAR, TERMINATE
from syntax import SliceParam, decode_slice

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Elements whose first bin takes its increment from neighbor data or from a value
# decoded just before, so ctx_select cannot have it ready: a bubble precedes them.
NEIGHBOR_ELEMENTS = {
    "mb_skip_flag", "mb_field_decoding_flag", "mb_type", "transform_size_8x8_flag",
    "intra_chroma_pred_mode", "coded_block_pattern", "ref_idx", "mvd", "coded_block_flag",
}
RESIDUAL_ELEMENTS = {
    "coded_block_flag", "significant_coeff_flag", "last_significant_coeff_flag",
    "coeff_abs_level_minus1", "coeff_sign_flag",
}


@dataclass
class Bin:
    kind: int
    ctx: int
    element: str
    serial: int
    group: int
    mb_start: bool = False
    pair_start: bool = False
    words: int = 0


class Trace:
    def __init__(self):
        self.bins = []
        self.name = None
        self.serial = 0
        self.group = 0
        self.pending_start = None
        self.in_residual = False

    def element(self, name):
        if name in ("mb_start", "pair_start"):
            self.pending_start = name
            return
        if name.endswith("_word") or name == "slice_end":
            return
        self.name = name
        self.serial += 1
        residual = name in RESIDUAL_ELEMENTS
        if name == "coded_block_flag" or residual != self.in_residual:
            self.group += 1
        self.in_residual = residual

    def bin(self, kind, ctx, value):
        self.bins.append(Bin(kind, ctx if kind == REGULAR else -1, self.name, self.serial, self.group,
                             self.pending_start is not None, self.pending_start == "pair_start"))
        self.pending_start = None

    def word(self):
        if self.bins:
            self.bins[-1].words += 1


@dataclass
class Config:
    ws_words: int = 16
    fetch_latency: int = 3       # bank read issue to word in the working set
    pair_start_pipeline: int = 5  # read issue, read register, remap, increment, state select
    pair_start_fetch: bool = True
    prefetch: bool = True
    gate_idle: int = 8           # bank clock gate closes after this many idle cycles
    gate_wake: int = 1
    init_cycles: int = 70        # slice start to first bin: 58 init reads plus pipeline
    skid_words: int = 2
    fifo_words: int = 256


class WorkingSet:
    def __init__(self, config, stats):
        self.config = config
        self.stats = stats
        self.lines = OrderedDict()   # word -> dirty
        self.pending = {}            # word -> cycle ready
        self.bank_free = [0, 0]
        self.bank_last = [-100, -100]
        self.urgent = set()          # pair-start words, kept until their first use

    def _issue(self, word, cycle, urgent=False):
        bank = word & 1
        start = cycle if urgent else max(cycle, self.bank_free[bank])
        if start - self.bank_last[bank] > self.config.gate_idle:
            start += self.config.gate_wake
        self.bank_free[bank] = start + 1
        self.bank_last[bank] = start
        self.stats["fetches"] += 1
        ready = start + self.config.fetch_latency
        self.pending[word] = ready
        if urgent:
            self.urgent.add(word)
        return ready

    def _install(self, word, cycle):
        if len(self.lines) >= self.config.ws_words:
            victim = next((w for w in self.lines if w not in self.urgent), next(iter(self.lines)))
            dirty = self.lines.pop(victim)
            if dirty:
                bank = victim & 1
                self.bank_free[bank] = max(self.bank_free[bank], cycle) + 1
                self.bank_last[bank] = self.bank_free[bank] - 1
                self.stats["write_backs"] += 1
        self.lines[word] = False

    def settle(self, cycle):
        for word, ready in list(self.pending.items()):
            if ready <= cycle:
                del self.pending[word]
                if word not in self.lines:
                    self._install(word, cycle)

    def prefetch(self, word, cycle, urgent=False):
        if word in self.lines:
            if urgent:
                self.urgent.add(word)
            return
        if word in self.pending and not (urgent and self.pending[word] > cycle + self.config.fetch_latency):
            return
        self._issue(word, cycle, urgent)

    def ready_at(self, word, cycle):
        """Cycle at which the word can be used; a demand fetch is issued on a miss."""
        if word in self.lines:
            return cycle
        if word in self.pending:
            self.stats["late_prefetches"] += 1
            return self.pending[word]
        self.stats["misses"] += 1
        return self._issue(word, cycle)

    def touch(self, word, dirty):
        self.urgent.discard(word)
        if word in self.lines:
            self.lines.move_to_end(word)
            if dirty:
                self.lines[word] = True


def pairable(first, second):
    if second.mb_start:
        return False
    if second.serial == first.serial:
        return True
    return second.element not in NEIGHBOR_ELEMENTS


def simulate(bins, config, header_words=None):
    stats = {"fetches": 0, "misses": 0, "late_prefetches": 0, "write_backs": 0,
             "bubbles": 0, "pairs": 0, "singles": 0, "fifo_stalls": 0, "miss_stall_cycles": 0}
    ws = WorkingSet(config, stats)
    cycle = 0
    words_out = 0
    skid = mem = out = 0
    port_read_turn = True
    pair_start_worst = 0
    pair_start_cycle = 0

    group_words = {}
    for b in bins:
        if b.ctx >= 0:
            group_words.setdefault(b.group, set()).add(b.ctx // 8)
    hinted = set()

    def fifo_cycle():
        nonlocal skid, mem, out, words_out, port_read_turn
        if out:
            out = 0
            words_out += 1
        if mem and not out and port_read_turn:
            mem -= 1
            out = 1
            port_read_turn = False
        elif skid and (mem or out):
            skid -= 1
            mem += 1
            port_read_turn = True
        else:
            port_read_turn = True
        if skid and not mem and not out:
            skid -= 1
            out = 1

    def advance(count):
        nonlocal cycle
        for _ in range(count):
            fifo_cycle()
            cycle += 1
            ws.settle(cycle)

    index = 0
    previous = None
    while index < len(bins):
        first = bins[index]
        if first.pair_start:
            pair_start_cycle = cycle
            if config.pair_start_fetch and header_words:
                for offset, word in enumerate(header_words):
                    ws.prefetch(word, cycle + offset, urgent=True)
            advance(config.pair_start_pipeline)
        elif first.mb_start:
            stats["bubbles"] += 1
            advance(1)
        elif previous is not None and first.element in NEIGHBOR_ELEMENTS and first.serial != previous.serial:
            stats["bubbles"] += 1
            advance(1)

        if config.prefetch and first.group not in hinted:
            hinted.add(first.group)
            for word in group_words.get(first.group + 1, ()):
                ws.prefetch(word, cycle)

        issue = [first]
        if index + 1 < len(bins) and pairable(first, bins[index + 1]):
            issue.append(bins[index + 1])
        ready = cycle
        for b in issue:
            if b.ctx >= 0:
                ready = max(ready, ws.ready_at(b.ctx // 8, cycle))
        if ready > cycle:
            stats["miss_stall_cycles"] += ready - cycle
            advance(ready - cycle)

        produced = sum(b.words for b in issue)
        while skid and skid + produced > config.skid_words:
            stats["fifo_stalls"] += 1
            advance(1)
        if first.pair_start:
            pair_start_worst = max(pair_start_worst, cycle - pair_start_cycle + 1)
        for b in issue:
            if b.ctx >= 0:
                ws.touch(b.ctx // 8, dirty=True)
        skid += produced
        stats["pairs" if len(issue) == 2 else "singles"] += 1
        previous = issue[-1]
        index += len(issue)
        advance(1)
    while skid or mem or out:
        advance(1)
    stats["cycles"] = cycle
    stats["words"] = words_out
    stats["pair_start_worst"] = pair_start_worst
    return stats


def read_hex(path):
    lines = path.read_text().split()
    return [int(line, 16) for line in lines[1:]]


def case_slices(name):
    """Slice parameters and data words of a test case, from its ring and input files."""
    ring = read_hex(CASES / name / "ring.hex")
    stream = read_hex(CASES / name / "in.hex")
    params = []
    cfg0 = cfg1 = 0
    for entry in ring:
        address, data = entry >> 32, entry & 0xFFFFFFFF
        if address == 0x010:
            cfg0 = data
        elif address == 0x011:
            cfg1 = data
        elif address == 0x001 and data & 1:
            params.append(SliceParam(
                slice_type=cfg0 & 3, cabac_init_idc=cfg0 >> 2 & 3, slice_qp=cfg0 >> 4 & 0x3F,
                mbaff=bool(cfg0 >> 10 & 1), field_pic=bool(cfg0 >> 11 & 1), bottom_field=bool(cfg0 >> 12 & 1),
                transform_8x8_mode=bool(cfg0 >> 13 & 1), direct_8x8_inference=bool(cfg0 >> 14 & 1),
                monochrome=bool(cfg0 >> 15 & 1), num_ref_l0_minus1=cfg0 >> 16 & 0x1F,
                num_ref_l1_minus1=cfg0 >> 21 & 0x1F, first_mb=cfg1 & 0xFFFF,
                width_mbs=(cfg1 >> 16 & 0xFF) + 1, height_mbs=(cfg1 >> 24 & 0xFF) + 1))
    slices = []
    words = []
    for entry in stream:
        words.append(entry & ((1 << 64) - 1))
        if entry >> 64:
            slices.append(words)
            words = []
    return list(zip(params, slices))


def header_words_for(param):
    contexts = {2: (3, 70), 0: (11, 14, 17, 70), 1: (24, 27, 32, 70)}[param.slice_type]
    return sorted({ctx // 8 for ctx in contexts})


def run_case(name, config):
    total = None
    bins = 0
    for param, words in case_slices(name):
        trace = Trace()
        data = b"".join(w.to_bytes(8, "big") for w in words)
        decoder = decode_slice(param, data, trace=trace)
        bins += decoder.bins
        stats = simulate(trace.bins, config, header_words_for(param))
        if total is None:
            total = dict(stats)
            total["slices"] = 1
        else:
            for key, value in stats.items():
                total[key] = max(total[key], value) if key == "pair_start_worst" else total[key] + value
            total["slices"] += 1
    total["bins"] = bins
    return total


def report(name, label, config, stats):
    with_init = stats["cycles"] + stats["slices"] * config.init_cycles
    print(f"| {name} | {label} | {stats['bins']} | {stats['cycles']} | {stats['bins'] / stats['cycles']:.2f} "
          f"| {stats['bins'] / with_init:.2f} | {stats['words'] / stats['cycles']:.2f} | {stats['fifo_stalls']} "
          f"| {stats['misses']} | {stats['write_backs']} | {stats['pair_start_worst']} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", nargs="*", default=["workload", "mbaff", "dense_level1"])
    args = parser.parse_args()
    print("| Case | Configuration | Bins | Cycles | Bins per cycle | With slice init | Words per cycle "
          "| FIFO stalls | Demand misses | Write-backs | Worst pair start |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    for name in args.cases:
        runs = [(f"CTX_WS_WORDS {size}", Config(ws_words=size)) for size in (8, 16, 32)]
        if name == "mbaff":
            runs.append(("16, no pair-start fetch", Config(ws_words=16, pair_start_fetch=False)))
        if name == "workload":
            runs.append(("16, no prefetch hint", Config(ws_words=16, prefetch=False)))
        for label, config in runs:
            report(name, label, config, run_case(name, config))
    return 0


if __name__ == "__main__":
    sys.exit(main())
