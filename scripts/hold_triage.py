#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_triage.py : hold-repaired endpoints by class, before and after repair
# ------------------------------------------------------------------------------
# An endpoint is classed by its worst hold path over both modes at FF, or at
# the other corners where FF times none. A register is a flop or latch on one
# of the functional trees, and a scan input is the SI pin of a scan flop or
# the D pin of a lockup latch.
#
#   port             the path starts at an input port or ends at an output port
#   macro pin        the path ends at a macro input or starts at a macro output
#   scan hop         the path runs from a register to a scan input
#   domain crossing  the path runs from a register to a data pin of a register
#                    on another tree
#   within a domain  the path runs from a register to a data pin of a register
#                    on the same tree
#   untimed          neither mode has a hold path to the endpoint at the corners
#                    triaged
#
# Every endpoint must match exactly one class. One that matches none or two
# fails the triage, since its class would be a guess.

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from targets import FiguresError, read_figures, require

CLASSES   = ('domain crossing', 'macro pin', 'scan hop', 'port', 'within a domain')
STEPS     = ('tree', 'global route', 'late')
LATE_CELL = re.compile(r'^hold_late(\d+)_')
ROWS      = CLASSES + ('untimed',)
SCAN_FLOP = re.compile(r'^SDF[HL]x')
LATCH     = re.compile(r'^D[HL]Lx')
MODES     = ('func', 'shift')
STAGES    = ('before', 'after')


def split_pin(name):
    """Instance and pin of a timer pin name; a port has no instance."""
    if '/' not in name:
        return None, name
    instance, pin = name.rsplit('/', 1)
    return instance, pin


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def start_kind(start, macros, trees):
    instance, _ = split_pin(start)
    if instance is None:
        return 'port'
    if instance in macros:
        return 'macro'
    if instance in trees:
        return 'register'
    return 'other'


def end_kind(endpoint, masters, macros, trees):
    instance, pin = split_pin(endpoint)
    if instance is None:
        return 'port'
    if instance in macros:
        return 'macro'
    master = masters.get(instance, '')
    if (SCAN_FLOP.match(master) and pin == 'SI') or (LATCH.match(master) and pin == 'D'):
        return 'scan'
    if instance in trees:
        return 'data'
    return 'other'


def matching_classes(endpoint, path, masters, macros, trees):
    """Every class whose rule the endpoint's binding path meets."""
    start = start_kind(path['start'], macros, trees)
    end = end_kind(endpoint, masters, macros, trees)
    matches = []
    if start == 'port' or end == 'port':
        matches.append('port')
    if start == 'macro' or end == 'macro':
        matches.append('macro pin')
    if start == 'register' and end == 'scan':
        matches.append('scan hop')
    if start == 'register' and end == 'data':
        same = trees[split_pin(path['start'])[0]] == trees[split_pin(endpoint)[0]]
        matches.append('within a domain' if same else 'domain crossing')
    return matches


def binding_path(endpoint, after, corners):
    """The worst hold path at FF over both modes, else at another corner."""
    for group in (['FF'], [corner for corner in corners if corner != 'FF']):
        paths = []
        for mode in MODES:
            for corner in group:
                path = after[(mode, corner)]['endpoints'].get(endpoint)
                if path is not None and path['slack'] is not None:
                    paths.append((path['slack'], mode != 'shift', mode, corner, path))
        if paths:
            return min(paths, key=lambda entry: entry[:2])
    return None


# ------------------------------------------------------------------------------
# Triage
# ------------------------------------------------------------------------------

