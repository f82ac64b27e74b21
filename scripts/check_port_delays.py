#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_port_delays.py : port delays of the flow's constraints after the trees
# ------------------------------------------------------------------------------
"""Port delays in the constraints that the layout flow writes after the clock trees.

Once the trees stand, every port delay counts from a register near its clock's
mean arrival (-reference_pin). A delay without a reference pin counts from the
ideal clock edge, so hold repair would pad the port's paths by the whole
insertion delay."""

import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]\s*$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def check(path):
    problems, count = [], 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"], 0
    for number, line in enumerate(lines, 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        ports = PORTS.search(line)
        clock = CLOCK.search(line)
        if not match or not ports or not clock:
            problems.append(f"{path}:{number}: unparsed line: {line[:120]}")
            continue
        count += 1
        if "-reference_pin" not in match.group(3):
            side = "min" if " -min" in line else "max" if " -max" in line else "both"
            problems.append(f"{path}:{number}: {match.group(1)} delay on {ports.group(1)} ({clock.group(1)}, {side}) "
                            f"counts from the ideal clock edge")
    if not count:
        problems.append(f"{path}: no port delays found")
    return problems, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", nargs="+", help="constraints written by a stage after the clock trees")
    args = parser.parse_args()

    failed = False
    for path in args.sdc:
        problems, count = check(path)
        if problems:
            failed = True
            for problem in problems[:20]:
                print(f"port delays: FAIL {problem}")
            if len(problems) > 20:
                print(f"port delays: FAIL {path}: {len(problems) - 20} more")
        else:
            print(f"port delays: pass {path}: {count} delays, each from a reference pin")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
