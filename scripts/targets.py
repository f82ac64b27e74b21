#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# targets.py : targets of a configuration's layout and its runs
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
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
ASPECT                = 1.2     # die width over height
ASPECT_TOLERANCE      = 0.005
KEEPOUT_SIDE          = 40.0    # um, square at the southeast corner of the die
KEEPOUT_TOLERANCE     = 1.0     # um2
IR_DROP               = 3.0     # % of the supply, each rail
MACRO_POWER           = {'fakeram_256x128': 6.0, 'fakeregfile_128x64': 4.0, 'fakeregfile_64x64': 3.0}   # mW
RAILS                 = ('VDD', 'VSS')
THROUGHPUT            = 103.7   # Gb/s, sustained workload
ODU_PERIOD            = 1.2214  # ns
REFILL_LOOP_CYCLES    = 14      # odu_clk cycles that the staging target drains
SCAN_CHAINS           = 16

# Runs of the own scripts: the four-state bench on the RTL, from eight random
# states of the reset groups and on the placed and final netlists, and the
# port delay check on the constraints of the four stages after the trees.
FOUR_STATE_RUNS  = {'RTL': 1, 'random': 8, 'netlist': 2}
PORT_DELAY_FILES = 4

# Targets of the project beside the specification's
PROJECT_HOLD_AREA_SHARE = 3.0   # % of standard-cell area
HOLD_FLOOR              = 4.2   # ps, worst sign-off hold slack, release 1.0's
MODES                   = ('func', 'shift')
RELEASE_POWER           = {'func': 96.53, 'shift': 8.71}   # mW at TT, release 1.0's
SHIFT_POWER             = re.compile(r'^shift power: (PASS|FAIL), ([0-9.]+) mW in shift at TT')

OUTLINE_TOLERANCE     = 1.0     # um2, the die against its frozen outline

SLVT_MASTER = re.compile(r'_SL$')
TREES       = ('core_clk', 'pkt_clk', 'odu_clk', 'pclk')
CORNERS     = ('SS', 'TT', 'FF')

# Lines of the own scripts' step logs
STEP_END     = re.compile(r'^step ([\w-]+): (PASS|FAIL)$')
SCAN_SHIFT   = re.compile(r'^scan shift: (PASS|FAIL), (\d+) chains of (\d+) to (\d+) flops, (\d+) of (\d+) scan flops')
CHAINS_FINAL = re.compile(r'^check_floorplan: chains rule (held|failed) on the final layout (\S+)')
FOUR_STATE   = re.compile(r'^four state: (PASS|FAIL) (.*?)(, \d+ samples after \d+ resets.*)?$')
PORT_DELAYS  = re.compile(r'^port delays: (pass|FAIL) ')
BENCH_RUN    = re.compile(r'^bench: (PASS|FAIL|OPEN) (\w+)')
REFILL_LOOP  = re.compile(r'^bench: refill_loop: FIGURE refill_loop_ns ([0-9.]+)$')
TRIAGE       = re.compile(r'^hold triage: (PASS|FAIL), (\d+) hold-repair cells, (\d+) endpoints, layout (\S+)')
TRIAGE_CLASS = re.compile(r'^(domain crossing|macro pin|scan hop|port|within a domain|untimed) +([0-9,]+) +([0-9,]+) '
                          r'+([0-9.]+) +([0-9.]+)%')

# Figures in the text of sign-off's items
ITEM_VALUE = re.compile(r'^(-?[0-9.]+(?:e-?[0-9]+)?) *(%|ns|ps)')
ITEM_BAR   = re.compile(r'\(at (least|most) (-?[0-9.]+(?:e-?[0-9]+)?)\)')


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
               'buffers': {}, 'endpoints': {}, 'paths': {}, 'delays': {}, 'setup': {}, 'setup_paths': {}}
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
            elif section == 'paths' and key == 'delay' and len(words) >= 2:
                if len(words) - 2 != len(figures['paths'].get(words[1], ())):
                    raise FiguresError(f'{path} line {count}: the delays of {words[1]} do not match its cells')
                figures['delays'][words[1]] = [number(word, path, count) for word in words[2:]]
            elif section == 'setup' and key == 'setup' and len(words) == 3:
                figures['setup'][words[1]] = number(words[2], path, count)
            elif section == 'setup' and key == 'setup_path' and len(words) >= 3:
                figures['setup_paths'][words[1]] = words[2:]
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
# Table
# ------------------------------------------------------------------------------

