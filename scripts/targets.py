#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# targets.py : implementation targets of the routed layout
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

HOLD_AREA_SHARE       = 8.0     # % of standard-cell area
SLVT_SHARE            = 25.0    # % of standard cells
SKEW                  = 80.0    # ps, per tree, every sink
INSERTION             = 350.0   # ps, per functional clock at SS
TREE_SPREAD           = 20.0    # ps, mean insertion of the four trees, SS and FF
UTILIZATION           = 54.0    # %, core less the keep-out, before placement
UTILIZATION_TOLERANCE = 0.5

# Targets of release 1.1 beside the specification's
RELEASE_HOLD_AREA_SHARE = 3.0   # % of standard-cell area
RELEASE_HOLD_FLOOR      = 4.2   # ps, worst sign-off hold slack, release 1.0's
MODES                   = ('func', 'shift')
RELEASE_POWER           = {'func': 96.53, 'shift': 8.71}   # mW at TT, release 1.0's
SHIFT_POWER             = re.compile(r'^shift power: (PASS|FAIL), ([0-9.]+) mW in shift at TT')

OUTLINE_TOLERANCE     = 1.0     # um2, the die against its frozen outline

SLVT_MASTER = re.compile(r'_SL$')
TREES       = ('core_clk', 'pkt_clk', 'odu_clk', 'pclk')
CORNERS     = ('SS', 'TT', 'FF')


class FiguresError(Exception):
    pass


# ------------------------------------------------------------------------------
# Figures files
# ------------------------------------------------------------------------------

def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise FiguresError(f'{path} line {line}: "{text}" is no number') from None


def read_figures(path):
    """One timer session's figures: areas, cells, clock sinks, hold buffers and endpoints."""
    figures = {'path': path, 'sections': set(), 'categories': {}, 'macros': {}, 'cells': {}, 'sinks': [],
               'buffers': {}, 'endpoints': {}, 'paths': {}}
    section = None
    done = False
    try:
        handle = open(path)
    except OSError as error:
        raise FiguresError(f'cannot read {path}: {error.strerror}') from None
    with handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if done:
                raise FiguresError(f'{path} line {count}: text after the end')
            key = words[0]
            if count == 1:
                if key != 'figures' or len(words) != 4:
                    raise FiguresError(f'{path}: not a figures file')
                figures['mode'], figures['corner'], figures['database'] = words[1:]
                continue
            if key == 'section' and len(words) == 2 and section is None:
                section = words[1]
                continue
            if key == 'end' and len(words) == 2 and words[1] == section:
                figures['sections'].add(section)
                section = None
                continue
            if key == 'done' and section is None:
                done = True
                continue
            if section == 'area' and key in ('core', 'keepout') and len(words) == 2:
                figures[key] = number(words[1], path, count)
            elif section == 'area' and key == 'category' and len(words) == 4:
                figures['categories'][words[1]] = (int(number(words[2], path, count)), number(words[3], path, count))
            elif section == 'area' and key == 'macro' and len(words) == 4:
                figures['macros'][words[1]] = words[2]
            elif section == 'cells' and key == 'cell' and len(words) == 4:
                figures['cells'][words[1]] = (words[2], number(words[3], path, count))
            elif section == 'sinks' and key == 'sink' and len(words) == 6:
                arrival = None if words[4] == '-' else number(words[4], path, count)
                figures['sinks'].append({'tree': words[1], 'kind': words[2], 'pin': words[3], 'arrival': arrival,
                                         'clock': words[5]})
            elif section == 'buffers' and key == 'buffer' and len(words) >= 2:
                figures['buffers'][words[1]] = words[2:]
            elif section == 'endpoints' and key == 'endpoint' and len(words) == 6:
                slack = None if words[2] == '-' else number(words[2], path, count)
                figures['endpoints'][words[1]] = {'slack': slack, 'start': words[3], 'start_clock': words[4],
                                                  'end_clock': words[5]}
            elif section == 'paths' and key == 'path' and len(words) >= 2:
                figures['paths'][words[1]] = words[2:]
            else:
                raise FiguresError(f'{path} line {count}: cannot read "{line.strip()[:80]}"')
    if not done:
        raise FiguresError(f'{path}: ends early, the timer session did not finish')
    for name in ('area', 'cells'):
        if name not in figures['sections']:
            raise FiguresError(f'{path}: no {name} section')
    for name in ('core', 'keepout'):
        if name not in figures:
            raise FiguresError(f'{path}: no {name} area')
    for category in ('standard', 'tap', 'fill', 'macro'):
        if category not in figures['categories']:
            raise FiguresError(f'{path}: no {category} cell area')
    return figures


