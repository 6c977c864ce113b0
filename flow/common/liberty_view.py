#!/usr/bin/env python3
"""Timing view of one level, mode and corner, made from what flow/common/characterize.tcl measured.

The timer's writer gives the ports, their capacitance, the clock-to-output tables over load and any
input-to-output arcs, at one clock edge a file. This script keeps that skeleton and
- puts in each data input's setup and hold constraints as tables over the data and clock pins'
  transitions, measured on the derated design along the grid's first row and column and summed inside
  it (the writer gives one number at a sharp edge, without the derates);
- makes each clock-to-output arc a table over the clock pin's transition and the output load, in a late
  view from the writer's latest arrivals and in an early view moved by each output's early arrival
  (this timer's early analysis runs faster than its late one even without derates; one Liberty delay
  can't serve both, so a chip reads the pair, the early view with read_liberty -min);
- writes each clock port's min_clock_tree_path and max_clock_tree_path at one clock edge (--tree-slew),
  from the earliest and latest arrival at the registers and SRAMs behind it. They are single numbers:
  with ideal clocks the timer takes a macro's clock tree path off its clock-to-output delay, looked up at
  the slew of the unbuilt clock net (13,080 ps at a tile's pin in the top's placement), while the arcs
  themselves take the ideal edge, so a table over the edge wrecked the top's timing before its clock tree;
- gives every input the kit's 320 ps max_transition, which the writer leaves out;
- drops the arcs of ports that the mode holds constant;
- adds the clock-to-output arcs of outputs that a generated clock launches, measured over the load, which
  the writer leaves out (it names the generated clock's own pin, inside the level);
- with --early-hold-without-wire, gives the early view's hold constraints without the delay of the wire
  from the pin to the first cell. A pin has one lumped capacitance, so a chip's timer charges that wire
  through its driver's delay and would count the wire a second time in a constraint measured from the
  pin; flat timing of the top's APB inputs, whose pins lie 70 um from their buffers, had 9.5 to 10.3 ps
  less hold slack than the view. A driver into the lumped capacitance is never later than into the wire
  itself (Elmore), so the early view then errs on the safe side, and the late view keeps the wire.
"""
import argparse
import collections
import re
import sys

MAX_TRANSITION = 320.0


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args          # text inside the parentheses, as written
        self.items = []           # ('attr', name, value) | ('complex', name, args) | ('group', Group)

    def groups(self, kind=None):
        return [item[1] for item in self.items if item[0] == 'group' and (kind is None or item[1].kind == kind)]

    def attr(self, name):
        for item in self.items:
            if item[0] == 'attr' and item[1] == name:
                return item[2]
        return None

    def set_attr(self, name, value, after=None):
        for index, item in enumerate(self.items):
            if item[0] == 'attr' and item[1] == name:
                self.items[index] = ('attr', name, value)
                return
        position = len(self.items)
        if after is not None:
            for index, item in enumerate(self.items):
                if item[0] == 'attr' and item[1] == after:
                    position = index + 1
        self.items.insert(position, ('attr', name, value))

    def complex(self, name):
        for item in self.items:
            if item[0] == 'complex' and item[1] == name:
                return item[2]
        return None

    def remove(self, group):
        self.items = [item for item in self.items if not (item[0] == 'group' and item[1] is group)]

    def add(self, group):
        self.items.append(('group', group))

    def name(self):
        return self.args.strip().strip('"')


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f'Liberty text not understood at {text[position:position + 60]!r}')
            return
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ('str', string)
        elif punct is not None:
            yield ('punct', punct)
        elif word is not None:
            yield ('word', word)


