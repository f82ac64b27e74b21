#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_area.py : hold-repair area by class, stage and sign-off slack
# ------------------------------------------------------------------------------

import argparse
import functools
import os
import re
import sys
import textwrap
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_correlation import rst_lines, text_lines
from hold_triage import MODES, ROWS, check_sessions, classify, read_sessions
from targets import FiguresError, number

CORNERS          = ('SS', 'TT', 'FF')
FIGURES_CORNERS  = ('SS', 'FF')
STAGES           = ('tree', 'global route')
BINS             = ((None, 5.0, 'Under 5 ps'), (5.0, 10.0, '5 to 10 ps'), (10.0, 20.0, '10 to 20 ps'),
                    (20.0, None, '20 ps and more'))
UNLISTED         = len(BINS)
MARGIN           = 6.0    # ps past the constraints' hold uncertainty
HOLD_UNCERTAINTY = 10.0   # ps, held by the constraints
HOLD_ROLES       = ('hold', 'output hold')
TIE              = 0.0005 # ps, slacks taken as equal
RECORD           = re.compile(r'^[a-z_]+(\t|$)')
wrap             = functools.partial(textwrap.wrap, width=100, break_on_hyphens=False)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_signoff(path):
    """Sign-off's hold slack in ps of every endpoint that one of its sessions times. The file must end with its
    end line, and its own worst hold slack must be that of the endpoints read, so that a file cut short fails."""
    try:
        handle = open(path)
    except OSError as error:
        raise FiguresError(f'cannot read {path}: {error.strerror}') from None
    slacks = {}
    worst = None
    last = None
    counts = Counter()
    with handle:
        for count, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            fields = line.split('\t')
            last = fields
            if not RECORD.match(line):
                raise FiguresError(f'{path} line {count}: cannot read "{line[:80]}"')
            kind = fields[0]
            if kind == 'slack':
                if len(fields) != 7 or fields[1] not in ('max', 'min') or fields[3] not in ('0', '1') or not fields[5]:
                    raise FiguresError(f'{path} line {count}: cannot read "{line[:80]}"')
                if fields[1] == 'max':
                    continue
                if fields[2] not in HOLD_ROLES:
                    raise FiguresError(f'{path} line {count}: a hold slack of the unknown check "{fields[2]}"')
                slack = 1000.0 * number(fields[4], path, count)
                endpoint = fields[5]
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
                counts[fields[2]] += 1
            elif kind == 'worst':
                if len(fields) != 3 or fields[1] not in ('max', 'min'):
                    raise FiguresError(f'{path} line {count}: cannot read "{line[:80]}"')
                if fields[1] == 'min':
                    worst = 1000.0 * number(fields[2], path, count)
            elif kind == 'end' and len(fields) != 1:
                raise FiguresError(f'{path} line {count}: cannot read "{line[:80]}"')
    if last != ['end']:
        raise FiguresError(f'{path}: ends early, without its end line')
    if worst is None:
        raise FiguresError(f'{path}: no worst hold slack')
    if not slacks:
        raise FiguresError(f'{path}: no hold slack of any endpoint')
    if abs(min(slacks.values()) - worst) > 0.001:
        raise FiguresError(f'{path}: worst hold slack {worst:+.3f} ps, but {min(slacks.values()):+.3f} ps over its '
                           f'endpoints')
    return slacks, counts


def read_delays(path):
    """Each hold cell's larger early arc delay in ps, rise or fall, in one mode and corner."""
    try:
        handle = open(path)
    except OSError as error:
        raise FiguresError(f'cannot read {path}: {error.strerror}') from None
    session = None
    delays = {}
    done = False
    with handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if done:
                raise FiguresError(f'{path} line {count}: text after the end')
            if count == 1:
                if words[0] != 'delays' or len(words) != 5 or words[1] not in MODES or words[2] not in CORNERS:
                    raise FiguresError(f'{path}: not a file of hold cell delays')
                session = (words[1], words[2])
            elif words[0] == 'cell' and len(words) == 5:
                delays[words[1]] = max(number(words[3], path, count), number(words[4], path, count))
            elif words == ['done']:
                done = True
            else:
                raise FiguresError(f'{path} line {count}: cannot read "{line.strip()[:80]}"')
    if session is None:
        raise FiguresError(f'{path}: not a file of hold cell delays')
    if not done:
        raise FiguresError(f'{path}: ends early, the timer session did not finish')
    return session, delays


