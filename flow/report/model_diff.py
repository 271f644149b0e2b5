#!/usr/bin/env python3
"""Changes between two timing views of a block, corner by corner."""

import argparse
import os
import re
import sys

CORNERS = ('SS', 'TT', 'FF')
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition',
          'rise_constraint', 'fall_constraint')
ARC_ATTRIBUTES = ('related_pin', 'timing_type', 'timing_sense', 'sdf_cond')
CAPACITANCES = ('capacitance', 'rise_capacitance', 'fall_capacitance')
KINDS = ('setup', 'hold', 'clock to output', 'clock to output, early',
         'combinational', 'clock pin')

SETUP_TYPES = {'setup_rising', 'setup_falling', 'recovery_rising', 'recovery_falling'}
HOLD_TYPES = {'hold_rising', 'hold_falling', 'removal_rising', 'removal_falling'}
EDGE_TYPES = {'rising_edge', 'falling_edge'}
COMBINATIONAL_TYPES = {'combinational', 'combinational_rise', 'combinational_fall',
                       'three_state_enable', 'three_state_disable',
                       'three_state_enable_rise', 'three_state_enable_fall',
                       'three_state_disable_rise', 'three_state_disable_fall'}

TIME_UNITS = {'ps': 1.0, 'ns': 1000.0}
CAPACITANCE_UNITS = {'ff': 1.0, 'pf': 1000.0}


class ModelError(Exception):
    pass


# reader

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+)
  | (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)


def tokens(path, text):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text.startswith('/*', position):
                raise ModelError('%s line %d: cannot read: comment never closed' % (path, line))
            if text[position] == '"':
                raise ModelError('%s line %d: cannot read: string never closed' % (path, line))
            raise ModelError('%s line %d: cannot read: %r' % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind not in ('space', 'comment', 'continuation'):
            yield kind, value.strip('"') if kind == 'string' else value, line
        line += value.count('\n')
        position = match.end()
    yield 'end', '', line


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ''


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path, encoding='utf-8', errors='strict') as handle:
            self.stream = tokens(path, handle.read())
        self.token = next(self.stream)

    def fail(self, message):
        raise ModelError('%s line %d: cannot read: %s' % (self.path, self.token[2], message))

    def take(self, kind=None, value=None):
        token = self.token
        if kind and token[0] != kind or value is not None and token[1] != value:
            wanted = value if value is not None else kind
            found = 'end of file' if token[0] == 'end' else repr(token[1])
            self.fail('%s where %s was expected' % (found, wanted))
        self.token = next(self.stream)
        return token

    def arguments(self):
        args = []
        self.take('punct', '(')
        while self.token[1] != ')' or self.token[0] != 'punct':
            if self.token[0] not in ('word', 'string'):
                self.fail('%r in an argument list' % self.token[1] if self.token[0] != 'end'
                          else 'end of file in an argument list')
            args.append(self.take()[1])
            if self.token[0] == 'punct' and self.token[1] == ',':
                self.take()
        self.take('punct', ')')
        return args

    def body(self, group):
        while True:
            if self.token[0] == 'end':
                self.fail('file ends inside %s(%s), opened at line %d'
                          % (group.kind, ','.join(group.args), group.line))
            if self.token[0] == 'punct' and self.token[1] == '}':
                self.take()
                return group
            name, line = self.take('word')[1:]
            if self.token[1] == ':' and self.token[0] == 'punct':
                self.take()
                if self.token[0] not in ('word', 'string'):
                    self.fail('no value for %s' % name)
                value = self.take()[1]
                self.take('punct', ';')
                self.store(group, name, value, line)
            elif self.token[1] == '(' and self.token[0] == 'punct':
                args = self.arguments()
                if self.token[0] == 'punct' and self.token[1] == '{':
                    self.take()
                    group.groups.append(self.body(Group(name, args, line)))
                else:
                    self.take('punct', ';')
                    self.store(group, name, args, line)
            else:
                self.fail('%r after %s' % (self.token[1], name))

    def store(self, group, name, value, line):
        if name in group.attributes and name not in ('define', 'voltage_map'):
            raise ModelError('%s line %d: cannot read: %s given twice in %s(%s)'
                             % (self.path, line, name, group.kind, ','.join(group.args)))
        group.attributes[name] = value

    def library(self):
        if self.token[1] != 'library':
            self.fail('the file does not begin with a library group')
        self.take()
        group = Group('library', self.arguments(), self.token[2])
        self.take('punct', '{')
        self.body(group)
        if self.token[0] != 'end':
            self.fail('%r after the library group' % self.token[1])
        return group


