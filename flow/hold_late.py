#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_late.py : hold repair on the routed layout, pass by pass
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
from targets import FiguresError, read_figures, require

MODES    = ('func', 'shift')
CORNERS  = ('SS', 'TT', 'FF')
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT     = os.path.dirname(FLOW_DIR)


class StageError(Exception):
    pass


def run(command, log, environment=None):
    """One tool session, its output in a log; a failed session stops the stage."""
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise StageError(f"{' '.join(command[:2])} failed, log {log}:\n" + '\n'.join(tail))


def done(path):
    return os.path.exists(path)


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def write_def(args, database, def_file):
    if done(def_file):
        return
    run(shlex.split(args.layout) + [os.path.join(FLOW_DIR, 'write_views.tcl')], def_file + '.log',
        {'VIEW_ODB': database, 'VIEW_DEF': def_file + '.tmp', 'VIEW_VERILOG': ''})
    os.replace(def_file + '.tmp', def_file)


def extract(args, def_file, spef):
    """Sign-off's extraction of the pass's layout, as the SPEF view is made."""
    if done(spef):
        return
    run(shlex.split(args.extractor) + [os.path.join(FLOW_DIR, 'view_spef.tcl')], spef + '.log',
        {'VIEW_LEFS': args.lefs, 'VIEW_DEF': def_file, 'PLATFORM_DIR': args.platform, 'VIEW_OUT': spef + '.tmp'})
    with open(spef + '.tmp') as handle:
        if not any(line.startswith('*D_NET') for line in handle):
            raise StageError(f'{spef}.tmp holds no net')
    os.replace(spef + '.tmp', spef)


def pick_references(args, def_file, spef, folder):
    """The registers from which sign-off's timer counts the port budgets in each mode and corner, each in a
    session of its own, side by side."""
    os.makedirs(folder, exist_ok=True)
    running = []
    for mode, corner in SESSIONS:
        out = os.path.join(folder, f'references_{mode}_{corner}.txt')
        if done(out):
            continue
        environment = dict(os.environ, REFERENCE_LIBERTY=args.reference_liberty[corner], REFERENCE_LEFS=args.lefs,
                           REFERENCE_DEF=def_file, REFERENCE_SPEF=spef, REFERENCE_SDC=args.sdc[mode],
                           REFERENCE_OUT=out + '.tmp')
        log = open(out[:-4] + '.log', 'w')
        command = shlex.split(args.reference_session) + [os.path.join(FLOW_DIR, 'port_reference.tcl')]
        running.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), out, log))
    failed = []
    for process, out, log in running:
        process.wait()
        log.close()
        if process.returncode != 0 or not done(out + '.tmp'):
            failed.append(out[:-4] + '.log')
        else:
            os.replace(out + '.tmp', out)
    if failed:
        raise StageError(f"reference sessions failed: {', '.join(failed)}")


def time_sessions(args, database, spef, folder):
    """Every endpoint's hold and setup slack in each mode and corner, each in a session of its own, side by
    side."""
    os.makedirs(folder, exist_ok=True)
    running = []
    for mode, corner in SESSIONS:
        out = os.path.join(folder, f'{mode}_{corner}.txt')
        if done(out):
            continue
        environment = dict(os.environ, FIGURES_MODE=mode, FIGURES_CORNER=corner,
                           FIGURES_LIBERTY=args.liberty[corner], FIGURES_DB=database, FIGURES_LEFS=args.lefs,
                           FIGURES_SPEF=spef, FIGURES_SDC=args.sdc[mode], FIGURES_TREES='', FIGURES_HOLD_CELLS='',
                           FIGURES_ENDPOINTS='all', FIGURES_SETUP=str(args.guard + args.delay),
                           FIGURES_OUT=out + '.tmp', TIMER_TOOL_HOOKS=args.timer_hooks, PLATFORM_DIR=args.platform,
                           FIGURES_REFERENCES=os.path.join(folder, f'references_{mode}_{corner}.txt'))
        log = open(out[:-4] + '.log', 'w')
        command = shlex.split(args.session) + [os.path.join(ROOT, 'scripts', 'timing_figures.tcl')]
        running.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), out, log))
    failed = []
    for process, out, log in running:
        process.wait()
        log.close()
        if process.returncode != 0:
            failed.append(out[:-4] + '.log')
        else:
            os.replace(out + '.tmp', out)
    if failed:
        raise StageError(f"timer sessions failed: {', '.join(failed)}")
    views = {}
    for mode, corner in SESSIONS:
        figures = read_figures(os.path.join(folder, f'{mode}_{corner}.txt'))
        require(figures, 'endpoints')
        require(figures, 'setup')
        views[(mode, corner)] = figures
    return views


