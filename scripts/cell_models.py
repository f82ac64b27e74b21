#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py : gate netlist reader and Liberty-derived cell models
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP_RE         = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE_RE     = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
PIN_ATTRIBUTES   = {'direction', 'function', 'state_function', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                    'clock_gate_clock_pin', 'clock_gate_out_pin'}
STATE_ATTRIBUTES = {'clocked_on', 'next_state', 'clear', 'preset', 'clear_preset_var1', 'clear_preset_var2',
                    'enable', 'data_in'}


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace')
    return open(path, errors='replace')


def take_attribute(line, cell, group, depth):
    match = ATTRIBUTE_RE.match(line)
    if not match:
        return
    key, value = match.groups()
    if depth == 2 and key == 'area':
        cell['area'] = float(value)
    elif depth == 2 and key == 'clock_gating_integrated_cell':
        cell['gating'] = value.strip()
    elif depth == 3 and group is not None and (key in PIN_ATTRIBUTES or key in STATE_ATTRIBUTES):
        group[key] = value.strip()


def read_liberty(paths, wanted=None):
    """Pins, state groups and area of the cells named in wanted, or of all.

    The first file that defines a cell wins.
    """
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            cell = None
            group = None
            for line in handle:
                opens = line.count('{')
                closes = line.count('}')
                if not opens and not closes:
                    if cell is not None and depth in (2, 3) and ':' in line:
                        take_attribute(line, cell, group, depth)
                    continue
                match = GROUP_RE.match(line)
                if match:
                    kind, name = match.groups()
                    if depth == 1 and kind == 'cell':
                        cell = None
                        if (wanted is None or name in wanted) and name not in cells:
                            cell = {'name': name, 'pins': {}, 'state': [], 'area': 0.0, 'gating': ''}
                            cells[name] = cell
                    elif cell is not None and depth == 2 and kind in ('pin', 'bus'):
                        group = {'kind': kind, 'direction': '', 'function': ''}
                        cell['pins'][name] = group
                    elif cell is not None and depth == 2 and kind in ('ff', 'latch'):
                        names = [part.strip() for part in name.split(',')]
                        group = {'kind': kind, 'vars': names}
                        cell['state'].append(group)
                    elif depth == 2:
                        group = None
                    depth += opens - closes
                    continue
                depth += opens - closes
                if depth <= 1:
                    cell = None
                    group = None
                elif depth == 2:
                    group = None
        if depth != 0:
            raise ParseError(f'{path}: braces do not balance')
    return cells


def outputs_of(cell):
    return [name for name, pin in cell['pins'].items() if pin['direction'] == 'output']


