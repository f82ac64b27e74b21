#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : scan chain tracing, shift check and tester description
# ------------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
from cell_models import ParseError, evaluate, parse_function, variables


# ------------------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------------------

def cell_role(cell):
    """(role, data pin, output pin, inverting) of a Liberty cell for chain tracing.

    Roles: buffer, scan (a scan flop), latch, flop (a flop without scan), other.
    """
    inputs = [name for name, pin in cell['pins'].items() if pin['direction'] == 'input']
    outputs = [name for name, pin in cell['pins'].items() if pin['direction'] == 'output']
    if cell['gating']:
        return 'other', None, None, False
    if not cell['state']:
        if len(inputs) == 1 and len(outputs) == 1 and cell['pins'][outputs[0]]['function']:
            tree = parse_function(cell['pins'][outputs[0]]['function'])
            values = [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)]
            if values == [0, 1]:
                return 'buffer', inputs[0], outputs[0], False
            if values == [1, 0]:
                return 'buffer', inputs[0], outputs[0], True
        return 'other', None, None, False

    group = cell['state'][0]
    first, second = group['vars']
    output = None
    for name in outputs:
        function = cell['pins'][name]['function']
        if function and variables(parse_function(function)) & {first, second}:
            output = name
    if output is None:
        return 'other', None, None, False
    output_tree = parse_function(cell['pins'][output]['function'])

    def through(next_tree, setting, data_pin):
        seen = []
        for bit in (0, 1):
            values = dict(setting)
            values[data_pin] = bit
            state = evaluate(next_tree, values)
            seen.append(evaluate(output_tree, {first: state, second: 1 - state}))
        if seen == [0, 1]:
            return False
        if seen == [1, 0]:
            return True
        return None

    if group['kind'] == 'ff':
        next_tree = parse_function(group['next_state'])
        if 'SI' in inputs and 'SE' in inputs:
            setting = {name: 0 for name in inputs}
            setting['SE'] = 1
            inverting = through(next_tree, setting, 'SI')
            if inverting is None:
                raise ParseError(f"{cell['name']}: SE high does not load SI")
            return 'scan', 'SI', output, inverting
        return 'flop', None, output, False

    data = parse_function(group['data_in'])
    data_pins = sorted(variables(data))
    if len(data_pins) != 1:
        return 'other', None, None, False
    inverting = through(data, {name: 0 for name in inputs}, data_pins[0])
    if inverting is None:
        return 'other', None, None, False
    return 'latch', data_pins[0], output, inverting


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        alias = {}

        def canonical(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.assigns:
            left, right = canonical(left), canonical(right)
            if left != right:
                alias[left] = right
        self.canonical = canonical

        self.roles = {}
        for name, cell in cells.items():
            self.roles[name] = cell_role(cell)

        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for cell, name, pins in netlist.instances:
            self.instances[name] = (cell, pins)
            if cell not in cells:
                if any(pins.values()):
                    raise ParseError(f'no Liberty view of {cell} ({name})')
                continue
            for pin, nets in pins.items():
                direction = cells[cell]['pins'].get(pin, {}).get('direction')
                if direction is None:
                    raise ParseError(f'{cell} has no pin {pin} ({name})')
                for net in nets:
                    net = canonical(net)
                    if direction == 'output':
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def role(self, instance):
        return self.roles.get(self.instances[instance][0], ('other', None, None, False))

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.canonical(nets[0]) if nets else None


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def chain_sinks(design, start, parity, out_ports):
    """Scan inputs, latch inputs and scan outputs that a net reaches through buffers.

    Each sink comes with the inversion and the count of inverters on its way.
    """
    sinks = []
    pending = [(start, parity, 0)]
    seen = set()
    while pending:
        net, parity, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_ports:
            sinks.append(('port', net, parity, inverters))
        for instance, pin in design.loads.get(net, []):
            role, data_pin, output, inverting = design.role(instance)
            if role in ('scan', 'latch') and pin == data_pin:
                sinks.append((role, instance, parity, inverters))
            elif role == 'buffer':
                out_net = design.pin_net(instance, output)
                if out_net:
                    pending.append((out_net, parity ^ inverting, inverters + inverting))
    return sinks


def enable_source(design, net, memo):
    """The port and inversion that drive a scan enable net through buffers."""
    path = []
    parity = 0
    result = None
    for _ in range(64):
        if net in memo:
            port, upstream = memo[net]
            result = (port, upstream ^ parity) if port else (None, 0)
            break
        path.append((net, parity))
        if net in design.netlist.ports or net.split('[')[0] in design.netlist.ports:
            result = (net, parity)
            break
        driver = design.drivers.get(net)
        if driver is None:
            result = (None, 0)
            break
        role, data_pin, _, inverting = design.role(driver[0])
        if role != 'buffer':
            result = (None, 0)
            break
        parity ^= inverting
        net = design.pin_net(driver[0], data_pin)
        if net is None:
            result = (None, 0)
            break
    if result is None:
        result = (None, 0)
    port, total = result
    for step_net, step_parity in path:
        memo[step_net] = (port, total ^ step_parity) if port else (None, 0)
    return result


def trace_chains(design, count, enable_port):
    in_ports = [f'scan_in[{index}]' for index in range(count)]
    out_ports = {f'scan_out[{index}]' for index in range(count)}
    for port in in_ports + sorted(out_ports):
        if port.split('[')[0] not in design.netlist.ports:
            raise ParseError(f'the netlist has no port {port}')

    chained = set()
    enable_memo = {}
    chains = []
    for index, port in enumerate(in_ports):
        chain = {'index': index, 'flops': 0, 'latches': 0, 'inverters': 0, 'inverting': False, 'errors': [],
                 'first': '', 'last': '', 'lockups': []}
        net = design.canonical(port)
        parity = 0
        last = port
        while True:
            sinks = chain_sinks(design, net, parity, out_ports)
            if not sinks:
                chain['errors'].append(f'broken after {last}: net {net} reaches no scan input or scan output')
                break
            if len(sinks) > 1:
                names = ', '.join(sink[1] for sink in sinks[:4])
                chain['errors'].append(f'forks after {last} into {names}')
                break
            role, name, parity, inverters = sinks[0]
            chain['inverters'] += inverters
            if role == 'port':
                if name != f'scan_out[{index}]':
                    chain['errors'].append(f'ends on {name}')
                chain['inverting'] = bool(parity)
                break
            if name in chained:
                chain['errors'].append(f'{name} is reached twice')
                break
            chained.add(name)
            _, _, output, inverting = design.role(name)
            if role == 'scan':
                chain['flops'] += 1
                chain['first'] = chain['first'] or name
                chain['last'] = name
                enable = design.pin_net(name, 'SE')
                source, enable_parity = enable_source(design, enable, enable_memo) if enable else (None, 0)
                if source != enable_port or enable_parity:
                    chain['errors'].append(f'{name} has its scan enable from {source or "no port"}')
            else:
                chain['latches'] += 1
                chain['lockups'].append([chain['flops'], name])
            parity ^= inverting
            last = name
            net = design.pin_net(name, output)
            if net is None:
                chain['errors'].append(f'broken at {name}: its output is open')
                break
        chains.append(chain)

    scan_flops = sorted(name for name in design.instances if design.role(name)[0] == 'scan')
    other_flops = sorted(name for name in design.instances if design.role(name)[0] == 'flop')
    unchained = [name for name in scan_flops if name not in chained]
    return chains, scan_flops, other_flops, unchained


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------

def make_patterns(count, longest, random_cycles, seed):
    """Zero flush, one flush, a random stretch and a closing zero flush."""
    flush = longest + 8
    generator = random.Random(seed)
    words = [0] * flush + [(1 << count) - 1] * flush
    words += [generator.getrandbits(count) for _ in range(random_cycles)]
    words += [0] * flush
    phases = {'zeros': [0, flush], 'ones': [flush, 2 * flush],
              'random': [2 * flush, 2 * flush + random_cycles],
              'closing': [2 * flush + random_cycles, 3 * flush + random_cycles]}
    return words, phases


def prepare(arguments):
    netlist = cell_models.read_netlist(arguments.netlist, arguments.top)
    cells = cell_models.read_liberty(arguments.liberty, {cell for cell, _, _ in netlist.instances})
    design = Design(netlist, cells)
    chains, scan_flops, other_flops, unchained = trace_chains(design, arguments.chains, arguments.enable)

    lengths = [chain['flops'] for chain in chains]
    longest = max(lengths + [len(scan_flops) // max(1, arguments.chains)])
    words, phases = make_patterns(arguments.chains, longest, arguments.random_cycles, arguments.seed)

    os.makedirs(arguments.work, exist_ok=True)
    cell_models.write_models(netlist, cells, os.path.join(arguments.work, 'models.v'), set(arguments.skip))
    with open(os.path.join(arguments.work, 'stimulus.hex'), 'w') as handle:
        width = (arguments.chains + 3) // 4
        handle.write(''.join(f'{word:0{width}x}\n' for word in words))
    with open(os.path.join(arguments.work, 'cycles'), 'w') as handle:
        handle.write(f'{len(words)}\n')
    summary = {'netlist': arguments.netlist, 'chains': chains, 'scan_flops': len(scan_flops),
               'other_flops': len(other_flops), 'unchained': unchained, 'phases': phases,
               'cycles': len(words), 'seed': arguments.seed}
    with open(os.path.join(arguments.work, 'chains.json'), 'w') as handle:
        json.dump(summary, handle, indent=1)
    print(f'scan shift: {len(scan_flops)} scan flops, {sum(lengths)} on {arguments.chains} chains, '
          f'{len(words)} shift cycles prepared in {arguments.work}')
    return 0


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def read_response(path, cycles, count):
    width = (count + 3) // 4
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip().lower()
            if len(text) != width or any(char not in '0123456789abcdefxz' for char in text):
                raise ParseError(f'{path} line {number}: cannot read "{text}"')
            bits = []
            for char in reversed(text):
                if char in 'xz':
                    bits += [None] * 4
                else:
                    value = int(char, 16)
                    bits += [(value >> bit) & 1 for bit in range(4)]
            rows.append(bits[:count])
    if len(rows) != cycles:
        raise ParseError(f'{path} holds {len(rows)} cycles of {cycles}: the simulation did not finish')
    return rows


def check(arguments):
    with open(os.path.join(arguments.work, 'chains.json')) as handle:
        summary = json.load(handle)
    count = len(summary['chains'])
    cycles = summary['cycles']
    with open(os.path.join(arguments.work, 'stimulus.hex')) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) != cycles:
        raise ParseError('the stimulus file does not match chains.json')
    rows = read_response(arguments.response, cycles, count)
    ones = summary['phases']['ones'][0]
    flush = summary['phases']['ones'][1] - ones

    failures = []
    table = []
    for chain in summary['chains']:
        index = chain['index']
        outputs = [row[index] for row in rows]
        inputs = [(word >> index) & 1 for word in words]

        zero_level = outputs[ones - 1]
        measured = None
        if zero_level is not None:
            for cycle in range(ones, ones + flush):
                if outputs[cycle] != zero_level:
                    measured = cycle - ones
                    break

        length = chain['flops'] if not chain['errors'] else measured
        inverting = chain['inverting'] if not chain['errors'] else bool(zero_level)
        mismatches = cycles
        if length is not None:
            mismatches = sum(1 for cycle in range(length, cycles)
                             if outputs[cycle] != inputs[cycle - length] ^ inverting)

        problems = list(chain['errors'])
        if measured is None:
            problems.append('no edge of the one flush reached scan_out')
        elif not chain['errors'] and measured != chain['flops']:
            problems.append(f'shifts in {measured} cycles, not {chain["flops"]}')
        if zero_level is not None and not chain['errors'] and bool(zero_level) != chain['inverting']:
            problems.append('inverts otherwise than the netlist says')
        if mismatches:
            problems.append(f'{mismatches} wrong bits')
        if chain['flops'] == 0:
            problems.append('holds no flop')
        table.append((index, chain['flops'], chain['latches'], chain['inverters'],
                      'yes' if inverting else 'no', '-' if measured is None else measured, mismatches,
                      'fail' if problems else 'pass'))
        failures += [f'chain {index}: {problem}' for problem in problems]

    lengths = [chain['flops'] for chain in summary['chains']]
    if max(lengths) - min(lengths) > 1:
        failures.append(f'chains are unbalanced: {min(lengths)} to {max(lengths)} flops')
    if summary['unchained']:
        names = ', '.join(summary['unchained'][:3])
        failures.append(f'{len(summary["unchained"])} scan flops on no chain ({names})')

    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverters':>9} {'inverting':>9} {'measured':>8} "
          f"{'wrong':>6}  result")
    for row in table:
        print(f'{row[0]:>5} {row[1]:>6} {row[2]:>7} {row[3]:>9} {row[4]:>9} {row[5]:>8} {row[6]:>6}  {row[7]}')
    for failure in failures:
        print(f'scan shift: FAIL {failure}')
    verdict = 'FAIL' if failures else 'PASS'
    print(f"scan shift: {verdict}, {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} of {summary['scan_flops']} scan flops, {sum(row[2] for row in table)} lockup latches, "
          f"{cycles} shift cycles, netlist {summary['netlist']}")
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Description for the tester
# ------------------------------------------------------------------------------

def shift_settings(path):
    """Port values and the clock of the shift mode's constraints."""
    with open(path) as handle:
        text = handle.read()
    values = {}
    for value, ports in re.findall(r'^set_case_analysis (\d) \[get_ports (\{[^}]*\}|\S+)\]', text, re.M):
        for port in ports.strip('{}').split():
            values[port] = value
    clocks = re.findall(r'^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]', text, re.M)
    if len(clocks) != 1 or not values:
        raise ParseError(f'{path}: expected one clock and the held ports of the shift mode')
    return values, clocks[0]


def describe(arguments):
    netlist = cell_models.read_netlist(arguments.netlist, arguments.top)
    cells = cell_models.read_liberty(arguments.liberty, {cell for cell, _, _ in netlist.instances})
    design = Design(netlist, cells)
    chains, scan_flops, _, unchained = trace_chains(design, arguments.chains, arguments.enable)
    values, (clock, period, port) = shift_settings(arguments.sdc)

    failures = [f'chain {chain["index"]}: {error}' for chain in chains for error in chain['errors']]
    if unchained:
        failures.append(f'{len(unchained)} scan flops on no chain')
    for failure in failures:
        print(f'scan description: FAIL {failure}')
    if failures:
        return 1

    lines = [f'# Scan chains of {netlist.name}, traced from {arguments.netlist}',
             f'# Shift settings from {arguments.sdc}',
             '',
             f'shift_clock     {port}, period {float(period) / 1000:g} ns, rising edge',
             f'held_ports      {", ".join(f"{name}={value}" for name, value in sorted(values.items()))}',
             f'chains          {len(chains)}',
             f'scan_flops      {len(scan_flops)}',
             '']
    lines.append(f'{"chain":<6} {"scan_in":<12} {"scan_out":<13} {"length":>6} {"inverting":>9}  lockup latches')
    for chain in chains:
        index = chain['index']
        lockups = ', '.join(f'{name} after flop {position}' for position, name in chain['lockups']) or '-'
        inverting = 'yes' if chain['inverting'] else 'no'
        lines.append(f'{index:<6} {f"scan_in[{index}]":<12} {f"scan_out[{index}]":<13} '
                     f'{chain["flops"]:>6} {inverting:>9}  {lockups}')
    lines += ['',
              '# length: scan flops on the chain, which is also its shift cycles from scan_in to scan_out.',
              '# inverting: scan_out gives the complement of the bit shifted in.',
              '# A lockup latch after flop n sits between the chain\'s flops n and n+1, counted from scan_in.']
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    lengths = [chain['flops'] for chain in chains]
    print(f'scan description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, '
          f'{sum(len(chain["lockups"]) for chain in chains)} lockup latches, written to {arguments.out}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Scan chains of a gate netlist: trace, patterns and check')
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare', help='trace the chains, write cell models and the shift pattern')
    first.add_argument('--netlist', required=True)
    first.add_argument('--top', default=None)
    first.add_argument('--liberty', action='append', required=True)
    first.add_argument('--skip', action='append', default=[], help='cell left to its own model (a macro)')
    first.add_argument('--chains', type=int, default=16)
    first.add_argument('--enable', default='scan_en')
    first.add_argument('--random-cycles', type=int, default=1024)
    first.add_argument('--seed', type=int, default=1)
    first.add_argument('--work', required=True)
    second = commands.add_parser('check', help='compare the simulated scan outputs with the pattern')
    second.add_argument('--work', required=True)
    second.add_argument('--response', required=True)
    third = commands.add_parser('describe', help='write the chains and shift settings for the tester')
    third.add_argument('--netlist', required=True)
    third.add_argument('--top', default=None)
    third.add_argument('--liberty', action='append', required=True)
    third.add_argument('--chains', type=int, default=16)
    third.add_argument('--enable', default='scan_en')
    third.add_argument('--sdc', required=True, help="the shift mode's constraints")
    third.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        run = {'prepare': prepare, 'check': check, 'describe': describe}[arguments.command]
        return run(arguments)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f'scan shift: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
