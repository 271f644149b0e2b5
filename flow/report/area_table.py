#!/usr/bin/env python3
"""Cells and cell area of a synthesized netlist, by unit and, inside chosen
units, by function.

The netlist is the structural Verilog that synthesis writes, with one module
for each unit kept as a module. Cell areas come from the kit's LEF files
(SIZE width by height), pin directions from the same files.

By unit: each instance of a module in the top rolls up its own cells and
those of the modules below it; the top's own cells form a row of their own.

By function, inside a module: every register bit is put in a group by its
name (rules in UNIT_RULES below, first match wins). Each logic cell is then
traced to the registers and output ports whose inputs it reaches (its fan-out
cone), and belongs to the one group that it reaches, or to "shared" where it
reaches several. A logic cell whose inputs come only from the view
parameters and the bank registers is counted as view-bank selection instead.
Cells of modules instantiated inside the unit (clock gates) count as control.

Any line of the netlist that this script does not understand stops it with an
error, as does a cell that no LEF describes, or a register that no rule names.
"""

import argparse
import re
import sys
from collections import defaultdict

# Rules for the function table of each unit: (group, register pattern).
# Output port bits are grouped by the same rules under the name 'port:NAME'.
UNIT_RULES = {
    'fp_boundary_mapper': [
        ('control (valid, bank, clock gates)', r'^(valid|bank)$'),
        ('depth: D0 + Dx x + Dy y (two parameter products)', r'^stage1_depth$'),
        ('normalisation and leading zeros', r'^stage2_(mantissa|shift|miss)$'),
        ('seed table', r'^stage2_seed$'),
        ('Newton step, first product (residual)', r'^stage3_residual$'),
        ('n: N0 + Nx x + Ny y (two parameter products)', r'^stage3_n$'),
        ('m: M0 + Mz z (one parameter product)', r'^stage3_m$'),
        ('Newton step, second product (reciprocal)', r'^stage4_reciprocal$'),
        ('n + Wn', r'^stage4_nw$'),
        ('numerator products, upper half of r', r'^g_numerator\[\d\]\.stage5_upper$'),
        ('numerator products, lower half of r and sum', r'^g_numerator\[\d\]\.stage6_product$'),
        ('shifts with saturation', r'^g_numerator\[\d\]\.stage7_boundary$'),
        ('transaxial order', r'^out_(ulo|uhi)$'),
        ('axial steps with saturation', r'^out_v$'),
        ('carried: voxel data', r'^(stage\d|out)_data$'),
        ('carried: coordinates x, y, z', r'^stage\d_[xyz]$'),
        ('carried: bank, last, miss', r'^(stage\d|out)_(bank|last|miss)$'),
        ('carried: shift, seed, r low half', r'^stage\d_(shift|seed|reciprocal_low)$'),
        ('carried: n, m, n + Wn', r'^(stage4_[nm]|g_numerator\[\d\]\.g_carry\.stage5_numerator)$'),
        ('control (valid, bank, clock gates)', r'^(port:(out_valid|in_ready)|module:g_clock_gate.*)$'),
    ],
    # the mapper of release 1.1, whose stages 2 to 4 keep a row two cycles
    'fp_boundary_mapper 1.1': [
        ('control (valid, held, bank, clock gates)', r'^(valid|held|bank)$'),
        ('depth: D0 + Dx x + Dy y (two parameter products)', r'^stage1_depth$'),
        ('normalisation and leading zeros', r'^stage2_(mantissa|shift|miss)$'),
        ('seed table', r'^stage2_seed$'),
        ('Newton step, both products on one multiplier', r'^(stage2_factor|stage3_reciprocal_low|stage3_half)$'),
        ('n: N0 + Nx x + Ny y (two parameter products)', r'^held2_n$'),
        ('m: M0 + Mz z (one parameter product)', r'^stage3_m$'),
        ('n + Wn', r'^stage3_nw$'),
        ('numerator products, both halves of r on one multiplier each',
         r'^g_numerator\[\d\]\.(held3_upper|stage4_product)$'),
        ('shifts with saturation, two shared, and transaxial order', r'^(held4_(first|step)|out_(ulo|uhi))$'),
        ('axial steps with saturation', r'^out_v$'),
        ('carried: voxel data', r'^(stage\d|out)_data$'),
        ('carried: coordinates x, y, z', r'^stage\d_[xyz]$'),
        ('carried: bank, last, miss', r'^(stage\d|out)_(bank|last|miss)$'),
        ('carried: shift, seed', r'^stage\d_(shift|seed)$'),
        ('carried: n', r'^stage3_n$'),
        ('control (valid, held, bank, clock gates)', r'^(port:(out_valid|in_ready|busy)|module:(g_clock_gate.*|u_held\d_gate))$'),
    ],
    'fp_accumulator_file': [
        ('sums: 24 entries of 28 bits, with their write selection', r'^gen_column\[\d\]\.gen_row\[\d\]\.sum$'),
        ('read-add-saturate ports (4)', r'^module:u_port_\d$'),
        ('same-address merge of the four lanes', r'^merge_(total|column|row|valid|last)$'),
        ('drain: column read and its registers', r'^(drain_\w+|port:drain_\w+)$'),
        ('control (dirty, saturated, clock gates)', r'^(dirty|saturated|port:\w+|module:gen_column.*)$'),
    ],
    'fp_axial_merge': [
        ('voxel stage: spans, first rows and edge overlaps', r'^voxel_(count|first|overlap_first|overlap_last)$'),
        ('list stage: axial list of the row', r'^list_(count|overlap|row|voxel)$'),
        ('issue stage: lane fill', r'^(issue_(column|last|overlap_u|overlap_v|row|valid)|issued)$'),
        ('carried: voxel data (voxel, list, issue)', r'^(voxel|list)_data$|^issue_voxel$'),
        ('segment queue (3 entries, with data)', r'^module:u_queue$'),
        ('control (ports)', r'^port:\w+$'),
    ],
}

