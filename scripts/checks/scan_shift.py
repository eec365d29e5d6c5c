#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import subprocess
import sys

from levels import KIT, LIBRARY_GROUPS, ROOT, netlist, relative, signoff_folder
from xstate import ICG_MODEL, fakeram_copy

CHAINS = {'mud_tile': 4, 'mud_head': 4, 'mud_top': 24}
# a chain must show the pattern, exactly, over at least this many cycles
COMPARED_MIN = 512
BENCH = os.path.join(ROOT, 'scripts', 'checks', 'scan_shift_tb.sv')
SRAM_MODELS = [os.path.join(ROOT, 'tb', 'models', name) for name in ('fakeram7_64x256.sv', 'fakeram7_128x64.sv')]
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}


def cell_models(out):
    # Yosys builds the cells from the kit's Liberty functions, which leave out
    # the clock gate, so ICGx1 comes from the project's own model
    libraries = [os.path.join(KIT, 'lib', 'NLDM', f'asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}')
                 for vt in ('RVT', 'LVT', 'SLVT') for group, stamp in LIBRARY_GROUPS]
    script = ''.join(f'read_liberty -ignore_miss_func {path}\n' for path in libraries)
    path = os.path.join(out, 'cells.v')
    script += f'write_verilog -noattr {path}\n'
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        print(result.stderr[-1000:])
        sys.exit('scan_shift: Yosys could not read the kit Liberty   FAIL')
    paths = [path, ICG_MODEL]
    text = open(ICG_MODEL).read()
    for flavour in ('L', 'SL'):
        copy = os.path.join(out, f'ICGx1_ASAP7_75t_{flavour}.v')
        open(copy, 'w').write(text.replace('ICGx1_ASAP7_75t_R', f'ICGx1_ASAP7_75t_{flavour}'))
        paths.append(copy)
    return paths


def modules(path):
    # cells of each module of a netlist, and the ports of each
    found = {}
    text = open(path).read()
    for match in re.finditer(r'^module\s+(\w+)(.*?)^endmodule', text, flags=re.M | re.S):
        name, body = match.groups()
        cells = collections.Counter(cell for cell, _ in INSTANCE.findall(body) if cell not in KEYWORDS)
        ports = [(direction, int(high) if high else None, int(low) if low else None, port)
                 for direction, high, low, port in PORT.findall(body)]
        found[name] = (cells, ports)
    return found


def scan_flops(name, netlists):
    cells, _ = netlists[name]
    own = sum(count for cell, count in cells.items() if cell.startswith('SDF'))
    return own + sum(count * scan_flops(cell, netlists) for cell, count in cells.items() if cell in netlists)


def wrapper(level, ports, chains, out):
    lines = ['module scan_shift_dut (', '  input  logic clk,', f'  input  logic [{chains - 1}:0] scan_in,',
             f'  output logic [{chains - 1}:0] scan_out', ');', '', f'  {level} u_level (']
    connections = []
    for direction, high, _, port in ports:
        if port in ('clk', 'reg_clk'):
            value = 'clk'
        elif port in ('scan_in', 'scan_out'):
            value = port
        elif port == 'scan_en' or port.endswith('rst_n'):
            value = "1'b1"
        elif direction == 'input':
            value = "'0" if high is not None else "1'b0"
        else:
            value = ''
        connections.append(f'    .{port} ({value})')
    lines += [',\n'.join(connections), '  );', '', 'endmodule', '']
    path = os.path.join(out, 'scan_shift_dut.sv')
    open(path, 'w').write('\n'.join(lines))
    return path


def chain_delay(sent, seen):
    # the smallest delay at which the output repeats the input, true or inverted
    for delay in range(0, len(sent) - COMPARED_MIN):
        window = seen[delay:]
        head = sent[:len(window)]
        if window == head:
            return delay, 'true'
        if window == head.translate(str.maketrans('01', '10')):
            return delay, 'inverted'
    return None, None


