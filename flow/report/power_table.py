#!/usr/bin/env python3
"""Power of a sign-off run by unit, kind and flop activity (tile), or by part (top)."""

import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

# Function groups of the units that are split, first match wins. A register
# is matched by its name inside the unit, a logic cell of a kept submodule by
# its path inside the unit; every other logic cell goes to the group of the
# registers that its outputs reach. 'held' names the registers that hold a
# row's value between the two cycles of the 1.1 mapper's beat.
MAPPER_1_1 = {
    'marker': r'^held2_n$',
    'held': r'^(held2_n|g_numerator\[\d\]\.held3_upper|held4_(first|step)|stage2_factor|stage3_half)$',
    'rules': [
        ('control and handshakes', r'^(valid|held|bank)$'),
        ('depth product: D0 + Dx x + Dy y', r'^stage1_depth$'),
        ('normalisation and seed table', r'^stage2_(shift|miss|seed)$'),
        ('Newton step', r'^(stage2_factor|stage3_reciprocal_low|stage3_half)$'),
        ('n product: N0 + Nx x + Ny y', r'^held2_n$'),
        ('m product: M0 + Mz z', r'^stage3_m$'),
        ('n + Wn', r'^stage3_nw$'),
        ('numerator products', r'^g_numerator\[\d\]\.(held3_upper|stage4_product)$'),
        ('shifts with saturation, transaxial order', r'^(held4_(first|step)|out_(ulo|uhi))$'),
        ('axial steps with saturation', r'^out_v$'),
        ('carried registers', r'^((stage\d|out)_(data|x|y|z|bank|last|miss|shift|seed)|stage3_n)$'),
    ],
}

MAPPER_1_0 = {
    'marker': r'^g_numerator\[\d\]\.stage5_upper$',
    'held': r'^$',
    'rules': [
        ('control and handshakes', r'^(valid|bank)$'),
        ('depth product: D0 + Dx x + Dy y', r'^stage1_depth$'),
        ('normalisation and seed table', r'^stage2_(mantissa|shift|miss|seed)$'),
        ('Newton step', r'^(stage3_residual|stage4_reciprocal)$'),
        ('n product: N0 + Nx x + Ny y', r'^stage3_n$'),
        ('m product: M0 + Mz z', r'^stage3_m$'),
        ('n + Wn', r'^stage4_nw$'),
        ('numerator products', r'^g_numerator\[\d\]\.(stage5_upper|stage6_product)$'),
        ('shifts with saturation, transaxial order', r'^(g_numerator\[\d\]\.stage7_boundary|out_(ulo|uhi))$'),
        ('axial steps with saturation', r'^out_v$'),
        ('carried registers', r'^((stage\d|out)_(data|x|y|z|bank|last|miss|shift|seed|reciprocal_low|[nm])'
                              r'|g_numerator\[\d\]\.g_carry\.stage5_numerator)$'),
    ],
}

AXIAL = {
    'rules': [
        ('voxel stage: spans, first rows, edge overlaps', r'^voxel_(count|first|overlap_first|overlap_last)$'),
        ('list stage: axial list of the row', r'^list_(count|overlap|row|voxel)$'),
        ('issue registers: lane fill', r'^(issue_(column|last|overlap_u|overlap_v|row|valid)|issued)$'),
        ('carried voxel data', r'^((voxel|list)_data|issue_voxel)$'),
        ('segment queue (u_queue)', r'^u_queue/'),
        ('control (handshakes)', r'^$'),
    ],
}

FILE = {
    'rules': [
        ('sums: 24 entries of 28 bits, write selection', r'^gen_column\[\d\]\.gen_row\[\d\]\.sum$'),
        ('read-add-saturate ports (4)', r'^u_port_\d/'),
        ('same-address merge of the lanes', r'^merge_(total|column|row|valid|last)$'),
        ('drain: column read and its registers', r'^drain_\w+$'),
        ('control (dirty, saturated, handshakes)', r'^(dirty|saturated)$'),
    ],
}

OWN = {
    'rules': [
        ('input flops', r'^(run_\w+|cfg_\w+|drain_\w+)_q$'),
        ('own registers (reset, fill counts, credit, busy, last)',
         r'^(reset_n|queue_fill|mapper_fill|run_credit|stat_busy|weight_last|lane_last)$'),
        ('spare cells', r'^spare_c\d+_flop\d+$'),
        ('port buffers', r'^$'),
        ('logic reaching several units', r'^$'),
    ],
}


def whole_unit(label):
    return {'rules': [(label, r'')]}


# units of the tile by the first level of the instance name
TILE_UNITS = [
    ('u_queue', 'voxel queue', r'^u_queue$', whole_unit('voxel queue')),
    ('u_view', 'view registers', r'^u_view$', whole_unit('view registers')),
    ('u_mapper', 'boundary mapper', r'^u_mapper$', [MAPPER_1_1, MAPPER_1_0]),
    ('u_transaxial', 'transaxial merge', r'^u_transaxial$', whole_unit('transaxial merge')),
    ('u_axial', 'axial merge', r'^u_axial$', AXIAL),
    ('gen_lane[*].u_lane', 'multiply lanes (4)', r'^gen_lane\[\d\]\.u_lane$', whole_unit('multiply lanes')),
    ('u_file', 'accumulator file', r'^u_file$', FILE),
    ('own', 'own cells of fp_tile', None, OWN),
]

# parts of the top by the first level of the instance name
TOP_UNITS = [
    ('u_broadcast', 'broadcast', r'^u_broadcast$', whole_unit('broadcast')),
    ('u_voxel_ingress', 'ingress', r'^u_voxel_ingress$', whole_unit('ingress')),
    ('u_sum_egress', 'egress', r'^u_sum_egress$', whole_unit('egress')),
    ('u_result_collector', 'result collector', r'^u_result_collector$', whole_unit('result collector')),
    ('drain', 'drain joins', r'^g_drain_join\[\d\]\.u_drain_join$', whole_unit('drain joins')),
    ('ahb+config', 'AHB, configuration, sequencer, buffers\' logic',
     r'^(u_ahb_slave|u_config_\w+|u_cfg_\w+_feeder|u_sequencer|u_slab_writer|u_result_buffers|u_slab_buffers)$',
     whole_unit('AHB and configuration')),
    ('reset', 'reset synchronizer and feeders', r'^(u_core_reset_sync|g_tile_reset\[\d\]\.u_reset_feeder)$',
     whole_unit('reset')),
    ('own', 'own cells of fp_top', None,
     {'rules': [('spare cells', r'^spare_c\d+_flop\d+$'), ('port buffers', r'^$'),
                ('logic reaching several parts', r'^$')]}),
]

