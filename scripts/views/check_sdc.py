#!/usr/bin/env python3
import argparse
import os
import re
import sys

from sources import (CORNERS, LEVELS, MODES, REVISIONS, UNCONSTRAINED, committed_constraints, committed_sdc, missing,
                     relative, run_sta, session)

TOLERANCE_PS = 0.5
SHOWN = 10
FORBIDDEN = re.compile(r'^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival', re.M)

SLACKS_TCL = '''puts "SLACK setup [expr {[sta::worst_slack_cmd max] * 1e12}]"
puts "SLACK hold [expr {[sta::worst_slack_cmd min] * 1e12}]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "SLACKS DONE"
'''


def value(text):
    # an unconstrained port reads INF
    if re.fullmatch(r'-?INF', text, re.I):
        return None
    number = float(text)
    return None if abs(number) > UNCONSTRAINED else number


def timing(revision, level, mode, corner, sdc, stem):
    script = session(revision, level, corner)
    if sdc is None:
        script += committed_constraints(level, mode)
    else:
        # the written file alone, as chip integration reads it
        script += f'puts "SDC BEGIN"\nread_sdc {sdc}\nputs "SDC END"\n'
    status, output = run_sta(script + SLACKS_TCL, stem + '.log')
    log = open(stem + '.log').read()
    if status != 0 or 'SLACKS DONE' not in output:
        raise RuntimeError(f'sta did not finish, see {relative(stem)}.log')
    complaints = []
    if sdc is not None:
        reading = log.split('SDC BEGIN', 1)[1].split('SDC END', 1)[0]
        complaints = [line for line in reading.splitlines() if re.match(r'\s*(Warning|Error)', line)]
    worst = {kind: float(number) for kind, number in re.findall(r'^SLACK (setup|hold) (\S+)$', output, re.M)}
    ports = {name: (value(late), value(early)) for name, late, early in
             re.findall(r'^PORT (\S+) (\S+) (\S+)$', output, re.M)}
    return worst, ports, complaints


def compare(label, committed, written):
    failed = False
    for kind in ('setup', 'hold'):
        difference = written[0][kind] - committed[0][kind]
        bad = abs(difference) > TOLERANCE_PS
        failed |= bad
        print(f'{label} {kind}: committed {committed[0][kind]:+.2f} ps, written {written[0][kind]:+.2f} ps, '
              f'difference {difference:+.2f} ps   {"FAIL" if bad else "pass"}')

    # every port's own worst path, so that a lost or moved port delay shows
    # even where it is not the block's worst path
    apart = []
    for port in sorted(set(committed[1]) | set(written[1])):
        for index, kind in ((0, 'setup'), (1, 'hold')):
            before = committed[1].get(port, (None, None))[index]
            after = written[1].get(port, (None, None))[index]
            if before is None and after is None:
                continue
            if before is None or after is None or abs(after - before) > TOLERANCE_PS:
                apart.append((port, kind, before, after))
    failed |= bool(apart)
    print(f'{label} ports: {len(committed[1])} compared, slacks more than {TOLERANCE_PS} ps apart: '
          f'{len(apart)}   {"FAIL" if apart else "pass"}')
    for port, kind, before, after in apart[:SHOWN]:
        shown = [f'{slack:+.2f} ps' if slack is not None else 'unconstrained' for slack in (before, after)]
        print(f'    {port} {kind}: committed {shown[0]}, written {shown[1]}')
    return failed


def check(revision, level, mode, corner, sdc, work):
    # a written file holds for its own corner, and is timed there only
    os.makedirs(work, exist_ok=True)
    label = f'check_sdc {revision} {level} {mode} {corner}'
    text = open(sdc).read()
    forbidden = sorted(set(FORBIDDEN.findall(text)))
    if forbidden:
        print(f'{label}: the file needs the sign-off SDC procedures ({", ".join(forbidden)})   FAIL')
        return True
    try:
        committed = timing(revision, level, mode, corner, None, os.path.join(work, f'{mode}_{corner}_committed'))
        written = timing(revision, level, mode, corner, sdc, os.path.join(work, f'{mode}_{corner}_written'))
    except RuntimeError as error:
        print(f'{label}: {error}   FAIL')
        return True
    failed = False
    if written[2]:
        failed = True
        print(f'{label}: read_sdc complained {len(written[2])} times   FAIL')
        for line in written[2][:SHOWN]:
            print(f'    {line.strip()}')
    else:
        print(f'{label}: the file reads without a warning   pass')
    failed |= compare(label, committed, written)
    return failed


def main():
    parser = argparse.ArgumentParser(description='a written stand-alone SDC against the committed one, at the '
                                                 'written file\'s corner on the final netlist and SPEF')
    parser.add_argument('--revision', choices=REVISIONS, required=True)
    parser.add_argument('--level', choices=LEVELS, required=True)
    parser.add_argument('--mode', choices=MODES, required=True)
    parser.add_argument('--corner', choices=CORNERS, required=True)
    parser.add_argument('--sdc', required=True, help='written SDC to check')
    parser.add_argument('--work', required=True, help='folder for the sessions and their logs')
    args = parser.parse_args()

    absent = missing(args.revision, args.level)
    for path, target in absent:
        print(f'check_sdc: missing {relative(path)} (made by {target})   FAIL')
    for path in (args.sdc, committed_sdc(args.level, args.mode)):
        if not os.path.isfile(path):
            print(f'check_sdc: missing {path}   FAIL')
            absent.append((path, None))
    if absent:
        return 1
    return 1 if check(args.revision, args.level, args.mode, args.corner, args.sdc, args.work) else 0


if __name__ == '__main__':
    sys.exit(main())
