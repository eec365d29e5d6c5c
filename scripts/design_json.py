#!/usr/bin/env python3
"""Writes designs/mud_top.json, mud_tile.json and mud_head.json from the RTL tree.

Generated files: run `python3 scripts/design_json.py` after adding or removing
an RTL or bench file.
"""
import glob
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def files(pattern):
    return sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, pattern)))


package = 'rtl/common/mud_pkg.sv'
common = [f for f in files('rtl/common/*.sv') if f != package]
tile_common = ['rtl/common/mud_clock_gate.sv', 'rtl/common/mud_sram_256x128.sv',
               'rtl/common/mud_sram_64x256.sv']
head_common = ['rtl/common/mud_clock_gate.sv', 'rtl/common/mud_sram_128x64.sv']
tile = files('rtl/tile/*.sv')
head = files('rtl/head/*.sv')
top = files('rtl/top/*.sv')
bench_files = ['tb/mud_tb_pkg.sv'] + [f for f in files('tb/*.sv') if f != 'tb/mud_tb_pkg.sv']

# The directed cases of broken link traffic join the reset and error runs,
# each on a fresh block, because a bench may have twelve runs and the ECO
# bench adds one.
link_cases = ['late_commit', 'silent_first', 'silent_slot', 'far_word', 'group_mismatch',
              'gram_repeat', 'beyond_count', 'late_burst', 'late_reopen', 'second_gap',
              'after_switch', 'between_halves', 'tail_wrap']
runs = ['+test=workload', '+test=latency', '+test=nolead', '+test=loop', '+test=regs',
        '+test=reset_core,resume_split', '+test=reset_reg', '+test=reset_both',
        '+test=' + ','.join(['errors'] + link_cases),
        '+test=backpressure', '+test=vectors']

everything = [package] + common + tile + head + top

clocks = [{'port': 'clk', 'period_ns': 0.909, 'target_ns': 0.909}]


def design(top_name, rtl, bench, flow_config, sdc, extra):
    d = {
        'top': top_name,
        'files': rtl,
        'inc': [],
        'clocks': clocks + extra.get('clocks', []),
        'reset': {'port': 'rst_n', 'active': 'low', 'sync': extra.get('sync', False)},
        'bench': bench,
        'spec': 'doc/specification.rst',
        'model': 'model/mud_model.py',
        'macros': extra['macros'],
        'platform': 'asap7',
        'flow': {'config': flow_config, 'sdc': sdc},
        'goal': {'figure': extra['goal'], 'claimed': None},
        'lineage': {'kind': 'own', 'documents': []},
    }
    if 'more_resets' in extra:
        d['more_resets'] = extra['more_resets']
    return d


top_bench = {'top': 'mud_tb', 'files': bench_files, 'inc': [], 'data': ['tests/cases'],
             'seconds': 40, 'plusargs': runs, 'timescale': '1ns/1ps'}
top_design = design('mud_top', everything, top_bench, 'flow/mud_top/config.mk',
                    ['constraints/mud_top_func.sdc'],
                    {'clocks': [{'port': 'reg_clk', 'period_ns': 10.0, 'target_ns': 10.0}],
                     'more_resets': [{'port': 'reg_rst_n', 'active': 'low', 'sync': False}],
                     'macros': ['fakeram_256x128', 'fakeram7_64x256', 'fakeram7_128x64',
                                'mud_tile', 'mud_head'],
                     'goal': 're_lane_cycles'})

for name, own, shared, macros in (
        ('mud_tile', tile, tile_common, ['fakeram_256x128', 'fakeram7_64x256']),
        ('mud_head', head, head_common, ['fakeram7_128x64'])):
    rtl = [package] + shared + own
    rest = [f for f in everything if f not in rtl]
    bench = {'top': 'mud_tb', 'files': [package] + rest + bench_files, 'inc': [],
             'data': ['tests/cases'], 'seconds': 40, 'plusargs': runs, 'timescale': '1ns/1ps',
             'instance': 'dut.u_tile0' if name == 'mud_tile' else 'dut.u_head'}
    d = design(name, rtl, bench, f'flow/{name}/config.mk', [f'constraints/{name}_func.sdc'],
               {'sync': True, 'macros': macros, 'goal': 'setup_slack_ns'})
    with open(os.path.join(ROOT, 'designs', f'{name}.json'), 'w') as out:
        json.dump(d, out, indent=1)
        out.write('\n')

with open(os.path.join(ROOT, 'designs', 'mud_top.json'), 'w') as out:
    json.dump(top_design, out, indent=1)
    out.write('\n')