# model

def numbers(path, line, text):
    try:
        return [float(item) for item in text.replace(' ', '').split(',')]
    except ValueError:
        raise ModelError('%s line %d: cannot read the numbers %r' % (path, line, text))


def unit(path, text, units):
    match = re.fullmatch(r'([0-9.]+)\s*([a-zA-Z]+)', text.strip())
    if not match or match.group(2).lower() not in units:
        raise ModelError('%s: unit %r is not one we convert' % (path, text))
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values


class View:
    def __init__(self, path):
        self.path = path
        library = Reader(path).library()
        self.time = unit(path, library.attributes.get('time_unit', ''), TIME_UNITS)
        load = library.attributes.get('capacitive_load_unit', ['', ''])
        self.capacitance = unit(path, ''.join(load), CAPACITANCE_UNITS)
        self.operating = tuple(library.attributes.get(name) for name in
                               ('nom_process', 'nom_temperature', 'nom_voltage'))
        self.templates = {group.name(): group for group in library.groups
                          if group.kind == 'lu_table_template'}
        cells = [group for group in library.groups if group.kind == 'cell']
        if len(cells) != 1:
            raise ModelError('%s: %d cells, where the view of one block has one' % (path, len(cells)))
        self.cell = cells[0].name()
        self.pins = {}
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == 'bus':
                for member in group.groups:
                    if member.kind != 'pin':
                        self.unknown(member, 'bus')
                    self.pin(member)
            elif group.kind == 'pin':
                self.pin(group)
            elif group.kind != 'pg_pin':
                self.unknown(group, 'cell')

    def unknown(self, group, parent):
        raise ModelError('%s line %d: %s(%s) in a %s is not compared'
                         % (self.path, group.line, group.kind, group.name(), parent))

    def pin(self, group):
        name = group.name()
        if name in self.pins:
            raise ModelError('%s line %d: pin %s given twice' % (self.path, group.line, name))
        attributes = group.attributes
        capacitances = {}
        for item in CAPACITANCES:
            if item in attributes:
                capacitances[item] = numbers(self.path, group.line, attributes[item])[0] * self.capacitance
        self.pins[name] = {'direction': attributes.get('direction'),
                           'clock': attributes.get('clock') == 'true',
                           'capacitance': capacitances}
        for timing in group.groups:
            if timing.kind != 'timing':
                self.unknown(timing, 'pin')
            extra = set(timing.attributes) - set(ARC_ATTRIBUTES)
            if extra:
                raise ModelError('%s line %d: timing attribute %s is not compared'
                                 % (self.path, timing.line, ', '.join(sorted(extra))))
            key = (name,) + tuple(timing.attributes.get(item, '') for item in ARC_ATTRIBUTES)
            if key in self.arcs:
                raise ModelError('%s line %d: arc %s given twice' % (self.path, timing.line, arc_name(key)))
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    self.unknown(table, 'timing group')
                tables[table.kind] = self.table(table)
            self.arcs[key] = tables

    def table(self, group):
        variables, indices = [], []
        template = group.name()
        if template != 'scalar':
            if template not in self.templates:
                raise ModelError('%s line %d: no template %s' % (self.path, group.line, template))
            attributes = self.templates[template].attributes
            variables = [attributes[name] for name in ('variable_1', 'variable_2', 'variable_3')
                         if name in attributes]
            for axis in range(1, len(variables) + 1):
                source = group.attributes.get('index_%d' % axis) or attributes.get('index_%d' % axis)
                if not source:
                    raise ModelError('%s line %d: no index_%d for %s'
                                     % (self.path, group.line, axis, group.kind))
                scale = (self.time if 'transition' in variables[axis - 1] else
                         self.capacitance if 'capacitance' in variables[axis - 1] else 1.0)
                indices.append([value * scale for value in numbers(self.path, group.line, ','.join(source))])
        if len(indices) > 2:
            raise ModelError('%s line %d: a table of three dimensions is not compared'
                             % (self.path, group.line))
        if 'values' not in group.attributes:
            raise ModelError('%s line %d: %s without values' % (self.path, group.line, group.kind))
        rows = [numbers(self.path, group.line, row) for row in group.attributes['values']]
        shape = [len(index) for index in indices] or [1]
        wanted = [shape[0]] if len(shape) == 1 else [shape[1]] * shape[0]
        if [len(row) for row in rows] != wanted:
            raise ModelError('%s line %d: %s holds %s values where its index gives %s'
                             % (self.path, group.line, group.kind, ' x '.join(str(len(row)) for row in rows),
                                ' x '.join(str(size) for size in wanted)))
        values = [value * self.time for row in rows for value in row]
        return Table(variables, indices, values)