def parse(text):
    # The writer leaves the semicolon off some simple attributes (the cell's area), so a line that holds
    # one attribute and no semicolon gets one.
    text = re.sub(r'^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$', r'\1;', text, flags=re.M)
    stream = list(tokens(text))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value:
            found = stream[index][1] if index < len(stream) else 'end of file'
            raise ValueError(f'expected {value!r}, found {found!r} at token {index}')
        index += 1

    def statement(parent):
        nonlocal index
        kind, name = stream[index]
        if kind != 'word':
            raise ValueError(f'expected a name, found {name!r} at token {index}')
        index += 1
        if stream[index][1] == ':':
            index += 1
            value = []
            while stream[index][1] != ';':
                value.append(stream[index][1])
                index += 1
            index += 1
            parent.items.append(('attr', name, ' '.join(value)))
            return
        expect('(')
        depth = 1
        args = []
        while depth:
            value = stream[index][1]
            if value == '(':
                depth += 1
            elif value == ')':
                depth -= 1
                if not depth:
                    break
            args.append(value)
            index += 1
        expect(')')
        args_text = ' '.join(args).replace(' , ', ', ')
        if index < len(stream) and stream[index][1] == '{':
            index += 1
            group = Group(name, args_text)
            while stream[index][1] != '}':
                statement(group)
            index += 1
            parent.items.append(('group', group))
        else:
            if index < len(stream) and stream[index][1] == ';':
                index += 1
            parent.items.append(('complex', name, args_text))

    root = Group('root', '')
    try:
        while index < len(stream):
            statement(root)
    except IndexError:
        raise ValueError('the Liberty text ends inside a statement or group') from None
    libraries = root.groups('library')
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups, not one')
    return libraries[0]


def write(group, out, depth=0):
    pad = '  ' * depth
    out.write(f'{pad}{group.kind}({group.args}) {{\n')
    for item in group.items:
        if item[0] == 'attr':
            out.write(f'{pad}  {item[1]} : {item[2]};\n')
        elif item[0] == 'complex':
            out.write(f'{pad}  {item[1]}({item[2]});\n')
        else:
            write(item[1], out, depth + 1)
    out.write(f'{pad}}}\n')


def numbers(args):
    return [float(value) for value in args.replace('"', ' ').replace(',', ' ').split()]


def quoted(values):
    return '"' + ', '.join(f'{value:.2f}' for value in values) + '"'


def all_pins(group):
    for child in group.groups():
        if child.kind == 'pin':
            yield child
        elif child.kind == 'bus':
            yield from all_pins(child)


def table(kind, template, axes, rows):
    group = Group(kind, template)
    for number, axis in enumerate(axes, 1):
        group.items.append(('complex', f'index_{number}', quoted(axis)))
    group.items.append(('complex', 'values', ', '.join(quoted(row) for row in rows)))
    return group


