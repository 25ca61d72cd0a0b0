# ============================================================================
# eco1_plan.py
# Netlist change of ECO 1 on revision A's released netlist
# ============================================================================
#
# eco1_plan.py FINAL.v FINAL.def PATCHED_SYNTH.v OTHER_FINAL.v PLAN.json
#
# Finds the points of the plane mask by function, not by name: each net of
# the released netlist is simulated on random register values, and the
# credit, reach and decode signals are the nets whose values equal those
# computed from the registers. The plan names only logic cells, registers
# and ports that the other revision's netlist holds too, so that it applies
# unchanged to both.

import collections
import glob
import gzip
import json
import os
import random
import re
import sys

sys.setrecursionlimit(200000)

PLATFORM = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
WIDTH = 4096
MASK = (1 << WIDTH) - 1
PLANES = 4

# ============================================================================
# Netlist and cell functions
# ============================================================================


def pin_directions():
    directions = {}
    for path in glob.glob(PLATFORM + '/lef/*.lef'):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def cell_functions():
    functions = {}
    for path in glob.glob(PLATFORM + '/lib/NLDM/asap7sc7p5t_*_SS_*'):
        if 'SRAM' in path:
            continue
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        for line in opener(path, 'rt'):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        text = open(path).read()
        body = text[text.index(');', text.index('module')) + 2:]
        self.cells = {}
        for statement in body.split(';\n'):
            statement = statement.strip()
            if not statement or statement.startswith(('wire', 'input', 'output', 'inout', 'endmodule', 'assign')):
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?\s*$', statement, re.S)
            if not match:
                raise SystemExit('eco1_plan: unparsed statement: ' + statement[:120])
            cell, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', connections):
                pins[pin.group(1)] = (pin.group(2) or '').strip()
            self.cells[name.strip().lstrip('\\')] = (cell, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            if cell not in directions:
                raise SystemExit('eco1_plan: no pin directions for ' + cell)
            for pin, net in pins.items():
                if not net:
                    continue
                if directions[cell].get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        return self.cells[name][0].startswith(('SDFH', 'DFFHQN', 'fakeregfile', 'ICG'))

    def output(self, name):
        cell, pins = self.cells[name]
        for pin, net in pins.items():
            if self.directions[cell].get(pin) == 'OUTPUT':
                return net
        return None

    def find(self, pattern):
        names = [name for name in self.cells if pattern in name and self.is_register(name)]
        if len(names) != 1:
            raise SystemExit(f'eco1_plan: {len(names)} registers match {pattern}')
        return names[0]


class Simulation:
    """Bit-parallel values of every net on random register and port values"""

    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.value = {}
        self.random = random.Random(seed)
        self.sources = {}

    def compile(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                self.compiled[key] = None
            elif text.strip() in ('0', '1'):
                constant = MASK if text.strip() == '1' else 0
                self.compiled[key] = lambda values, constant=constant: constant
            else:
                expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                expression = re.sub(r'\b([A-Z][A-Z0-9]*)\b', r'values["\1"]', expression)
                self.compiled[key] = eval('lambda values: (' + expression + ') & MASK')
        return self.compiled[key]

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(WIDTH)
        return self.sources[key]

    def of(self, net):
        if net in self.value:
            return self.value[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            result = self.source('port:' + net)
        else:
            name, pin = driver
            cell, pins = netlist.cells[name]
            function = None if netlist.is_register(name) else self.compile(cell, pin)
            if function is None:
                result = self.source(f'{name}.{pin}')
            else:
                inputs = {}
                for input_pin, input_net in pins.items():
                    if netlist.directions[cell].get(input_pin) != 'OUTPUT':
                        inputs[input_pin] = self.of(input_net) if input_net else 0
                result = function(inputs)
        self.value[net] = result
        return result

    def register(self, name):
        """True value of a register, whose cell drives only QN"""
        return MASK ^ self.of(self.netlist.cells[name][1]['QN'])

    def port(self, name):
        return self.source('port:' + name)


# ============================================================================
# Plan
# ============================================================================

# The layout tool reads the plan as a Tcl dictionary
def tcl(value):
    if isinstance(value, dict):
        return '{' + ' '.join(tcl(str(key)) + ' ' + tcl(item) for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl(item) for item in value) + '}'
    text = str(value)
    if '{' in text or '}' in text or '\\' in text:
        raise SystemExit('eco1_plan: a name holds a brace or backslash: ' + text)
    return '{' + text + '}'

def main():
    final_path, def_path, synth_path, other_path, plan_path = sys.argv[1:6]
    directions = pin_directions()
    functions = cell_functions()
    netlist = Netlist(final_path, directions)
    synth = Netlist(synth_path, directions)
    other = Netlist(other_path, directions)
    location = {}
    for line in open(def_path):
        match = re.match(r'\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
        if match:
            location[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    simulation = Simulation(netlist, functions)
    for net in list(netlist.driver):
        simulation.of(net)
    by_value = collections.defaultdict(list)
    for net in set(netlist.driver) | set(netlist.loads):
        if net:
            by_value[simulation.of(net)].append(net)

    def shared(name):
        return name in other.cells and other.cells[name][0][:4] == netlist.cells[name][0][:4]

    def stable(name):
        return shared(name) and not re.match(r'(rebuffer|hold|split|clkbuf|port_buffer|input|output|wire)', name)

    # A reference to the net of a signal: the output pin of a cell that both
    # revisions hold, an input pin of such a cell, or an input port behind
    # its port buffer. Repair buffers differ between the revisions, so a net
    # between them is named by a logic cell that reads it.
    def reference(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return {'port_buffered': net} if netlist.loads.get(net) else None
        name, pin = driver
        if stable(name):
            return {'pin': f'{name}/{pin}'}
        if name.startswith('port_buffer'):
            port = netlist.cells[name][1]['A']
            if netlist.driver.get(port) is None and len(netlist.loads[port]) == 1:
                return {'port_buffered': port}
        for load, pin in sorted(netlist.loads[net]):
            if stable(load) and not netlist.is_register(load):
                return {'input': f'{load}/{pin}'}
        return None

    # A decode that random values seldom hit could match any sparse net, so
    # every signal looked for must take both values often
    def balanced(value, what):
        ones = bin(value).count('1')
        if min(ones, WIDTH - ones) < WIDTH // 64:
            raise SystemExit(f'eco1_plan: {what} takes one value in {WIDTH - min(ones, WIDTH - ones)} of {WIDTH} samples')

    # Of the nets that carry a signal, the one read or driven nearest to the
    # cell that it joins
    def distance(found, near):
        name = list(found.values())[0].rsplit('/', 1)[0]
        if near is None or name not in location or near not in location:
            return 0
        return abs(location[name][0] - location[near][0]) + abs(location[name][1] - location[near][1])

    def signal(value, positive=True, near=None):
        balanced(value, 'a signal')
        want = value if positive else MASK ^ value
        found = [reference(net) for net in sorted(by_value.get(want, []), key=lambda net: netlist.driver.get(net, ('', ''))[0])]
        found = [item for item in found if item]
        if not found:
            return None
        return min(found, key=lambda item: (list(item)[0] == 'port_buffered', distance(item, near)))

    cells = []
    rewires = []
    removes = []
    notes = []

    def cell(name, master, pins, near):
        cells.append({'name': name, 'master': master, 'pins': pins, 'near': near})
        return {'new': name}

    def qn(register):
        if register in registers:
            return {'new': register}
        return {'pin': f'{register}/QN'}

    # ------------------------------------------------------------------------
    # New registers, with the names, sizes and clock gates of the synthesis
    # ------------------------------------------------------------------------

    scan_map = {'DFFHQNx1': 'SDFHx1', 'DFFHQNx2': 'SDFHx2', 'DFFHQNx3': 'SDFHx3'}
    new_registers = sorted(name for name in synth.cells if synth.is_register(name) and name not in netlist.cells
                           and not synth.cells[name][0].startswith(('ICG', 'fakeregfile')))
    gone = sorted(name for name in netlist.cells if netlist.is_register(name) and netlist.cells[name][0].startswith('SDFH')
                  and name not in synth.cells)
    if gone:
        raise SystemExit('eco1_plan: registers of the released netlist missing from the synthesis: ' + ' '.join(gone[:5]))

    def clock_gate(nl, name):
        net = nl.cells[name][1]['CLK']
        while net in nl.driver:
            driver, _ = nl.driver[net]
            master = nl.cells[driver][0]
            if master.startswith('ICG'):
                return driver
            if not master.startswith(('BUF', 'INV', 'HB')):
                return driver
            net = nl.cells[driver][1]['A']
        return net

    # Each new register's clock: a register of the released netlist that the
    # synthesis puts behind the same clock gate, or on the same clock port
    siblings = collections.defaultdict(list)
    for name in synth.cells:
        if synth.is_register(name) and not synth.cells[name][0].startswith(('ICG', 'fakeregfile')):
            siblings[clock_gate(synth, name)].append(name)
    registers = {}
    for name in new_registers:
        gate = clock_gate(synth, name)
        peers = sorted(peer for peer in siblings[gate] if peer in netlist.cells and shared(peer))
        if not peers:
            raise SystemExit('eco1_plan: no released register shares the clock of ' + name)
        master = synth.cells[name][0]
        size = re.match(r'(DFFHQNx\d)_ASAP7_75t_(\w+)', master)
        registers[name] = {'master': scan_map[size.group(1)] + '_ASAP7_75t_' + size.group(2), 'clock_like': peers[0],
                           'gate': gate}

    def new_register(pattern):
        names = [name for name in registers if pattern in name]
        if len(names) != 1:
            raise SystemExit(f'eco1_plan: {len(names)} new registers match {pattern}')
        return names[0]

    mesh_copy = [new_register(f'u_cfg.cfg_plane_en[{p}]') for p in range(PLANES)]
    plane_en = [new_register(f'u_tx_path.plane_enabled[{p}]') for p in range(PLANES)]
    plane_any = new_register('u_tx_path.plane_any$')
    reg_plane_en = [new_register(f'u_cfg.reg_plane_en[{p}]') for p in range(PLANES)]
    config_hold = [new_register(f'u_cfg.config_hold[{29 + p}]') for p in range(PLANES)]
    status_hold = [new_register(f'u_cfg.status_hold[{49 + p}]') for p in range(PLANES)]
    plane_mask = [new_register(f'u_cfg.reg_plane_mask[{p}]') for p in range(PLANES)]

    # Each new register is placed beside the released register of its field
    # that takes the same clock
    for group, beside in ((mesh_copy, 'u_cfg.cfg_switch_en$'), (plane_en, 'u_tx_path.gap_zero$'), (reg_plane_en, 'u_cfg.reg_switch_en$'),
                          (config_hold, 'u_cfg.config_hold[28]$'), (status_hold, 'u_cfg.status_hold[48]$'),
                          (plane_mask, 'u_cfg.reg_mesh_ready$')):
        for name in group:
            registers[name]['near'] = [netlist.find(beside)]

    # ------------------------------------------------------------------------
    # Decision: credit and reach masks
    # ------------------------------------------------------------------------

    groups = ('credit_q', 'vc0_count', 'vc0_count_up', 'reach_count', 'reach_count_up')

    support_memo = {}

    def support(net):
        if net in support_memo:
            return support_memo[net]
        support_memo[net] = frozenset()
        driver = netlist.driver.get(net)
        if driver is None:
            result = frozenset(['port:' + net])
        else:
            name, _ = driver
            if netlist.is_register(name):
                result = frozenset([re.sub(r'\[\d+\]\$.*|\$.*', '', name)])
            else:
                cell_type, pins = netlist.cells[name]
                result = frozenset()
                for pin, input_net in pins.items():
                    if directions[cell_type].get(pin) != 'OUTPUT' and input_net:
                        result |= support(input_net)
        support_memo[net] = result
        return result

    # Registers that a net reaches through logic, by register name
    reach_memo = {}

    def reaches(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = frozenset()
        result = frozenset()
        for name, pin in netlist.loads[net]:
            if netlist.is_register(name):
                result |= {re.sub(r'\[\d+\]\$.*|\$.*', '', name) + '.' + pin}
            else:
                out = netlist.output(name)
                if out:
                    result |= reaches(out)
        reach_memo[net] = result
        return result

    def credit_planes(nets):
        planes = set()
        for group in nets:
            match = re.match(r'g_tx_link\[(\d)\]\.u_tx_link\.(\w+)$', group)
            if match and match.group(2) in groups:
                planes.add(int(match.group(1)))
            elif group != 'u_cfg.cfg_margin':
                return None
        return planes

    def true_net(value, what, near=None):
        found = signal(value, near=near)
        if not found:
            raise SystemExit(f'eco1_plan: no net carries {what} in both revisions')
        return found

    # A register's true output: a net that both revisions hold, else an
    # inverter of its QN
    def true_output(register, label):
        found = signal(simulation.register(register))
        if found:
            return found
        return cell(f'eco1_{label}', 'INVx1_ASAP7_75t_SL', {'A': qn(register)}, [register])

    # Nets of one signal in either polarity, and the load pins where it
    # leaves them
    def frontier(value):
        balanced(value, 'a credit or reach bit')
        nets = {net: True for net in by_value.get(value, [])}
        nets.update({net: False for net in by_value.get(MASK ^ value, [])})
        pins = []
        for net, positive in sorted(nets.items()):
            for name, pin in netlist.loads[net]:
                out = netlist.output(name)
                if out in nets:
                    continue
                pins.append((name, pin, positive, net))
        return nets, pins

    counts = collections.Counter()
    comparators = collections.defaultdict(set)
    for plane in range(PLANES):
        link = f'g_tx_link[{plane}].u_tx_link.'
        credit_q = netlist.find(link + 'credit_q[0]$')
        select = simulation.register(credit_q)
        # The select of the masked multiplexers comes from its own inverter,
        # so that the released select tree carries no new loads
        select_true = cell(f'eco1_credit_select_{plane}', 'INVx3_ASAP7_75t_SL', {'A': qn(credit_q)}, [credit_q])
        select_cell = cells[-1]
        enable_n = qn(plane_en[plane])
        for kind, width, low, high in (('credit', 4, 'vc0_count', 'vc0_count_up'), ('reach', 5, 'reach_count', 'reach_count_up')):
            for bit in range(width):
                count = netlist.find(f'{link}{low}[{bit}]$')
                count_up = netlist.find(f'{link}{high}[{bit}]$')
                value = (select & simulation.register(count_up)) | (MASK & ~select & simulation.register(count))
                nets, pins = frontier(value)
                if not nets:
                    raise SystemExit(f'eco1_plan: no net carries the {kind} bit {bit} of plane {plane}')
                masked = {}
                counters = {link + group + '.D' for group in groups if group != 'credit_q'}
                for name, pin, positive, net in pins:
                    out = netlist.output(name)
                    if kind == 'credit':
                        # Next counts and sums of the link keep the credits;
                        # every gate that also reads another plane's credits
                        # is part of the decision. A gate of this plane's
                        # credits alone that reaches further, such as a
                        # credit-present term, keeps them too.
                        if reaches(out) <= counters:
                            counts['credit kept'] += 1
                            continue
                        if not any(group.startswith(f'g_tx_link[{other}]') and group.endswith(groups)
                                   for other in range(PLANES) if other != plane for group in support(out)):
                            counts['credit kept, this plane only'] += 1
                            notes.append(f'credit {plane}.{bit} kept at {name}/{pin}')
                            continue
                    elif netlist.is_register(name) and pin == 'SI':
                        continue
                    if not stable(name):
                        raise SystemExit(f'eco1_plan: the comparator pin {name}/{pin} is not in both revisions')
                    # The masked multiplexer gives !x' = !x | !en, and an
                    # inverter the true value, as the released multiplexer and
                    # its inverter did
                    if False not in masked:
                        masked[False] = cell(
                            f'eco1_{kind}_mask_{plane}_{bit}_n', 'AO221x2_ASAP7_75t_SL',
                            {'A1': select_true, 'A2': qn(count_up), 'B1': qn(credit_q), 'B2': qn(count), 'C': enable_n},
                            [name, count])
                    if positive and True not in masked:
                        masked[True] = cell(f'eco1_{kind}_mask_{plane}_{bit}_p', 'INVx2_ASAP7_75t_SL',
                                            {'A': masked[False]}, [name])
                    rewires.append({'pin': f'{name}/{pin}', 'net': masked[positive]})
                    comparators[plane].add(name)
                    counts[f'{kind} moved'] += 1
                if kind == 'reach':
                    removes.extend(sorted({netlist.driver[net][0] for net in nets}))
        select_cell['near'] = sorted(comparators[plane])

    # ------------------------------------------------------------------------
    # Decision: no switch with every bit clear, none needed on a disabled plane
    # ------------------------------------------------------------------------

    # Some plane enabled, registered beside the mask, gates the switch enable
    switch_en = netlist.find('u_cfg.cfg_switch_en$')
    switch_loads = [(name, pin) for name, pin in netlist.loads[netlist.cells[switch_en][1]['QN']]
                    if not (netlist.is_register(name) or netlist.cells[name][0].startswith('HB'))]
    switch_off = cell('eco1_switch_off', 'OR2x2_ASAP7_75t_SL', {'A': qn(switch_en), 'B': qn(plane_any)},
                      sorted(name for name, _ in switch_loads))
    registers[plane_any]['near'] = sorted(name for name, _ in switch_loads)
    for name, pin in switch_loads:
        if not stable(name):
            raise SystemExit(f'eco1_plan: the switch enable load {name}/{pin} is not in both revisions')
        rewires.append({'pin': f'{name}/{pin}', 'net': switch_off})

    plane_bits = [netlist.find(f'u_tx_path.s3_entry[{bit}]$') for bit in (0, 1)]
    # The current plane's true bits come from inverters of their own, so
    # that the released cells that read them keep their loads
    low_true = cell('eco1_current_plane_0', 'INVx2_ASAP7_75t_SL', {'A': qn(plane_bits[0])}, [plane_bits[0]])
    high_true = cell('eco1_current_plane_1', 'INVx2_ASAP7_75t_SL', {'A': qn(plane_bits[1])}, [plane_bits[1]])
    low_pair = cell('eco1_disabled_low', 'AO22x1_ASAP7_75t_SL',
                    {'A1': low_true, 'A2': qn(plane_en[1]), 'B1': qn(plane_bits[0]), 'B2': qn(plane_en[0])}, [plane_bits[0]])
    high_pair = cell('eco1_disabled_high', 'AO22x1_ASAP7_75t_SL',
                     {'A1': low_true, 'A2': qn(plane_en[3]), 'B1': qn(plane_bits[0]), 'B2': qn(plane_en[2])}, [plane_bits[0]])
    current_enabled = cell('eco1_current_enabled', 'AOI22x1_ASAP7_75t_SL',
                           {'A1': high_true, 'A2': high_pair, 'B1': qn(plane_bits[1]), 'B2': low_pair}, [plane_bits[1]])
    gap_zero = netlist.find('u_tx_path.gap_zero$')
    idle_loads = [(name, pin) for name, pin in netlist.loads[netlist.cells[gap_zero][1]['QN']]
                  if not (netlist.is_register(name) or netlist.cells[name][0].startswith('HB'))]
    not_idle = cell('eco1_not_idle', 'AND2x2_ASAP7_75t_SL', {'A': qn(gap_zero), 'B': current_enabled},
                    sorted(name for name, _ in idle_loads))
    for entry in cells[-4:-1]:
        entry['near'] = sorted(name for name, _ in idle_loads)
    for name, pin in idle_loads:
        if not stable(name):
            raise SystemExit(f'eco1_plan: the idle load {name}/{pin} is not in both revisions')
        rewires.append({'pin': f'{name}/{pin}', 'net': not_idle})

    # ------------------------------------------------------------------------
    # Configuration side
    # ------------------------------------------------------------------------

    hresetn = simulation.port('hresetn')
    rst_n = simulation.port('rst_n')
    phase = {name: simulation.register(netlist.find(f'u_cfg.{name}$')) for name in ('phase_valid', 'phase_write')}
    index = [simulation.register(netlist.find(f'u_cfg.phase_index[{bit}]$')) for bit in range(3)]

    def index_is(number):
        value = MASK
        for bit in range(3):
            value &= index[bit] if (number >> bit) & 1 else MASK ^ index[bit]
        return value

    write_ctrl = phase['phase_valid'] & phase['phase_write'] & index_is(0)
    read = phase['phase_valid'] & (MASK ^ phase['phase_write'])

    def either(*choices, near=None):
        for value, what in choices:
            found = signal(value, near=near)
            if found:
                return found
        raise SystemExit('eco1_plan: no net carries ' + ' or '.join(what for _, what in choices))

    reg_switch_en = netlist.find('u_cfg.reg_switch_en$')
    in_reset = either((MASK ^ hresetn, 'not hresetn'), near=reg_switch_en)
    keep = either((MASK ^ write_ctrl, 'no CTRL write'), (MASK ^ (write_ctrl & hresetn), 'no CTRL write or reset'),
                  ((MASK ^ write_ctrl) & hresetn, 'no CTRL write out of reset'), near=reg_switch_en)
    load = either((write_ctrl | (MASK ^ hresetn), 'CTRL write or reset'), (write_ctrl & hresetn, 'CTRL write'), (write_ctrl, 'CTRL write'), near=reg_switch_en)
    enable_true = []
    for plane in range(PLANES):
        value = cell(f'eco1_reg_plane_en_{plane}', 'INVx1_ASAP7_75t_R', {'A': qn(reg_plane_en[plane])}, [reg_switch_en])
        enable_true.append(value)
        cell(f'eco1_reg_plane_en_next_{plane}', 'AO221x1_ASAP7_75t_R',
             {'A1': value, 'A2': keep, 'B1': {'port_buffered': f'ahb_hwdata[{4 + plane}]'}, 'B2': load, 'C': in_reset}, [reg_switch_en])
        registers[reg_plane_en[plane]]['D'] = {'new': f'eco1_reg_plane_en_next_{plane}'}
        registers[config_hold[plane]]['D'] = value

    # Mesh copy, reset to ones by rst_n and loaded on the capture gate
    # The decision's copy on the free clock takes it every cycle
    reset_true = true_net(rst_n, 'rst_n', near=switch_en)
    for plane in range(PLANES):
        registers[mesh_copy[plane]]['D'] = cell(f'eco1_plane_en_next_{plane}', 'NAND2x1_ASAP7_75t_SL',
                                                {'A': reset_true, 'B': qn(config_hold[plane])}, [switch_en])
        copy_true = cell(f'eco1_status_plane_{plane}', 'INVx2_ASAP7_75t_SL', {'A': qn(mesh_copy[plane])}, [switch_en])
        registers[status_hold[plane]]['D'] = copy_true
        registers[plane_en[plane]]['D'] = copy_true
        registers[plane_en[plane]]['near'] = sorted(comparators[plane])
    registers[plane_any]['D'] = cell('eco1_plane_any_next', 'OR4x1_ASAP7_75t_SL',
                                     {'A': {'new': 'eco1_status_plane_0'}, 'B': {'new': 'eco1_status_plane_1'},
                                      'C': {'new': 'eco1_status_plane_2'}, 'D': {'new': 'eco1_status_plane_3'}},
                                     [switch_en])

    # STATUS.PLANE_MASK, cleared by hresetn and loaded on the status capture
    # as the ready bit is
    mesh_ready = netlist.find('u_cfg.reg_mesh_ready$')
    status_hold_ready = simulation.register(netlist.find('u_cfg.status_hold[48]$'))
    ready_now = simulation.register(mesh_ready)
    ready_next = simulation.of(netlist.cells[mesh_ready][1]['D'])
    delay2 = simulation.register(netlist.find('u_cfg.status_request_delay2$'))
    ack = simulation.register(netlist.find('u_cfg.status_ack$'))
    domain_up = simulation.register(netlist.find('u_cfg.u_mesh_reset_sync.stage2$'))
    capture = (delay2 ^ ack) & domain_up
    expected = hresetn & ((capture & status_hold_ready) | ((MASK ^ capture) & ready_now))
    if expected != ready_next:
        raise SystemExit('eco1_plan: the status capture enable does not match the ready bit')
    keep_status = either((hresetn & (MASK ^ capture), 'keeping the status'), near=mesh_ready)
    load_status = either((hresetn & capture, 'loading the status'), near=mesh_ready)
    # Read decodes of CTRL and STATUS from the address phase registers
    phase_valid = netlist.find('u_cfg.phase_valid$')
    phase_write = netlist.find('u_cfg.phase_write$')
    phase_index = [netlist.find(f'u_cfg.phase_index[{bit}]$') for bit in range(3)]
    read_ctrl = signal(read & index_is(0))
    read_status = signal(read & index_is(7))
    if not (read_ctrl and read_status):
        valid_true = true_output(phase_valid, 'phase_valid')
    if not read_ctrl:
        read_ctrl = cell('eco1_read_ctrl', 'AND5x1_ASAP7_75t_R',
                         {'A': valid_true, 'B': qn(phase_write), 'C': qn(phase_index[0]), 'D': qn(phase_index[1]),
                          'E': qn(phase_index[2])}, [phase_index[0]])
    if not read_status:
        index_seven = cell('eco1_read_status_index', 'NOR3x1_ASAP7_75t_R',
                           {'A': qn(phase_index[0]), 'B': qn(phase_index[1]), 'C': qn(phase_index[2])}, [phase_index[0]])
        read_status = cell('eco1_read_status', 'AND3x1_ASAP7_75t_R',
                           {'A': index_seven, 'B': valid_true, 'C': qn(phase_write)}, [phase_index[0]])
    for plane in range(PLANES):
        mask_true = cell(f'eco1_plane_mask_{plane}', 'INVx1_ASAP7_75t_R', {'A': qn(plane_mask[plane])}, [mesh_ready])
        held_true = cell(f'eco1_status_held_{plane}', 'INVx1_ASAP7_75t_R', {'A': qn(status_hold[plane])}, [mesh_ready])
        registers[plane_mask[plane]]['D'] = cell(
            f'eco1_plane_mask_next_{plane}', 'AO22x1_ASAP7_75t_R',
            {'A1': keep_status, 'A2': mask_true, 'B1': load_status, 'B2': held_true}, [mesh_ready])
        # The read term joins the net in front of the port's last cell. Where
        # that cell inverts, the joined net carries the complement, and the
        # term clears it instead of setting it.
        port = f'ahb_hrdata[{4 + plane}]'
        kinds = {nl.cells[nl.driver[port][0]][0][:3] for nl in (netlist, other)}
        if kinds == {'BUF'}:
            cell(f'eco1_read_{4 + plane}', 'AO221x1_ASAP7_75t_R',
                 {'A1': read_ctrl, 'A2': enable_true[plane], 'B1': read_status, 'B2': mask_true,
                  'C': {'port_input': port}}, [mesh_ready])
        elif kinds == {'INV'}:
            earlier = cell(f'eco1_read_earlier_{4 + plane}', 'INVx1_ASAP7_75t_R', {'A': {'port_input': port}}, [mesh_ready])
            cell(f'eco1_read_{4 + plane}', 'AOI221x1_ASAP7_75t_R',
                 {'A1': read_ctrl, 'A2': enable_true[plane], 'B1': read_status, 'B2': mask_true, 'C': earlier},
                 [mesh_ready])
        else:
            raise SystemExit(f'eco1_plan: {port} is driven by {sorted(kinds)} in the two revisions')
        rewires.append({'port_input': port, 'net': {'new': f'eco1_read_{4 + plane}'}})

    # ------------------------------------------------------------------------
    # Scan: the new registers follow a released register of their clock
    # ------------------------------------------------------------------------

    scan = []
    for group, after in ((reg_plane_en + config_hold + plane_mask, reg_switch_en), (status_hold + mesh_copy, switch_en),
                         (plane_en + [plane_any], gap_zero)):
        scan.append({'after': after, 'registers': group})

    for note in notes:
        print('eco1 plan: ' + note)
    plan = {
        'registers': [dict(name=name, **registers[name]) for name in new_registers],
        'cells': cells,
        'rewires': rewires,
        'removes': removes,
        'scan': scan,
        'counts': dict(counts),
    }
    for entry in plan['registers']:
        if 'D' not in entry:
            raise SystemExit('eco1_plan: no next state for ' + entry['name'])
    json.dump(plan, open(plan_path, 'w'), indent=1)
    with open(re.sub(r'\.json$', '', plan_path) + '.tcl', 'w') as out:
        out.write('# Generated by flow/eco1_plan.py from ' + final_path + '\n')
        out.write('set plan ' + tcl(plan) + '\n')
    print(f'eco1 plan: {len(new_registers)} registers, {len(cells)} cells, {len(rewires)} pins moved, '
          f'{len(removes)} cells removed, ' + ', '.join(f'{key} {value}' for key, value in sorted(counts.items())))


if __name__ == '__main__':
    main()