def require(figures, section):
    if section not in figures['sections']:
        raise FiguresError(f"{figures['path']}: no {section} section")


# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------

class Table:

    def __init__(self):
        self.rows = []

    def add(self, name, value, limit, passed):
        self.rows.append((name, value, limit, passed))

    def failures(self):
        return [row for row in self.rows if row[3] is False]

    def lines(self):
        lines = [f"{'target':<48} {'value':>9} {'limit':>10}  result"]
        for name, value, limit, passed in self.rows:
            result = 'info' if passed is None else 'pass' if passed else 'FAIL'
            lines.append(f'{name:<48} {value:>9.2f} {limit:>10}  {result}')
        return lines


def utilization(figures):
    categories = figures['categories']
    used = categories['standard'][1] + categories['tap'][1] + categories['macro'][1]
    return 100.0 * used / (figures['core'] - figures['keepout']), 100.0 * used / figures['core']


def cell_targets(table, final, hold_pattern):
    cells = final['cells']
    if not cells:
        raise FiguresError(f"{final['path']}: no standard cells")
    standard_area = sum(area for _, area in cells.values())
    hold = [name for name in cells if fnmatch.fnmatchcase(name, hold_pattern)]
    hold_area = sum(cells[name][1] for name in hold)
    share = 100.0 * hold_area / standard_area
    table.add('hold-repair cells, % of standard-cell area', share, f'{HOLD_AREA_SHARE:.1f}',
              share <= HOLD_AREA_SHARE)
    table.add('hold-repair cells, release 1.1 target, %', share, f'{RELEASE_HOLD_AREA_SHARE:.1f}',
              share <= RELEASE_HOLD_AREA_SHARE)
    table.add(f'  {len(hold)} hold-repair cells, um2', hold_area, '-', None)
    table.add(f'  {len(cells)} standard cells, um2', standard_area, '-', None)

    slvt = sum(1 for master, _ in cells.values() if SLVT_MASTER.search(master))
    share = 100.0 * slvt / len(cells)
    table.add(f'SLVT cells, % of standard cells ({slvt})', share, f'{SLVT_SHARE:.1f}', share <= SLVT_SHARE)


def utilization_targets(table, floorplan, final):
    measure, whole = utilization(floorplan)
    table.add('utilization before placement, %', measure, f'{UTILIZATION:.1f}+-{UTILIZATION_TOLERANCE}',
              abs(measure - UTILIZATION) <= UTILIZATION_TOLERANCE)
    table.add("utilization before placement, sign-off's, %", whole, '-', None)
    measure, whole = utilization(final)
    table.add('utilization of the layout, %', measure, '-', None)
    table.add("utilization of the layout, sign-off's, %", whole, '-', None)


def tree_arrivals(figures):
    """Arrivals per tree, all sinks and registers alone; a sink without a clock fails."""
    require(figures, 'sinks')
    every = defaultdict(list)
    registers = defaultdict(list)
    for sink in figures['sinks']:
        if sink['arrival'] is None:
            raise FiguresError(f"{figures['path']}: sink {sink['pin']} of {sink['tree']} has no clock arrival "
                               f"({sink['clock']})")
        every[sink['tree']].append(sink['arrival'])
        if sink['kind'] == 'register':
            registers[sink['tree']].append(sink['arrival'])
    for tree in TREES:
        if not registers[tree]:
            raise FiguresError(f"{figures['path']}: no register sinks on {tree}")
    return every, registers


def session(sessions, mode, corner):
    if (mode, corner) not in sessions:
        raise FiguresError(f'no figures of {mode} at {corner}')
    return sessions[(mode, corner)]


def clock_targets(table, sessions):
    # Below its clock mux a tree is the same in both modes, so skew is taken
    # in func alone.
    for corner in CORNERS:
        every, _ = tree_arrivals(session(sessions, 'func', corner))
        for tree in TREES:
            skew = max(every[tree]) - min(every[tree])
            table.add(f'skew {tree} {corner} ({len(every[tree])} sinks), ps', skew, f'{SKEW:.0f}', skew <= SKEW)

    every, registers = tree_arrivals(session(sessions, 'func', 'SS'))
    for tree in TREES:
        table.add(f'insertion {tree} SS, latest sink, ps', max(every[tree]), f'{INSERTION:.0f}',
                  max(every[tree]) <= INSERTION)
        table.add(f'insertion {tree} SS, register mean, ps', sum(registers[tree]) / len(registers[tree]), '-', None)

    # The spread is judged in shift, where every crossing between two trees
    # is a scan_clk hold path. The macro clock pins are early by design and
    # are left out of the means.
    for corner in ('SS', 'FF'):
        _, registers = tree_arrivals(session(sessions, 'shift', corner))
        means = {tree: sum(registers[tree]) / len(registers[tree]) for tree in TREES}
        spread = max(means.values()) - min(means.values())
        table.add(f'tree spread {corner} in shift, ps', spread, f'{TREE_SPREAD:.0f}', spread <= TREE_SPREAD)
        for tree in TREES:
            table.add(f'  {tree} from scan_clk {corner}, register mean, ps', means[tree], '-', None)


