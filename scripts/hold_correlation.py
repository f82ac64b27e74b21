#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_correlation.py : hold slack lost between repair views and final figures
# ------------------------------------------------------------------------------

import argparse
import math
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_triage import CLASSES, MODES, classify
from targets import FiguresError, read_figures, require

VIEWS           = ('tree', 'route')
VIEW_TEXT       = {'tree': 'tree stage, placement estimates', 'route': 'global route stage, global routes'}
CORNERS         = ('SS', 'TT', 'FF')
PERCENTILES     = (10, 50, 90)
LIMITS          = (5.0, 10.0)   # ps, losses counted above each
WORST_COUNT     = 10
RST_WORST_COUNT = 5

# An endpoint near the margin is one that a view leaves within about 10 ps of
# the flow's repair margins. Its loss is what a margin must cover, where an
# endpoint with more slack in hand loses more but needs no repair.
NEAR_MARGIN = 20.0   # ps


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


def check_views(final, views):
    """Every view covers the final figures' modes and corners, each view on a database of its own."""
    for mode in MODES:
        if (mode, 'FF') not in final:
            raise FiguresError(f'no final figures of {mode} at FF')
    reference = final[('func', 'FF')]
    for section in ('cells', 'sinks'):
        require(reference, section)
    for figures in final.values():
        if figures['endpoints'].keys() != reference['endpoints'].keys():
            raise FiguresError(f"{figures['path']} lists other endpoints than {reference['path']}")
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


def absent_endpoints(final, views):
    """Endpoints of the final figures that a view lacks, and ones that it lists besides."""
    reference = final[('func', 'FF')]['endpoints'].keys()
    failures = []
    absent = set()
    for view, sessions in views.items():
        for (mode, corner), figures in sorted(sessions.items()):
            missing = sorted(reference - figures['endpoints'].keys())
            extra = sorted(figures['endpoints'].keys() - reference)
            if missing:
                failures.append(f'the {view} figures of {mode} at {corner} lack {len(missing)} of the final '
                                f'endpoints, such as {missing[0]}')
                absent.update(missing)
            if extra:
                failures.append(f'the {view} figures of {mode} at {corner} list {len(extra)} endpoints that the final '
                                f'figures do not, such as {extra[0]}')
    return absent, failures


# ------------------------------------------------------------------------------
# Losses
# ------------------------------------------------------------------------------

def losses(final, views, classes, absent):
    """Every classed endpoint timed in a view and at the end, by view, class, mode and corner. A path that one
    of the two times and the other does not is counted apart."""
    found = {}
    one_sided = {}
    for view, sessions in views.items():
        for (mode, corner), figures in sessions.items():
            final_paths = final[(mode, corner)]['endpoints']
            for endpoint, name in classes.items():
                if name == 'untimed' or endpoint in absent:
                    continue
                repair = figures['endpoints'][endpoint]['slack']
                end = final_paths[endpoint]['slack']
                if repair is None and end is None:
                    continue
                key = (view, name, mode, corner)
                if repair is None or end is None:
                    one_sided.setdefault(key, []).append(endpoint)
                    continue
                found.setdefault(key, []).append((repair - end, endpoint, repair, end))
    return found, one_sided


def signoff_losses(final, views, classes, absent, signoff):
    """As losses(), against sign-off's own slack, with the final figures less sign-off's as a further view.
    A classed endpoint that the final figures time and sign-off does not fails."""
    found = {}
    failures = []
    for (mode, corner), slacks in signoff.items():
        final_paths = final[(mode, corner)]['endpoints']
        missing = [endpoint for endpoint, name in classes.items()
                   if name != 'untimed' and endpoint not in absent and final_paths[endpoint]['slack'] is not None
                   and endpoint not in slacks]
        if missing:
            failures.append(f"sign-off's timing of {mode} at {corner} lacks {len(missing)} endpoints that the "
                            f"final figures time, such as {sorted(missing)[0]}")
        sources = dict(views, final={(mode, corner): final[(mode, corner)]})
        for view, sessions in sources.items():
            paths = sessions[(mode, corner)]['endpoints']
            for endpoint, name in classes.items():
                if name == 'untimed' or endpoint in absent or endpoint not in slacks:
                    continue
                slack = paths[endpoint]['slack']
                if slack is not None:
                    found.setdefault((view, name, mode, corner), []).append(
                        (slack - slacks[endpoint], endpoint, slack, slacks[endpoint]))
    return found, failures


