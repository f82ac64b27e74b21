#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# held_cut_probe.py : verdict and table of the held-cut probe runs
# ------------------------------------------------------------------------------

import argparse
import re
import sys

FIGURE_RE  = re.compile(r'^FIGURE (held_probe_\w+) (\S+)$')
VERDICT_RE = re.compile(r'^PROBE held cut verdict, (port|buffer): (PASS|FAIL) (.*)$')
PROBE_RE   = re.compile(r'^PROBE held cut ')
BENCH_RE   = re.compile(r'^BENCH (PASS|FAIL)')

FIGURES = ['held_probe_clients', 'held_probe_client', 'held_probe_cut_client', 'held_probe_cut_ns',
           'held_probe_port_slot', 'held_probe_buffer_slot', 'held_probe_held_ns', 'held_probe_abort_ns',
           'held_probe_dropped_ns']
NUMBERS = [name for name in FIGURES if not name.endswith('_slot')]
MOMENTS = ['port', 'buffer']

COLUMNS = ['Clients', 'Client', 'Cut (ns)', 'Slot at the port', 'Turned HELD (ns after)', 'Abort (ns after)',
           'Slot at the buffer', 'Dropped (ns after)', 'Bench', 'Port', 'Buffer']


# The testbench's rule for the client of the held cut
def intended_client(clients):
    return 10 if clients > 10 else clients - 2


def read_run(path):
    figures, verdicts, lines, bench = {}, {}, [], []
    try:
        with open(path, errors='replace') as handle:
            text = handle.read().splitlines()
    except OSError as error:
        return None, [f'cannot read {path}: {error.strerror}']
    for number, line in enumerate(text, 1):
        line = line.strip()
        if PROBE_RE.match(line):
            lines.append(line)
        match = BENCH_RE.match(line)
        if match:
            bench.append(match.group(1))
        match = VERDICT_RE.match(line)
        if match:
            verdicts.setdefault(match.group(1), []).append((match.group(2), match.group(3)))
            continue
        match = FIGURE_RE.match(line)
        if not match:
            continue
        name, value = match.groups()
        if name in NUMBERS:
            try:
                value = float(value)
            except ValueError:
                return None, [f'{path} line {number}: "{value}" is no number']
        figures[name] = value
    return {'figures': figures, 'verdicts': verdicts, 'lines': lines, 'bench': bench}, []


def judge(path, clients, run):
    figures, verdicts = run['figures'], run['verdicts']
    missing = [name for name in FIGURES if name not in figures] + [f'the {moment} verdict' for moment in MOMENTS
                                                                   if moment not in verdicts]
    failures = [f'{path} ({clients} clients): FAIL {moment}: {text}'
                for moment in MOMENTS for result, text in verdicts.get(moment, []) if result == 'FAIL']
    if missing:
        return failures + [f'{path} lacks {", ".join(missing)}, so the probe never reported']
    if not run['bench']:
        failures.append(f'{path}: the run ended without the bench\'s verdict')
    if figures['held_probe_clients'] != clients:
        failures.append(f'{path}: the bench ran at {figures["held_probe_clients"]:.0f} clients, not {clients}')
    if figures['held_probe_client'] != intended_client(clients):
        failures.append(f'{path}: the probe read client {figures["held_probe_client"]:.0f}, '
                        f'the held cut at {clients} clients is on client {intended_client(clients)}')
    for moment in MOMENTS:
        results = [result for result, _ in verdicts[moment]]
        if 'PASS' in results and len(results) > 1:
            failures.append(f'{path}: the {moment} verdict is given {len(results)} times, a pass among them')
    return failures


def after(figures, name):
    value = figures.get(name, -1.0)
    if value < 0 or figures.get('held_probe_cut_ns', -1.0) < 0:
        return '-'
    return f'{value - figures["held_probe_cut_ns"]:+.3f}'


def row(clients, run):
    figures, verdicts = run['figures'], run['verdicts']

    def result(moment):
        results = [result for result, _ in verdicts.get(moment, [])]
        return 'FAIL' if 'FAIL' in results else (results[0] if results else 'none')

    return [str(clients), f'{figures.get("held_probe_client", -1):.0f}', f'{figures.get("held_probe_cut_ns", -1):.3f}',
            figures.get('held_probe_port_slot', '-'), after(figures, 'held_probe_held_ns'),
            after(figures, 'held_probe_abort_ns'), figures.get('held_probe_buffer_slot', '-'),
            after(figures, 'held_probe_dropped_ns'), '/'.join(run['bench']) or 'none', result('port'),
            result('buffer')]


def main():
    parser = argparse.ArgumentParser(description='Verdict and table of the held-cut probe runs')
    parser.add_argument('--run', nargs=2, action='append', required=True, metavar=('CLIENTS', 'LOG'),
                        help='client count and log of one run')
    parser.add_argument('--out', help='table to write')
    arguments = parser.parse_args()

    rows = []
    failures = []
    for count, path in arguments.run:
        try:
            clients = int(count)
        except ValueError:
            failures.append(f'"{count}" is no client count')
            continue
        run, errors = read_run(path)
        if errors:
            failures += errors
            continue
        for line in run['lines']:
            print(f'{clients:2d}: {line}')
        failures += judge(path, clients, run)
        rows.append(row(clients, run))

    widths = [max([len(title)] + [len(values[i]) for values in rows]) for i, title in enumerate(COLUMNS)]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(title.ljust(width) for title, width in zip(COLUMNS, widths)).rstrip(), rule]
    text += ['  '.join(value.ljust(width) for value, width in zip(values, widths)).rstrip() for values in rows]
    text.append(rule)
    print('\n'.join(text))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(text) + '\n')

    for failure in failures:
        print(f'held cut probe: FAIL {failure}')
    if failures:
        return 1
    print(f'held cut probe: PASS {len(rows)} runs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
