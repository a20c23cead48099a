#!/usr/bin/env python3
# Writes a copy of a routed SDF in which the clock to read-data arcs of one macro are longer by a fixed amount. With
# the read data arriving after the next clock edge, the BIST delay run must report a fail on that macro.

import argparse
import re

CELL = re.compile(r"^\s*\(INSTANCE (\S+)\)$")
READ_ARC = re.compile(r"^(\s*\(IOPATH A_(?:BIST_)?CLK A_DOUT\[\d+\] )(.*)\)$")
TRIPLE = re.compile(r"\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("--sdf", required=True)
parser.add_argument("--instance", required=True, help="part of the macro's instance name, such as u_ctx_ram1")
parser.add_argument("--extra", type=float, required=True, help="nanoseconds added to each read-data arc")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def later(match):
    fields = [f"{float(field) + arguments.extra:.4f}" if field else "" for field in match.group(1).split(":")]
    return f"({':'.join(fields)})"


instance = None
arcs = 0
with open(arguments.sdf) as reader, open(arguments.out, "w") as writer:
    for line in reader:
        match = CELL.match(line.rstrip("\n"))
        if match:
            instance = match.group(1)
        match = READ_ARC.match(line.rstrip("\n"))
        if match and instance and arguments.instance in instance.replace("\\", ""):
            line = f"{match.group(1)}{TRIPLE.sub(later, match.group(2))})\n"
            arcs += 1
        writer.write(line)

if arcs == 0:
    raise SystemExit(f"no read-data arc of an instance matching {arguments.instance}")
print(f"late read: {arcs} arcs of {arguments.instance} made {arguments.extra} ns longer in {arguments.out}")