def percentile(ordered, share):
    """Linear between the two nearest ranks."""
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(entries):
    ordered = sorted(entry[0] for entry in entries)
    figures = {'count': len(ordered), 'min': ordered[0], 'max': ordered[-1]}
    for share in PERCENTILES:
        figures[f'p{share}'] = percentile(ordered, share)
    for limit in LIMITS:
        figures[f'over{limit:g}'] = sum(1 for value in ordered if value > limit)
    return figures


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

HEADER = (['View', 'Class', 'Mode', 'Corner', 'Endpoints', 'Min'] + [f'P{share}' for share in PERCENTILES] +
          ['Max'] + [f'>{limit:g} ps' for limit in LIMITS])


def number(value):
    return 'n/a' if value is None else f'{value:+.1f}'


def distribution_rows(found, sessions, views):
    rows = []
    for view in views:
        for name in CLASSES:
            for mode, corner in sessions:
                entries = found.get((view, name, mode, corner))
                if not entries:
                    rows.append([view, name, mode, corner, '0'] + ['n/a'] * (len(HEADER) - 5))
                    continue
                figures = distribution(entries)
                rows.append([view, name, mode, corner, f"{figures['count']:,}", number(figures['min'])] +
                            [number(figures[f'p{share}']) for share in PERCENTILES] + [number(figures['max'])] +
                            [f"{figures[f'over{limit:g}']:,}" for limit in LIMITS])
    return rows


def margin_header(views):
    header = ['Class', 'Corner']
    for view in views:
        header += [f'{view.capitalize()} max', f'{view.capitalize()} near', f'{view.capitalize()} near max']
    return header


def margin_rows(found, corners, views):
    """The largest loss of a class at a corner over both modes, of all its endpoints and of those near the
    margin."""
    rows = []
    for name in CLASSES:
        for corner in corners:
            line = [name, corner]
            for view in views:
                entries = [entry for mode in MODES for entry in found.get((view, name, mode, corner), [])]
                near = [entry[0] for entry in entries if entry[2] < NEAR_MARGIN]
                line += [number(max(entry[0] for entry in entries)) if entries else 'n/a', f'{len(near):,}',
                         number(max(near)) if near else 'n/a']
            rows.append(line)
    return rows


def worst_entries(found, view, count, near):
    """The largest losses, each endpoint once. An endpoint that loses as much in both modes is given as
    timed in both."""
    entries = [(loss, endpoint, repair, end, name, mode, corner)
               for (entry_view, name, mode, corner), values in found.items() if entry_view == view
               for loss, endpoint, repair, end in values if not near or repair < NEAR_MARGIN]
    entries.sort(key=lambda entry: (-entry[0], entry[1], entry[5], entry[6]))
    chosen = {}
    for entry in entries:
        if entry[1] not in chosen:
            chosen[entry[1]] = entry
        elif chosen[entry[1]][5] != entry[5] and f'{entry[0]:.1f}' == f'{chosen[entry[1]][0]:.1f}' \
                and chosen[entry[1]][6] == entry[6]:
            chosen[entry[1]] = chosen[entry[1]][:5] + ('both',) + chosen[entry[1]][6:]
    return list(chosen.values())[:count]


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


def worst_rows(found, view, count, near=False):
    return [[f'{loss:+.1f}', f'{repair:+.1f}', f'{end:+.1f}', name, mode, corner, endpoint]
            for loss, endpoint, repair, end, name, mode, corner in worst_entries(found, view, count, near)]


WORST_HEADER = ['Loss', 'Repair', 'Final', 'Class', 'Mode', 'Corner', 'Endpoint']


