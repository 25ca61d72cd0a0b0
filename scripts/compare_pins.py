#!/usr/bin/env python3
# ============================================================================
# compare_pins.py
# Pin changes between the abstracts of two revisions
# ============================================================================

import argparse
import pathlib
import sys

KEPT_EDGES  = ("north", "south", "west")
MOVING_EDGE = "east"
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE   = 0.0005


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        xs = [x for _, rect in self.shapes for x in rect[0::2]]
        ys = [y for _, rect in self.shapes for y in rect[1::2]]
        return min(xs), min(ys), max(xs), max(ys)

    def edge(self, width, height):
        x0, y0, x1, y1 = self.box()
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        return min(distances, key=distances.get)

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})


# Reads the first macro of an abstract: its size and the shapes of each pin
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if in_obstruction:
            in_obstruction = keyword != "END"
        elif keyword == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = Pin(words[1])
            pins[pin.name] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif pin is None:
            continue
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(word) for word in words[1:] if word != "MASK"]
            pin.shapes.append((layer, tuple(round(value, 4) for value in values[-4:])))
        elif keyword == "END" and len(words) > 1 and words[1] == pin.name:
            pin = None
    if size is None:
        raise ValueError(f"{path}: no macro size")
    pins = {name: pin for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    for pin in pins.values():
        if not pin.shapes:
            raise ValueError(f"{path}: pin {pin.name} has no shape")
    return size, pins


def by_edge(size, pins):
    edges = {}
    for pin in pins.values():
        edges.setdefault(pin.edge(*size), []).append(pin)
    return edges


def compare(first, second):
    size_a, pins_a = first
    size_b, pins_b = second
    edges_a = by_edge(size_a, pins_a)
    edges_b = by_edge(size_b, pins_b)
    faults = []

    for name in sorted(set(pins_a) ^ set(pins_b)):
        faults.append(f"{name}: only in revision {'A' if name in pins_a else 'B'}")

    # Kept edges, pin by pin: edge, layers and every shape
    for edge in KEPT_EDGES:
        for pin in edges_a.get(edge, []):
            other = pins_b.get(pin.name)
            if other is None:
                continue
            if other.edge(*size_b) != edge:
                faults.append(f"{pin.name}: {edge} edge in A, {other.edge(*size_b)} edge in B")
            elif other.layers() != pin.layers():
                faults.append(f"{pin.name}: layer {'/'.join(pin.layers())} in A, {'/'.join(other.layers())} in B")
            elif sorted(other.shapes) != sorted(pin.shapes):
                faults.append(f"{pin.name}: at {pin.box()[:2]} in A, {other.box()[:2]} in B")
        for pin in edges_b.get(edge, []):
            if pin.name in pins_a and pins_a[pin.name].edge(*size_a) != edge:
                faults.append(f"{pin.name}: {pins_a[pin.name].edge(*size_a)} edge in A, {edge} edge in B")

    # Moving edge: the same pins in the same order along it, on the same layers
    def along(pins):
        return [pin.name for pin in sorted(pins, key=lambda pin: (pin.box()[1], pin.name))]

    order_a = along(edges_a.get(MOVING_EDGE, []))
    order_b = along(edges_b.get(MOVING_EDGE, []))
    if order_a != order_b:
        for index, (name_a, name_b) in enumerate(zip(order_a, order_b)):
            if name_a != name_b:
                faults.append(f"{MOVING_EDGE} edge: place {index} holds {name_a} in A, {name_b} in B")
                break
        else:
            faults.append(f"{MOVING_EDGE} edge: {len(order_a)} pins in A, {len(order_b)} in B")
    for name in order_a:
        if name in pins_b and pins_b[name].layers() != pins_a[name].layers():
            faults.append(f"{name}: layer {'/'.join(pins_a[name].layers())} in A, "
                          f"{'/'.join(pins_b[name].layers())} in B")

    # Each moving pin keeps its depth from the edge. A new height is allowed,
    # and counted.
    shift = size_b[0] - size_a[0]
    new_heights = 0
    for pin in edges_a.get(MOVING_EDGE, []):
        other = pins_b.get(pin.name)
        if other is None or other.edge(*size_b) != MOVING_EDGE:
            continue
        x0, y0, x1, _ = pin.box()
        other_x0, other_y0, other_x1, _ = other.box()
        if abs((other_x0 - x0) - shift) > TOLERANCE or abs((other_x1 - x1) - shift) > TOLERANCE:
            faults.append(f"{pin.name}: {size_a[0] - x1:.3f} um inside the east edge in A, "
                          f"{size_b[0] - other_x1:.3f} um in B")
        elif abs(other_y0 - y0) > TOLERANCE:
            new_heights += 1

    if not pins_a or not pins_b:
        faults.append("no signal pins in one of the abstracts")

    counts = {edge: len(edges_a.get(edge, [])) for edge in KEPT_EDGES + (MOVING_EDGE,)}
    return counts, shift, new_heights, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a", type=pathlib.Path)
    parser.add_argument("revision_b", type=pathlib.Path)
    args = parser.parse_args()

    # An unreadable abstract fails with an exit code of its own
    try:
        first = read_lef(args.revision_a)
        second = read_lef(args.revision_b)
    except (OSError, ValueError, IndexError) as error:
        print(f"compare pins: {error}")
        print("PINS FAIL")
        sys.exit(2)
    counts, shift, new_heights, faults = compare(first, second)

    print(f"compare pins: A {first[0][0]:.3f} x {first[0][1]:.3f} um, B {second[0][0]:.3f} x {second[0][1]:.3f} um")
    print(f"compare pins: {counts['north']} north, {counts['south']} south and {counts['west']} west pins "
          "compared for place and layer")
    print(f"compare pins: {counts['east']} east pins compared for order and layer, edge moved by {shift:.3f} um, "
          f"{new_heights} at a new height")
    for fault in faults:
        print(f"compare pins: {fault}")
    print(f"PINS {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