def check_sessions(after, before, label='before repair'):
    if ('func', 'FF') not in after or ('shift', 'FF') not in after:
        raise FiguresError('the figures after repair must hold func and shift at FF')
    corners = sorted({corner for _, corner in after}, key=lambda corner: ('SS', 'TT', 'FF').index(corner))
    for corner in corners:
        for mode in MODES:
            if (mode, corner) not in after:
                raise FiguresError(f'no figures after repair of {mode} at {corner}')
            if (mode, corner) not in before:
                raise FiguresError(f'no figures {label} of {mode} at {corner}')
    for mode, corner in before:
        if (mode, corner) not in after:
            raise FiguresError(f'figures {label} of {mode} at {corner} have none after repair to match')
    reference = after[('func', 'FF')]
    for figures in after.values():
        for section in ('cells', 'buffers', 'endpoints'):
            require(figures, section)
        if figures['buffers'].keys() != reference['buffers'].keys():
            raise FiguresError(f"{figures['path']} lists other hold-repair cells than {reference['path']}")
        if figures['endpoints'].keys() != reference['endpoints'].keys():
            raise FiguresError(f"{figures['path']} lists other endpoints than {reference['path']}")
    require(reference, 'sinks')
    for figures in before.values():
        require(figures, 'endpoints')
        if figures['endpoints'].keys() != reference['endpoints'].keys():
            raise FiguresError(f"{figures['path']} lists other endpoints than {reference['path']}")
        if figures['database'] == reference['database']:
            raise FiguresError(f"{figures['path']} is timed on the final layout, not on the database before repair")
    return corners


def classify(after, corners):
    """The class of every endpoint by its binding path, with the binding paths and the endpoints that match
    none or two classes."""
    reference = after[('func', 'FF')]
    masters = {name: master for name, (master, _) in reference['cells'].items()}
    macros = set(reference['macros'])
    trees = {}
    for sink in reference['sinks']:
        trees[split_pin(sink['pin'])[0]] = sink['tree']
    classes = {}
    bindings = {}
    misfits = []
    for endpoint in sorted(reference['endpoints']):
        binding = binding_path(endpoint, after, corners)
        if binding is None:
            classes[endpoint] = 'untimed'
            continue
        matches = matching_classes(endpoint, binding[4], masters, macros, trees)
        if len(matches) != 1:
            misfits.append((endpoint, binding[4]['start'], matches))
            continue
        classes[endpoint] = matches[0]
        bindings[endpoint] = binding
    return classes, bindings, misfits


def placing_stage(name, tree_cells):
    """The stage that placed a hold cell: the late stage names its cells by pass, and the tree stage's cells
    are in the global route stage's database before its repair."""
    if LATE_CELL.match(name):
        return 'late'
    return 'tree' if name in tree_cells else 'global route'


def triage(after, before, corners, tree_cells):
    reference = after[('func', 'FF')]
    areas = {name: area for name, (_, area) in reference['cells'].items()}
    buffers = {}
    for name in reference['buffers']:
        if name not in areas:
            raise FiguresError(f'hold-repair cell {name} is no standard cell')
        reached = set()
        for figures in after.values():
            reached |= set(figures['buffers'][name])
        buffers[name] = sorted(reached)

    sessions = [(mode, corner) for mode in MODES for corner in corners]
    rows = {name: {'endpoints': 0, 'buffers': set(), 'area': 0.0, 'lowest': None, 'worst_endpoint': '',
                   'stages': {stage: [set(), 0.0] for stage in STEPS},
                   'worst': {(stage, mode, corner): None for stage in STAGES for mode, corner in sessions}}
            for name in ROWS}
    classes, bindings, misfits = classify(after, corners)
    for endpoint, row_name in classes.items():
        binding = bindings.get(endpoint)
        row = rows[row_name]
        row['endpoints'] += 1
        for stage, figures_by_session in (('before', before), ('after', after)):
            for mode, corner in sessions:
                path = figures_by_session[(mode, corner)]['endpoints'][endpoint]
                key = (stage, mode, corner)
                if path['slack'] is not None and (row['worst'][key] is None or path['slack'] < row['worst'][key]):
                    row['worst'][key] = path['slack']
        if binding is not None and (row['lowest'] is None or binding[0] < row['lowest']):
            row['lowest'] = binding[0]
            row['worst_endpoint'] = f"{endpoint} from {binding[4]['start']} in {binding[2]} at {binding[3]}"

    unreached = []
    for name, reached in buffers.items():
        reached = [endpoint for endpoint in reached if endpoint in classes]
        if not reached:
            unreached.append(name)
            continue
        stage = placing_stage(name, tree_cells)
        for endpoint in reached:
            row = rows[classes[endpoint]]
            row['area'] += areas[name] / len(reached)
            row['buffers'].add(name)
            row['stages'][stage][0].add(name)
            row['stages'][stage][1] += areas[name] / len(reached)
    return rows, sessions, misfits, unreached, sum(areas[name] for name in buffers), classes, buffers


