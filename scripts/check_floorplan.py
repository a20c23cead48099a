#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

ASPECT = 1.5
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
CHAIN_SPREAD = 0.02
PIN_EDGES = [
    ("bs_*", "west"),
    ("se_*", "east"),
    ("ring_*", "south"),
    ("tck", "south"), ("trst_n", "south"), ("tms", "south"), ("tdi", "south"), ("tdo", "south"),
    ("scan_*", "south"),
    ("clk", "south centre"), ("rst_n", "south centre"),
]
CENTRE_REACH = 100.0
# Orientation in DEF terms: N is R0, FS is MX, W is R90, E is R270.
MACRO_PLACES = [
    ("u_nbr_ram_top_*", "N", "north outer"),
    ("u_nbr_ram_bot_*", "N", "north inner"),
    ("u_init_ram*", "FS", "south outer"),
    ("u_ctx_ram*", "FS", "south inner"),
    ("u_bsbuf_ram", "N", "north outer"),
    ("u_fifo_ram_*", "E", "east"),
]
STACK_GAP = 120.0
STACKS = [("u_nbr_ram_top_*", "u_nbr_ram_bot_*"), ("u_init_ram*", "u_ctx_ram*")]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def view(kind, name):
    local = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2", kind, name)
    if os.path.exists(local):
        return local
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", library, kind, name)


def sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))

    def body(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()] if match else []

    components = {}
    for entry in body("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            components[words[1]] = (words[2], float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        else:
            components[words[1]] = (words[2], None, None, None)
    pins = {}
    for entry in body("PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            pins.setdefault(words[1], []).append((layer.group(1) if layer else None, float(place.group(1)) / units, float(place.group(2)) / units))
    nets = {}
    for entry in body("NETS"):
        words = entry.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return die, rows, components, pins, nets


def box(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_pending(path):
    keys = {}
    if path:
        for line in open(path):
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and ":" not in fields[0]:
                keys[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pending", help="open items, one key and its reason a line")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    macro_masters = settings["macro_masters"].split()
    sizes = lef_sizes([view("lef", "sg13g2_stdcell.lef")] + [view("lef", master + ".lef") for master in macro_masters])
    die, rows, components, pins, nets = sections(arguments.def_path)
    misses = []
    pending = read_pending(arguments.pending)

    def miss(key, text):
        misses.append(key)
        print(f"{'OPEN' if key in pending else 'MISS'} {key}: {text}")

    # OUTLINE AND UTILIZATION
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    # The flow derives the core from the die and a fixed margin, so the check does the same.
    margin_x, margin_y = (float(value) for value in settings["core_margin"].split())
    core_box = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    aspect = die_width / die_height
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        miss("floorplan_aspect", f"die aspect {aspect:.3f}, target {ASPECT}")
    macros = {name: value for name, value in components.items() if value[0] in macro_masters}
    cells = {name: value for name, value in components.items() if value[0] not in macro_masters and value[0] in sizes}
    cell_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in cells.values())
    macro_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in macros.values())
    utilization = (cell_area + macro_area) / core_area
    print(f"die {die_width:.2f} x {die_height:.2f} um, core {core_box[2] - core_box[0]:.2f} x {core_box[3] - core_box[1]:.2f} um, "
          f"cells {len(cells)} ({cell_area:.0f} um2), macros {len(macros)} ({macro_area:.0f} um2), utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss("floorplan_utilization", f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    unplaced = [name for name, value in components.items() if value[1] is None]
    if unplaced:
        miss("floorplan_placed", f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    # MACROS
    def wrapper_of(name):
        parts = re.split(r"[./]", name.replace("\\", ""))
        named = [part for part in parts if any(fnmatch.fnmatch(part, pattern) for pattern, _, _ in MACRO_PLACES)]
        return named[-1] if named else parts[-1]

    boxes = {name: box(value, sizes) for name, value in macros.items()}
    if len(macros) != 13:
        miss("floorplan_macros", f"{len(macros)} macros, expected 13")
    for name, value in macros.items():
        wrapper = wrapper_of(name)
        expected = [(orientation, where) for pattern, orientation, where in MACRO_PLACES if fnmatch.fnmatch(wrapper, pattern)]
        if not expected:
            miss("floorplan_macros", f"macro {name} has no place in the floorplan")
            continue
        orientation, where = expected[0]
        if value[3] != orientation:
            miss("floorplan_macros", f"macro {wrapper} ({where}) is {value[3]}, expected {orientation}")
        left, bottom, right, top = boxes[name]
        edges = {"north": core_box[3] - top, "south": bottom - core_box[1], "west": left - core_box[0], "east": core_box[2] - right}
        side = where.split()[0]
        if where.endswith("outer") or where in ("west", "east"):
            if edges[side] > 1.0:
                miss("floorplan_macros", f"macro {wrapper} stands {edges[side]:.1f} um off the {side} edge")

    # KEEP-OUTS AND CHANNELS
    halo = float(settings["macro_halo"])
    inside = 0
    for name, value in cells.items():
        master, x, y, _ = value
        width, height = sizes[master]
        for left, bottom, right, top in boxes.values():
            if x < right + halo - 0.01 and x + width > left - halo + 0.01 and y < top + halo - 0.01 and y + height > bottom - halo + 0.01:
                inside += 1
                break
    if inside:
        miss("floorplan_halos", f"{inside} cells inside a macro halo of {halo} um")
    for outer_pattern, inner_pattern in STACKS:
        outer = [boxes[n] for n in boxes if fnmatch.fnmatch(wrapper_of(n), outer_pattern)]
        inner = [boxes[n] for n in boxes if fnmatch.fnmatch(wrapper_of(n), inner_pattern)]
        if not outer or not inner:
            continue
        gap = max(min(b[1] for b in outer) - max(b[3] for b in inner), min(b[1] for b in inner) - max(b[3] for b in outer))
        if gap < STACK_GAP:
            miss("floorplan_channels", f"rows {outer_pattern} and {inner_pattern} stand {gap:.1f} um apart, at least {STACK_GAP} needed")
        low = min(max(b[3] for b in inner), max(b[3] for b in outer))
        high = low + gap
        left = max(min(b[0] for b in outer), min(b[0] for b in inner))
        right = min(max(b[2] for b in outer), max(b[2] for b in inner))
        channel = sorted({r[1] for r in rows if r[1] >= low and r[1] + 3.78 <= high and r[0] < right and r[0] + r[2] > left})
        if len(channel) * 3.78 < 0.75 * (gap - 2 * halo):
            miss("floorplan_channels", f"channel between {outer_pattern} and {inner_pattern} has {len(channel)} rows")
        print(f"channel {outer_pattern} / {inner_pattern}: {gap:.1f} um, {len(channel)} rows")

    # PINS
    for name, places in pins.items():
        if name in ("VDD", "VSS"):
            continue
        layer, x, y = places[0]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = [edge for pattern, edge in PIN_EDGES if fnmatch.fnmatch(name.replace("\\", ""), pattern)]
        if not expected:
            miss("floorplan_pins", f"pin {name} has no edge in the floorplan")
            continue
        if side != expected[0].split()[0]:
            miss("floorplan_pins", f"pin {name} is on the {side} edge, expected {expected[0]}")
        if expected[0].endswith("centre") and abs(x - (die[0] + die[2]) / 2) > CENTRE_REACH:
            miss("floorplan_pins", f"pin {name} is {abs(x - (die[0] + die[2]) / 2):.0f} um from the centre of the south edge")
        if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(limits["routing"]["top_layer"]):
            miss("floorplan_pins", f"pin {name} is on {layer}, above {limits['routing']['top_layer']}")

    # ROUTING LAYERS
    top_signal = settings["signal_layers"].split("-")[-1]
    if top_signal != limits["routing"]["top_layer"]:
        miss("floorplan_layers", f"signal layers end at {top_signal}, the limit is {limits['routing']['top_layer']}")
    supply_layers = re.findall(r"-layer (\w+)", open(os.path.join(os.path.dirname(arguments.settings), "grid.tcl")).read())
    if "TopMetal2" not in supply_layers or limits["routing"]["top_supply_layer"] != "TopMetal2":
        miss("floorplan_layers", f"grid layers {sorted(set(supply_layers))} against the supply limit {limits['routing']['top_supply_layer']}")

    # SCAN CHAINS
    drivers = {}
    loads = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
            if pin in ("Q", "X", "GCLK", "L_HI", "L_LO", "Y"):
                drivers[net] = (instance, pin)
    outputs = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance != "PIN":
                outputs.setdefault(instance, {})[pin] = net
    # The scan-mode gate drives its port directly or through the port's buffer.
    def reaches_port(net, port):
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            visited.add(current)
            if ("PIN", port) in nets.get(current, []):
                return True
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                following = outputs.get(instance, {}).get("X")
                if pin == "A" and master.startswith("sg13g2_buf") and following is not None and following not in visited:
                    frontier.append(following)
        return False

    chain_count = int(settings["scan_chain_count"])
    first_stage = settings["scan_sync_first_stage"].split()
    excluded = settings["scan_exclude"].split()
    lengths = []
    chained = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = next((n for n, terms in nets.items() if ("PIN", port) in terms), None)
        length = 0
        last = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            # Repair may have put buffers and inverter pairs into the chain, so their trees are searched.
            heads = []
            frontier = [net]
            visited = set()
            while frontier and not heads:
                current = frontier.pop(0)
                visited.add(current)
                for instance, pin in loads.get(current, []):
                    master = components.get(instance, ("",))[0]
                    if (pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and master.startswith("sg13g2_dllrq")):
                        heads.append((instance, pin))
                    elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_inv")):
                        following = outputs[instance].get("X", outputs[instance].get("Y"))
                        if following not in visited:
                            frontier.append(following)
            if not heads:
                break
            instance = heads[0][0]
            if components[instance][0].startswith("sg13g2_sdf"):
                length += 1
                last = instance
                chained.add(instance)
            net = outputs[instance].get("Q")
        ends_on_port = False
        frontier = [net] if net is not None else []
        visited = set()
        while frontier and not ends_on_port:
            current = frontier.pop(0)
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                following = outputs[instance].get("X", outputs[instance].get("Y"))
                if master.startswith("sg13g2_and2") and reaches_port(following, f"scan_out[{chain}]"):
                    ends_on_port = True
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_inv")) and following not in visited:
                    frontier.append(following)
        if not ends_on_port:
            miss("floorplan_chains", f"chain {chain} does not reach scan_out[{chain}]")
        if last and any(fnmatch.fnmatch(last.replace("\\", ""), pattern) for pattern in first_stage):
            miss("floorplan_chains", f"chain {chain} ends on a synchronizer's first stage, {last}")
        lengths.append(length)
    scan_flops = [name for name, value in components.items() if value[0].startswith("sg13g2_sdf")]
    plain_flops = [name for name, value in components.items() if value[0].startswith(("sg13g2_dfrbp", "sg13g2_dfrbpq"))]
    stray = [name for name in plain_flops if not any(fnmatch.fnmatch(name.replace("\\", ""), pattern) for pattern in excluded)]
    print(f"chains {len(lengths)}: lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, "
          f"{len(scan_flops)} scan flops, {len(plain_flops)} off the chains")
    if len(lengths) != chain_count or not lengths or min(lengths) == 0:
        miss("floorplan_chains", f"{len([n for n in lengths if n])} chains found, {chain_count} expected")
    elif (max(lengths) - min(lengths)) > CHAIN_SPREAD * max(lengths):
        miss("floorplan_chains", f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {100 * CHAIN_SPREAD:.0f}%")
    if len(chained) != len(scan_flops):
        miss("floorplan_chains", f"{len(scan_flops) - len(chained)} scan flops on no chain")
    if stray:
        miss("floorplan_chains", f"{len(stray)} flops are neither scanned nor excluded, such as {stray[:3]}")

    # A listed item that no longer misses must leave the list.
    unlisted = [key for key in misses if key not in pending]
    stale = [key for key in pending if key.startswith("floorplan_") and key not in misses]
    for key in stale:
        print(f"STALE {key}: listed as open but met")
    failed = bool(unlisted or stale)
    print(f"{'FAIL' if failed else 'PASS'}: {len(unlisted)} misses, {len(set(misses) - set(unlisted))} open items, {len(stale)} stale")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
