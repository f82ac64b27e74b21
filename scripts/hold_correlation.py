#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_correlation.py : hold slack lost between repair views and sign-off
# ------------------------------------------------------------------------------

import argparse
import math
import os
import sys
import functools
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_triage import CLASSES, MODES, classify
from targets import FiguresError, read_figures, require

VIEWS         = ('tree', 'route')
VIEW_TEXT     = {'tree': 'tree stage, placement estimates', 'route': 'global route stage, global routes'}
CORNERS       = ('SS', 'TT', 'FF')
PERCENTILES   = (10, 50, 90)
LIMITS        = (5.0, 10.0)   # ps, losses counted above each
WORST_COUNT   = 10
CLASS_WORST   = 3
UNCLASSED     = 'no class'
ROWS          = CLASSES + (UNCLASSED,)
UNTIMED       = {'slack': None, 'start': '-', 'start_clock': '-', 'end_clock': '-'}
wrap          = functools.partial(textwrap.wrap, width=100, break_on_hyphens=False)

# An endpoint is near its margin where either view leaves it less than this
# far above its class's margin. Its loss to sign-off is what the margin must
# cover; an endpoint with more slack in hand needs no repair, whatever it
# loses.
WINDOW = 20.0   # ps

# The margin that a class's loss calls for is the loss plus this allowance,
# rounded up to the whole picosecond (specification, section 10.2). The loss
# is taken from the global route stage's view, the last that a repair acts on,
# over the endpoints that this view leaves near the margin. An endpoint that
# only the tree view leaves near sits far above the margin when the last
# repair sees it, and its loss, often the clock trim's delay of a capture
# clock pin after both repairs, is reported beside the rule's.
ALLOWANCE   = 5.0   # ps
RULE_VIEW   = 'route'

# With a late stage, whose margin is given, each early margin is the late
# margin plus the 90th percentile at FF of the class's loss from the global
# route view, rounded up, and the late margin itself is the largest loss of
# the final figures, which time the layout as the late stage does, over every
# register and macro pin within the late margin plus the window, plus the
# allowance.
LATE_SHARE  = 90
late_margin = None


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def read_view(paths, view):
    sessions = {}
    for path in paths:
        figures = read_figures(path)
        key = (figures['mode'], figures['corner'])
        if figures['mode'] not in MODES or figures['corner'] not in CORNERS:
            raise FiguresError(f"{path} holds {figures['mode']} at {figures['corner']}, no mode and corner of "
                               f"the correlation")
        if key in sessions:
            raise FiguresError(f'two sets of {view} figures of {key[0]} at {key[1]}')
        require(figures, 'endpoints')
        sessions[key] = figures
    return sessions


def read_margins(texts):
    """Each class's repair margin over sign-off's hold uncertainty, in ps, from CLASS=PS words."""
    margins = {}
    for text in texts:
        name, _, value = text.rpartition('=')
        if name not in CLASSES:
            raise FiguresError(f'"{text}" gives a margin to no class of the triage')
        if name in margins:
            raise FiguresError(f'two margins of the class {name}')
        try:
            margins[name] = float(value)
        except ValueError:
            raise FiguresError(f'the margin of {name}, "{value}", is no number') from None
    for name in CLASSES:
        if name not in margins:
            raise FiguresError(f'no margin of the class {name}')
    return margins


def read_signoff(folder, keys):
    """Sign-off's worst hold slack of every endpoint, in ps, from its timing report of each mode and corner
    (MODE/CORNER/sta.tsv under its timing folder)."""
    sessions = {}
    for mode, corner in keys:
        path = os.path.join(folder, mode, corner, 'sta.tsv')
        try:
            handle = open(path)
        except OSError as error:
            raise FiguresError(f"cannot read sign-off's timing of {mode} at {corner}, {path}: {error.strerror}") \
                from None
        slacks = {}
        with handle:
            for count, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'slack' or len(fields) < 2 or fields[1] != 'min':
                    continue
                if len(fields) < 6:
                    raise FiguresError(f'{path} line {count}: a hold slack line without an endpoint')
                try:
                    slack = 1000.0 * float(fields[4])
                except ValueError:
                    raise FiguresError(f'{path} line {count}: "{fields[4]}" is no number') from None
                endpoint = fields[5]
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        if not slacks:
            raise FiguresError(f'{path} holds no hold slack')
        sessions[(mode, corner)] = slacks
    return sessions


