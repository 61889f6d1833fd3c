#!/usr/bin/env python3
"""Sort the endpoint tables of plan3_timing.tcl into the plan record's classes."""
import argparse
import collections
import re
import sys

BINS = [-2.0, -1.5, -1.0, -0.75, -0.5, -0.25, 0.0]


def unit_and_stage(pin):
    inst = pin.rsplit('/', 1)[0]
    parts = inst.split('.')
    register = re.sub(r'\[\d+\]', '', parts[-1])
    register = re.sub(r'\$_.*$', '', register)
    unit = '.'.join(re.sub(r'\[\d+\]', '[*]', part) for part in parts[:-1]) or 'top'
    return unit, register


def classify(row):
    end, start = row['endpoint'], row['startpoint']
    start_clock, end_clock = row['start_clock'], row['end_clock']
    if end.endswith('/GATE'):
        return 'gate enables', end.rsplit('/', 1)[0]
    if '/' not in end or '/' not in start:
        port = end if '/' not in end else start
        if port.startswith('rst_'):
            return 'reset recovery', port
        return 'port paths', re.sub(r'\[\d+\]', '', port)
    if end.endswith('/RESET_B') or end.endswith('/SET_B'):
        return 'reset recovery', unit_and_stage(end)[0]
    if start_clock != end_clock and '-' not in (start_clock, end_clock):
        return 'crossings', f'{start_clock} to {end_clock}'
    if '.u_macro/' in start:
        return 'SRAM read paths', start.split('.u_macro/')[0]
    if '.u_macro/' in end:
        return 'SRAM inputs', end.split('.u_macro/')[0]
    unit, stage = unit_and_stage(end)
    return 'data paths', f'{unit} {stage}'


def histogram(slacks):
    counts = []
    for low, high in zip([-1e9] + BINS, BINS):
        counts.append(sum(1 for s in slacks if low <= s < high))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('tables', nargs='+', help='MODE.CORNER=ends.tsv')
    parser.add_argument('--paths', help='write the worst endpoint of each class here')
    args = parser.parse_args()

    classes = collections.OrderedDict()
    worst = {}
    for item in args.tables:
        label, path = item.split('=', 1)
        rows = 0
        with open(path) as table:
            header = table.readline().rstrip('\n').split('\t')
            if header != ['side', 'slack_ns', 'endpoint', 'startpoint', 'start_clock', 'end_clock']:
                sys.exit(f'plan3_classes: {path} has an unknown header')
            for line in table:
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 6:
                    sys.exit(f'plan3_classes: {path}: unparsed line {line!r}')
                row = dict(zip(header, fields))
                row['slack'] = float(row['slack_ns'])
                rows += 1
                check = 'setup' if row['side'] == 'max' else 'hold'
                name, group = classify(row)
                key = (label, check, name)
                classes.setdefault(key, collections.defaultdict(list))[group].append(row['slack'])
                if key not in worst or row['slack'] < worst[key]['slack']:
                    worst[key] = row
        if rows == 0:
            sys.exit(f'plan3_classes: {path} holds no endpoint')

    print('Endpoints by class: timed, failing, worst slack and the failing ones by slack (ns)')
    print()
    head = ['mode.corner', 'check', 'class', 'timed', 'failing', 'worst'] + [f'<{b:+.2f}' for b in BINS]
    print('\t'.join(head))
    for (label, check, name), groups in sorted(classes.items()):
        slacks = [s for values in groups.values() for s in values]
        failing = [s for s in slacks if s < 0]
        print('\t'.join([label, check, name, str(len(slacks)), str(len(failing)), f'{min(slacks):+.3f}']
                        + [str(c) for c in histogram(failing)]))
    print()
    print('Failing groups: unit and stage, or gate, port, macro and clock pair')
    print()
    print('mode.corner\tcheck\tclass\tgroup\tfailing\tworst')
    for (label, check, name), groups in sorted(classes.items()):
        for group, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            failing = [s for s in slacks if s < 0]
            if failing:
                print(f'{label}\t{check}\t{name}\t{group}\t{len(failing)}\t{min(slacks):+.3f}')

    if args.paths:
        with open(args.paths, 'w') as out:
            for (label, check, name), row in sorted(worst.items()):
                side = 'max' if check == 'setup' else 'min'
                out.write(f"{label}:{name}\t{side}\t{row['endpoint'].replace('/', '/', 1)}\n")


if __name__ == '__main__':
    main()
