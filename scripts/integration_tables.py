#!/usr/bin/env python3
"""Pin, supply tap and scan chain tables of a routed layout for the integration note."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import netlist as netlist_reader
from chain_report import ordered

CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
ROOT_GATES = {f"u_cg_{name}.u_cell": name for name in ("bsbuf", "core", "ctx", "fifo", "init", "nbr")}
ROOT_MUXES = {"u_clk_mux_core.u_cell": "clk_root", "u_clk_mux_ring.u_cell": "ring_root"}
EDGES = ("west", "south", "east", "north")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def header(paths, run):
    sources = ", ".join(f"{path} (sha256 {digest(path)})" for path in paths)
    made = f" of run {run}" if run else ""
    return f".. Written by scripts/integration_tables.py from {sources}{made}. Edit the script, not this file.\n"


def number(value):
    return f"{value:,.2f}"


def size(width, height):
    return " x ".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in (width, height))


def table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


# DEF PINS

def read_pins(path):
    """Every block pin of a DEF as {name: (direction, use, [(layer, x, y, width, height)])}, with the die in um."""
    units = 1000.0
    die = None
    pins = {}
    current = None
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                current = words[1]
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                use = re.search(r"\+ USE (\w+)", line)
                pins[current] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", [])
            elif inside and words[:2] == ["+", "LAYER"]:
                low_x, low_y, high_x, high_y = (float(v) / units for v in re.findall(r"-?\d+", line.split("(", 1)[1]))
                layer = (words[2], high_x - low_x, high_y - low_y)
            elif inside and words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                x, y = (float(v) / units for v in re.findall(r"-?\d+", line)[:2])
                name, width, height = layer
                pins[current][2].append((name, x, y, width, height))
    if die is None or not pins:
        raise ValueError(f"{path}: no die area or no pins")
    return die, pins


def edge_of(die, x, y):
    """The die edge that a signal pin sits on, and its position along that edge."""
    low_x, low_y, high_x, high_y = die
    tolerance = 1.0
    if abs(x - low_x) < tolerance:
        return "west", y
    if abs(x - high_x) < tolerance:
        return "east", y
    if abs(y - low_y) < tolerance:
        return "south", x
    if abs(y - high_y) < tolerance:
        return "north", x
    return None, None


def pin_rows(die, pins):
    groups = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            raise ValueError(f"pin {name} has {len(shapes)} shapes")
        layer, x, y, width, height = shapes[0]
        edge, position = edge_of(die, x, y)
        if edge is None:
            raise ValueError(f"pin {name} at ({x}, {y}) is on no die edge")
        base = name.split("[")[0]
        key = (edge, base)
        entry = groups.setdefault(key, {"direction": direction, "layers": set(), "positions": [], "bits": 0,
                                        "size": (min(width, height), max(width, height))})
        entry["layers"].add(layer)
        entry["positions"].append(position)
        entry["bits"] += 1
        if entry["direction"] != direction:
            raise ValueError(f"bus {base} mixes directions")

    rows = []
    for edge in EDGES:
        members = sorted(((key[1], value) for key, value in groups.items() if key[0] == edge),
                         key=lambda item: min(item[1]["positions"]))
        for base, entry in members:
            low, high = min(entry["positions"]), max(entry["positions"])
            axis = "y" if edge in ("west", "east") else "x"
            span = f"{axis} {number(low)}" if entry["bits"] == 1 else f"{axis} {number(low)} to {number(high)}"
            label = f"``{base}``" if entry["bits"] == 1 else f"``{base}[{entry['bits'] - 1}:0]``"
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(entry["direction"], entry["direction"].lower())
            rows.append([edge, label, direction, str(entry["bits"]), ", ".join(sorted(entry["layers"])),
                         size(*entry["size"]), span])
    return rows


def tap_rows(die, pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins or not pins[name][2]:
            raise ValueError(f"supply pin {name} missing")
        edges = {}
        for layer, x, y, width, height in pins[name][2]:
            edge = "south" if y < (die[1] + die[3]) / 2 else "north"
            edges.setdefault((edge, layer, y, size(width, height)), []).append(x)
        for (edge, layer, y, shape), xs in sorted(edges.items(), key=lambda item: item[0][2]):
            rows.append([f"``{name}``", edge, layer, ", ".join(number(x) for x in sorted(xs)), number(y), shape])
    return rows


# CLOCK TREES

def tree_of(design, cell, pin):
    """The tree of a clock pin (region gate, clock mux or port at the root), its nearest leaf gate and its polarity."""
    net = design.pin(cell, pin)
    inverted = False
    branch = None
    for _ in range(200):
        if net == "tck":
            return "tck", branch, inverted
        if net not in design.driver:
            raise netlist_reader.ChainError(f"clock of {cell}/{pin} stops at undriven net {net}")
        driver, _ = design.driver[net]
        master = design.master(driver)
        if driver in ROOT_GATES:
            return ROOT_GATES[driver], branch, inverted
        if driver in ROOT_MUXES:
            return ROOT_MUXES[driver], branch, inverted
        if CLOCK_GATE.match(master):
            branch = branch or driver
            net = design.pin(driver, "CLK")
        elif netlist_reader.BUFFER.match(master):
            net = design.pin(driver, "A")
        elif netlist_reader.INVERTER.match(master):
            inverted = not inverted
            net = design.pin(driver, "A")
        else:
            raise netlist_reader.ChainError(f"clock of {cell}/{pin} reaches {master} {driver}")
    raise netlist_reader.ChainError(f"clock of {cell}/{pin} is deeper than 200 cells")


def clock_pin(design, cell):
    pins = design.cells[cell][1]
    for pin in ("CLK", "GATE_N", "GATE"):
        if pin in pins:
            return pin
    raise netlist_reader.ChainError(f"{cell} has no clock pin")


def clock_name(tree, branch, inverted):
    name = tree if branch is None else f"{tree}, ``{branch}``"
    return f"{name}, inverted" if inverted else name


def chain_rows(design, chains):
    """Per chain: ends, length and trees in shift order. Per lockup latch: the flops and clocks on either side."""
    summary = []
    latches = []
    problems = []
    for chain in chains:
        index = chain["index"]
        segments = []
        position = 0
        previous = None
        pending = []
        for kind, name in ordered(design, chain):
            clock = tree_of(design, name, clock_pin(design, name))
            if kind == "lockup":
                pending.append((name, clock))
                continue
            if previous is not None and clock != previous[0] and not pending:
                problems.append(f"chain {index}: {previous[1]} to {name} changes clock from "
                                f"{clock_name(*previous[0])} to {clock_name(*clock)} without a lockup latch")
            if previous is not None and clock == previous[0] and pending:
                problems.append(f"chain {index}: lockup latch {pending[0][0]} between two flops on one clock")
            for latch, latch_clock in pending:
                if previous is None:
                    problems.append(f"chain {index}: lockup latch {latch} next to scan_in")
                    continue
                if latch_clock != previous[0]:
                    problems.append(f"chain {index}: lockup latch {latch} is clocked by {clock_name(*latch_clock)}, "
                                    f"not by the clock of the flop before it")
                latches.append([str(index), str(position), f"``{latch}``", f"``{previous[1]}``",
                                clock_name(*previous[0]), f"``{name}``", clock_name(*clock)])
            pending = []
            if not segments or segments[-1][0] != clock[0]:
                segments.append([clock[0], 0])
            segments[-1][1] += 1
            previous = (clock, name)
            position += 1
        if pending:
            problems.append(f"chain {index}: lockup latch {pending[0][0]} next to scan_out")
        trees = ", ".join(f"{tree} {count}" for tree, count in segments)
        summary.append([str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``", str(len(chain["flops"])),
                        f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``", str(len(chain["latches"])), trees])
    return summary, latches, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/final.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/results/final.def")
    parser.add_argument("--out", default="doc/generated")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--run", default="", help="name of the layout run, for the first line of each table")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # PINS AND TAPS
    try:
        die, pins = read_pins(args.def_file)
        signal_rows = pin_rows(die, pins)
        supply_rows = tap_rows(die, pins)
    except (OSError, ValueError) as error:
        print(f"integration_tables: FAIL, {error}")
        return 1
    lines = [header([args.def_file], args.run), ""]
    lines += table(["Edge", "Port", "Dir", "Bits", "Layer", "Pin (um)", "Centres along the edge (um)"], signal_rows)
    (out / "pins.rst").write_text("\n".join(lines) + "\n")
    lines = [header([args.def_file], args.run), ""]
    lines += table(["Net", "Edge", "Layer", "x of the tap centres (um)", "y (um)", "Tap (um)"], supply_rows)
    (out / "supply_taps.rst").write_text("\n".join(lines) + "\n")
    signal_count = sum(int(row[3]) for row in signal_rows)
    tap_count = sum(len(row[3].split(", ")) for row in supply_rows)
    print(f"integration_tables: {signal_count} signal pins on {len({row[0] for row in signal_rows})} edges, "
          f"{tap_count} supply taps, from {args.def_file}")

    # SCAN CHAINS
    try:
        design = netlist_reader.Netlist(args.netlist)
        chains = netlist_reader.trace_chains(design, args.chains)
        summary, latches, problems = chain_rows(design, chains)
    except (OSError, ValueError, netlist_reader.ChainError) as error:
        print(f"integration_tables: FAIL, {error}")
        return 1
    lengths = [len(chain["flops"]) for chain in chains]
    inverted = [chain["index"] for chain in chains if chain["inverted"]]
    lines = [header([args.netlist], args.run), ""]
    lines += table(["Chain", "Input", "Output", "Flops", "First flop (next to the input)", "Last flop (next to the output)",
                    "Lockup latches", "Clock trees from input to output (flops)"], summary)
    lines += ["", ""]
    lines += table(["Chain", "After flop", "Lockup latch", "Flop before", "Its clock", "Flop after", "Its clock"], latches)
    (out / "scan_chains.rst").write_text("\n".join(lines) + "\n")

    print(f"integration_tables: {sum(lengths)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(latches)} lockup latches, written to {out}")
    for problem in problems:
        print(f"integration_tables: {problem}")
    if inverted:
        print(f"integration_tables: chains {inverted} invert their data")
    passed = not problems and not inverted
    print(f"integration_tables: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