def single_database(sessions, view):
    databases = {figures['database'] for figures in sessions.values()}
    if len(databases) != 1:
        raise FiguresError(f"the {view} figures come from {len(databases)} databases: {', '.join(sorted(databases))}")
    return databases.pop()


def check_views(final, views, corners):
    """Every view covers each mode at each corner asked for, each view on a database of its own."""
    for mode in MODES:
        for corner in corners:
            if (mode, corner) not in final:
                raise FiguresError(f'no final figures of {mode} at {corner}')
    for mode, corner in final:
        if corner not in corners:
            raise FiguresError(f'final figures of {mode} at {corner}, a corner that the correlation was not given')
    reference = final[('func', 'FF')]
    for section in ('cells', 'sinks'):
        require(reference, section)
    for view, sessions in views.items():
        for mode, corner in final:
            if (mode, corner) not in sessions:
                raise FiguresError(f'no {view} figures of {mode} at {corner}')
        for mode, corner in sessions:
            if (mode, corner) not in final:
                raise FiguresError(f'{view} figures of {mode} at {corner} have no final figures to match')

    databases = {view: single_database(sessions, view) for view, sessions in views.items()}
    databases['final'] = single_database(final, 'final')
    if len(set(databases.values())) != len(databases):
        raise FiguresError('two sets of figures are timed on one database: ' +
                           ', '.join(f'{view} {database}' for view, database in databases.items()))
    return databases


def fill_endpoints(final, views):
    """Every session lists the endpoints of all the final figures, an endpoint that a session leaves out
    being untimed there. An endpoint that a view lists and no final figures do fails."""
    known = set()
    for figures in final.values():
        known |= figures['endpoints'].keys()
    failures = []
    for view, sessions in views.items():
        for (mode, corner), figures in sorted(sessions.items()):
            extra = sorted(figures['endpoints'].keys() - known)
            if extra:
                failures.append(f'the {view} figures of {mode} at {corner} list {len(extra)} endpoints that no '
                                f'final figures do, such as {extra[0]}')
    for figures in list(final.values()) + [figures for sessions in views.values() for figures in sessions.values()]:
        endpoints = figures['endpoints']
        for endpoint in known - endpoints.keys():
            endpoints[endpoint] = UNTIMED
    return failures


def repaired_endpoints(final):
    """The endpoints that a hold-repair cell reaches in any final figures."""
    reached = set()
    for figures in final.values():
        for endpoints in figures['buffers'].values():
            reached.update(endpoints)
    return reached


# ------------------------------------------------------------------------------
# Endpoints near the margin
# ------------------------------------------------------------------------------

def near_endpoints(final, views, classes, margins, signoff):
    """For each mode and corner, the endpoints that either view leaves within the window of their class's
    margin, with their slack in each view, at the end and in sign-off. An endpoint of no class is taken
    within the window of the largest margin. Endpoints that one source times and another does not are
    counted apart."""
    near = {}
    timed = {}
    one_sided = {}
    unsigned = {}
    for (mode, corner), final_figures in final.items():
        for endpoint, name in classes.items():
            end = final_figures['endpoints'][endpoint]['slack']
            slacks = {view: sessions[(mode, corner)]['endpoints'][endpoint]['slack'] for view, sessions in views.items()}
            for view, slack in slacks.items():
                if (slack is None) != (end is None):
                    one_sided.setdefault((view, name, mode, corner), []).append(endpoint)
            if end is None:
                continue
            signed = signoff[(mode, corner)].get(endpoint)
            if signed is None:
                unsigned.setdefault((mode, corner), []).append(endpoint)
                continue
            timed[(name, mode, corner)] = timed.get((name, mode, corner), 0) + 1
            limit = margins.get(name, max(margins.values())) + WINDOW
            near_views = tuple(view for view, slack in slacks.items() if slack is not None and slack < limit)
            if near_views:
                near.setdefault((name, mode, corner), []).append(
                    {'endpoint': endpoint, 'views': slacks, 'final': end, 'signoff': signed, 'near': near_views})
    return near, timed, one_sided, unsigned


