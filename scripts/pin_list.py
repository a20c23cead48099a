#!/usr/bin/env python3
"""Pin list of a layout: every signal pin of a DEF with its layer, centre and size, for a later floorplan."""
import argparse
import hashlib
import re
import sys

PIN_START = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$')
LAYER = re.compile(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
POINT = re.compile(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def read_pins(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    if not units or not section:
        sys.exit(f'pin_list: {path} has no UNITS or PINS section')
    scale = float(units.group(1))
    pins = []
    for entry in section.group(1).split(';'):
        entry = ' '.join(entry.split())
        if not entry:
            continue
        start = PIN_START.match(entry)
        if not start:
            sys.exit(f'pin_list: cannot read pin entry "{entry[:80]}"')
        name = start.group(1)
        if re.search(r'\+\s+USE\s+(POWER|GROUND)', entry):
            continue
        layers = LAYER.findall(entry)
        points = POINT.findall(entry)
        if len(layers) != 1 or len(points) != 1:
            sys.exit(f'pin_list: pin {name} has {len(layers)} shapes and {len(points)} positions, not one of each')
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y, orient = points[0]
        if orient != 'N':
            sys.exit(f'pin_list: pin {name} has orientation {orient}')
        x1, y1, x2, y2, x, y = (int(v) for v in (x1, y1, x2, y2, x, y))
        centre_x = (x + (x1 + x2) / 2) / scale
        centre_y = (y + (y1 + y2) / 2) / scale
        pins.append((name, layer, centre_x, centre_y, (x2 - x1) / scale, (y2 - y1) / scale))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--run', required=True, help='name of the layout run, for the first line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f'pin_list: no signal pins in {args.def_file}')
    digest = hashlib.sha256(open(args.def_file, 'rb').read()).hexdigest()[:12]
    with open(args.out, 'w') as handle:
        handle.write(f'# Written by scripts/pin_list.py from {args.def_file} (sha256 {digest}) of run {args.run}. '
                     'Edit the script, not this file.\n')
        handle.write('# port layer centre_x_um centre_y_um width_um height_um\n')
        for name, layer, x, y, width, height in pins:
            handle.write(f'{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}\n')
    print(f'pin_list: {len(pins)} signal pins from {args.def_file} written to {args.out}')


if __name__ == '__main__':
    main()