# comparison

def arc_name(key):
    pin, related, timing_type, sense, condition = key
    words = [pin, timing_type or 'timing']
    if sense:
        words.append(sense)
    if related:
        words.append('from ' + related)
    if condition:
        words.append('early')
    return ' '.join(words)


def kind_of(key, pin):
    timing_type = key[2]
    if pin['clock']:
        return 'clock pin'
    if timing_type in SETUP_TYPES:
        return 'setup'
    if timing_type in HOLD_TYPES:
        return 'hold'
    if timing_type in EDGE_TYPES:
        # The layout tool's views keep the early times of an output in a
        # second group that carries an sdf_cond.
        return 'clock to output, early' if key[4] else 'clock to output'
    if timing_type in COMBINATIONAL_TYPES or not timing_type:
        return 'combinational'
    return None


def worse_sign(kind, table):
    # A larger constraint or a larger late delay costs the top slack, and so
    # does a smaller early delay (hold at the receiving flop). Transitions and
    # the clock pin's arcs are reported only.
    if kind in ('setup', 'hold'):
        return 1 if table.endswith('constraint') else 0
    if kind in ('clock to output', 'combinational'):
        return 1 if table.startswith('cell_') else 0
    if kind == 'clock to output, early':
        return -1 if table.startswith('cell_') else 0
    return 0


