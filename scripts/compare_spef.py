#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_spef.py : SPEF view against sign-off's extraction, net by net
# ------------------------------------------------------------------------------

import argparse
import filecmp
import os
import statistics
import sys

# Capacitance and resistance are written to five or six significant digits.
TOLERANCE = 1e-4


class SpefError(Exception):
    pass


def read_nets(path):
    """Total capacitance, resistance and element counts of every net, by name."""
    names = {}
    nets = {}
    net = None
    section = None
    header = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('*'):
                if net is None or section not in ('*CAP', '*RES', '*CONN') or not line.strip():
                    continue
                fields = line.split()
                try:
                    if section == '*CAP':
                        net['cap_count'] += 1
                    elif section == '*RES':
                        net['res_count'] += 1
                        net['res'] += float(fields[-1])
                except (IndexError, ValueError):
                    raise SpefError(f'{os.path.basename(path)} line {number}: unparsed {section} line')
                continue
            word = line.split(None, 1)[0]
            if word == '*D_NET':
                fields = line.split()
                if len(fields) < 3:
                    raise SpefError(f'{os.path.basename(path)} line {number}: a *D_NET line without its capacitance')
                name = names.get(fields[1], fields[1])
                net = {'cap': float(fields[2]), 'res': 0.0, 'cap_count': 0, 'res_count': 0, 'ended': False}
                nets[name] = net
                section = None
            elif word in ('*CAP', '*RES', '*CONN'):
                section = word
            elif word == '*END':
                if net is None:
                    raise SpefError(f'{os.path.basename(path)} line {number}: *END outside a net')
                net['ended'] = True
                net = None
                section = None
            elif word in ('*C_UNIT', '*R_UNIT', '*DESIGN'):
                header[word] = line.split(None, 1)[1].strip()
            elif not nets and word[1:].isdigit():
                names[word] = line.split()[1]
    if not nets:
        raise SpefError(f'{os.path.basename(path)} holds no net')
    open_nets = [name for name, net in nets.items() if not net['ended']]
    if open_nets:
        raise SpefError(f'{os.path.basename(path)} ends inside net {open_nets[0]}, cut short')
    return header, nets


def differs(view, reference):
    return abs(view - reference) > TOLERANCE * max(abs(reference), 1e-12)


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith('..') else relative


def compare(view_path, view, reference_path, reference):
    view_header, view_nets = view
    reference_header, reference_nets = reference
    name = os.path.basename(view_path)
    against = shown(reference_path)
    failures = []
    for key in ('*DESIGN', '*C_UNIT', '*R_UNIT'):
        if view_header.get(key) != reference_header.get(key):
            failures.append(f'{name} has {key} {view_header.get(key)}, {against} {reference_header.get(key)}')
    missing = sorted(set(reference_nets) - set(view_nets))
    extra = sorted(set(view_nets) - set(reference_nets))
    if missing:
        failures.append(f'{name} lacks {len(missing)} nets of {against}, {missing[0]} first')
    if extra:
        failures.append(f'{name} has {len(extra)} nets that {against} lacks, {extra[0]} first')
    ratios = []
    changed = []
    for net in sorted(set(view_nets) & set(reference_nets)):
        ours, theirs = view_nets[net], reference_nets[net]
        if theirs['cap'] > 0:
            ratios.append(ours['cap'] / theirs['cap'])
        if (differs(ours['cap'], theirs['cap']) or differs(ours['res'], theirs['res'])
                or ours['cap_count'] != theirs['cap_count'] or ours['res_count'] != theirs['res_count']):
            changed.append(net)
    if changed:
        first = changed[0]
        failures.append(f'{name} gives {len(changed)} of its nets other parasitics than {against}, {first} first '
                        f'({view_nets[first]["cap"]:.6g} against {reference_nets[first]["cap"]:.6g} pF)')
    summary = (f'{len(reference_nets)} nets, capacitance {statistics.median(ratios):.3f} times the reference\'s at '
               f'the median net, {min(ratios):.3f} to {max(ratios):.3f} at the extremes') if ratios else ''
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the SPEF view with sign-off's parasitics, net by net")
    parser.add_argument('--view', required=True)
    parser.add_argument('--reference', action='append', required=True, help="sign-off's SPEF of one corner")
    arguments = parser.parse_args()

    try:
        view = read_nets(arguments.view)
    except (OSError, SpefError) as error:
        print(f'spef view: FAIL {error}')
        return 1
    status = 0
    parsed = {}
    for path in arguments.reference:
        try:
            same = next((earlier for earlier in parsed if filecmp.cmp(earlier, path, shallow=False)), None)
            reference = parsed[same] if same else read_nets(path)
        except (OSError, SpefError) as error:
            print(f'spef view: FAIL {error}')
            status = 1
            continue
        parsed[path] = reference
        failures, summary = compare(arguments.view, view, path, reference)
        for failure in failures:
            print(f'spef view: FAIL {failure}')
        if failures:
            print(f'spef view: {os.path.basename(arguments.view)} against {shown(path)}: {summary}')
            status = 1
        else:
            print(f'spef view: pass {os.path.basename(arguments.view)} against {shown(path)}: {len(reference[1])} '
                  f'nets, each with the same capacitance, resistance and elements')
    return status


if __name__ == '__main__':
    sys.exit(main())
