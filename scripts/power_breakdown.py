#!/usr/bin/env python3
"""Where the power of each window goes: units, clock trees, registers, repair cells and macros."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict, deque
from pathlib import Path

import power_check

PROJECT = Path(__file__).resolve().parent.parent
PERIOD_NS = json.loads((PROJECT / "design.json").read_text())["clocks"][0]["period_ns"]
FULL_LOAD = power_check.FULL_LOAD
IDLE = power_check.IDLE
WINDOWS = (FULL_LOAD, *IDLE)
TOP_REGISTERS = 40
QUIET_TOGGLES = 0                    # Q toggles in the window of a flop whose internal power is all clock pin

CSV_HEADER = "instance,master,internal,switching,leakage,total,clock_net"
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
CSV_LINE = re.compile(rf"^([^,\s]+),(\w+),({NUMBER}),({NUMBER}),({NUMBER}),({NUMBER}),([^,\s]*)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r"^\((TIMESCALE|DURATION) ([^)]*)\)$")
TIMESCALES_S = {"1 ps": 1e-12, "1 ns": 1e-9, "10 ps": 1e-11, "100 ps": 1e-10}

FLOP = re.compile(r"^sg13g2_s?dfr")
LATCH = re.compile(r"^sg13g2_dl")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK"}
SCAN_PINS = {"SCE", "SCD"}
REGISTER_SUFFIX = re.compile(r"\$_(\w+)_$")
LOAD_ENABLE = re.compile(r"^(?:S|AL)?DFF(?:SR)?C?E$")
BIT_INDEX = re.compile(r"\[\d+\]")

CLOCK_PORTS = ("clk", "ring_clk", "tck")
CORE_MUX = "u_clk_mux_core.u_cell"
RING_MUX = "u_clk_mux_ring.u_cell"
REGION_GATE = re.compile(r"^(u_cg_\w+)\.u_cell$")
LEAF_GATE = re.compile(r"^clockgate\$_\d+$")

# Kinds of the cells the layout tool and the scan insertion add at the top level, by name prefix.
ROLES = {
    "clkbuf": "clock tree", "clkbuf_leaf": "clock tree", "clkload": "clock tree", "skew_buf": "clock skew",
    "rebuffer": "repair", "fanout": "repair", "load_slew": "repair", "max_cap": "repair", "split": "repair",
    "remap": "repair", "hold": "hold", "input": "port buffer", "output": "port buffer",
    "scan_lockup": "scan lockup", "scan_enable_buffer": "scan", "scan_enable_port_buffer": "scan",
    "scan_in_buffer": "scan", "scan_out_buffer": "scan", "scan_out_gate": "scan", "scan_tie_high_cell": "tie",
    "macro_tie": "tie", "eco_slice_mbs": "ECO", "ANTENNA": "antenna diode", "clockgate$": "leaf clock gate",
}


class BreakdownError(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"{path}: file missing")
    return path


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# INPUTS
def read_netlist(path):
    """Cell instances of the flat netlist with the net on every single-bit pin."""
    body = existing(path).read_text().partition(");")[2]
    cells = {}
    for statement in body.split(";"):
        cell = INSTANCE.match(statement)
        if not cell:
            continue
        master, name, connections = cell.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(connections) if net and not net.startswith("{")}
        cells[clean(name)] = (master, pins)
    if not cells:
        raise BreakdownError(f"{path}: no cell instances found")
    return cells


def read_csv(path):
    rows = {}
    with open(existing(path)) as handle:
        header = handle.readline().strip()
        if header != CSV_HEADER:
            raise BreakdownError(f"{path}:1: header is not {CSV_HEADER}")
        for number, line in enumerate(handle, 2):
            match = CSV_LINE.match(line.strip())
            if not match:
                raise BreakdownError(f"{path}:{number}: line not understood: {line.strip()[:100]}")
            name, master, internal, switching, leakage, total, clock_net = match.groups()
            values = [float(value) for value in (internal, switching, leakage, total)]
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
            rows[name] = (master, *values, clock_net)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_saif(path):
    """Nets of the design's own NET section; the per-pin entries of the instances that follow are not needed."""
    header = {}
    nets = {}
    in_nets = False
    with open(existing(path)) as handle:
        for line in handle:
            line = line.strip()
            if line == "(NET":
                in_nets = True
            elif in_nets and line.startswith("(INSTANCE"):
                break
            elif in_nets and (match := SAIF_NET.match(line)):
                nets[unescape(match.group(1))] = int(match.group(5))
            elif match := SAIF_HEADER.match(line):
                header[match.group(1)] = match.group(2).strip()
    if header.get("TIMESCALE") not in TIMESCALES_S or "DURATION" not in header:
        raise BreakdownError(f"{path}: no timescale or duration")
    if not nets:
        raise BreakdownError(f"{path}: no nets")
    seconds = int(header["DURATION"]) * TIMESCALES_S[header["TIMESCALE"]]
    return nets, seconds


