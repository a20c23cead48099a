#!/usr/bin/env python3
"""Scan shift of every chain on a layout netlist: chain lengths traced from the netlist, patterns shifted in simulation."""

import argparse
import re
import sys
import time
from pathlib import Path

import gate_bench
import netlist as netlist_reader

CHAIN_LINE = re.compile(r"CHAIN (\d+) length (\d+) measured (-?\d+) mismatches (\d+) unknown (\d+)")
MODE_LINE = re.compile(r"SCAN_MODE dropped in (\d+) of (\d+) shift cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/place.v")
    parser.add_argument("--work", default="build/gate/scan_shift")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    parser.add_argument("--sdf", help="SDF of the routed netlist, simulated with its delays")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow", help="corner of the SDF")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work).resolve()

    # CHAINS FROM THE NETLIST
    copy = gate_bench.snapshot(args.netlist, work)
    design = netlist_reader.Netlist(copy)
    try:
        chains = netlist_reader.trace_chains(design)
    except netlist_reader.ChainError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    lengths = [len(chain["flops"]) for chain in chains]
    inverted = [chain["index"] for chain in chains if chain["inverted"]]
    latches = sum(len(chain["latches"]) for chain in chains)
    print(f"netlist {args.netlist}: {sum(lengths)} scan flops in {len(chains)} chains, "
          f"lengths {min(lengths)} to {max(lengths)}, {latches} lockup latches")
    if inverted:
        print(f"scan_shift: FAIL, chains {inverted} invert their data")
        return 1
    (work / "lengths.hex").write_text("".join(f"{length:x}\n" for length in lengths))

    # SIMULATION
    code, lines, seconds = gate_bench.run(work, "scan_shift_tb", copy, [f"+lengths={work / 'lengths.hex'}"],
                                          args.timeout, watch=False, sdf=args.sdf, corner=args.corner)
    passed, note = gate_bench.verdict(code, lines, seconds, work / "sim.log")
    results = {}
    for line in lines:
        match = CHAIN_LINE.search(line)
        if match:
            index, length, measured, mismatches, unknown = map(int, match.groups())
            results[index] = (length, measured, mismatches, unknown)
    drops = [MODE_LINE.search(line) for line in lines]
    drops = [match for match in drops if match]

    print(f"{'chain':>5} {'flops':>6} {'measured':>8} {'mismatches':>10} {'unknown':>7}")
    for index in range(len(chains)):
        if index not in results:
            print(f"{index:>5} {lengths[index]:>6} no result")
            passed = False
            continue
        length, measured, mismatches, unknown = results[index]
        print(f"{index:>5} {length:>6} {measured:>8} {mismatches:>10} {unknown:>7}")
        if length != lengths[index] or measured != length or mismatches or unknown:
            passed = False
    if not drops:
        passed = False
        print("scan_mode: no result")
    else:
        print(f"scan_mode: dropped in {drops[0].group(1)} of {drops[0].group(2)} shift cycles")
        passed = passed and drops[0].group(1) == "0"

    total = time.monotonic() - start
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}, simulation {note}, total {total:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
