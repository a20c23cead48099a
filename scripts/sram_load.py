#!/usr/bin/env python3
"""Load on the SRAM read-data pins from the routed netlist and its extraction."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_FF = 64.0                     # the SRAM datasheet's load limit on A_DOUT
MACRO_COUNT = 13
MACRO_CELL = re.compile(r"^RM_IHPSG13_\dP_(\d+)x(\d+)_")
DATA_PIN = "A_DOUT"
SHOWN = 5

VERILOG_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\[\d+(?::\d+)?\])|([(){},.;]))")
SKIPPED_STATEMENTS = {"module", "input", "output", "inout", "wire", "endmodule"}
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
LIBERTY_UNITS_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
NUMBER = r"([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)"


class CheckError(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: file missing")
    return path


# NETLIST
def verilog_tokens(path):
    text = re.sub(r"//[^\n]*", "", existing(path).read_text())
    position = 0
    tokens = []
    end = len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot parse {text[position:position + 40].strip()!r}")
        escaped, name, constant, select, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif select:
            tokens.append(("select", select))
        else:
            tokens.append(("symbol", symbol))
        position = match.end()
    return tokens


def statements(path):
    current = []
    for token in verilog_tokens(path):
        if token == ("symbol", ";"):
            yield current
            current = []
        elif token == ("name", "endmodule") and not current:
            continue
        else:
            current.append(token)
    if current:
        raise CheckError(f"{path}: statement without ';' at the end")


def expression(tokens, start, path):
    """A connection as a list of net names, most significant bit first; None stands for a constant."""
    kind, value = tokens[start]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position = start + 1
        while True:
            part, position = expression(tokens, position, path)
            bits.extend(part)
            kind, value = tokens[position]
            position += 1
            if value == "}":
                return bits, position
            if value != ",":
                raise CheckError(f"{path}: unexpected {value!r} in a concatenation")
    if kind == "constant":
        return [None], start + 1
    if kind == "name":
        if tokens[start + 1][0] == "select":
            return [value + tokens[start + 1][1]], start + 2
        return [value], start + 1
    raise CheckError(f"{path}: unexpected {value!r} in a connection")


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), and the names of the output ports."""
    instances = {}
    outputs = set()
    for tokens in statements(path):
        if tokens and tokens[0][1] == "output":
            outputs.update(value for kind, value in tokens[1:] if kind == "name")
        if not tokens or tokens[0][1] in SKIPPED_STATEMENTS:
            continue
        if tokens[0][1] == "assign":
            raise CheckError(f"{path}: assign statements are not read")
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2][1] != "(":
            raise CheckError(f"{path}: cannot parse statement {' '.join(value for _, value in tokens[:6])}")
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != "." or tokens[position + 1][0] != "name" or tokens[position + 2][1] != "(":
                raise CheckError(f"{path}: cannot parse the connections of {name}")
            pin = tokens[position + 1][1]
            if tokens[position + 3][1] == ")":
                pins[pin] = []
                position += 4
                continue
            nets, position = expression(tokens, position + 3, path)
            if tokens[position][1] != ")":
                raise CheckError(f"{path}: cannot parse pin {pin} of {name}")
            pins[pin] = nets
            position += 1
        instances[name] = (cell, pins)
    return instances, outputs


# LIBERTY
def read_liberty(path):
    """Input pin capacitance in fF as cell -> {pin: cap}."""
    text = existing(path).read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*" + NUMBER + r"\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() not in LIBERTY_UNITS_FF:
        raise CheckError(f"{path}: no capacitive_load_unit")
    scale = float(unit.group(1)) * LIBERTY_UNITS_FF[unit.group(2).lower()]
    cells = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = block.split(")", 1)[0].strip().strip('"')
        pins = {}
        # A scan cell's test_cell group repeats its pins without capacitance.
        block = re.split(r"\n\s*test_cell\s*\(", block)[0]
        for pin_block in re.split(r"\n\s*pin\s*\(", block)[1:]:
            pin = pin_block.split(")", 1)[0].strip().strip('"')
            if not re.search(r"direction\s*:\s*\"?input", pin_block):
                continue
            values = [float(value) for value in re.findall(r"\b(?:capacitance|rise_capacitance|fall_capacitance)\s*:\s*" + NUMBER, pin_block)]
            if not values:
                raise CheckError(f"{path}: input {cell}/{pin} has no capacitance")
            pins[pin] = max(values) * scale
        cells[cell] = pins
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


