#!/usr/bin/env python3

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

from check_floorplan import lef_sizes

UNITS = [
    ("engine", "#d62728", ["u_arith_engine."]),
    ("context working set", "#ff7f0e", ["u_ctx_store."]),
    ("element sequencer", "#1f77b4", ["u_bin_seq.u_elem."]),
    ("syntax sequencer", "#17becf", ["u_bin_seq."]),
    ("bit window", "#2ca02c", ["u_bs_buffer."]),
    ("neighbor path", "#9467bd", ["u_nbr_store."]),
    ("FIFO path", "#e377c2", ["u_se_fifo."]),
    ("init and ring", "#bcbd22", ["u_ctx_init.", "u_ring_node."]),
    ("test logic", "#8c564b", ["u_mbist.", "u_tap_ctrl.", "scan_"]),
]
UNREACHED = ("clock tree or unreached", "#d0d0d0")
MACRO_COLOUR = "#505050"
CLOCK_PREFIXES = ("clkbuf", "clkload")
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
PHYSICAL_NAMES = re.compile(r"(FILLER|DECAP|ANTENNA|TAP|PHY)_")
NET_PIN_LIMIT = 64
# The converter resolves no generic font family, so an installed one is named.
FONT = "DejaVu Sans"


def fail(text):
    sys.exit(f"unit_picture: {text}")


def clean(name):
    return name.replace("\\", "").replace("/", ".")


def unit_of(name):
    name = clean(name)
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return None


# LIBRARY VIEWS
def view(name):
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    places = []
    if "FLOW_HOME" in os.environ:
        places.append(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef", name))
    if "PDK_ROOT" in os.environ:
        places.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", library, "lef", name))
    for path in places:
        if os.path.exists(path):
            return path
    fail(f"no LEF {name} under FLOW_HOME or PDK_ROOT (looked at {', '.join(places) or 'nothing, both unset'})")


# DEF READER
def read_def(path):
    design = "design"
    units = 1000.0
    die = None
    rows = []
    components = []
    nets = []
    section = None
    statement = ""
    wiring = False
    terms = []
    use = ""
    seen_components = False

    for line in open(path):
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "ROW":
                x, y = float(words[3]) / units, float(words[4]) / units
                step = float(words[11]) / units if len(words) > 12 and words[10] == "STEP" else 0.0
                rows.append((x, y, x + int(words[7]) * step))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                seen_components |= section == "COMPONENTS"
            continue

        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        # COMPONENTS
        if section == "COMPONENTS":
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            statement = ""
            if place:
                components.append((fields[1], fields[2], float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)))
            else:
                components.append((fields[1], fields[2], None, None, None))
            continue

        # NETS, connections only
        if words[0] == "-":
            wiring = False
            terms = []
            use = ""
        if not wiring:
            head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
            terms += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
            wiring = len(head) > 1
        if "+ USE" in line:
            use = line.split("+ USE", 1)[1].split()[0]
        if line.rstrip().endswith(";"):
            nets.append((use, [instance for instance, _ in terms if instance != "PIN"]))
            wiring = True

    if not seen_components or not components:
        fail(f"{path} has no COMPONENTS")
    if die is None:
        fail(f"{path} has no DIEAREA")
    return design, die, rows, components, nets


# UNIT SEARCH
def assign_units(components, nets, macro_masters):
    index = {component[0]: number for number, component in enumerate(components)}
    label = [None] * len(components)
    walkable = [False] * len(components)
    queue = collections.deque()
    for number, (name, master, *_) in enumerate(components):
        if master in macro_masters or PHYSICAL_MASTERS.match(master) or PHYSICAL_NAMES.match(name):
            continue
        if clean(name).startswith(CLOCK_PREFIXES):
            continue
        walkable[number] = True
        label[number] = unit_of(name)
        if label[number] is not None:
            queue.append(number)

    cell_nets = collections.defaultdict(list)
    members = []
    for use, instances in nets:
        if use in ("CLOCK", "POWER", "GROUND") or len(instances) > NET_PIN_LIMIT:
            continue
        cells = [index[instance] for instance in instances if instance in index and walkable[index[instance]]]
        if len(cells) < 2:
            continue
        for cell in cells:
            cell_nets[cell].append(len(members))
        members.append(cells)

    # Every net is spread from the first cell that reaches it, which is its nearest seed in hops.
    done = [False] * len(members)
    while queue:
        cell = queue.popleft()
        for net in cell_nets[cell]:
            if done[net]:
                continue
            done[net] = True
            for other in members[net]:
                if label[other] is None:
                    label[other] = label[cell]
                    queue.append(other)
    return label, walkable


