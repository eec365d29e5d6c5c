#!/usr/bin/env python3
"""Setup slack into named registers, and the frozen check's cell counts, from sign-off runs."""
import argparse
import json
import os
import re
import sys

FIGURES = ('cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted', 'setup_slack_ns',
           'hold_slack_ns', 'placed_cells')


def worst_setup(folder, pattern):
    path = os.path.join(folder, 'timing', 'func', 'SS', 'sta.tsv')
    if not os.path.exists(path):
        return None, None
    expression = re.compile(pattern)
    worst = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 7 and fields[0] == 'slack' and fields[1] == 'max' and expression.search(fields[5]):
                slack = float(fields[4])
                if worst is None or slack < worst[0]:
                    worst = (slack, fields[5], fields[6])
    return (worst[0], f'{worst[1]} from {worst[2]}') if worst else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--run', nargs=2, action='append', required=True, metavar=('LABEL', 'FOLDER'),
                        help='a sign-off output folder and its label')
    parser.add_argument('--endpoints', nargs=3, action='append', default=[], metavar=('RUN', 'GROUP', 'REGEX'),
                        help='registers of a run whose input pins are reported')
    args = parser.parse_args()

    failed = False
    for label, folder in args.run:
        report = os.path.join(folder, 'report.json')
        if not os.path.exists(report):
            print(f'{label}: no report.json in {folder}   FAIL')
            failed = True
            continue
        with open(report) as handle:
            data = json.load(handle)
        figures = data.get('figures', {})
        print(f'{label}: {data.get("name")} {data.get("verdict")}')
        for name in FIGURES:
            if name in figures:
                print(f'  {name} {figures[name]}')
        for run, group, pattern in args.endpoints:
            if run != label:
                continue
            slack, path = worst_setup(folder, pattern)
            if slack is None:
                print(f'  {group}: no endpoint matches {pattern}   FAIL')
                failed = True
            else:
                print(f'  {group}: worst setup slack at SS {slack * 1000:.1f} ps, {path}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