# PARASITICS
def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_spef(path, wanted):
    """Total capacitance in fF of the wanted nets. Only the header, the name map and the net headers are read."""
    index = {}
    totals = {}
    scale = None
    in_map = False
    with existing(path).open() as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS_FF:
                    raise CheckError(f"{path}:{number}: cannot parse {line!r}")
                scale = float(fields[1]) * UNITS_FF[fields[2].upper()]
            elif line == "*NAME_MAP":
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"^\*(\d+)\s+(\S+)$", line)
                if not match:
                    if line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                        in_map = False
                        continue
                    raise CheckError(f"{path}:{number}: cannot parse {line!r}")
                name = spef_name(match.group(2))
                if name in wanted:
                    index["*" + match.group(1)] = name
            elif line.startswith("*D_NET"):
                in_map = False
                match = re.match(r"^\*D_NET\s+(\S+)\s+" + NUMBER + r"$", line)
                if not match:
                    raise CheckError(f"{path}:{number}: cannot parse {line!r}")
                reference = match.group(1)
                name = index.get(reference) if reference.startswith("*") else spef_name(reference)
                if name in wanted:
                    if scale is None:
                        raise CheckError(f"{path}: *D_NET before *C_UNIT")
                    totals[name] = float(match.group(2)) * scale
    return totals


# CHECK
def data_nets(instances, problems, expected):
    """(macro instance, bit, net) for every A_DOUT bit of every macro."""
    macros = {name: entry for name, entry in instances.items() if MACRO_CELL.match(entry[0])}
    if len(macros) != expected:
        problems.append(f"{len(macros)} SRAM macros in the netlist, {expected} expected")
    found = []
    for name, (cell, pins) in sorted(macros.items()):
        width = int(MACRO_CELL.match(cell).group(2))
        nets = pins.get(DATA_PIN)
        if nets is None:
            problems.append(f"{name}: {DATA_PIN} not connected")
            continue
        if len(nets) != width:
            problems.append(f"{name}: {DATA_PIN} has {len(nets)} bits, {cell} has {width}")
            continue
        for bit, net in enumerate(reversed(nets)):
            if net is None:
                problems.append(f"{name}/{DATA_PIN}[{bit}]: tied to a constant")
            else:
                found.append((name, bit, net))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="extraction at the slow corner")
    parser.add_argument("--liberty", required=True, help="standard cells at the slow corner")
    parser.add_argument("--macros", type=int, default=MACRO_COUNT)
    parser.add_argument("--limit", type=float, default=LIMIT_FF, help="fF")
    arguments = parser.parse_args()

    try:
        instances, outputs = read_netlist(arguments.netlist)
        library = read_liberty(arguments.liberty)
        problems = []
        bits = data_nets(instances, problems, arguments.macros)

        users = {}
        wanted = {net for _, _, net in bits}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net in wanted:
                        users.setdefault(net, []).append((name, cell, pin))
        wires = read_spef(arguments.spef, wanted)
    except CheckError as error:
        print(f"sram load: FAIL: {error}")
        return 1
    except IndexError:
        print(f"sram load: FAIL: {arguments.netlist}: a statement ends early")
        return 1

    loads = []
    for macro, bit, net in bits:
        pin_cap = 0.0
        drivers = 0
        for name, cell, pin in users.get(net, []):
            if MACRO_CELL.match(cell) and pin == DATA_PIN:
                drivers += 1
                continue
            if cell not in library:
                problems.append(f"{net}: load {name}/{pin} is a {cell}, which the Liberty does not hold")
                continue
            if pin not in library[cell]:
                problems.append(f"{net}: {cell}/{pin} is not an input in the Liberty")
                continue
            pin_cap += library[cell][pin]
        if net.split("[")[0] in outputs:
            problems.append(f"{net}: reaches an output port, whose load is not counted")
        if drivers != 1:
            problems.append(f"{net}: driven by {drivers} read-data pins")
        if net not in wires:
            problems.append(f"{macro}/{DATA_PIN}[{bit}]: net {net} not in the extraction")
            continue
        loads.append((wires[net] + pin_cap, wires[net], pin_cap, f"{macro}/{DATA_PIN}[{bit}]", net))

    loads.sort(reverse=True)
    print(f"sram load: {len(loads)} read-data nets, limit {arguments.limit:.1f} fF")
    print(f"{'total fF':>9} {'wire fF':>8} {'pins fF':>8}  pin (net)")
    for total, wire, pin_cap, pin, net in loads[:SHOWN]:
        print(f"{total:9.2f} {wire:8.2f} {pin_cap:8.2f}  {pin} ({net})")
    over = [entry for entry in loads if entry[0] > arguments.limit]
    for total, _, _, pin, _ in over:
        problems.append(f"{pin}: {total:.2f} fF over {arguments.limit:.1f} fF")
    if not loads:
        problems.append("no read-data net measured")
    for problem in problems:
        print(f"  {problem}")
    print(f"sram load: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