# SVG
def text_width(text, size):
    return 0.55 * size * len(text)


# Labels of upright macros are broken after underscores instead of turned, because the converter turns text the
# wrong way and away from its anchor.
def label_lines(text, width, height):
    words = re.findall(r"[^_]+_?|_", text)
    for size in range(11, 4, -1):
        lines = [""]
        for word in words:
            if lines[-1] and text_width(lines[-1] + word, size) > width:
                lines.append("")
            lines[-1] += word
        if max(text_width(line, size) for line in lines) <= width and 1.2 * size * len(lines) <= height:
            return size, lines
    return size, lines


def write_svg(path, title, die, core, components, sizes, macro_masters, label, walkable, counts, width):
    margin = 8.0
    scale = (width - 2 * margin) / (die[2] - die[0])
    title_height = 22.0
    die_height = scale * (die[3] - die[1])
    legend_lines = [(name, colour, counts[number]) for number, (name, colour, _) in enumerate(UNITS)]
    legend_lines += [(UNREACHED[0], UNREACHED[1], counts[len(UNITS)]), ("SRAM macro", MACRO_COLOUR, counts[len(UNITS) + 1])]
    columns = 3
    legend_rows = (len(legend_lines) + columns - 1) // columns
    height = title_height + die_height + 10 + 16 * legend_rows + margin

    def x_of(x):
        return margin + scale * (x - die[0])

    def y_of(y):
        return title_height + scale * (die[3] - y)

    def rectangle(box):
        left, bottom, right, top = box
        return (f'<rect x="{x_of(left):.2f}" y="{y_of(top):.2f}" width="{scale * (right - left):.2f}" '
                f'height="{scale * (top - bottom):.2f}"/>')

    def box_of(master, x, y, orientation):
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        return (x, y, x + cell_width, y + cell_height)

    groups = collections.defaultdict(list)
    macros = []
    for number, (name, master, x, y, orientation) in enumerate(components):
        if x is None:
            continue
        if master in macro_masters:
            macros.append((name, box_of(master, x, y, orientation)))
        elif walkable[number] or clean(name).startswith(CLOCK_PREFIXES):
            colour = UNITS[label[number]][1] if label[number] is not None else UNREACHED[1]
            groups[colour].append(box_of(master, x, y, orientation))

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height:.0f}" viewBox="0 0 {width} {height:.0f}">',
           f'<rect x="0" y="0" width="{width}" height="{height:.0f}" fill="#ffffff"/>',
           f'<text x="{margin}" y="15" font-family="{FONT}" font-size="13" fill="#000000">{escape(title)}</text>']

    # CELLS
    # One path a unit, with abutting cells of a row joined, because the converter's own SVG reader slows with the
    # square of its input and takes minutes over one element a cell.
    for colour in [UNREACHED[1]] + [unit[1] for unit in UNITS]:
        runs = []
        for box in sorted(groups[colour], key=lambda box: (box[1], box[3], box[0])):
            last = runs[-1] if runs else None
            if last and last[1] == box[1] and last[3] == box[3] and abs(box[0] - last[2]) < 1e-6:
                runs[-1] = (last[0], last[1], box[2], last[3])
            else:
                runs.append(box)
        if runs:
            steps = [f"M{x_of(left):.2f} {y_of(top):.2f}h{scale * (right - left):.2f}v{scale * (top - bottom):.2f}h{-scale * (right - left):.2f}z"
                     for left, bottom, right, top in runs]
            out.append(f'<path fill="{colour}" stroke="none" d="{"".join(steps)}"/>')

    # MACROS
    out.append(f'<g fill="{MACRO_COLOUR}">')
    out += [rectangle(box) for _, box in macros]
    out.append("</g>")
    for name, box in macros:
        parts = clean(name).split(".")
        text = parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]
        box_width, box_height = scale * (box[2] - box[0]), scale * (box[3] - box[1])
        size, lines = label_lines(text, 0.9 * box_width, 0.9 * box_height)
        centre_x, centre_y = x_of((box[0] + box[2]) / 2), y_of((box[1] + box[3]) / 2)
        for number, line in enumerate(lines):
            baseline = centre_y + 1.2 * size * (number - (len(lines) - 1) / 2) + 0.35 * size
            out.append(f'<text x="{centre_x - text_width(line, size) / 2:.1f}" y="{baseline:.1f}" '
                       f'font-family="{FONT}" font-size="{size}" fill="#ffffff">{escape(line)}</text>')

    # OUTLINES
    # Drawn as four bars each, because the converter leaves out the stroke of an unfilled shape.
    for box, colour in ((core, "#808080"), (die, "#000000")):
        left, bottom, right, top = x_of(box[0]), y_of(box[1]), x_of(box[2]), y_of(box[3])
        bars = [(left - 1, top - 1, right - left + 2, 1), (left - 1, bottom, right - left + 2, 1),
                (left - 1, top, 1, bottom - top), (right, top, 1, bottom - top)]
        out += [f'<rect x="{x:.2f}" y="{y:.2f}" width="{w:.2f}" height="{h:.2f}" fill="{colour}"/>' for x, y, w, h in bars]

    # LEGEND
    column_width = (width - 2 * margin) / columns
    top = title_height + die_height + 10
    for number, (name, colour, count) in enumerate(legend_lines):
        left = margin + column_width * (number % columns)
        row_top = top + 16 * (number // columns)
        out.append(f'<rect x="{left:.1f}" y="{row_top:.1f}" width="11" height="11" fill="{colour}"/>')
        out.append(f'<text x="{left + 16:.1f}" y="{row_top + 10:.1f}" font-family="{FONT}" font-size="11" '
                   f'fill="#000000">{escape(name)} ({count:,})</text>')
    out.append("</svg>")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def escape(text):
    return text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=720, help="pixels")
    parser.add_argument("--title")
    parser.add_argument("--svg", help="keep the drawing here as well")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_path):
        fail(f"no DEF at {arguments.def_path}")
    if shutil.which("magick") is None:
        fail("magick is not installed")
    design, die, rows, components, nets = read_def(arguments.def_path)

    # SIZES
    macro_masters = sorted({master for _, master, *_ in components if master.startswith("RM_")})
    sizes = lef_sizes([view("sg13g2_stdcell.lef")] + [view(master + ".lef") for master in macro_masters])
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {', '.join(missing[:5])}")
    unplaced = sum(1 for component in components if component[2] is None)
    if unplaced:
        print(f"{unplaced} components are unplaced and not drawn")

    # Rows give the core outline, and the die stands in for it when the DEF has none.
    core = die
    heights = sorted({row[1] for row in rows})
    if len(heights) > 1:
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)

    # UNITS
    label, walkable = assign_units(components, nets, set(macro_masters))
    counts = [0] * (len(UNITS) + 2)
    named = [0] * len(UNITS)
    for number, (name, master, *_) in enumerate(components):
        if master in macro_masters:
            counts[len(UNITS) + 1] += 1
        elif walkable[number] or clean(name).startswith(CLOCK_PREFIXES):
            counts[len(UNITS) if label[number] is None else label[number]] += 1
            if label[number] is not None and unit_of(name) == label[number]:
                named[label[number]] += 1
    print(f"{'unit':24} {'cells':>8} {'named':>8} {'by nets':>8}")
    for number, (name, _, _) in enumerate(UNITS):
        print(f"{name:24} {counts[number]:8} {named[number]:8} {counts[number] - named[number]:8}")
    clock = sum(1 for name, *_ in components if clean(name).startswith(CLOCK_PREFIXES))
    print(f"{UNREACHED[0]:24} {counts[len(UNITS)]:8}   ({clock} clock tree buffers by name)")
    print(f"{'SRAM macro':24} {counts[len(UNITS) + 1]:8}")

    # PICTURE
    title = arguments.title or f"{design}, cells by unit, {os.path.abspath(arguments.def_path)}"
    with tempfile.TemporaryDirectory() as folder:
        svg = arguments.svg or os.path.join(folder, "units.svg")
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        write_svg(svg, title, die, core, components, sizes, set(macro_masters), label, walkable, counts, arguments.width)
        # Without antialiasing every pixel keeps a unit colour, so the file at 720 pixels is near 30 kB instead of 190 kB.
        result = subprocess.run(["magick", "-limit", "thread", "4", "+antialias", svg, "-dither", "None", "-colors", "32",
                                 "-strip", arguments.out], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(arguments.out):
        fail(f"magick could not write {arguments.out}: {result.stderr.strip()}")
    print(f"wrote {arguments.out}, {os.path.getsize(arguments.out):,} bytes")


if __name__ == "__main__":
    main()
