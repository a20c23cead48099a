#!/usr/bin/env python3
"""Four-state reset check on a layout netlist: control outputs and macro enables must be known after the resets."""

import argparse
import re
import sys
import time
from pathlib import Path

import gate_bench

OUTPUTS = ["bs_ready", "se_valid", "se_last", "ring_out_valid", "ring_out_sop", "ring_irq", "tdo", "scan_out"]
OUTPUT_LINE = re.compile(r"OUTPUT (\w+) unknown (\d+) of (\d+) samples, known from (-?[\d.]+) ns")
MACRO_LINE = re.compile(r"MACROS (\d+) monitored, (\d+) unknown enable samples")
MACRO_COUNT = 13


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/place.v")
    parser.add_argument("--work", default="build/gate/four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work).resolve()

    copy = gate_bench.snapshot(args.netlist, work)
    code, lines, seconds = gate_bench.run(work, "reset_x_tb", copy, [], args.timeout)
    passed, note = gate_bench.verdict(code, lines, seconds, work / "sim.log")

    # RESULTS
    print(f"netlist {args.netlist}")
    found = {}
    for line in lines:
        match = OUTPUT_LINE.search(line)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    print(f"{'output':<15} {'unknown samples':>15} {'known from':>12}")
    for name in OUTPUTS:
        if name not in found:
            print(f"{name:<15} no result")
            passed = False
            continue
        unknown, samples, known = found[name]
        print(f"{name:<15} {unknown:>7} of {samples:<5} {'never' if known < 0 else f'{known:.1f} ns':>12}")
        passed = passed and unknown == 0 and samples > 0
    macros = [MACRO_LINE.search(line) for line in lines]
    macros = [match for match in macros if match]
    if not macros:
        print("macros: no result")
        passed = False
    else:
        count, unknown = map(int, macros[0].groups())
        print(f"macros: {count} monitored, {unknown} unknown A_MEN, A_BIST_EN or A_BIST_MEN samples")
        passed = passed and count == MACRO_COUNT and unknown == 0
        for line in [line for line in lines if line.startswith("UNKNOWN")][:5]:
            print(f"  {line}")

    total = time.monotonic() - start
    print(f"four_state: {'PASS' if passed else 'FAIL'}, simulation {note}, total {total:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
