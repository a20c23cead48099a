#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from netlist import Netlist

# Cells whose outputs end a fan-in cone: registers, latches, clock gates and macros.
STATE = re.compile(r"sg13g2_(s?dfr\w*|dll\w*|dlh\w*|s?lgcp\w*)$|RM_")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
CONSTANT_PINS = {"L_HI", "L_LO"}
OUTPUTS = {"X", "Y", "L_HI", "L_LO"}


def cone(netlist, start_nets):
    """Combinational cells behind the start nets, and the nets where the cone meets state, ports or constants."""
    cells = set()
    leaves = set()
    pending = list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs or net not in netlist.driver:
            leaves.add(net)
            continue
        cell, _ = netlist.driver[net]
        master = netlist.master(cell)
        if STATE.match(master):
            leaves.add(net)
            continue
        cells.add(cell)
        for pin, input_net in netlist.cells[cell][1].items():
            if pin not in ("X", "Y") and pin not in CONSTANT_PINS:
                pending.append(input_net)
    return cells, leaves


def skip_buffers(netlist, net):
    """The net behind any plain buffers."""
    while net in netlist.driver:
        cell, _ = netlist.driver[net]
        if not BUFFER.match(netlist.master(cell)):
            break
        net = netlist.pin(cell, "A")
    return net


def dead_cells(netlist, cut_pins):
    """Combinational cells of the netlist that drive no load once the given input pins are disconnected."""
    loads = {net: set(items) for net, items in netlist.loads.items()}
    for cell, pin in cut_pins:
        loads[netlist.pin(cell, pin)].discard((cell, pin))
    dead = set()
    pending = [netlist.pin(cell, pin) for cell, pin in cut_pins]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in netlist.outputs or net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if cell in dead or STATE.match(netlist.master(cell)):
            continue
        outputs = [n for p, n in netlist.cells[cell][1].items() if p in ("X", "Y")]
        if any(loads.get(n) or n in netlist.outputs for n in outputs):
            continue
        dead.add(cell)
        for pin, input_net in netlist.cells[cell][1].items():
            if pin not in ("X", "Y") and pin not in CONSTANT_PINS:
                loads.get(input_net, set()).discard((cell, pin))
                pending.append(input_net)
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout that takes the patch")
    parser.add_argument("--registers", required=True, help="file of register name patterns whose logic changed")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="patch file for the layout step")
    args = parser.parse_args()

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    synth = Netlist(args.synth)
    layout = Netlist(args.layout)

    # REGISTERS
    registers = sorted(name for name, (master, _) in synth.cells.items()
                       if STATE.match(master) and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(r, p) for r in registers)]
    if not registers or unmatched:
        sys.exit(f"eco_cone: no register for {' '.join(unmatched) or 'any pattern'}")
    missing = [r for r in registers if r not in layout.cells]
    if missing:
        sys.exit(f"eco_cone: {len(missing)} registers are not in the layout, first {missing[0]}")

    # NEW CONE
    data_nets = {r: synth.pin(r, "D") for r in registers}
    cells, leaves = cone(synth, [skip_buffers(synth, n) for n in data_nets.values()])
    cells = {c for c in cells if not BUFFER.match(synth.master(c))}

    # Each leaf is a register, clock gate or macro output, or a port, found in the layout by name.
    boundary = {}
    for net in sorted(leaves):
        if net in synth.inputs:
            if net not in layout.inputs:
                sys.exit(f"eco_cone: port {net} is not in the layout")
            boundary[net] = ("port", net)
            continue
        if net not in synth.driver:
            sys.exit(f"eco_cone: net {net} of the cone has no driver")
        cell, pin = synth.driver[net]
        if cell not in layout.cells:
            sys.exit(f"eco_cone: {cell} ({synth.master(cell)}) that the cone reads is not in the layout")
        layout_net = layout.pin(cell, pin)
        if layout_net is None:
            sys.exit(f"eco_cone: {cell}/{pin} is unconnected in the layout")
        boundary[net] = ("pin", f"{cell}/{pin}")

    # Patch nets are the cone's own outputs; every other net is a boundary net of the layout.
    names = {}
    for index, cell in enumerate(sorted(cells)):
        names[cell] = f"{args.prefix}_{index}"
    net_names = {}
    for cell in sorted(cells):
        for pin, net in synth.cells[cell][1].items():
            if pin in OUTPUTS and net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    def resolve(net):
        net = skip_buffers(synth, net)
        if net in net_names:
            return "new", net_names[net]
        if net in boundary:
            return boundary[net]
        sys.exit(f"eco_cone: net {net} is neither in the cone nor on its boundary")

    # OLD CONE
    dead = dead_cells(layout, [(r, "D") for r in registers])

    # PATCH FILE
    lines = []
    for cell in sorted(cells):
        master, pins = synth.cells[cell]
        lines.append(f"cell\t{names[cell]}\t{master}\t{cell}")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                lines.append(f"pin\t{names[cell]}\t{pin}\tnew\t{net_names[net]}")
                continue
            kind, name = resolve(net)
            lines.append(f"pin\t{names[cell]}\t{pin}\t{kind}\t{name}")
    for register in registers:
        kind, name = resolve(data_nets[register])
        lines.append(f"data\t{register}\t{kind}\t{name}")
    for cell in sorted(dead):
        lines.append(f"remove\t{cell}\t{layout.master(cell)}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    # SIZE
    old_nets = {layout.pin(r, "D") for r in registers}
    for cell in dead:
        old_nets.update(net for net in layout.cells[cell][1].values())
    touched = set(net_names.values()) | {b[1] for b in boundary.values() if b[0] == "port"}
    touched |= {layout.pin(*b[1].split("/")) for b in boundary.values() if b[0] == "pin"} | old_nets
    print(f"eco_cone: {len(registers)} registers, {len(cells)} cells added, {len(dead)} cells removed, "
          f"{len(touched)} nets changed ({len(net_names)} new, {len(boundary)} read, "
          f"{len(old_nets)} of the old cone)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
