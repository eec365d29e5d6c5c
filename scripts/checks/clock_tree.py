#!/usr/bin/env python3
import argparse
import os
import re
import sys

from levels import (CORNERS, MODES, PARTITIONS, ROOT, missing, netlist, relative, run_sta_all, session,
                    signoff_folder, spef)

SLEW_LIMIT_PS = 60.0
BOUNDARY_WINDOW_PS = 30.0
SHOWN = 10

TREE_TCL = '''
# every pin of a clock's tree, from its port to the register and macro pins
proc tree_pins {{source}} {{
  set pins [dict create]
  set frontier [list $source]
  while {{[llength $frontier] > 0}} {{
    set next {{}}
    foreach driver $frontier {{
      foreach pin [get_fanout -from $driver -flat -pin_levels 1] {{
        set name [get_full_name $pin]
        if {{$pin eq $driver || [dict exists $pins $name]}} {{
          continue
        }}
        dict set pins $name $pin
        if {{[get_property $pin is_register_clock] || [get_property $pin is_port]}} {{
          continue
        }}
        set cell [get_cells -of_objects $pin]
        if {{[string match fakeram* [get_property $cell ref_name]]}} {{
          continue
        }}
        foreach output [get_pins -of_objects $cell -filter direction==output] {{
          dict set pins [get_full_name $output] $output
          lappend next $output
        }}
      }}
    }}
    set frontier $next
  }}
  return [dict values $pins]
}}

foreach clock_name {{clk reg_clk}} {{
  set port [get_ports -quiet $clock_name]
  if {{[llength $port] == 0}} {{
    continue
  }}

  # slew at every pin of the tree
  set count 0
  foreach pin [concat $port [tree_pins $port]] {{
    set slew [get_property $pin slew_max]
    puts "SLEW $clock_name [get_full_name $pin] $slew"
    incr count
  }}

  # arrival at the register clock pins
  set sum 0.0
  set timed 0
  set untimed 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {{
    set arrival [get_property $pin arrival_max_rise]
    if {{![string is double -strict $arrival] || [string match *INF* $arrival]}} {{
      incr untimed
      continue
    }}
    set sum [expr {{$sum + $arrival}}]
    incr timed
    puts "ARRIVAL $clock_name [get_full_name $pin] $arrival"
  }}
  puts "UNTIMED $clock_name $untimed"
}}
'''

# registers at either end of a path through a partition's data pins
BOUNDARY_TCL = '''
foreach instance {{{instances}}} {{
  set buses [dict create]
  foreach pin [get_pins $instance/*] {{
    set bus [regsub {{\\[\\d+\\]$}} [get_property $pin name] ""]

    # scan_en changes only between shift bursts, and its fan-out is every scan flip-flop
    if {{$bus ni {{clk scan_en}}}} {{
      dict lappend buses $bus $pin
    }}
  }}
  dict for {{bus pins}} $buses {{
    set ends [concat [get_fanin -to $pins -startpoints_only -flat] [get_fanout -from $pins -endpoints_only -flat]]
    set clock_pins [dict create]
    foreach end $ends {{
      if {{[get_property $end is_port]}} {{
        continue
      }}
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter is_register_clock==1] {{
        dict set clock_pins [get_full_name $clock_pin] 1
      }}
    }}
    foreach name [dict keys $clock_pins] {{
      puts "BOUNDARY $instance/$bus $name"
    }}
  }}
}}
'''


def figures(output):
    slews = {}
    arrivals = {}
    untimed = {}
    for clock, pin, value in re.findall(r'^SLEW (\S+) (\S+) (\S+)$', output, flags=re.M):
        slews.setdefault(clock, []).append((float(value), pin))
    for clock, pin, value in re.findall(r'^ARRIVAL (\S+) (\S+) (\S+)$', output, flags=re.M):
        arrivals.setdefault(clock, {})[pin] = float(value)
    for clock, count in re.findall(r'^UNTIMED (\S+) (\d+)$', output, flags=re.M):
        untimed[clock] = int(count)
    boundary = {}
    for bus, pin in re.findall(r'^BOUNDARY (\S+) (\S+)$', output, flags=re.M):
        boundary.setdefault(bus, set()).add(pin)
    return slews, arrivals, untimed, boundary


