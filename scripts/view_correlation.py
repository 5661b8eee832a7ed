#!/usr/bin/env python3
"""Compare the node's timing views with flat timing at every node pin.

Each analysis is a report of scripts/view_correlation.tcl: one line a pin of
each node copy with the worst slack through it, either timed with the node's
timing view (views) or flat with the node's netlist and SPEF (flat), on the
same top netlist, SPEF and constraints. For each pin group (a bus or a single
pin), the script prints the worst slack in each analysis and the largest
difference each way: "kinder" where the view's slack is larger than flat
timing's, "harsher" where it is smaller.

At the clock pin, flat timing also passes the node's own paths from register
to register, which no view holds, since the node's own sign-off times them.
There both analyses take the worst slack of the paths that cross the node's
edge, which is the worst over the node's other pins, and the report gives
the flat figure of the node's own paths beside it.

It fails when the view is more than --kinder-limit ps kinder than flat timing
at any pin, when a pin of one report is missing from the other, when a line
can't be read, or when a pin has a path in flat timing and none in the view.
Pins without a path in either analysis, with the logic value that case
analysis gives them, are listed by name. --harsher-goal is reported, met or
missed, and fails nothing.

Usage: view_correlation.py --out REPORT [--tsv TABLE] LABEL VIEWS.tsv FLAT.tsv [LABEL VIEWS FLAT ...]
"""
import argparse
import math
import re
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                raise ValueError(f'{path}:{number}: not five fields: {line.rstrip()}')
            instance, pin, direction, slack, value = fields
            if slack in ('INF', 'NONE'):
                number_value = None
            else:
                number_value = float(slack)
                if not math.isfinite(number_value):
                    raise ValueError(f'{path}:{number}: slack {slack}')
            if value not in ('0', '1', 'X'):
                raise ValueError(f'{path}:{number}: logic value {value}')
            key = (instance, pin)
            if key in pins:
                raise ValueError(f'{path}:{number}: {instance}/{pin} twice')
            pins[key] = (direction, number_value, slack, value)
    if not pins:
        raise ValueError(f'{path}: no pins')
    return pins


