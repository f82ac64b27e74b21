#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : functional power split by domain, unit and class
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

NUMBER = r'[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'
GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
CLASSES = ('clock network', 'register clock pins', 'register data and outputs', 'combinational logic',
           'physical cells', 'macros (estimate)')
TOLERANCE = 0.5


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Session output
# ------------------------------------------------------------------------------

def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f'{path} line {line_number}: "{text}" is no number') from None


def read_session(path):
    """Header, instances with their pins, quiet clock pass and the tool's power rows."""
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle]
    if not lines or not lines[0].startswith('power func '):
        raise ParseError(f'{path}: no session header')
    if lines[-1] != 'done':
        raise ParseError(f'{path} ends early: the session did not finish')
    header = {'layout': lines[0].split()[3] if len(lines[0].split()) == 4 else None}
    if header['layout'] is None:
        raise ParseError(f'{path}: cannot read "{lines[0]}"')

    sections = {}
    current = None
    for line_number, line in enumerate(lines[1:-1], 2):
        if current is None and line.split(' ', 1)[0] in ('spef', 'activity', 'constraints'):
            key, value = line.split(' ', 1)
            header[key] = value
        elif line.startswith('section '):
            current = line.split()[1]
            sections[current] = []
        elif line.startswith('end '):
            if current != line.split()[1]:
                raise ParseError(f'{path} line {line_number}: "{line}" closes no open section')
            current = None
        elif current:
            sections[current].append((line_number, line))
        else:
            raise ParseError(f'{path} line {line_number}: cannot read "{line}"')
    for name in ('instances', 'power', 'quiet_clock', 'quiet_data'):
        if name not in sections:
            raise ParseError(f'{path}: no {name} section')
    for key in ('spef', 'activity', 'constraints'):
        if key not in header:
            raise ParseError(f'{path}: no {key} line in the header')

    instances = {}
    order = []
    instance = None
    for line_number, line in sections['instances']:
        fields = line.split('\t')
        if fields[0] == 'inst' and len(fields) == 8:
            power = [number(field, path, line_number) for field in fields[4:8]]
            instance = {'name': fields[1], 'cell': fields[2], 'kind': fields[3], 'power': power[:3], 'pins': []}
            if fields[3] not in ('macro', 'register', 'gate', 'cell', 'physical'):
                raise ParseError(f'{path} line {line_number}: unknown kind "{fields[3]}"')
            if abs(sum(power[:3]) - power[3]) > 1e-6 * max(abs(power[3]), 1e-9):
                raise ParseError(f'{path} line {line_number}: the parts of {fields[1]} do not add up to its total')
            instances[fields[1]] = instance
            order.append(fields[1])
        elif fields[0] == 'pin' and len(fields) == 9 and instance is not None:
            port, direction, net, register_clock, clocks, density, duty, source = fields[1:]
            instance['pins'].append({'port': port, 'direction': direction, 'net': net,
                                     'register_clock': register_clock == '1',
                                     'clocks': [] if clocks == '-' else clocks.split('+'),
                                     'density': number(density, path, line_number),
                                     'duty': number(duty, path, line_number), 'source': source})
        else:
            raise ParseError(f'{path} line {line_number}: cannot read "{line[:120]}"')
    if not instances:
        raise ParseError(f'{path}: no instances')

    quiet = {}
    for section in ('quiet_clock', 'quiet_data'):
        quiet[section] = {}
        for line_number, line in sections[section]:
            fields = line.split('\t')
            if fields[0] != 'inst' or len(fields) != 6:
                raise ParseError(f'{path} line {line_number}: cannot read "{line[:120]}"')
            quiet[section][fields[1]] = [number(field, path, line_number) for field in fields[2:5]]

    rows = {}
    row = re.compile(rf'^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$')
    for line_number, line in sections['power']:
        match = row.match(line.strip())
        if match and match.group(1) in GROUPS:
            rows[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
        elif line.split() and line.split()[0] in GROUPS:
            raise ParseError(f'{path} line {line_number}: cannot read "{line}"')
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise ParseError(f'{path}: no power row for {", ".join(missing)}')
    return header, instances, order, quiet, rows


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

def unit_of(name):
    """Top-level instance of a hierarchical name, None for a name at the top."""
    return name.split('.', 1)[0] if '.' in name else None


def walk_back(instances, seeds, passes):
    """Labels that each passing instance's outputs reach.

    seeds(instance, pin) gives the labels of a load pin that ends the walk, or
    None where the walk goes on through the load instance. passes(instance)
    says whether an instance takes its labels from its loads."""
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for instance in instances.values():
        for pin in instance['pins']:
            if pin['direction'] == 'input':
                loads[pin['net']].append((instance, pin))
            elif pin['direction'] in ('output', 'bidirect'):
                drivers[pin['net']].append(instance)
    labels = defaultdict(set)
    queue = []
    for instance in instances.values():
        if not passes(instance):
            continue
        for pin in instance['pins']:
            if pin['direction'] != 'output':
                continue
            for load, load_pin in loads[pin['net']]:
                found = seeds(load, load_pin)
                if found:
                    labels[instance['name']] |= found
        if labels[instance['name']]:
            queue.append(instance)
    while queue:
        instance = queue.pop()
        mine = labels[instance['name']]
        for pin in instance['pins']:
            if pin['direction'] != 'input':
                continue
            for driver in drivers[pin['net']]:
                if passes(driver) and not mine <= labels[driver['name']]:
                    labels[driver['name']] |= mine
                    queue.append(driver)
    return labels


# ------------------------------------------------------------------------------
# Classes, domains and units
# ------------------------------------------------------------------------------

def classify(instances, quiet, ports):
    """Class parts, domain and unit of every instance."""
    for instance in instances.values():
        kind = instance['kind']
        outputs = [pin for pin in instance['pins'] if pin['direction'] == 'output']
        instance['clock_cell'] = kind == 'gate' or (kind == 'cell' and any(pin['clocks'] for pin in outputs))
        instance['clocks'] = sorted({clock for pin in instance['pins'] if pin['register_clock'] for clock in pin['clocks']})
        if instance['clock_cell']:
            instance['clocks'] = sorted({clock for pin in outputs for clock in pin['clocks']})
        elif kind == 'macro':
            instance['clocks'] = sorted({clock for pin in instance['pins'] if pin['direction'] == 'input'
                                         for clock in pin['clocks']})

    # Data domain: the clocks of the register, macro and gate inputs that an
    # output reaches through logic
    def domain_seed(load, pin):
        if load['kind'] in ('register', 'macro', 'gate') or load['clock_cell']:
            return set(load['clocks']) or {'unclocked'}
        return None

    def data_cell(instance):
        return instance['kind'] == 'cell' and not instance['clock_cell']

    domains = walk_back(instances, domain_seed, data_cell)

    def unit_seed(load, pin):
        if unit_of(load['name']):
            return {unit_of(load['name'])}
        return None

    def unnamed(instance):
        return unit_of(instance['name']) is None and instance['kind'] != 'physical'

    units = walk_back(instances, unit_seed, unnamed)

    for instance in instances.values():
        name = instance['name']
        internal, switching, leakage = instance['power']
        parts = {}
        if instance['kind'] == 'physical':
            parts['physical cells'] = instance['power']
        elif instance['kind'] == 'macro':
            parts['macros (estimate)'] = instance['power']
        elif instance['clock_cell']:
            parts['clock network'] = instance['power']
        elif instance['kind'] == 'register':
            for section in ('quiet_clock', 'quiet_data'):
                if name not in quiet[section]:
                    raise ParseError(f'register {name} has no row in the {section} pass')
            clock_pin = quiet['quiet_data'][name][0]
            data_pins = quiet['quiet_clock'][name][0]
            output = internal - clock_pin - data_pins
            # Negative entries in the kit's tables leave a few fW either way
            slack = 1e-3 * abs(internal) + 1e-12
            if min(clock_pin, data_pins, output) < -slack:
                raise ParseError(f'register {name}: of its {internal:.3e} W of internal power the clock pins '
                                 f'draw {clock_pin:.3e} W, the other inputs {data_pins:.3e} W and the '
                                 f'outputs {output:.3e} W')
            instance['pin_groups'] = [clock_pin, data_pins, output]
            parts['register clock pins'] = [clock_pin, 0.0, 0.0]
            parts['register data and outputs'] = [internal - clock_pin, switching, leakage]
        else:
            parts['combinational logic'] = instance['power']
        instance['parts'] = parts

        if instance['kind'] == 'cell' and not instance['clock_cell']:
            reached = domains.get(name, set())
            instance['domain'] = '+'.join(sorted(reached)) if reached else 'none'
        elif instance['kind'] == 'physical':
            instance['domain'] = 'none'
        else:
            instance['domain'] = '+'.join(instance['clocks']) or 'unclocked'

        if unit_of(name):
            instance['unit'] = unit_of(name)
        elif instance['kind'] == 'physical':
            instance['unit'] = 'physical cells'
        else:
            reached = units.get(name, set())
            instance['unit'] = (next(iter(reached)) if len(reached) == 1
                                else 'shared by units' if reached else 'top, ports only')


def gated_registers(instances):
    """For every clock gate, the registers whose clock passes through it."""
    loads = defaultdict(list)
    for instance in instances.values():
        for pin in instance['pins']:
            if pin['direction'] == 'input':
                loads[pin['net']].append((instance, pin))
    behind = {}
    for gate in instances.values():
        if gate['kind'] != 'gate':
            continue
        found = set()
        nets = [pin['net'] for pin in gate['pins'] if pin['direction'] == 'output']
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load, pin in loads[net]:
                if load['kind'] == 'register' and pin['register_clock']:
                    found.add(load['name'])
                elif load['clock_cell'] and load['kind'] == 'cell':
                    for out in load['pins']:
                        if out['direction'] == 'output' and out['net'] not in seen:
                            seen.add(out['net'])
                            nets.append(out['net'])
        behind[gate['name']] = found
    return behind


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def mw(value):
    return value * 1e3


def table(title, columns, rows, widths=None):
    widths = widths or [max(len(str(column)), *(len(str(row[index])) for row in rows)) if rows else len(column)
                        for index, column in enumerate(columns)]
    lines = ['', title]
    lines.append('  '.join(f'{column:<{widths[0]}}' if index == 0 else f'{column:>{widths[index]}}'
                           for index, column in enumerate(columns)))
    for row in rows:
        lines.append('  '.join(f'{str(cell):<{widths[0]}}' if index == 0 else f'{str(cell):>{widths[index]}}'
                               for index, cell in enumerate(row)))
    return lines


def power_rows(groups, total, key_order=None):
    keys = key_order or sorted(groups, key=lambda key: -sum(groups[key]['power']))
    rows = []
    for key in keys:
        if key not in groups:
            continue
        internal, switching, leakage = groups[key]['power']
        summed = internal + switching + leakage
        rows.append([key, groups[key]['count'], f'{mw(internal):.3f}', f'{mw(switching):.3f}',
                     f'{mw(leakage):.3f}', f'{mw(summed):.3f}', f'{100 * summed / total:.2f}%'])
    return rows


POWER_COLUMNS = ['instances', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share']


def add(groups, key, power, count=1):
    entry = groups.setdefault(key, {'count': 0, 'power': [0.0, 0.0, 0.0]})
    entry['count'] += count
    for index in range(3):
        entry['power'][index] += power[index]


def reference_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get('figures', {})
    names = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'macro_power_mw')
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ParseError(f'{path}: no figure {", ".join(missing)}')
    return {name: figures[name] for name in names}


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Functional power of a layout, split by domain, unit and class')
    parser.add_argument('--session', required=True, help='output of scripts/power_breakdown.tcl')
    parser.add_argument('--reference', help="sign-off's report.json, whose Liberty figure is set beside")
    parser.add_argument('--min-share', type=float, default=95.0, help='least share of pins annotated, in %%')
    parser.add_argument('--top', type=int, default=20, help='standard cells listed by power')
    parser.add_argument('--macro-enables', nargs='*', default=['ce_in', 'wen_in', 'ren_in'],
                        help='macro pins whose duty is shown')
    parser.add_argument('--out', required=True, help='tables')
    parser.add_argument('--instances', help='table of every instance with its class, domain and unit')
    arguments = parser.parse_args()

    try:
        header, instances, order, quiet, rows = read_session(arguments.session)
        classify(instances, quiet, None)
        behind = gated_registers(instances)
        reference = reference_figures(arguments.reference) if arguments.reference else None
    except (ParseError, OSError, ValueError) as error:
        print(f'power breakdown: FAIL {error}')
        return 1

    failures = []
    lines = [f'power breakdown of {header["layout"]}, mode func, corner TT',
             f'parasitics {header["spef"]}', f'activity {header["activity"]}', f'constraints {header["constraints"]}']

    # Annotation
    sources = defaultdict(int)
    for instance in instances.values():
        if instance['kind'] == 'physical':
            continue
        for pin in instance['pins']:
            sources[pin['source']] += 1
    pins = sum(sources.values())
    annotated = sources.get('user', 0)
    share = 100.0 * annotated / pins if pins else 0.0
    lines += table('Pins by source of activity', ['source', 'pins', 'share'],
                   [[source, count, f'{100.0 * count / pins:.2f}%'] for source, count in sorted(sources.items())])
    if share < arguments.min_share:
        failures.append(f'the activity annotates {annotated} of {pins} pins ({share:.2f}%), '
                        f'under {arguments.min_share:g}%')

    # Register internal power by pin group
    registers = [instance for instance in instances.values() if instance['kind'] == 'register']
    groups = [sum(register['pin_groups'][index] for register in registers) for index in range(3)]
    register_internal = sum(register['power'][0] for register in registers)
    lines += table('Internal power of the registers by pin group',
                   ['pins', 'mW', 'share'],
                   [[label, f'{mw(value):.3f}', f'{100 * value / register_internal:.2f}%' if register_internal else '-']
                    for label, value in zip(('clock pins, every edge', 'data and scan inputs',
                                             'outputs, on a change of state'), groups)]
                   + [['all', f'{mw(register_internal):.3f}', '100.00%']])

    # Totals
    summed = [sum(instance['power'][index] for instance in instances.values()) for index in range(3)]
    total = sum(summed)
    tool_total = rows['Total'][3]
    if total <= 0:
        failures.append('the instances draw no power')
        total = 1e-30
    classes = {}
    domains = {}
    units = {}
    unit_classes = defaultdict(lambda: [0.0] * len(CLASSES))
    for instance in instances.values():
        for part, power in instance['parts'].items():
            add(classes, part, power, count=1)
            if instance['kind'] != 'macro':
                unit_classes[instance['unit']][CLASSES.index(part)] += sum(power)
        add(domains, instance['domain'], instance['power'])
        add(units, instance['unit'], instance['power'])
    # A register counts once in each of its two class rows
    for name in ('register clock pins', 'register data and outputs'):
        if name in classes:
            classes[name]['count'] = sum(1 for instance in instances.values() if instance['kind'] == 'register')
    parts_total = sum(sum(entry['power']) for entry in classes.values())
    miss = 100.0 * abs(parts_total - tool_total) / tool_total if tool_total else 100.0
    instance_miss = 100.0 * abs(total - tool_total) / tool_total if tool_total else 100.0
    lines += ['', f'total of the tool\'s report {mw(tool_total):.3f} mW, of the instances {mw(total):.3f} mW '
                  f'({instance_miss:.3f}% apart), of the class parts {mw(parts_total):.3f} mW ({miss:.3f}% apart)']
    for check, name in ((miss, 'class parts'), (instance_miss, 'instances')):
        if check > TOLERANCE:
            failures.append(f'the {name} miss the total of {mw(tool_total):.3f} mW by {check:.3f}%, '
                            f'over {TOLERANCE}%')
    for check_name, groups in (('domains', domains), ('units', units)):
        value = sum(sum(entry['power']) for entry in groups.values())
        if abs(value - tool_total) > TOLERANCE / 100 * tool_total:
            failures.append(f'the {check_name} add up to {mw(value):.3f} mW, not {mw(tool_total):.3f} mW')

    macro_power = classes.get('macros (estimate)', {'power': [0.0, 0.0, 0.0]})['power']
    cells_total = total - sum(macro_power)
    lines.append(f'standard cells {mw(cells_total):.3f} mW, macros {mw(sum(macro_power)):.3f} mW from their '
                 f'typical-only views (an estimate)')
    if reference:
        liberty = reference['internal_power_mw'] + reference['switching_power_mw'] + reference['leakage_power_mw']
        added = reference['power_mw'] - liberty
        lines.append(f'sign-off {reference["power_mw"]:.3f} mW, of which {liberty:.3f} mW from the Liberty and '
                     f'{added:.3f} mW of stated macro power added; this session is {mw(total) - liberty:+.3f} mW '
                     f'({100 * (mw(total) - liberty) / liberty:+.3f}%) from the Liberty figure')
    else:
        lines.append('sign-off: no report given, not compared')

    lines += table('Power by class', ['class'] + POWER_COLUMNS, power_rows(classes, total, CLASSES))
    lines += table('Power by clock domain', ['domain'] + POWER_COLUMNS, power_rows(domains, total))
    lines += table('Power by unit', ['unit'] + POWER_COLUMNS, power_rows(units, total))

    # Units by class, standard cells alone
    short = ['clock network', 'reg clock pins', 'reg data', 'logic']
    unit_rows = []
    for unit in sorted(unit_classes, key=lambda key: -sum(unit_classes[key])):
        values = unit_classes[unit]
        if unit == 'physical cells':
            continue
        unit_rows.append([unit] + [f'{mw(value):.3f}' for value in values[:4]] + [f'{mw(sum(values)):.3f}'])
    lines += table('Standard-cell power of each unit by class, mW', ['unit'] + short + ['total'], unit_rows)

    # Clock gating
    gated = {name for names in behind.values() for name in names}
    gate_rows = []
    for name in sorted(behind, key=lambda key: -len(behind[key])):
        gate = instances[name]
        enable = [pin for pin in gate['pins'] if pin['port'] == 'ENA']
        clock = [pin for pin in gate['pins'] if pin['port'] == 'CLK']
        if not enable or not clock:
            failures.append(f'clock gate {name} has no ENA or CLK pin in the session')
            continue
        cycles = clock[0]['density'] / 2
        gated_clock = sum(instances[register]['parts']['register clock pins'][0] for register in behind[name])
        gate_rows.append([name, gate['domain'], len(behind[name]), f'{enable[0]["duty"]:.4f}',
                          f'{enable[0]["density"] / cycles:.4f}' if cycles else '-', f'{mw(gated_clock):.3f}'])
    lines += table('Clock gates: registers behind each, enable duty, enable toggles per clock cycle and the gated '
                   'registers\' clock-pin power (mW)',
                   ['gate', 'domain', 'registers', 'ENA duty', 'ENA toggles', 'clock pins mW'], gate_rows)
    if any(instance['kind'] == 'gate' for instance in instances.values()) and not gated:
        failures.append('no register was found behind any clock gate')

    gating = {}
    for register in registers:
        entry = gating.setdefault(register['domain'], [0, 0, 0.0, 0.0])
        entry[0] += 1
        clock_pin = register['parts']['register clock pins'][0]
        if register['name'] in gated:
            entry[1] += 1
            entry[3] += clock_pin
        entry[2] += clock_pin
    gating_rows = [[domain, count, number_gated, f'{100.0 * number_gated / count:.2f}%', f'{mw(clock_pin):.3f}',
                    f'{mw(gated_pin):.3f}']
                   for domain, (count, number_gated, clock_pin, gated_pin) in sorted(gating.items(),
                                                                                     key=lambda item: -item[1][0])]
    all_count = len(registers)
    gating_rows.append(['all', all_count, len(gated), f'{100.0 * len(gated) / all_count:.2f}%' if all_count else '-',
                        f'{mw(sum(entry[2] for entry in gating.values())):.3f}',
                        f'{mw(sum(entry[3] for entry in gating.values())):.3f}'])
    lines += table('Registers behind a clock gate by domain, with their clock-pin power',
                   ['domain', 'registers', 'gated', 'share', 'clock pins mW', 'gated mW'], gating_rows)

    # Register output activity
    bands = ((0.0, 0.001), (0.001, 0.01), (0.01, 0.1), (0.1, 1.01))
    band_rows = []
    for low, high in bands:
        members = []
        for register in registers:
            clock = [pin for pin in register['pins'] if pin['register_clock']]
            outputs = [pin for pin in register['pins'] if pin['direction'] == 'output']
            cycles = clock[0]['density'] / 2 if clock else 0.0
            rate = max((pin['density'] for pin in outputs), default=0.0) / cycles if cycles else 0.0
            register['toggles'] = rate
            if low <= rate < high:
                members.append(register)
        clock_pin = sum(register['parts']['register clock pins'][0] for register in members)
        ungated = sum(register['parts']['register clock pins'][0] for register in members
                      if register['name'] not in gated)
        band_rows.append([f'{low:g} to {min(high, 1):g}', len(members), f'{mw(clock_pin):.3f}', f'{mw(ungated):.3f}'])
    lines += table('Registers by output toggles per clock cycle, with their clock-pin power (mW), all and ungated',
                   ['toggles per cycle', 'registers', 'clock pins mW', 'ungated mW'], band_rows)

    # Rarely changing registers without a gate, with the share of the tree
    # buffer that drives each one's clock pin
    drivers = {}
    fanout = defaultdict(int)
    for instance in instances.values():
        for pin in instance['pins']:
            if pin['direction'] == 'output':
                drivers[pin['net']] = instance
            elif pin['direction'] == 'input':
                fanout[pin['net']] += 1
    quiet_units = {}
    for register in registers:
        if register['name'] in gated or register['toggles'] >= 0.01:
            continue
        entry = quiet_units.setdefault(register['unit'], [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += register['parts']['register clock pins'][0]
        for pin in register['pins']:
            driver = drivers.get(pin['net'])
            if pin['register_clock'] and driver is not None and driver['clock_cell']:
                entry[2] += sum(driver['power']) / fanout[pin['net']]
    quiet_rows = [[unit, count, f'{mw(clock_pin):.3f}', f'{mw(leaf):.3f}']
                  for unit, (count, clock_pin, leaf) in sorted(quiet_units.items(), key=lambda item: -item[1][1])]
    quiet_rows.append(['all', sum(entry[0] for entry in quiet_units.values()),
                       f'{mw(sum(entry[1] for entry in quiet_units.values())):.3f}',
                       f'{mw(sum(entry[2] for entry in quiet_units.values())):.3f}'])
    lines += table('Ungated registers whose outputs change in fewer than 1 of 100 cycles, by unit, with their clock '
                   'pins and their share of the tree buffers that drive them (mW)',
                   ['unit', 'registers', 'clock pins mW', 'buffer share mW'], quiet_rows)

    # Macro enables
    macro_rows = []
    for instance in sorted((instance for instance in instances.values() if instance['kind'] == 'macro'),
                           key=lambda instance: instance['name']):
        clocks = ', '.join(f'{pin["port"]} {"+".join(pin["clocks"])}' for pin in instance['pins']
                           if pin['direction'] == 'input' and pin['clocks'])
        enables = ', '.join(f'{pin["port"]} {pin["duty"]:.3f}' for pin in instance['pins']
                            if pin['direction'] == 'input' and pin['port'] in arguments.macro_enables)
        macro_rows.append([instance['name'], instance['cell'], clocks, enables or '-',
                           f'{mw(sum(instance["power"])):.3f}'])
    lines += table('Macros with their clock pins and the duty of their enables, and their Liberty power (estimate)',
                   ['macro', 'cell', 'clock pins', 'enable duty', 'mW'], macro_rows)

    # Largest standard cells
    cells = sorted((instance for instance in instances.values() if instance['kind'] not in ('macro', 'physical')),
                   key=lambda instance: -sum(instance['power']))[:arguments.top]
    top_rows = []
    for instance in cells:
        part = next(iter(instance['parts'])) if len(instance['parts']) == 1 else 'register'
        internal, switching, leakage = instance['power']
        top_rows.append([instance['name'], instance['cell'], part, instance['domain'], instance['unit'],
                         f'{mw(internal) * 1e3:.2f}', f'{mw(switching) * 1e3:.2f}', f'{mw(leakage) * 1e3:.3f}',
                         f'{mw(sum(instance["power"])) * 1e3:.2f}'])
    lines += table(f'The {arguments.top} largest standard-cell contributors, uW',
                   ['instance', 'cell', 'class', 'domain', 'unit', 'internal', 'switching', 'leakage', 'total'],
                   top_rows)

    verdict = 'FAIL' if failures else 'PASS'
    lines.append('')
    lines += [f'power breakdown: FAIL {failure}' for failure in failures]
    lines.append(f'power breakdown: {verdict}, {mw(tool_total):.3f} mW in func at TT, class parts '
                 f'{mw(parts_total):.3f} mW ({miss:.3f}% apart), {share:.2f}% of pins from the activity, '
                 f'layout {header["layout"]}')
    print('\n'.join(lines))
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    if arguments.instances:
        with open(arguments.instances, 'w') as handle:
            handle.write('instance\tcell\tclass\tdomain\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\n')
            for name in order:
                instance = instances[name]
                part = next(iter(instance['parts'])) if len(instance['parts']) == 1 else 'register'
                clock_pin = instance['parts'].get('register clock pins', [0.0])[0]
                handle.write('\t'.join([name, instance['cell'], part, instance['domain'], instance['unit']]
                                       + [f'{value:.6e}' for value in instance['power']]
                                       + [f'{clock_pin:.6e}']) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
