#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# backlog_probe.py : table of the backlog diagnostic's runs
# ------------------------------------------------------------------------------

import argparse
import re
import sys

FIGURE_RE = re.compile(r'^FIGURE (\w+) (\S+)$')
NOTE_RE   = re.compile(r'^NOTE backlog probe: ')

# Figures that every run must print, with the column each fills
COLUMNS = [
    ('probe_clients',                 'Clients'),
    ('probe_held_words',              'Held words'),
    ('probe_held_window_words',       'In window'),
    ('probe_held_frame_bytes',        'Their frame bytes'),
    ('probe_read_ahead_frames',       'Frames read ahead'),
    ('probe_window_words',            'Window words'),
    ('probe_share_pct',               'Share %'),
    ('probe_unheld_share_pct',        'Without held %'),
    ('probe_unread_ahead_share_pct',  'Without frames read ahead %'),
    ('backlog_share_pct',             'Bench, corrected %'),
    ('probe_limit_pct',               'Read port %'),
    ('backlog_bound_pct',             'Bound %'),
    ('probe_ahead_out_word',          'Read-ahead out by word'),
    ('backlog_later_word',            'Later part from word'),
    ('backlog_rate_pct',              'Rate %'),
    ('backlog_rate_limit_pct',        'Its read port %'),
    ('backlog_fixed_words',           'Fixed loss words'),
    ('backlog_later_frames',          'Later frames'),
    ('probe_stretch_100_pct',         'Stray 1 repeat %'),
    ('probe_stretch_130_pct',         'Stray 1.3 %'),
    ('probe_stretch_150_pct',         'Stray 1.5 %'),
]
CHECKS = ['probe_window_check', 'probe_bench_held_words', 'probe_bench_read_ahead_frames', 'backlog_frame_pct',
          'probe_rate_pct']

# Where a client sent no idle frame after its first frame byte, the bench
# prints its later part's word as -1 and none of the later part's figures.
LATER_FIGURES = ['backlog_rate_pct', 'backlog_rate_limit_pct', 'backlog_fixed_words', 'backlog_later_frames']

# The probe fits the frame bytes as the receivers count them, a core header
# at its fourth byte, so its rate may differ from the bench's by that much.
RATE_AGREEMENT = 0.25


def read_run(path):
    figures = {}
    notes = []
    try:
        with open(path, errors='replace') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, [f'cannot read {path}: {error.strerror}']
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if NOTE_RE.match(line):
            notes.append(line)
        match = FIGURE_RE.match(line)
        if not match:
            continue
        try:
            figures[match.group(1)] = float(match.group(2))
        except ValueError:
            return None, [f'{path} line {number}: "{match.group(2)}" is no number']
    return (figures, notes), []


def judge(path, figures):
    failures = []
    later = figures.get('backlog_later_word', -1) >= 0
    missing = [name for name, _ in COLUMNS if name not in figures and (later or name not in LATER_FIGURES)]
    missing += [name for name in CHECKS if name not in figures]
    if missing:
        return [f'{path} lacks {", ".join(missing)}, so the probe never reported']
    if figures['probe_window_check'] != 1:
        failures.append(f'{path}: the probe and the bench count different windows')
    if figures['probe_bench_held_words'] != figures['probe_held_window_words']:
        failures.append(f'{path}: the bench left out {figures["probe_bench_held_words"]:.0f} held words, '
                        f'staging held {figures["probe_held_window_words"]:.0f} in the window')
    if figures['probe_bench_read_ahead_frames'] != figures['probe_read_ahead_frames']:
        failures.append(f'{path}: the bench left out the bytes of {figures["probe_bench_read_ahead_frames"]:.0f} frames '
                        f'read ahead, the buffer held {figures["probe_read_ahead_frames"]:.0f}')
    if abs(figures['backlog_frame_pct'] - figures['probe_share_pct']) > 0.005:
        failures.append(f'{path}: the bench gives a share of {figures["backlog_frame_pct"]:.2f}%, '
                        f'the probe {figures["probe_share_pct"]:.2f}%')
    if later and abs(figures['backlog_rate_pct'] - figures['probe_rate_pct']) > RATE_AGREEMENT:
        failures.append(f'{path}: the bench gives a rate of {figures["backlog_rate_pct"]:.2f}%, '
                        f'the probe\'s fit {figures["probe_rate_pct"]:.2f}%')
    ahead_out = figures['probe_ahead_out_word']
    if later and (ahead_out < 0 or figures['backlog_later_word'] < ahead_out):
        failures.append(f'{path}: the bench\'s later part starts at word {figures["backlog_later_word"]:.0f}, '
                        f'before every client\'s read-ahead ran out '
                        f'({"never" if ahead_out < 0 else f"by word {ahead_out:.0f}"})')
    return failures


def cell(name, value):
    if value is None or (name.startswith('probe_stretch_') or name.endswith('_word')) and value < 0:
        return '-'
    if name == 'backlog_fixed_words':
        return f'{value:.1f}'
    return f'{value:.2f}' if name.endswith('_pct') else f'{value:.0f}'


def main():
    parser = argparse.ArgumentParser(description='Table of the backlog diagnostic runs')
    parser.add_argument('--log', action='append', required=True, help='log of one run, once per client count')
    parser.add_argument('--out', help='table to write')
    arguments = parser.parse_args()

    rows = []
    failures = []
    for path in arguments.log:
        run, errors = read_run(path)
        if errors:
            failures += errors
            continue
        figures, notes = run
        for note in notes:
            print(note)
        errors = judge(path, figures)
        failures += errors
        if not errors:
            rows.append([cell(name, figures.get(name)) for name, _ in COLUMNS])

    widths = [max([len(title)] + [len(row[i]) for row in rows]) for i, (_, title) in enumerate(COLUMNS)]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(title.ljust(width) for (_, title), width in zip(COLUMNS, widths)).rstrip(), rule]
    text += ['  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    print('\n'.join(text))
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(text) + '\n')

    for failure in failures:
        print(f'backlog probe: FAIL {failure}')
    if failures:
        return 1
    print(f'backlog probe: PASS {len(rows)} runs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