# ------------------------------------------------------------------------------
# Decisions
# ------------------------------------------------------------------------------

def worst(views, endpoint, key):
    """Lowest slack of an endpoint over the sessions, with the session, or None."""
    found = []
    for session, figures in views.items():
        if key == 'hold':
            path = figures['endpoints'].get(endpoint)
            slack = None if path is None else path['slack']
        else:
            slack = figures['setup'].get(endpoint)
        if slack is not None:
            found.append((slack, f'{session[0]} {session[1]}'))
    return min(found) if found else None


def read_cells(path):
    """The late cells as a dict of name to (pass, endpoint)."""
    cells = {}
    if not done(path):
        return cells
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise StageError(f'{path} line {count}: cannot read "{line.strip()}"')
            cells[words[0]] = (int(words[1]), words[2])
    return cells


def decide(args, number, views, cells, blocked):
    """Take-backs and new cells of a pass, with the endpoints that cannot be padded."""
    reference = views[('func', 'FF')]
    masters = {name: master for name, (master, _) in reference['cells'].items()}
    macros = set(reference['macros'])
    notes = []

    # Setup guard on the last pass's cells
    removals = set()
    last = {name: endpoint for name, (made, endpoint) in cells.items() if made == number - 1}
    on_path = {}
    for figures in views.values():
        for endpoint, path_cells in figures['setup_paths'].items():
            slack = figures['setup'][endpoint]
            if slack < args.guard:
                for cell in path_cells:
                    on_path.setdefault(cell, []).append((slack, endpoint))
    for name, endpoint in sorted(last.items()):
        setup = worst(views, endpoint, 'setup')
        if setup is not None and setup[0] < args.guard:
            removals.add(name)
            notes.append(f'take back {name}: {endpoint} setup {setup[0]:+.1f} ps in {setup[1]}, under the guard')
        elif name in on_path:
            slack, other = min(on_path[name])
            removals.add(name)
            notes.append(f'take back {name}: on the setup path of {other} at {slack:+.1f} ps, under the guard')
    for name in sorted(removals):
        blocked[last[name]] = 'its cell fell under the setup guard'

    # New cells
    insertions = []
    unpadded = []
    endpoints = set()
    for figures in views.values():
        endpoints |= set(figures['endpoints'])
    for endpoint in sorted(endpoints):
        hold = worst(views, endpoint, 'hold')
        if hold is None or hold[0] >= args.margin:
            continue
        instance = endpoint.rsplit('/', 1)[0] if '/' in endpoint else None
        reason = None
        if instance is None:
            reason = 'output port, left to the earlier repairs'
        elif instance not in macros and not REGISTER.match(masters.get(instance, '')):
            reason = f"pin of {masters.get(instance, 'no cell')}, not of a register or macro"
        elif endpoint in blocked:
            reason = blocked[endpoint]
        else:
            setup = worst(views, endpoint, 'setup')
            if setup is not None and setup[0] - args.delay < args.guard:
                reason = f'setup {setup[0]:+.1f} ps in {setup[1]} leaves no room for a cell'
        if reason is None:
            insertions.append(endpoint)
        else:
            unpadded.append((endpoint, hold, reason))
    return sorted(removals), insertions, unpadded, notes


# A violation in the router's check report opens with its type, and its
# sources and box follow on lines of their own.
VIOLATION_DETAIL = re.compile(r'^\s+(srcs:|bbox = )')