CLOCK_PORTS = ('clk_core', 'clk_fabric')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
FLOP = re.compile(r'^(SDF|DFF|ASYNC|DHL|DLL)')
GATE = re.compile(r'^ICG')
REPEATER = re.compile(r'^(BUF|HB|INV|CKINV)')
THRESHOLD = re.compile(r'_ASAP7_75t_(L|R|SL)$')
THRESHOLD_NAMES = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}
FLOP_DATA_PINS = {'D'}
FLOP_SCAN_PINS = {'SI', 'SE'}


def fail(message):
    print('power_table: ' + message, file=sys.stderr)
    sys.exit(2)


def read_file(path):
    try:
        with (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)) as handle:
            return handle.read()
    except OSError as error:
        fail('cannot read %s: %s' % (path, error.strerror))


# pin directions: kit cells from LEF, macros from Liberty

def read_lef_directions(paths, direction):
    for path in paths:
        macro = pin = None
        for line in read_file(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                direction[macro][pin] = words[1].lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = pin = None


def read_liberty_directions(paths, direction):
    for path in paths:
        text = re.sub(r'/\*.*?\*/', ' ', read_file(path), flags=re.S)
        depth, cell, pins = 0, None, []
        for token in re.finditer(r'(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|direction\s*:\s*"?(\w+)"?|[{}]', text):
            if token.group(1):
                depth += 1
                if token.group(1) == 'cell':
                    cell, pins = (token.group(2), depth), []
                elif cell:
                    pins.append((token.group(2), depth))
            elif token.group(3):
                if cell and pins and pins[-1][1] == depth:
                    direction[cell[0]][pins[-1][0]] = token.group(3)
            elif token.group(0) == '{':
                depth += 1
            else:
                if pins and pins[-1][1] == depth:
                    pins.pop()
                if cell and cell[1] == depth:
                    cell = None
                depth -= 1


# flat structural netlist

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=])")


