#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# four_state.py : runs the four-state reset bench and judges its log
# ------------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

RESETS = ('all', 'core', 'pkt', 'odu', 'apb')

RELEASE_RE = re.compile(r'^four_state: reset (\w+) released at ([0-9.]+) ns')
END_RE     = re.compile(r'^four_state: end, (\d+) samples, (\d+) unknown, (\d+) stalled reads')
PROBLEM_RE = re.compile(r'^four_state: (unknown .*|APB read .*)')


def main():
    parser = argparse.ArgumentParser(description='Run the four-state bench and judge its log')
    parser.add_argument('--label', required=True, help='what is simulated, for the summary')
    parser.add_argument('--log', required=True)
    parser.add_argument('--timeout', type=int, default=600, help='seconds')
    parser.add_argument('command', nargs=argparse.REMAINDER, help='-- then the simulator command')
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ['--'] else arguments.command
    if not command:
        print(f'four state: FAIL {arguments.label}: no simulator command')
        return 1

    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             errors='replace', timeout=arguments.timeout)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ''
        output = output if isinstance(output, str) else output.decode(errors='replace')
        status = None
    except OSError as error:
        print(f'four state: FAIL {arguments.label}: cannot run {command[0]}: {error.strerror}')
        return 1
    with open(arguments.log, 'w') as handle:
        handle.write(output)

    released = []
    end = None
    problems = []
    for line in output.splitlines():
        line = line.strip()
        match = RELEASE_RE.match(line)
        if match:
            released.append(match.group(1))
        match = END_RE.match(line)
        if match:
            end = tuple(int(group) for group in match.groups())
        match = PROBLEM_RE.match(line)
        if match:
            problems.append(match.group(1))

    failures = []
    if status is None:
        failures.append(f'the simulation ran past {arguments.timeout} s')
    elif status != 0:
        failures.append(f'the simulator exited with {status}')
    missing = [reset for reset in RESETS if reset not in released]
    if missing:
        failures.append(f"no release of {', '.join(missing)} in the log")
    if end is None:
        failures.append('the bench did not reach its end')
    elif end[0] == 0:
        failures.append('no sample was taken')
    else:
        if end[1]:
            failures.append(f'{end[1]} unknown control outputs in {end[0]} samples')
        if end[2]:
            failures.append(f'{end[2]} APB reads did not end')
    for problem in problems[:5]:
        print(f'four state: {problem}')
    for failure in failures:
        print(f'four state: FAIL {arguments.label}: {failure}')
    if failures:
        print(f'four state: FAIL {arguments.label}, log {arguments.log}')
        return 1
    print(f'four state: PASS {arguments.label}, {end[0]} samples after {len(released)} resets, '
          f'no unknown control output, log {arguments.log}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