def corner_delays(sessions):
    """The larger delay of the two modes at each corner. A mode that holds a cell's input constant gives it
    no delay, so a cell without one in either mode fails."""
    delays = {}
    for corner in CORNERS:
        for mode in MODES:
            if (mode, corner) not in sessions:
                raise FiguresError(f'no hold cell delays of {mode} at {corner}, where sign-off times hold')
        names = set().union(*(sessions[(mode, corner)] for mode in MODES))
        delays[corner] = {}
        for name in names:
            values = [sessions[(mode, corner)].get(name) for mode in MODES]
            if None in values:
                raise FiguresError(f'hold cell {name} has a delay in one mode only at {corner}')
            if max(values) <= 0.0:
                raise FiguresError(f'hold cell {name} has no delay in either mode at {corner}')
            delays[corner][name] = max(values)
    return delays


def read_inputs(figures_dir, signoff_dir, delay_paths):
    final = read_sessions([os.path.join(figures_dir, f'{mode}_{corner}.txt')
                           for mode in MODES for corner in FIGURES_CORNERS], 'after')
    unrepaired = read_sessions([os.path.join(figures_dir, f'route_unrepaired_{mode}_{corner}.txt')
                                for mode in MODES for corner in FIGURES_CORNERS], 'before route')
    corners = check_sessions(final, unrepaired, 'before the global route repair')

    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            signoff[(mode, corner)] = read_signoff(os.path.join(signoff_dir, mode, corner, 'sta.tsv'))

    sessions = {}
    for path in delay_paths:
        key, values = read_delays(path)
        if key in sessions:
            raise FiguresError(f'two files of hold cell delays of {key[0]} at {key[1]}')
        sessions[key] = values
    delays = corner_delays(sessions)
    return final, unrepaired, corners, signoff, delays


# ------------------------------------------------------------------------------
# Endpoints and cells
# ------------------------------------------------------------------------------

def hold_cells(final, classes, unrepaired, delays):
    """Every hold cell with the endpoints that it reaches in any session, its area and the stage that placed
    it. A cell that the global route stage's database already holds before its repair is the tree stage's."""
    reference = final[('func', 'FF')]
    areas = {name: area for name, (_, area) in reference['cells'].items()}
    earlier = set()
    for figures in unrepaired.values():
        earlier |= set(figures['cells'])
    cells = {}
    for name in reference['buffers']:
        if name not in areas:
            raise FiguresError(f'hold-repair cell {name} is no standard cell')
        reached = set()
        for figures in final.values():
            reached |= set(figures['buffers'][name])
        if not reached:
            raise FiguresError(f'hold-repair cell {name} reaches no endpoint')
        unknown = sorted(reached - classes.keys())
        if unknown:
            raise FiguresError(f'hold-repair cell {name} reaches {unknown[0]}, which has no class')
        for corner, values in delays.items():
            if name not in values:
                raise FiguresError(f'hold-repair cell {name} has no delay at {corner}')
        cells[name] = {'reached': sorted(reached), 'area': areas[name],
                       'stage': 'tree' if name in earlier else 'global route'}
    extra = sorted(set(delays['FF']) - cells.keys())
    if extra:
        raise FiguresError(f'{len(extra)} cells with delays are no hold-repair cells of the figures, such as {extra[0]}')
    return cells


def signoff_slacks(classes, final, corners, signoff):
    """Each endpoint's sign-off slack in every session that lists it. A session may leave out an endpoint only
    where the layout tool's figures of that mode time no hold path to it either."""
    slacks = {}
    unlisted = Counter()
    for endpoint in classes:
        listed = {}
        for (mode, corner), (session, _) in signoff.items():
            if endpoint in session:
                listed[(mode, corner)] = session[endpoint]
                continue
            timed = [other for other in corners if final[(mode, other)]['endpoints'][endpoint]['slack'] is not None]
            if timed:
                raise FiguresError(f'sign-off has no hold slack of {endpoint} in {mode} at {corner}, where the '
                                   f'layout tool times it at {timed[0]}')
            unlisted[(mode, corner)] += 1
        slacks[endpoint] = listed
    return slacks, unlisted


