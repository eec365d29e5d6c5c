"""New flip-flops of an ECO database against the base: clock leaf and scan chain."""
import argparse
import re
import sys

import odb


def plain(name):
    return name.replace('\\', '')


def register(name):
    # without escapes or the synthesis suffix ($_DFFE_PP_)
    return re.sub(r'\$_[A-Z0-9_]+_$', '', plain(name))


def read(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        return None
    return db.getChip().getBlock()


def is_flop(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.getName().startswith('ICG') and not master.isBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def gate_path(net):
    """Clock port and the clock gates (copies as their original) above a net."""
    gates = []
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName(), tuple(gates)
        output = driver(net)
        if output is None:
            break
        inst = output.getInst()
        if inst.getMaster().getName().startswith('ICG'):
            gates.append(re.sub(r'_copy\d+$', '', plain(inst.getName())))
            net = inst.findITerm('CLK').getNet()
        else:
            source = inst.findITerm('A')
            net = source.getNet() if source is not None else None
    return '', tuple(gates)


def leaf_nets(block):
    """Clock nets that drive a register's clock pin, with their drivers."""
    leaves = {}
    for inst in block.getInsts():
        if not is_flop(inst):
            continue
        clock = inst.findITerm('CLK')
        net = clock.getNet() if clock is not None else None
        if net is not None and net.getName() not in leaves:
            output = driver(net)
            leaves[net.getName()] = output.getInst().getName() if output is not None else None
    return leaves


def partners(block, name, rules):
    for rule in rules:
        pattern, partner = rule.split('=', 1)
        expression = '^' + re.escape(pattern).replace('%', r'(\d+)').replace(r'\*', '.*') + '$'
        found = re.match(expression, register(name))
        if not found:
            continue
        glob = partner.replace('%', found.group(1)) if found.groups() else partner
        expression = '^' + re.escape(glob).replace(r'\*', '.*') + '$'
        return [inst for inst in block.getInsts()
                if is_flop(inst) and plain(inst.getName()) != name and re.match(expression, register(inst.getName()))]
    return None


def chains(block):
    """Each chain from scan_in to scan_out as a list of flop names."""
    found = {}
    for bterm in block.getBTerms():
        match = re.match(r'^scan_in\[(\d+)\]$', bterm.getName())
        if not match:
            continue
        order = []
        net = bterm.getNet()
        end = None
        while net is not None and end is None and len(order) <= 100000:
            step = next_element(net)
            if step is None:
                break
            kind, value = step
            if kind == 'port':
                end = value
            else:
                order.append(plain(value.getName()))
                net = value.findITerm('QN').getNet()
        found[int(match.group(1))] = (order, end)
    return found


def next_element(net):
    """The scan input or scan_out port that a net reaches through buffers."""
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop(0)
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith('scan_out'):
                return 'port', bterm.getName()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == 'SI' and master.startswith('SDF'):
                return 'flop', inst
            if pin == 'A' and re.match(r'^(BUF|HB)', master) and not iterm.isOutputSignal():
                nets.append(inst.findITerm('Y').getNet())
    return None


def reaches_port(net, port):
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        output = driver(net)
        if output is None:
            return False
        source = output.getInst().findITerm('A')
        if source is None:
            return False
        net = source.getNet()
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', required=True)
    parser.add_argument('--base', required=True, help='base routed database')
    parser.add_argument('--eco', required=True, help='ECO routed database')
    parser.add_argument('--clock-of', nargs='*', default=[], help='NEW=PARTNER register names')
    args = parser.parse_args(sys.argv[1:])

    base = read(args.base)
    eco = read(args.eco)
    for path, block in ((args.base, base), (args.eco, eco)):
        if block is None:
            print(f'eco_flops {args.level}: cannot read {path}   FAIL')
            return 1

    base_names = {plain(inst.getName()) for inst in base.getInsts()}
    base_leaves = leaf_nets(base)
    new = [inst for inst in eco.getInsts() if is_flop(inst) and plain(inst.getName()) not in base_names]
    base_chains = chains(base)
    eco_chains = chains(eco)
    where = {}
    for index, (order, _) in eco_chains.items():
        for position, name in enumerate(order):
            where.setdefault(name, []).append((index, position))

    failed = False
    for index, (order, end) in sorted(base_chains.items()):
        eco_order, eco_end = eco_chains.get(index, ([], None))
        added = [name for name in eco_order if name not in base_names]
        kept = [name for name in eco_order if name in base_names]
        good = eco_end == end and kept == order
        failed |= not good
        print(f'eco_flops {args.level} chain {index}: {len(order)} flip-flops in the base, {len(eco_order)} in the ECO '
              f'({len(added)} new), ends at {eco_end}   {"pass" if good else "FAIL"}')

    if args.clock_of and not new:
        print(f'eco_flops {args.level}: no new flip-flop, but --clock-of names some   FAIL')
        failed = True
    for inst in new:
        name = plain(inst.getName())
        problems = []
        clock = inst.findITerm('CLK').getNet()
        group = partners(eco, name, args.clock_of)
        if clock is None:
            problems.append('no clock net')
        elif clock.getName() not in base_leaves:
            problems.append(f'clock net {clock.getName()} is no leaf net of the base')
        else:
            output = driver(clock)
            if output is None or output.getInst().getName() != base_leaves[clock.getName()]:
                problems.append(f'leaf net {clock.getName()} has another driver than in the base')
        if group is None:
            problems.append('no --clock-of rule names it')
        elif not group:
            problems.append('its rule names no register')
        elif clock is not None:
            wanted = {gate_path(partner.findITerm('CLK').getNet()) for partner in group}
            found = gate_path(clock)
            if len(wanted) != 1:
                problems.append(f'its partners sit behind different clock gates: {sorted(wanted)}')
            elif found not in wanted:
                problems.append(f'clocked behind {found[1] or "no gate"} from {found[0]}, its partner '
                                f'{plain(group[0].getName())} behind {next(iter(wanted))[1] or "no gate"} '
                                f'from {next(iter(wanted))[0]}')
        places = where.get(name, [])
        if len(places) != 1:
            problems.append(f'on {len(places)} scan chains')
        se = inst.findITerm('SE').getNet()
        if not reaches_port(se, 'scan_en'):
            problems.append('its scan enable does not reach scan_en')
        failed |= bool(problems)
        chain = f'chain {places[0][0]} position {places[0][1]}' if len(places) == 1 else 'no chain'
        clock_name = clock.getName() if clock is not None else 'none'
        partner_name = plain(group[0].getName()) if group else 'none'
        verdict = 'FAIL: ' + '; '.join(problems) if problems else 'pass'
        print(f'eco_flops {args.level} {name}: clock {clock_name} like {partner_name}, {chain}   {verdict}')
    print(f'eco_flops {args.level}: {len(new)} new flip-flops   {"FAIL" if failed else "pass"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