def lowest_slack(endpoint, views, without=None):
    """The lowest slack of an endpoint over the sessions of a view, with its session, or None where untimed.
    With a cell named, each session's slack is taken less the delay that the cell adds to the worst path."""
    slacks = []
    for key, figures in views.items():
        slack = figures['endpoints'][endpoint]['slack']
        if slack is None:
            continue
        if without is not None:
            cells = figures['paths'].get(endpoint, [])
            if without in cells:
                slack -= figures['delays'][endpoint][cells.index(without)]
        slacks.append((slack, key))
    return min(slacks) if slacks else None


def judge_port_cells(classes, buffers, margin, views):
    """Each hold cell on a port endpoint, judged against the view of the repair step that placed it. Each
    repairing stage has a setup step, which pads hold where its own moves broke it, and a hold step; the
    first kept database that holds a cell tells its step. A hold step decided on the database between the
    two steps. A setup step's cell is judged on the database after that step, less the delay that the cell
    adds to the endpoint's worst path, since the step's own moves may have taken the endpoint down. Where an
    endpoint was above the margin before a stage's setup step and under it after, the cells that the setup
    step changed on its worst path are named. A cell that the tree stage's database already holds before
    its repair was placed by no step whose view is kept, and fails."""
    failures = []
    notes = []
    tree_before, tree_decided = views['tree']
    route_before, route_decided = views['route']
    first_cells = lambda view: next(iter(view.values()))['cells']
    steps = [('tree stage\'s setup step', first_cells(tree_decided), tree_decided, tree_before, True),
             ('tree stage\'s hold step', first_cells(route_before), tree_decided, tree_before, False),
             ('global route stage\'s setup step', first_cells(route_decided), route_decided, route_before, True),
             ('global route stage\'s hold step', None, route_decided, route_before, False)]
    earlier = first_cells(tree_before)
    for endpoint in sorted(endpoint for endpoint, name in classes.items() if name == 'port'):
        for cell in sorted(name for name, reached in buffers.items() if endpoint in reached
                           and not LATE_CELL.match(name)):
            if cell in earlier:
                failures.append(f'port endpoint {endpoint} takes hold-repair cell {cell}, which the tree stage\'s '
                                f'database before its repair already holds, so no kept view shows what placed it')
                continue
            step, decided, prior, setup_step = next((step, decided, prior, setup_step)
                                                    for step, present, decided, prior, setup_step in steps
                                                    if present is None or cell in present)
            lowest = lowest_slack(endpoint, decided, cell if setup_step else None)
            view_text = 'that step\'s view' + (' without the cell' if setup_step else '')
            if lowest is None:
                failures.append(f'port endpoint {endpoint} takes hold-repair cell {cell} in the {step} but is '
                                f'untimed in {view_text}')
                continue
            slack, (mode, corner) = lowest
            if slack > margin:
                failures.append(f'port endpoint {endpoint} takes hold-repair cell {cell} in the {step} although '
                                f'{view_text} gave it {slack:+.1f} ps, above its margin of {margin:.1f} ps')
                continue
            note = f'``{endpoint}`` takes ``{cell}`` in the {step}; {view_text} gave it {slack:+.1f} ps in {mode} at {corner}'
            earlier_slack = lowest_slack(endpoint, prior)
            if earlier_slack is not None and earlier_slack[0] > margin:
                decided_cells = decided[(mode, corner)]['cells']
                prior_cells = prior[(mode, corner)]['cells']
                changed = []
                for name in decided[(mode, corner)]['paths'].get(endpoint, []):
                    if name == cell:
                        continue
                    master = decided_cells.get(name, ('?', 0.0))[0]
                    if name not in prior_cells:
                        changed.append(f'``{name}`` ({master}, new)')
                    elif prior_cells[name][0] != master:
                        changed.append(f'``{name}`` ({prior_cells[name][0]} to {master})')
                note += (f', after {earlier_slack[0]:+.1f} ps before the setup step; the setup step changed '
                         + (', '.join(changed) if changed else 'no cell') + ' on its worst path')
            notes.append(note)
    return failures, notes


