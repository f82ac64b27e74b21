#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_correlation.py : endpoint slack on the views against sign-off's
# ------------------------------------------------------------------------------

import argparse
import os
import sys

NEAR = 20.0


class SlackError(Exception):
    pass


def read_signoff(folder, mode, corner):
    """Sign-off's worst setup and hold slack of every endpoint, in ps."""
    path = os.path.join(folder, mode, corner, 'sta.tsv')
    slacks = {'max': {}, 'min': {}}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'slack' or len(fields) < 2 or fields[1] not in slacks:
                    continue
                if len(fields) < 6:
                    raise SlackError(f'{path} line {number}: a slack line without an endpoint')
                try:
                    slack = 1000.0 * float(fields[4])
                except ValueError:
                    raise SlackError(f'{path} line {number}: "{fields[4]}" is no number') from None
                side = slacks[fields[1]]
                side[fields[5]] = min(slack, side.get(fields[5], slack))
    except OSError as error:
        raise SlackError(f"cannot read sign-off's timing of {mode} at {corner}, {path}: {error.strerror}") from None
    if not slacks['min'] or not slacks['max']:
        raise SlackError(f'{path} lacks setup or hold slack')
    return slacks


def read_session(path, mode, corner):
    slacks = {'max': {}, 'min': {}}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise SlackError(f'cannot read {path}: {error.strerror}') from None
    if not lines or lines[0].split()[:3] != ['slack', mode, corner]:
        raise SlackError(f'{path} is no slack list of {mode} at {corner}')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in slacks:
            raise SlackError(f'{path} line {number}: unparsed line')
        try:
            slack = float(fields[2])
        except ValueError:
            raise SlackError(f'{path} line {number}: "{fields[2]}" is no number') from None
        side = slacks[fields[0]]
        side[fields[1]] = min(slack, side.get(fields[1], slack))
    return slacks


def spread(differences):
    if not differences:
        return 'none'
    return f'{min(differences):+.2f} to {max(differences):+.2f}'


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack with the views' parasitics against sign-off's")
    parser.add_argument('--signoff', required=True, help="sign-off's timing folder")
    parser.add_argument('--slack', required=True, help='folder of MODE_CORNER.txt slack lists')
    parser.add_argument('--session', action='append', required=True, metavar='MODE_CORNER')
    arguments = parser.parse_args()

    rows = []
    for session in arguments.session:
        mode, _, corner = session.partition('_')
        try:
            theirs = read_signoff(arguments.signoff, mode, corner)
            ours = read_session(os.path.join(arguments.slack, f'{session}.txt'), mode, corner)
        except SlackError as error:
            print(f'view correlation: FAIL {error}')
            return 1
        for side, check in (('min', 'hold'), ('max', 'setup')):
            common = [end for end in theirs[side] if end in ours[side]]
            missing = len(theirs[side]) - len(common)
            if not common:
                print(f'view correlation: FAIL no endpoint of {check} in {mode} at {corner} is in both')
                return 1
            registers = [ours[side][end] - theirs[side][end] for end in common if '/' in end]
            ports = [ours[side][end] - theirs[side][end] for end in common if '/' not in end]
            near = [ours[side][end] - theirs[side][end] for end in common if theirs[side][end] < NEAR]
            rows.append((mode, corner, check, len(common), missing, spread(registers), spread(ports), len(near),
                         spread(near)))

    print('view correlation: our slack less sign-off\'s, ps, by endpoint')
    print(f'{"mode":6s} {"corner":6s} {"check":5s} {"endpoints":>9s} {"unmatched":>9s}  {"register pins":18s} '
          f'{"ports":18s} {"near":>5s}  {"under " + str(int(NEAR)) + " ps":18s}')
    for mode, corner, check, count, missing, registers, ports, near, near_spread in rows:
        print(f'{mode:6s} {corner:6s} {check:5s} {count:9d} {missing:9d}  {registers:18s} {ports:18s} {near:5d}  '
              f'{near_spread:18s}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