def worst_session(listed):
    """The lowest slack of an endpoint and the sessions that give it, or None where no session lists it. The
    modes often tie at a corner, since most hold paths are the same in both."""
    if not listed:
        return None
    lowest = min(listed.values())
    tied = sorted((key for key, slack in listed.items() if slack - lowest < TIE),
                  key=lambda key: (CORNERS.index(key[1]), MODES.index(key[0])))
    if len({corner for _, corner in tied}) == 1:
        return lowest, f"{' and '.join(mode for mode, _ in tied)} {tied[0][1]}"
    return lowest, ', '.join(f'{mode} {corner}' for mode, corner in tied)


def bin_of(worst):
    if worst is None:
        return UNLISTED
    for index, (low, high, _) in enumerate(BINS):
        if (low is None or worst[0] >= low) and (high is None or worst[0] < high):
            return index


# ------------------------------------------------------------------------------
# Recoverable cells
# ------------------------------------------------------------------------------

def recoverable_cells(cells, slacks, delays, margin):
    """The hold cells that could go while every endpoint they reach keeps at least the margin in every
    sign-off session. Each endpoint takes its cells off by descending delay at FF and stops at the first
    one that would take a session under the margin; each cell's delay is counted in full against every
    session, as if it sat on the worst path. A cell goes only where every endpoint it reaches lets it go,
    and a cell that one endpoint refuses stays for all of them, which frees the others to try again."""
    on = {}
    for name, cell in cells.items():
        for endpoint in cell['reached']:
            on.setdefault(endpoint, []).append(name)
    for names in on.values():
        names.sort(key=lambda name: (-delays['FF'][name], name))

    kept = set()
    while True:
        allowed = {}
        for endpoint, names in on.items():
            listed = slacks[endpoint]
            taken = set()
            removed = dict.fromkeys(listed, 0.0)
            for name in names:
                if name in kept or not listed:
                    continue
                if any(slack - removed[key] - delays[key[1]][name] < margin for key, slack in listed.items()):
                    break
                for key in listed:
                    removed[key] += delays[key[1]][name]
                taken.add(name)
            allowed[endpoint] = taken
        refused = {name for name, cell in cells.items() if name not in kept
                   and any(name in allowed[endpoint] for endpoint in cell['reached'])
                   and not all(name in allowed[endpoint] for endpoint in cell['reached'])}
        if not refused:
            break
        kept |= refused
    removable = {name for name, cell in cells.items()
                 if all(name in allowed[endpoint] for endpoint in cell['reached'])}

    # Every endpoint at or above the margin without them
    for endpoint, names in on.items():
        for (mode, corner), slack in slacks[endpoint].items():
            left = slack - sum(delays[corner][name] for name in names if name in removable)
            if left < margin - 1e-6:
                raise FiguresError(f'{endpoint} would be left at {left:+.3f} ps in {mode} at {corner}, under the '
                                   f'margin')
    return removable


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def empty_row():
    return {'endpoints': [set() for _ in range(UNLISTED + 1)], 'cells': [set() for _ in range(UNLISTED + 1)],
            'area': [0.0] * (UNLISTED + 1), 'recoverable': set(), 'recoverable_area': 0.0}


def gather(cells, classes, worst, removable):
    """Per class and stage, and in all, the endpoints, cells and shared area in each slack bin."""
    keys = [(name, stage) for name in ROWS for stage in STAGES] + [('all', stage) for stage in STAGES] + \
           [('all', 'both')]
    rows = {key: empty_row() for key in keys}
    for name, cell in cells.items():
        share = cell['area'] / len(cell['reached'])
        for endpoint in cell['reached']:
            index = bin_of(worst[endpoint])
            for key in ((classes[endpoint], cell['stage']), ('all', cell['stage']), ('all', 'both')):
                row = rows[key]
                row['endpoints'][index].add(endpoint)
                row['cells'][index].add(name)
                row['area'][index] += share
                if name in removable:
                    row['recoverable'].add(name)
                    row['recoverable_area'] += share
    return rows


def union(sets):
    return set().union(*sets)


def plural(count, noun):
    if count == 0:
        return f'No {noun} has'
    if count == 1:
        return f'One {noun} has'
    return f'{count:,} {noun}s have'