def compress(pins):
    """Name pins as buses with index ranges, one line for each instance, bus and state."""
    buses = {}
    for instance, pin, state in pins:
        match = re.match(r'^(.*)\[(\d+)\]$', pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses.setdefault((instance, name, state), []).append(index)
    lines = []
    for (instance, name, state), indices in sorted(buses.items()):
        if indices == [None]:
            lines.append(f'{instance}/{name} ({state})')
            continue
        indices = sorted(index for index in indices if index is not None)
        ranges = []
        for index in indices:
            if ranges and index == ranges[-1][1] + 1:
                ranges[-1][1] = index
            else:
                ranges.append([index, index])
        text = ','.join(f'{low}' if low == high else f'{low}:{high}' for low, high in ranges)
        lines.append(f'{instance}/{name}[{text}] ({state})')
    return lines


def group(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def compare(label, views_path, flat_path, limit, goal, clock, out, table):
    views = read(views_path)
    flat = read(flat_path)
    failures = []
    # The clock pin: the worst slack over the node's other pins in each analysis
    inner = {}
    for pins in (views, flat):
        for (instance, pin), entry in list(pins.items()):
            if pin != clock:
                continue
            others = [other[1] for (other_instance, other_pin), other in pins.items()
                      if other_instance == instance and other_pin != clock and other[1] is not None]
            if pins is flat:
                inner[instance] = entry[2]
            if others:
                pins[(instance, pin)] = (entry[0], min(others), f'{min(others):.2f}', entry[3])
            else:
                pins[(instance, pin)] = (entry[0], None, 'INF', entry[3])
    for key in sorted(set(views) ^ set(flat)):
        where = 'views' if key in views else 'flat timing'
        failures.append(f'{label}: {key[0]}/{key[1]} is only in the {where} report')
    groups = {}
    pathless = []
    for key in sorted(set(views) & set(flat)):
        instance, pin = key
        direction, view_slack, view_text, view_value = views[key]
        _, flat_slack, flat_text, flat_value = flat[key]
        entry = groups.setdefault(group(pin), {'pins': 0, 'view': None, 'flat': None, 'kinder': None, 'harsher': None})
        entry['pins'] += 1
        if view_slack is None and flat_slack is None:
            value = view_value if view_value != 'X' else flat_value
            state = 'tied to ' + value if value != 'X' else 'no path'
            pathless.append((instance, pin, f'{direction}, {state}, {view_text.lower()} in the view,'
                             f' {flat_text.lower()} flat'))
            continue
        if view_slack is None:
            failures.append(f'{label}: {instance}/{pin} has a path in flat timing ({flat_slack:.1f} ps) and none in the view')
            continue
        if flat_slack is None:
            pathless.append((instance, pin, f'{direction}, a path in the view only, {flat_text.lower()} flat'))
            continue
        for side, slack in (('view', view_slack), ('flat', flat_slack)):
            if entry[side] is None or slack < entry[side][0]:
                entry[side] = (slack, f'{instance}/{pin}')
        difference = view_slack - flat_slack
        if entry['kinder'] is None or difference > entry['kinder'][0]:
            entry['kinder'] = (difference, f'{instance}/{pin}')
        if entry['harsher'] is None or -difference > entry['harsher'][0]:
            entry['harsher'] = (-difference, f'{instance}/{pin}')
        if difference > limit:
            failures.append(f'{label}: the view is {difference:.1f} ps kinder than flat timing at {instance}/{pin}'
                            f' ({view_slack:.1f} against {flat_slack:.1f} ps)')
    out.write(f'\n{label}: {views_path} against {flat_path}\n')
    out.write(f'{"pin group":<16} {"pins":>5} {"views":>8} {"flat":>8} {"kinder":>7} {"harsher":>8}  pin most kinder, most harsher\n')
    missed = []
    for name, entry in sorted(groups.items()):
        if entry['view'] is None:
            out.write(f'{name:<16} {entry["pins"]:>5} {"-":>8} {"-":>8} {"-":>7} {"-":>8}  no path in either analysis\n')
            table.append([label, name, str(entry['pins']), '', '', '', ''])
            continue
        kinder = max(entry['kinder'][0], 0.0)
        harsher = max(entry['harsher'][0], 0.0)
        out.write(f'{name:<16} {entry["pins"]:>5} {entry["view"][0]:>8.1f} {entry["flat"][0]:>8.1f} {kinder:>7.1f}'
                  f' {harsher:>8.1f}  {entry["kinder"][1]}, {entry["harsher"][1]}\n')
        table.append([label, name, str(entry['pins']), f'{entry["view"][0]:.1f}', f'{entry["flat"][0]:.1f}',
                      f'{kinder:.1f}', f'{harsher:.1f}'])
        if harsher > goal:
            missed.append(f'{name} ({harsher:.1f} ps at {entry["harsher"][1]})')
    if inner:
        out.write(f'{label}: at {clock}, the worst slack of paths that cross the node\'s edge; flat timing of the node\'s own'
                  ' paths through it: ' + ', '.join(f'{instance} {text} ps' for instance, text in sorted(inner.items())) +
                  ' (the node\'s own sign-off times these)\n')
    if pathless:
        out.write(f'{label}: {len(pathless)} pins without a path in the view or flat:\n')
        for line in compress(pathless):
            out.write(f'  {line}\n')
    if missed:
        out.write(f'{label}: goal missed, the view is more than {goal:g} ps harsher than flat timing at ' +
                  ', '.join(missed) + '\n')
    else:
        out.write(f'{label}: goal met, the view is nowhere more than {goal:g} ps harsher than flat timing\n')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--out', required=True, help='report to write')
    parser.add_argument('--tsv', help='table of the pin groups to write')
    parser.add_argument('--kinder-limit', type=float, default=5.0)
    parser.add_argument('--harsher-goal', type=float, default=20.0)
    parser.add_argument('--clock', default='clk', help="the node's clock pin")
    parser.add_argument('runs', nargs='+', help='LABEL VIEWS.tsv FLAT.tsv, repeated')
    arguments = parser.parse_args()
    if len(arguments.runs) % 3:
        print('FAIL: give LABEL VIEWS FLAT in threes')
        return 1
    failures = []
    table = []
    with open(arguments.out, 'w') as out:
        out.write('# Node views against flat timing at every node pin, written by scripts/view_correlation.py\n')
        out.write(f'# kinder: the view\'s slack less flat timing\'s (limit {arguments.kinder_limit:g} ps);'
                  f' harsher: the other way (goal {arguments.harsher_goal:g} ps)\n')
        for index in range(0, len(arguments.runs), 3):
            label, views_path, flat_path = arguments.runs[index:index + 3]
            try:
                failures += compare(label, views_path, flat_path, arguments.kinder_limit, arguments.harsher_goal,
                                    arguments.clock, out, table)
            except (OSError, ValueError) as error:
                failures.append(f'{label}: {error}')
        for failure in failures:
            out.write(f'FAIL: {failure}\n')
    if arguments.tsv:
        with open(arguments.tsv, 'w') as handle:
            handle.write('# analysis\tpin group\tpins\tviews worst ps\tflat worst ps\tkinder ps\tharsher ps\n')
            for row in table:
                handle.write('\t'.join(row) + '\n')
    print(open(arguments.out).read(), end='')
    if failures:
        print(f'FAIL: {len(failures)} failures of the view correlation')
        return 1
    print('PASS: the views are nowhere more than %g ps kinder than flat timing' % arguments.kinder_limit)
    return 0


if __name__ == '__main__':
    sys.exit(main())
