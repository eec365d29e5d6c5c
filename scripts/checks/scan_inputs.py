#!/usr/bin/env python3
"""Proof of the functional mode's setup false path from the scan inputs.

The functional constraints of mud_top hold scan_en at 0 and declare no setup
check from the scan_in ports, whose data a scan flip-flop loads only while its
scan enable is high. This check shows, on the final netlists linked flat, that
the premise holds for every scan_in port:
- every timing endpoint that the port reaches is the SI pin of a scan
  flip-flop (no data pin, no output port);
- the SE pin of each such flip-flop is at a constant 0 under the mode's case
  analysis;
- the kit's next-state function of each such flip-flop does not depend on SI
  while SE is 0.
A scan input that reaches no endpoint, an endpoint of another kind, an SE pin
that is not at 0, a cell without a next-state function or a session that does
not finish fails the check.
"""
import argparse
import itertools
import os
import re
import sys

from levels import KIT, ROOT, liberty_files, missing, netlist, relative, run_sta, signoff_folder

CORNER = 'slow'
SHOWN = 10

ENDPOINTS_TCL = '''set ports [get_ports -quiet {scan_in[*]}]
puts "PORTS [llength $ports]"
foreach port $ports {
  set port_name [get_full_name $port]
  set ends [get_fanout -from $port -flat -endpoints_only]
  puts "FANOUT $port_name [llength $ends]"
  foreach pin $ends {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts "END $port_name $name port - -"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    set value [expr {[llength $enable] ? [sta::pin_sim_logic_value $enable] : "none"}]
    puts "END $port_name $name $ref $lib_pin $value"
  }
}
puts "ENDS DONE"
'''


def next_state(cell):
    # the next-state function of a kit cell, from the sequential Liberty of the corner
    for path in liberty_files(CORNER):
        if '_SEQ_' not in os.path.basename(path):
            continue
        text = open(path).read()
        match = re.search(r'\bcell \(' + re.escape(cell) + r'\) \{(.*?)\n  cell \(', text, flags=re.S)
        if match is None:
            match = re.search(r'\bcell \(' + re.escape(cell) + r'\) \{(.*)', text, flags=re.S)
        if match is None:
            continue
        state = re.search(r'next_state : "([^"]+)"', match.group(1))
        return state.group(1) if state else None
    return None


def evaluate(function, values):
    # a Liberty Boolean expression of !, * and +, with the pins' values
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    expression = re.sub(r'\b([A-Z][A-Z0-9]*)\b', lambda match: str(values[match.group(1)]), expression)
    return eval(expression, {'__builtins__': {}})


def ignores_scan_input(function):
    # with SE at 0, the next state must be the same for either SI value
    for d_value, other in itertools.product((False, True), repeat=2):
        with_zero = evaluate(function, {'D': d_value, 'SE': False, 'SI': False, 'CLK': other})
        with_one = evaluate(function, {'D': d_value, 'SE': False, 'SI': True, 'CLK': other})
        if with_zero != with_one:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description='the scan inputs reach only scan flip-flops whose scan enable the '
                                                 'functional mode holds at 0')
    parser.add_argument('--top', default=signoff_folder('mud_top'), help='sign-off output folder of mud_top')
    parser.add_argument('--tile', default=signoff_folder('mud_tile'), help='sign-off output folder of mud_tile')
    parser.add_argument('--head', default=signoff_folder('mud_head'), help='sign-off output folder of mud_head')
    parser.add_argument('--sdc', default=os.path.join(ROOT, 'constraints', 'mud_top_func.sdc'),
                        help='constraints of the functional mode')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'scan_inputs'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlists = [netlist(folder) for folder in (args.tile, args.head, args.top)]
    absent = missing(netlists + [args.sdc])
    for path in absent:
        print(f'scan_inputs: missing {relative(path)}   FAIL')
    if absent:
        return 1

    # structure only: no parasitics, one corner
    lines = [f'read_liberty {path}' for path in liberty_files(CORNER)]
    lines += [f'read_verilog {path}' for path in netlists]
    lines += ['link_design mud_top', 'set ::clock_tree_built 1', f'source {args.sdc}']
    stem = os.path.join(args.out, 'func')
    status, output = run_sta('\n'.join(lines) + '\n' + ENDPOINTS_TCL, stem + '.log')
    ports = re.search(r'^PORTS (\d+)$', output, flags=re.M)
    if status != 0 or 'ENDS DONE' not in output or ports is None:
        print(f'scan_inputs: sta did not finish, see {relative(stem)}.log   FAIL')
        return 1
    if int(ports.group(1)) == 0:
        print('scan_inputs: mud_top has no scan_in port   FAIL')
        return 1

    failed = False
    fanout = dict((port, int(count)) for port, count in re.findall(r'^FANOUT (\S+) (\d+)$', output, flags=re.M))
    ends = re.findall(r'^END (\S+) (\S+) (\S+) (\S+) (\S+)$', output, flags=re.M)
    if len(fanout) != int(ports.group(1)) or sum(fanout.values()) != len(ends):
        print(f'scan_inputs: {len(ends)} endpoint lines for {sum(fanout.values())} endpoints of '
              f'{len(fanout)} of {ports.group(1)} ports, see {relative(stem)}.log   FAIL')
        return 1

    for port, count in sorted(fanout.items()):
        if count == 0:
            print(f'scan_inputs {port}: reaches no endpoint   FAIL')
            failed = True

    wrong = [end for end in ends if not (end[2].startswith('SDF') and end[3] == 'SI')]
    enabled = [end for end in ends if end[2].startswith('SDF') and end[3] == 'SI' and end[4] != '0']
    cells = sorted({end[2] for end in ends if end[2].startswith('SDF')})
    functions = {cell: next_state(cell) for cell in cells}
    unread = [cell for cell, function in functions.items() if function is None]
    loading = [cell for cell, function in functions.items() if function is not None and not ignores_scan_input(function)]

    print(f'scan_inputs func: {len(fanout)} scan_in ports reach {len(ends)} endpoints')
    failed |= bool(wrong)
    print(f'scan_inputs func: endpoints that are not the SI pin of a scan flip-flop: {len(wrong)}   '
          f'{"FAIL" if wrong else "pass"}')
    for port, pin, ref, lib_pin, _ in wrong[:SHOWN]:
        print(f'    {port} -> {pin} ({ref} {lib_pin})')
    failed |= bool(enabled)
    print(f'scan_inputs func: scan flip-flops whose SE is not at 0 under case analysis: {len(enabled)}   '
          f'{"FAIL" if enabled else "pass"}')
    for port, pin, ref, _, value in enabled[:SHOWN]:
        print(f'    {port} -> {pin} ({ref}), SE at {value}')
    failed |= bool(unread) or bool(loading) or not cells
    print(f'scan_inputs func: next state ignores SI while SE is 0 in {len(cells) - len(unread) - len(loading)} of '
          f'{len(cells)} cells ({", ".join(cells) if cells else "none"})   '
          f'{"FAIL" if unread or loading or not cells else "pass"}')
    for cell in unread:
        print(f'    {cell}: no next_state in the kit Liberty')
    for cell in loading:
        print(f'    {cell}: {functions[cell]} depends on SI with SE at 0')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