def tokens_of(text):
    position, tokens = 0, []
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail('netlist: cannot read near: %s' % text[position:position + 80].strip())
            return tokens
        tokens.append(match.group(1))
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.tokens = tokens_of(read_file(path))
        self.at = 0
        self.ports = {}
        self.widths = {}
        self.cells = []
        self.alias = {}
        self.parse()

    def next(self, expected=None):
        if self.at >= len(self.tokens):
            fail('netlist: ends early')
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            fail('netlist: %r where %r belongs, near %s' % (token, expected, ' '.join(self.tokens[self.at - 5:self.at + 5])))
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def parse(self):
        self.next('module')
        self.top = self.next()
        self.next('(')
        while self.next() != ')':
            pass
        self.next(';')
        while True:
            word = self.next()
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration(word)
            elif word == 'assign':
                left = self.expression()
                self.next('=')
                right = self.expression()
                self.next(';')
                if len(left) != len(right):
                    fail('netlist: assign of unequal widths')
                for bit_left, bit_right in zip(left, right):
                    self.alias[bit_left] = bit_right
            else:
                self.instance(word)
        if self.peek() is not None:
            fail('netlist: more than one module')

    def declaration(self, kind):
        width = None
        if self.peek() == '[':
            self.next('[')
            high = int(self.next())
            self.next(':')
            low = int(self.next())
            self.next(']')
            width = (high, low)
        while True:
            name = self.next().lstrip('\\')
            self.widths[name] = width
            if kind != 'wire':
                self.ports[name] = kind
            if self.next() == ';':
                return

    def bits(self, name):
        width = self.widths.get(name)
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == '{':
            nets = []
            while True:
                nets += self.expression()
                if self.next() == '}':
                    return nets
        constant = re.match(r"^(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2).lower()])
            return ['const%d' % ((value >> bit) & 1) for bit in reversed(range(width))]
        if not re.match(r'^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$', token):
            fail('netlist: cannot read connection %r' % token)
        name = token.lstrip('\\')
        if self.peek() == '[':
            self.next('[')
            high = int(self.next())
            if self.peek() == ':':
                self.next(':')
                low = int(self.next())
                self.next(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            self.next(']')
            return ['%s[%d]' % (name, high)]
        return self.bits(name)

    def instance(self, cell_type):
        name = self.next().lstrip('\\')
        self.next('(')
        pins = {}
        while self.peek() != ')':
            self.next('.')
            pin = self.next()
            self.next('(')
            pins[pin] = [] if self.peek() == ')' else self.expression()
            self.next(')')
            if self.peek() == ',':
                self.next(',')
        self.next(')')
        self.next(';')
        self.cells.append((cell_type, name, pins))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail('netlist: assign loop at %s' % net)
        return net


# sign-off outputs

def read_instances(path):
    lines = read_file(path).splitlines()
    header = 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
    if not lines or lines[0] != header:
        fail('%s: not a power table (header %r)' % (path, lines[0][:80] if lines else ''))
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            fail('%s line %d: cannot read: %s' % (path, number, line[:120]))
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail('%s line %d: cannot read: %s' % (path, number, line[:120]))
        if any(math.isnan(value) or value < 0 for value in values):
            fail('%s line %d: negative or undefined power' % (path, number))
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            fail('%s line %d: total is not the sum of its parts' % (path, number))
        if fields[0] in table:
            fail('%s line %d: %s twice' % (path, number, fields[0]))
        table[fields[0]] = (fields[1], *values)
    if not table:
        fail('%s: no instance' % path)
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLY = re.compile(
    r'^(foreach \{objects setter\} \[list \[get_pins -hierarchical \*\] sta::set_power_pin_activity '
    r'\[get_ports \*\] sta::set_power_input_port_activity\] \{'
    r'|foreach object \$objects \{'
    r'|set name \[string map \{\\\\ \{\} / \.\} \[get_full_name \$object\]\]'
    r'|if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}'
    r'|\})$')


def read_activity(path):
    """Toggle rate per second and high-time share of each pin, by the
    instance's name with '/' and the pin after a '.'."""
    rates = {}
    for number, line in enumerate(read_file(path).splitlines(), 1):
        line = line.strip()
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                rates[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail('%s line %d: cannot read: %s' % (path, number, line[:120]))
        elif not ACTIVITY_APPLY.match(line):
            fail('%s line %d: cannot read: %s' % (path, number, line[:120]))
    if not rates:
        fail('%s: no activity' % path)
    return rates


def read_report(run):
    text = read_file(run + '/report.json')
    try:
        report = json.loads(text)
        return report['top'], report['figures']
    except (ValueError, KeyError):
        fail('%s/report.json: no top or figures' % run)


def figure(figures, name, run):
    if name not in figures:
        fail('%s/report.json: no figure %s' % (run, name))
    return figures[name]


def check_sum(label, total_mw, run_mw):
    print('%s: sum %.4f mW, run %.4f mW' % (label, total_mw, run_mw))
    if abs(total_mw - run_mw) > 0.005 * run_mw:
        fail('%s: the sum %.4f mW is more than 0.5%% off the run\'s %.4f mW' % (label, total_mw, run_mw))


# classification of the cells

class Design:
    def __init__(self, run, units, directions, macro_types=(), select_sources=None):
        self.run = run
        self.units = units
        self.macro_types = macro_types
        self.select_sources = select_sources or {}
        self.netlist = Netlist(run + '/layout/final.v')
        self.power = read_instances(run + '/power/instances.tsv')
        self.directions = directions
        self.cell_of = {}
        self.drivers = {}
        self.readers = defaultdict(list)
        self.rule_set = {}
        self.connect()
        self.trace_clock()

    def connect(self):
        netlist = self.netlist
        for cell_type, name, pins in netlist.cells:
            if name not in self.power:
                fail('%s is in the netlist and not in the power table' % name)
            if self.power[name][0] != cell_type:
                fail('%s is a %s in the netlist and a %s in the power table' % (name, cell_type, self.power[name][0]))
            if cell_type not in self.directions:
                fail('no view gives the pins of %s' % cell_type)
            for pin, nets in pins.items():
                pin_direction = self.directions[cell_type].get(pin)
                if pin_direction is None:
                    fail('pin %s of %s is in no view' % (pin, cell_type))
                for net in nets:
                    net = netlist.resolve(net)
                    if net.startswith('const'):
                        continue
                    if pin_direction == 'output':
                        self.drivers[net] = (name, pin)
                    else:
                        self.readers[net].append((name, pin))
            self.cell_of[name] = (cell_type, pins)
        for port, port_direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if port_direction == 'input':
                    self.drivers[bit] = ('port', bit)
                else:
                    self.readers[netlist.resolve(bit)].append(('port', bit))
        for name, row in self.power.items():
            if name not in self.cell_of and not (PHYSICAL.match(row[0]) and row[4] == 0.0):
                fail('%s (%s) is in the power table and not in the netlist' % (name, row[0]))

    def outputs(self, name):
        cell_type, pins = self.cell_of[name]
        return [self.netlist.resolve(net) for pin, nets in pins.items()
                if self.directions[cell_type][pin] == 'output' for net in nets]

    def inputs(self, name):
        cell_type, pins = self.cell_of[name]
        return [(pin, self.netlist.resolve(net)) for pin, nets in pins.items()
                if self.directions[cell_type][pin] != 'output' for net in nets]

    def trace_clock(self):
        """Nets from the clock ports through repeaters and clock gates."""
        self.clock_nets = set()
        self.clock_cells = set()
        pending = [port for port in CLOCK_PORTS if port in self.netlist.ports]
        if not pending:
            fail('no clock port')
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.readers[net]:
                if name == 'port':
                    continue
                cell_type = self.cell_of[name][0]
                if REPEATER.match(cell_type) or (GATE.match(cell_type) and pin == 'CLK'):
                    if not GATE.match(cell_type):
                        self.clock_cells.add(name)
                    pending += self.outputs(name)

    def flop_clocks(self):
        """Clock port of each flop, from the nets traced from each port alone."""
        domain = {}
        for port in CLOCK_PORTS:
            if port not in self.netlist.ports:
                continue
            pending, seen = [port], set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if domain.get(net, port) != port:
                    fail('clock net %s is reached from %s and %s' % (net, domain[net], port))
                domain[net] = port
                for name, pin in self.readers[net]:
                    if name == 'port':
                        continue
                    cell_type = self.cell_of[name][0]
                    if REPEATER.match(cell_type) or (GATE.match(cell_type) and pin == 'CLK'):
                        pending += self.outputs(name)
        clocks = {}
        for name, (_, _, kind) in self.cell_class.items():
            if kind != 'flop':
                continue
            nets = [net for pin, net in self.inputs(name) if pin == 'CLK']
            if len(nets) != 1 or nets[0] not in domain:
                fail('flop %s: its clock pin is on no net traced from a clock port' % name)
            clocks[name] = domain[nets[0]]
        return clocks

    def unit_key(self, name):
        if '/' not in name:
            return None, name
        first, rest = name.split('/', 1)
        for key, _, pattern, _ in self.units:
            if pattern and re.match(pattern, first):
                return key, rest
        fail('%s: %s is no unit' % (name, first))

    def rules_for(self, key, names):
        if key in self.rule_set:
            return self.rule_set[key]
        config = next(entry[3] for entry in self.units if entry[0] == key)
        choices = config if isinstance(config, list) else [config]
        chosen = None
        for choice in choices:
            if 'marker' not in choice or any(re.match(choice['marker'], n) for n in names):
                chosen = choice
                break
        if chosen is None:
            fail('no rule set fits the registers of %s' % key)
        self.rule_set[key] = ([(group, re.compile(pattern)) for group, pattern in chosen['rules']],
                              re.compile(chosen.get('held', r'^$')))
        return self.rule_set[key]

    def classify(self):
        """Each cell: (row, group, kind). Rows are units or 'clock tree',
        'clock gates', 'scan path'; kinds are flop, gate, tree, logic, macro."""
        register_names = defaultdict(list)
        for name, (cell_type, _) in self.cell_of.items():
            if FLOP.match(cell_type):
                key, rest = self.unit_key(name)
                register_names[key or 'own'].append(register_base(rest))
        self.sink_group = {}
        self.cell_class = {}
        self.held = set()
        for name, (cell_type, _) in self.cell_of.items():
            if FLOP.match(cell_type):
                key, rest = self.unit_key(name)
                key = key or 'own'
                base = register_base(rest)
                rules, held = self.rules_for(key, register_names[key])
                group = first_group(rules, base)
                if group is None:
                    fail('register %s of %s matches no rule' % (base, key))
                self.sink_group[name] = (key, group)
                self.cell_class[name] = (key, group, 'flop')
                if held.match(base):
                    self.held.add(name)
            elif GATE.match(cell_type):
                key, _ = self.unit_key(name)
                self.cell_class[name] = ('clock gates', key or 'own', 'gate')
                self.sink_group[name] = (key or 'own', None)
            elif name in self.clock_cells:
                self.cell_class[name] = ('clock tree', 'buffers and inverters', 'tree')
            elif cell_type in self.macro_types:
                self.cell_class[name] = (self.macro_row(name, cell_type), cell_type, 'macro')
        self.trace_logic()

    def macro_row(self, name, cell_type):
        fail('macro %s (%s) in a level without macros' % (name, cell_type))

    def sinks_of_pin(self, name, pin):
        """What a logic cone ends in at this pin: a (unit, group), 'scan' or
        None for a pin that passes the cone on."""
        if name == 'port':
            return 'scan' if pin == 'scan_out' else ('own', 'port')
        cell_type = self.cell_of[name][0]
        if FLOP.match(cell_type):
            if pin in FLOP_SCAN_PINS:
                return 'scan'
            if pin in FLOP_DATA_PINS:
                return self.sink_group[name]
            fail('flop %s: no rule for its pin %s' % (name, pin))
        if GATE.match(cell_type):
            return 'scan' if pin == 'SE' else self.sink_group[name]
        if name in self.cell_class and self.cell_class[name][2] == 'macro':
            return (self.cell_class[name][0], 'macro')
        if name in self.clock_cells:
            fail('logic reaches the clock tree at %s' % name)
        return None

    def trace_logic(self):
        reach = {}
        sys.setrecursionlimit(200000)

        def reached(name, stack):
            if name in reach:
                return reach[name]
            if name in stack:
                fail('combinational loop through %s' % name)
            stack.add(name)
            found = set()
            for net in self.outputs(name):
                for reader, pin in self.readers[net]:
                    sink = self.sinks_of_pin(reader, pin)
                    if sink is None:
                        found |= reached(reader, stack)
                    else:
                        found.add(sink)
            stack.discard(name)
            reach[name] = frozenset(found)
            return reach[name]

        def feeding_units(name, stack):
            units = set()
            stack.add(name)
            for _, net in self.inputs(name):
                driver = self.drivers.get(net)
                if driver is None or net.startswith('const'):
                    continue
                source = driver[0]
                if source == 'port' or source in stack:
                    continue
                key, _ = self.unit_key(source)
                if key:
                    units.add(key)
                elif source in self.cell_class and self.cell_class[source][2] in ('flop', 'macro'):
                    units.add(self.cell_class[source][0])
                elif REPEATER.match(self.cell_of[source][0]):
                    units |= feeding_units(source, stack)
            return units

        self.select = {}
        for name, (cell_type, _) in self.cell_of.items():
            if name in self.cell_class:
                continue
            found = reached(name, set())
            functional = {sink for sink in found if sink != 'scan'}
            key, rest = self.unit_key(name)
            if not functional and found:
                self.cell_class[name] = ('scan path', 'buffers on scan in and scan enable', 'logic')
                continue
            # A cell outside the units (repair, hold and port buffers) goes
            # with the one unit that it feeds, else the one that feeds it.
            if key is None:
                known = {entry[0] for entry in self.units}
                units = {sink[0] for sink in functional if sink[1] != 'port'} & known
                if len(units) != 1:
                    units = feeding_units(name, set()) & known
                if len(units) == 1 and not re.match(r'^(input|output)\d+$', name):
                    key = next(iter(units))
                else:
                    key = 'own'
            rules, _ = self.rules_for(key, [])
            group = None
            if '/' in rest:
                group = first_group(rules, rest, only_paths=True)
            if key == 'own' and re.match(r'^(input|output)\d+$', rest):
                group = 'port buffers'
            if key == 'own' and rest.startswith('spare_'):
                group = 'spare cells'
            if group is None and self.selection_only(name, key, set()):
                group = 'view parameters and bank selection'
            if group is None:
                inside = {sink[1] for sink in functional if sink[0] == key and sink[1] not in (None, 'port')}
                if any(sink[0] != key or sink[1] in (None, 'port') for sink in functional):
                    inside.add(control_group(rules))
                if not found:
                    group = '(drives nothing)'
                elif len(inside) == 1:
                    group = next(iter(inside))
                else:
                    group = 'shared by several of the above'
            self.cell_class[name] = (key, group, 'logic')

    def selection_only(self, name, key, stack):
        """Logic of the mapper whose inputs are only view parameters and
        bank registers."""
        if key not in self.select_sources:
            return False
        if name in self.select:
            return self.select[name]
        stack.add(name)
        answer = True
        for _, net in self.inputs(name):
            if net.startswith('const'):
                continue
            driver = self.drivers.get(net)
            if driver is None:
                fail('net %s has no driver' % net)
            source = driver[0]
            if source == 'port':
                answer = False
            elif FLOP.match(self.cell_of[source][0]):
                answer &= bool(re.match(self.select_sources[key], register_base(source)))
            elif source in stack or source in self.clock_cells or GATE.match(self.cell_of[source][0]):
                answer = False
            else:
                answer &= self.selection_only(source, key, stack)
            if not answer:
                break
        stack.discard(name)
        self.select[name] = answer
        return answer


def register_base(name):
    return re.sub(r'\[\d+\]$', '', re.sub(r'\$_[A-Z0-9_]+_$', '', name))


def first_group(rules, name, only_paths=False):
    for group, pattern in rules:
        if only_paths and '/' not in pattern.pattern:
            continue
        if pattern.search(name):
            return group
    return None


def control_group(rules):
    for group, _ in rules:
        if group.startswith('control') or group.startswith('logic reaching'):
            return group
    return rules[0][0]


# tables

EXTRA_ROWS = {'clock tree': 'clock tree (buffers and inverters)', 'clock gates': 'clock gates (ICG)',
              'scan path': 'scan path (buffers on scan in and enable)'}


def mw(watts):
    return watts * 1e3


def power_of(design, name):
    return design.power[name][1:]


def label_of(design, row):
    return dict((entry[0], entry[1]) for entry in design.units).get(row) or EXTRA_ROWS.get(row, row)


def unit_rows(design):
    """Row -> [logic cells, logic W, flops, flops W]."""
    rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (row, _, kind) in design.cell_class.items():
        total = power_of(design, name)[3]
        if kind == 'flop':
            rows[row][2] += 1
            rows[row][3] += total
        else:
            rows[row][0] += 1
            rows[row][1] += total
    return rows


def function_rows(design, key):
    """Group -> [logic cells, logic W, flops, flops W, held flops W]."""
    rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name, (row, group, kind) in design.cell_class.items():
        if row != key:
            continue
        total = power_of(design, name)[3]
        if kind == 'flop':
            rows[group][2] += 1
            rows[group][3] += total
            if name in design.held:
                rows[group][4] += total
        else:
            rows[group][0] += 1
            rows[group][1] += total
    return rows


def ordered(rows, order):
    return [row for row in order if row in rows] + sorted(set(rows) - set(order))


def unit_order(design):
    return [entry[0] for entry in design.units] + list(EXTRA_ROWS)


def function_order(design, key):
    rules, _ = design.rule_set[key]
    return list(dict.fromkeys(group for group, _ in rules)) + [
        'view parameters and bank selection', 'shared by several of the above', '(drives nothing)']


def print_unit_table(design, title):
    rows = unit_rows(design)
    grand = sum(entry[1] + entry[3] for entry in rows.values())
    units = [entry[0] for entry in design.units]
    print('%s\n' % title)
    print('%-42s %-20s %6s %9s %6s %9s %9s %7s' % ('unit', 'instance', 'cells', 'logic mW', 'flops', 'flops mW',
                                                  'total mW', '%'))
    for row in ordered(rows, unit_order(design)):
        cells, logic, flops, flop_power = rows[row]
        print('%-42s %-20s %6d %9.4f %6d %9.4f %9.4f %6.1f%%' % (
            label_of(design, row), row if row in units and row != 'own' else '', cells, mw(logic), flops,
            mw(flop_power), mw(logic + flop_power), 100.0 * (logic + flop_power) / grand))
    print('%-42s %-20s %6d %9.4f %6d %9.4f %9.4f' % (
        'total', '', sum(e[0] for e in rows.values()), mw(sum(e[1] for e in rows.values())),
        sum(e[2] for e in rows.values()), mw(sum(e[3] for e in rows.values())), mw(grand)))
    return grand


def print_function_table(design, key):
    rows = function_rows(design, key)
    unit_total = sum(entry[1] + entry[3] for entry in rows.values())
    print('\n%s (%s) by function, %.4f mW\n' % (label_of(design, key), key, mw(unit_total)))
    print('%-46s %6s %9s %6s %9s %9s %9s %7s' % ('function', 'cells', 'logic mW', 'flops', 'flops mW', 'held mW',
                                                'total mW', '%'))
    for group in ordered(rows, function_order(design, key)):
        cells, logic, flops, flop_power, held_power = rows[group]
        print('%-46s %6d %9.4f %6d %9.4f %9s %9.4f %6.1f%%' % (
            group, cells, mw(logic), flops, mw(flop_power), '%.4f' % mw(held_power) if held_power else '',
            mw(logic + flop_power), 100.0 * (logic + flop_power) / unit_total))
    held = [name for name in design.held if design.cell_class[name][0] == key]
    if held:
        print('%-46s %6s %9s %6d %9s %9.4f' % ('held registers', '', '', len(held), '',
                                              mw(sum(power_of(design, name)[3] for name in held))))


def print_comparison(base, design, base_figures, figures, labels):
    old_label, new_label = labels
    print('\n%s against %s, by unit (mW)\n' % (old_label, new_label))
    header = '%-42s %9s %9s %9s %9s %9s %9s %9s'
    line = '%-42s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %+9.4f'
    columns = (old_label + ' logic', old_label + ' flops', old_label, new_label + ' logic', new_label + ' flops',
               new_label, 'change')
    print(header % ('unit', *columns))
    old, new = unit_rows(base), unit_rows(design)
    empty = [0, 0.0, 0, 0.0]
    for row in ordered(set(old) | set(new), unit_order(design)):
        a, b = old.get(row, empty), new.get(row, empty)
        print(line % (label_of(design, row), mw(a[1]), mw(a[3]), mw(a[1] + a[3]), mw(b[1]), mw(b[3]),
                      mw(b[1] + b[3]), mw(b[1] + b[3] - a[1] - a[3])))
    total = [sum(entry[index] for entry in rows.values()) for rows in (old, new) for index in (1, 3)]
    print(line % ('total', mw(total[0]), mw(total[1]), mw(total[0] + total[1]), mw(total[2]), mw(total[3]),
                  mw(total[2] + total[3]), mw(total[2] + total[3] - total[0] - total[1])))

    print('\n%s against %s, the boundary mapper by function (mW)\n' % (old_label, new_label))
    print(header % ('function', *columns))
    old, new = function_rows(base, 'u_mapper'), function_rows(design, 'u_mapper')
    empty = [0, 0.0, 0, 0.0, 0.0]
    for group in ordered(set(old) | set(new), function_order(design, 'u_mapper')):
        a, b = old.get(group, empty), new.get(group, empty)
        print(line % (group, mw(a[1]), mw(a[3]), mw(a[1] + a[3]), mw(b[1]), mw(b[3]), mw(b[1] + b[3]),
                      mw(b[1] + b[3] - a[1] - a[3])))

    print('\nThe runs\' figures (mW)\n')
    print('%-28s %9s %9s %9s' % ('figure', old_label, new_label, 'change'))
    for name in ('power_mw', 'combinational_power_mw', 'sequential_power_mw', 'clock_power_mw',
                 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw'):
        a, b = figure(base_figures, name, base.run), figure(figures, name, design.run)
        print('%-28s %9.4f %9.4f %+9.4f' % (name, a, b, b - a))


def print_threshold_table(design, figures, macro_label='macros', added=(0.0, 0.0), allowance=0.0):
    """Dynamic and leakage power by the cells' threshold voltage. 'added' is
    the macros' power that the run's table leaves out (the tiles at the top),
    'allowance' the limits' macro_mw, which has no split."""
    rows = {label: [0, 0.0, 0.0] for label in list(THRESHOLD_NAMES.values()) + ['macros']}
    for name, (cell_type, internal, switching, leakage, _) in design.power.items():
        if cell_type in design.macro_types:
            row = rows['macros']
        else:
            match = THRESHOLD.search(cell_type)
            if not match:
                fail('cannot read the threshold voltage of %s (%s)' % (name, cell_type))
            row = rows[THRESHOLD_NAMES[match.group(1)]]
        if not PHYSICAL.match(cell_type):
            row[0] += 1
        row[1] += internal + switching
        row[2] += leakage
    own_leakage = sum(row[2] for row in rows.values())
    rows['macros'][1] += added[0]
    rows['macros'][2] += added[1]

    logic_cells = sum(rows[label][0] for label in THRESHOLD_NAMES.values())
    if not logic_cells:
        fail('no logic cell in %s' % design.run)
    grand = sum(row[1] + row[2] for row in rows.values()) + allowance
    print('\nBy threshold voltage (logic cells without fillers, decaps and taps)\n')
    print('%-48s %6s %7s %11s %11s %10s %7s' % ('threshold voltage', 'cells', 'share', 'dynamic mW', 'leakage mW',
                                                'total mW', '%'))
    line = '%-48s %6d %7s %11.4f %11.4f %10.4f %6.1f%%'
    for suffix, label in THRESHOLD_NAMES.items():
        cells, dynamic, leakage = rows[label]
        print(line % ('%s (_ASAP7_75t_%s)' % (label, suffix), cells, '%.1f%%' % (100.0 * cells / logic_cells),
                      mw(dynamic), mw(leakage), mw(dynamic + leakage), 100.0 * (dynamic + leakage) / grand))
    cells, dynamic, leakage = rows['macros']
    print(line % (macro_label, cells, '', mw(dynamic), mw(leakage), mw(dynamic + leakage),
                  100.0 * (dynamic + leakage) / grand))
    if allowance:
        print('%-48s %6s %7s %11s %11s %10.4f %6.1f%%' % ('SRAMs by the limits\' macro_mw (not split)', '', '', '',
                                                         '', mw(allowance), 100.0 * allowance / grand))
    dynamic, leakage = (sum(row[index] for row in rows.values()) for index in (1, 2))
    print('%-48s %6d %7s %11.4f %11.4f %10.4f' % ('total', logic_cells + rows['macros'][0], '', mw(dynamic),
                                                  mw(leakage), mw(grand)))
    check_sum('threshold voltages', mw(grand), figure(figures, 'power_mw', design.run))
    print('leakage of the run\'s own table: %.4f mW; run\'s leakage_power_mw: %.4f mW'
          % (mw(own_leakage), figure(figures, 'leakage_power_mw', design.run)))


def read_clock_tables(folder, design):
    tables = []
    for name in ('all_active.tsv', 'clock_only.tsv'):
        table = read_instances(folder + '/' + name)
        for instance in design.power:
            if instance not in table:
                fail('%s/%s: no row for %s' % (folder, name, instance))
        tables.append(table)
    all_active, clock_only = tables
    for name, row in design.power.items():
        again = all_active[name]
        if again[0] != row[0] or abs(again[4] - row[4]) > 1e-12 + 1e-4 * row[4]:
            fail('the OpenROAD run gives %s (%s) %.6g W, the sign-off %.6g W' % (name, again[0], again[4], row[4]))
    nets = set(read_file(folder + '/clock_nets.txt').split())
    if nets != design.clock_nets:
        fail('the OpenROAD run traced %d clock nets, the netlist %d' % (len(nets), len(design.clock_nets)))
    print('\nclock nets: %d, the same in the netlist and the OpenROAD run, which gives every instance the sign-off\'s '
          'power with all pins active' % len(nets))
    return clock_only


def print_kind_table(design, clock_only, figures, outside=None):
    """'outside' is, at the top, the label and power of the tiles and the
    limits' macro_mw, which the run's own table leaves out."""
    kinds = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (_, _, kind) in design.cell_class.items():
        internal, switching, leakage, _ = power_of(design, name)
        if kind == 'flop':
            clock_pin = clock_only[name][1]
            if clock_only[name][2] > 1e-12 or clock_pin > internal * 1.001 + 1e-12:
                fail('%s: the clock-only run leaves switching or more internal power' % name)
            kinds['flop clock pins'][0] += clock_pin
            kinds['flops without their clock pins'][0] += internal - clock_pin
            kinds['flops without their clock pins'][1] += switching
            kinds['flops without their clock pins'][2] += leakage
        else:
            label = {'tree': 'clock tree buffers and inverters', 'gate': 'clock gates (ICG)',
                     'macro': 'macros'}.get(kind, 'logic cells')
            kinds[label][0] += internal
            kinds[label][1] += switching
            kinds[label][2] += leakage
    order = ['clock tree buffers and inverters', 'clock gates (ICG)', 'flop clock pins',
             'flops without their clock pins', 'logic cells', 'macros']
    print('\nBy kind of cell\n')
    print('%-36s %12s %12s %12s %10s' % ('cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW'))
    total = [0.0, 0.0, 0.0]
    for label in ordered(kinds, order):
        total = [a + b for a, b in zip(total, kinds[label])]
        print('%-36s %12.4f %12.4f %12.4f %10.4f' % (label, *(mw(value) for value in kinds[label]),
                                                    mw(sum(kinds[label]))))
    print('%-36s %12.4f %12.4f %12.4f %10.4f' % ('total', *(mw(value) for value in total), mw(sum(total))))

    grand = sum(total)
    network = sum(sum(kinds[label][:2]) for label in order[:3])
    parts = [('clock network (tree, gates, flop clock pins)', network),
             ('register internal and Q switching', sum(kinds[order[3]][:2])),
             ('combinational (logic cells)', sum(kinds['logic cells'][:2]))]
    if 'macros' in kinds:
        parts.append(('macros', sum(kinds['macros'][:2])))
    parts.append(('leakage (every cell)', total[2]))
    print('\n%-46s %10s %7s' % ('kind, without leakage but in its own row', 'mW', '%'))
    for label, value in parts:
        print('%-46s %10.4f %6.1f%%' % (label, mw(value), 100.0 * value / grand))
    if outside is None:
        check_sum('kinds', mw(sum(value for _, value in parts)), figure(figures, 'power_mw', design.run))
    else:
        label, tiles, allowance = outside
        own = sum(figure(figures, name, design.run)
                  for name in ('internal_power_mw', 'switching_power_mw', 'leakage_power_mw'))
        print('macros: the SRAMs by Liberty; the tiles have no power in the top\'s own table')
        check_sum('kinds (the run\'s internal, switching and leakage)', mw(sum(value for _, value in parts)), own)
        print('outside the table: %s %.4f mW, the SRAMs by the limits\' macro_mw %.4f mW'
              % (label, mw(tiles), mw(allowance)))
        check_sum('kinds with these', mw(sum(value for _, value in parts) + tiles + allowance),
                  figure(figures, 'power_mw', design.run))

    tree_and_gates = sum(sum(kinds[label]) for label in order[:2])
    print('\nclock tree and clock gates, with leakage: %.4f mW; run\'s clock_power_mw: %.4f mW'
          % (mw(tree_and_gates), figure(figures, 'clock_power_mw', design.run)))
    print('flops, with their clock pins: %.4f mW; run\'s sequential_power_mw: %.4f mW'
          % (mw(sum(sum(kinds[label]) for label in order[2:4])), figure(figures, 'sequential_power_mw', design.run)))
    print('logic cells: %.4f mW; run\'s combinational_power_mw: %.4f mW'
          % (mw(sum(kinds['logic cells'])), figure(figures, 'combinational_power_mw', design.run)))


def print_activity_table(design, rates, clock_only, flop_clocks=None):
    """At the top, 'flop_clocks' gives each flop's clock port, and the duty
    is taken against that clock."""
    clock = rates.get('clk_core')
    if clock is None:
        fail('no activity for clk_core')
    frequency = clock[0] / 2
    frequencies = {'clk_core': frequency}
    for port in sorted(set((flop_clocks or {}).values())):
        if port not in rates:
            fail('no activity for %s' % port)
        frequencies[port] = rates[port][0] / 2
    per_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    per_register = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (row, _, kind) in design.cell_class.items():
        if kind != 'flop':
            continue
        key = name.replace('/', '.')
        output = 'QN' if 'QN' in design.directions[design.cell_of[name][0]] else 'Q'
        if key + '.CLK' not in rates or key + '.' + output not in rates:
            fail('no activity for %s' % name)
        cycles = rates[key + '.CLK'][0] / 2
        changes = rates[key + '.' + output][0]
        clock_pin = clock_only[name][1]
        idle_power = clock_pin * max(0.0, 1 - changes / cycles) if cycles > 0 else 0.0
        register = re.sub(r'\[\d+\]', '[*]', register_base(name))
        own = frequencies[flop_clocks[name]] if flop_clocks else frequency
        for table, label in ((per_unit, row), (per_register, register)):
            table[label] = [a + b for a, b in zip(table[label], (1, cycles, changes, clock_pin, idle_power, own))]

    def share(cycles, changes):
        return 100.0 * (1 - changes / cycles) if cycles > 0 else 0.0

    def duty(flops, cycles, available):
        if flop_clocks is None:
            return 100.0 * cycles / flops / frequency
        return 100.0 * cycles / available

    if flop_clocks is None:
        print('\nFlops clocked while their data stays (clock %.4g cycles a second)\n' % frequency)
    else:
        print('\nFlops clocked while their data stays (%s; duty against the flop\'s own clock)\n'
              % ', '.join('%s %.4g cycles a second' % item for item in sorted(frequencies.items())))
    width = max([42] + [len(label_of(design, row)) for row in per_unit])
    print('%-*s %6s %10s %10s %7s %7s %9s %9s' % (width, 'unit', 'flops', 'clocked/s', 'changes/s', 'idle', 'duty',
                                                  'clk pin mW', 'idle mW'))
    line = '%-' + str(width) + 's %6d %10.4g %10.4g %6.1f%% %6.1f%% %9.4f %9.4f'
    for row in ordered(per_unit, unit_order(design)):
        flops, cycles, changes, clock_pin, idle_power, available = per_unit[row]
        print(line % (label_of(design, row), flops, cycles, changes, share(cycles, changes),
                      duty(flops, cycles, available), mw(clock_pin), mw(idle_power)))
    flops, cycles, changes, clock_pin, idle_power, available = [sum(column) for column in zip(*per_unit.values())]
    print(line % ('all flops', flops, cycles, changes, share(cycles, changes), duty(flops, cycles, available),
                  mw(clock_pin), mw(idle_power)))

    print('\nRegisters with the most clocked cycles without a change\n')
    print('%-56s %6s %10s %7s %7s %9s' % ('register', 'flops', 'idle/cycle', 'idle', 'duty', 'idle mW'))
    ranked = sorted(per_register.items(), key=lambda item: item[1][2] - item[1][1])
    for register, (flops, cycles, changes, clock_pin, idle_power, available) in ranked[:15]:
        idle_cycles = (cycles - changes) / frequency if flop_clocks is None else (cycles - changes) * flops / available
        print('%-56s %6d %10.1f %6.1f%% %6.1f%% %9.4f' % (
            register, flops, idle_cycles, share(cycles, changes), duty(flops, cycles, available), mw(idle_power)))


# the top

class TopDesign(Design):
    def macro_row(self, name, cell_type):
        if cell_type == 'fp_tile':
            return 'tiles'
        if cell_type.startswith('fakeram'):
            return 'SRAMs'
        fail('macro %s (%s) is neither a tile nor an SRAM' % (name, cell_type))

    def unit_key(self, name):
        if re.match(r'^u_tile_\d+$', name):
            return 'tiles', name
        return Design.unit_key(self, name)


def print_top_tables(design, figures, tile_run, limits_path, rates):
    tile_top, tile_figures = read_report(tile_run)
    if tile_top != 'fp_tile':
        fail('%s is not a tile run' % tile_run)
    tile_mw = figure(tile_figures, 'power_mw', tile_run)
    try:
        macro_mw = tomllib.loads(read_file(limits_path))['power']['macro_mw']
    except (tomllib.TOMLDecodeError, KeyError):
        fail('%s: no [power] macro_mw' % limits_path)
    tiles = sorted(n for n, c in design.cell_of.items() if c[0] == 'fp_tile')
    srams = sorted(n for n, c in design.cell_of.items() if c[0].startswith('fakeram'))
    if not tiles or not srams:
        fail('no tile or no SRAM in %s' % design.run)
    if any(power_of(design, name)[3] != 0.0 for name in tiles):
        fail('a tile has power of its own in the top\'s table')
    for sram in srams:
        if design.cell_of[sram][0] not in macro_mw:
            fail('no macro_mw for %s' % design.cell_of[sram][0])
    liberty = sum(power_of(design, name)[3] for name in srams)
    limit = sum(macro_mw[design.cell_of[name][0]] for name in srams) * 1e-3
    added = len(tiles) * tile_mw + mw(liberty) + mw(limit)
    print('macro power: %d tiles x %.4f + %d SRAMs by Liberty %.4f + %d x macro_mw %.4f = %.4f mW'
          % (len(tiles), tile_mw, len(srams), mw(liberty), len(srams), mw(limit) / len(srams), added))
    check_sum('macros', added, figure(figures, 'macro_power_mw', design.run))

    rows = unit_rows(design)
    parts = [('tiles (%d x %.4f mW of the tile\'s run)' % (len(tiles), tile_mw), 0, len(tiles) * tile_mw * 1e-3)]
    rows.pop('tiles')
    sram_row = rows.pop('SRAMs')
    parts.append(('SRAMs by Liberty (%d)' % len(srams), sram_row[0], sram_row[1]))
    parts.append(('SRAMs by the limits\' macro_mw (%d x %.1f mW)' % (len(srams), mw(limit) / len(srams)), 0, limit))
    for row in ordered(rows, unit_order(design)):
        parts.append((label_of(design, row), rows[row][0] + rows[row][2], rows[row][1] + rows[row][3]))
    total = sum(value for _, _, value in parts)
    print('\nThe top by part\n')
    print('%-52s %6s %10s %7s' % ('part', 'cells', 'mW', '%'))
    for label, cells, value in parts:
        print('%-52s %6d %10.4f %6.1f%%' % (label, cells, mw(value), 100.0 * value / total))
    print('%-52s %6s %10.4f' % ('total', '', mw(total)))
    check_sum('top', mw(total), figure(figures, 'power_mw', design.run))

    print('\nSRAMs on the workload\n')
    print('%-52s %-16s %7s %7s %7s %10s %8s %8s %10s' % ('instance', 'cell', 'int mW', 'sw mW', 'lkg mW', 'clk/s',
                                                        'ce high', 'we high', 'ce/s'))
    for sram in srams:
        key = sram.replace('/', '.')
        clk, select, write = (rates.get(key + '.' + pin) for pin in ('clk', 'ce_in', 'we_in'))
        if None in (clk, select, write):
            fail('no activity for the pins of %s' % sram)
        internal, switching, leakage, _ = power_of(design, sram)
        print('%-52s %-16s %7.4f %7.4f %7.4f %10.4g %7.1f%% %7.1f%% %10.4g' % (
            sram, design.cell_of[sram][0], mw(internal), mw(switching), mw(leakage), clk[0], 100.0 * select[1],
            100.0 * write[1], select[0]))

    tile_dynamic = sum(figure(tile_figures, name, tile_run) for name in ('internal_power_mw', 'switching_power_mw'))
    tile_leakage = figure(tile_figures, 'leakage_power_mw', tile_run)
    return ('macros (%d tiles at the tile\'s run, %d SRAMs)' % (len(tiles), len(srams)),
            (len(tiles) * tile_dynamic * 1e-3, len(tiles) * tile_leakage * 1e-3), limit)


def tile_design(run, directions):
    design = Design(run, TILE_UNITS, directions, select_sources={
        'u_mapper': r'^(u_view/g_bank\[\d\]\.g_param\[\d\]\.value|u_mapper/(stage\d_)?bank)$'})
    design.classify()
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', help='sign-off output folder of the tile or the top')
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs, for pin directions')
    parser.add_argument('--liberty', nargs='*', default=[], help='Liberty of the macros, for pin directions')
    parser.add_argument('--clock-only', help='folder of power_clock.tcl\'s tables for the run (tile, or top with --kinds)')
    parser.add_argument('--base', help='sign-off output of the tile to compare with (tile)')
    parser.add_argument('--labels', nargs=2, default=['base', 'run'], help='names of the base and the run')
    parser.add_argument('--tile-run', help='sign-off output of the tile (top)')
    parser.add_argument('--limits', help='the top\'s limits file (top)')
    parser.add_argument('--kinds', action='store_true',
                        help='the tables by kind and of flops clocked without new data at the top as well')
    args = parser.parse_args()

    top, figures = read_report(args.run)
    directions = defaultdict(dict)
    read_lef_directions(args.lef, directions)
    read_liberty_directions(args.liberty, directions)
    rates = read_activity(args.run + '/activity/activity.tcl')

    if top == 'fp_tile':
        if not args.clock_only:
            fail('the tile\'s tables need --clock-only')
        design = tile_design(args.run, directions)
        check_sum('tile', mw(print_unit_table(design, 'The tile by unit')), figure(figures, 'power_mw', args.run))
        for key in ('u_mapper', 'u_axial', 'u_file', 'own'):
            print_function_table(design, key)
        print_threshold_table(design, figures)
        if args.base:
            base_top, base_figures = read_report(args.base)
            if base_top != 'fp_tile':
                fail('%s is not a tile run' % args.base)
            base = tile_design(args.base, directions)
            print()
            check_sum('base tile', mw(print_unit_table(base, 'The tile of %s by unit' % args.labels[0])),
                      figure(base_figures, 'power_mw', args.base))
            print_function_table(base, 'u_mapper')
            print_comparison(base, design, base_figures, figures, args.labels)
        clock_only = read_clock_tables(args.clock_only, design)
        print_kind_table(design, clock_only, figures)
        print_activity_table(design, rates, clock_only)
    elif top == 'fp_top':
        if not args.tile_run or not args.limits:
            fail('the top\'s tables need --tile-run and --limits')
        macros = tuple(cell for cell in directions if cell == 'fp_tile' or cell.startswith('fakeram'))
        design = TopDesign(args.run, TOP_UNITS, directions, macro_types=macros)
        design.classify()
        macro_label, added, allowance = print_top_tables(design, figures, args.tile_run, args.limits, rates)
        print_threshold_table(design, figures, macro_label, added, allowance)
        if args.kinds:
            if not args.clock_only:
                fail('the top\'s kind tables need --clock-only')
            clock_only = read_clock_tables(args.clock_only, design)
            print_kind_table(design, clock_only, figures, (macro_label, sum(added), allowance))
            print_activity_table(design, rates, clock_only, design.flop_clocks())
    else:
        fail('%s: no tables for the level %s' % (args.run, top))


if __name__ == '__main__':
    main()
