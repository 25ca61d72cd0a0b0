#!/usr/bin/env python3
# ============================================================================
# power_sources.py
# Supply feed points from a final DEF's M7 straps
# ============================================================================

import argparse
import pathlib
import re
import sys

ROW    = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s")
UNITS  = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
NET    = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")

# The top's M8 straps come in pairs on one pitch, each net at its own offset
# above the core's lower edge, and land on every M7 strap of their net.
PITCH   = 21.6
OFFSETS = {"VDD": 10.8, "VSS": 21.6}
PER_LINE = 6


def read_def(path, layer):
    units = None
    rows = set()
    straps = {}
    net = None
    in_special = False
    with path.open() as text:
        for line in text:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif match := ROW.match(line):
                rows.add(int(match.group(2)))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                if match := NET.match(line):
                    net = match.group(1)
                if match := STRIPE.search(line):
                    name, _, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if name == layer and x0 == x1:
                        low, high = sorted((int(y0), int(y1)))
                        straps.setdefault(net, []).append((int(x0), low, high))
    if units is None or len(rows) < 2:
        raise ValueError(f"{path}: no units or rows")
    rows = sorted(rows)
    core = (rows[0], rows[-1] + rows[1] - rows[0])
    return units, core, straps


def sources(units, core, straps, net):
    first = core[0] + round(OFFSETS[net] * units)
    step = round(PITCH * units)
    points = []
    for y in range(first, core[1] + 1, step):
        for x in sorted({x for x, low, high in straps.get(net, []) if low <= y <= high}):
            points.append((x, y))
    return points


def number(value, units):
    return repr(round(value / units, 4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    units, core, straps = read_def(args.def_file, args.layer)
    for net in OFFSETS:
        points = sources(units, core, straps, net)
        if not points:
            sys.exit(f"power sources: no {args.layer} strap of {net} in {args.def_file}")
        entries = [f'["{args.layer}", {number(x, units)}, {number(y, units)}]' for x, y in points]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), PER_LINE):
            print("    " + ", ".join(entries[start:start + PER_LINE]) + ",")
        print("]")
        print(f"power sources: {net} {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