def template(name, variables, axes):
    group = Group('lu_table_template', name)
    for number, variable in enumerate(variables, 1):
        group.items.append(('attr', f'variable_{number}', variable))
    for number, axis in enumerate(axes, 1):
        group.items.append(('complex', f'index_{number}', quoted(axis)))
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--folder', required=True, help="characterize.tcl's OUTPUT")
    parser.add_argument('--data-slews', required=True)
    parser.add_argument('--clock-slews', required=True)
    parser.add_argument('--tree-slew', required=True,
                        help='the clock edge (ps) at which the clock tree paths are given, one of the clock slews, '
                             'or "driver" for the edge that the SDC\'s driving cell gives each clock port')
    parser.add_argument('--output', required=True, help='late view')
    parser.add_argument('--early-output', required=True, help='early view')
    parser.add_argument('--early-hold-without-wire', action='store_true',
                        help="take each input's wire to its first cell (wires.tsv) off the early view's hold")
    args = parser.parse_args()
    data_slews = [float(value) for value in args.data_slews.split()]
    clock_slews = [float(value) for value in args.clock_slews.split()]
    clock_names = args.clock_slews.split()
    tree_slew = args.tree_slew if args.tree_slew == 'driver' else float(args.tree_slew)

    def fail(message):
        sys.exit(f'FAIL: {message}')

    raw = {}
    for name, slew in zip(clock_names, clock_slews):
        with open(f'{args.folder}/raw_{name}.lib') as handle:
            try:
                raw[slew] = parse(handle.read())
            except ValueError as error:
                fail(f'raw_{name}.lib: {error}')
    base = raw[clock_slews[0]]

    ports = {}
    with open(f'{args.folder}/ports.tsv') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                fail(f'ports.tsv line not understood: {line!r}')
            ports[fields[0]] = (fields[1], fields[2])
    held = {name for name, (_, kind) in ports.items() if kind == 'held'}
    clock_ports = [name for name, (_, kind) in ports.items() if kind == 'clock']

    checks = collections.defaultdict(dict)   # (input, clock port, check) -> {(rf, data, clock): margin}
    with open(f'{args.folder}/checks.tsv') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 7:
                fail(f'checks.tsv line not understood: {line!r}')
            name, clock, rf, check, data, clock_slew, margin = fields
            checks[(name, clock, check)][(rf, float(data), float(clock_slew))] = float(margin)

    wires = {}   # (input, clock port, rf, data slew) -> delay of the wire to the first cell, at the first clock edge
    if args.early_hold_without_wire:
        with open(f'{args.folder}/wires.tsv') as handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 6:
                    fail(f'wires.tsv line not understood: {line!r}')
                name, clock, rf, data, clock_slew, wire = fields
                if float(clock_slew) == clock_slews[0]:
                    wires[(name, clock, rf, float(data))] = float(wire)

    tree = {}   # (port, edge) -> [(low, high)] over clock slews
    with open(f'{args.folder}/tree.tsv') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'tree.tsv line not understood: {line!r}')
            slew = fields[1] if fields[1] == 'driver' else float(fields[1])
            tree.setdefault((fields[0], fields[2]), {})[slew] = (float(fields[3]), float(fields[4]))

    shifts = {}   # (output, clock slew, rf) -> early less late arrival
    with open(f'{args.folder}/outputs.tsv') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                fail(f'outputs.tsv line not understood: {line!r}')
            shifts[(fields[0], float(fields[1]), fields[2])] = float(fields[3]) - float(fields[4])
    early_tables = []   # (table group, rows of the early view)
    # clock-to-output over the load of the outputs that a generated clock launches:
    # (output, clock port) -> {(clock slew, load, rf): (early, late, slew)}
    measured_outputs = collections.defaultdict(dict)
    with open(f'{args.folder}/outputs_load.tsv') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 8:
                fail(f'outputs_load.tsv line not understood: {line!r}')
            measured_outputs[(fields[0], fields[1])][(float(fields[2]), float(fields[3]), fields[4])] = \
                tuple(float(value) for value in fields[5:])

    cell = base.groups('cell')
    if len(cell) != 1:
        fail(f'{len(cell)} cells in the raw view')
    cell = cell[0]

    # templates
    base.items = [item for item in base.items if not (item[0] == 'group' and item[1].kind == 'lu_table_template'
                                                      and item[1].name().startswith('view_'))]
    position = max(index for index, item in enumerate(base.items)
                   if item[0] == 'group' and item[1].kind == 'lu_table_template') + 1 \
        if base.groups('lu_table_template') else 0
    new_templates = [
        template('view_check', ['constrained_pin_transition', 'related_pin_transition'], [data_slews, clock_slews]),
    ]
    load_templates = {}
    for group in base.groups('lu_table_template'):
        if group.attr('variable_1') == 'total_output_net_capacitance' and group.attr('variable_2') is None:
            loads = numbers(group.complex('index_1'))
            name = f'view_clock_load_{len(load_templates) + 1}'
            load_templates[group.name()] = (name, loads)
            new_templates.append(template(name, ['input_net_transition', 'total_output_net_capacitance'],
                                          [clock_slews, loads]))
    measured_loads = sorted({key[1] for values in measured_outputs.values() for key in values})
    if measured_outputs:
        new_templates.append(template('view_clock_load_measured',
                                      ['input_net_transition', 'total_output_net_capacitance'],
                                      [clock_slews, measured_loads]))
    for offset, group in enumerate(new_templates):
        base.items.insert(position + offset, ('group', group))

    raw_pins = {slew: {pin.name(): pin for pin in all_pins(lib.groups('cell')[0])} for slew, lib in raw.items()}
    used_checks = set()
    counts = collections.Counter()
    for pin in all_pins(cell):
        name = pin.name()
        if name not in ports:
            fail(f'pin {name} is not among the measured ports')
        direction, kind = ports[name]
        timings = pin.groups('timing')
        for timing in timings:
            related = (timing.attr('related_pin') or '').strip('"')
            timing_type = timing.attr('timing_type') or 'combinational'
            drop = name in held or related in held
            if timing_type in ('min_clock_tree_path', 'max_clock_tree_path'):
                drop = True
            if re.match(r'(setup|hold|recovery|removal)_', timing_type) and kind in ('data', 'bounded'):
                # replaced by the measured tables below; the writer's type (setup or recovery) is kept
                drop = True
                check = 'setup' if timing_type.startswith(('setup', 'recovery')) else 'hold'
                if (name, related, check) not in checks:
                    fail(f'the writer gives {name} a {timing_type} arc to {related}, which was not measured')
                checks[(name, related, check)]['type'] = timing_type
            if drop:
                pin.remove(timing)
                counts['dropped'] += 1
                continue
            if timing_type in ('rising_edge', 'falling_edge'):
                # clock to output: a table over the clock pin's edge and the load
                for kind_name in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
                    tables = timing.groups(kind_name)
                    if not tables:
                        continue
                    first = tables[0]
                    if first.args not in load_templates:
                        fail(f'{name} {kind_name} uses template {first.args}, not a load table')
                    new_name, loads = load_templates[first.args]
                    rows = []
                    for slew in clock_slews:
                        other = [t for t in raw_pins[slew][name].groups('timing')
                                 if (t.attr('related_pin') or '').strip('"') == related
                                 and t.attr('timing_type') == timing_type]
                        if len(other) != 1 or not other[0].groups(kind_name):
                            fail(f'{name} has no single {timing_type} arc from {related} at clock edge {slew} ps')
                        other_table = other[0].groups(kind_name)[0]
                        if numbers(other_table.complex('index_1')) != loads:
                            fail(f'{name} {kind_name}: load axis differs at clock edge {slew} ps')
                        rows.append(numbers(other_table.complex('values')))
                    timing.remove(first)
                    late = table(kind_name, new_name, [clock_slews, loads], rows)
                    timing.add(late)
                    if kind_name.startswith('cell_'):
                        rf = kind_name[len('cell_'):]
                        early_rows = []
                        for slew, row in zip(clock_slews, rows):
                            if (name, slew, rf) not in shifts:
                                fail(f'{name}: no early arrival of a {rf} edge at clock edge {slew} ps')
                            shift = shifts[(name, slew, rf)]
                            if shift > 0:
                                fail(f'{name}: early arrival after the late one at clock edge {slew} ps')
                            early_rows.append([value + shift for value in row])
                        early_tables.append((late, rows, early_rows))
                counts['clock to output'] += 1
            elif timing_type == 'combinational':
                counts['input to output'] += 1
        if direction == 'input':
            pin.set_attr('max_transition', f'{MAX_TRANSITION:g}', after='capacitance')

        # clock to output of the outputs that a generated clock launches
        for (output, clock), values in measured_outputs.items():
            if output != name:
                continue
            if any((t.attr('related_pin') or '').strip('"') == clock for t in pin.groups('timing')):
                fail(f'{name} has a writer arc from {clock} as well as a measured one')
            timing = Group('timing', '')
            timing.items.append(('attr', 'related_pin', f'"{clock}"'))
            timing.items.append(('attr', 'timing_type', 'rising_edge'))
            for rf in ('rise', 'fall'):
                def row(slew, column):
                    found = []
                    for load in measured_loads:
                        if (slew, load, rf) not in values:
                            fail(f'{name}: no {rf} arrival from {clock} at {slew} ps and {load} fF')
                        found.append(values[(slew, load, rf)][column])
                    return found
                late_rows = [row(slew, 1) for slew in clock_slews]
                late = table(f'cell_{rf}', 'view_clock_load_measured', [clock_slews, measured_loads], late_rows)
                timing.add(late)
                early_tables.append((late, late_rows, [row(slew, 0) for slew in clock_slews]))
                timing.add(table(f'{rf}_transition', 'view_clock_load_measured', [clock_slews, measured_loads],
                                 [row(slew, 2) for slew in clock_slews]))
            pin.add(timing)
            counts['clock to output, measured'] += 1

        # measured setup and hold
        if direction == 'input' and kind in ('data', 'bounded'):
            for clock in clock_ports:
                for check in ('setup', 'hold'):
                    key = (name, clock, check)
                    if key not in checks:
                        continue
                    used_checks.add(key)
                    values = checks[key]
                    timing_type = values.get('type', f'{check}_rising')
                    timing = Group('timing', '')
                    timing.items.append(('attr', 'related_pin', f'"{clock}"'))
                    timing.items.append(('attr', 'timing_type', timing_type))
                    for rf in ('rise', 'fall'):
                        if not any(k[0] == rf for k in values if k != 'type'):
                            continue
                        def margin(data, clock_slew):
                            if (rf, data, clock_slew) not in values:
                                fail(f'{name} {check} {rf} to {clock}: no margin at {data} and {clock_slew} ps')
                            return values[(rf, data, clock_slew)]
                        # the grid's first row and column are measured; a point inside adds the moves of
                        # the data pin's edge and the clock pin's edge
                        first_data, first_clock = data_slews[0], clock_slews[0]
                        rows = []
                        for data in data_slews:
                            row = []
                            for clock_slew in clock_slews:
                                if (rf, data, clock_slew) in values:
                                    row.append(values[(rf, data, clock_slew)])
                                else:
                                    row.append(margin(data, first_clock) + margin(first_data, clock_slew)
                                               - margin(first_data, first_clock))
                            rows.append(row)
                        constraint = table(f'{rf}_constraint', 'view_check', [data_slews, clock_slews], rows)
                        timing.add(constraint)
                        # the hold margin grows by the wire that the data path no longer counts
                        if check == 'hold' and args.early_hold_without_wire:
                            early_rows = []
                            for data, row in zip(data_slews, rows):
                                if (name, clock, rf, data) not in wires:
                                    fail(f'{name} {rf} to {clock}: no wire delay at {data} ps')
                                early_rows.append([value + wires[(name, clock, rf, data)] for value in row])
                            early_tables.append((constraint, rows, early_rows))
                            counts['hold without the wire, early'] += 1
                    pin.add(timing)
                    counts[check] += 1

        # clock tree paths
        if kind == 'clock':
            for side, index in (('min', 0), ('max', 1)):
                timing = Group('timing', '')
                timing.items.append(('attr', 'timing_type', f'{side}_clock_tree_path'))
                timing.items.append(('attr', 'timing_sense', 'positive_unate'))
                for edge in ('rise', 'fall'):
                    measured = tree.get((name, edge))
                    if not measured or tree_slew not in measured:
                        fail(f'no clock tree arrival of {name} at a {edge} edge for clock edge {tree_slew}')
                    single = Group(f'cell_{edge}', 'scalar')
                    single.items.append(('complex', 'values', quoted([measured[tree_slew][index]])))
                    timing.add(single)
                pin.add(timing)
                counts['clock tree path'] += 1

    missing = [key for key in checks if key not in used_checks]
    if missing:
        fail(f'{len(missing)} measured arcs have no pin in the view: {missing[:3]}')
    with open(args.output, 'w') as out:
        out.write(f'/* Late timing view written by flow/common/liberty_view.py from {args.folder} */\n')
        write(base, out)
    base.args = base.args.strip() + '_early'
    for group, _, early_rows in early_tables:
        group.items = [item for item in group.items if not (item[0] == 'complex' and item[1] == 'values')]
        group.items.append(('complex', 'values', ', '.join(quoted(row) for row in early_rows)))
    with open(args.early_output, 'w') as out:
        out.write(f'/* Early timing view written by flow/common/liberty_view.py from {args.folder}: the late view\n'
                  f'   with each clock-to-output delay at the early arrival'
                  + (', and each hold constraint without the wire from its pin' if args.early_hold_without_wire else '')
                  + ' */\n')
        write(base, out)
    print(f'wrote {args.output} and {args.early_output}: '
          + ', '.join(f'{count} {what}' for what, count in sorted(counts.items())))


if __name__ == '__main__':
    main()