# registers whose outputs, with the view parameters, make view-bank selection
SELECT_SOURCES = {
    'fp_boundary_mapper': (r'^view$', r'^(stage\d_)?bank$'),
    'fp_accumulator_file': (r'^$', r'^$'),
    'fp_axial_merge': (r'^$', r'^$'),
}

def fail(message):
    print('area_table: ' + message, file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    area = {}
    direction = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    area[macro] = float(words[1]) * float(words[3])
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    direction[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return area, direction


def base(net):
    """A net or bit name without its bit index and without escapes."""
    net = net.lstrip('\\')
    return re.sub(r'\[\d+\]$', '', net)


def parse_netlist(path):
    """modules: name -> {'ports': {name: dir}, 'cells': [(type, name, {pin: [nets]})],
    'assigns': [(lhs, rhs)]}"""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b', text, re.S):
        name, body = match.group(1), match.group(3)
        module = {'ports': {}, 'cells': [], 'assigns': [], 'widths': {}}
        for statement in split_statements(body):
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout', 'wire'):
                rest = statement[len(words[0]):].strip()
                width = None
                range_match = re.match(r'\[(\d+):(\d+)\]\s*(.*)$', rest, re.S)
                if range_match:
                    high, low = int(range_match.group(1)), int(range_match.group(2))
                    width = (min(high, low), max(high, low))
                    rest = range_match.group(3)
                for signal in [s.strip() for s in rest.split(',') if s.strip()]:
                    if words[0] != 'wire':
                        module['ports'][signal.lstrip('\\')] = words[0]
                    module['widths'][signal.lstrip('\\')] = width
            elif words[0] == 'assign':
                lhs, rhs = statement[len('assign'):].split('=', 1)
                module['assigns'].append((expand(lhs.strip(), module), expand(rhs.strip(), module)))
            else:
                cell = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
                if not cell:
                    fail('%s: cannot read statement: %s' % (name, statement[:120]))
                pins = {}
                for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', cell.group(3), re.S):
                    pins[pin.group(1)] = expand(pin.group(2), module)
                module['cells'].append((cell.group(1), cell.group(2).lstrip('\\'), pins))
        modules[name] = module
    if not modules:
        fail('no module in %s' % path)
    return modules


def split_statements(body):
    """Statements of a module body; escaped names hold no semicolon here."""
    parts = body.split(';')
    if parts[-1].strip():
        fail('statement without its semicolon: %s' % parts[-1].strip()[:120])
    return [' '.join(part.split()) for part in parts[:-1]]


def expand(expression, module):
    """The bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        if not expression.endswith('}'):
            fail('cannot read connection %s' % expression[:80])
        parts, depth, current = [], 0, ''
        for char in expression[1:-1]:
            if char == ',' and depth == 0:
                parts.append(current)
                current = ''
                continue
            depth += char in '{['
            depth -= char in '}]'
            current += char
        parts.append(current)
        nets = []
        for part in parts:
            nets += expand(part, module)
        return nets
    constant = re.match(r"^(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2).lower()])
        return ['const%d' % ((value >> bit) & 1) for bit in reversed(range(width))]
    ranged = re.match(r'^(\\?\S+?)\s*\[(\d+):(\d+)\]$', expression)
    if ranged:
        name, high, low = ranged.group(1).lstrip('\\'), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
    name = expression.lstrip('\\').strip()
    bit = re.match(r'^(\S+?)\s*\[(\d+)\]$', name)
    if bit:
        return ['%s[%s]' % (bit.group(1), bit.group(2))]
    width = module['widths'].get(name)
    if width:
        return ['%s[%d]' % (name, b) for b in range(width[1], width[0] - 1, -1)]
    if name not in module['widths'] and not re.match(r'^[\w$.\[\]\\]+$', name):
        fail('cannot read connection %s' % expression[:80])
    return [name]


def is_register(cell_type):
    return cell_type.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC'))


def register_name(instance):
    name = re.sub(r'\$_[A-Z0-9_]+_$', '', instance)
    return base(name)


def rollup(modules, area, name, memo):
    if name in memo:
        return memo[name]
    cells, total = 0, 0.0
    for cell_type, _, _ in modules[name]['cells']:
        if cell_type in modules:
            sub_cells, sub_area = rollup(modules, area, cell_type, memo)
            cells += sub_cells
            total += sub_area
        elif cell_type in area:
            cells += 1
            total += area[cell_type]
        else:
            fail('cell %s is in no LEF and no module' % cell_type)
    memo[name] = (cells, total)
    return memo[name]


def unit_table(modules, area, top):
    memo = {}
    rows = []
    own_cells, own_area = 0, 0.0
    for cell_type, instance, _ in modules[top]['cells']:
        if cell_type in modules:
            cells, total = rollup(modules, area, cell_type, memo)
            rows.append((instance, re.sub(r'\$\d+$', '', cell_type), cells, total))
        else:
            own_cells += 1
            own_area += area[cell_type]
    rows.append(('(own cells of %s)' % top, top, own_cells, own_area))
    return rows, rollup(modules, area, top, memo)


def function_table(modules, area, direction, unit):
    module = modules[unit]
    rule_set = unit
    for name in UNIT_RULES:
        marker = name.split(' ', 1)
        if marker[0] == unit and len(marker) > 1 and any(
                instance.lstrip('\\').startswith('held2_n') for _, instance, _ in module['cells']):
            rule_set = name
    rules = [(group, re.compile(pattern)) for group, pattern in UNIT_RULES[rule_set]]
    view_pattern, bank_pattern = (re.compile(p) for p in SELECT_SOURCES[unit])

    def group_of(name):
        for group, pattern in rules:
            if pattern.search(name):
                return group
        return None

    alias = {}
    for lhs, rhs in module['assigns']:
        if len(lhs) != len(rhs):
            fail('assign of unequal widths in %s' % unit)
        for left, right in zip(lhs, rhs):
            alias[left] = right

    def resolve(net):
        seen = 0
        while net in alias:
            net = alias[net]
            seen += 1
            if seen > 100:
                fail('assign loop at %s' % net)
        return net

    drivers = {}
    readers = defaultdict(list)
    logic = []
    groups = {}
    counts = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, (cell_type, instance, pins) in enumerate(module['cells']):
        if cell_type in modules:
            cells, total = rollup(modules, area, cell_type, {})
            group = group_of('module:' + instance)
            if group is None:
                fail('instance %s of %s matches no rule' % (instance, unit))
            counts[group][0] += cells
            counts[group][1] += total
            sub_ports = modules[cell_type]['ports']
            for pin, nets in pins.items():
                if pin not in sub_ports:
                    fail('port %s of %s is not declared' % (pin, cell_type))
                for net in nets:
                    if sub_ports[pin] == 'output':
                        drivers[resolve(net)] = ('module', group)
                    else:
                        readers[resolve(net)].append(('sink', group))
            continue
        if cell_type not in area:
            fail('cell %s is in no LEF' % cell_type)
        pin_directions = direction[cell_type]
        outputs, inputs = [], []
        for pin, nets in pins.items():
            if pin not in pin_directions:
                fail('pin %s of %s is in no LEF' % (pin, cell_type))
            (outputs if pin_directions[pin] == 'OUTPUT' else inputs).extend(resolve(n) for n in nets)
        if is_register(cell_type):
            name = register_name(instance)
            group = group_of(name)
            if group is None:
                fail('register %s of %s matches no rule' % (name, unit))
            counts[group][2] += 1
            counts[group][3] += area[cell_type]
            for net in outputs:
                drivers[net] = ('register', name)
            for net in inputs:
                readers[net].append(('sink', group))
        else:
            logic.append(index)
            for net in outputs:
                drivers[net] = ('logic', index)
            for net in inputs:
                readers[net].append(('logic', index))
    for port, port_direction in module['ports'].items():
        width = module['widths'].get(port)
        bits = ['%s[%d]' % (port, b) for b in range(width[0], width[1] + 1)] if width else [port]
        for bit in bits:
            if port_direction == 'output':
                group = group_of('port:' + port) or group_of(port) or 'port:' + port
                readers[resolve(bit)].append(('sink', group))
            else:
                drivers[bit] = ('port', port)

    # fan-out cone: the groups that each logic cell reaches
    cell_outputs = defaultdict(list)
    for net, driver in drivers.items():
        if driver[0] == 'logic':
            cell_outputs[driver[1]].append(net)
    reach = {}

    def reached(index, stack):
        if index in reach:
            return reach[index]
        if index in stack:
            fail('combinational loop through cell %d of %s' % (index, unit))
        stack.add(index)
        found = set()
        for net in cell_outputs[index]:
            for kind, target in readers[net]:
                if kind == 'sink':
                    found.add(target)
                elif kind == 'logic':
                    found |= reached(target, stack)
        stack.discard(index)
        reach[index] = frozenset(found)
        return reach[index]

    # view-bank selection: logic whose inputs are only view bits and bank registers
    select = {}

    def selection_only(index, stack):
        if index in select:
            return select[index]
        stack.add(index)
        _, _, pins = module['cells'][index]
        pin_directions = direction[module['cells'][index][0]]
        answer = True
        for pin, nets in pins.items():
            if pin_directions[pin] == 'OUTPUT':
                continue
            for net in nets:
                net = resolve(net)
                if net.startswith('const'):
                    continue
                driver = drivers.get(net)
                if driver is None:
                    fail('net %s of %s has no driver' % (net, unit))
                if driver[0] == 'module':
                    answer = False
                elif driver[0] == 'port':
                    answer &= bool(view_pattern.search(driver[1]))
                elif driver[0] == 'register':
                    answer &= bool(bank_pattern.search(driver[1]))
                elif driver[1] in stack:
                    fail('combinational loop in %s' % unit)
                else:
                    answer &= selection_only(driver[1], stack)
        stack.discard(index)
        select[index] = answer
        return answer

    sys.setrecursionlimit(100000)
    for index in logic:
        cell_type = module['cells'][index][0]
        if selection_only(index, set()):
            group = 'view-bank selection'
        else:
            found = reached(index, set())
            if not found:
                group = '(drives nothing)'
            elif len(found) == 1:
                group = next(iter(found))
            else:
                group = 'shared by several of the above'
        counts[group][0] += 1
        counts[group][1] += area[cell_type]
    order = list(dict.fromkeys(group for group, _ in rules)) + ['view-bank selection', 'shared by several of the above',
                                              '(drives nothing)']
    order += sorted(g for g in counts if g not in order)
    return [(group, *counts[group]) for group in order if group in counts]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--unit', action='append', default=[], help='module to split by function')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    area, direction = read_lefs(args.lef)
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        fail('no module %s' % args.top)
    rows, (all_cells, all_area) = unit_table(modules, area, args.top)
    print('%s by unit\n' % args.title if args.title else 'By unit\n')
    print('%-28s %-24s %8s %7s %10s %7s' % ('instance', 'module', 'cells', '%', 'area um2', '%'))
    for instance, name, cells, total in sorted(rows, key=lambda row: -row[3]):
        print('%-28s %-24s %8d %6.1f%% %10.1f %6.1f%%' % (
            instance, name, cells, 100.0 * cells / all_cells, total, 100.0 * total / all_area))
    print('%-28s %-24s %8d %7s %10.1f' % ('total', '', all_cells, '', all_area))
    for unit in args.unit:
        if unit not in UNIT_RULES:
            fail('no function rules for %s' % unit)
        if unit not in modules:
            fail('no module %s' % unit)
        table = function_table(modules, area, direction, unit)
        unit_cells = sum(row[1] + row[3] for row in table)
        unit_area = sum(row[2] + row[4] for row in table)
        print('\n%s by function (%d cells, %.1f um2)\n' % (unit, unit_cells, unit_area))
        print('%-52s %7s %9s %6s %9s %9s %6s' % ('function', 'logic', 'um2', 'regs', 'um2', 'total', '%'))
        for group, cells, logic_area, registers, register_area in table:
            print('%-52s %7d %9.1f %6d %9.1f %9.1f %5.1f%%' % (
                group, cells, logic_area, registers, register_area, logic_area + register_area,
                100.0 * (logic_area + register_area) / unit_area))


if __name__ == '__main__':
    main()
