#!/usr/bin/env python3
"""Writes a corner's SPEF from the nominal extraction by scaling its capacitance and its resistance."""

import argparse
import sys


def scale_value(text, factor):
    return ":".join(f"{float(part) * factor:.6g}" for part in text.split(":"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--factor", type=float, help="one factor for both")
    parser.add_argument("--capacitance", type=float)
    parser.add_argument("--resistance", type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    capacitance = args.capacitance if args.capacitance is not None else args.factor
    resistance = args.resistance if args.resistance is not None else args.factor
    if capacitance is None or resistance is None:
        parser.error("give --factor, or --capacitance and --resistance")
    factors = {"*CAP": capacitance, "*RES": resistance}

    section = None
    nets = 0
    values = 0
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            keyword = fields[0]

            # A net's total capacitance on its header line, then its capacitors and resistors by section
            if keyword == "*D_NET" and len(fields) == 3:
                fields[2] = scale_value(fields[2], capacitance)
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword.startswith("*"):
                section = factors.get(keyword)
            elif section is not None and len(fields) >= 3:
                fields[-1] = scale_value(fields[-1], section)
                line = " ".join(fields) + "\n"
                values += 1
            target.write(line)

    if not nets:
        print(f"scale_spef: {args.nominal} holds no *D_NET", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets, {values} values scaled by {capacitance} (C) and {resistance} (R) into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
