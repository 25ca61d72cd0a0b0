#!/usr/bin/env python3
# ============================================================================
# idle_power_share.py
# Idle standard-cell power against the workload's
# ============================================================================

import argparse
import json
import sys

# Power figures of the sign-off report that are not standard cells
OTHER = ("macro_power_mw", "pad_power_mw")


def cell_power(path, run):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"idle_power_share: cannot read the {run} report {path}: {error}")
    figures = report.get("figures", {})
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        sys.exit(f"idle_power_share: the power check of the {run} report {path} did not pass ({status})")
    missing = [name for name in ("power_mw", "workload_ns") + OTHER if not isinstance(figures.get(name), (int, float))]
    if missing:
        sys.exit(f"idle_power_share: the {run} report {path} has no {', '.join(missing)}")
    return figures["power_mw"] - sum(figures[name] for name in OTHER), figures["workload_ns"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", help="sign-off report of the power check on the workload run")
    parser.add_argument("idle", help="sign-off report of the power check on the idle run")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    args = parser.parse_args()

    busy, busy_ns = cell_power(args.workload, "workload")
    idle, idle_ns = cell_power(args.idle, "idle")
    if busy <= 0:
        sys.exit(f"idle_power_share: the workload's standard-cell power is {busy:.3f} mW")

    share = 100.0 * idle / busy
    print(f"workload_cell_power_mw {busy:.3f}  window {busy_ns:.1f} ns")
    print(f"idle_cell_power_mw     {idle:.3f}  window {idle_ns:.1f} ns")
    print(f"idle_power_share_pct   {share:.2f}  limit {args.limit:.1f}")
    if share > args.limit:
        print(f"idle_power_share: FAIL, {share:.2f}% is above {args.limit:.1f}%")
        return 1
    print("idle_power_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