def loss(entry, source):
    """Slack lost from a view, or from the final figures, to sign-off."""
    start = entry['final'] if source == 'final' else entry['views'][source]
    return None if start is None else start - entry['signoff']


def percentile(ordered, share):
    """Linear between the two nearest ranks."""
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(values):
    ordered = sorted(values)
    figures = {'count': len(ordered), 'min': ordered[0], 'max': ordered[-1]}
    for share in PERCENTILES:
        figures[f'p{share}'] = percentile(ordered, share)
    for limit in LIMITS:
        figures[f'over{limit:g}'] = sum(1 for value in ordered if value > limit)
    return figures


def largest(near, name, source, corners, within=None):
    """The entry of a class that loses most from a source to sign-off over both modes, with its mode and
    corner, of the entries near the margin in the view named by within, or in either view."""
    best = None
    for mode in MODES:
        for corner in corners:
            for entry in near.get((name, mode, corner), []):
                if within is not None and within not in entry['near']:
                    continue
                value = loss(entry, source)
                if value is not None and (best is None or value > best[0]):
                    best = (value, entry, mode, corner)
    return best


def rule_margin(value):
    return math.ceil(value + ALLOWANCE - 1e-9)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def number(value):
    return 'n/a' if value is None else f'{value:+.1f}'


def plain(value):
    return f'{value:g}'


def count_rows(near, timed, sessions, margins, repaired):
    rows = []
    for name in ROWS:
        for mode, corner in sessions:
            entries = near.get((name, mode, corner), [])
            by_view = [sum(1 for entry in entries if view in entry['near']) for view in VIEWS]
            rows.append([name, plain(margins[name]) if name in margins else 'n/a', mode, corner,
                         f"{timed.get((name, mode, corner), 0):,}"] + [f'{count:,}' for count in by_view] +
                        [f'{len(entries):,}', f"{sum(1 for entry in entries if entry['endpoint'] in repaired):,}"])
    return rows


COUNT_HEADER = ['Class', 'Margin', 'Mode', 'Corner', 'Timed', 'Near, tree', 'Near, route', 'Near', 'Repaired']

LOSS_HEADER = (['Source', 'Class', 'Mode', 'Corner', 'Endpoints', 'Min'] + [f'P{share}' for share in PERCENTILES] +
               ['Max'] + [f'>{limit:g} ps' for limit in LIMITS])

SOURCES = VIEWS + ('final',)


def loss_rows(near, sessions, sources):
    rows = []
    for source in sources:
        for name in ROWS:
            for mode, corner in sessions:
                values = [value for value in (loss(entry, source) for entry in near.get((name, mode, corner), []))
                          if value is not None]
                if not values:
                    rows.append([source, name, mode, corner, '0'] + ['n/a'] * (len(LOSS_HEADER) - 5))
                    continue
                figures = distribution(values)
                rows.append([source, name, mode, corner, f"{figures['count']:,}", number(figures['min'])] +
                            [number(figures[f'p{share}']) for share in PERCENTILES] + [number(figures['max'])] +
                            [f"{figures[f'over{limit:g}']:,}" for limit in LIMITS])
    return rows


MARGIN_HEADER = ['Class', 'Margin', 'Near', 'Repaired', 'Sign-off', 'Tree loss', 'Route loss', 'Route near',
                 'Near loss', 'At', 'Rule', 'Met']
LATE_HEADER   = MARGIN_HEADER[:-2] + [f'P{LATE_SHARE} at FF', 'Rule', 'Met']


def margin_header():
    return MARGIN_HEADER if late_margin is None else LATE_HEADER


def late_view(final, signoff):
    """The loss of the final figures to sign-off at every register and macro pin that they leave within the
    window of the late margin, by mode and corner, and the largest of all."""
    losses = []
    for (mode, corner), figures in sorted(final.items()):
        for endpoint, path in figures['endpoints'].items():
            if '/' not in endpoint or path['slack'] is None or path['slack'] >= late_margin + WINDOW:
                continue
            signed = signoff[(mode, corner)].get(endpoint)
            if signed is not None:
                losses.append((path['slack'] - signed, endpoint, mode, corner))
    if not losses:
        raise FiguresError(f'no register or macro pin of the final figures lies within {WINDOW:g} ps of the late '
                           f'margin of {late_margin:g} ps')
    values = sorted(value for value, _, _, _ in losses)
    worst = max(losses)
    return {'count': len(losses), 'endpoints': len({endpoint for _, endpoint, _, _ in losses}), 'min': values[0],
            'p50': percentile(values, 50), 'p90': percentile(values, 90), 'max': worst[0], 'worst': worst,
            'rule': rule_margin(worst[0])}