def judge_late_cells(buffers, late_views, margin):
    """Each cell of the late stage, judged against that stage's timing before the pass that placed it, in
    every mode and corner. A cell whose endpoints that timing put at or above the late margin fails."""
    failures = []
    notes = []
    for cell in sorted(buffers):
        match = LATE_CELL.match(cell)
        if not match:
            continue
        number = int(match.group(1))
        views = late_views.get(number - 1)
        if views is None:
            failures.append(f'late cell {cell} of pass {number} has no timing of the late stage before its pass')
            continue
        lows = []
        for endpoint in buffers[cell]:
            slacks = [(figures['endpoints'][endpoint]['slack'], key) for key, figures in views.items()
                      if endpoint in figures['endpoints'] and figures['endpoints'][endpoint]['slack'] is not None]
            if not slacks:
                failures.append(f'late cell {cell} reaches {endpoint}, which the late stage\'s timing before pass '
                                f'{number} leaves untimed')
                continue
            lows.append(min(slacks) + (endpoint,))
        if not lows:
            continue
        slack, (mode, corner), endpoint = min(lows)
        if slack >= margin:
            failures.append(f'late cell {cell} of pass {number} pads {endpoint}, which the late stage\'s timing '
                            f'before that pass gave {slack:+.1f} ps in {mode} at {corner}, at or above its margin '
                            f'of {margin:.1f} ps')
        else:
            notes.append((cell, number, endpoint, slack, mode, corner))
    return failures, notes


def read_late_views(paths, sessions):
    """The late stage's timing before each pass, by pass, each file in the folder of its pass."""
    views = {}
    for path in paths:
        match = re.search(r'pass(\d+)', os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path)))))
        if not match:
            raise FiguresError(f'{path} lies in no folder of a late pass')
        figures = read_figures(path)
        require(figures, 'endpoints')
        key = (figures['mode'], figures['corner'])
        number = int(match.group(1))
        if key in views.setdefault(number, {}):
            raise FiguresError(f'two sets of late figures of pass {number} for {key[0]} at {key[1]}')
        views[number][key] = figures
    for number, found in views.items():
        for mode, corner in sessions:
            if (mode, corner) not in found:
                raise FiguresError(f'no late figures of pass {number} for {mode} at {corner}')
    return views


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def slack_text(value):
    return 'n/a' if value is None else f'{value:+.1f}'


def table_cells(rows, sessions, total_area):
    """Header spans, header and body of the triage table as text cells."""
    spans = [('', 5)] + [(f'{mode}, {corner}', 2) for mode, corner in sessions]
    header = ['Class', 'Endpoints', 'Cells', 'Area um2', 'Share'] + ['Before', 'After'] * len(sessions)
    body = []
    for name in ROWS:
        row = rows[name]
        share = 100.0 * row['area'] / total_area if total_area else 0.0
        line = [name, f"{row['endpoints']:,}", f"{len(row['buffers']):,}", f"{row['area']:.1f}", f'{share:.1f}%']
        for mode, corner in sessions:
            line += [slack_text(row['worst'][('before', mode, corner)]),
                     slack_text(row['worst'][('after', mode, corner)])]
        body.append(line)
    return spans, header, body


