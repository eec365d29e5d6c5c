import concurrent.futures
import os
import subprocess
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
MODES = ('func', 'shift')
PARTITIONS = {'u_tile0': 'mud_tile', 'u_tile1': 'mud_tile', 'u_tile2': 'mud_tile', 'u_tile3': 'mud_tile',
              'u_head': 'mud_head'}
MACROS = ('fakeram_256x128', 'fakeram7_64x256', 'fakeram7_128x64')
LIBRARY_GROUPS = (('AO', '211120.lib.gz'), ('INVBUF', '220122.lib.gz'), ('OA', '211120.lib.gz'),
                  ('SEQ', '220123.lib'), ('SIMPLE', '211120.lib.gz'))
THREADS = 2
# sessions of one check run side by side, each about 2.3 GB on the flat top
SESSIONS = 4


def signoff_folder(level):
    return os.path.join(ROOT, 'build', 'signoff', level)


def netlist(folder):
    return os.path.join(folder, 'layout', 'final.v')


def spef(folder, corner):
    return os.path.join(folder, 'parasitics', f'{CORNERS[corner]}.spef')


def liberty_files(corner):
    # the SRAMs ship a typical view only, which the SDC derates
    tag = CORNERS[corner]
    files = [os.path.join(KIT, 'lib', 'NLDM', f'asap7sc7p5t_{group}_{vt}_{tag}_nldm_{stamp}')
             for vt in ('RVT', 'LVT', 'SLVT') for group, stamp in LIBRARY_GROUPS]
    return files + [os.path.join(KIT, 'lib', 'NLDM', f'{macro}.lib') for macro in MACROS]


def missing(paths):
    return [path for path in paths if not os.path.exists(path)]


def session(top, netlists, spefs, corner, sdc):
    # one corner a session, flat, clocks propagated through the built trees
    lines = [f'read_liberty {path}' for path in liberty_files(corner)]
    lines += [f'read_verilog {path}' for path in netlists]
    lines += [f'link_design {top}']
    for instance, path in spefs:
        lines.append(f'read_spef -path {instance} {path}' if instance else f'read_spef {path}')
    lines += ['set ::clock_tree_built 1', f'source {sdc}', 'set_propagated_clock [all_clocks]']
    return '\n'.join(lines) + '\n'


def run_sta(script, log):
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False, dir=os.path.dirname(log)) as handle:
        handle.write(script)
    result = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', str(THREADS), '-exit', handle.name],
                            cwd=ROOT, capture_output=True, text=True, timeout=7200)
    os.rename(handle.name, log[:-4] + '.tcl')
    open(log, 'w').write(result.stdout + result.stderr)
    return result.returncode, result.stdout


def relative(path):
    return os.path.relpath(path, ROOT)


def run_sta_all(jobs):
    # (script, log) pairs, SESSIONS at a time; results in the order given
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        return list(pool.map(lambda job: run_sta(*job), jobs))
