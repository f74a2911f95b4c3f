#!/usr/bin/env python3
"""Partition view merger"""

import argparse
import csv
import sys


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def groups(self, prefix):
        return [item for item in self.items if isinstance(item, Group) and item.head.startswith(prefix)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str) and item.split(':')[0].strip() == name:
                return item.split(':', 1)[1].strip().rstrip(';').strip()
        return None


def parse(lines):
    root = Group('')
    stack = [root]
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.endswith('{'):
            group = Group(text[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif text == '}':
            stack.pop()
        else:
            stack[-1].items.append(text)
    if len(stack) != 1:
        raise SystemExit('view_merge: unbalanced braces in the model')
    return root


def write(group, out, depth=0):
    pad = '  ' * depth
    for item in group.items:
        if isinstance(item, Group):
            out.write(f'{pad}{item.head} {{\n')
            write(item, out, depth + 1)
            out.write(f'{pad}}}\n')
        else:
            out.write(f'{pad}{item}\n')


def numbers(text):
    start = text.index('(') + 1
    return [float(value) for value in text[start:text.rindex(')')].replace('"', '').split(',')]


def joined(values):
    return ', '.join(f'{value:.4f}' for value in values)


def pin_name(group):
    return group.head.split('(', 1)[1].rstrip(')').strip('"')


def all_pins(group):
    for item in group.groups('pin('):
        yield item
    for bus in group.groups('bus('):
        yield from all_pins(bus)


def table(head, template, indexes, rows):
    group = Group(f'{head}({template})')
    for number, axis in enumerate(indexes, 1):
        group.items.append(f'index_{number}("{joined(axis)}");')
    group.items.append('values(' + ', '.join(f'"{joined(row)}"' for row in rows) + ');')
    return group


def main():
    parser = argparse.ArgumentParser(description='Merge the characterised checks and clock-to-output arrivals into a view')
    parser.add_argument('--model', required=True, help='scalar model from write_timing_model')
    parser.add_argument('--checks', required=True, help='checks.tsv: pin, check, edge, clock slew, slew, margin (ps)')
    parser.add_argument('--arrivals', required=True,
                        help='arrivals.tsv: pin, derates, edge, early or late, clock slew, load (fF), arrival, slew (ps)')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        root = parse(handle.readlines())
    library = root.groups('library')[0]
    cell = library.groups('cell')[0]

    # Read the characterised figures
    checks = {}
    clock_slews, slews = set(), set()
    with open(args.checks) as handle:
        for row in csv.reader(handle, delimiter='\t'):
            if len(row) != 6:
                raise SystemExit(f'view_merge: unparsed line in {args.checks}: {row}')
            pin, check, edge, clock_slew, slew, margin = row
            clock_slews.add(float(clock_slew))
            slews.add(float(slew))
            checks.setdefault((pin, check), {}).setdefault(edge, {})[(float(clock_slew), float(slew))] = float(margin)
    clock_slews, slews = sorted(clock_slews), sorted(slews)
    arrivals = {}
    with open(args.arrivals) as handle:
        for row in csv.reader(handle, delimiter='\t'):
            if len(row) != 8:
                raise SystemExit(f'view_merge: unparsed line in {args.arrivals}: {row}')
            pin, derates, edge, side, clock_slew, load, arrival, slew = row
            key = (pin, derates, edge, side, float(clock_slew), float(load))
            arrivals[key] = (float(arrival), float(slew))
    if not checks or not arrivals:
        raise SystemExit('view_merge: no checks or no arrivals were characterised')
    print(f'view_merge: {len(checks)} checks over {len(clock_slews)} clock and {len(slews)} data transitions')

    # Add the templates
    two_axes = len(clock_slews) > 1
    check_template = Group('lu_table_template(check_template)')
    if two_axes:
        check_template.items += ['variable_1 : related_pin_transition;', 'variable_2 : constrained_pin_transition;',
                                 f'index_1("{joined(clock_slews)}");', f'index_2("{joined(slews)}");']
    else:
        check_template.items += ['variable_1 : constrained_pin_transition;', f'index_1("{joined(slews)}");']
    position = max(index for index, item in enumerate(library.items)
                   if isinstance(item, Group) and item.head.startswith('lu_table_template'))
    library.items.insert(position + 1, check_template)
    load_templates = {}

    def load_template(axis):
        key = tuple(axis)
        if key not in load_templates:
            name = f'clock_load_{len(load_templates) + 1}'
            group = Group(f'lu_table_template({name})')
            group.items += ['variable_1 : input_net_transition;', 'variable_2 : total_output_net_capacitance;',
                            f'index_1("{joined(clock_slews)}");', f'index_2("{joined(axis)}");']
            library.items.insert(library.items.index(check_template) + 1 + len(load_templates), group)
            load_templates[key] = name
        return load_templates[key]

    # Replace the scalar checks of each input
    replaced = 0
    for pin in all_pins(cell):
        name = pin_name(pin)
        if pin.attribute('direction') != 'input':
            continue
        old = [group for group in pin.groups('timing') if group.attribute('timing_type') in ('setup_rising', 'hold_rising')]
        found = [check for check in ('hold', 'setup') if (name, check) in checks]
        if len(old) != len(found):
            raise SystemExit(f'view_merge: {name} has {len(old)} checks in the model and {len(found)} characterised')
        for group in old:
            pin.items.remove(group)
        for check in found:
            group = Group('timing()')
            group.items += ['related_pin : "clk_core";', f'timing_type : {check}_rising;']
            for edge, grid in sorted(checks[(name, check)].items(), reverse=True):
                if len(grid) != len(clock_slews) * len(slews):
                    raise SystemExit(f'view_merge: {name} {check} {edge} has {len(grid)} of '
                                     f'{len(clock_slews) * len(slews)} points')
                rows = [[grid[(clock_slew, slew)] for slew in slews] for clock_slew in clock_slews]
                indexes = [clock_slews, slews] if two_axes else [slews]
                group.items.append(table(f'{edge}_constraint', 'check_template', indexes, rows))
            pin.items.append(group)
            replaced += 1

    # Give each output a late and an early clock-to-output arc
    # OpenSTA times only the first of two arcs between the same pins, unless
    # their when conditions differ. The conditions on clk_core are exactly
    # complementary and never constant, so both arcs stay, the late one for
    # setup and the early one for hold.
    worst = (0.0, '')
    outputs = 0
    for pin in all_pins(cell):
        name = pin_name(pin)
        arcs = [group for group in pin.groups('timing') if group.attribute('timing_type') == 'rising_edge']
        if pin.attribute('direction') != 'output' or not arcs:
            continue
        if len(arcs) != 1:
            raise SystemExit(f'view_merge: {name} has {len(arcs)} clock-to-output arcs in the model')
        model = arcs[0]
        position = pin.items.index(model)
        pin.items.remove(model)
        for side, condition in (('late', 'clk_core'), ('early', '!clk_core')):
            group = Group('timing()')
            group.items += ['related_pin : "clk_core";', 'timing_type : rising_edge;',
                            f'when : "{condition}";', f'sdf_cond : "{condition}";']
            for edge in ('rise', 'fall'):
                delay = model.groups(f'cell_{edge}')[0]
                axis = numbers(delay.items[0])
                curve = numbers(delay.items[1])
                rows, slew_rows = [], []
                for clock_slew in clock_slews:
                    row, slew_row = [], []
                    for load in axis:
                        key = (name, 'view', edge, side, clock_slew, load)
                        if key not in arrivals:
                            raise SystemExit(f'view_merge: no {side} {edge} arrival for {name} at clock '
                                             f'{clock_slew} ps and {load} fF')
                        row.append(arrivals[key][0])
                        slew_row.append(arrivals[key][1])
                    rows.append(row)
                    slew_rows.append(slew_row)
                if side == 'late':
                    for load, value in zip(axis, curve):
                        key = (name, 'none', edge, 'late', 0.0, load)
                        if key in arrivals and abs(value - arrivals[key][0]) > abs(worst[0]):
                            worst = (value - arrivals[key][0], f'{name} {edge} at {load} fF')
                if two_axes:
                    template = load_template(axis)
                    indexes = [clock_slews, axis]
                else:
                    template = delay.head.split('(')[1].rstrip(')')
                    indexes = [axis]
                    rows, slew_rows = rows[:1], slew_rows[:1]
                group.items.append(table(f'cell_{edge}', template, indexes, rows))
                group.items.append(table(f'{edge}_transition', template, indexes, slew_rows))
            pin.items.insert(position, group)
            position += 1
        outputs += 1
    print(f'view_merge: {replaced} check arcs as tables, {outputs} outputs with late and early arcs')
    print(f'view_merge: the scalar model reads {worst[0]:+.2f} ps against the outputs characterised '
          f'without derates, at {worst[1] or "no pin"}')

    with open(args.out, 'w') as out:
        write(root, out)
    print(f'view_merge: wrote {args.out}')


if __name__ == '__main__':
    sys.exit(main())