# Targets that a key in the pending list can leave open, with the reason
# given there
PENDING_TARGETS = {
    'utilization before placement, %': 'target_utilization',
}

OPEN = 'open'


def pending_keys(path):
    keys = set()
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words:
                    keys.add(words[0])
    return keys


class Table:
    """Rows of name, value, limit and verdict; a row without its figure fails with the reason."""

    def __init__(self):
        self.rows = []

    def add(self, name, value, limit, passed, reason=None):
        self.rows.append((name, value, limit, passed, reason))

    def missing(self, name, limit, reason):
        self.rows.append((name, None, limit, False, reason))

    def failures(self):
        return [row for row in self.rows if row[3] is False]

    def opened(self, keys):
        """Failed rows whose key stands in the pending list are left open."""
        opened = []
        for index, (name, value, limit, passed, reason) in enumerate(self.rows):
            key = PENDING_TARGETS.get(name)
            if passed is False and key in keys:
                self.rows[index] = (name, value, limit, OPEN, reason)
                opened.append((name.strip(), key))
        return opened

    def lines(self):
        lines = [f"{'target':<60} {'value':>9} {'limit':>10}  result"]
        for name, value, limit, passed, _ in self.rows:
            result = 'info' if passed is None else 'OPEN' if passed is OPEN else 'pass' if passed else 'FAIL'
            lines.append(f'{name:<60} {shown(value):>9} {limit:>10}  {result}')
        return lines


def shown(value):
    """A figure as the table prints it: counts and words as they are, other figures to 0.01."""
    if value is None:
        return '-'
    if isinstance(value, (int, str)):
        return str(value)
    return f'{value:.2f}'


# ------------------------------------------------------------------------------
# Cells, floorplan and clock trees
# ------------------------------------------------------------------------------

def utilization(figures):
    categories = figures['categories']
    used = categories['standard'][1] + categories['tap'][1] + categories['macro'][1]
    return 100.0 * used / (figures['core'] - figures['keepout']), 100.0 * used / figures['core']


def cell_targets(table, final, hold_pattern):
    """Hold-repair and SLVT shares; returns the number of hold-repair cells."""
    cells = final['cells']
    if not cells:
        raise FiguresError(f"{final['path']}: no standard cells")
    standard_area = sum(area for _, area in cells.values())
    hold = [name for name in cells if fnmatch.fnmatchcase(name, hold_pattern)]
    hold_area = sum(cells[name][1] for name in hold)
    share = 100.0 * hold_area / standard_area
    table.add('hold-repair cells, % of standard-cell area', share, f'{HOLD_AREA_SHARE:.1f}',
              share <= HOLD_AREA_SHARE)
    table.add("hold-repair cells, project's target, %", share, f'{PROJECT_HOLD_AREA_SHARE:.1f}',
              share <= PROJECT_HOLD_AREA_SHARE)
    table.add(f'  {len(hold)} hold-repair cells, um2', hold_area, '-', None)
    table.add(f'  {len(cells)} standard cells, um2', standard_area, '-', None)
    counted = sum(final['categories'][category][0] for category in ('standard', 'tap', 'macro'))
    table.add('cells of the final layout, taps and macros, without fill', counted, '-', None)

    slvt = sum(1 for master, _ in cells.values() if SLVT_MASTER.search(master))
    share = 100.0 * slvt / len(cells)
    table.add(f'SLVT cells, % of standard cells ({slvt})', share, f'{SLVT_SHARE:.1f}', share <= SLVT_SHARE)
    return len(hold)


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


# ------------------------------------------------------------------------------
# Sign-off's report
# ------------------------------------------------------------------------------