def router_violations(path):
    count = 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or VIOLATION_DETAIL.match(line):
            continue
        if line.startswith('violation type: '):
            count += 1
        else:
            raise StageError(f'{path} line {number}: unparsed line of the router check: {line.strip()}')
    return count


def read_report(path):
    lines = open(path).read().splitlines()
    added = {}
    faults = {}
    for line in lines:
        match = re.match(r'^inserted (\S+) (\S+) before (\S+)$', line)
        if match:
            added[match.group(1)] = match.group(3)
        match = re.match(r'^wiring faults (\d+)$', line)
        if match:
            faults['wiring faults'] = int(match.group(1))
        match = re.match(r'^router report (\S+)$', line)
        if match:
            faults['router violations'] = router_violations(match.group(1))
    if len(faults) != 2:
        raise StageError(f'{path} lacks the router report and the wiring count')
    return added, faults


# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

def stage(args):
    os.makedirs(args.work, exist_ok=True)
    summary = []
    blocked = {}
    number = 0
    database = os.path.join(args.work, 'pass0', 'layout.odb')
    os.makedirs(os.path.dirname(database), exist_ok=True)
    if not done(database):
        shutil.copyfile(args.input, database + '.tmp')
        os.replace(database + '.tmp', database)
    write_def(args, database, os.path.join(args.work, 'pass0', 'layout.def'))

    while True:
        folder = os.path.join(args.work, f'pass{number}')
        def_file = os.path.join(folder, 'layout.def')
        spef = os.path.join(folder, 'layout.spef')
        extract(args, def_file, spef)
        pick_references(args, def_file, spef, os.path.join(folder, 'timing'))
        views = time_sessions(args, database, spef, os.path.join(folder, 'timing'))
        cells = read_cells(os.path.join(folder, 'cells.txt'))
        removals, insertions, unpadded, notes = decide(args, number, views, cells, blocked)

        hold = min((path['slack'], f'{mode} {corner}') for (mode, corner), figures in views.items()
                   for endpoint, path in figures['endpoints'].items() if path['slack'] is not None and '/' in endpoint)
        setup = min(slack for figures in views.values() for slack in figures['setup'].values())
        summary.append(f'pass {number}: worst hold {hold[0]:+.2f} ps in {hold[1]} (output ports aside), worst setup '
                       f'{setup:+.2f} ps, '
                       f'{len(insertions)} cells to add, {len(removals)} to take back, {len(unpadded)} endpoints '
                       f'under the margin that no cell may pad')
        print(f'late hold: {summary[-1]}', flush=True)
        summary += [f'  {note}' for note in notes]
        for endpoint, slack, reason in unpadded:
            summary.append(f'  not padded: {endpoint} at {slack[0]:+.2f} ps in {slack[1]}: {reason}')

        # After the last pass that may add cells, one more may only take some back
        if number >= args.passes:
            for endpoint in insertions:
                slack = worst(views, endpoint, 'hold')
                unpadded.append((endpoint, slack, f'still under the margin after {args.passes} passes'))
                summary.append(f'  not padded: {endpoint} at {slack[0]:+.2f} ps in {slack[1]}: still under the '
                               f'margin after {args.passes} passes')
            insertions = []
        if not removals and not insertions:
            break
        count = len(cells) - len(removals) + len(insertions)
        if count > args.limit:
            raise StageError(f'pass {number} would leave {count} late cells, over the limit of {args.limit}')

        edits = os.path.join(folder, 'edits.txt')
        with open(edits, 'w') as handle:
            for name in removals:
                handle.write(f'remove {name}\n')
            for endpoint in insertions:
                handle.write(f'insert {endpoint} {args.cell} hold_late{number + 1}_\n')
        following = os.path.join(args.work, f'pass{number + 1}')
        os.makedirs(following, exist_ok=True)
        next_database = os.path.join(following, 'layout.odb')
        report = os.path.join(folder, 'edits.rpt')
        if not done(next_database):
            run(shlex.split(args.layout) + [os.path.join(FLOW_DIR, 'hold_late_eco.tcl')],
                os.path.join(folder, 'edits.log'),
                {'ECO_IN': database, 'ECO_EDITS': edits, 'ECO_OUT': next_database + '.tmp',
                 'ECO_DEF': os.path.join(following, 'layout.def'), 'ECO_REPORT': report,
                 'ECO_LIBERTY': args.liberty['SS']})
        added, faults = read_report(report)
        if any(faults.values()):
            raise StageError(f"pass {number + 1}: {faults['router violations']} router violations and "
                             f"{faults['wiring faults']} wiring faults, report {report}")
        if len(added) != len(insertions):
            raise StageError(f'pass {number + 1}: {len(added)} cells added for {len(insertions)} endpoints')
        if not done(next_database):
            os.replace(next_database + '.tmp', next_database)
        for name in removals:
            del cells[name]
        for name, endpoint in added.items():
            cells[name] = (number + 1, endpoint)
        cells_file = os.path.join(following, 'cells.txt')
        with open(cells_file + '.tmp', 'w') as handle:
            for name in sorted(cells):
                handle.write(f'{name} {cells[name][0]} {cells[name][1]}\n')
        os.replace(cells_file + '.tmp', cells_file)
        database = next_database
        number += 1

    # The last pass's timing is the stage's final view
    failures = [f'{endpoint} at {slack[0]:+.2f} ps in {slack[1]}, under the floor of {args.floor} ps: {reason}'
                for endpoint, slack, reason in unpadded if slack[0] < args.floor]
    cells = read_cells(os.path.join(args.work, f'pass{number}', 'cells.txt'))
    summary.append(f'late cells {len(cells)}, final pass {number}, final view '
                   f'{os.path.join(args.work, f"pass{number}", "timing")}')
    with open(os.path.join(args.work, 'late_hold.rpt'), 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
    for failure in failures:
        print(f'late hold: FAIL {failure}')
    if failures:
        return 1
    shutil.copyfile(database, args.output + '.tmp')
    os.replace(args.output + '.tmp', args.output)
    with open(os.path.join(args.work, 'final_pass'), 'w') as handle:
        handle.write(f'{number}\n')
    print(f'late hold: PASS, {len(cells)} cells in {number} passes')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Hold repair on the routed layout with sign-off extraction')
    parser.add_argument('--input', required=True, help='routed and trimmed database')
    parser.add_argument('--output', required=True, help='database after the last pass')
    parser.add_argument('--work', required=True, help='folder of the passes, kept for a restart')
    parser.add_argument('--layout', required=True, help='command of a layout session, script appended')
    parser.add_argument('--session', required=True, help='command of a timer session, script appended')
    parser.add_argument('--extractor', required=True, help='command of an extraction session, script appended')
    parser.add_argument('--reference-session', required=True,
                        help="command of a session of sign-off's timer, script appended")
    parser.add_argument('--reference-liberty', action='append', required=True,
                        help="CORNER=files, as sign-off's timer reads them")
    parser.add_argument('--lefs', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--timer-hooks', default='')
    parser.add_argument('--liberty', action='append', required=True, help='CORNER=files')
    parser.add_argument('--sdc', action='append', required=True, help='MODE=file')
    parser.add_argument('--margin', type=float, required=True, help='hold slack to reach, ps')
    parser.add_argument('--guard', type=float, required=True, help='setup slack that no cell may take a path under')
    parser.add_argument('--delay', type=float, required=True, help='setup delay of a cell assumed before a pass')
    parser.add_argument('--floor', type=float, required=True, help='hold slack under which an unpadded end fails')
    parser.add_argument('--limit', type=int, required=True, help='most late cells')
    parser.add_argument('--passes', type=int, required=True)
    parser.add_argument('--cell', required=True)
    args = parser.parse_args()
    args.liberty = dict(item.split('=', 1) for item in args.liberty)
    args.reference_liberty = dict(item.split('=', 1) for item in args.reference_liberty)
    args.sdc = dict(item.split('=', 1) for item in args.sdc)
    try:
        return stage(args)
    except (StageError, FiguresError) as error:
        print(f'late hold: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
