#!/usr/bin/env python3
import argparse
import os
import re
import sys

from levels import (MODES, PARTITIONS, ROOT, missing, netlist, relative, run_sta_all, session, signoff_folder,
                    spef)

CORNERS = ('slow', 'fast')
WORST_PATHS = 10

# The core reset leaves the synchronizer for a registered copy beside each
# partition and group of top units, and from there reaches every register
# in one cycle. Its paths must keep this margin in flat timing, setup at SS
# and hold at FF, since the ECO revision adds loads to every copy.
RESET_MARGIN = 10.0
RESET_STARTS = 'u_rst_sync/u_sync/q* u_rst_*/rst_n_out*'

REPORT_TCL = '''report_parasitic_annotation
set stem {stem}
report_checks -path_delay max -group_path_count {count} -endpoint_path_count 1 -sort_by_slack \\
  -format full_clock_expanded -fields {{slew cap fanout}} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count {count} -endpoint_path_count 1 -sort_by_slack \\
  -format full_clock_expanded -fields {{slew cap fanout}} -digits 1 > $stem.hold.rpt
# slew at every leaf pin across the hierarchy: a partition's view gives its
# pins no limit, so only flat timing sees the slew at the cells behind them
report_check_types -max_slew -violators > $stem.slew.rpt
puts "SLEWCOUNT [sta::max_slew_violation_count]"
foreach kind {{max min}} {{
  puts "RESULT $kind [sta::worst_slack_cmd $kind] [sta::total_negative_slack_cmd $kind]"
  set path_ends [find_timing_paths -path_delay $kind -group_path_count {count} -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $path_ends {{
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts "PATH $kind [get_property $path_end slack] $start $end"
  }}
}}
set reset_starts [get_cells -quiet {{{reset}}}]
puts "RESETSTARTS [llength $reset_starts]"
foreach kind {{max min}} {{
  if {{[llength $reset_starts] == 0}} {{
    break
  }}
  set path_ends [find_timing_paths -from $reset_starts -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $path_ends {{
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts "RESET $kind [get_property $path_end slack] $start $end"
  }}
}}
'''