LATE_VIEW_HEADER = ['Endpoints', 'Sessions', 'Min', 'P50', 'P90', 'Max', 'At', 'Endpoint', 'Rule', 'Margin', 'Met']


def late_view_rows(figures):
    value, endpoint, mode, corner = figures['worst']
    return [[f"{figures['endpoints']:,}", f"{figures['count']:,}", number(figures['min']), number(figures['p50']),
             number(figures['p90']), number(figures['max']), f'{mode} {corner}', endpoint, str(figures['rule']),
             plain(late_margin), 'yes' if late_margin >= figures['rule'] else 'no']]


def margin_rows(near, margins, corners, repaired):
    """Each class's distinct endpoints near its margin over both modes and the corners, their least
    sign-off slack, the largest loss from each view to sign-off, that of the endpoints near the margin in
    the rule's view alone, and the margin that the rule asks for."""
    rows = []
    for name in CLASSES:
        entries = [entry for mode in MODES for corner in corners for entry in near.get((name, mode, corner), [])]
        endpoints = {entry['endpoint'] for entry in entries}
        lowest = min((entry['signoff'] for entry in entries), default=None)
        losses = {view: largest(near, name, view, corners) for view in VIEWS}
        rule = largest(near, name, RULE_VIEW, corners, RULE_VIEW)
        alone = {entry['endpoint'] for entry in entries if RULE_VIEW in entry['near']}
        line = [name, plain(margins[name]), f'{len(endpoints):,}', f'{len(endpoints & repaired):,}', number(lowest)]
        line += [number(losses[view][0]) if losses[view] else 'n/a' for view in VIEWS]
        line += [f'{len(alone):,}', number(rule[0]) if rule else 'n/a']
        if late_margin is not None:
            values = [loss(entry, RULE_VIEW) for mode in MODES for entry in near.get((name, mode, 'FF'), [])
                      if RULE_VIEW in entry['near']]
            values = [value for value in values if value is not None]
            if not values:
                line += ['n/a', 'n/a', 'n/a', 'n/a']
            else:
                share = percentile(sorted(values), LATE_SHARE)
                needed = math.ceil(late_margin + share - 1e-9)
                line += [f'{rule[2]} {rule[3]}', number(share), str(needed), 'yes' if margins[name] >= needed else 'no']
        elif rule is None:
            line += ['n/a', 'n/a', 'n/a']
        else:
            needed = rule_margin(rule[0])
            line += [f'{rule[2]} {rule[3]}', str(needed), 'yes' if margins[name] >= needed else 'no']
        rows.append(line)
    return rows


def worst_entries(near, corners, count, names=ROWS):
    """The largest losses from the rule's view to sign-off, each endpoint once, at its worst mode and
    corner."""
    chosen = {}
    for name in names:
        for mode in MODES:
            for corner in corners:
                for entry in near.get((name, mode, corner), []):
                    value = loss(entry, RULE_VIEW)
                    if value is None:
                        continue
                    known = chosen.get(entry['endpoint'])
                    if known is None or value > known[0]:
                        chosen[entry['endpoint']] = (value, name, mode, corner, entry)
    return sorted(chosen.values(), key=lambda item: (-item[0], item[4]['endpoint']))[:count]


WORST_HEADER = ['Loss', 'Tree', 'Route', 'Final', 'Sign-off', 'Class', 'Mode', 'Corner', 'Near in', 'Repaired',
                'Endpoint']


def near_text(entry):
    return 'both' if len(entry['near']) == len(VIEWS) else entry['near'][0]


def worst_rows(near, corners, count, repaired, names=ROWS):
    return [[number(value), number(entry['views']['tree']), number(entry['views']['route']), number(entry['final']),
             number(entry['signoff']), name, mode, corner, near_text(entry),
             'yes' if entry['endpoint'] in repaired else 'no',
             entry['endpoint']]
            for value, name, mode, corner, entry in worst_entries(near, corners, count, names)]


