#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION = {"A": 50.0, "B": 58.0}
ASPECT = (2.5, 3.5)
SIDES = [
    (r"^pl\d+_", "north", {"M3", "M5", "M7"}),
    (r"^(sp\d+_|clk$|rst_n$)", "south", {"M3", "M5"}),
    (r"^(st_|scan_)", "west", {"M4", "M6"}),
    (r"^(ahb_|hclk$|hresetn$)", "east", {"M4", "M6"}),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Cells that scan links and clock nets may pass: repair places buffers, hold
# cells, inverters and clock inverter pairs on long shift links
REPEATERS = ("BUF", "HB", "INV", "CKINV")
CLOCK_THROUGH = {"ICG": ("CLK", "GCLK"), "BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y")}


# ============================================================================
# Inputs
# ============================================================================

def read_settings(path):
    values = {}
    for line in open(path):
        if match := re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line):
            values[match[1]] = match[2].strip("{}")
    return values


def read_lef_sizes(folder):
    sizes, classes, macro = {}, {}, None
    for path in glob.glob(os.path.join(folder, "lef", "*.lef")):
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def statements(path):
    """DEF statements by section, as lists of words."""
    section, words, closing = None, [], False
    for line in open(path):
        for word in line.split():
            if closing:
                closing = False
                continue
            if section is None and not words and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = word
                continue
            if word == "END" and not words:
                section, closing = None, True
                continue
            if section:
                words.append(word)
                if word == ";":
                    yield section, words[:-1]
                    words = []
            else:
                words.append(word)
                if word == ";":
                    yield "HEAD", words[:-1]
                    words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set(), "special_layers": set()}
    for section, words in statements(path):
        if section == "HEAD":
            if words[:1] == ["UNITS"]:
                design["dbu"] = int(words[-1])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["ROW"]:
                design.setdefault("rows", []).append((int(words[3]), int(words[4])))
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][name] = (master, place)
        elif section == "PINS" and words[:1] == ["-"]:
            pin = {"name": words[1], "layers": set(), "rects": []}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    pin["rects"].append([int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])])
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[:1] == ["-"]:
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = members
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    design["wire_layers"].add(words[index + 1])
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["blockages"].append(tuple(numbers[-4:]))
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def check(self, good, what):
        print(("pass  " if good else "FAIL  ") + what)
        if not good:
            self.failures.append(what)


def check_outline(report, design, settings, revision):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    report.check(ASPECT[0] <= width / height <= ASPECT[1], f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.2f}")
    margin = float(settings["edge_margin"])
    core_width = 10 * float(settings["column_width"]) + float(settings["control_width"])
    if revision == "A":
        core_width += float(settings["east_strip"])
    report.check(abs(width - core_width - 2 * margin) < 0.01, f"die width follows the columns of revision {revision} ({core_width:.2f} um core)")
    return width, height


def utilization(report, design, sizes, classes, settings):
    """Placed cells and macros over the core, fillers and decaps aside."""
    dbu = design["dbu"]
    margin = float(settings["edge_margin"])
    x0, y0, x1, y1 = design["die"]
    core = ((x1 - x0) / dbu - 2 * margin) * ((y1 - y0) / dbu - 2 * margin)
    used = 0.0
    for master, place in design["components"].values():
        if master not in sizes:
            report.check(False, f"master {master} has no LEF size")
            return
        if not classes.get(master, "").startswith("CORE SPACER"):
            used += sizes[master][0] * sizes[master][1]
    return 100 * used / core


def check_utilization(report, design, sizes, classes, revision, settings):
    percent = utilization(report, design, sizes, classes, settings)
    if percent is not None:
        report.check(percent <= UTILIZATION[revision], f"utilization {percent:.1f}% of the core, at most {UTILIZATION[revision]:.0f}% (revision {revision})")


def check_routed_utilization(report, routed, sizes, classes, revision, settings):
    """The revision's utilization target holds for the routed design, to a
    whole percent: the tree, repair and hold cells come on top of placement."""
    percent = utilization(report, routed, sizes, classes, settings)
    if percent is not None:
        report.check(round(percent) == UTILIZATION[revision], f"utilization of the routed design {percent:.1f}% of the core, {UTILIZATION[revision]:.0f}% to a whole percent (revision {revision})")


