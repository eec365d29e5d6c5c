#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HEAD_SHIFT_UM = 10.0
BROKEN_FLOP = 100
PERIOD_PS = 600


def edited(source, old, new, out):
    text = open(os.path.join(ROOT, source)).read()
    if text.count(old) != 1:
        sys.exit(f'make_bad_inputs: {source} no longer holds "{old}"')
    path = os.path.join(out, os.path.basename(source))
    open(path, 'w').write(text.replace(old, new))
    print(f'wrote {os.path.relpath(path, ROOT)}')


def slvt_netlist(out):
    # ten cells, four of them SLVT, written as a final netlist
    cells = ['INVx1_ASAP7_75t_SL', 'NAND2xp5_ASAP7_75t_SL', 'BUFx2_ASAP7_75t_SL', 'DFFHQNx1_ASAP7_75t_SL',
             'INVx1_ASAP7_75t_R', 'NAND2xp5_ASAP7_75t_R', 'BUFx2_ASAP7_75t_L', 'DFFHQNx1_ASAP7_75t_R',
             'NOR2xp33_ASAP7_75t_R', 'INVx2_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'FILLERxp5_ASAP7_75t_R']
    lines = ['module slvt_heavy (a, y);', '  input a;', '  output y;', '  wire n;']
    for index, cell in enumerate(cells):
        name = f'\\u_unit.cell[{index}] ' if index % 2 else f'_{index}_'
        lines += [f' {cell} {name} (.A(a),', '    .Y(n));']
    lines += ['endmodule', '']
    path = os.path.join(out, 'slvt_heavy.v')
    open(path, 'w').write('\n'.join(lines))
    print(f'wrote {os.path.relpath(path, ROOT)}')


def broken_chain(inputs, out):
    # one scan flip-flop of the tile takes a constant in place of its predecessor
    source = os.path.join(inputs, 'mud_tile', 'layout', 'final.v')
    if not os.path.exists(source):
        sys.exit(f'make_bad_inputs: no tile netlist {source}')
    text = open(source).read()
    flops = list(re.finditer(r'^ SDFH\w+ (\S+)\s+\(.*?\.SI\(([^;]*?)\)\);', text, flags=re.M | re.S))
    if len(flops) <= BROKEN_FLOP:
        sys.exit(f'make_bad_inputs: {source} has only {len(flops)} scan flip-flops')
    flop = flops[BROKEN_FLOP]
    start, end = flop.span(2)
    path = os.path.join(out, 'scan_broken.v')
    open(path, 'w').write(text[:start] + "1'b0" + text[end:])
    print(f'wrote {os.path.relpath(path, ROOT)} (SI of {flop.group(1)} tied low, was {flop.group(2)})')


def weak_clock_leaf(inputs, out):
    # the head's first leaf clock buffer becomes the smallest buffer
    source = os.path.join(inputs, 'mud_head')
    netlist = os.path.join(source, 'layout', 'final.v')
    if not os.path.exists(netlist):
        sys.exit(f'make_bad_inputs: no head netlist {netlist}')
    text, count = re.subn(r'^ BUFx\w+ clkbuf_leaf_0_clk ', ' BUFx2_ASAP7_75t_R clkbuf_leaf_0_clk ',
                          open(netlist).read(), flags=re.M)
    if count != 1:
        sys.exit(f'make_bad_inputs: no clkbuf_leaf_0_clk in {netlist}')
    folder = os.path.join(out, 'clock_tree', 'mud_head')
    for part in ('layout', 'parasitics'):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    open(os.path.join(folder, 'layout', 'final.v'), 'w').write(text)
    link = os.path.join(folder, 'parasitics', 'TT.spef')
    if os.path.lexists(link):
        os.unlink(link)
    os.symlink(os.path.abspath(os.path.join(source, 'parasitics', 'TT.spef')), link)
    print(f'wrote {os.path.relpath(folder, ROOT)} (clkbuf_leaf_0_clk as BUFx2_ASAP7_75t_R)')


def fast_sdc(out):
    source = os.path.join(ROOT, 'constraints', 'mud_top_func.sdc')
    text = open(source).read()
    old = 'create_clock -name clk -period 909 '
    if text.count(old) != 1:
        sys.exit(f'make_bad_inputs: {source} no longer holds "{old}"')
    path = os.path.join(out, f'mud_top_func_{PERIOD_PS}ps.sdc')
    open(path, 'w').write(text.replace(old, f'create_clock -name clk -period {PERIOD_PS} '))
    print(f'wrote {os.path.relpath(path, ROOT)}')


def ir_reports(out):
    # drop figures as signoff's ir check gives them, in percent of the supply
    levels = {'mud_tile': {'VDD': 0.31, 'VSS': 0.29}, 'mud_head': {'VDD': 0.45, 'VSS': 0.44},
              'mud_top': {'VDD': 2.2, 'VSS': 2.7}, 'mud_top_within': {'VDD': 2.2, 'VSS': 2.3},
              'mud_head_no_vss': {'VDD': 0.45}}
    for name, rails in levels.items():
        items = [{'name': f'drop/{rail}', 'status': 'pass', 'text': f'{value:.5f} % (at most 5)'}
                 for rail, value in rails.items()]
        folder = os.path.join(out, 'ir', name)
        os.makedirs(folder, exist_ok=True)
        report = {'name': name, 'checks': {'ir': {'status': 'pass', 'items': items}}}
        json.dump(report, open(os.path.join(folder, 'report.json'), 'w'), indent=1)
    print(f'wrote {os.path.relpath(os.path.join(out, "ir"), ROOT)}')


def shifted_top(source, out):
    path = os.path.join(out, 'outline_top.odb')
    script = f'''read_db {source}
set block [ord::get_db_block]
set head [$block findInst u_head]
set shift [expr round({HEAD_SHIFT_UM} * [$block getDbUnitsPerMicron])]
$head setPlacementStatus PLACED
$head setLocation [expr [lindex [$head getLocation] 0] + $shift] [lindex [$head getLocation] 1]
write_db {path}
'''
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as handle:
        handle.write(script)
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', handle.name],
                            capture_output=True, text=True, timeout=600)
    os.unlink(handle.name)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f'make_bad_inputs: openroad could not move u_head\n{result.stderr[-1000:]}')
    print(f'wrote {os.path.relpath(path, ROOT)} (u_head {HEAD_SHIFT_UM:g} um east of {os.path.relpath(source, ROOT)})')