def text_lines(header, rows, numeric):
    """Columns aligned, the numeric ones (a range of column numbers) to the right."""
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    return ['  '.join(cell.rjust(width) if column in numeric else cell.ljust(width)
                      for column, (cell, width) in enumerate(zip(line, widths))).rstrip()
            for line in [header] + rows]


def rst_lines(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    border = '  '.join('=' * width for width in widths)
    lines = [border, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def text_report(near, timed, sessions, corners, databases, margins, repaired, run):
    lines = [f'Hold correlation of run {run}: slack in ps, loss = slack in a view less sign-off\'s',
             f'near: either view leaves the endpoint less than {WINDOW:g} ps above its class\'s margin']
    for view in VIEWS:
        lines.append(f'{view} view: {databases[view]} ({VIEW_TEXT[view]})')
    lines.append(f"final: {databases['final']} (the SPEF given, as the late stage times it)")
    lines += ['', 'Endpoints by class, mode and corner', '']
    lines += text_lines(COUNT_HEADER, count_rows(near, timed, sessions, margins, repaired), range(4, 9))
    lines += ['', 'Loss to sign-off of the endpoints near the margin, from each view and from the final figures', '']
    lines += text_lines(LOSS_HEADER, loss_rows(near, sessions, SOURCES), range(4, len(LOSS_HEADER)))
    rule_text = (f'loss + {ALLOWANCE:g} ps, rounded up' if late_margin is None else
                 f'the late margin of {late_margin:g} ps + the P{LATE_SHARE} of their loss at FF, rounded up')
    lines += ['', f'Margins: the largest loss to sign-off over both modes at {" and ".join(corners)} of the '
                  f'endpoints near the margin in either view, and of those near it in the {RULE_VIEW} view, whose '
                  f'loss sets the rule ({rule_text})', '']
    lines += text_lines(margin_header(), margin_rows(near, margins, corners, repaired), range(1, 9))
    lines += ['', f'Largest losses from the {RULE_VIEW} view to sign-off, endpoints near the margin', '']
    lines += text_lines(WORST_HEADER, worst_rows(near, corners, WORST_COUNT, repaired), range(5))
    for name in ROWS:
        rows = worst_rows(near, corners, CLASS_WORST, repaired, (name,))
        if rows:
            lines += ['', f'Largest losses of the class {name}', '']
            lines += text_lines(WORST_HEADER, rows, range(5))
    return lines


def rst_report(near, timed, sessions, corners, databases, margins, repaired, run, name):
    corner_text = ' and '.join(corners)
    introduction = (
        f'The hold correlation of run {run} times every endpoint with a hold path in each mode at {corner_text} '
        f'in two views of the layout flow, each with its mode\'s own constraints. The tree view is the tree '
        f'stage\'s database after its repair ({os.path.basename(databases["tree"])}) with placement estimates and '
        f'clock wires on M5. The route view is the global route stage\'s database after its repair '
        f'({os.path.basename(databases["route"])}) with parasitics from its global routes. The final figures '
        f'time {os.path.basename(databases["final"])} with the SPEF given, sign-off\'s own extraction, as the '
        f'late stage times it, and sign-off\'s slack is '
        f'read from its timing report of each mode and corner. An endpoint is classed as the hold triage classes '
        f'it, and is near its margin where either view leaves its slack less than {WINDOW:g} ps above its '
        f'class\'s margin. The loss of an endpoint is its slack in a view less sign-off\'s, in ps, and a positive '
        f'loss is slack that was lost after that view. Percentiles are interpolated between ranks.')
    lines = ['.. ' + '-' * 77, f'.. {name} : hold slack lost by class, written by make correlation',
             '.. ' + '-' * 77, '']
    lines += wrap(introduction) + ['']
    lines += wrap('The endpoints are counted below by class, mode and corner: those that sign-off and the '
                  'final figures time, those near the margin in each view and in either, and those of the '
                  'latter that a hold-repair cell reaches. The margin is the class\'s margin over '
                  'sign-off\'s hold uncertainty as the flow repairs it.') + ['']
    lines += rst_lines(COUNT_HEADER, count_rows(near, timed, sessions, margins, repaired)) + ['']
    lines += wrap(f'The largest loss to sign-off of each class over both modes at {corner_text} is '
                  f'given below from each view, over the endpoints near the margin in either view, '
                  f'beside their least sign-off slack. Route near counts the endpoints that the '
                  f'{RULE_VIEW} view itself leaves near the margin, and Near loss is their largest loss '
                  f'from that view, at the mode and corner given. '
                  + (f'Rule is that loss plus {ALLOWANCE:g} ps' if late_margin is None else
                     f'Rule is the late margin of {late_margin:g} ps plus the {LATE_SHARE}th percentile of the '
                     f'loss of those endpoints at FF')
                  + ', rounded up to the whole picosecond, and Met says whether the margin reaches it.') + ['']
    lines += rst_lines(margin_header(), margin_rows(near, margins, corners, repaired)) + ['']
    lines += wrap(f'The endpoint that sets each class\'s rule is listed below, with its slack in the tree and '
                  f'{RULE_VIEW} views, at the end and in sign-off.') + ['']
    for name in CLASSES:
        rule = largest(near, name, RULE_VIEW, corners, RULE_VIEW)
        if rule is None:
            lines.append(f'* {name}: no endpoint near the margin in the {RULE_VIEW} view')
            continue
        value, entry, mode, corner = rule
        lines.append(f"* {name}: {number(value)} ({number(entry['views']['tree'])}, "
                     f"{number(entry['views']['route'])}, {number(entry['final'])}, {number(entry['signoff'])}), "
                     f"{mode} at {corner}: ``{entry['endpoint']}``")
    lines.append('')
    for source in SOURCES:
        title = ('final figures less sign-off, the difference of extraction and timer' if source == 'final'
                 else f'loss from the {source} view ({VIEW_TEXT[source]}) to sign-off')
        rows = [row[1:] for row in loss_rows(near, sessions, (source,))]
        lines += wrap(f'The {title} is given below for the endpoints near the margin, by class, mode '
                      f'and corner.') + ['']
        lines += rst_lines(LOSS_HEADER[1:], rows) + ['']
    lines += wrap(f'The endpoints near the margin that lost most from the {RULE_VIEW} view to sign-off '
                  f'are listed below, each at its worst mode and corner, with its slack in the tree and '
                  f'route views, at the end and in sign-off, and the views that leave it near.') + ['']
    for value, class_name, mode, corner, entry in worst_entries(near, corners, WORST_COUNT):
        mark = ', repaired' if entry['endpoint'] in repaired else ''
        views = 'both views' if len(entry['near']) == len(VIEWS) else f"the {entry['near'][0]} view"
        lines.append(f"* {number(value)} ({number(entry['views']['tree'])}, {number(entry['views']['route'])}, "
                     f"{number(entry['final'])}, {number(entry['signoff'])}), {class_name}{mark}, {mode} at "
                     f"{corner}, near in {views}: ``{entry['endpoint']}``")
    lines += [''] + wrap('This file was written by ``scripts/hold_correlation.py`` (``make correlation``).')
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Hold slack lost between the flow\'s repair views and sign-off by '
                                                 'every endpoint near its class\'s margin, by class, mode and corner')
    parser.add_argument('--final', action='append', required=True,
                        help='final figures of one mode and corner, with the trees and hold-repair cells')
    parser.add_argument('--tree', action='append', required=True,
                        help='figures of the tree stage\'s repaired database on placement estimates')
    parser.add_argument('--route', action='append', required=True,
                        help='figures of the global route stage\'s repaired database on its global routes')
    parser.add_argument('--corners', nargs='+', required=True, choices=CORNERS,
                        help='the corners to correlate, each in both modes')
    parser.add_argument('--margin', action='append', default=[],
                        help='CLASS=PS, a class\'s repair margin over sign-off\'s hold uncertainty; every class needs one')
    parser.add_argument('--signoff-timing', required=True,
                        help="sign-off's timing folder of the same layout, with MODE/CORNER/sta.tsv")
    parser.add_argument('--late-margin', type=float,
                        help='hold margin of the late stage in ps, which the early margins are then set above')
    parser.add_argument('--run', required=True, help='the run that built the layout')
    parser.add_argument('--out', help='the tables as text')
    parser.add_argument('--rst', help='the tables as reStructuredText, for a run record to include')
    arguments = parser.parse_args()

    global late_margin
    late_margin = arguments.late_margin
    corners = [corner for corner in CORNERS if corner in arguments.corners]
    late = None
    try:
        if 'FF' not in corners:
            raise FiguresError('the corners must hold FF, at which the classes are taken')
        margins = read_margins(arguments.margin)
        final = read_view(arguments.final, 'final')
        views = {'tree': read_view(arguments.tree, 'tree'), 'route': read_view(arguments.route, 'route')}
        databases = check_views(final, views, corners)
        failures = fill_endpoints(final, views)
        classes, _, misfits = classify(final, corners)
        signoff = read_signoff(arguments.signoff_timing, sorted(final))
        if late_margin is not None:
            late = late_view(final, signoff)
    except FiguresError as error:
        print(f'hold correlation: FAIL {error}')
        return 1

    # An endpoint that matches no class, or two, is kept apart and counted,
    # since the correlation takes every endpoint and not only repaired ones.
    for endpoint, _, _ in misfits:
        classes[endpoint] = UNCLASSED
    classes = {endpoint: name for endpoint, name in classes.items() if name != 'untimed'}
    sessions = [(mode, corner) for mode in MODES for corner in corners]
    repaired = repaired_endpoints(final)
    near, timed, one_sided, unsigned = near_endpoints(final, views, classes, margins, signoff)

    for (view, name, mode, corner), endpoints in sorted(one_sided.items()):
        failures.append(f'the {view} figures and the final figures of {mode} at {corner} disagree on whether '
                        f'{len(endpoints)} {name} endpoints are timed, such as {endpoints[0]}')
    for (mode, corner), endpoints in sorted(unsigned.items()):
        failures.append(f"sign-off's timing of {mode} at {corner} lacks {len(endpoints)} endpoints that the final "
                        f"figures time, such as {sorted(endpoints)[0]}")
    if not timed:
        failures.append('no endpoint falls in a class, so there is no loss to give')

    if timed:
        lines = text_report(near, timed, sessions, corners, databases, margins, repaired, arguments.run)
        if late is not None:
            lines += ['', f'Late stage: loss of the final figures to sign-off at every register and macro pin '
                          f'within {WINDOW:g} ps of the late margin, over both modes at {" and ".join(corners)}, and '
                          f'the margin that it calls for (largest loss + {ALLOWANCE:g} ps, rounded up)', '']
            lines += text_lines(LATE_VIEW_HEADER, late_view_rows(late), range(0, 6))
        print('\n'.join(lines))
        if arguments.out:
            with open(arguments.out, 'w') as handle:
                handle.write('\n'.join(lines) + '\n')
        if arguments.rst:
            with open(arguments.rst, 'w') as handle:
                rst = rst_report(near, timed, sessions, corners, databases, margins, repaired, arguments.run,
                                 os.path.basename(arguments.rst))
                if late is not None:
                    rst += [''] + wrap(f'The late stage\'s final view is the final figures, which time the layout '
                                       f'as the late stage does. Its loss to sign-off over every register and '
                                       f'macro pin that it leaves within {WINDOW:g} ps of the late margin, in '
                                       f'both modes at {" and ".join(corners)}, is given below with the margin '
                                       f'that it calls for.') + ['']
                    rst += rst_lines(LATE_VIEW_HEADER, late_view_rows(late))
                handle.write('\n'.join(rst) + '\n')

    for failure in failures:
        print(f'hold correlation: FAIL {failure}')
    counted = len({entry['endpoint'] for entries in near.values() for entry in entries})
    short = [row[0] for row in margin_rows(near, margins, corners, repaired) if row[-1] == 'no']
    if late is not None and late_margin < late['rule']:
        short.append('late stage')
    print(f"hold correlation: {'FAIL' if failures else 'PASS'}, {counted} endpoints near their margin in "
          f"{len({key[0] for key in near})} classes, {len(sessions)} modes and corners; margins under the rule: "
          f"{', '.join(short) or 'none'}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
