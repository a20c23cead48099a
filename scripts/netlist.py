"""Flat gate-level netlist reader and scan chain tracer for the checks in scripts/."""

import re

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header, _, body = text.partition(");")
        self.module = re.search(r"module\s+(\S+)", header).group(1)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                kind, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            cell = INSTANCE.match(statement)
            if not cell:
                continue
            master, name, connections = cell.groups()
            name = clean(name)
            pins = {pin: clean(net) for pin, net in PIN.findall(connections) if net and not net.startswith("{")}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and not master.startswith("RM_"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cell instances found")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def of_master(self, pattern):
        return sorted(name for name, (master, _) in self.cells.items() if re.match(pattern, master))


class ChainError(Exception):
    pass


def trace_chain(netlist, index):
    """Walk one chain backwards from scan_out[index] to scan_in[index]; flops are returned scan_in first."""
    net = f"scan_out[{index}]"
    inverted = False
    gate = None
    while gate is None:
        if net not in netlist.driver:
            raise ChainError(f"chain {index}: net {net} has no driver")
        cell, _ = netlist.driver[net]
        master = netlist.master(cell)
        if BUFFER.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            net = netlist.pin(cell, "A")
        elif re.match(r"sg13g2_and2_\d+$", master):
            gate = cell
        else:
            raise ChainError(f"chain {index}: scan_out[{index}] is driven through {master} {cell}, not a scan-mode gate")

    flops = []
    latches = []
    net = netlist.pin(gate, "A")
    seen = set()
    while True:
        if net is None:
            raise ChainError(f"chain {index}: open input after {len(flops)} flops")
        if net == f"scan_in[{index}]":
            break
        if net in netlist.inputs:
            raise ChainError(f"chain {index}: reaches port {net} instead of scan_in[{index}]")
        if net not in netlist.driver:
            raise ChainError(f"chain {index}: net {net} has no driver, {len(flops)} flops from scan_out")
        cell, pin = netlist.driver[net]
        if cell in seen:
            raise ChainError(f"chain {index}: loop through {cell}")
        seen.add(cell)
        master = netlist.master(cell)
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(cell)
            net = netlist.pin(cell, "SCD")
        elif LOCKUP.match(master):
            latches.append(cell)
            net = netlist.pin(cell, "D")
        elif BUFFER.match(master):
            net = netlist.pin(cell, "A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = netlist.pin(cell, "A")
        else:
            raise ChainError(f"chain {index}: net {net} is driven by {master} {cell}, {len(flops)} flops from scan_out")
    flops.reverse()
    latches.reverse()
    return {"index": index, "flops": flops, "latches": latches, "gate": gate, "inverted": inverted}


def trace_chains(netlist, count=16):
    chains = [trace_chain(netlist, index) for index in range(count)]
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                raise ChainError(f"flop {flop} is on chains {owner[flop]} and {chain['index']}")
            owner[flop] = chain["index"]
    missing = [flop for flop in netlist.of_master(SCAN_FLOP.pattern) if flop not in owner]
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    return chains
