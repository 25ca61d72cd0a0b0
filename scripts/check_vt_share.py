#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# Share of SLVT cells in a netlist
# ============================================================================

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")

# Physical cells that carry no logic
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_vt_share: no kit cells found in {args.netlist}")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}  RVT {counts['R']}  LVT {counts['L']}  SLVT {counts['SL']}")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if share > args.limit:
        print(f"check_vt_share: SLVT share {share:.1f}% is above {args.limit}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
