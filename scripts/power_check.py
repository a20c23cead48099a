#!/usr/bin/env python3
"""Idle ratio and the heavier workload from the power reports of flow/power.tcl."""

import argparse
import re
import sys
from pathlib import Path

FULL_LOAD = "workload"
IDLE = ("idle_starved", "idle_between")
WORKLOADS = ("workload", "bist")
IDLE_LIMIT = 0.15
ANNOTATED_MIN = 0.90
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUPS = (*CELL_GROUPS, "Macro", "Pad", "Total")

NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$")
KEY_VALUE = re.compile(r"^(run|netlist|parasitics|activity|mode)\s+(.+)$")
UNIT_ROW = re.compile(rf"^unit\s+(\w+)\s+{NUMBER}\s+mW$")
ANNOTATION = re.compile(r"^(saif|vcd|user|unannotated|constant|clock|propagated)\s+(\d+)$")
IGNORED = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+"
                     rf"|{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Every line of a report must be understood, so a changed tool output cannot pass unread."""
    if not path.is_file():
        raise ReportError(f"{path}: report missing")
    report = {"groups": {}, "units": {}, "annotation": {}, "keys": {}}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or IGNORED.match(line):
            continue
        if match := GROUP_ROW.match(line):
            name, *values = match.groups()
            if name not in GROUPS:
                raise ReportError(f"{path}:{number}: unknown group {name}")
            report["groups"][name] = [float(value) for value in values[:4]]
        elif match := UNIT_ROW.match(line):
            report["units"][match.group(1)] = float(match.group(2))
        elif match := ANNOTATION.match(line):
            report["annotation"][match.group(1)] = int(match.group(2))
        elif match := KEY_VALUE.match(line):
            report["keys"][match.group(1)] = match.group(2)
        else:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
    missing = [name for name in GROUPS if name not in report["groups"]]
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(missing)}")
    absent = [key for key in ("run", "mode", "netlist", "parasitics", "activity") if key not in report["keys"]]
    if absent:
        raise ReportError(f"{path}: no line for {', '.join(absent)}")
    if "saif" not in report["annotation"] or "unannotated" not in report["annotation"]:
        raise ReportError(f"{path}: no activity annotation counts")
    return report


def cells_mw(report):
    return sum(report["groups"][name][3] for name in CELL_GROUPS) * 1e3


def total_mw(report):
    return report["groups"]["Total"][3] * 1e3


def macro_mw(report):
    return report["groups"]["Macro"][3] * 1e3


def annotated_share(report):
    counts = report["annotation"]
    total = sum(counts.values())
    return counts["saif"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flow/power", help="folder with one NAME.rpt a window")
    parser.add_argument("--limit", type=float, default=IDLE_LIMIT, help="highest idle ratio of standard-cell power")
    args = parser.parse_args()
    folder = Path(args.reports)

    reports = {}
    problems = []
    for name in dict.fromkeys((FULL_LOAD, *IDLE, *WORKLOADS)):
        try:
            reports[name] = read_report(folder / f"{name}.rpt")
        except ReportError as error:
            problems.append(str(error))
    if problems:
        print("\n".join(problems))
        print("power_check: FAIL")
        return 1

    # TABLE
    print(f"netlist {reports[FULL_LOAD]['keys']['netlist']}, parasitics {reports[FULL_LOAD]['keys']['parasitics']}")
    print(f"{'window':<14}{'cells mW':>10}{'seq':>9}{'comb':>9}{'clock':>9}{'macro mW':>10}{'total mW':>10}{'annotated':>11}")
    for name, report in reports.items():
        groups = report["groups"]
        print(f"{name:<14}{cells_mw(report):>10.3f}{groups['Sequential'][3] * 1e3:>9.3f}"
              f"{groups['Combinational'][3] * 1e3:>9.3f}{groups['Clock'][3] * 1e3:>9.3f}{macro_mw(report):>10.3f}"
              f"{total_mw(report):>10.3f}{annotated_share(report):>10.1%}")
        if annotated_share(report) < ANNOTATED_MIN:
            problems.append(f"{name}: only {annotated_share(report):.1%} of the pins have activity of their own")

    # IDLE RATIO
    full = cells_mw(reports[FULL_LOAD])
    worst = max(IDLE, key=lambda name: cells_mw(reports[name]))
    ratio = cells_mw(reports[worst]) / full if full > 0 else float("inf")
    for name in IDLE:
        print(f"idle ratio {name}: {cells_mw(reports[name]):.3f} / {full:.3f} mW = {cells_mw(reports[name]) / full:.1%}")
    print(f"idle ratio: {ratio:.1%} ({worst}), limit {args.limit:.0%}")
    if ratio > args.limit:
        problems.append(f"idle ratio {ratio:.1%} over {args.limit:.0%}")
        units = sorted(reports[worst]["units"].items(), key=lambda item: -item[1])
        print("units in " + worst + ": " + ", ".join(f"{unit} {power:.3f} mW" for unit, power in units[:8]))

    # HEAVIER WORKLOAD
    for name in WORKLOADS:
        print(f"power of {name}: {total_mw(reports[name]):.3f} mW ({cells_mw(reports[name]):.3f} cells, "
              f"{macro_mw(reports[name]):.3f} macros)")
    heavier = max(WORKLOADS, key=lambda name: total_mw(reports[name]))
    print(f"heavier workload: {heavier}")

    if problems:
        print("\n".join(problems))
        print("power_check: FAIL")
        return 1
    print("power_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
