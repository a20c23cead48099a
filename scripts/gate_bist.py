#!/usr/bin/env python3
"""Full March C- run of all 13 macros through the TAP on a layout netlist."""

import argparse
import re
import sys
import time
from pathlib import Path

import gate_bench

MACRO_LINE = re.compile(r"MACRO (\d+) (\w+) done (\S) fail (\S) address (\S+)")
RESULT_LINE = re.compile(r"RESULT done (\S)")
CYCLE_LINE = re.compile(r"CYCLES request to acknowledge (\d+), acknowledged (\S), longest A_BIST_EN high (\d+), limit (\d+)")
RULE_LINE = re.compile(r"MACROS (\d+) monitored, (\d+) enable rule breaches")
MACRO_COUNT = 13
CYCLE_LIMIT = 20000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/place.v")
    parser.add_argument("--work", default="build/gate/bist")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    parser.add_argument("--sdf", help="SDF of the routed netlist, simulated with its delays")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow", help="corner of the SDF")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work).resolve()

    copy = gate_bench.snapshot(args.netlist, work)
    code, lines, seconds = gate_bench.run(work, "bist_run_tb", copy, [], args.timeout, sdf=args.sdf, corner=args.corner)
    passed, note = gate_bench.verdict(code, lines, seconds, work / "sim.log")
    print(f"netlist {args.netlist}")

    # RESULTS
    macros = {}
    for line in lines:
        match = MACRO_LINE.search(line)
        if match:
            macros[int(match.group(1))] = match.groups()[1:]
    print(f"{'macro':>5} {'instance':<15} {'done':>4} {'fail':>4} {'address':>7}")
    for index in range(MACRO_COUNT):
        if index not in macros:
            print(f"{index:>5} no result")
            passed = False
            continue
        name, done, fail, address = macros[index]
        print(f"{index:>5} {name:<15} {done:>4} {fail:>4} {address:>7}")
        passed = passed and done == "1" and fail == "0"

    overall = [RESULT_LINE.search(line) for line in lines]
    overall = [match.group(1) for match in overall if match]
    cycles = [CYCLE_LINE.search(line) for line in lines]
    cycles = [match for match in cycles if match]
    rules = [RULE_LINE.search(line) for line in lines]
    rules = [match for match in rules if match]
    if not overall or not cycles or not rules:
        print("result lines missing")
        passed = False
    else:
        run, acknowledged, enabled = int(cycles[0].group(1)), cycles[0].group(2) == "1", int(cycles[0].group(3))
        count, breaches = map(int, rules[0].groups())
        if acknowledged:
            print(f"done {overall[0]}, {run} clk cycles from start to acknowledge (limit {CYCLE_LIMIT}), "
                  f"A_BIST_EN high for {enabled}")
        else:
            print(f"done {overall[0]}, no acknowledge after {run} clk cycles, A_BIST_EN high for {enabled}")
        print(f"{count} macros monitored, {breaches} enable rule breaches")
        passed = passed and overall[0] == "1" and acknowledged and 0 < run < CYCLE_LIMIT and count == MACRO_COUNT and breaches == 0

    total = time.monotonic() - start
    print(f"gate_bist: {'PASS' if passed else 'FAIL'}, simulation {note}, total {total:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
