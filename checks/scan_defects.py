#!/usr/bin/env python3
# ============================================================================
# scan_defects.py
# Netlist copies with one scan defect each
# ============================================================================

import argparse
import pathlib
import re
import sys

FLOP    = re.compile(r"^ (SDF\w+) (\\\S+ |\S+) \(", re.M)
PIN     = r"(\.{pin}\()([^()]*)(\))"
GATE    = "\\u_clk_ctrl.u_gate_plane0.u_icg "


# Ties one pin of the instance that starts at offset to ground
def tie_low(text, offset, pin):
    end = text.index(";", offset)
    statement, count = re.subn(PIN.format(pin=pin), r"\g<1>1'b0\3", text[offset:end], count=1)
    if count != 1:
        sys.exit(f"scan_defects: no pin {pin} at offset {offset}")
    return text[:offset] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--defect", required=True, choices=("cut", "gate"))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()

    # cut: the scan input of the middle flop in file order loses its link;
    # gate: a branch clock gate loses its test enable.
    if args.defect == "cut":
        flops = list(FLOP.finditer(text))
        if not flops:
            sys.exit("scan_defects: no scan flops")
        victim = flops[len(flops) // 2]
        text = tie_low(text, victim.start(), "SI")
        print(f"scan_defects: SI of {victim.group(2).strip()} tied low")
    else:
        offset = text.find(GATE)
        if offset < 0:
            sys.exit(f"scan_defects: no instance {GATE.strip()}")
        offset = text.rindex("\n", 0, offset) + 1
        text = tie_low(text, offset, "SE")
        print(f"scan_defects: SE of {GATE.strip()} tied low")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