def signoff_targets(table, path, outline):
    """The die against the frozen outline, the worst hold slack of sign-off's run in each mode and corner
    against release 1.0's, and its power."""
    try:
        with open(path) as handle:
            figures = json.load(handle)['figures']
    except (OSError, ValueError, KeyError) as error:
        raise FiguresError(f'cannot read sign-off figures from {path}: {error}') from None
    if not isinstance(figures.get('die_area_um2'), (int, float)):
        raise FiguresError(f'{path}: no figure die_area_um2')
    frozen = outline[0] * outline[1]
    table.add(f'die area, sign-off, um2 (outline {outline[0]:.3f} x {outline[1]:.3f})', figures['die_area_um2'],
              f'{frozen:.0f}', abs(figures['die_area_um2'] - frozen) <= OUTLINE_TOLERANCE)
    if not isinstance(figures.get('power_mw'), (int, float)):
        raise FiguresError(f'{path}: no figure power_mw')
    table.add(f"power func TT, sign-off, mW (1.0: {RELEASE_POWER['func']})", figures['power_mw'], '-', None)
    for mode in MODES:
        for corner in CORNERS:
            key = f'hold_slack_{mode}_{corner}_ns'
            if not isinstance(figures.get(key), (int, float)):
                raise FiguresError(f'{path}: no figure {key}')
            slack = 1000.0 * figures[key]
            table.add(f'hold slack {mode} {corner}, sign-off, ps', slack, f'>={RELEASE_HOLD_FLOOR}',
                      slack >= RELEASE_HOLD_FLOOR)


def shift_power_target(table, path):
    """The shift mode's power from the project's power run, beside release 1.0's."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FiguresError(f'cannot read the shift power from {path}: {error.strerror}') from None
    found = [SHIFT_POWER.match(line) for line in lines if line.startswith('shift power:')]
    if len(found) != 1 or found[0] is None:
        raise FiguresError(f'{path}: no verdict line of the shift power')
    if found[0].group(1) != 'PASS':
        raise FiguresError(f'{path}: the shift power run failed')
    table.add(f"power shift TT, scan shift run, mW (1.0: {RELEASE_POWER['shift']})", float(found[0].group(2)), '-',
              None)


def main():
    parser = argparse.ArgumentParser(description='Targets of the specification on timer session figures')
    parser.add_argument('--figures', action='append', required=True, help='figures of one mode and corner')
    parser.add_argument('--floorplan', required=True, help='figures of the floorplan, before placement')
    parser.add_argument('--hold-cells', required=True, help='name pattern of the hold repair cells')
    parser.add_argument('--signoff', required=True, help="sign-off's report.json of this layout")
    parser.add_argument('--shift-power', required=True, help='the shift power run of this layout')
    parser.add_argument('--outline', required=True, nargs=2, type=float, metavar=('WIDTH', 'HEIGHT'),
                        help="the configuration's frozen die, um")
    parser.add_argument('--out', help='the table as text, for a run record')
    arguments = parser.parse_args()

    table = Table()
    try:
        floorplan = read_figures(arguments.floorplan)
        sessions = {}
        for path in arguments.figures:
            figures = read_figures(path)
            sessions[(figures['mode'], figures['corner'])] = figures
        final = session(sessions, 'func', 'SS')
        cell_targets(table, final, arguments.hold_cells)
        utilization_targets(table, floorplan, final)
        clock_targets(table, sessions)
        signoff_targets(table, arguments.signoff, arguments.outline)
        shift_power_target(table, arguments.shift_power)
    except FiguresError as error:
        print('\n'.join(table.lines()))
        print(f'targets: FAIL {error}')
        return 1

    lines = table.lines()
    failures = table.failures()
    for name, value, limit, _ in failures:
        lines.append(f'targets: FAIL {name} {value:.2f} against {limit}')
    verdict = 'FAIL' if failures else 'PASS'
    judged = sum(1 for row in table.rows if row[3] is not None)
    lines.append(f"targets: {verdict}, {judged - len(failures)} of {judged} met, layout {final['database']}, "
                 f"floorplan {floorplan['database']}, sign-off {arguments.signoff}; hold-repair cells are those "
                 f"named {arguments.hold_cells}")
    print('\n'.join(lines))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