# CLOCK NETWORK
def trace_clocks(cells):
    """Follows every clock from its port through buffers, muxes and gates to the clock pins of the sinks.

    Returns the tree nodes (port, mux or gate), each with its buffers, depth, sinks and the nodes below it.
    """
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, master, pin))
    nodes = {}
    pending = deque((port, port, None) for port in CLOCK_PORTS)
    while pending:
        node, net, parent = pending.popleft()
        tree = {"net": net, "parent": parent, "buffers": [], "depth": 0, "flops": [], "latches": [], "macros": [],
                "children": [], "other": []}
        nodes[node] = tree
        front = [(net, 0)]
        while front:
            current, depth = front.pop()
            for name, master, pin in loads.get(current, []):
                if MACRO.match(master):
                    tree["macros"].append(name)
                elif FLOP.match(master) and pin == "CLK":
                    tree["flops"].append(name)
                    tree["depth"] = max(tree["depth"], depth)
                elif LATCH.match(master) and pin == "GATE_N":
                    tree["latches"].append(name)
                elif GATE.match(master) and pin == "CLK" or name in (CORE_MUX, RING_MUX) and pin in ("A0", "A1"):
                    tree["children"].append(name)
                    if name not in nodes and all(item[0] != name for item in pending):
                        output = cells[name][1].get("GCLK" if GATE.match(master) else "X")
                        pending.append((name, output, node))
                    tree["depth"] = max(tree["depth"], depth)
                elif BUFFER.match(master) and pin == "A":
                    tree["buffers"].append(name)
                    front.append((cells[name][1]["X" if "X" in cells[name][1] else "Y"], depth + 1))
                else:
                    tree["other"].append(f"{name}/{pin}")
    return nodes


def tree_rows(nodes):
    """Groups the tree nodes into the rows of the clock table."""
    rows = {}

    def row(label):
        return rows.setdefault(label, {"nodes": [], "cells": []})

    for node, tree in nodes.items():
        if node == "clk":
            label = "clk to the clock mux"
        elif node == CORE_MUX:
            label = "always-on branch"
        elif node in ("ring_clk", RING_MUX):
            label = "ring_clk"
        elif node == "tck":
            label = "tck"
        elif match := REGION_GATE.match(node):
            label = match.group(1)
        elif LEAF_GATE.match(node):
            label = "leaf gates"
        else:
            label = f"other ({node})"
        entry = row(label)
        entry["nodes"].append(node)
        entry["cells"].extend(tree["buffers"])
        if node not in CLOCK_PORTS and node != CORE_MUX:
            entry["cells"].append(node)
    # The core mux heads the trunk row, which ends at it; its tree is the always-on branch.
    if CORE_MUX in nodes:
        row("clk to the clock mux")["cells"].append(CORE_MUX)
    return rows