def judge(label, output, report, corner):
    slews, arrivals, untimed, boundary = figures(output)
    if 'clk' not in slews or 'clk' not in arrivals:
        report(f'{label}: no tree found from clk', False)
        return
    for clock in sorted(slews):
        values = sorted(slews[clock], reverse=True)
        # the 60 ps limit binds at the typical corner, the others are reported
        over = [item for item in values if item[0] > SLEW_LIMIT_PS]
        binding = corner == 'typical'
        report(f'{label} {clock} slew: worst {values[0][0]:.1f} ps at {values[0][1]}, {len(over)} of {len(values)} '
               f'tree pins over {SLEW_LIMIT_PS:g} ps{"" if binding else " (not binding at this corner)"}',
               not over or not binding)
        for slew, pin in over[:SHOWN]:
            print(f'    {slew:6.1f} ps  {pin}')

        times = list(arrivals.get(clock, {}).values())
        if not times:
            report(f'{label} {clock}: no register has a clock arrival', False)
            continue
        mean = sum(times) / len(times)
        report(f'{label} {clock} arrival at {len(times)} registers: mean {mean:.1f} ps, '
               f'{min(times):.1f} to {max(times):.1f} ps, spread {max(times) - min(times):.1f} ps, '
               f'{untimed.get(clock, 0)} without arrival', untimed.get(clock, 0) == 0)

    # registers on inter-partition paths against the flat mean of clk
    if not boundary:
        return
    core = arrivals['clk']
    mean = sum(core.values()) / len(core)
    spans = []
    for bus in sorted(boundary):
        deviations = sorted((core[pin] - mean, pin) for pin in boundary[bus] if pin in core)
        if deviations:
            early, late = deviations[0], deviations[-1]
            far = early if abs(early[0]) > abs(late[0]) else late
            spans.append((abs(far[0]), bus, len(deviations), early[0], late[0], far[1]))
    spans.sort(reverse=True)
    worst = spans[0][0] if spans else 0.0
    for far, bus, count, early, late, pin in spans[:SHOWN]:
        if far > BOUNDARY_WINDOW_PS:
            print(f'    {bus}: {count} registers, {early:+.1f} to {late:+.1f} ps from the mean, worst {pin}')
    registers = {pin for pins in boundary.values() for pin in pins if pin in core}
    report(f'{label} inter-partition registers: {len(registers)}, worst {worst:.1f} ps from the flat mean '
           f'{mean:.1f} ps, against {BOUNDARY_WINDOW_PS:g} ps', worst <= BOUNDARY_WINDOW_PS)


def main():
    parser = argparse.ArgumentParser(description='clock tree slew, insertion and spread per level and flat')
    parser.add_argument('--top', default=signoff_folder('mud_top'), help='sign-off output folder of mud_top')
    parser.add_argument('--tile', default=signoff_folder('mud_tile'), help='sign-off output folder of mud_tile')
    parser.add_argument('--head', default=signoff_folder('mud_head'), help='sign-off output folder of mud_head')
    parser.add_argument('--levels', nargs='+', default=['mud_tile', 'mud_head', 'mud_top'])
    parser.add_argument('--modes', nargs='+', default=list(MODES))
    parser.add_argument('--corners', nargs='+', default=list(CORNERS))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'clock_tree'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failed = False

    def report(text, ok):
        nonlocal failed
        failed |= not ok
        print(f'clock_tree {text}   {"pass" if ok else "FAIL"}')

    folders = {'mud_top': args.top, 'mud_tile': args.tile, 'mud_head': args.head}
    # every session is set up first and then run, SESSIONS at a time; the
    # verdicts are printed in the order of the sessions
    entries = []
    for level in args.levels:
        for corner in args.corners:
            if level == 'mud_top':
                netlists = [netlist(folders[name]) for name in ('mud_tile', 'mud_head', 'mud_top')]
                spefs = [(None, spef(args.top, corner))] + [(instance, spef(folders[name], corner))
                                                             for instance, name in PARTITIONS.items()]
            else:
                netlists = [netlist(folders[level])]
                spefs = [(None, spef(folders[level], corner))]
            for mode in args.modes:
                label = f'{level} {mode} {corner}'
                sdc = os.path.join(ROOT, 'constraints', f'{level}_{mode}.sdc')
                absent = missing(netlists + [path for _, path in spefs] + [sdc])
                if absent:
                    entries.append((label, corner, None, None,
                                    f'{label}: missing {", ".join(relative(path) for path in sorted(set(absent)))}'))
                    continue
                stem = os.path.join(args.out, f'{level}_{mode}_{corner}')
                script = f'set ::env(MUD_MODE) {mode}\n' + session(level, netlists, spefs, corner, sdc)
                script += TREE_TCL.format()
                if level == 'mud_top':
                    script += BOUNDARY_TCL.format(instances=' '.join(PARTITIONS))
                entries.append((label, corner, stem, script, None))
    jobs = [(script, stem + '.log') for _, _, stem, script, _ in entries if script is not None]
    results = iter(run_sta_all(jobs))
    for label, corner, stem, script, absent in entries:
        if script is None:
            report(absent, False)
            continue
        status, output = next(results)
        if status != 0:
            report(f'{label}: sta did not finish, see {relative(stem)}.log', False)
            continue
        judge(label, output, report, corner)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
