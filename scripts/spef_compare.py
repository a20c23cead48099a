#!/usr/bin/env python3
"""Compares two extractions of one layout net by net: total capacitance and resistance, or every element."""

import argparse
import re
import statistics
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "elements")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.elements = []


def read_spef(path, keep_elements):
    """Returns {net: Net} with capacitance in pF and resistance in ohms, whatever units the header gives."""
    names = {}
    nets = {}
    units = {}
    block = "header"
    net = None
    section = None

    def node(text):
        base, colon, pin = text.partition(":")
        return names.get(base, base.replace("\\", "")) + colon + pin

    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            where = f"{path}:{line_number}"

            # HEADER
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise SpefError(f"{where}: unit not understood: {line.strip()}")
                units[keyword] = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword in HEADER_KEYWORDS and block == "header" or keyword == "*PORTS":
                block = "ports" if keyword == "*PORTS" else block
            elif keyword == "*NAME_MAP":
                block = "map"
            elif block == "map" and re.fullmatch(r"\*\d+", keyword) and len(fields) == 2:
                names[keyword] = fields[1].replace("\\", "")
            elif block == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                continue

            # NETS
            elif keyword == "*D_NET" and len(fields) == 3:
                if set(units) != {"*C_UNIT", "*R_UNIT"}:
                    raise SpefError(f"{where}: a net comes before *C_UNIT and *R_UNIT")
                block = "net"
                name = names.get(fields[1], fields[1].replace("\\", ""))
                if name in nets:
                    raise SpefError(f"{where}: net {name} is listed twice")
                net = nets[name] = Net(float(fields[2]) * units["*C_UNIT"])
                section = None
            elif block == "net" and keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif block == "net" and keyword == "*END":
                block = "nets"
                section = None
            elif section == "*CONN" and keyword in ("*P", "*I", "*N"):
                continue
            elif section == "*CAP" and len(fields) in (3, 4):
                value = float(fields[-1]) * units["*C_UNIT"]
                if len(fields) == 3:
                    net.ground += value
                    key = ("C", node(fields[1]))
                else:
                    net.coupling += value
                    key = ("C",) + tuple(sorted((node(fields[1]), node(fields[2]))))
                if keep_elements:
                    net.elements.append((key, value))
            elif section == "*RES" and len(fields) == 4:
                value = float(fields[3]) * units["*R_UNIT"]
                net.resistance += value
                if keep_elements:
                    net.elements.append((("R",) + tuple(sorted((node(fields[1]), node(fields[2])))), value))
            else:
                raise SpefError(f"{where}: line not understood: {line.strip()[:80]}")
    if not nets:
        raise SpefError(f"{path} holds no *D_NET")
    if block != "nets":
        raise SpefError(f"{path} ends inside a net")
    return nets


def percentiles(values):
    ordered = sorted(values)
    picks = {}
    for share in (10, 50, 90, 99):
        picks[share] = ordered[min(len(ordered) - 1, int(share / 100 * len(ordered)))]
    return picks


def ratio(other, reference):
    if reference == 0:
        return 1.0 if other == 0 else float("inf")
    return other / reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the extraction compared against")
    parser.add_argument("--other", required=True)
    parser.add_argument("--nets", help="file of net names, one a line, listed with their values")
    parser.add_argument("--equal", type=float, metavar="SHARE",
                        help="fail unless every element and total agrees within this relative share")
    parser.add_argument("--floor", type=float, default=1e-12,
                        help="differences below this (pF or ohm) count as equal in --equal, default 1e-12")
    args = parser.parse_args()

    try:
        reference = read_spef(args.reference, args.equal is not None)
        other = read_spef(args.other, args.equal is not None)
    except (OSError, ValueError, SpefError) as error:
        print(f"spef_compare: FAIL, {error}")
        return 1

    # NET SETS
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    failed = False
    print(f"spef_compare: {len(reference)} nets in {args.reference}, {len(other)} in {args.other}")
    if missing or extra:
        failed = True
        for label, names in (("missing from the other", missing), ("only in the other", extra)):
            if names:
                print(f"spef_compare: FAIL, {len(names)} nets {label}, first {' '.join(names[:5])}")

    # DISTRIBUTION
    common = [name for name in reference if name in other]
    capacitance = [ratio(other[name].total, reference[name].total) for name in common]
    resistance = [ratio(other[name].resistance, reference[name].resistance) for name in common
                  if reference[name].resistance > 0]
    for label, values in (("total C", capacitance), ("total R", resistance)):
        if not values:
            continue
        picks = percentiles([value for value in values if value != float("inf")])
        print(f"spef_compare: {label} other/reference over {len(values)} nets: "
              + ", ".join(f"p{share} {value:.4f}" for share, value in picks.items())
              + f", mean {statistics.fmean(v for v in values if v != float('inf')):.4f}")
    for label, attribute in (("total C", "total"), ("ground C", "ground"), ("coupling C", "coupling")):
        sums = [sum(getattr(side[name], attribute) for name in common) for side in (reference, other)]
        print(f"spef_compare: {label} summed {sums[0]:.3f} pF against {sums[1]:.3f} pF ({ratio(sums[1], sums[0]):.4f})")
    sums = [sum(side[name].resistance for name in common) for side in (reference, other)]
    print(f"spef_compare: R summed {sums[0] / 1e6:.4f} Mohm against {sums[1] / 1e6:.4f} Mohm ({ratio(sums[1], sums[0]):.4f})")

    # LISTED NETS
    if args.nets:
        with open(args.nets) as listing:
            wanted = [line.strip() for line in listing if line.strip()]
        print("net\tC_reference_fF\tC_other_fF\tC_ratio\tR_reference_ohm\tR_other_ohm\tR_ratio")
        for name in wanted:
            if name not in reference or name not in other:
                print(f"spef_compare: FAIL, listed net {name} is missing from "
                      f"{args.reference if name not in reference else args.other}")
                failed = True
                continue
            one, two = reference[name], other[name]
            print(f"{name}\t{one.total * 1e3:.3f}\t{two.total * 1e3:.3f}\t{ratio(two.total, one.total):.4f}\t"
                  f"{one.resistance:.2f}\t{two.resistance:.2f}\t{ratio(two.resistance, one.resistance):.4f}")

    # EQUALITY
    if args.equal is not None:
        def differs(one, two):
            return abs(one - two) > max(args.floor, args.equal * max(abs(one), abs(two)))

        unequal = []
        for name in common:
            one, two = reference[name], other[name]
            if differs(one.total, two.total) or differs(one.resistance, two.resistance):
                unequal.append(f"{name} (totals)")
                continue
            first = sorted(one.elements)
            second = sorted(two.elements)
            if [key for key, _ in first] != [key for key, _ in second] \
                    or any(differs(a[1], b[1]) for a, b in zip(first, second)):
                unequal.append(f"{name} (elements)")
        elements = sum(len(reference[name].elements) for name in common)
        if unequal:
            failed = True
            print(f"spef_compare: FAIL, {len(unequal)} nets differ by more than {args.equal}, first "
                  + ", ".join(unequal[:5]))
        else:
            print(f"spef_compare: {len(common)} nets and {elements} elements equal within {args.equal}")

    if failed:
        return 1
    print("spef_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