def text_report(found, sessions, corners, databases, run):
    lines = [f'Hold correlation of run {run}: slack in ps, loss = repair view less final figures']
    for view in VIEWS:
        lines.append(f'{view} view: {databases[view]} ({VIEW_TEXT[view]})')
    lines.append(f"final: {databases['final']} (extracted parasitics)")
    lines += [''] + text_lines(HEADER, distribution_rows(found, sessions, VIEWS), range(4, len(HEADER)))
    lines += ['', f'Largest loss per class and corner over both modes, of all endpoints and of the endpoints near '
                  f'the margin (below {NEAR_MARGIN:g} ps in the view), with their count', '']
    header = margin_header(VIEWS)
    lines += text_lines(header, margin_rows(found, corners, VIEWS), range(2, len(header)))
    for view in VIEWS:
        for near, title in ((False, 'all endpoints'), (True, 'endpoints near the margin')):
            lines += ['', f'Largest losses from the {view} view, {title}', '']
            lines += text_lines(WORST_HEADER, worst_rows(found, view, WORST_COUNT, near), range(3))
    return lines


SIGNOFF_VIEWS = VIEWS + ('final',)


def signoff_text(to_signoff, sessions, corners):
    lines = ['', "Loss to sign-off's own slack (view less sign-off), and the final figures less sign-off", '']
    lines += text_lines(HEADER, distribution_rows(to_signoff, sessions, SIGNOFF_VIEWS), range(4, len(HEADER)))
    lines += ['', f"Largest loss to sign-off per class and corner over both modes, of all endpoints and of the "
                  f"endpoints near the margin (below {NEAR_MARGIN:g} ps in the view)", '']
    header = margin_header(VIEWS)
    lines += text_lines(header, margin_rows(to_signoff, corners, VIEWS), range(2, len(header)))
    return lines


def signoff_rst(to_signoff, sessions, corners):
    text = (f"The same endpoints against sign-off's own slack, read from its timing report of each mode and "
            f"corner, are given below: the loss from each view to sign-off, and the final figures less "
            f"sign-off's, which shows what the project's extraction and timer differ from sign-off's.")
    lines = textwrap.wrap(text, 100) + ['']
    for view in SIGNOFF_VIEWS:
        rows = [row[1:] for row in distribution_rows(to_signoff, sessions, (view,))]
        title = 'final figures less sign-off' if view == 'final' else f'loss from the {view} view to sign-off'
        lines += [f'The {title} is given below by class, mode and corner.', '']
        lines += rst_lines(HEADER[1:], rows) + ['']
    lines += textwrap.wrap(f'The largest loss to sign-off of each class at each corner over both modes, of all '
                           f'its endpoints and of those that the view left below {NEAR_MARGIN:g} ps, is given '
                           f'below.', 100) + ['']
    lines += rst_lines(margin_header(VIEWS), margin_rows(to_signoff, corners, VIEWS)) + ['']
    return lines