def macro_slots(design, classes, settings):
    """Register files by name, with their column and slot in it."""
    slots = {}
    for name, (master, place) in design["components"].items():
        if not classes.get(master, "").startswith("BLOCK"):
            continue
        if match := re.fullmatch(r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_hold_ram(\d+)\.u_macro", name):
            slots[name] = (match[2], int(match[1]), place, master)
        elif match := re.fullmatch(r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_tracker_ram\.u_macro", name):
            slots[name] = ("trackers", int(match[1]), place, master)
        elif match := re.fullmatch(r"u_tx_path\.u_table_ram(\d+)\.u_macro", name):
            slots[name] = ("table", int(match[1]), place, master)
        else:
            slots[name] = (None, None, place, master)
    return slots


def check_macros(report, design, sizes, classes, settings):
    dbu = design["dbu"]
    margin = float(settings["edge_margin"])
    order = settings["column_order"].split()
    width, control = float(settings["column_width"]), float(settings["control_width"])
    left_of, x = {}, 0.0
    for column in order:
        left_of[column] = x
        x += control if column == "control" else width
    left_of["trackers"] = left_of["control"]
    left_of["table"] = left_of["control"] + width
    grid_x = round(float(settings["macro_grid_x"]) * dbu)
    grid_y = round(float(settings["macro_grid_y"]) * dbu)
    offset = round(float(settings["macro_r0_offset"]) * dbu)
    slots = macro_slots(design, classes, settings)
    report.check(len(slots) > 0, f"{len(slots)} register files placed")
    bad = []
    for name, (column, slot, place, master) in sorted(slots.items()):
        if column is None or place is None:
            bad.append(f"{name} has no slot or no place")
            continue
        x, y, orientation = place
        want = "FN" if slot % 2 == 0 else "N"
        if orientation != want:
            bad.append(f"{name} is {orientation}, not {want}")
        if (x - (offset if orientation == "N" else 0)) % grid_x or y % grid_y:
            bad.append(f"{name} at ({x / dbu}, {y / dbu}) is off the macro grid")
        span = (margin + left_of[column]) * dbu, (margin + left_of[column] + (control / 2 if column in ("trackers", "table") else width)) * dbu
        if not (span[0] <= x and x + sizes[master][0] * dbu <= span[1]):
            bad.append(f"{name} lies outside column {column}")
    report.check(not bad, "register files in their columns, pins facing the channel, on grid" + ("" if not bad else ": " + "; ".join(bad[:5])))
    return slots


def check_keepouts(report, design, sizes, classes, settings, slots):
    dbu = design["dbu"]
    halo = float(settings["macro_halo"]) * dbu
    narrow = float(settings["narrow_channel"]) * dbu
    boxes = []
    for column, slot, place, master in slots.values():
        x, y, _ = place
        boxes.append((x, y, x + sizes[master][0] * dbu, y + sizes[master][1] * dbu))

    # Free row pieces between macros of one band
    gaps = []
    x0, _, x1, _ = design["die"]
    core_left, core_right = x0 + float(settings["edge_margin"]) * dbu, x1 - float(settings["edge_margin"]) * dbu
    for low, high in sorted({(b[1], b[3]) for b in boxes}):
        extents = sorted((b[0], b[2]) for b in boxes if (b[1], b[3]) == (low, high))
        edge = core_left
        for left, right in extents + [(core_right, core_right)]:
            if left > edge:
                gaps.append((edge, low, left, high))
            edge = max(edge, right)

    inside, crowded = [], []
    for name, (master, place) in design["components"].items():
        if place is None or classes.get(master, "").startswith("BLOCK"):
            continue
        w, h = sizes.get(master, (0, 0))
        cx, cy = place[0] + w * dbu / 2, place[1] + h * dbu / 2
        for box in boxes:
            if box[0] - halo < cx < box[2] + halo and box[1] - halo < cy < box[3] + halo:
                inside.append(name)
        for gap in gaps:
            if gap[0] <= cx <= gap[2] and gap[1] <= cy <= gap[3] and gap[2] - gap[0] < narrow:
                crowded.append(name)
    report.check(not inside, "no cell inside a macro halo" + ("" if not inside else f": {len(inside)}, such as {inside[:3]}"))
    report.check(not crowded, f"no cell in a row piece under {narrow / dbu:g} um beside a macro" + ("" if not crowded else f": {len(crowded)}, such as {crowded[:3]}"))


def check_pins(report, design, settings, revision):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["edge_margin"])
    keep_limit = (margin + sum(float(settings["control_width"]) if c == "control" else float(settings["column_width"]) for c in settings["column_order"].split())) * dbu
    width = float(settings["column_width"])
    order = settings["column_order"].split()
    left_of, x = {}, 0.0
    for column in order:
        left_of[column] = x
        x += float(settings["control_width"]) if column == "control" else width

    problems = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or "place" not in pin:
            if name not in ("VDD", "VSS"):
                problems["unplaced"].append(name)
            continue
        px, py, _ = pin["place"]
        rects = pin["rects"]
        xs = [px + r[0] for r in rects] + [px + r[2] for r in rects]
        ys = [py + r[1] for r in rects] + [py + r[3] for r in rects]
        edge = {"north": max(ys) == y1, "south": min(ys) == y0, "west": min(xs) == x0, "east": max(xs) == x1}
        for pattern, side, layers in SIDES:
            if re.search(pattern, name):
                if not edge[side]:
                    problems[f"not on the {side} edge"].append(name)
                if not pin["layers"] <= layers:
                    problems[f"{side} pin off layers {sorted(layers)}"].append(name)
                if side in ("north", "south", "west") and max(xs) > keep_limit:
                    problems["inside the strip that revision B cedes"].append(name)
                break
        else:
            problems["on no edge of the plan"].append(name)
        bit = re.fullmatch(r"(?:pl\d+_(?:rx|tx)_flit|sp\d+_data)\[(\d+)\]", name)
        ecc = re.fullmatch(r"sp\d+_ecc\[(\d+)\]", name)
        if bit or ecc:
            group = int(bit[1]) // 64 if bit else 8
            low = (margin + left_of[str(group)]) * dbu
            if not low <= px <= low + width * dbu:
                problems["off the column of its bit"].append(name)
    for what, names in sorted(problems.items()):
        report.check(False, f"{len(names)} pins {what}, such as {sorted(names)[:3]}")
    report.check(not problems, f"{len(design['pins'])} pins on their edges, layers and columns")


def clock_port(net, design, drivers, memo):
    if net in memo:
        return memo[net]
    memo[net] = None
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            memo[net] = pin
            return pin
    inst, pin = drivers.get(net, (None, None))
    if inst:
        master = design["components"][inst][0]
        for prefix, (input_pin, output_pin) in CLOCK_THROUGH.items():
            if master.startswith(prefix) and pin == output_pin:
                memo[net] = clock_port(design["pin_nets"].get((inst, input_pin)), design, drivers, memo)
    return memo[net]


def check_chains(report, design, settings):
    limit = int(settings["chain_limit"])
    pin_nets, drivers, si_on = {}, {}, {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_nets[(inst, pin)] = net
            if pin in ("Y", "QN", "GCLK", "Q"):
                drivers[net] = (inst, pin)
            if pin == "SI":
                si_on.setdefault(net, []).append(inst)
    design["pin_nets"] = pin_nets
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in design["components"].items() if master.startswith("DFF")]
    report.check(not plain, f"every flop is a scan flop ({len(scan_flops)})" + ("" if not plain else f", not {plain[:3]}"))

    # Scan connections may pass repair buffers
    def scan_loads(net, depth=0):
        found = list(si_on.get(net, []))
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, ("",))[0]
            if pin == "A" and master.startswith(REPEATERS) and depth < 32:
                found += scan_loads(pin_nets.get((inst, "Y")), depth + 1)
        return found

    def reaches_out(net, chain, depth=0):
        if ("PIN", f"scan_out[{chain}]") in design["nets"].get(net, []):
            return True
        return any(reaches_out(pin_nets.get((inst, "Y")), chain, depth + 1) for inst, pin in design["nets"].get(net, [])
                   if pin == "A" and design["components"].get(inst, ("",))[0].startswith(REPEATERS) and depth < 32)

    chains = sorted((int(m[1]) for p in design["pins"] if (m := re.fullmatch(r"scan_in\[(\d+)\]", p))))
    memo, seen, bad = {}, set(), []
    for chain in chains:
        net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                if not reaches_out(net, chain):
                    bad.append(f"chain {chain} breaks after {len(members)} flops")
                break
            members.append(loads[0])
            net = pin_nets.get((loads[0], "QN"))
        seen.update(members)
        domains = {clock_port(pin_nets.get((inst, "CLK")), design, drivers, memo) for inst in members}
        want = "hclk" if chain == chains[-1] else "clk"
        if len(members) > limit:
            bad.append(f"chain {chain} holds {len(members)} flops, over {limit}")
        if domains and domains != {want}:
            bad.append(f"chain {chain} is clocked by {sorted(map(str, domains))}, not {want}")
    report.check(not bad, f"{len(chains)} chains of at most {limit} flops, one clock each, hclk on the last" + ("" if not bad else ": " + "; ".join(bad[:5])))
    report.check(seen == scan_flops, f"every scan flop on a chain ({len(seen)} of {len(scan_flops)})")


def check_layers(report, design, settings):
    top = settings["signal_layers"].split("-")[-1]
    report.check(LAYERS.index(top) <= LAYERS.index("M7"), f"signal routing up to {top}")
    high = sorted(layer for layer in design["wire_layers"] | design["special_layers"] if layer in ("M8", "M9"))
    report.check(not high, "no wire on M8 or M9, which the top owns" + ("" if not high else f": {high}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--routed", help="the routed DEF, held to the utilization target")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--revision", choices=["A", "B"], required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform or not os.path.isdir(args.platform):
        sys.exit("check_floorplan: no platform folder (PLATFORM_DIR)")

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.platform)
    design = read_def(args.def_file)
    report = Report()
    check_outline(report, design, settings, args.revision)
    check_utilization(report, design, sizes, classes, args.revision, settings)
    if args.routed:
        check_routed_utilization(report, read_def(args.routed), sizes, classes, args.revision, settings)
    slots = check_macros(report, design, sizes, classes, settings)
    check_keepouts(report, design, sizes, classes, settings, slots)
    check_pins(report, design, settings, args.revision)
    check_chains(report, design, settings)
    check_layers(report, design, settings)
    if report.failures:
        sys.exit(f"check_floorplan: {len(report.failures)} failed")
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
