#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'scripts', 'checks'))

from levels import CORNERS, liberty_files  # noqa: E402

PHYSICAL = 'TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL'

# Placement-based wire estimates stand in for extraction on levels that are
# not routed yet. ASAP7 has one set of RC rules, so every corner gets the same
# file.
ESTIMATE_TCL = '''foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
write_verilog -remove_cells {{{physical}}} {out}/layout/final.v
write_db {out}/layout/final.odb
estimate_parasitics -placement -spef_file {out}/parasitics/SS.spef
'''


def estimated(level, odb, out):
    for folder in ('layout', 'parasitics'):
        os.makedirs(os.path.join(out, folder), exist_ok=True)
    script = ESTIMATE_TCL.format(libs=' '.join(liberty_files('slow')), odb=odb, out=out, physical=PHYSICAL)
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as handle:
        handle.write(script)
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '2', '-exit', handle.name],
                            capture_output=True, text=True, timeout=3600)
    os.unlink(handle.name)
    open(os.path.join(out, 'estimate.log'), 'w').write(result.stdout + result.stderr)
    spef = os.path.join(out, 'parasitics', 'SS.spef')
    if result.returncode != 0 or not os.path.exists(spef):
        sys.exit(f'first_pass_inputs: openroad could not estimate {level} from {odb}\n{result.stderr[-1000:]}')
    for corner in CORNERS.values():
        if corner != 'SS':
            shutil.copyfile(spef, os.path.join(out, 'parasitics', f'{corner}.spef'))
    print(f'wrote {os.path.relpath(out, ROOT)} from {os.path.relpath(odb, ROOT)}, placement estimates')


def extracted(level, out):
    result = subprocess.run(['signoff', 'run', f'signoff/{level}.toml', '--only', 'parasitics,power,ir', '--out', out],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600)
    print(result.stdout.strip())
    if not os.path.exists(os.path.join(out, 'parasitics', 'SS.spef')):
        sys.exit(f'first_pass_inputs: signoff could not extract {level}')


def main():
    parser = argparse.ArgumentParser(description='final-result folders made from the first back-end pass')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'first-pass'))
    parser.add_argument('--tile', default=os.path.join(ROOT, 'build', 'backend', 'mud_tile', 'results', 'asap7',
                                                       'mud_tile', 'base', '5_1_grt.odb'))
    parser.add_argument('--top', default=os.path.join(ROOT, 'build', 'mud_top', 'results', 'asap7', 'mud_top',
                                                      'base', '3_place.odb'))
    parser.add_argument('--levels', nargs='+', default=['mud_tile', 'mud_head', 'mud_top'])
    args = parser.parse_args()

    # the head is routed, so signoff extracts it and gives its drop as at sign-off
    if 'mud_head' in args.levels:
        extracted('mud_head', os.path.join(args.out, 'mud_head'))
    for level, odb in (('mud_tile', args.tile), ('mud_top', args.top)):
        if level not in args.levels:
            continue
        if not os.path.exists(odb):
            sys.exit(f'first_pass_inputs: no database {odb}')
        estimated(level, os.path.abspath(odb), os.path.join(args.out, level))
    return 0


if __name__ == '__main__':
    sys.exit(main())
