#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_power.py : judges a power session from simulated activity
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
NUMBER = r'[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'
TIME_UNITS = {'fs': 1e-15, 'ps': 1e-12, 'ns': 1e-9, 'us': 1e-6, 'ms': 1e-3, 's': 1.0}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Session output
# ------------------------------------------------------------------------------

def read_session(path):
    """Header, pin counts by activity source and power rows of one session."""
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle]
    if not lines or not lines[0].startswith('power '):
        raise ParseError(f'{path}: no session header')
    if lines[-1] != 'done':
        raise ParseError(f'{path} ends early: the session did not finish')
    header = lines[0].split()
    if len(header) != 4:
        raise ParseError(f'{path}: cannot read "{lines[0]}"')

    sections = {}
    current = None
    for number, line in enumerate(lines[1:-1], 2):
        if line.startswith('section '):
            current = line.split()[1]
            sections[current] = []
        elif line.startswith('end '):
            if current != line.split()[1]:
                raise ParseError(f'{path} line {number}: "{line}" closes no open section')
            current = None
        elif current:
            sections[current].append((number, line))
    for name in ('pins', 'power'):
        if name not in sections:
            raise ParseError(f'{path}: no {name} section')

    pins = None
    origins = {}
    for number, line in sections['pins']:
        fields = line.split()
        if len(fields) == 2 and fields[0] == 'pins' and fields[1].isdigit():
            pins = int(fields[1])
        elif len(fields) == 3 and fields[0] == 'origin' and fields[2].isdigit():
            origins[fields[1]] = int(fields[2])
        else:
            raise ParseError(f'{path} line {number}: cannot read "{line}"')
    if not pins:
        raise ParseError(f'{path}: no pins counted')
    if sum(origins.values()) != pins:
        raise ParseError(f'{path}: the pin counts by source add up to {sum(origins.values())}, not {pins}')

    rows = {}
    row = re.compile(rf'^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$')
    for number, line in sections['power']:
        match = row.match(line.strip())
        if match and match.group(1) in GROUPS:
            rows[match.group(1)] = [float(match.group(index)) * 1e3 for index in range(2, 6)]
        elif line.split() and line.split()[0] in GROUPS:
            raise ParseError(f'{path} line {number}: cannot read "{line}"')
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise ParseError(f'{path}: no power row for {", ".join(missing)}')
    for index, part in enumerate(('internal', 'switching', 'leakage', 'total')):
        summed = sum(rows[group][index] for group in GROUPS[:-1])
        if abs(summed - rows['Total'][index]) > 1e-3 * max(1.0, rows['Total'][index]):
            raise ParseError(f'{path}: the groups add up to {summed:.4f} mW of {part} power, '
                             f'not the total {rows["Total"][index]:.4f} mW')
    return {'mode': header[1], 'corner': header[2], 'database': header[3], 'pins': pins,
            'origins': origins, 'rows': rows}


# ------------------------------------------------------------------------------
# Activity file
# ------------------------------------------------------------------------------

def saif_clock(path, scope, clock):
    """Duration in seconds and toggle count of the clock net in the scope."""
    scale = None
    duration = None
    stack = []
    depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('//'):
                continue
            match = re.match(r'\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s*\)', text)
            if match:
                scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            match = re.match(r'\(DURATION\s+(\d+)\s*\)', text)
            if match:
                duration = int(match.group(1))
            match = re.match(r'\(INSTANCE\s+(\S+)', text)
            if match:
                stack.append((match.group(1), depth))
            elif '/'.join(name for name, _ in stack) == scope:
                match = re.match(rf'\({re.escape(clock)}\s+.*\(TC\s+(\d+)\)', text)
                if match:
                    if scale is None or duration is None:
                        raise ParseError(f'{path}: no TIMESCALE or DURATION before the nets')
                    return duration * scale, int(match.group(1))
            escaped = re.sub(r'\\.', '', text)
            depth += escaped.count('(') - escaped.count(')')
            while stack and depth <= stack[-1][1]:
                stack.pop()
    raise ParseError(f'{path}: no net {clock} in scope {scope}')


