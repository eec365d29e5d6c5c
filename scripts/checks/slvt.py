#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIMIT_PCT = 28.0
CELL = re.compile(r'^\\?(\w+)_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
PLACED = ['3_6_place_repair_timing.odb', '3_place.odb']
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}
TILE_COPIES = 4

MASTERS_TCL = '''read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
  puts "MASTER [[$inst getMaster] getName]"
}}
'''


def odb_masters(path):
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
        script.write(MASTERS_TCL.format(path=path))
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', script.name],
                            capture_output=True, text=True, timeout=600)
    os.unlink(script.name)
    if result.returncode != 0:
        print(result.stderr[-1000:])
        sys.exit(f'slvt: openroad could not read {path}   FAIL')
    return collections.Counter(line.split()[1] for line in result.stdout.splitlines() if line.startswith('MASTER '))


def netlist_masters(path):
    # cells of every module, then multiplied out from the top down
    modules = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'module':
            current = modules.setdefault(words[1].split('(')[0], collections.Counter())
        elif words[0] == 'endmodule':
            current = None
        elif current is not None and INSTANCE.match(line) and words[0] not in KEYWORDS:
            current[words[0]] += 1
    used = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f'slvt: {path} has {len(tops)} top modules   FAIL')

    def flat(name):
        total = collections.Counter()
        for child, count in modules[name].items():
            if child in modules:
                for cell, n in flat(child).items():
                    total[cell] += n * count
            else:
                total[child] += count
        return total

    return flat(tops[0])


def share(masters):
    cells = {m: n for m, n in masters.items() if CELL.match(m) and not PHYSICAL.match(CELL.match(m).group(1))}
    slvt = sum(n for m, n in cells.items() if CELL.match(m).group(2) == 'SL')
    return slvt, sum(cells.values())


def default_file(level, final):
    if final:
        return os.path.join(ROOT, 'build', 'signoff', level, 'layout', 'final.v')

    # the newest placed database, else the synthesized netlist
    folder = os.path.join(ROOT, 'build', level, 'results', 'asap7', level, 'base')
    placed = [os.path.join(folder, name) for name in PLACED if os.path.exists(os.path.join(folder, name))]
    if placed:
        return max(placed, key=os.path.getmtime)
    netlist = os.path.join(folder, '1_2_yosys.v')
    return netlist if os.path.exists(netlist) else None


def main():
    parser = argparse.ArgumentParser(description='share of SLVT cells per level and over the design')
    for level in ('tile', 'head', 'top'):
        parser.add_argument(f'--{level}', help='placed odb or netlist; default the latest under build/')
    parser.add_argument('--final', action='store_true', help='default to the final netlists of the sign-off runs')
    args = parser.parse_args()

    failed = False
    missing = False
    totals = [0, 0]
    for level, copies in (('tile', TILE_COPIES), ('head', 1), ('top', 1)):
        path = getattr(args, level) or default_file(f'mud_{level}', args.final)
        if not path or not os.path.exists(path):
            wanted = 'final netlist' if args.final else 'placed database or netlist'
            print(f'slvt mud_{level}: no {wanted} found   FAIL')
            missing = True
            continue
        masters = odb_masters(path) if path.endswith('.odb') else netlist_masters(path)
        slvt, cells = share(masters)
        if cells == 0:
            print(f'slvt mud_{level}: no standard cells in {path}   FAIL')
            missing = True
            continue
        pct = 100.0 * slvt / cells
        failed |= pct > LIMIT_PCT
        totals[0] += copies * slvt
        totals[1] += copies * cells
        print(f'slvt mud_{level}: {pct:.1f}% ({slvt} of {cells} cells) against {LIMIT_PCT:g}%, '
              f'{os.path.relpath(path, ROOT)}   {"FAIL" if pct > LIMIT_PCT else "pass"}')

    # the design's share needs every level
    if missing:
        print('slvt design: not computed, a level is missing   FAIL')
        return 1
    pct = 100.0 * totals[0] / totals[1]
    failed |= pct > LIMIT_PCT
    print(f'slvt design: {pct:.1f}% ({totals[0]} of {totals[1]} cells, tile counted {TILE_COPIES} times) '
          f'against {LIMIT_PCT:g}%   {"FAIL" if pct > LIMIT_PCT else "pass"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