# ACTIVITY
def flop_activity(cells, rows, nets, seconds, saif):
    """Clock pulses per second and Q toggles of every flop; a net the SAIF lacks fails."""
    activity = {}
    missing = set()
    for name, row in rows.items():
        if not FLOP.match(row[0]):
            continue
        clock_net = row[5]
        q_net = cells[name][1].get("Q")
        if not clock_net or clock_net not in nets:
            missing.add(clock_net or f"{name}/CLK")
            continue
        if q_net is None:
            raise BreakdownError(f"{name}: no net on Q")
        if q_net not in nets:
            missing.add(q_net)
            continue
        activity[name] = (nets[clock_net] / 2 / seconds, nets[q_net])
    if missing:
        raise BreakdownError(f"{saif} has no activity for {len(missing)} nets at flop pins, "
                             f"e.g. {', '.join(sorted(missing)[:3])}")
    return activity


def clock_pin_energy(rows, activity):
    """Internal energy per clock pulse of each flop master, from the flops whose Q did not toggle in the window."""
    samples = defaultdict(list)
    for name, (pulses, q_toggles) in activity.items():
        if q_toggles <= QUIET_TOGGLES and pulses > 0:
            samples[rows[name][0]].append(rows[name][1] / pulses)
    return {master: (statistics.median(values), len(values)) for master, values in samples.items()}


def clock_pin_power(rows, activity, energy):
    power = {}
    for name, (pulses, _) in activity.items():
        master, internal = rows[name][0], rows[name][1]
        if master in energy:
            power[name] = min(internal, energy[master][0] * pulses)
    return power


# GROUPS
def unit_of(name):
    return name.split(".")[0] if "." in name else None


def top_kind(name):
    kind = re.sub(r"_?\d.*$", "", name)
    return kind if kind else "synthesized logic"


