#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# backlog_phases.py : phased backlog figure, calibration and table
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ODU_PERIOD  = 1.2214
CORE_PERIOD = 1.0
SHARE       = 0.99
PATTERN     = 8
SHORT_FRAME = 72
LONG_FRAME  = 73

# The bench prints its figures to three decimals and fits in double
# precision, so the two fits must agree to the last printed digit.
AGREEMENT = 0.0015

FIGURE_RE = re.compile(r'^FIGURE (\w+) (\S+)$')
FIGURES   = ['backlog_phases_windows', 'backlog_phases_judged_windows', 'backlog_phases_frames',
             'backlog_phases_rate_pct', 'backlog_phases_limit_pct', 'backlog_phases_bound_pct',
             'backlog_phases_resolution_pct']
BELOW_RE  = re.compile(r'^BENCH FAIL.*frame bytes come at [0-9.]+% of the words delivered over the phased windows, below')


class DumpError(Exception):
    pass


# ------------------------------------------------------------------------------
# Window dumps
# ------------------------------------------------------------------------------

def read_dump(path):
    """Windows of a dump: each with its judged bounds, word bytes and reads,
    and the frames that ended in it by client."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DumpError(f'cannot read {path}: {error.strerror}')
    clients = None
    windows = []
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == 'clients' and len(fields) == 2:
                clients = int(fields[1])
            elif fields[0] == 'window' and len(fields) in (4, 6):
                windows.append({'first': int(fields[3]),
                                'end': int(fields[5]) if len(fields) == 6 else None,
                                'bytes': [], 'reads': [], 'frames': {}})
            elif fields[0] == 'word' and len(fields) == 4 and windows:
                window = windows[-1]
                if int(fields[1]) != len(window['bytes']):
                    raise ValueError
                window['bytes'].append(int(fields[2]))
                window['reads'].append(float(fields[3]))
            elif fields[0] == 'frame' and len(fields) == 5 and windows:
                client, index, length, word = (int(field) for field in fields[1:])
                windows[-1]['frames'].setdefault(client, []).append((index, length, word))
            elif fields[0] == 'end' and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise DumpError(f'{path} line {number}: "{line}" is not a dump line')
    if clients is None or not windows or not ended:
        raise DumpError(f'{path} is cut short (no clients line, window or end)')
    for window in windows:
        if sorted(window['frames']) != list(range(clients)):
            raise DumpError(f'{path}: a window lacks the frames of some of its {clients} clients')
        for frames in window['frames'].values():
            for index, length, _ in frames:
                if length != (SHORT_FRAME if index % PATTERN == PATTERN - 1 else LONG_FRAME):
                    raise DumpError(f'{path}: frame {index} of {length} bytes breaks the length pattern')
    return clients, windows


def cumulative(values):
    total = [0.0]
    for value in values:
        total.append(total[-1] + value)
    return total


def part_sums(window, first, last):
    """Centred sums of the points first+1 to last, words against the
    cumulative frame bytes and reads."""
    count = last - first
    if count < 2:
        raise DumpError(f'a judged part of {count} words')
    byte_sum = cumulative(window['bytes'])
    read_sum = cumulative(window['reads'])
    points = range(first + 1, last + 1)
    x_mean = sum(points) / count
    b_mean = sum(byte_sum[x] for x in points) / count
    r_mean = sum(read_sum[x] for x in points) / count
    xx = sum((x - x_mean) ** 2 for x in points)
    xb = sum((x - x_mean) * (byte_sum[x] - b_mean) for x in points)
    xr = sum((x - x_mean) * (read_sum[x] - r_mean) for x in points)
    return xx, xb, xr


def common_fit(parts):
    xx = sum(part[0] for part in parts)
    xb = sum(part[1] for part in parts)
    xr = sum(part[2] for part in parts)
    rate = xb / xx / 16.0
    limit = min(1.0, xb / xr * (ODU_PERIOD / CORE_PERIOD) / 16.0)
    stray = xr / xx * CORE_PERIOD / ODU_PERIOD - 1.0
    return 100.0 * rate, 100.0 * limit, 100.0 * stray


def frame_end(frames, index):
    for frame_index, _, word in frames:
        if frame_index == index:
            return word
    return None


# ------------------------------------------------------------------------------
# Calibration
# ------------------------------------------------------------------------------

def pieces_of(window, frames_needed):
    """Pieces of a long window at every frame index after the first: from the
    word by which every client has delivered the frame before it to the word
    by which every client has delivered frames_needed more."""
    frames = window['frames']
    start = max(min(index for index, _, _ in client_frames) for client_frames in frames.values()) + 1
    pieces = []
    index = start
    while True:
        ends = [frame_end(frames[client], index - 1) for client in frames]
        lasts = [frame_end(frames[client], index - 1 + frames_needed) for client in frames]
        if None in ends or None in lasts:
            break
        pieces.append((index % PATTERN, part_sums(window, max(ends), max(lasts))))
        index += 1
    return pieces


def calibrate(arguments):
    rows = []
    worst = 0.0
    for path in arguments.dump:
        clients, windows = read_dump(path)
        pieces = pieces_of(windows[0], arguments.frames)
        size = PATTERN * arguments.rounds
        sets = [pieces[first:first + size] for first in range(len(pieces) - size + 1)]
        if not sets:
            raise DumpError(f'{path}: {len(pieces)} pieces, fewer than the {size} of one set')
        single = max(abs(common_fit([sums])[2]) for _, sums in pieces)
        strays = [common_fit([sums for _, sums in chosen])[2] for chosen in sets]
        largest = max(abs(stray) for stray in strays)
        worst = max(worst, largest)
        rows.append([str(clients), str(len(pieces)), f'{single:.2f}', str(len(sets)),
                     f'{min(strays):+.3f}', f'{max(strays):+.3f}', f'{largest:.3f}'])
    titles = ['Clients', 'Pieces', 'Largest stray of one piece %', f'Sets of {PATTERN * arguments.rounds}',
              'Lowest %', 'Highest %', 'Largest stray %']
    write_table(titles, rows, arguments.out)
    print(f'FIGURE phases_resolution_pct {worst:.3f}')
    print(f'backlog phases: PASS calibration over {len(rows)} dumps, resolution {worst:.3f}%')
    return 0


# ------------------------------------------------------------------------------
# Table of the runs
# ------------------------------------------------------------------------------

def read_log(path):
    figures = {}
    failures = []
    try:
        lines = Path(path).read_text(errors='replace').splitlines()
    except OSError as error:
        raise DumpError(f'cannot read {path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line.startswith('BENCH FAIL'):
            failures.append(line)
        match = FIGURE_RE.match(line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                raise DumpError(f'{path} line {number}: "{match.group(2)}" is no number')
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise DumpError(f'{path} lacks {", ".join(missing)}, so the run never reached its figure')
    return figures, failures


def refit(folder, figures, frames_needed, rounds):
    """The bench's figure again from its dump: every window that holds
    frames_needed frames of every client after its first, one slope."""
    clients, windows = read_dump(Path(folder) / 'windows.dump')
    parts = []
    phases = [0] * PATTERN
    least = None
    judged = {client: 0 for client in range(clients)}
    for window in windows:
        frames = window['frames']
        later = min(len(client_frames) - 1 for client_frames in frames.values())
        if later < frames_needed:
            continue
        phase = {client_frames[0][0] % PATTERN for client_frames in frames.values()}
        if len(phase) != 1:
            raise DumpError(f'{folder}: a window entered its clients at phases {sorted(phase)}')
        phases[phase.pop()] += 1
        parts.append(part_sums(window, window['first'], window['end']))
        for client, client_frames in frames.items():
            judged[client] += sum(window['first'] < word <= window['end'] for _, _, word in client_frames)
    if phases != [rounds] * PATTERN:
        raise DumpError(f'{folder}: judged windows by phase {phases}, not {rounds} each')
    least = min(judged.values())
    rate, limit, _ = common_fit(parts)
    for name, value in (('backlog_phases_rate_pct', rate), ('backlog_phases_limit_pct', limit)):
        if abs(figures[name] - value) > AGREEMENT:
            raise DumpError(f'{folder}: the bench gives {name} {figures[name]:.3f}, its dump {value:.3f}')
    if figures['backlog_phases_frames'] != least or figures['backlog_phases_judged_windows'] != len(parts):
        raise DumpError(f'{folder}: the bench counts {figures["backlog_phases_judged_windows"]:.0f} windows and '
                        f'{figures["backlog_phases_frames"]:.0f} frames, its dump {len(parts)} and {least}')
    return clients


def table(arguments):
    if len(arguments.clean) != len(arguments.stall):
        raise DumpError('each clean run needs its stall run')
    rows = []
    verdicts = []
    for clean_folder, stall_folder in zip(arguments.clean, arguments.stall):
        clean, clean_failures = read_log(Path(clean_folder) / 'backlog_phases.log')
        stall, stall_failures = read_log(Path(stall_folder) / 'backlog_phases.log')
        clients = refit(clean_folder, clean, arguments.frames, arguments.rounds)
        if refit(stall_folder, stall, arguments.frames, arguments.rounds) != clients:
            raise DumpError(f'{clean_folder} and {stall_folder} ran at different client counts')
        resolution = clean['backlog_phases_resolution_pct']
        gap = 100.0 * (stall['backlog_phases_bound_pct'] - stall['backlog_phases_rate_pct']) \
            / stall['backlog_phases_limit_pct']
        stray = 100.0 * (clean['backlog_phases_rate_pct'] / clean['backlog_phases_limit_pct'] - 1.0)
        clean_verdict = 'pass' if not clean_failures else 'fail'
        stall_verdict = 'fail' if any(BELOW_RE.match(line) for line in stall_failures) else 'pass'
        rows.append([str(clients), f'{clean["backlog_phases_judged_windows"]:.0f}',
                     f'{clean["backlog_phases_frames"]:.0f}', f'{clean["backlog_phases_rate_pct"]:.3f}',
                     f'{clean["backlog_phases_limit_pct"]:.3f}', f'{clean["backlog_phases_bound_pct"]:.3f}',
                     f'{resolution:.3f}', f'{stray:+.3f}', f'{stall["backlog_phases_rate_pct"]:.3f}', f'{gap:+.3f}',
                     clean_verdict, stall_verdict])
        for line in clean_failures:
            print(f'{clients} clients, faultless: {line}')
        for line in stall_failures:
            print(f'{clients} clients, stall: {line}')
        if resolution >= gap:
            verdicts.append(f'{clients} clients: cannot judge, the resolution of {resolution:.3f}% is coarser '
                            f'than the stall\'s gap of {gap:+.3f}% below its bound')
        if clean_verdict != 'pass':
            verdicts.append(f'{clients} clients: the faultless design fails the figure')
        if stall_verdict != 'fail':
            verdicts.append(f'{clients} clients: the prefetch stall does not fall below the bound')
    titles = ['Clients', 'Windows', 'Frames per client', 'Rate %', 'Read port %', 'Bound %', 'Resolution %',
              'Clean stray %', 'Stall rate %', 'Stall gap %', 'Clean', 'Stall']
    write_table(titles, rows, arguments.out)
    for verdict in verdicts:
        print(f'backlog phases: FAIL {verdict}')
    if verdicts:
        return 1
    print(f'backlog phases: PASS at {", ".join(row[0] for row in rows)} clients')
    return 0


def write_table(titles, rows, out):
    widths = [max([len(title)] + [len(row[i]) for row in rows]) for i, title in enumerate(titles)]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    text += ['  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    print('\n'.join(text))
    if out:
        Path(out).write_text('\n'.join(text) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Phased backlog figure: calibration and table of runs')
    commands = parser.add_subparsers(dest='command', required=True)
    calibration = commands.add_parser('calibrate', help='stray of phased sets of pieces of long windows')
    calibration.add_argument('--dump', action='append', required=True, help='window dump of one backlog run')
    runs = commands.add_parser('table', help='figures of the backlog_phases runs')
    runs.add_argument('--clean', action='append', required=True, help='folder of a run on the faultless RTL')
    runs.add_argument('--stall', action='append', required=True, help='folder of the same count on the stall')
    for command in (calibration, runs):
        command.add_argument('--frames', type=int, default=7, help='frames of every client in a judged part')
        command.add_argument('--rounds', type=int, default=4, help='windows at each phase')
        command.add_argument('--out', help='table to write')
    arguments = parser.parse_args()
    try:
        return calibrate(arguments) if arguments.command == 'calibrate' else table(arguments)
    except DumpError as error:
        print(f'backlog phases: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
