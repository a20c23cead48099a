#!/usr/bin/env python3
"""Holds the hand-off's read-back slacks to the sign-off's worst setup and hold in every mode and corner."""

import argparse
import json
import os
import re
import sys

# The hand-off names its corners by role, the sign-off report by library corner (slow_1p08V_125C and so on).
CORNER_PREFIXES = {"slow": "slow_", "typical": "typ_", "fast": "fast_"}


def read_backs(folder, modes, corners):
    slacks = {}
    problems = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, f"slack_{mode}_{corner}.txt")
            try:
                fields = open(path).read().split()
                if len(fields) != 4 or fields[:2] != [mode, corner]:
                    raise ValueError(f"{path} does not hold '{mode} {corner} SETUP HOLD'")
                slacks[mode, corner] = (float(fields[2]), float(fields[3]))
            except (OSError, ValueError) as error:
                problems.append(f"no read-back of {mode} at {corner}: {error}")
    return slacks, problems


def signoff_figures(folder, modes, corners):
    path = os.path.join(folder, "report.json")
    figures = json.load(open(path))["figures"]
    slacks = {}
    problems = []
    for mode in modes:
        for corner in corners:
            values = []
            for side in ("setup", "hold"):
                pattern = re.compile(rf"{side}_slack_{mode}_{CORNER_PREFIXES[corner]}.*_ns")
                keys = [key for key in figures if pattern.fullmatch(key)]
                if len(keys) != 1:
                    problems.append(f"{path} has {len(keys)} figures for {side} of {mode} at {corner}")
                    break
                values.append(float(figures[keys[0]]))
            else:
                slacks[mode, corner] = tuple(values)
    return slacks, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, help="folder of the read-back's slack_MODE_CORNER.txt files")
    parser.add_argument("--signoff", default="", help="sign-off output folder with report.json; empty skips the comparison")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNER_PREFIXES))
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns, default 0.005")
    args = parser.parse_args()

    slacks, problems = read_backs(args.readback, args.modes, args.corners)
    reference = {}
    if args.signoff:
        try:
            reference, missing = signoff_figures(args.signoff, args.modes, args.corners)
            problems += missing
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"cannot read the sign-off report in {args.signoff}: {error}")
    else:
        print("handoff_timing: NOT COMPARED with sign-off, no sign-off report was given (HANDOFF_SIGNOFF)")

    # TABLE
    print("handoff_timing: mode corner check sign-off read-back difference (ns)")
    for (mode, corner), values in slacks.items():
        for index, side in enumerate(("setup", "hold")):
            value = values[index]
            if (mode, corner) in reference:
                expected = reference[mode, corner][index]
                difference = value - expected
                verdict = "" if abs(difference) <= args.tolerance else f"  FAIL, over {args.tolerance} ns"
                print(f"handoff_timing: {mode} {corner} {side} {expected:.4f} {value:.4f} {difference:+.4f}{verdict}")
                if verdict:
                    problems.append(f"{side} of {mode} at {corner} differs by {difference:+.4f} ns")
            else:
                print(f"handoff_timing: {mode} {corner} {side} - {value:.4f} -")
            if value < 0:
                problems.append(f"{side} of {mode} at {corner} is negative, {value:.4f} ns")

    for problem in problems:
        print(f"handoff_timing: FAIL, {problem}")
    if problems:
        return 1
    compared = "against sign-off" if args.signoff else "not compared"
    print(f"handoff_timing: PASS, {len(slacks)} modes and corners, no negative slack, {compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
