#!/usr/bin/env python3
"""Scan chain order of a layout netlist, for the hand-off to chip integration."""

import argparse
import sys

import netlist as netlist_reader


def latch_predecessor(design, latch):
    """The flop whose output feeds a lockup latch, through buffers and inverters, or None at the chain's input."""
    net = design.pin(latch, "D")
    while net in design.driver:
        cell, pin = design.driver[net]
        master = design.master(cell)
        if netlist_reader.SCAN_FLOP.match(master) and pin == "Q":
            return cell
        if not (netlist_reader.BUFFER.match(master) or netlist_reader.INVERTER.match(master)):
            raise netlist_reader.ChainError(f"lockup latch {latch} is fed by {master} {cell}")
        net = design.pin(cell, "A")
    return None


def ordered(design, chain):
    """Flops and lockup latches from scan_in to scan_out."""
    after = {}
    for latch in chain["latches"]:
        after.setdefault(latch_predecessor(design, latch), []).append(latch)
    elements = [("lockup", latch) for latch in after.get(None, [])]
    for flop in chain["flops"]:
        elements.append(("flop", flop))
        elements.extend(("lockup", latch) for latch in after.get(flop, []))
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    design = netlist_reader.Netlist(args.netlist)
    try:
        chains = netlist_reader.trace_chains(design, args.chains)
        orders = [ordered(design, chain) for chain in chains]
    except netlist_reader.ChainError as error:
        print(f"chain_report: FAIL, {error}")
        return 1

    lengths = [len(chain["flops"]) for chain in chains]
    latches = sum(len(chain["latches"]) for chain in chains)
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    inverted = [chain["index"] for chain in chains if chain["inverted"]]

    # SUMMARY
    lines = [
        f"Scan chains of {design.module}, traced from {args.netlist} by scripts/chain_report.py.",
        "",
        f"{'chain':>5}  {'input':<12}  {'output':<13}  {'flops':>5}  {'lockup latches':>14}",
    ]
    for chain in chains:
        index = chain["index"]
        lines.append(f"{index:>5}  {f'scan_in[{index}]':<12}  {f'scan_out[{index}]':<13}  "
                     f"{len(chain['flops']):>5}  {len(chain['latches']):>14}")
    lines += [
        "",
        f"{sum(lengths)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
        f"(spread {spread:.2f}%), {latches} lockup latches, "
        + (f"chains {inverted} invert." if inverted else "no chain inverts."),
        "",
    ]

    # ORDER
    lines += [
        "Each chain is listed from scan_in to scan_out. Position 0 is the flop next to scan_in, so the first bit",
        "shifted in ends in the last flop of the list. A lockup latch adds no shift cycle and is listed between",
        "the flops that it separates.",
    ]
    for chain, elements in zip(chains, orders):
        lines += ["", f"chain {chain['index']}"]
        position = 0
        for kind, name in elements:
            if kind == "flop":
                lines.append(f"{position:>6}  {name}")
                position += 1
            else:
                lines.append(f"{'':>6}  {name} (lockup latch)")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chain_report: {sum(lengths)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"spread {spread:.2f}%, {latches} lockup latches, written to {args.out}")
    return 0 if not inverted else 1


if __name__ == "__main__":
    sys.exit(main())