def read_report(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report['figures']
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise FiguresError(f'cannot read sign-off figures from {path}: {error}') from None
    if not isinstance(figures, dict):
        raise FiguresError(f'cannot read sign-off figures from {path}: no table of figures')
    if report.get('name') != level:
        raise FiguresError(f"{path} is sign-off's report of {report.get('name')}, not of {level}")
    return report


def figure(report, key):
    value = report['figures'].get(key)
    return value if isinstance(value, (int, float)) and not isinstance(value, bool) else None


def check_items(report, check, prefix=''):
    """Items of one sign-off check whose names start with prefix, as name, status and text."""
    entry = report.get('checks', {}).get(check)
    if not isinstance(entry, dict):
        return []
    return [(item.get('name', ''), item.get('status', ''), item.get('text', ''))
            for item in entry.get('items', []) if str(item.get('name', '')).startswith(prefix)]


def item_value(text):
    """The figure that leads an item's text, in its unit, and the item's own bar, or None."""
    value = ITEM_VALUE.match(text)
    bar = ITEM_BAR.search(text)
    return (float(value.group(1)) if value else None,
            float(bar.group(2)) if bar else None)


def timing_targets(table, report):
    """Hold in both modes at every corner, the project's hold floor and setup per mode."""
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            name = f'hold slack {mode} {corner}, sign-off, ps'
            slack = figure(report, f'hold_slack_{mode}_{corner}_ns')
            if slack is None:
                table.missing(name, '>=0', f'no figure hold_slack_{mode}_{corner}_ns')
                continue
            table.add(name, 1000.0 * slack, '>=0', slack >= 0.0)
            worst = slack if worst is None else min(worst, slack)
    name = "worst hold slack, sign-off, project's floor, ps"
    if worst is None:
        table.missing(name, f'>={HOLD_FLOOR}', 'no hold figure')
    else:
        table.add(name, 1000.0 * worst, f'>={HOLD_FLOOR}', 1000.0 * worst >= HOLD_FLOOR)
    for mode in MODES:
        name = f'setup slack {mode}, worst of SS, TT and FF, sign-off, ps'
        slacks = [figure(report, f'setup_slack_{mode}_{corner}_ns') for corner in CORNERS]
        if None in slacks:
            table.missing(name, '>=0', f'no setup figure of {mode} at every corner')
        else:
            table.add(name, 1000.0 * min(slacks), '>=0', min(slacks) >= 0.0)


def floorplan_targets(table, report, outline, floorplan):
    """The die against its frozen outline and aspect, and the keep-out's area inside the core."""
    area = figure(report, 'die_area_um2')
    frozen = outline[0] * outline[1]
    name = f'die area, sign-off, um2 (outline {outline[0]:.3f} x {outline[1]:.3f})'
    if area is None:
        table.missing(name, f'{frozen:.0f}', 'no figure die_area_um2')
    else:
        table.add(name, area, f'{frozen:.0f}', abs(area - frozen) <= OUTLINE_TOLERANCE)

    width, height = figure(report, 'die_width_um'), figure(report, 'die_height_um')
    name = 'die aspect, width over height, sign-off'
    if width is None or height is None or height <= 0.0:
        table.missing(name, f'{ASPECT}+-{ASPECT_TOLERANCE}', 'no figures die_width_um and die_height_um')
    else:
        table.add(name, width / height, f'{ASPECT}+-{ASPECT_TOLERANCE}',
                  abs(width / height - ASPECT) <= ASPECT_TOLERANCE)

    # The keep-out stands at the die's corner, so the core holds it less the
    # core margin on two sides.
    core_width, core_height = figure(report, 'core_width_um'), figure(report, 'core_height_um')
    name = 'keep-out inside the core before placement, um2'
    if None in (width, height, core_width, core_height):
        table.missing(name, '-', 'no figures of the die and core sizes')
        return
    margin_x = (width - core_width) / 2.0
    margin_y = (height - core_height) / 2.0
    expected = (KEEPOUT_SIDE - margin_x) * (KEEPOUT_SIDE - margin_y)
    table.add(name, floorplan['keepout'], f'{expected:.1f}', abs(floorplan['keepout'] - expected) <= KEEPOUT_TOLERANCE)


def grid_targets(table, report, macro_power):
    """Static IR drop per rail, with the specification's macro powers in sign-off's configuration."""
    for rail in RAILS:
        name = f'static IR drop {rail}, sign-off, %'
        items = check_items(report, 'ir', f'drop/{rail}')
        if len(items) != 1:
            table.missing(name, f'{IR_DROP:.1f}', f'no item drop/{rail} in the ir check')
            continue
        value, _ = item_value(items[0][2])
        if value is None:
            table.missing(name, f'{IR_DROP:.1f}', f'cannot read the drop of {rail} in "{items[0][2][:60]}"')
            continue
        table.add(name, value, f'{IR_DROP:.1f}', value <= IR_DROP and items[0][1] == 'pass')

    lock = report.get('checks', {}).get('lock', {}).get('status')
    for macro, power in MACRO_POWER.items():
        name = f'power of {macro} in the IR drop, mW'
        if macro not in macro_power:
            table.missing(name, f'{power:.1f}', f"sign-off's configuration sets no power of {macro}")
        elif lock != 'pass':
            table.missing(name, f'{power:.1f}', f"sign-off's lock check is {lock}, so its limits are not the locked ones")
        else:
            table.add(name, macro_power[macro], f'{power:.1f}', abs(macro_power[macro] - power) < 1e-6)


def power_targets(table, report, shift_power):
    name = f"power func TT, sign-off workload, mW (1.0: {RELEASE_POWER['func']})"
    value = figure(report, 'power_mw')
    if value is None:
        table.missing(name, '-', 'no figure power_mw')
    else:
        table.add(name, value, '-', None)
    name = f"power shift TT, scan shift run, mW (1.0: {RELEASE_POWER['shift']})"
    try:
        lines = open(shift_power).read().splitlines()
    except OSError as error:
        table.missing(name, '-', f'cannot read the shift power from {shift_power}: {error.strerror}')
        return
    found = [SHIFT_POWER.match(line) for line in lines if line.startswith('shift power:')]
    if len(found) != 1 or found[0] is None:
        table.missing(name, '-', f'{shift_power}: no verdict line of the shift power')
    elif found[0].group(1) != 'PASS':
        table.missing(name, '-', f'{shift_power}: the shift power run failed')
    else:
        table.add(name, float(found[0].group(2)), '-', None)


def bench_targets(table, report):
    """Throughput and the bench's own bounds from its figures, and the 4-cycle egress latency, which
    every run checks on every answer, from the runs on the RTL and the final netlist."""
    name = 'egress throughput, sustained workload, Gb/s'
    value = figure(report, 'bench_egress_gbps')
    if value is None:
        table.missing(name, f'>={THROUGHPUT}', 'no figure bench_egress_gbps')
    else:
        table.add(name, value, f'>={THROUGHPUT}', value >= THROUGHPUT)

    for label, key in (('short packets against the ingress formula, Gb/s', 'short'),
                       ('backlogged frame share, corrected, against its bound, %', 'backlog')):
        unit = 'gbps' if key == 'short' else 'share_pct'
        bound_key = 'bench_short_bound_gbps' if key == 'short' else 'bench_backlog_bound_pct'
        value, bound = figure(report, f'bench_{key}_{unit}'), figure(report, bound_key)
        if value is None or bound is None:
            table.missing(label, 'bound', f'no figures bench_{key}_{unit} and {bound_key}')
        else:
            table.add(label, value, f'>={bound:.2f}', value >= bound)

    for label, check, prefix in (('RTL', 'bench', 'run/'), ('final netlist', 'gatesim', 'final/')):
        name = f'egress latency 4 cycles, {label} runs passed'
        items = check_items(report, check, prefix)
        if not items:
            table.missing(name, '-', f'no runs in the {check} check')
            continue
        failed = [item for item, status, _ in items if status != 'pass']
        table.add(name, len(items) - len(failed), f'{len(items)}', not failed,
                  f"not passed: {', '.join(failed)}" if failed else None)


def coverage_targets(table, report):
    """Coverage and mutants against the bars that sign-off states in its items."""
    for check, item, key, label in (('coverage', 'lines', 'lines_percent', 'line coverage, %'),
                                    ('coverage', 'branches', 'branches_percent', 'branch coverage, %'),
                                    ('mutants', 'all', 'mutants_percent', 'mutants caught, all, %'),
                                    ('mutants', 'control', 'control_mutants_percent', 'mutants caught, control logic, %')):
        value = figure(report, key)
        items = [entry for entry in check_items(report, check, item) if entry[0] == item]
        _, bar = item_value(items[0][2]) if items else (None, None)
        if value is None:
            table.missing(label, '-' if bar is None else f'{bar:.0f}', f'no figure {key}')
        elif bar is None:
            table.missing(label, '-', f"no bar of sign-off's {check} item {item}")
        else:
            table.add(label, value, f'{bar:.0f}', value >= bar and items[0][1] == 'pass')


def port_targets(table, report):
    """Port budgets: sign-off's check of the constraints' port delays, the worst output slack in each
    mode and the clock skew at port registers."""
    items = check_items(report, 'sdc', 'input_delay/') + check_items(report, 'sdc', 'output_delay/')
    name = "port budgets in the constraints, sign-off's items passed"
    if not items:
        table.missing(name, '-', 'no input_delay or output_delay items in the sdc check')
    else:
        failed = [item for item, status, _ in items if status != 'pass']
        table.add(name, len(items) - len(failed), f'{len(items)}', not failed,
                  f"not passed: {', '.join(failed)}" if failed else None)

    for kind in ('output_setup', 'output_hold'):
        for mode in MODES:
            name = f"{kind.replace('_', ' ')} slack {mode}, worst corner, sign-off, ps"
            items = check_items(report, 'slack', f'{kind}/{mode}/')
            values = [item_value(text)[0] for _, _, text in items]
            if not items or None in values:
                table.missing(name, '>=0', f'no readable {kind} items of {mode} in the slack check')
            else:
                table.add(name, 1000.0 * min(values), '>=0',
                          min(values) >= 0.0 and all(status == 'pass' for _, status, _ in items))

    name = 'port register skew, worst against its limit, %'
    items = check_items(report, 'clocks', 'port_skew/')
    shares = []
    for _, _, text in items:
        value, limit = item_value(text)
        shares.append(None if value is None or not limit else 100.0 * value / limit)
    if not items or None in shares:
        table.missing(name, '100', 'no readable port_skew items in the clocks check')
    else:
        table.add(name, max(shares), '100', max(shares) <= 100.0 and all(status == 'pass' for _, status, _ in items))


# ------------------------------------------------------------------------------
# Own scripts' step logs
# ------------------------------------------------------------------------------

def read_step(steps, step):
    """Lines of one step's log and whether the step passed; raises FiguresError when there is none."""
    path = os.path.join(steps, f'{step}.log')
    try:
        lines = [line.rstrip('\n') for line in open(path, errors='replace')]
    except OSError as error:
        raise FiguresError(f'no log of the step {step} ({path}: {error.strerror})') from None
    ends = [STEP_END.match(line) for line in lines if line.startswith('step ')]
    ends = [match for match in ends if match and match.group(1) == step]
    if len(ends) != 1 or not STEP_END.match(lines[-1] if lines else ''):
        raise FiguresError(f'the log of the step {step} has no end line of its own ({path})')
    return lines, ends[0].group(2) == 'PASS'


def step_rows(table, steps, step, names):
    """A step's log, or a failing row for each of names when it cannot be read."""
    try:
        return read_step(steps, step)
    except FiguresError as error:
        for name in names:
            table.missing(name, '-', str(error))
        return None, False


def refill_target(table, steps):
    name = 'refill loop at the worst phase, no underrun, ns'
    limit = f'{REFILL_LOOP_CYCLES * ODU_PERIOD:.3f}'
    lines, _ = step_rows(table, steps, 'bench-directed', [name])
    if lines is None:
        return
    figures = [float(match.group(1)) for match in map(REFILL_LOOP.match, lines) if match]
    verdicts = [match.group(1) for match in map(BENCH_RUN.match, lines) if match and match.group(2) == 'refill_loop']
    if len(figures) != 1 or len(verdicts) != 1:
        table.missing(name, limit, 'the bench-directed log holds no single refill_loop run with its figure')
        return
    # The figure is printed to 1 ps, so a loop of exactly 14 cycles may read
    # up to half a picosecond long.
    table.add(name, figures[0], limit,
              figures[0] <= REFILL_LOOP_CYCLES * ODU_PERIOD + 0.0005 and verdicts[0] == 'PASS')


def scan_targets(table, steps):
    """Scan shift through every chain, the chains rule on the final layout and the four-state reset."""
    name = 'scan shift through every chain, chains'
    lines, passed = step_rows(table, steps, 'scan-shift', [name])
    if lines is not None:
        found = [match for match in map(SCAN_SHIFT.match, lines) if match]
        if len(found) != 1:
            table.missing(name, f'{SCAN_CHAINS}', 'the scan-shift log holds no single verdict line')
        else:
            verdict, chains, _, _, chained, flops = found[0].groups()
            table.add(name, int(chains), f'{SCAN_CHAINS}', passed and verdict == 'PASS' and int(chains) == SCAN_CHAINS
                      and chained == flops)
            table.add(f'  scan flops on the chains ({chained} of {flops})', int(chained), '-', None)

    name = 'chains rule on the final layout'
    lines, passed = step_rows(table, steps, 'check-chains-final', [name])
    if lines is not None:
        found = [match for match in map(CHAINS_FINAL.match, lines) if match]
        if len(found) != 1:
            table.missing(name, 'held', 'the check-chains-final log holds no single verdict line')
        else:
            table.add(name, found[0].group(1), 'held', passed and found[0].group(1) == 'held')

    name = 'four-state reset, runs without an unknown control output'
    lines, passed = step_rows(table, steps, 'four-state', [name])
    if lines is not None:
        runs = [match for match in map(FOUR_STATE.match, lines) if match and match.group(3)]
        failed = [line for line in lines if line.startswith('four state: FAIL')]
        labels = [match.group(2) for match in runs]
        kinds = {'RTL': sum(1 for label in labels if label == 'RTL'),
                 'random': sum(1 for label in labels if label.startswith('RTL, reset groups from seed')),
                 'netlist': sum(1 for label in labels if label.startswith('netlist '))}
        table.add(name, len(runs), f'{sum(FOUR_STATE_RUNS.values())}', passed and not failed
                  and kinds == FOUR_STATE_RUNS)


def port_delay_target(table, steps):
    name = 'port delays after the trees, from reference pins, files'
    lines, passed = step_rows(table, steps, 'port-delays', [name])
    if lines is None:
        return
    verdicts = [match.group(1) for match in map(PORT_DELAYS.match, lines) if match]
    good = sum(1 for verdict in verdicts if verdict == 'pass')
    table.add(name, good, f'{PORT_DELAY_FILES}', passed and good == PORT_DELAY_FILES and len(verdicts) == good)


def triage_targets(table, steps, database, hold_count):
    """The hold triage of the final layout by class: its verdict, its layout and its cell count."""
    name = 'hold triage of the final layout'
    lines, passed = step_rows(table, steps, 'triage', [name])
    if lines is None:
        return
    found = [match for match in map(TRIAGE.match, lines) if match]
    if len(found) != 1:
        table.missing(name, 'pass', 'the triage log holds no single verdict line')
        return
    verdict, cells, endpoints, layout = found[0].groups()
    if os.path.abspath(layout) != os.path.abspath(database):
        table.missing(name, 'pass', f'the triage timed {layout}, not the final layout {database}')
        return
    if int(cells) != hold_count:
        table.missing(name, 'pass', f'the triage counts {cells} hold-repair cells, the final layout {hold_count}')
        return
    table.add(f'{name} ({cells} cells, {endpoints} endpoints)', verdict, 'PASS', passed and verdict == 'PASS')
    rows = [match for match in map(TRIAGE_CLASS.match, lines) if match]
    if not rows:
        table.missing('  hold triage classes', '-', 'the triage log holds no table of classes')
    for row in rows:
        table.add(f'  {row.group(1)}: {row.group(2)} endpoints, {row.group(3)} cells, um2', float(row.group(4)),
                  '-', None)


# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

def macro_powers(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    powers = {}
    pending = [path]
    seen = set()
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        try:
            with open(name, 'rb') as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise FiguresError(f'cannot read the sign-off configuration {name}: {error}') from None
        pending.extend(config.get('include', []))
        for macro, power in config.get('power', {}).get('macro_mw', {}).items():
            if macro in powers and powers[macro] != power:
                raise FiguresError(f'{name} sets the power of {macro} to {power} mW, another file to {powers[macro]}')
            powers[macro] = power
    return powers


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification and the project on a layout's figures")
    parser.add_argument('--level', required=True, help='the configuration, the name of its sign-off report')
    parser.add_argument('--figures', action='append', required=True, help='figures of one mode and corner')
    parser.add_argument('--floorplan', required=True, help='figures of the floorplan, before placement')
    parser.add_argument('--hold-cells', required=True, help='name pattern of the hold repair cells')
    parser.add_argument('--signoff', required=True, help="sign-off's report.json of this layout")
    parser.add_argument('--signoff-config', required=True, help="the configuration's sign-off file")
    parser.add_argument('--shift-power', required=True, help='the shift power run of this layout')
    parser.add_argument('--steps', required=True, help="folder of the own scripts' step logs")
    parser.add_argument('--outline', required=True, nargs=2, type=float, metavar=('WIDTH', 'HEIGHT'),
                        help="the configuration's frozen die, um")
    parser.add_argument('--out', help='the table as text, for a run record')
    parser.add_argument('--pending', help='signoff/pending, whose keys leave the targets named there open')
    arguments = parser.parse_args()

    table = Table()
    try:
        floorplan = read_figures(arguments.floorplan)
        sessions = {}
        for path in arguments.figures:
            figures = read_figures(path)
            sessions[(figures['mode'], figures['corner'])] = figures
        final = session(sessions, 'func', 'SS')
        report = read_report(arguments.signoff, arguments.level)
        powers = macro_powers(arguments.signoff_config)

        timing_targets(table, report)
        hold_count = cell_targets(table, final, arguments.hold_cells)
        triage_targets(table, arguments.steps, final['database'], hold_count)
        clock_targets(table, sessions)
        utilization_targets(table, floorplan, final)
        floorplan_targets(table, report, arguments.outline, floorplan)
        grid_targets(table, report, powers)
        power_targets(table, report, arguments.shift_power)
        bench_targets(table, report)
        refill_target(table, arguments.steps)
        coverage_targets(table, report)
        port_targets(table, report)
        port_delay_target(table, arguments.steps)
        scan_targets(table, arguments.steps)
    except FiguresError as error:
        print('\n'.join(table.lines()))
        print(f'targets: FAIL {error}')
        return 1

    try:
        opened = table.opened(pending_keys(arguments.pending))
    except OSError as error:
        print(f'targets: FAIL cannot read the pending list: {error}')
        return 1
    lines = table.lines()
    failures = table.failures()
    for name, key in opened:
        lines.append(f'targets: OPEN {name}, listed in the pending list as {key}')
    for name, value, limit, _, reason in failures:
        if value is None:
            lines.append(f'targets: FAIL {name.strip()}: {reason}')
        else:
            lines.append(f"targets: FAIL {name.strip()} {shown(value)} against {limit}{f' ({reason})' if reason else ''}")
    verdict = 'FAIL' if failures else 'OPEN' if opened else 'PASS'
    judged = sum(1 for row in table.rows if row[3] is not None)
    met = judged - len(failures) - len(opened)
    listed = f', {len(opened)} open' if opened else ''
    lines.append(f"targets: {verdict}, {met} of {judged} met{listed}, configuration {arguments.level}, "
                 f"layout {final['database']}, floorplan {floorplan['database']}, sign-off {arguments.signoff}, "
                 f"step logs {arguments.steps}; hold-repair cells are those named {arguments.hold_cells}")
    print('\n'.join(lines))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
