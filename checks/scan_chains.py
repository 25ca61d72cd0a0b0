#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Traces the scan chains of a flat netlist
# ============================================================================

import argparse
import pathlib
import re
import sys

CELL_SUFFIX   = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE      = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION    = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN        = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
PORT_BIT      = re.compile(r"(\w+)\[(\d+)\]$")

PASS_THROUGH  = ("BUF", "HB")
INVERTING     = ("INV", "CKINV")


def kind(cell):
    return CELL_SUFFIX.sub("", cell)


def is_flop(cell, pins):
    return not kind(cell).startswith("ICG") and "CLK" in pins and ("QN" in pins or "Q" in pins)


def statements(text):
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


class Netlist:
    def __init__(self, text):
        self.cells  = {}
        self.pins   = {}
        self.loads  = {}
        self.driver = {}
        self.alias  = {}
        for statement in statements(text):
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "wire", "inout"):
                continue
            if word == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ValueError(f"unparsed assignment '{statement[:80]}'")
                self.alias.setdefault(match.group(2), []).append(match.group(1))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement '{statement[:80]}'")
            cell, name, body = match.groups()
            name = name.strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Y", "GCLK"):
                    self.driver[net] = name
                elif not net.startswith("{"):
                    self.loads.setdefault(net, []).append((name, pin))

    def scan_input_pin(self, name):
        return "SI" if "SI" in self.pins[name] else "D"

    # Scan inputs and scan outputs reached from a net through buffers and
    # inverters, each with the inversions on the way
    def reach(self, net, parity=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        port = PORT_BIT.match(net)
        if port and port.group(1) == "scan_out":
            found.append(("out", int(port.group(2)), parity))
        for alias in self.alias.get(net, []):
            found += self.reach(alias, parity, seen)
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if is_flop(cell, self.pins[name]):
                if pin == self.scan_input_pin(name):
                    found.append(("flop", name, parity))
            elif pin == "A" and "Y" in self.pins[name]:
                if kind(cell).startswith(PASS_THROUGH):
                    found += self.reach(self.pins[name]["Y"], parity, seen)
                elif kind(cell).startswith(INVERTING):
                    found += self.reach(self.pins[name]["Y"], parity ^ 1, seen)
        return found

    # Clock port behind a clock pin, through the tree and its gates
    def clock_root(self, net, memo):
        path = []
        root = None
        while root is None:
            if net in memo:
                root = memo[net]
            elif net in ("clk", "hclk"):
                root = net
            elif net not in self.driver:
                root = "none"
            else:
                path.append(net)
                name = self.driver[net]
                pins = self.pins[name]
                if kind(self.cells[name]).startswith("ICG"):
                    net = pins["CLK"]
                elif "A" in pins and kind(self.cells[name]).startswith(PASS_THROUGH + INVERTING):
                    net = pins["A"]
                else:
                    root = "none"
        for step in path:
            memo[step] = root
        return root


def trace(netlist, chains, limit):
    faults = []
    results = []
    chained = set()
    memo = {}
    for chain in range(chains):
        flops = []
        parity = 0
        net = f"scan_in[{chain}]"
        while True:
            found = netlist.reach(net)
            if len(found) != 1:
                what = "no scan input or scan output" if not found else f"{len(found)} scan inputs"
                faults.append(f"chain {chain}: {net} reaches {what} after {len(flops)} flops")
                break
            where, target, inversions = found[0]
            parity ^= inversions
            if where == "out":
                if target != chain:
                    faults.append(f"chain {chain}: ends at scan_out[{target}]")
                break
            if target in chained:
                faults.append(f"chain {chain}: {target} is already on a chain")
                break
            chained.add(target)
            flops.append(target)
            pins = netlist.pins[target]
            if "QN" in pins:
                net = pins["QN"]
                parity ^= 1
            else:
                net = pins["Q"]

        clocks = sorted({netlist.clock_root(netlist.pins[flop]["CLK"], memo) for flop in flops})
        expected = ["hclk"] if chain == chains - 1 else ["clk"]
        if not flops:
            faults.append(f"chain {chain}: empty")
        if len(flops) > limit:
            faults.append(f"chain {chain}: {len(flops)} flops, over {limit}")
        if flops and clocks != expected:
            faults.append(f"chain {chain}: clocked by {' and '.join(clocks)}, not {expected[0]}")
        results.append((chain, len(flops), parity, "+".join(clocks) or "none"))

    flops = [name for name, cell in netlist.cells.items() if is_flop(cell, netlist.pins[name])]
    unchained = [name for name in flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} flops on no chain, first {unchained[0]}")
    return results, faults, len(flops)


# The simulation copy names every cell by its RVT model, whose function the
# LVT and SLVT cells share, and leaves out cells without pins.
def write_simulation_netlist(text, path):
    header_end = text.index(");") + 2
    out = [text[:header_end]]
    for statement in statements(text):
        word = statement.split(None, 1)[0]
        if word not in ("input", "output", "wire", "inout", "assign"):
            match = INSTANCE.match(statement)
            if not CONNECTION.search(match.group(3)):
                continue
            statement = CELL_SUFFIX.sub("_ASAP7_75t_R", match.group(1)) + statement[len(match.group(1)):]
        out.append(" " + statement + ";\n")
    out.append("endmodule\n")
    path.write_text("".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", type=int, default=80)
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--table", required=True, type=pathlib.Path)
    parser.add_argument("--simulation-netlist", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    netlist = Netlist(text)
    results, faults, flop_count = trace(netlist, args.chains, args.limit)

    # chain, length, inverting, clock, per line
    args.table.parent.mkdir(parents=True, exist_ok=True)
    with args.table.open("w") as table:
        for chain, length, parity, clock in results:
            table.write(f"{chain} {length} {parity} {clock}\n")
    if args.simulation_netlist:
        write_simulation_netlist(text, args.simulation_netlist)

    lengths = [length for _, length, _, _ in results]
    inverting = sum(parity for _, _, parity, _ in results)
    print(f"scan trace: {args.chains} chains, {sum(lengths)} of {flop_count} flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {inverting} inverting")
    for fault in faults:
        print(f"scan trace: {fault}")
    print(f"SCAN TRACE {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
