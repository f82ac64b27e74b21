#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_triage.py : hold-repaired endpoints by class at the fast corner
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from targets import FiguresError, read_figures, require

CLASSES    = ('domain crossing', 'macro pin', 'scan hop', 'port', 'within a domain')
ROWS       = CLASSES + ('untimed',)
SCAN_FLOP  = re.compile(r'^SDF[HL]x')
LATCH      = re.compile(r'^D[HL]Lx')
MODES      = ('func', 'shift')


def split_pin(name):
    """Instance and pin of a timer pin name; a port has no instance."""
    if '/' not in name:
        return None, name
    instance, pin = name.rsplit('/', 1)
    return instance, pin


def endpoint_class(endpoint, path, masters, macros, trees):
    """The class of a hold-repaired endpoint from its worst hold path."""
    instance, pin = split_pin(endpoint)
    if instance is None:
        return 'port'
    if instance in macros:
        return 'macro pin'
    master = masters.get(instance, '')
    if (SCAN_FLOP.match(master) and pin == 'SI') or (LATCH.match(master) and pin == 'D'):
        return 'scan hop'
    start, _ = split_pin(path['start'])
    if start is None:
        return 'port'
    if start in macros:
        return 'macro pin'
    if trees.get(start) is None or trees.get(instance) is None:
        raise FiguresError(f"no clock tree known for {start if trees.get(start) is None else instance}")
    if trees[start] != trees[instance]:
        return 'domain crossing'
    return 'within a domain'


def triage(sessions):
    for mode in MODES:
        for section in ('cells', 'sinks', 'buffers', 'endpoints'):
            require(sessions[mode], section)
    reference = sessions['func']
    masters = {name: master for name, (master, _) in reference['cells'].items()}
    areas = {name: area for name, (_, area) in reference['cells'].items()}
    macros = set(reference['macros'])
    trees = {}
    for sink in reference['sinks']:
        trees[split_pin(sink['pin'])[0]] = sink['tree']
    if sessions['shift']['buffers'].keys() != reference['buffers'].keys():
        raise FiguresError('the two modes list different hold-repair cells')
    buffers = {name: sorted(set(reached) | set(sessions['shift']['buffers'][name]))
               for name, reached in reference['buffers'].items()}
    for name in buffers:
        if name not in areas:
            raise FiguresError(f'hold-repair cell {name} is no standard cell')

    rows = {name: {'endpoints': 0, 'buffers': set(), 'area': 0.0, 'worst': {mode: None for mode in MODES},
                   'lowest': None, 'worst_endpoint': ''} for name in ROWS}
    classes = {}
    endpoints = reference['endpoints'].keys() | sessions['shift']['endpoints'].keys()
    for endpoint in sorted(endpoints):
        # An endpoint that a mode's constants cut off has no path in that mode.
        paths = {}
        for mode in MODES:
            path = sessions[mode]['endpoints'].get(endpoint)
            if path is not None and path['slack'] is not None:
                paths[mode] = path
        if not paths:
            row_name = 'untimed'
        else:
            binding = min(paths, key=lambda mode: (paths[mode]['slack'], mode != 'shift'))
            row_name = endpoint_class(endpoint, paths[binding], masters, macros, trees)
        row = rows[row_name]
        for mode, path in paths.items():
            if row['worst'][mode] is None or path['slack'] < row['worst'][mode]:
                row['worst'][mode] = path['slack']
            if row['lowest'] is None or path['slack'] < row['lowest']:
                row['lowest'] = path['slack']
                row['worst_endpoint'] = f"{endpoint} from {path['start']} in {mode}"
        row['endpoints'] += 1
        classes[endpoint] = row_name

    unreached = []
    for name, reached in buffers.items():
        if not reached:
            unreached.append(name)
            continue
        for endpoint in reached:
            row = rows[classes[endpoint]]
            row['area'] += areas[name] / len(reached)
            row['buffers'].add(name)
    return rows, unreached, sum(areas[name] for name in buffers)


def format_table(rows, total_area, buffer_count):
    def slack(value):
        return '-' if value is None else f'{value:.1f}'

    lines = [f"{'class':<16} {'endpoints':>9} {'func ps':>8} {'shift ps':>8} {'buffers':>7} {'area um2':>9} "
             f"{'share':>6}"]
    for name in ROWS:
        row = rows[name]
        share = 100.0 * row['area'] / total_area if total_area else 0.0
        lines.append(f"{name:<16} {row['endpoints']:>9} {slack(row['worst']['func']):>8} "
                     f"{slack(row['worst']['shift']):>8} {len(row['buffers']):>7} {row['area']:>9.1f} {share:>5.1f}%")
    lines.append(f"{'all':<16} {sum(row['endpoints'] for row in rows.values()):>9} {'':>8} {'':>8} "
                 f"{buffer_count:>7} {total_area:>9.1f} {100.0:>5.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description='Hold-repaired endpoints by class, worst slack and buffer area')
    parser.add_argument('--func', required=True, help='figures of func at the fast corner')
    parser.add_argument('--shift', required=True, help='figures of shift at the fast corner')
    parser.add_argument('--out', help='the table as text, for a run record')
    arguments = parser.parse_args()

    try:
        sessions = {'func': read_figures(arguments.func), 'shift': read_figures(arguments.shift)}
        for mode in MODES:
            if (sessions[mode]['mode'], sessions[mode]['corner']) != (mode, 'FF'):
                raise FiguresError(f"{sessions[mode]['path']} holds {sessions[mode]['mode']} at "
                                   f"{sessions[mode]['corner']}, not {mode} at FF")
        rows, unreached, total_area = triage(sessions)
    except FiguresError as error:
        print(f'hold triage: FAIL {error}')
        return 1

    buffer_count = len(sessions['func']['buffers'])
    lines = format_table(rows, total_area, buffer_count)
    lines.append('')
    lines.append('Worst hold slack at FF in each mode. Untimed endpoints have a hold path in neither mode. '
                 'A buffer that feeds several endpoints is shared out between their classes.')
    for name in CLASSES:
        if rows[name]['worst_endpoint']:
            lines.append(f"worst {name}: {rows[name]['worst_endpoint']}")
    print('\n'.join(lines))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

    failures = []
    for name in CLASSES:
        for mode in MODES:
            worst = rows[name]['worst'][mode]
            if worst is not None and worst < 0:
                failures.append(f'{name} misses hold in {mode} by {-worst:.1f} ps')
    if unreached:
        failures.append(f'{len(unreached)} hold-repair cells reach no endpoint, such as {unreached[0]}')
    for failure in failures:
        print(f'hold triage: FAIL {failure}')
    print(f"hold triage: {'FAIL' if failures else 'PASS'}, {buffer_count} hold-repair cells, "
          f"{sum(row['endpoints'] for row in rows.values())} endpoints, layout {sessions['func']['database']}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