def sdc_period(path, clock):
    """Period of the clock in the constraints, in seconds (their unit is ps)."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf'^create_clock -name {re.escape(clock)} -period ({NUMBER})', text, re.M)
    if not match:
        raise ParseError(f'{path}: no create_clock for {clock}')
    return float(match.group(1)) * 1e-12


# ------------------------------------------------------------------------------
# Functional figure
# ------------------------------------------------------------------------------

def functional_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get('figures', {})
    names = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'macro_power_mw')
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ParseError(f'{path}: no figure {", ".join(missing)}')
    return [figures[name] for name in names]


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Power of a layout from simulated activity, judged')
    parser.add_argument('--session', required=True, help='output of scripts/shift_power.tcl')
    parser.add_argument('--activity', required=True, help='the SAIF file that the session read')
    parser.add_argument('--scope', required=True, help='the design instance in the SAIF file, with /')
    parser.add_argument('--sdc', required=True, help="the mode's constraints")
    parser.add_argument('--clock', default='scan_clk')
    parser.add_argument('--min-share', type=float, default=95.0, help='least share of pins annotated, in %%')
    parser.add_argument('--functional', help="sign-off's report.json, whose power figure is shown beside")
    parser.add_argument('--out', help='copy of the printed table')
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        session = read_session(arguments.session)
        duration, toggles = saif_clock(arguments.activity, arguments.scope, arguments.clock)
        period = sdc_period(arguments.sdc, arguments.clock)
        functional = functional_figures(arguments.functional) if arguments.functional else None
    except (ParseError, OSError, ValueError) as error:
        print(f'shift power: FAIL {error}')
        return 1

    # Activity
    annotated = session['origins'].get('saif', 0)
    share = 100.0 * annotated / session['pins']
    run_period = 2 * duration / toggles if toggles else None
    lines.append(f'activity {arguments.activity}, {duration * 1e9:.1f} ns, '
                 f'{arguments.clock} {toggles // 2} cycles')
    lines.append(f'{"source of activity":<22} {"pins":>8} {"share":>8}')
    for source, count in sorted(session['origins'].items()):
        lines.append(f'{source:<22} {count:>8} {100.0 * count / session["pins"]:>7.2f}%')
    lines.append(f'{"all":<22} {session["pins"]:>8}')
    if share < arguments.min_share:
        failures.append(f'the activity annotates {annotated} of {session["pins"]} pins ({share:.2f}%), '
                        f'under {arguments.min_share:g}%')
    if run_period is None:
        failures.append(f'{arguments.clock} never toggles in the activity file')
    elif abs(run_period - period) > 0.01 * period:
        failures.append(f'{arguments.clock} runs at {run_period * 1e9:.3f} ns in the activity file, '
                        f'not the constraints\' {period * 1e9:.3f} ns')

    # Power
    lines.append('')
    lines.append(f'{"group (mW)":<16} {"internal":>10} {"switching":>10} {"leakage":>10} {"total":>10}')
    for group in GROUPS:
        values = ' '.join(f'{value:>10.4f}' for value in session['rows'][group])
        lines.append(f'{group:<16} {values}')
    if functional:
        total, internal, switching, leakage, macro = functional
        added = total - internal - switching - leakage
        lines.append('')
        lines.append(f'functional, sign-off report {arguments.functional}: {total:.2f} mW, of which '
                     f'{total - added:.2f} from the Liberty (internal {internal:.2f}, switching {switching:.2f}, '
                     f'leakage {leakage:.2f}) and {added:.2f} added for the macros (macros {macro:.2f} in all)')
    else:
        lines.append('')
        lines.append('functional: no sign-off report given, not shown')

    internal, switching, leakage, total = session['rows']['Total']
    verdict = 'FAIL' if failures else 'PASS'
    lines += [f'shift power: FAIL {failure}' for failure in failures]
    lines.append(f'shift power: {verdict}, {total:.3f} mW in {session["mode"]} at {session["corner"]} '
                 f'(internal {internal:.3f}, switching {switching:.3f}, leakage {leakage:.3f}), '
                 f'{share:.2f}% of pins from the activity, layout {session["database"]}')
    print('\n'.join(lines))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