def main():
    parser = argparse.ArgumentParser(description='setup, hold and slew of mud_top timed flat, with every partition inside')
    parser.add_argument('--top', default=signoff_folder('mud_top'), help='sign-off output folder of mud_top')
    parser.add_argument('--tile', default=signoff_folder('mud_tile'), help='sign-off output folder of mud_tile')
    parser.add_argument('--head', default=signoff_folder('mud_head'), help='sign-off output folder of mud_head')
    parser.add_argument('--sdc', nargs='+', default=[], metavar='MODE=FILE',
                        help='constraints in place of a mode\'s own')
    parser.add_argument('--modes', nargs='+', default=list(MODES))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'flat_timing'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    sdc = {mode: os.path.join(ROOT, 'constraints', f'mud_top_{mode}.sdc') for mode in args.modes}
    sdc.update(dict(item.split('=', 1) for item in args.sdc))
    folders = {'mud_top': args.top, 'mud_tile': args.tile, 'mud_head': args.head}
    netlists = [netlist(folders[level]) for level in ('mud_tile', 'mud_head', 'mud_top')]

    failed = False
    # every session is set up first and then run, SESSIONS at a time; the
    # verdicts are printed in the order of the sessions
    entries = []
    for corner in CORNERS:
        spefs = [(None, spef(args.top, corner))] + [(instance, spef(folders[level], corner))
                                                     for instance, level in PARTITIONS.items()]
        absent = missing(netlists + [path for _, path in spefs] + [sdc[mode] for mode in args.modes])
        if absent:
            entries.append((corner, None, None, None, sorted(set(absent))))
            continue
        for mode in args.modes:
            stem = os.path.join(args.out, f'{mode}_{corner}')
            script = session('mud_top', netlists, spefs, corner, sdc[mode])
            script += REPORT_TCL.format(stem=stem, count=WORST_PATHS, reset=RESET_STARTS)
            entries.append((corner, mode, stem, script, None))
    outputs = iter(run_sta_all([(script, stem + '.log') for _, _, stem, script, _ in entries if script is not None]))

    for corner, mode, stem, script, absent in entries:
        if script is None:
            for path in absent:
                print(f'flat_timing {corner}: missing {relative(path)}   FAIL')
            failed = True
            continue
        status, output = next(outputs)
        results = {kind: (float(wns), float(tns)) for kind, wns, tns in
                   re.findall(r'^RESULT (max|min) (\S+) (\S+)$', output, flags=re.M)}
        if status != 0 or len(results) != 2:
            print(f'flat_timing {mode} {corner}: sta did not finish, see {relative(stem)}.log   FAIL')
            failed = True
            continue

        slew_count = re.search(r'^SLEWCOUNT (\d+)$', output, flags=re.M)
        if slew_count is None or not os.path.exists(stem + '.slew.rpt'):
            print(f'flat_timing {mode} {corner} slew: no count or report, see {relative(stem)}.log   FAIL')
            failed = True
        else:
            count = int(slew_count.group(1))
            worst = re.findall(r'^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$',
                               open(stem + '.slew.rpt').read(), flags=re.M)
            if count and not worst:
                print(f'flat_timing {mode} {corner} slew: {count} pins over, none read from '
                      f'{relative(stem)}.slew.rpt   FAIL')
                failed = True
            else:
                failed |= count > 0
                print(f'flat_timing {mode} {corner} slew: {count} pins over the limit   '
                      f'{"pass" if count == 0 else "FAIL"}')
                seen = []
                for pin, limit, slew, slack in worst:
                    if pin not in seen:
                        seen.append(pin)
                for pin in seen[:WORST_PATHS]:
                    entry = next(item for item in worst if item[0] == pin)
                    # the report is in the session's time unit: ps from the
                    # ASAP7 Liberty, ns where a limit reads below 10
                    scale = 1e3 if float(entry[1]) < 10 else 1.0
                    print(f'    {float(entry[2]) * scale:8.1f} ps  {pin} (at most {float(entry[1]) * scale:.0f})')

        unannotated = re.search(r'Found (\d+) unannotated drivers', output)
        print(f'flat_timing {mode} {corner}: {unannotated.group(1) if unannotated else "unknown"} '
              f'drivers without parasitics')
        for kind, name in (('max', 'setup'), ('min', 'hold')):
            wns, tns = (value * 1e12 for value in results[kind])
            verdict = 'pass' if wns >= 0 else 'FAIL'
            failed |= wns < 0
            print(f'flat_timing {mode} {corner} {name}: WNS {wns:.1f} ps, TNS {tns:.1f} ps   {verdict}')
            paths = re.findall(rf'^PATH {kind} (\S+) (\S+) (\S+)$', output, flags=re.M)
            paths = sorted(paths, key=lambda path: float(path[0]))[:WORST_PATHS]
            for slack, start, end in paths:
                print(f'    {float(slack):8.1f} ps  {start} -> {end}')

        # core reset margin, setup at the slow corner and hold at the fast one
        if mode != 'func':
            continue
        kind, name = ('max', 'setup') if corner == 'slow' else ('min', 'hold')
        starts = re.search(r'^RESETSTARTS (\d+)$', output, flags=re.M)
        reset = re.findall(rf'^RESET {kind} (\S+) (\S+) (\S+)$', output, flags=re.M)
        if starts is None or int(starts.group(1)) == 0 or not reset:
            print(f'flat_timing {mode} {corner} core reset {name}: no reset register or path found   FAIL')
            failed = True
            continue
        slack, start, end = reset[0]
        verdict = 'pass' if float(slack) >= RESET_MARGIN else 'FAIL'
        failed |= float(slack) < RESET_MARGIN
        print(f'flat_timing {mode} {corner} core reset {name}: {float(slack):.1f} ps from '
              f'{starts.group(1)} registers, at least {RESET_MARGIN:.0f}   {verdict}')
        print(f'    {float(slack):8.1f} ps  {start} -> {end}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