def column_widths(spans, header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    column = 0
    for title, count in spans:
        covered = sum(widths[column:column + count]) + 2 * (count - 1)
        if len(title) > covered:
            widths[column + count - 1] += len(title) - covered
        column += count
    return widths


def text_table(rows, sessions, total_area, buffer_count):
    spans, header, body = table_cells(rows, sessions, total_area)
    widths = column_widths(spans, header, body)
    total = ['all', f"{sum(row['endpoints'] for row in rows.values()):,}", f'{buffer_count:,}',
             f'{total_area:.1f}', '100.0%'] + [''] * (2 * len(sessions))
    lines = []
    column = 0
    parts = []
    for title, count in spans:
        parts.append(title.ljust(sum(widths[column:column + count]) + 2 * (count - 1)))
        column += count
    lines.append('  '.join(parts).rstrip())
    for line in [header] + body + [total]:
        lines.append('  '.join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    return lines


def rst_table(rows, sessions, total_area):
    """A simple reStructuredText table whose first header row spans the modes and corners."""
    spans, header, body = table_cells(rows, sessions, total_area)
    widths = column_widths(spans, header, body)
    border = '  '.join('=' * width for width in widths)
    column = 0
    titles = []
    rules = []
    for title, count in spans:
        width = sum(widths[column:column + count]) + 2 * (count - 1)
        titles.append((title or '\\').ljust(width))
        rules.append('-' * width)
        column += count
    lines = [border, '  '.join(titles).rstrip(), '  '.join(rules), '  '.join(
        cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for line in body:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(border)
    return lines


def stage_cells(rows):
    """Cells and area that each stage placed, by class."""
    header = ['Class'] + [f'{stage.capitalize()} {what}' for stage in STEPS for what in ('cells', 'um2')]
    body = []
    totals = {stage: [0, 0.0] for stage in STEPS}
    for name in ROWS:
        line = [name]
        for stage in STEPS:
            cells, area = rows[name]['stages'][stage]
            line += [f'{len(cells):,}', f'{area:.1f}']
        body.append(line)
    every = {stage: set() for stage in STEPS}
    for name in ROWS:
        for stage in STEPS:
            every[stage] |= rows[name]['stages'][stage][0]
            totals[stage][1] += rows[name]['stages'][stage][1]
    body.append(['all'] + [text for stage in STEPS for text in (f'{len(every[stage]):,}', f'{totals[stage][1]:.1f}')])
    return header, body


def stage_lines(rows, rst):
    header, body = stage_cells(rows)
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    if rst:
        border = '  '.join('=' * width for width in widths)
        lines = [border, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
        lines += ['  '.join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
        return lines + [border]
    return ['  '.join(cell.ljust(width) if index == 0 else cell.rjust(width)
                      for index, (cell, width) in enumerate(zip(line, widths))).rstrip() for line in [header] + body]


def rst_text(rows, sessions, total_area, buffer_count, run, after, before, port_notes, port_margin, late_notes,
             late_margin):
    reference = after[('func', 'FF')]
    before_database = next(iter(before.values()))['database']
    endpoints = sum(row['endpoints'] for row in rows.values())
    corners = ' and '.join(dict.fromkeys(corner for _, corner in sessions))
    introduction = (
        f'The hold triage of run {run} sorted the {buffer_count:,} hold-repair cells ({total_area:.1f} um2) and '
        f'the {endpoints:,} endpoints that they reach into the classes of the specification, section 10.2, in the '
        f'table below. Each class gives the worst hold slack in ps in both modes at {corners}, the corners at '
        f'which the layout flow repairs hold. Before is the tree stage\'s database just ahead of its repair, with '
        f'placement parasitics. After is the final layout with extracted parasitics. A cell that feeds endpoints '
        f'of several classes is shared out between them.')
    lines = ['.. ' + '-' * 77, '.. hold_triage.rst : hold-repaired endpoints by class, written by make triage',
             '.. ' + '-' * 77, '']
    lines += textwrap.wrap(introduction, 100) + ['']
    lines += rst_table(rows, sessions, total_area)
    lines += ['', 'The cells and area that each stage placed in each class are given below. The late stage repairs '
              'hold on the', 'routed layout, timed on sign-off\'s extraction.', '']
    lines += stage_lines(rows, True)
    if late_notes:
        lines += [''] + textwrap.wrap(
            f'Each cell of the late stage is judged against that stage\'s timing before the pass that placed it, '
            f'in both modes at every corner, against its margin of {late_margin:.1f} ps. The lowest endpoint '
            f'of each pass is listed below.', 100) + ['']
        lowest = {}
        for cell, number, endpoint, slack, mode, corner in late_notes:
            if number not in lowest or slack < lowest[number][3]:
                lowest[number] = (cell, number, endpoint, slack, mode, corner)
        for number in sorted(lowest):
            cell, _, endpoint, slack, mode, corner = lowest[number]
            count = sum(1 for note in late_notes if note[1] == number)
            lines.append(f'* pass {number}: {count} cells, lowest ``{endpoint}`` at {slack:+.1f} ps in {mode} at '
                         f'{corner} (``{cell}``)')
    lines += ['', 'The worst endpoint of each class after repair is listed below.', '']
    for name in CLASSES:
        if rows[name]['worst_endpoint']:
            lines.append(f"* {name}: ``{rows[name]['worst_endpoint']}``")
    if port_notes:
        lines += [''] + textwrap.wrap(
            f'Each port cell is judged against the view of the repair step that placed it, timed in both modes '
            f'with the sign-off constraints, against the port margin of {port_margin:.1f} ps: the stage\'s '
            f'database before its setup step for a cell of that step, and the database between its setup and '
            f'hold steps for a cell of the hold step. The port cells are listed below.', 100) + ['']
        lines += [f'* {note}' for note in port_notes]
    lines += [''] + textwrap.wrap(f'This file was written by ``scripts/hold_triage.py`` (``make triage``) from the '
                                  f'timer figures of ``{os.path.relpath(reference["database"])}`` and '
                                  f'``{os.path.relpath(before_database)}``.', 100)
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read_sessions(paths, stage):
    sessions = {}
    for path in paths:
        figures = read_figures(path)
        key = (figures['mode'], figures['corner'])
        if figures['mode'] not in MODES or figures['corner'] not in ('SS', 'TT', 'FF'):
            raise FiguresError(f"{path} holds {figures['mode']} at {figures['corner']}, no mode and corner of "
                               f"the triage")
        if key in sessions:
            raise FiguresError(f'two sets of figures {stage} repair of {key[0]} at {key[1]}')
        sessions[key] = figures
    return sessions


def main():
    parser = argparse.ArgumentParser(description='Hold-repaired endpoints by class, slack before and after repair, '
                                                 'and buffer area')
    parser.add_argument('--after', action='append', required=True,
                        help='figures of the final layout, one mode and corner, with its hold-repair cells')
    parser.add_argument('--before', action='append', required=True,
                        help='figures of the database before repair, one mode and corner, for the same endpoints')
    parser.add_argument('--before-route', action='append', required=True,
                        help='figures of the global route stage before its repair, one mode and corner, for the '
                             'same endpoints')
    parser.add_argument('--decided', action='append', required=True,
                        help='figures of the tree stage between its setup and its hold repair, one mode and corner, '
                             'for the same endpoints, with the cells of each worst path')
    parser.add_argument('--decided-route', action='append', required=True,
                        help='figures of the global route stage between its setup and its hold repair, one mode and '
                             'corner, for the same endpoints, with the cells of each worst path')
    parser.add_argument('--late-view', action='append', default=[],
                        help='the late stage\'s timing before a pass, one mode and corner, in the folder of its pass')
    parser.add_argument('--late-margin', type=float, help='hold margin of the late stage in ps')
    parser.add_argument('--run', required=True, help='the run that built the layout')
    parser.add_argument('--port-margin', type=float, required=True,
                        help='hold repair margin of the port class in ps, above which no port endpoint may take a cell')
    parser.add_argument('--out', help='the table as text, for a run record')
    parser.add_argument('--rst', help='the table as reStructuredText, for a run record to include')
    arguments = parser.parse_args()

    try:
        after = read_sessions(arguments.after, 'after')
        before = read_sessions(arguments.before, 'before')
        corners = check_sessions(after, before)
        before_route = read_sessions(arguments.before_route, 'before route')
        check_sessions(after, before_route, 'before the global route repair')
        decided = read_sessions(arguments.decided, 'decided')
        check_sessions(after, decided, 'between the tree stage\'s setup and hold repair')
        decided_route = read_sessions(arguments.decided_route, 'decided route')
        check_sessions(after, decided_route, 'between the global route stage\'s setup and hold repair')
        for figures in list(decided.values()) + list(decided_route.values()):
            require(figures, 'paths')
        tree_cells = next(iter(before_route.values()))['cells']
        rows, sessions, misfits, unreached, total_area, classes, buffers = triage(after, before, corners, tree_cells)
        port_failures, port_notes = judge_port_cells(classes, buffers, arguments.port_margin,
                                                     {'tree': (before, decided), 'route': (before_route, decided_route)})
        late_cells = [name for name in buffers if LATE_CELL.match(name)]
        if late_cells and arguments.late_margin is None:
            raise FiguresError(f'{len(late_cells)} late cells and no late margin to judge them by')
        late_views = read_late_views(arguments.late_view, sessions)
        late_failures, late_notes = judge_late_cells(buffers, late_views, arguments.late_margin or 0.0)
    except FiguresError as error:
        print(f'hold triage: FAIL {error}')
        return 1

    buffer_count = len(after[('func', 'FF')]['buffers'])
    lines = text_table(rows, sessions, total_area, buffer_count)
    lines.append('')
    lines += stage_lines(rows, False)
    lines.append('')
    lines.append('Worst hold slack in ps before and after repair. A buffer that feeds several endpoints is shared '
                 'out between their classes.')
    for name in CLASSES:
        if rows[name]['worst_endpoint']:
            lines.append(f"worst {name}: {rows[name]['worst_endpoint']}")
    lines += [f'port cell: {note}' for note in port_notes]
    print('\n'.join(lines))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    if arguments.rst:
        with open(arguments.rst, 'w') as handle:
            handle.write('\n'.join(rst_text(rows, sessions, total_area, buffer_count, arguments.run, after,
                                            before, port_notes, arguments.port_margin, late_notes,
                                            arguments.late_margin or 0.0)) + '\n')

    failures = []
    for endpoint, start, matches in misfits:
        if matches:
            failures.append(f"{endpoint} from {start} matches {len(matches)} classes ({', '.join(matches)})")
        else:
            failures.append(f'{endpoint} from {start} matches no class')
    for name in CLASSES:
        for mode, corner in sessions:
            worst = rows[name]['worst'][('after', mode, corner)]
            if worst is not None and worst < 0:
                failures.append(f'{name} misses hold in {mode} at {corner} by {-worst:.1f} ps')
    if unreached:
        failures.append(f'{len(unreached)} hold-repair cells reach no classed endpoint, such as {unreached[0]}')

    failures += port_failures + late_failures
    for failure in failures:
        print(f'hold triage: FAIL {failure}')
    print(f"hold triage: {'FAIL' if failures else 'PASS'}, {buffer_count} hold-repair cells, "
          f"{sum(row['endpoints'] for row in rows.values())} endpoints, layout {after[('func', 'FF')]['database']}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