# ------------------------------------------------------------------------------
# Liberty expressions
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN_RE = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """A Liberty boolean function as a tree of tuples (adjacent terms are an AND)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN_RE.match(text, position)
        if not match or match.end() == position:
            raise ParseError(f'cannot read function "{text}"')
        position = match.end()
        name, constant, operator = match.groups()
        tokens.append(('var', name) if name else ('const', int(constant)) if constant else ('op', operator))

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ('end', '')

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take()
        if (kind, value) == ('op', '!'):
            node = ('not', primary())
        elif (kind, value) == ('op', '('):
            node = disjunction()
            if take() != ('op', ')'):
                raise ParseError(f'unbalanced "{text}"')
        elif kind in ('var', 'const'):
            node = (kind, value)
        else:
            raise ParseError(f'cannot read function "{text}"')
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def conjunction():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == 'op' and value in '*&':
                take()
                terms.append(primary())
            elif kind in ('var', 'const') or (kind == 'op' and value in '!('):
                terms.append(primary())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == ('op', '^'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def disjunction():
        terms = [exclusive()]
        while peek()[0] == 'op' and peek()[1] in '+|':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('or', terms)

    tree = disjunction()
    if index != len(tokens):
        raise ParseError(f'trailing text in function "{text}"')
    return tree


VERILOG_OPERATORS = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}


def to_verilog(tree, inner=False):
    kind = tree[0]
    if kind == 'var':
        return tree[1]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'not':
        return f'~{to_verilog(tree[1], True)}'
    text = VERILOG_OPERATORS[kind].join(to_verilog(term, True) for term in tree[1])
    return f'({text})' if inner else text


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) % 2


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    if tree[0] == 'not':
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def verilog_expression(text):
    return to_verilog(parse_function(text))


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

PRESET_VALUES = {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'bx"}


def state_block(group, index):
    """Verilog for one ff or latch group of a cell."""
    first, second = group['vars']
    lines = [f'  reg {first};', f'  wire {second} = ~{first};']
    clear = group.get('clear')
    preset = group.get('preset')
    both = PRESET_VALUES.get(group.get('clear_preset_var1', 'X'), "1'bx") or first
    if clear:
        lines.append(f'  wire clear_{index} = {verilog_expression(clear)};')
    if preset:
        lines.append(f'  wire preset_{index} = {verilog_expression(preset)};')

    if group['kind'] == 'ff':
        lines.append(f"  wire clock_{index} = {verilog_expression(group['clocked_on'])};")
        events = [f'posedge clock_{index}']
        events += [f'posedge clear_{index}'] if clear else []
        events += [f'posedge preset_{index}'] if preset else []
        lines.append(f"  always @({' or '.join(events)})")
        update = f"{first} <= {verilog_expression(group['next_state'])};"
        assign = '<='
    else:
        lines.append(f"  wire enable_{index} = {verilog_expression(group['enable'])};")
        lines.append('  always @*')
        update = f"if (enable_{index}) {first} = {verilog_expression(group['data_in'])};"
        assign = '='

    if clear and preset:
        lines.append(f'    if (clear_{index} && preset_{index}) {first} {assign} {both};')
        lines.append(f"    else if (clear_{index}) {first} {assign} 1'b0;")
        lines.append(f"    else if (preset_{index}) {first} {assign} 1'b1;")
        lines.append(f'    else {update}')
    elif clear:
        lines.append(f"    if (clear_{index}) {first} {assign} 1'b0;")
        lines.append(f'    else {update}')
    elif preset:
        lines.append(f"    if (preset_{index}) {first} {assign} 1'b1;")
        lines.append(f'    else {update}')
    else:
        lines.append(f'    {update}')
    return lines


def gate_block(cell):
    """The enable latch and gated clock of an integrated clock gate, from its pin roles."""
    if not cell['gating'].startswith('latch_posedge'):
        raise ParseError(f"{cell['name']}: clock gate kind {cell['gating']} has no model")
    roles = {}
    for name, pin in cell['pins'].items():
        for role in ('enable', 'test', 'clock', 'out'):
            if pin.get(f'clock_gate_{role}_pin') == 'true':
                roles[role] = name
    if 'enable' not in roles or 'clock' not in roles or 'out' not in roles:
        raise ParseError(f"{cell['name']}: clock gate pins not found")
    enable = roles['enable'] + (f" | {roles['test']}" if 'test' in roles else '')
    return ['  reg enable_latch;',
            '  always @*',
            f"    if (!{roles['clock']}) enable_latch = {enable};",
            f"  assign {roles['out']} = {roles['clock']} & enable_latch;"]


def cell_model(cell):
    pins = [name for name, pin in cell['pins'].items() if pin['direction'] in ('input', 'output')]
    lines = [f"module {cell['name']} ({', '.join(pins)});"]
    for name in pins:
        lines.append(f"  {cell['pins'][name]['direction']} {name};")
    if cell['gating']:
        lines += gate_block(cell)
    else:
        for index, group in enumerate(cell['state']):
            lines += state_block(group, index)
        for name in outputs_of(cell):
            function = cell['pins'][name]['function']
            if not function:
                raise ParseError(f"{cell['name']}/{name}: output without a function")
            lines.append(f'  assign {name} = {verilog_expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


# ------------------------------------------------------------------------------
# Gate netlist
# ------------------------------------------------------------------------------

NETLIST_TOKEN_RE = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<punct>[()\[\]{},;.:=\#])
    )""", re.VERBOSE | re.DOTALL)


def netlist_tokens(text):
    position = 0
    length = len(text)
    while True:
        match = NETLIST_TOKEN_RE.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count('\n', 0, position) + 1
                raise ParseError(f'line {line}: cannot read "{rest[:40]}"')
            return
        position = match.end()
        kind = match.lastgroup
        if kind == 'comment':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        yield kind, value
        if position >= length:
            return