def attribute_logic(cells, clock_cells):
    """Gives each top-level data-path cell the unit of the nearest named cell it feeds, by a search backwards from
    the inputs of the named cells. Scan and clock pins are not followed."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    owner = {}
    front = deque()
    for name in sorted(cells):
        unit = unit_of(name)
        if unit:
            front.append((name, unit))
    while front:
        name, unit = front.popleft()
        for pin, net in cells[name][1].items():
            if pin in OUTPUTS or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            driver = drivers.get(net)
            if driver and unit_of(driver) is None and driver not in owner and driver not in clock_cells:
                owner[driver] = unit
                front.append((driver, unit))
    return owner


def category(name, master, clock_cells):
    if MACRO.match(master):
        return "macro"
    if name in clock_cells:
        return "clock"
    if FLOP.match(master) or LATCH.match(master):
        return "sequential"
    return "combinational"


def register_group(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


# TABLES
def table(headers, body, aligns=None):
    """A reStructuredText simple table."""
    text = [[str(cell) for cell in line] for line in body]
    widths = [max(len(headers[index]), *(len(line[index]) for line in text)) if text else len(headers[index])
              for index in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)),
             rule]
    lines += ["  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(line, aligns, widths)) for line in text]
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def section(title, level="-"):
    return f"{title}\n{level * len(title)}\n"


def unit_table(rows, clock_cells, owner):
    units = defaultdict(lambda: defaultdict(float))
    for name, (master, internal, switching, leakage, total, clock_net) in rows.items():
        unit = unit_of(name)
        column = category(name, master, clock_cells)
        if unit is None and column == "clock":
            unit = "clock trees (top level)"
        elif unit is None and name in owner:
            unit = owner[name]
            column = "attributed"
        elif unit is None:
            unit = "top level, no unit"
        units[unit][column] += total
        units[unit]["total"] += total
    columns = ("sequential", "combinational", "attributed", "clock", "macro", "total")
    body = [[unit, *(mw(units[unit][column]) for column in columns)]
            for unit in sorted(units, key=lambda unit: -units[unit]["total"])]
    body.append(["all", *(mw(sum(units[unit][column] for unit in units)) for column in columns)])
    return table(["unit", "seq mW", "comb mW", "top logic mW", "clock mW", "macro mW", "total mW"], body)


def group_check(rows, clock_cells, report):
    """Compares the split of this script with the report's own groups of the same window."""
    sums = defaultdict(float)
    for name, row in rows.items():
        sums[category(name, row[0], clock_cells)] += row[4]
    pairs = (("sequential", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"),
             ("macro", "Macro"))
    body = [[mine, mw(sums[mine]), f"{report['groups'][theirs][3] * 1e3:.3f}"] for mine, theirs in pairs]
    body.append(["total", mw(sum(sums.values())), f"{report['groups']['Total'][3] * 1e3:.3f}"])
    return table(["group", "this split mW", "power report mW"], body)


def clock_table(nodes, rows, clock_rows, pin_power, nets, seconds):
    body = []
    for label, entry in clock_rows.items():
        trees = [nodes[node] for node in entry["nodes"]]
        gates = [cell for cell in entry["cells"] if GATE.match(rows[cell][0]) or cell in (CORE_MUX, RING_MUX)]
        buffers = [cell for cell in entry["cells"] if cell not in gates]
        flops = [flop for tree in trees for flop in tree["flops"]]
        macros = len({macro for tree in trees for macro in tree["macros"]})
        power = sum(rows[cell][4] for cell in entry["cells"])
        pins = sum(pin_power.get(flop, 0.0) for flop in flops)
        depth = max(tree["depth"] for tree in trees)
        rates = [nets[tree["net"]] / 2 / seconds * PERIOD_NS * 1e-9 for tree in trees if tree["net"] in nets]
        rate = f"{statistics.mean(rates):.3f}" if rates else "n/a"
        body.append([label, len(gates), len(buffers), depth, len(flops), macros, rate, mw(power), mw(pins),
                     mw(power + pins)])
    total = [sum(float(line[index]) for line in body) for index in (7, 8, 9)]
    body.append(["all", sum(line[1] for line in body), sum(line[2] for line in body), "", sum(line[4] for line in body),
                 sum(line[5] for line in body), "", *(f"{value:.3f}" for value in total)])
    return table(["tree", "gates", "buffers", "levels", "flops", "macros", "pulse rate", "tree mW", "flop CLK mW",
                  "sum mW"], body)


def register_tables(rows, activity, pin_power, seconds):
    groups = defaultdict(lambda: {"bits": 0, "enable": set(), "pulses": 0.0, "toggles": 0, "power": 0.0,
                                  "pins": 0.0})
    for name, (pulses, toggles) in activity.items():
        group = groups[register_group(name)]
        suffix = REGISTER_SUFFIX.search(name)
        group["bits"] += 1
        group["enable"].add(bool(suffix and LOAD_ENABLE.match(suffix.group(1).split("_")[0])))
        group["pulses"] += pulses
        group["toggles"] += toggles
        group["power"] += rows[name][4]
        group["pins"] += pin_power.get(name, 0.0)
    cycles = seconds / (PERIOD_NS * 1e-9)

    def enable(group):
        return {frozenset({True}): "yes", frozenset({False}): "no"}.get(frozenset(group["enable"]), "some")

    def rates(group):
        pulsed = group["pulses"] * seconds
        clock = group["pulses"] * seconds / cycles / group["bits"]
        data = group["toggles"] / pulsed if pulsed else 0.0
        return f"{clock:.3f}", f"{data:.4f}"

    ranked = sorted(groups, key=lambda key: -groups[key]["power"])
    top = [[key, groups[key]["bits"], enable(groups[key]), *rates(groups[key]), mw(groups[key]["power"]),
            mw(groups[key]["pins"])] for key in ranked[:TOP_REGISTERS]]
    units = defaultdict(lambda: {"groups": 0, "bits": 0, "enable": 0, "power": 0.0, "pins": 0.0, "pulses": 0.0,
                                 "toggles": 0})
    for key, group in groups.items():
        unit = units[unit_of(key) or "top level"]
        unit["groups"] += 1
        unit["bits"] += group["bits"]
        unit["enable"] += group["bits"] if enable(group) == "yes" else 0
        for field in ("power", "pins", "pulses", "toggles"):
            unit[field] += group[field]
    per_unit = [[unit, units[unit]["groups"], units[unit]["bits"], units[unit]["enable"], *rates(units[unit]),
                 mw(units[unit]["power"]), mw(units[unit]["pins"])]
                for unit in sorted(units, key=lambda unit: -units[unit]["power"])]
    headers = ["register", "bits", "DFFE", "clock enable", "data change", "power mW", "CLK pin mW"]
    unit_headers = ["unit", "registers", "bits", "DFFE bits", "clock enable", "data change", "power mW", "CLK pin mW"]
    return table(headers, top), table(unit_headers, per_unit)


def added_cells_table(rows):
    kinds = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if unit_of(name) is None:
            kind = top_kind(name)
            kinds[kind][0] += 1
            kinds[kind][1] += row[4]
    body = [[kind, ROLES.get(kind, "other"), count, mw(power)]
            for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    return table(["name prefix", "kind", "cells", "power mW"], body, ["<", "<", ">", ">"])


def macro_table(rows):
    body = [[name, master.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""), mw(internal), mw(switching),
             mw(leakage), mw(total), clock_net]
            for name, (master, internal, switching, leakage, total, clock_net) in sorted(rows.items())
            if MACRO.match(master)]
    return table(["macro", "size", "internal mW", "switching mW", "leakage mW", "total mW", "clock net"], body,
                 ["<", "<", ">", ">", ">", ">", "<"])


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist as simulated")
    parser.add_argument("--build", required=True, help="folder with NAME.saif, NAME.rpt and breakdown_NAME.csv")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    folder = Path(args.build)

    cells = read_netlist(args.netlist)
    nodes = trace_clocks(cells)
    clock_cells = {cell for label, entry in tree_rows(nodes).items() for cell in entry["cells"]}
    owner = attribute_logic(cells, clock_cells)
    clock_rows = tree_rows(nodes)
    stray = sorted(load for tree in nodes.values() for load in tree["other"])

    windows = {}
    for name in WINDOWS:
        rows = read_csv(folder / f"breakdown_{name}.csv")
        if set(rows) != set(cells):
            extra = sorted(set(rows) ^ set(cells))
            raise BreakdownError(f"breakdown_{name}.csv and {args.netlist} differ in {len(extra)} instances, "
                                 f"e.g. {', '.join(extra[:3])}")
        nets, seconds = read_saif(folder / f"{name}.saif")
        clock_nets = {tree["net"] for tree in nodes.values()} - set(CLOCK_PORTS)
        absent = sorted(net for net in clock_nets if net not in nets)
        if absent:
            raise BreakdownError(f"{name}.saif has no activity for clock nets {', '.join(absent[:3])}")
        activity = flop_activity(cells, rows, nets, seconds, folder / f"{name}.saif")
        try:
            report = power_check.read_report(folder / f"{name}.rpt")
        except power_check.ReportError as error:
            raise BreakdownError(str(error))
        listed = sum(row[4] for row in rows.values())
        reported = report["groups"]["Total"][3]
        if abs(listed - reported) > 1e-3 * reported:
            raise BreakdownError(f"breakdown_{name}.csv adds up to {listed * 1e3:.3f} mW, its power report to "
                                 f"{reported * 1e3:.3f} mW")
        energy = clock_pin_energy(rows, activity)
        windows[name] = (rows, nets, seconds, report, activity, energy, clock_pin_power(rows, activity, energy))

    rows, nets, seconds, report, activity, energy, pin_power = windows[FULL_LOAD]
    text = [section("Power breakdown", "="),
            f"Netlist {args.netlist}, {report['keys']['parasitics']}, typical corner. Activity of each window from "
            f"{folder}, {len(cells)} instances.\n"]

    text.append(section(f"Units in {FULL_LOAD}"))
    text.append("A cell belongs to the unit that begins its name. Synthesized and repair cells at the top level "
                "that feed a unit's cells are counted in its top logic column, by the nearest named cell they feed "
                "(scan and clock pins not followed).\n")
    text.append(unit_table(rows, clock_cells, owner) + "\n")
    text.append("The same cells split as the power report groups them. The report counts the leakage of the "
                "decap cells in its clock group, and this split counts it as combinational.\n")
    text.append(group_check(rows, clock_cells, report) + "\n")

    text.append(section(f"Clock trees in {FULL_LOAD}"))
    quiet = ", ".join(f"{master} {energy[master][0] * 1e15:.1f} fJ from {energy[master][1]} flops"
                      for master in sorted(energy))
    text.append("Tree power is the internal, switching and leakage power of the gates and buffers, which includes "
                "the clock wires and the flops' clock pin capacitance. Flop CLK power is the internal power of "
                "the flops that is due to their clock pin, taken as the median internal energy per clock pulse "
                f"of the flops of a master whose Q did not toggle in the window ({quiet}), times each flop's pulses. "
                "Pulse rate is the clock pulses at the root per clk cycle.\n")
    text.append(clock_table(nodes, rows, clock_rows, pin_power, nets, seconds) + "\n")
    leaf_parents = defaultdict(int)
    for node, tree in nodes.items():
        if LEAF_GATE.match(node):
            leaf_parents[next(label for label, entry in clock_rows.items() if tree["parent"] in entry["nodes"])] += 1
    text.append("Leaf gates by the tree they hang on: "
                + ", ".join(f"{label} {count}" for label, count in sorted(leaf_parents.items())) + ".\n")
    if stray:
        text.append(f"Clock nets also reach {len(stray)} pins that are not clock pins, e.g. {', '.join(stray[:4])}.\n")

    text.append(section(f"Registers in {FULL_LOAD}"))
    text.append("A register is the flops of one name without bit indices. Clock enable is the share of clk cycles "
                "in which its clock pulses, data change the Q toggles per pulse. The load-enable mux in front of "
                "a DFFE flop is synthesized logic and is not in the register's power.\n")
    top, per_unit = register_tables(rows, activity, pin_power, seconds)
    text.append(f"The {TOP_REGISTERS} registers of the highest power:\n")
    text.append(top + "\n")
    text.append("All registers by unit:\n")
    text.append(per_unit + "\n")

    text.append(section(f"Cells added at the top level in {FULL_LOAD}"))
    text.append(added_cells_table(rows) + "\n")

    text.append(section(f"Macros in {FULL_LOAD}"))
    text.append(macro_table(rows) + "\n")

    full_cells = power_check.cells_mw(report)
    for name in IDLE:
        rows, nets, seconds, idle_report, activity, energy, pin_power = windows[name]
        text.append(section(f"Units in {name}"))
        text.append(unit_table(rows, clock_cells, owner) + "\n")
        text.append(group_check(rows, clock_cells, idle_report) + "\n")
    text.append(section("Idle ratio"))
    body = [[name, f"{power_check.cells_mw(windows[name][3]):.3f}", f"{full_cells:.3f}",
             f"{power_check.cells_mw(windows[name][3]) / full_cells:.1%}"] for name in IDLE]
    text.append(table(["window", "cells mW", f"{FULL_LOAD} cells mW", "ratio"], body) + "\n")
    text.append(f"The limit is {power_check.IDLE_LIMIT:.0%} of standard-cell power.\n")

    Path(args.out).write_text("\n".join(text))
    print(f"power_breakdown: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power_breakdown: {error}")
        print("power_breakdown: FAIL")
        sys.exit(1)