def rst_report(found, sessions, corners, databases, run, name, to_signoff):
    corner_text = ' and '.join(corners)
    introduction = (
        f'The hold correlation of run {run} times every endpoint of the hold triage in each mode at '
        f'{corner_text} in two views of the layout flow, each with its mode\'s own constraints. The tree view is '
        f'the tree stage\'s database after its repair ({os.path.basename(databases["tree"])}) with placement '
        f'estimates and clock wires on M5. The route view is the global route stage\'s database '
        f'({os.path.basename(databases["route"])}) with parasitics from its global routes. The final figures are '
        f'those of the hold triage ({os.path.basename(databases["final"])} with its extracted parasitics). The loss '
        f'of an endpoint is its slack in a view less its final slack, in ps, and a positive loss is slack that was '
        f'lost after that view. Percentiles are interpolated between ranks.')
    lines = ['.. ' + '-' * 77, f'.. {name} : hold slack lost by class, written by make correlation',
             '.. ' + '-' * 77, '']
    lines += textwrap.wrap(introduction, 100) + ['']
    for view in VIEWS:
        rows = [row[1:] for row in distribution_rows(found, sessions, (view,))]
        lines += [f'The loss from the {view} view ({VIEW_TEXT[view]}) is given below by class, mode and corner.', '']
        lines += rst_lines(HEADER[1:], rows) + ['']
    margins = (
        f'The largest loss of each class at each corner over both modes is given below, of all its endpoints '
        f'(max) and of the endpoints that the view left below {NEAR_MARGIN:g} ps, within 10 ps of the repair '
        f'margin (near, with their count). A repair margin of the largest loss would have kept every endpoint of '
        f'the class met in the final figures.')
    lines += textwrap.wrap(margins, 100) + ['']
    lines += rst_lines(margin_header(VIEWS), margin_rows(found, corners, VIEWS)) + ['']
    for view in VIEWS:
        for near, title in ((False, ''), (True, ' near the margin')):
            lines += textwrap.wrap(f'The endpoints{title} that lost most from the {view} view are listed below, '
                                   f'with the loss and the slack in the view and at the end.', 100) + ['']
            for loss, repair, end, class_name, mode, corner, endpoint in worst_rows(found, view, RST_WORST_COUNT,
                                                                                   near):
                modes = 'both modes' if mode == 'both' else mode
                lines.append(f'* {loss} ({repair} to {end}), {class_name}, {modes} at {corner}: ``{endpoint}``')
            lines.append('')
    lines += signoff_rst(to_signoff, sessions, corners)
    lines += textwrap.wrap('This file was written by ``scripts/hold_correlation.py`` (``make correlation``).', 100)
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Hold slack of the triage\'s endpoints lost between the flow\'s '
                                                 'repair views and the final figures, by class, mode and corner')
    parser.add_argument('--final', action='append', required=True,
                        help='final figures of one mode and corner, with the hold-repair cells')
    parser.add_argument('--tree', action='append', required=True,
                        help='figures of the tree stage\'s repaired database on placement estimates')
    parser.add_argument('--route', action='append', required=True,
                        help='figures of the global route stage\'s database on its global routes')
    parser.add_argument('--signoff-timing', required=True,
                        help="sign-off's timing folder of the same layout, with MODE/CORNER/sta.tsv")
    parser.add_argument('--run', required=True, help='the run that built the layout')
    parser.add_argument('--out', help='the tables as text')
    parser.add_argument('--rst', help='the tables as reStructuredText, for a run record to include')
    arguments = parser.parse_args()

    try:
        final = read_view(arguments.final, 'final')
        views = {'tree': read_view(arguments.tree, 'tree'), 'route': read_view(arguments.route, 'route')}
        databases = check_views(final, views)
        corners = sorted({corner for _, corner in final}, key=CORNERS.index)
        classes, _, misfits = classify(final, corners)
        signoff = read_signoff(arguments.signoff_timing, sorted(final))
    except FiguresError as error:
        print(f'hold correlation: FAIL {error}')
        return 1

    sessions = [(mode, corner) for mode in MODES for corner in corners]
    absent, failures = absent_endpoints(final, views)
    found, one_sided = losses(final, views, classes, absent)
    to_signoff, signoff_failures = signoff_losses(final, views, classes, absent, signoff)
    failures += signoff_failures
    for endpoint, start, matches in misfits:
        failures.append(f"{endpoint} from {start} matches {len(matches)} classes ({', '.join(matches) or 'none'})")
    for (view, name, mode, corner), endpoints in sorted(one_sided.items()):
        failures.append(f'the {view} figures and the final figures of {mode} at {corner} disagree on whether '
                        f'{len(endpoints)} {name} endpoints are timed, such as {endpoints[0]}')
    if not found:
        failures.append('no endpoint falls in a class, so there is no loss to give')

    if found:
        lines = text_report(found, sessions, corners, databases, arguments.run)
        lines += signoff_text(to_signoff, sessions, corners)
        print('\n'.join(lines))
        if arguments.out:
            with open(arguments.out, 'w') as handle:
                handle.write('\n'.join(lines) + '\n')
        if arguments.rst:
            with open(arguments.rst, 'w') as handle:
                handle.write('\n'.join(rst_report(found, sessions, corners, databases, arguments.run,
                                                  os.path.basename(arguments.rst), to_signoff)) + '\n')

    for failure in failures:
        print(f'hold correlation: FAIL {failure}')
    counted = len({entry[1] for values in found.values() for entry in values})
    print(f"hold correlation: {'FAIL' if failures else 'PASS'}, {counted} endpoints in "
          f"{len({key[1] for key in found})} classes, {len(sessions)} modes and corners")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
