import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'checks'))
from levels import ROOT, liberty_files, relative, run_sta  # noqa: E402,F401

LEVELS = ('mud_tile', 'mud_head', 'mud_top')
PARTITIONS = ('mud_tile', 'mud_head')
REVISIONS = ('base', 'eco')
MODES = ('func', 'shift')
CORNERS = {'slow': 'slow', 'typ': 'typical', 'fast': 'fast'}
SHORT = {'mud_tile': 'tile', 'mud_head': 'head', 'mud_top': 'top'}
UNCONSTRAINED = 1e20


def backend(revision, level):
    # the base tile is the flow's routed tile with its fixes on the routed
    # database (make tile-fix)
    if revision == 'base' and level == 'mud_tile':
        return os.path.join(ROOT, 'build', 'backend', 'mud_tile_fix')
    if revision == 'base':
        return os.path.join(ROOT, 'build', 'backend', level)
    return os.path.join(ROOT, 'build', 'eco', 'backend', level)


def results(revision, level):
    return os.path.join(backend(revision, level), 'results', 'asap7', level, 'base')


def made_by(revision, level):
    if revision == 'base' and level == 'mud_tile':
        return 'make tile-fix'
    if revision == 'base':
        return f'make {SHORT[level]}-views'
    return f'make eco-{SHORT[level]}'


def netlist(revision, level):
    return os.path.join(results(revision, level), '6_final.v')


def spef(revision, level):
    return os.path.join(results(revision, level), '6_final.spef')


def committed_sdc(level, mode):
    return os.path.join(ROOT, 'constraints', f'{level}_{mode}.sdc')


def view_files(revision, level):
    files = {f'{level}.gds': os.path.join(results(revision, level), '6_final.gds'),
             f'{level}.v': netlist(revision, level),
             f'{level}.spef': spef(revision, level),
             f'{level}.lef': os.path.join(backend(revision, level), 'views', f'{level}.lef')}
    for corner in CORNERS:
        files[f'{level}_{corner}.lib'] = os.path.join(backend(revision, level), 'views', f'{level}_{corner}.lib')
    return files


def partition_libraries(revision, corner):
    return [os.path.join(backend(revision, part), 'views', f'{part}_{corner}.lib') for part in PARTITIONS]


def timing_libraries(revision, level, corner):
    # the top is timed with its partitions by their views of the same revision
    libraries = liberty_files(CORNERS[corner])
    if level == 'mud_top':
        libraries += partition_libraries(revision, corner)
    return libraries


def inputs(revision, level):
    found = [(path, made_by(revision, level)) for path in view_files(revision, level).values()]
    found += [(committed_sdc(level, mode), 'the checkout') for mode in MODES]
    for corner in CORNERS:
        found += [(path, 'the ASAP7 platform') for path in liberty_files(CORNERS[corner])]
        if level == 'mud_top':
            found += list(zip(partition_libraries(revision, corner), [made_by(revision, part) for part in PARTITIONS]))
    return found


def missing(revision, level):
    return [(path, target) for path, target in inputs(revision, level) if not os.path.isfile(path)]


def session(revision, level, corner):
    lines = [f'read_liberty {path}' for path in timing_libraries(revision, level, corner)]
    lines += [f'read_verilog {netlist(revision, level)}', f'link_design {level}',
              f'read_spef {spef(revision, level)}']
    return '\n'.join(lines) + '\n'


def committed_constraints(level, mode):
    # as the sign-off timing reads them: at_mean_arrival resolves the mean arrival
    # against the built tree, and the clocks are propagated
    return f'set ::clock_tree_built 1\nsource {committed_sdc(level, mode)}\nset_propagated_clock [all_clocks]\n'

