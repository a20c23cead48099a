#!/usr/bin/env python3
"""Switching activity of a layout netlist over the windows of the power runs, as SAIF files for the power report."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import gate_bench

PROJECT = gate_bench.PROJECT
BENCH_FILES = [PROJECT / "tb" / "cabac_dec_tb.sv", PROJECT / "tb" / "gate" / "power_window.sv",
               PROJECT / "tb" / "gate" / "power_bist_watch.sv"]
TOP = "cabac_dec_tb"
SCOPE = "cabac_dec_tb/dut"
PERIOD_NS = json.loads((PROJECT / "design.json").read_text())["clocks"][0]["period_ns"]
MACRO_COUNT = 13
QUIET_STARVED = 1
QUIET_BETWEEN = 2

WINDOW_LINE = re.compile(r"^WINDOW (\w+) ([\d.]+)(?: (\S+))?$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r"^\((TIMESCALE|DURATION) ([^)]*)\)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
FLOP = re.compile(r"sg13g2_s?dfr")
ROOT_GATE = re.compile(r"u_cg_(\w+)\.u_cell$")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escape(name):
    return re.sub(r"([\[\].\\/])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SIMULATION
def simulate(work, netlist, test, window=None, timeout=900):
    """Runs one bench run on the netlist, with an activity window if given; returns exit code, lines and seconds."""
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    if window:
        (work / "activity.saif").unlink(missing_ok=True)
        environment.update(ACTIVITY_FILE=str(work / "activity.saif"), ACTIVITY_SCOPE=SCOPE.replace("/", "."),
                           ACTIVITY_FROM_NS=f"{window[0]:.3f}", ACTIVITY_TO_NS=f"{window[1]:.3f}")
    command = [str(gate_bench.SIMULATE), str(work / "sim"), TOP, str(netlist), *map(str, BENCH_FILES),
               f"+test={test}", f"+period_ns={PERIOD_NS}"]
    log = work / "sim.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment, cwd=PROJECT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, log.read_text(errors="replace").splitlines(), time.monotonic() - start


def failures(lines):
    return [line for line in lines if "BENCH FAIL" in line or line.startswith(("ERROR", "FATAL", "%Error"))]


def events(lines):
    found = {}
    for line in lines:
        match = WINDOW_LINE.match(line.strip())
        if match:
            found.setdefault(match.group(1), []).append((float(match.group(2)), match.group(3)))
    return found


# WINDOWS
def windows_of(test, lines):
    """Picks the windows of one full run from its WINDOW and FIGURE lines: name -> (from_ns, to_ns, start event)."""
    found = events(lines)
    figures = dict(match.groups() for match in map(FIGURE_LINE.match, lines) if match)
    if test == "workload":
        if "input_first" not in found or "slice_end" not in found:
            raise ValueError("workload: no input or no slice end seen")
        return {"workload": (found["input_first"][0][0], found["slice_end"][-1][0], "input_first")}
    if test == "idle":
        starts, ends = found.get("quiet_start", []), found.get("quiet_end", [])
        if len(starts) <= QUIET_BETWEEN or len(ends) <= QUIET_BETWEEN:
            raise ValueError(f"idle: {len(starts)} quiet windows seen, {QUIET_BETWEEN + 1} expected")
        if "idle_start_ns" not in figures or abs(float(figures["idle_start_ns"]) - starts[QUIET_STARVED][0]) > 1.0:
            raise ValueError("idle: the starved window does not start at the bench's idle_start_ns")
        return {"idle_starved": (starts[QUIET_STARVED][0], ends[QUIET_STARVED][0], "quiet_start"),
                "idle_between": (starts[QUIET_BETWEEN][0], ends[QUIET_BETWEEN][0], "quiet_start")}
    if test == "bist":
        # The first run that starts all 13 macros at once; the later runs of the bench are partial or aborted.
        started = {}
        for moment, macro in found.get("bist_on", []):
            started.setdefault(moment, set()).add(macro)
        full = [moment for moment, macros in sorted(started.items()) if len(macros) == MACRO_COUNT]
        if not full:
            raise ValueError(f"bist: no run started all {MACRO_COUNT} macros at once")
        start = full[0]
        ends = {}
        for moment, macro in found.get("bist_off", []):
            if moment > start and macro not in ends:
                ends[macro] = moment
        if len(ends) != MACRO_COUNT:
            raise ValueError(f"bist: {len(ends)} of {MACRO_COUNT} macros left BIST after the full run started")
        return {"bist": (start, max(ends.values()), "bist_on")}
    raise ValueError(f"unknown run {test}")


# PIN ACTIVITY
def read_net_saif(path):
    header = {}
    nets = {}
    for line in open(path):
        line = line.strip()
        match = SAIF_NET.match(line)
        if match:
            nets[unescape(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            continue
        match = SAIF_HEADER.match(line)
        if match:
            header[match.group(1)] = match.group(2).strip()
    return header, nets


def read_cells(path):
    """Cell instances of a flat netlist with the net on every pin, bus pins of the macros bit by bit."""
    body = open(path).read().partition(");")[2]
    cells = {}
    for statement in body.split(";"):
        cell = INSTANCE.match(statement)
        if not cell:
            continue
        master, name, connections = cell.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    if not cells:
        raise ValueError(f"{path}: no cell instances found")
    return cells


def write_pin_saif(path, header, nets, cells):
    """Gives every cell pin the activity of its net, since the power report reads activity by pin."""
    annotated = 0
    missing = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(PROGRAM_NAME "power_activity")\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        top, dut = SCOPE.split("/")
        out.write(f"(INSTANCE {top}\n(INSTANCE {dut}\n(NET\n")
        for net, (low, high, unknown, toggles) in nets.items():
            out.write(f"({escape(net)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
        out.write(")\n")
        for name, (master, pins) in cells.items():
            entries = []
            for pin, net in pins.items():
                if net in nets:
                    low, high, unknown, toggles = nets[net]
                    entries.append(f"({escape(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))")
                elif not re.match(r"\d+'b", net):
                    missing += 1
            if entries:
                annotated += len(entries)
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        out.write(")\n)\n)\n")
    return annotated, missing


def clock_table(nets, cells, cycles):
    """Share of clk edges that reach each root gate's tree and the flops of each unit."""
    rows = []
    for name, (master, pins) in sorted(cells.items()):
        match = ROOT_GATE.match(name)
        if match and pins.get("GCLK") in nets:
            rows.append((f"gate {match.group(1)}", nets[pins["GCLK"]][3] / (2 * cycles)))
    units = {}
    for name, (master, pins) in cells.items():
        if FLOP.match(master) and pins.get("CLK") in nets:
            unit = name.split(".")[0] if "." in name else "top"
            count, edges = units.get(unit, (0, 0))
            units[unit] = (count + 1, edges + nets[pins["CLK"]][3])
    for unit, (count, edges) in sorted(units.items()):
        rows.append((f"flops {unit} ({count})", edges / (2 * cycles * count)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/final.v")
    parser.add_argument("--work", default="build/flow/power")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work).resolve()
    netlist = gate_bench.snapshot(args.netlist, work)
    print(f"netlist {args.netlist}")
    tests = ["workload", "idle", "bist"]

    # FULL RUNS
    # Each run first goes to its end on the netlist, which must pass and which places the windows.
    with ThreadPoolExecutor(args.jobs) as pool:
        full = dict(zip(tests, pool.map(lambda test: simulate(work / f"{test}_full", netlist, test, None, args.timeout),
                                         tests)))
    windows = {}
    problems = []
    for test, (code, lines, seconds) in full.items():
        bad = failures(lines)
        if code != 0 or bad or "BENCH PASS" not in lines:
            reason = bad[0] if bad else (f"exit {code}" if code is not None else "timed out")
            problems.append(f"run {test} on the netlist fails: {reason} (log {work / f'{test}_full' / 'sim.log'})")
            continue
        print(f"run {test}: BENCH PASS in {seconds:.0f} s")
        try:
            windows.update({name: (*window, test) for name, window in windows_of(test, lines).items()})
        except ValueError as error:
            problems.append(str(error))
    if problems:
        print("\n".join(problems))
        print("power_activity: FAIL")
        return 1

    # WINDOWS
    def windowed(name):
        first, last, event, test = windows[name]
        return simulate(work / name, netlist, test, (first, last), args.timeout)

    with ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(windows, pool.map(windowed, windows)))

    cells = read_cells(netlist)
    summary = {}
    for name, (code, lines, seconds) in results.items():
        first, last, event, test = windows[name]
        bad = failures(lines)
        seen = [moment for moment, _ in events(lines).get(event, [])]
        saif = work / name / "activity.saif"
        if bad:
            problems.append(f"{name}: {bad[0]}")
            continue
        if not any(abs(moment - first) < 0.001 for moment in seen):
            problems.append(f"{name}: the window's first event ({event} at {first:.3f} ns) is not seen again")
            continue
        if not saif.is_file():
            problems.append(f"{name}: no activity written (exit {code})")
            continue
        header, nets = read_net_saif(saif)
        if header.get("TIMESCALE") != "1 ps" or abs(int(header.get("DURATION", 0)) - round((last - first) * 1000)) > 1:
            problems.append(f"{name}: activity covers {header.get('DURATION')} at {header.get('TIMESCALE')}, "
                            f"the window is {last - first:.3f} ns")
            continue
        pins, missing = write_pin_saif(work / f"{name}.saif", header, nets, cells)
        unknown = sum(1 for value in nets.values() if value[2] > 0)
        cycles = (last - first) / PERIOD_NS
        summary[name] = {"run": test, "from_ns": first, "to_ns": last, "cycles": round(cycles),
                         "nets": len(nets), "unknown_nets": unknown, "pins": pins, "pins_without_net": missing,
                         "clocks": clock_table(nets, cells, cycles)}
        print(f"{name}: test={test} from {first:.3f} to {last:.3f} ns ({cycles:.0f} clk cycles), {len(nets)} nets, "
              f"{unknown} with unknown time, {pins} pins annotated, {missing} pins without activity, {seconds:.0f} s")

    (work / "windows.json").write_text(json.dumps(summary, indent=1) + "\n")
    if summary:
        names = list(summary)
        print(f"{'clock edges reaching':<34}" + "".join(f"{name:>14}" for name in names))
        for index, (label, _) in enumerate(summary[names[0]]["clocks"]):
            print(f"{label:<34}" + "".join(f"{summary[name]['clocks'][index][1]:>14.3f}" for name in names))
    if problems or len(summary) != len(windows):
        print("\n".join(problems))
        print(f"power_activity: FAIL after {time.monotonic() - start:.0f} s")
        return 1
    print(f"power_activity: PASS, {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
