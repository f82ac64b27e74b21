#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# read_models.py : clock-to-output of the timing models by corner
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ['SS', 'TT', 'FF']
SLEW_VARIABLES = {'input_net_transition', 'related_pin_transition'}
LOAD_VARIABLES = {'total_output_net_capacitance'}
EDGE_ARCS = {'rising_edge', 'falling_edge'}


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    with open(path) as stream:
        words = tokens(stream.read())
    root = Group('file', [])
    stack = [root]
    position = 0
    while position < len(words):
        name = words[position]
        if name == '}':
            stack.pop()
            if not stack:
                raise ModelError(f'{os.path.basename(path)}: a closing brace without its group')
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else None
        if following == ':':
            end = position + 2
            while end < len(words) and words[end] != ';' and words[end] != '}':
                end += 1
            stack[-1].attributes[name] = ' '.join(unquote(word) for word in words[position + 2:end])
            position = end + 1 if end < len(words) and words[end] == ';' else end
        elif following == '(':
            end = words.index(')', position + 2) if ')' in words[position + 2:] else len(words)
            arguments = [unquote(word) for word in words[position + 2:end] if word != ',']
            after = words[end + 1] if end + 1 < len(words) else None
            if after == '{':
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                position = end + 2 if after == ';' else end + 1
        else:
            raise ModelError(f'{os.path.basename(path)}: unparsed text at "{name}"')
    if len(stack) != 1:
        raise ModelError(f'{os.path.basename(path)}: {len(stack) - 1} groups not closed, the file is cut short')
    return root


# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------

def numbers(values):
    return [float(word) for value in values for word in value.split(',') if word.strip()]


def interpolate(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    return lower, upper, (point - index[lower]) / (index[upper] - index[lower])


def lookup(table, templates, slew, load):
    template = templates.get(table.arguments[0] if table.arguments else 'scalar', {})
    axes = []
    for number in (1, 2):
        key = f'index_{number}'
        if key not in table.attributes and key not in template:
            break
        index = numbers(table.attributes.get(key, template.get(key)))
        variable = template.get(f'variable_{number}', '')
        if variable in SLEW_VARIABLES:
            point = slew
        elif variable in LOAD_VARIABLES:
            point = load
        else:
            raise ModelError(f'table variable "{variable}" is neither a slew nor a load')
        axes.append((index, point))
    values = numbers(table.attributes.get('values', []))
    if not values:
        raise ModelError(f'a {table.kind} table without values')
    if not axes:
        return values[0]
    if len(axes) == 1:
        lower, upper, share = interpolate(*axes[0])
        return values[lower] + share * (values[upper] - values[lower])
    (rows, row_point), (columns, column_point) = axes
    if len(values) != len(rows) * len(columns):
        raise ModelError(f'a {table.kind} table of {len(values)} values for {len(rows)} x {len(columns)}')
    row_low, row_high, row_share = interpolate(rows, row_point)
    column_low, column_high, column_share = interpolate(columns, column_point)

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


# ------------------------------------------------------------------------------
# Clock-to-output arcs
# ------------------------------------------------------------------------------

def clock_to_output(path, slew, load):
    """Earliest and latest clock-to-output delay of every output, in the model's time unit."""
    root = parse(path)
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ModelError(f'{len(libraries)} library groups')
    library = libraries[0]
    templates = {group.arguments[0]: group.attributes for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        raise ModelError(f'{len(cells)} cells, not one')
    pins = [(pin, pin.attributes.get('direction')) for pin in cells[0].children('pin')]
    for bus in cells[0].children('bus'):
        pins += [(pin, pin.attributes.get('direction', bus.attributes.get('direction'))) for pin in bus.children('pin')]
    arcs = {}
    for pin, direction in pins:
        if direction != 'output':
            continue
        for timing in pin.children('timing'):
            if timing.attributes.get('timing_type') not in EDGE_ARCS:
                continue
            delays = [lookup(table, templates, slew, load) for kind in ('cell_rise', 'cell_fall')
                      for table in timing.children(kind)]
            if not delays:
                raise ModelError(f'the arc from {timing.attributes.get("related_pin")} to {pin.arguments[0]} '
                                 f'has no delay table')
            name = pin.arguments[0]
            early, late = arcs.get(name, (min(delays), max(delays)))
            arcs[name] = (min(early, min(delays)), max(late, max(delays)))
    if not arcs:
        raise ModelError('no clock-to-output arc')
    return arcs


def main():
    parser = argparse.ArgumentParser(description='Check that each timing model is faster than the next slower corner')
    parser.add_argument('--model', action='append', required=True, metavar='CORNER=FILE')
    parser.add_argument('--slew', type=float, default=0.0, help='clock slew at the port, ps')
    parser.add_argument('--load', type=float, default=4.0, help='load on each output, fF')
    parser.add_argument('--table', action='store_true', help='list every output of every model')
    arguments = parser.parse_args()

    models = {}
    for item in arguments.model:
        corner, _, path = item.partition('=')
        if corner not in CORNERS or not path:
            print(f'read back: FAIL model argument "{item}" is not CORNER=FILE with a corner of {CORNERS}')
            return 1
        models[corner] = path
    arcs = {}
    for corner, path in models.items():
        try:
            arcs[corner] = clock_to_output(path, arguments.slew, arguments.load)
        except (OSError, ValueError, ModelError) as error:
            print(f'read back: FAIL {os.path.basename(path)}: {error}')
            return 1

    ordered = [corner for corner in CORNERS if corner in arcs]
    failures = []
    for slower, faster in zip(ordered, ordered[1:]):
        name = os.path.basename(models[faster])
        if set(arcs[faster]) != set(arcs[slower]):
            failures.append(f'{name} times other outputs than {os.path.basename(models[slower])}')
            continue
        for pin in sorted(arcs[faster]):
            for side, label in ((0, 'earliest'), (1, 'latest')):
                if arcs[faster][pin][side] >= arcs[slower][pin][side]:
                    failures.append(f'{name} at {faster} gives {pin} its {label} clock-to-output of '
                                    f'{arcs[faster][pin][side]:.1f} ps, not below {arcs[slower][pin][side]:.1f} ps '
                                    f'at {slower}')

    if arguments.table:
        for pin in sorted(arcs[ordered[0]]):
            print(f'{pin:24s}' + ''.join(f'  {corner} {arcs[corner][pin][0]:7.1f} {arcs[corner][pin][1]:7.1f}'
                                         for corner in ordered if pin in arcs[corner]))
    for failure in failures[:10]:
        print(f'read back: FAIL {failure}')
    if failures:
        return 1
    figures = ', '.join(f'{corner} {min(early for early, _ in arcs[corner].values()):.1f} to '
                        f'{max(late for _, late in arcs[corner].values()):.1f} ps' for corner in ordered)
    print(f'read back: clock-to-output of {len(arcs[ordered[0]])} outputs at {arguments.load:g} fF, {figures}, '
          f'each output faster at every faster corner')
    return 0


if __name__ == '__main__':
    sys.exit(main())
