#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bench_run.py : runs one testbench run and judges its log
# ------------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

VERDICT_RE = re.compile(r'^BENCH (PASS|FAIL)')
FAILURE_RE = re.compile(r'^(BENCH FAIL.*|%Error.*)')
FIGURE_RE  = re.compile(r'^FIGURE (\w+) (\S+)')
STARTED_RE = re.compile(r'^NOTE at [0-9.]+ ns: run \S+: \d+ clients')
NOTE_RE    = re.compile(r'^NOTE (staging monitor|refill loop|at [0-9.]+ ns: (client \d+, staging|client \d+ alone))')


def pending_keys(path):
    keys = set()
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words:
                    keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description='Run one testbench run and judge its log')
    parser.add_argument('--name', required=True, help='name of the run, for the summary')
    parser.add_argument('--log', required=True)
    parser.add_argument('--timeout', type=int, default=300, help='seconds')
    parser.add_argument('--pending', help='signoff/pending, whose keys leave a failed run open')
    parser.add_argument('--key', help='key of this run in the pending list')
    parser.add_argument('command', nargs=argparse.REMAINDER, help='-- then the run command')
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ['--'] else arguments.command
    if not command:
        print(f'bench: FAIL {arguments.name}: no run command')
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
        print(f'bench: FAIL {arguments.name}: cannot run {command[0]}: {error.strerror}')
        return 1
    with open(arguments.log, 'w') as handle:
        handle.write(output)

    verdicts = []
    failures = []
    started = False
    for line in output.splitlines():
        line = line.strip()
        started = started or bool(STARTED_RE.match(line))
        match = VERDICT_RE.match(line)
        if match:
            verdicts.append(match.group(1))
        if FAILURE_RE.match(line):
            failures.append(line)
        if FIGURE_RE.match(line) or NOTE_RE.match(line):
            print(f'bench: {arguments.name}: {line}')

    # A run that did not reach its traffic, or ended without a verdict, could
    # not run, whatever the list says.
    broken = None
    if status is None:
        broken = f'the run went past {arguments.timeout} s'
    elif 'PASS' not in verdicts and 'FAIL' not in verdicts:
        broken = f'the run ended without a verdict (exit {status})'
    elif not started:
        broken = 'the run stopped before its traffic started'
    if broken:
        print(f'bench: FAIL {arguments.name}: {broken}, log {arguments.log}')
        return 1

    if status == 0 and 'FAIL' not in verdicts and not failures:
        print(f'bench: PASS {arguments.name}, log {arguments.log}')
        return 0

    for failure in failures[:8]:
        print(f'bench: {arguments.name}: {failure}')
    if status != 0:
        print(f'bench: {arguments.name}: the run exited with {status}')
    if arguments.key and arguments.key in pending_keys(arguments.pending):
        print(f'bench: OPEN {arguments.name}, listed as {arguments.key} in {arguments.pending}, log {arguments.log}')
        return 0
    print(f'bench: FAIL {arguments.name}, log {arguments.log}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