def point(table, position):
    if not table.indices:
        return ''
    if len(table.indices) == 1:
        return ' at %g' % table.indices[0][position]
    columns = len(table.indices[1])
    return ' at (%g, %g)' % (table.indices[0][position // columns], table.indices[1][position % columns])


def point_at(table, position):
    if len(table.indices) == 1:
        return (table.indices[0][position],)
    columns = len(table.indices[1])
    return (table.indices[0][position // columns], table.indices[1][position % columns])


def bracket(axis, value):
    """Two neighbouring points of an index around value, and the weight of the second;
    None outside the index, where a view would be extrapolated."""
    if len(axis) == 1:
        return (0, 0, 0.0) if abs(value - axis[0]) <= 1e-9 * max(abs(value), 1.0) else None
    if value < axis[0] - 1e-9 * max(abs(value), 1.0) or value > axis[-1] + 1e-9 * max(abs(value), 1.0):
        return None
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, where):
    spans = [bracket(axis, value) for axis, value in zip(table.indices, where)]
    if None in spans:
        return None
    if len(table.indices) == 1:
        low, high, weight = spans[0]
        return table.values[low] + weight * (table.values[high] - table.values[low])
    columns = len(table.indices[1])
    (row_low, row_high, row_weight), (column_low, column_high, column_weight) = spans

    def at(row, column):
        return table.values[row * columns + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


def same(one, other):
    return len(one) == len(other) and all(abs(a - b) <= 1e-9 * max(abs(a), abs(b), 1.0)
                                          for a, b in zip(one, other))


class Extreme:
    def __init__(self):
        self.increase = (0.0, '-')
        self.decrease = (0.0, '-')

    def add(self, change, where):
        if change > self.increase[0]:
            self.increase = (change, where)
        if change < self.decrease[0]:
            self.decrease = (change, where)


def compare_corner(corner, base, new, tolerance, errors):
    summary = {kind: {'arcs': 0, 'points': 0, 'worse': 0, 'extreme': Extreme()} for kind in KINDS}
    capacitance = Extreme()
    worse = []

    def mismatch(text):
        errors.append('%s: %s' % (corner, text))

    if base.cell != new.cell:
        mismatch('cell %s in base, %s in new' % (base.cell, new.cell))
    if base.operating != new.operating:
        mismatch('operating point %s in base, %s in new' % (base.operating, new.operating))

    for name in sorted(set(base.pins) | set(new.pins)):
        if name not in new.pins or name not in base.pins:
            mismatch('pin %s in %s only' % (name, 'base' if name in base.pins else 'new'))
            continue
        before, after = base.pins[name], new.pins[name]
        if before['direction'] != after['direction'] or before['clock'] != after['clock']:
            mismatch('pin %s changed direction or clock' % name)
        for item in sorted(set(before['capacitance']) | set(after['capacitance'])):
            if item not in before['capacitance'] or item not in after['capacitance']:
                mismatch('pin %s %s in %s only' % (name, item, 'base' if item in before['capacitance'] else 'new'))
                continue
            capacitance.add(after['capacitance'][item] - before['capacitance'][item], '%s %s' % (name, item))

    for key in sorted(set(base.arcs) | set(new.arcs)):
        if key not in new.arcs or key not in base.arcs:
            mismatch('arc %s in %s only' % (arc_name(key), 'base' if key in base.arcs else 'new'))
            continue
        kind = kind_of(key, new.pins[key[0]])
        if kind is None:
            mismatch('arc %s: timing type %s is not one we classify' % (arc_name(key), key[2]))
            continue
        row = summary[kind]
        row['arcs'] += 1
        largest = None
        for table in TABLES:
            if table not in base.arcs[key] and table not in new.arcs[key]:
                continue
            if table not in new.arcs[key] or table not in base.arcs[key]:
                mismatch('arc %s %s in %s only' % (arc_name(key), table, 'base' if table in base.arcs[key] else 'new'))
                continue
            before, after = base.arcs[key][table], new.arcs[key][table]
            if before.variables != after.variables:
                mismatch('arc %s %s: variables %s in base, %s in new'
                         % (arc_name(key), table, before.variables, after.variables))
                continue
            differing = [axis for axis, (one, other) in enumerate(zip(before.indices, after.indices), 1)
                         if not same(one, other)]
            if len(before.indices) != len(after.indices):
                mismatch('arc %s %s: index_%d differs' % (arc_name(key), table, (differing or [0])[0]))
                continue
            # Where the new view's indices moved (a clock pin's slew, say), its
            # table is read at the base's points, as the top would read it.
            if differing:
                values = [lookup(after, point_at(before, position)) for position in range(len(before.values))]
                row['moved'] = row.get('moved', 0) + 1
            else:
                values = after.values
            sign = worse_sign(kind, table)
            for position, (one, other) in enumerate(zip(before.values, values)):
                if other is None:
                    row['outside'] = row.get('outside', 0) + 1
                    continue
                change = other - one
                where = table + point(before, position)
                row['points'] += 1
                row['extreme'].add(change, '%s, %s' % (arc_name(key), where))
                if sign and (largest is None or sign * change > largest[0]):
                    largest = (sign * change, where, change)
        if largest and largest[0] > tolerance:
            row['worse'] += 1
            worse.append((largest[0], arc_name(key), largest[1], largest[2]))
    return summary, capacitance, worse


def signed(value, unit_name):
    return '%+.2f %s' % (value, unit_name) if value else '0.00 %s' % unit_name


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    numeric = {1, 2, 3, 5, 7}
    for row in rows:
        cells = [cell.rjust(width) if column in numeric else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print('  '.join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description='Compare two timing views of a block at each corner.')
    parser.add_argument('base', help='folder of the base views')
    parser.add_argument('new', help='folder of the new views')
    parser.add_argument('--design', default='fp_tile')
    parser.add_argument('--tolerance', type=float, default=1.0, help='ps')
    parser.add_argument('--fail-worse', action='store_true')
    options = parser.parse_args()

    errors = []
    compared = worse_arcs = 0
    for corner in CORNERS:
        paths = [os.path.join(folder, '%s_%s.lib' % (options.design, corner.lower()))
                 for folder in (options.base, options.new)]
        try:
            for path in paths:
                if not os.path.isfile(path):
                    raise ModelError('%s: no such file' % path)
            base, new = View(paths[0]), View(paths[1])
        except (ModelError, UnicodeDecodeError, OSError) as error:
            sys.exit('model_diff: %s' % error)

        summary, capacitance, worse = compare_corner(corner, base, new, options.tolerance, errors)
        print('%s: base %s' % (corner, paths[0]))
        print('%s  new %s' % (' ' * len(corner), paths[1]))
        rows = [['kind', 'arcs', 'points', 'increase', 'where', 'decrease', 'where', 'worse']]
        for kind in KINDS:
            row = summary[kind]
            if not row['arcs']:
                continue
            extreme = row['extreme']
            rows.append([kind, str(row['arcs']), str(row['points']),
                         signed(extreme.increase[0], 'ps'), extreme.increase[1],
                         signed(extreme.decrease[0], 'ps'), extreme.decrease[1],
                         '-' if kind == 'clock pin' else str(row['worse'])])
            compared += row['arcs']
            worse_arcs += row['worse']
        rows.append(['pin capacitance', str(len(set(base.pins) & set(new.pins))), '-',
                     signed(capacitance.increase[0], 'fF'), capacitance.increase[1],
                     signed(capacitance.decrease[0], 'fF'), capacitance.decrease[1], '-'])
        print_table(rows)
        moved = sum(summary[kind].get('moved', 0) for kind in KINDS)
        if moved:
            outside = sum(summary[kind].get('outside', 0) for kind in KINDS)
            print('tables with moved indices, read at the base\'s points: %d; points outside the new index, left out: %d'
                  % (moved, outside))
        for amount, arc, where, change in sorted(worse, reverse=True)[:10]:
            print('  worse: %s, %s %s ps' % (arc, where, signed(change, '').strip()))
        if len(worse) > 10:
            print('  worse: %d more arcs' % (len(worse) - 10))
        print()

    print('MODEL DIFF: %d arcs compared, %d worse by more than %g ps' % (compared, worse_arcs, options.tolerance))
    for error in errors[:40]:
        print('model_diff: %s' % error, file=sys.stderr)
    if len(errors) > 40:
        print('model_diff: %d more differences in the arcs or pins' % (len(errors) - 40), file=sys.stderr)
    if errors:
        sys.exit(1)
    if not compared:
        sys.exit('model_diff: no arc compared')
    if options.fail_worse and worse_arcs:
        sys.exit('model_diff: %d arcs worse by more than %g ps' % (worse_arcs, options.tolerance))


if __name__ == '__main__':
    main()
