#!/usr/bin/env python3
"""Breaks the worst paths of flow/loop_report.tcl down into clock, register, logic, buffers and wire."""

import argparse
import re
import sys
from collections import defaultdict

REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "split", "wire", "max_length", "late_buf", "hold", "input",
                   "output")
POINT = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \((\S+)\)")
NET = re.compile(r"^\s+(\S+) \(net\)")
ROLES = ("ahead of the decision", "bin decision", "select and update")


def read_paths(report):
    paths = []
    path = None
    for line in open(report):
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "points": [], "clock": [], "phase": "launch"}
            paths.append(path)
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "data arrival time" in line and "arrival" not in path:
            path["arrival"] = float(line.split()[0])
            path["phase"] = "capture"
        elif "clock reconvergence pessimism" in line:
            path["crpr"] = float(line.split()[0])
        elif "clock uncertainty" in line:
            path["uncertainty"] = -float(line.split()[0])
        elif "library setup time" in line:
            path["setup"] = -float(line.split()[0])
        elif "slack (" in line:
            path["slack"] = float(line.split()[0])
            path = None
        else:
            match = POINT.match(line)
            if match:
                delay, time, pin, master = match.groups()
                point = {"delay": float(delay), "time": float(time), "pin": pin, "master": master, "net": None}
                (path["points"] if path["phase"] == "launch" else path["clock"]).append(point)
                continue
            match = NET.match(line)
            if match and path["phase"] == "launch" and path["points"]:
                path["points"][-1]["net"] = match.group(1)
    return [path for path in paths if "slack" in path]


def read_roles(name):
    roles = {}
    for line in open(name):
        pin, offset, engine, _, _ = line.rstrip("\n").split("\t")
        if offset == "0":
            roles[pin] = ROLES[0]
        elif engine == "1":
            roles[pin] = ROLES[1]
        else:
            roles[pin] = ROLES[2]
    return roles


def read_cells(name):
    cells = {}
    for line in open(name):
        inst, master, x, y = line.rstrip("\n").split("\t")
        cells[inst.replace("\\", "")] = (float(x), float(y))
    return cells


def routed_lengths(def_name, wanted):
    """Routed length in um of each wanted net, from the DEF's NETS section."""
    lengths = {}
    units = 1000.0
    current = None
    in_nets = False
    previous = None
    for line in open(def_name):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            current = name if name in wanted else None
            if current:
                lengths[current] = 0.0
            previous = None
            continue
        if current is None:
            continue
        if "ROUTED" not in text and not text.startswith("NEW"):
            continue
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            lengths[current] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def breakdown(path, roles, cells, lengths):
    points = path["points"]
    clock_pin = next(index for index, point in enumerate(points) if point["pin"].endswith("/CLK") and
                     not point["master"].startswith("sg13g2_buf") and not point["master"].startswith("sg13g2_slgcp")
                     and not point["master"].startswith("sg13g2_mux"))
    launch = points[clock_pin]["time"]
    capture_pin = path["clock"][-1]
    period = path["clock"][0]["time"] - path["clock"][0]["delay"] if path["clock"] else 0.0
    row = {
        "slack": path["slack"], "start": path["start"], "end": path["end"],
        "launch": launch, "capture": capture_pin["time"] - 7.518, "crpr": path.get("crpr", 0.0),
        "clock_to_q": points[clock_pin + 1]["delay"], "setup": path.get("setup", 0.0),
        "logic": 0.0, "synth_buffers": 0.0, "repair_buffers": 0.0, "wire": 0.0, "levels": 0, "length": 0.0,
        "roles": defaultdict(float),
    }
    for point in points[clock_pin + 2:]:
        pin = point["pin"]
        cell = pin.rsplit("/", 1)[0]
        if pin.rsplit("/", 1)[1] in ("Y", "X", "Q"):
            row["levels"] += 1
            buffer = point["master"].startswith(("sg13g2_buf", "sg13g2_inv"))
            if cell.startswith(REPAIR_PREFIXES):
                row["repair_buffers"] += point["delay"]
            elif buffer:
                row["synth_buffers"] += point["delay"]
            else:
                row["logic"] += point["delay"]
            row["roles"][roles.get(pin, "unclassified")] += point["delay"]
            if point["net"]:
                row["length"] += lengths.get(point["net"].replace("\\", ""), 0.0)
        else:
            row["wire"] += point["delay"]
    start = cells.get(path["start"].replace("\\", ""))
    end = cells.get(path["end"].replace("\\", ""))
    row["distance"] = abs(start[0] - end[0]) + abs(start[1] - end[1]) if start and end else float("nan")
    if points[clock_pin + 1]["net"]:
        row["length"] += lengths.get(points[clock_pin + 1]["net"].replace("\\", ""), 0.0)
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="prefix of flow/loop_report.tcl's files")
    parser.add_argument("--def", dest="def_name", required=True)
    parser.add_argument("--paths", type=int, default=20)
    args = parser.parse_args()

    paths = read_paths(args.report + ".rpt")
    roles = read_roles(args.report + ".roles")
    cells = read_cells(args.report + ".cells")
    if not paths:
        print(f"loop_paths: no path in {args.report}.rpt", file=sys.stderr)
        return 1
    chosen = paths[:args.paths]
    wanted = {point["net"].replace("\\", "") for path in chosen for point in path["points"] if point["net"]}
    lengths = routed_lengths(args.def_name, wanted)
    missing = wanted - set(lengths)
    if missing:
        print(f"loop_paths: {len(missing)} nets of the paths are not in the DEF, e.g. {sorted(missing)[0]}",
              file=sys.stderr)
        return 1

    rows = [breakdown(path, roles, cells, lengths) for path in chosen]
    unclassified = sum(row["roles"].get("unclassified", 0.0) for row in rows)
    header = ("slack", "start", "end", "lvl", "launch", "capture", "crpr", "c2q", "setup", "logic", "inv/buf",
              "repair", "wire", "ahead", "decision", "select", "dist", "length")
    print("\t".join(header))
    for row in rows:
        print("\t".join([f"{row['slack']:.3f}", row["start"], row["end"], str(row["levels"]),
                         f"{row['launch']:.3f}", f"{row['capture']:.3f}", f"{row['crpr']:.3f}",
                         f"{row['clock_to_q']:.3f}", f"{row['setup']:.3f}", f"{row['logic']:.3f}",
                         f"{row['synth_buffers']:.3f}", f"{row['repair_buffers']:.3f}", f"{row['wire']:.3f}",
                         f"{row['roles'][ROLES[0]]:.3f}", f"{row['roles'][ROLES[1]]:.3f}",
                         f"{row['roles'][ROLES[2]]:.3f}", f"{row['distance']:.0f}", f"{row['length']:.0f}"]))
    if unclassified:
        print(f"loop_paths: {unclassified:.3f} ns of cell delay without a role (more paths than the role list)",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