def shift(sources, chains, cycles, out, seed):
    obj = os.path.join(out, 'obj')
    build = subprocess.run(['verilator', '--binary', '--timing', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                            '-Wno-MULTIDRIVEN', '--timescale', '1ns/1ps', '--top-module', 'scan_shift_tb',
                            f'-GCHAINS={chains}', f'-GCYCLES={cycles}', '-Mdir', obj, '-o', 'scan_shift_tb']
                           + sources, cwd=ROOT, capture_output=True, text=True)
    open(os.path.join(out, 'verilator.log'), 'w').write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-2000:])
        return None

    generator = random.Random(seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    pattern = os.path.join(out, 'pattern.hex')
    with open(pattern, 'w') as handle:
        for cycle in range(cycles):
            handle.write(f'{sum(sent[chain][cycle] << chain for chain in range(chains)):x}\n')
    run = subprocess.run([os.path.join(obj, 'scan_shift_tb'), f'+pattern={pattern}'], cwd=ROOT,
                         capture_output=True, text=True, timeout=3600)
    open(os.path.join(out, 'shift.log'), 'w').write(run.stdout + run.stderr)
    words = re.findall(r'^OUT (\d+) ([0-9a-fA-FxXzZ]+)$', run.stdout, flags=re.M)
    if run.returncode != 0 or len(words) != cycles:
        return None
    seen = [[0] * cycles for _ in range(chains)]
    for cycle, word in words:
        value = int(re.sub(r'[xXzZ]', '0', word), 16)
        for chain in range(chains):
            seen[chain][int(cycle)] = (value >> chain) & 1
    return [''.join(map(str, bits)) for bits in sent], [''.join(map(str, bits)) for bits in seen]


def main():
    parser = argparse.ArgumentParser(description='shift a pattern through every scan chain of the final netlists')
    parser.add_argument('--top', default=signoff_folder('mud_top'), help='sign-off output folder of mud_top')
    parser.add_argument('--tile', default=signoff_folder('mud_tile'), help='sign-off output folder of mud_tile')
    parser.add_argument('--head', default=signoff_folder('mud_head'), help='sign-off output folder of mud_head')
    parser.add_argument('--netlist', nargs='+', default=[], metavar='LEVEL=FILE',
                        help='a netlist in place of a level\'s')
    parser.add_argument('--levels', nargs='+', default=['mud_tile', 'mud_head', 'mud_top'])
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'scan_shift'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    files = {level: netlist(folder) for level, folder in
             (('mud_tile', args.tile), ('mud_head', args.head), ('mud_top', args.top))}
    files.update(dict(item.split('=', 1) for item in args.netlist))
    models = None
    failed = False
    for level in args.levels:
        needed = [files['mud_tile'], files['mud_head'], files['mud_top']] if level == 'mud_top' else [files[level]]
        absent = [path for path in needed if not os.path.exists(path)]
        if absent:
            print(f'scan_shift {level}: missing {", ".join(relative(path) for path in absent)}   FAIL')
            failed = True
            continue

        out = os.path.join(args.out, level)
        os.makedirs(out, exist_ok=True)
        models = models or cell_models(args.out)
        netlists = {}
        for path in needed:
            netlists.update(modules(path))
        if level not in netlists:
            print(f'scan_shift {level}: no module {level} in {relative(needed[-1])}   FAIL')
            failed = True
            continue
        chains = CHAINS[level]
        flops = scan_flops(level, netlists)
        cycles = max(4096, 2 * flops // chains + COMPARED_MIN)
        sources = needed + models + SRAM_MODELS + [fakeram_copy(out), wrapper(level, netlists[level][1], chains, out),
                                                   BENCH]
        result = shift(sources, chains, cycles, out, args.seed)
        if result is None:
            print(f'scan_shift {level}: the simulation did not build or finish, see {relative(out)}   FAIL')
            failed = True
            continue

        sent, seen = result
        total = 0
        broken = 0
        for chain in range(chains):
            delay, polarity = chain_delay(sent[chain], seen[chain])
            if delay is None or delay == 0:
                broken += 1
                print(f'scan_shift {level} chain {chain}: the pattern does not come out of scan_out[{chain}] '
                      f'within {cycles - COMPARED_MIN} cycles   FAIL')
                continue
            total += delay
            print(f'scan_shift {level} chain {chain}: {delay} flip-flops, {polarity}, '
                  f'{cycles - delay} bits compared   pass')
        failed |= broken > 0

        # every scan flip-flop of the netlist must sit on a chain
        complete = broken == 0 and total == flops
        failed |= not complete
        print(f'scan_shift {level}: {total} flip-flops on {chains - broken} of {chains} chains, '
              f'{flops} scan flip-flops in the netlist   {"pass" if complete else "FAIL"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
