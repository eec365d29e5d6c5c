"""Bad inputs for eco_flops.py: a new flop behind a gate of the estimate file, and one off its chain."""
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_flops import gate_path, is_flop, next_element, plain, read  # noqa: E402


def new_flop(base, block):
    names = {plain(inst.getName()) for inst in base.getInsts()}
    for inst in block.getInsts():
        if is_flop(inst) and plain(inst.getName()) not in names:
            return inst
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--out', required=True, help='folder for clock.odb and chain.odb')
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    base = read(args.base)

    # a gated leaf for the clock
    block = read(args.eco)
    flop = new_flop(base, block)
    if flop is None:
        sys.exit('eco_flops_bad: the ECO database has no new flip-flop')
    own = gate_path(flop.findITerm('CLK').getNet())
    x, y = centre(flop)
    best = None
    for inst in block.getInsts():
        if not is_flop(inst) or inst.findITerm('CLK') is None or inst.findITerm('CLK').getNet() is None:
            continue
        net = inst.findITerm('CLK').getNet()
        path = gate_path(net)
        if path == own or not path[1]:
            continue
        sx, sy = centre(inst)
        distance = abs(sx - x) + abs(sy - y)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        sys.exit('eco_flops_bad: no gated leaf net in the ECO database')
    clock = flop.findITerm('CLK')
    clock.disconnect()
    clock.connect(best[1])
    print(f'eco_flops_bad: {flop.getName()} clocked from {best[1].getName()}')
    odb.write_db(block.getDataBase(), os.path.join(args.out, 'clock.odb'))

    # the chain runs past the flop
    block = read(args.eco)
    flop = new_flop(base, block)
    step = next_element(flop.findITerm('QN').getNet())
    if step is None or step[0] != 'flop':
        sys.exit('eco_flops_bad: the new flip-flop feeds no scan input')
    following = step[1].findITerm('SI')
    incoming = flop.findITerm('SI').getNet()
    following.disconnect()
    following.connect(incoming)
    print(f'eco_flops_bad: {step[1].getName()} takes the chain ahead of {flop.getName()}')
    odb.write_db(block.getDataBase(), os.path.join(args.out, 'chain.odb'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
