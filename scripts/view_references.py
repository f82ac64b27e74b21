#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_references.py : port budgets' reference registers of a written SDC
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

DELAY = re.compile(r'^set_(input|output)_delay\s')
CLOCK = re.compile(r'-clock\s+\[get_clocks\s+(?:\{([^}]*)\}|([^\s\]]+))\]')
PIN = re.compile(r'-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|([^\s\]]+))\]')


class ReferenceError(Exception):
    pass


def read_references(path):
    """Sign-off's reference register of each clock, as flow/port_reference.tcl writes them."""
    references = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] != 'reference':
                raise ReferenceError(f'{path} line {number}: unparsed line')
            references[fields[1]] = fields[2]
    if not references:
        raise ReferenceError(f'{path} names no reference register')
    return references


def read_delays(path):
    """(clock, reference pin or None) of every port delay."""
    delays = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not DELAY.match(line):
                continue
            clock = CLOCK.search(line)
            if not clock:
                raise ReferenceError(f'{os.path.basename(path)} line {number}: a port delay without a clock')
            pin = PIN.search(line)
            delays.append((clock.group(1) or clock.group(2), pin and (pin.group(1) or pin.group(2)), number))
    if not delays:
        raise ReferenceError(f'{os.path.basename(path)} holds no port delay')
    return delays


def main():
    parser = argparse.ArgumentParser(description="Hold a written SDC's port budgets to sign-off's reference registers")
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--references', required=True)
    arguments = parser.parse_args()
    name = os.path.basename(arguments.sdc)

    try:
        references = read_references(arguments.references)
        delays = read_delays(arguments.sdc)
        counts = dict.fromkeys(references, 0)
        for clock, pin, number in delays:
            if clock not in references:
                if pin:
                    raise ReferenceError(f'{name} line {number}: a {clock} budget counts from {pin}, '
                                         f'and sign-off picks no register of {clock}')
                continue
            if pin != references[clock]:
                found = pin or 'no reference pin'
                raise ReferenceError(f'{name} line {number}: a {clock} budget counts from {found}, '
                                     f'where sign-off picks {references[clock]}')
            counts[clock] += 1
        unused = [clock for clock, count in counts.items() if not count]
        if unused:
            raise ReferenceError(f'{name} counts no budget from sign-off\'s register of {", ".join(unused)}')
    except (OSError, ReferenceError) as error:
        print(f'read back: FAIL {error}')
        return 1

    listed = ', '.join(f'{clock} {references[clock]} ({counts[clock]})' for clock in sorted(references))
    print(f'read back: references {name}, port delays by clock from sign-off\'s registers: {listed}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