def main():
    parser = argparse.ArgumentParser(description='inputs on which each of the own checks must fail')
    parser.add_argument('--top-odb', help='top database to copy; default the newest placed or early one under build/')
    parser.add_argument('--inputs', default=os.path.join(ROOT, 'build', 'signoff'),
                        help='sign-off output folders of the levels, to copy')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'bad'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # reg_ack without reset
    edited('rtl/top/mud_reg_port.sv', """      transfer_req <= 1'b0;
      reg_ack <= 1'b0;
""", """      transfer_req <= 1'b0;
""", args.out)

    # sequencer waits 20 cycles for a broadcast
    edited('rtl/top/mud_re_sequencer.sv', 'localparam int BC_LAG = 12;', 'localparam int BC_LAG = 20;', args.out)

    slvt_netlist(args.out)
    fast_sdc(args.out)
    ir_reports(args.out)
    broken_chain(args.inputs, args.out)
    weak_clock_leaf(args.inputs, args.out)

    candidates = glob.glob(os.path.join(ROOT, 'build', 'mud_top', 'results', 'asap7', 'mud_top', 'base', '3_*place*.odb'))
    candidates += glob.glob(os.path.join(ROOT, 'build', 'mud_top', 'early', 'layout', 'final.odb'))
    candidates = [c for c in candidates if 'failed' not in c]
    source = args.top_odb or (max(candidates, key=os.path.getmtime) if candidates else None)
    if not source:
        sys.exit('make_bad_inputs: no top database to copy for the outline input')
    shifted_top(os.path.abspath(source), args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
