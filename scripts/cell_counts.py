#!/usr/bin/env python3
# ============================================================================
# cell_counts.py
# Cells of a flat netlist by unit and threshold voltage
# ============================================================================

import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if name.startswith(("u_", "g_")) else None


def read(path):
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    current = None
    for line in open(path):
        if match := CELL.match(line):
            current = match[2]
            cells[current] = (match[1], [])
        elif current and (match := PIN.match(line)):
            pin, net = match[1], match[2].strip()
            if pin in OUTPUTS:
                drivers[net] = current
            else:
                loads[net].append(current)
                cells[current][1].append(net)
        elif line.strip().startswith(");"):
            current = None
    return cells, drivers, loads


def main():
    cells, drivers, _ = read(sys.argv[1])

    # Unnamed logic belongs to the unit of the nearest named cell it feeds
    unit = {name: unit_of(name) for name in cells}
    queue = collections.deque(name for name, owner in unit.items() if owner)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            source = drivers.get(net)
            if source and unit[source] is None:
                unit[source] = unit[name]
                queue.append(source)

    counts = collections.Counter()
    flops = collections.Counter()
    vts = collections.Counter()
    for name, (master, _) in cells.items():
        owner = unit[name] or "(ports)"
        counts[owner] += 1
        if master.startswith(("DFF", "SDF")):
            flops[owner] += 1
        if match := re.search(r"_ASAP7_75t_(\w+)$", master):
            vts[match[1]] += 1

    print(f"{'unit':<16}{'cells':>9}{'flops':>9}")
    for owner, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{owner:<16}{count:>9}{flops[owner]:>9}")
    print(f"{'total':<16}{sum(counts.values()):>9}{sum(flops.values()):>9}")
    total = sum(vts.values())
    print("threshold voltage: " + ", ".join(f"{vt} {100 * n / total:.1f}%" for vt, n in sorted(vts.items())))


if __name__ == "__main__":
    main()
