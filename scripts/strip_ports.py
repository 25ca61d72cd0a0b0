#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Turns output ports of a flat netlist into wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py TOP PORT.. < netlist > netlist")
    top = sys.argv[1]
    names = set(sys.argv[2:])
    text = sys.stdin.read()

    # Port list of the top module
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit(f"strip_ports: no port {' '.join(sorted(missing))} on {top}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Their declarations become wires
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {name}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