def bin_text(endpoints, names, area):
    return f'{len(endpoints):,} / {len(names):,} / {area:.1f}'


def most_often(endpoints, worst):
    sessions = Counter(worst[endpoint][1] for endpoint in endpoints if worst[endpoint] is not None)
    if not sessions:
        return '-'
    session, count = sessions.most_common(1)[0]
    return f'{session}, {100.0 * count / sum(sessions.values()):.0f}%'


def slack_table(rows, worst):
    header = ['Class', 'Stage'] + [text for _, _, text in BINS] + ['No slack', 'All', 'Worst most often']
    body = []
    for key, row in rows.items():
        if key[0] != 'all' and not any(row['endpoints']):
            continue
        line = list(key)
        for index in range(UNLISTED + 1):
            line.append(bin_text(row['endpoints'][index], row['cells'][index], row['area'][index]))
        endpoints = union(row['endpoints'])
        line.append(bin_text(endpoints, union(row['cells']), sum(row['area'])))
        line.append(most_often(endpoints, worst))
        body.append(line)
    return header, body


def recovery_table(rows):
    header = ['Class', 'Stage', 'Cells', 'Area um2', 'Cells that can go', 'Area um2 that can go', 'Share']
    body = []
    for key, row in rows.items():
        if key[0] != 'all' and not any(row['endpoints']):
            continue
        area = sum(row['area'])
        share = 100.0 * row['recoverable_area'] / area if area else 0.0
        body.append(list(key) + [f"{len(union(row['cells'])):,}", f'{area:.1f}', f"{len(row['recoverable']):,}",
                                 f"{row['recoverable_area']:.1f}", f'{share:.1f}%'])
    return header, body


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(final, cells, classes, worst, signoff, unlisted, rows, removable, margin, standard_area):
    """Text and reStructuredText of both tables with their notes."""
    total = sum(cell['area'] for cell in cells.values())
    recovered = sum(cells[name]['area'] for name in removable)
    left = total - recovered
    tree = [name for name, cell in cells.items() if cell['stage'] == 'tree']
    never = sorted(endpoint for endpoint in classes if worst[endpoint] is None)
    under = sum(1 for endpoint in classes if worst[endpoint] is not None and worst[endpoint][0] < margin)
    database = final[('func', 'FF')]['database']

    coverage = []
    for mode in MODES:
        session, counts = signoff[(mode, 'FF')]
        listed = sum(1 for endpoint in classes if endpoint in session)
        coverage.append(f"In {mode} at FF sign-off lists {len(session):,} endpoints with a hold check "
                        f"({counts['hold']:,} pins and {counts['output hold']:,} output ports), {listed:,} of the "
                        f"{len(classes):,} repaired endpoints among them.")
    for (mode, corner), count in sorted(unlisted.items(), key=lambda item: (MODES.index(item[0][0]),
                                                                           CORNERS.index(item[0][1]))):
        coverage.append(f"In {mode} at {corner} {count:,} repaired endpoints are not listed, and the layout tool's "
                        f"figures of {mode} time no hold path to them either.")
    if never:
        coverage.append(f"{len(never):,} repaired endpoints have no sign-off slack in any mode or corner, and the "
                        f"layout tool's figures time no hold path to them either, such as {never[0]}.")
    else:
        coverage.append('Every repaired endpoint has a sign-off slack in at least one mode.')

    introduction = (
        f'The layout {database} holds {len(cells):,} hold-repair cells of {total:.1f} um2, '
        f'{100.0 * total / standard_area:.2f}% of the {standard_area:,.1f} um2 of standard cells. The tree stage '
        f'placed {len(tree):,} of them and the global route stage {len(cells) - len(tree):,}. Each repaired '
        f'endpoint is binned by its lowest sign-off hold slack over func and shift at SS, TT and FF, and each bin '
        f'gives the endpoints, the cells that reach them and their area in um2. A cell that reaches several '
        f'endpoints is shared out between them, as in the hold triage. An endpoint with cells of both stages counts '
        f'in both rows, and a cell whose endpoints fall in several bins counts in each.')
    method = (
        f'A late hold repair timed on the extracted layout needs each endpoint to keep {margin:.1f} ps of sign-off '
        f'slack, past the {HOLD_UNCERTAINTY:.0f} ps hold uncertainty that the constraints already hold. Each '
        f'endpoint takes its hold cells off in order of descending delay at FF, and stops where the next one would '
        f'leave it under {margin:.1f} ps in any mode and corner, with the own delay of every cell taken off '
        f'subtracted in full (its larger early arc delay at that corner on the SPEF view, over both modes and '
        f'before the 5% derate). '
        f'A cell that reaches several endpoints goes only where each of them lets it go.')
    summary = (f'{len(removable):,} cells and {recovered:.1f} um2 can go, which leaves {left:.1f} um2 of hold-repair '
               f'cells, {100.0 * left / (standard_area - recovered):.2f}% of the standard-cell area less those '
               f"cells. {plural(under, 'repaired endpoint')} sign-off slack under {margin:.1f} ps.")

    header, body = slack_table(rows, worst)
    recovery_header, recovery_body = recovery_table(rows)
    text = wrap(introduction) + [''] + text_lines(header, body, range(2, len(header) - 1)) + [''] + wrap(method) + \
        [''] + text_lines(recovery_header, recovery_body, range(2, len(recovery_header))) + [''] + wrap(summary) + \
        [''] + coverage
    rst = ['.. ' + '-' * 77, '.. hold_area.rst : hold-repair area by sign-off slack, written by hold_area.py',
           '.. ' + '-' * 77, ''] + wrap(introduction) + [''] + rst_lines(header, body) + [''] + wrap(method) + \
        [''] + rst_lines(recovery_header, recovery_body) + [''] + wrap(summary) + [''] + \
        [f'* {line}' for line in coverage]
    verdict = (f'hold area: PASS, {len(cells)} hold-repair cells, {total:.1f} um2, {len(removable)} cells and '
               f'{recovered:.1f} um2 can go at {margin:.1f} ps, layout {database}')
    return text, rst, verdict


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Hold-repair area by class, placing stage and sign-off hold slack, '
                                                 'and the area that a late repair could take back')
    parser.add_argument('--figures-dir', required=True,
                        help='timer figures of the layout, with MODE_CORNER.txt and route_unrepaired_MODE_CORNER.txt')
    parser.add_argument('--signoff-timing', required=True,
                        help="sign-off's timing folder of the same layout, with MODE/CORNER/sta.tsv")
    parser.add_argument('--spef-delays', action='append', required=True,
                        help='delays of the hold cells in one mode and corner on the SPEF view, one file for each '
                             'mode at SS, TT and FF')
    parser.add_argument('--margin', type=float, default=MARGIN,
                        help='sign-off hold slack in ps that every endpoint keeps after cells are taken out')
    parser.add_argument('--out', help='the tables as text')
    parser.add_argument('--rst', help='the tables as reStructuredText, for a run record to include')
    arguments = parser.parse_args()

    try:
        final, unrepaired, corners, signoff, delays = read_inputs(arguments.figures_dir, arguments.signoff_timing,
                                                                   arguments.spef_delays)
        classes, _, misfits = classify(final, corners)
        if misfits:
            endpoint, start, matches = misfits[0]
            raise FiguresError(f'{len(misfits)} endpoints match no class or two, such as {endpoint} from {start} '
                               f"({', '.join(matches) or 'none'})")
        cells = hold_cells(final, classes, unrepaired, delays)
        slacks, unlisted = signoff_slacks(classes, final, corners, signoff)
        worst = {endpoint: worst_session(listed) for endpoint, listed in slacks.items()}
        removable = recoverable_cells(cells, slacks, delays, arguments.margin)
        rows = gather(cells, classes, worst, removable)
        standard_area = final[('func', 'FF')]['categories']['standard'][1]
        text, rst, verdict = report(final, cells, classes, worst, signoff, unlisted, rows, removable,
                                    arguments.margin, standard_area)
    except FiguresError as error:
        print(f'hold area: FAIL {error}')
        return 1

    print('\n'.join(text))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(text + ['', verdict]) + '\n')
    if arguments.rst:
        with open(arguments.rst, 'w') as handle:
            handle.write('\n'.join(rst) + '\n')
    print(verdict)
    return 0


if __name__ == '__main__':
    sys.exit(main())
