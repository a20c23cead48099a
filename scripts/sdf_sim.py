"""Netlist copy that carries the SDF delays of its cell outputs, for the delay runs of the gate-level benches.

Escaped flat instance names (u_arith_engine.offset_q[2]$_DFFE_PN0P_) become plain names, every character outside
[A-Za-z0-9_] turned into an underscore, in the netlist and the SDF alike. Net names stay as they are.
"""

import re
from pathlib import Path

INSTANCE = re.compile(r"^( (?:sg13g2_\w+|RM_IHPSG13_\w+) )\\(\S+) ")
SDF_INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)\)$")
UNSAFE = re.compile(r"[^A-Za-z0-9_]")
ESCAPE = re.compile(r"\\(.)")


class MappingError(Exception):
    pass


def plain_netlist(source, target):
    """Writes the netlist with plain instance names and returns the map from the old names."""
    names = {}
    taken = set()
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = INSTANCE.match(line)
            if match:
                old = match.group(2)
                new = UNSAFE.sub("_", old)
                if new in taken:
                    raise MappingError(f"instances {old} and another map to {new}")
                taken.add(new)
                names[old] = new
                line = f"{match.group(1)}{new} {line[match.end():]}"
            writer.write(line)
    nets = set(re.findall(r"\(([A-Za-z_]\w*)[\s)\[]", Path(target).read_text()))
    clashes = sorted(taken & nets)
    if clashes:
        raise MappingError(f"{len(clashes)} new instance names also name a net, first {clashes[0]}")
    return names


def _instance(token, names):
    old = ESCAPE.sub(r"\1", token)
    return names.get(old, old)


def plain_sdf(source, target, names):
    """Writes the SDF with the plain names, and returns what it kept and dropped.

    The unconditional path of every arc stays. Conditional paths, timing checks and wire delays are dropped, and so is
    a cell left without a path.
    """
    counts = {"cells": 0, "paths": 0, "conditional": 0, "checks": 0, "wires": 0}
    with open(source) as reader, open(target, "w") as writer:
        cell = []
        paths = 0

        def flush():
            if paths:
                counts["cells"] += 1
                counts["paths"] += paths
                writer.writelines(cell)

        for line in reader:
            stripped = line.strip()
            if stripped == "(CELL" or line == ")\n":
                flush()
                cell = [line] if stripped == "(CELL" else []
                paths = 0
                if not cell:
                    writer.write(line)
                continue
            if stripped.startswith("(DIVIDER"):
                line = " (DIVIDER /)\n"
            elif stripped.startswith("(IOPATH"):
                paths += 1
            elif stripped.startswith("(COND"):
                counts["conditional"] += 1
                next(reader)
                continue
            elif stripped == "(TIMINGCHECK":
                for check in reader:
                    if check.strip() == ")":
                        break
                    counts["checks"] += 1
                continue
            elif stripped.startswith("(INTERCONNECT"):
                counts["wires"] += 1
                continue
            else:
                match = SDF_INSTANCE.match(line.rstrip("\n"))
                if match:
                    line = f"{match.group(1)}{_instance(match.group(2), names)})\n"
            if cell:
                cell.append(line)
            else:
                writer.write(line)
        flush()
    return counts


IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
# The reset arcs of the flops are left out. The SDF gives RESET_B to Q a fall delay of 0.0000, which as the smallest
# arc at fast let every falling Q pass the next flop of its chain in the same clock edge (run gates-7). The resets
# stand still while the chains shift and the BIST runs.
ASYNC_PINS = {"RESET_B", "SET_B"}


def _value(triple, pick):
    fields = [float(field) for field in triple.split(":") if field]
    return (max if pick == "max" else min)(fields) if fields else None


def output_delays(sdf, pick):
    """Rise and fall delay of every cell output, the largest (max) or smallest (min) over the output's arcs."""
    delays = {}
    instance = None
    with open(sdf) as reader:
        for line in reader:
            match = SDF_INSTANCE.match(line.rstrip("\n"))
            if match:
                instance = match.group(2)
                continue
            match = IOPATH.search(line)
            if not match or match.group(1) in ASYNC_PINS:
                continue
            pin = delays.setdefault(instance, {}).setdefault(match.group(2), [None, None])
            for edge, triple in enumerate((match.group(3), match.group(4) or match.group(3))):
                value = _value(triple, pick)
                if value is None:
                    continue
                if pin[edge] is None or (value > pin[edge] if pick == "max" else value < pin[edge]):
                    pin[edge] = value
    return delays


def delayed_netlist(source, target, delays):
    """Moves the SDF delay of every cell output onto a delayed assignment behind it, and returns the count.

    The simulator's annotator searches the whole flat scope for every SDF cell, which would take about 100 minutes
    here, and cannot read a path to one bit of a macro bus. A macro's bus output is a concatenation with the highest
    bit first.
    """
    assigns = []
    lines = []
    first = None
    instance = []
    current = None

    def delayed(pin, net, delay):
        wire = f"sdf_delay_{len(assigns)}"
        rise, fall = delay
        assigns.append((wire, f" assign #({rise:.4f}, {fall:.4f}) {net} = {wire};\n"))
        return wire

    def single(match):
        pin, net = match.group(1), match.group(2).strip()
        if pin not in current or not net or None in current[pin]:
            return match.group(0)
        return f".{pin}({delayed(pin, net, current[pin])})"

    def bus(match):
        pin = match.group(1)
        nets = [net.strip() for net in match.group(2).split(",")]
        wires = []
        for position, net in enumerate(nets):
            bit = f"{pin}[{len(nets) - 1 - position}]"
            wires.append(delayed(bit, net, current[bit]) if net and bit in current and None not in current[bit] else net)
        return f".{pin}({{{', '.join(wires)}}})"

    with open(source) as reader:
        for line in reader:
            start = re.match(r"^ (\w+) (\S+)\s+\(", line)
            if start and first is None:
                first = len(lines)
            if start and start.group(2) in delays:
                current = delays[start.group(2)]
            if current is None:
                if line.startswith("endmodule"):
                    lines.extend(statement for _, statement in assigns)
                lines.append(line)
                continue
            instance.append(line)
            if line.rstrip().endswith(");"):
                text = "".join(instance)
                text = re.sub(r"\.(\w+)\(\{([^{}]*)\}\)", bus, text)
                text = PIN.sub(single, text)
                lines.append(text)
                instance = []
                current = None
    lines[first:first] = [f" wire {wire};\n" for wire, _ in assigns]
    with open(target, "w") as writer:
        writer.write("`timescale 1ns/1ps\n")
        writer.writelines(lines)
    return len(assigns)