class Netlist:
    """One flat module: ports, nets and cell instances with their pin connections."""

    def __init__(self):
        self.name = ''
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, top=None):
    with open(path, errors='replace') as handle:
        tokens = list(netlist_tokens(handle.read()))
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ('end', '')

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise ParseError(f'{path}: expected "{expected}", found "{token[1]}" after token {position}')
        position += 1
        return token

    def read_range():
        take('[')
        msb = int(take()[1])
        take(':')
        lsb = int(take()[1])
        take(']')
        return msb, lsb

    def expand(name, netlist):
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
        return [name]

    def read_expression(netlist):
        kind, value = peek()
        if value == '{':
            take('{')
            bits = []
            while True:
                bits += read_expression(netlist)
                if peek()[1] == ',':
                    take(',')
                    continue
                take('}')
                return bits
        if kind == 'constant':
            take()
            return [value]
        if kind == 'name':
            take()
            if peek()[1] == '[':
                take('[')
                msb = int(take()[1])
                if peek()[1] == ':':
                    take(':')
                    lsb = int(take()[1])
                    take(']')
                    step = -1 if msb >= lsb else 1
                    return [f'{value}[{bit}]' for bit in range(msb, lsb + step, step)]
                take(']')
                return [f'{value}[{msb}]']
            return expand(value, netlist)
        raise ParseError(f'{path}: cannot read a connection at "{value}"')

    netlists = []
    while peek()[0] != 'end':
        if peek()[1] != 'module':
            raise ParseError(f'{path}: expected a module, found "{peek()[1]}"')
        take('module')
        netlist = Netlist()
        netlist.name = take()[1]
        while peek()[1] != ';':
            take()
        take(';')
        while peek()[1] != 'endmodule':
            kind, value = peek()
            if kind == 'end':
                raise ParseError(f'{path}: module {netlist.name} has no end')
            if value in ('input', 'output', 'inout', 'wire'):
                take()
                bus = read_range() if peek()[1] == '[' else None
                while True:
                    name = take()[1]
                    if bus:
                        netlist.ranges[name] = bus
                    if value != 'wire':
                        netlist.ports[name] = value
                    if peek()[1] == ',':
                        take(',')
                        continue
                    take(';')
                    break
            elif value == 'assign':
                take()
                left = read_expression(netlist)
                take('=')
                right = read_expression(netlist)
                take(';')
                if len(left) != len(right):
                    raise ParseError(f'{path}: assign of {len(right)} bits to {len(left)}')
                netlist.assigns += list(zip(left, right))
            elif kind == 'name':
                cell = take()[1]
                if peek()[1] == '#':
                    raise ParseError(f'{path}: parameters on instance of {cell} are not read')
                name = take()[1]
                take('(')
                pins = {}
                while peek()[1] != ')':
                    take('.')
                    pin = take()[1]
                    take('(')
                    pins[pin] = read_expression(netlist) if peek()[1] != ')' else []
                    take(')')
                    if peek()[1] == ',':
                        take(',')
                take(')')
                take(';')
                netlist.instances.append((cell, name, pins))
            else:
                raise ParseError(f'{path}: unexpected "{value}" in module {netlist.name}')
        take('endmodule')
        netlists.append(netlist)

    if not netlists:
        raise ParseError(f'{path}: no module')
    if top is None:
        return netlists[-1]
    for netlist in netlists:
        if netlist.name == top:
            return netlist
    raise ParseError(f'{path}: no module {top}')


def port_bits(netlist, name):
    if name in netlist.ranges:
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    return [name]


# ------------------------------------------------------------------------------
# Model file for a netlist
# ------------------------------------------------------------------------------

def write_models(netlist, cells, out_path, skip):
    """Models of the netlist's cell types, but for those in skip (the macros).

    A cell without a Liberty view gets an empty model if none of its instances has
    a connection, as fill and decap cells have none.
    """
    used = {}
    for cell, _, pins in netlist.instances:
        used.setdefault(cell, False)
        if any(pins.values()):
            used[cell] = True
    models = []
    for cell in sorted(used):
        if cell in skip:
            continue
        if cell in cells:
            models.append(cell_model(cells[cell]))
        elif not used[cell]:
            models.append(f'module {cell} ();\nendmodule')
        else:
            raise ParseError(f'no Liberty view of {cell}, which has connections')
    with open(out_path, 'w') as handle:
        handle.write('// Generated by scripts/cell_models.py from the kit Liberty; do not edit.\n')
        handle.write('`timescale 1ns/1ps\n')
        handle.write('\n\n'.join(models) + '\n')
    return len(models)


def main():
    parser = argparse.ArgumentParser(description='Liberty-derived models of the cells of a gate netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default=None)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--skip', action='append', default=[], help='cell left to its own model')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        cells = read_liberty(arguments.liberty, {cell for cell, _, _ in netlist.instances})
        count = write_models(netlist, cells, arguments.out, set(arguments.skip))
    except (ParseError, OSError) as error:
        print(f'cell models: FAIL {error}')
        return 1
    print(f'cell models: {count} cell models for {netlist.name} in {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
