#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from levels import relative, signoff_folder

RAILS = ('VDD', 'VSS')
RAIL_LIMIT_PCT = 3.0
SHARE_PCT = {'mud_tile': 0.5, 'mud_head': 0.5, 'mud_top': 2.5}


def drops(folder):
    # worst static drop of each rail, from signoff's ir items (drop/NET)
    path = os.path.join(folder, 'report.json')
    if not os.path.exists(path):
        return None, f'no report {relative(path)}'
    try:
        report = json.load(open(path))
    except ValueError:
        return None, f'{relative(path)} is not JSON'
    found = {}
    for item in report.get('checks', {}).get('ir', {}).get('items', []):
        net = item.get('name', '').split('/', 1)[-1]
        value = re.match(r'\s*([0-9.]+)\s*%', item.get('text', ''))
        if item.get('name', '').startswith('drop/') and value:
            found[net] = float(value.group(1))
    return found, relative(path)


def main():
    parser = argparse.ArgumentParser(description='static IR drop shared between the partitions and the top')
    parser.add_argument('--top', default=signoff_folder('mud_top'), help='sign-off output folder of mud_top')
    parser.add_argument('--tile', default=signoff_folder('mud_tile'), help='sign-off output folder of mud_tile')
    parser.add_argument('--head', default=signoff_folder('mud_head'), help='sign-off output folder of mud_head')
    args = parser.parse_args()

    failed = False

    def report(text, ok):
        nonlocal failed
        failed |= not ok
        print(f'ir_share {text}   {"pass" if ok else "FAIL"}')

    figures = {}
    for level, folder in (('mud_tile', args.tile), ('mud_head', args.head), ('mud_top', args.top)):
        found, source = drops(folder)
        if found is None:
            report(f'{level}: {source}', False)
            continue
        for rail in RAILS:
            if rail not in found:
                report(f'{level} {rail}: no drop figure in {source}', False)
                continue
            figures[level, rail] = found[rail]
            report(f'{level} {rail}: {found[rail]:.3f}% against its share of {SHARE_PCT[level]:g}%',
                   found[rail] <= SHARE_PCT[level])

    # a partition's drop adds to the top's under it
    for rail in RAILS:
        parts = [figures.get((level, rail)) for level in ('mud_tile', 'mud_head', 'mud_top')]
        if None in parts:
            report(f'{rail}: the sum needs all three levels', False)
            continue
        total = max(parts[0], parts[1]) + parts[2]
        report(f'{rail}: worst partition {max(parts[0], parts[1]):.3f}% + top {parts[2]:.3f}% = {total:.3f}% '
               f'against {RAIL_LIMIT_PCT:g}%', total <= RAIL_LIMIT_PCT)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
