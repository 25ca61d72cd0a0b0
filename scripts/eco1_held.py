# ============================================================================
# eco1_held.py
# Netlist copy with the plane mask held at its reset value
# ============================================================================
#
# eco1_held.py [--plan PLAN.json [--flip REGISTER]] [--blank PORT_BIT]... < NETLIST > COPY
#
# With --plan, every register that the change added is taken out and its
# output net tied to the value the register holds with PLANE_EN at 1111.
# Each --blank bit of an output port is cut from its driver and tied to 0,
# in both netlists of a proof, so that the proof leaves that bit out.

import argparse
import json
import re
import sys

# Register output QN carries the complement of the register
HELD = {
    'u_cfg.cfg_plane_en': 1,
    'u_cfg.reg_plane_en': 1,
    'u_cfg.config_hold': 1,
    'u_cfg.status_hold': 1,
    'u_tx_path.plane_enabled': 1,
    'u_tx_path.plane_any': 1,
    'u_cfg.reg_plane_mask': 0,
}


def held_value(name):
    field = re.sub(r'\[\d+\]\$.*|\$.*', '', name)
    if field not in HELD:
        raise SystemExit(f'eco1_held: no held value for the new register {name}')
    return HELD[field]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan')
    parser.add_argument('--flip', help='ties the registers of this name to the other value, for the bad case')
    parser.add_argument('--blank', action='append', default=[])
    args = parser.parse_args()
    text = sys.stdin.read()
    ties = []

    if args.plan:
        registers = [entry['name'] for entry in json.load(open(args.plan))['registers']]
        if args.flip and not any(name.startswith(args.flip) for name in registers):
            raise SystemExit(f'eco1_held: no new register starts with {args.flip}')
        for name in registers:
            escaped = '\\' + name + ' '
            found = text.find(' ' + escaped)
            if found < 0:
                raise SystemExit(f'eco1_held: the netlist has no register {name}')
            start = text.rfind('\n', 0, found) + 1
            end = text.index(';', start) + 1
            instance = text[start:end]
            output = re.search(r'\.QN\(([^()]*?)\s*\)', instance)
            if not output:
                raise SystemExit(f'eco1_held: {name} drives no QN net')
            value = held_value(name) ^ bool(args.flip and name.startswith(args.flip))
            ties.append((output.group(1).strip(), 1 - value))
            text = text[:start] + text[end:]

    for bit in args.blank:
        pattern = re.compile(r'\(' + re.escape(bit) + r'\)')
        if len(pattern.findall(text)) != 1:
            raise SystemExit(f'eco1_held: {bit} is not driven by one pin')
        cut = 'eco1_blank_' + re.sub(r'\W', '_', bit)
        text = pattern.sub('(' + cut + ')', text)
        text = text.replace(');\n', ');\n wire ' + cut + ';\n', 1)
        ties.append((bit, 0))

    assigns = ''.join(f' assign {net} = 1\'b{value};\n' for net, value in ties)
    at = text.rindex('endmodule')
    sys.stdout.write(text[:at] + assigns + text[at:])


if __name__ == '__main__':
    main()
