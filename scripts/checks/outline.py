#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ASPECT = (1.8, 2.2)
CHANNEL_MAX_UM = 12.0
WEST_STRIP_UM = (20.0, 30.0)
UTILIZATION_PCT = {'mud_tile': 46.0, 'mud_head': 52.0}
UTILIZATION_TOLERANCE = 3.0
PARTITIONS = ['u_tile0', 'u_tile1', 'u_tile2', 'u_tile3', 'u_head']
PLACED = ['3_6_place_repair_timing.odb', '3_place.odb']
SIGNOFF = os.path.join(ROOT, 'build', 'signoff')

# fill and decap are left out of the utilization, taps stay in
GEOMETRY_TCL = '''read_db {path}
set block [ord::get_db_block]
set dbu [expr double([$block getDbUnitsPerMicron])]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "DIE [expr [$die xMin] / $dbu] [expr [$die yMin] / $dbu] [expr [$die xMax] / $dbu] [expr [$die yMax] / $dbu]"
puts "CORE [expr [$core xMin] / $dbu] [expr [$core yMin] / $dbu] [expr [$core xMax] / $dbu] [expr [$core yMax] / $dbu]"
set used 0.0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}} {{
    continue
  }}
  set box [$inst getBBox]
  set used [expr $used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu]
  if {{[$master getType] eq "BLOCK"}} {{
    puts "INST [$inst getName] [expr [$box xMin] / $dbu] [expr [$box yMin] / $dbu] [expr [$box xMax] / $dbu] [expr [$box yMax] / $dbu]"
  }}
}}
puts "USED $used"
'''


def geometry(path):
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
        script.write(GEOMETRY_TCL.format(path=path))
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', script.name],
                            capture_output=True, text=True, timeout=900)
    os.unlink(script.name)
    found = {'INST': {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ('DIE', 'CORE'):
            found[words[0]] = [float(v) for v in words[1:5]]
        elif words and words[0] == 'INST':
            found['INST'][words[1]] = [float(v) for v in words[2:6]]
        elif words and words[0] == 'USED':
            found['USED'] = float(words[1])
    if result.returncode != 0 or 'USED' not in found:
        print(result.stderr[-1000:])
        sys.exit(f'outline: openroad could not read {path}   FAIL')
    return found


def utilization(found):
    x0, y0, x1, y1 = found['CORE']
    return 100.0 * found['USED'] / ((x1 - x0) * (y1 - y0))


def core_text(core):
    return f'{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um'


def placed(level):
    folder = os.path.join(ROOT, 'build', level, 'results', 'asap7', level, 'base')
    paths = [os.path.join(folder, name) for name in PLACED if os.path.exists(os.path.join(folder, name))]
    return max(paths, key=os.path.getmtime) if paths else None


def gap(a, b, axis):
    # distance between two boxes along axis 0 (x) or 1 (y), negative when they overlap
    return max(b[axis] - a[axis + 2], a[axis] - b[axis + 2])


def facing_channels(boxes):
    # pairs that overlap in one projection with no third box in the channel between them
    channels = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                start = min(a[axis + 2], b[axis + 2])
                end = max(a[axis], b[axis])
                between = [n for n in names if n not in (first, second)
                           and boxes[n][axis] < end and boxes[n][axis + 2] > start
                           and boxes[n][other] < high and boxes[n][other + 2] > low]
                if not between:
                    channels.append((first, second, 'x' if axis == 0 else 'y', gap(a, b, axis)))
    return channels


def main():
    parser = argparse.ArgumentParser(description='top outline, channels, west strip and partition utilization')
    parser.add_argument('--top', help='placed odb of mud_top; default the latest under build/')
    parser.add_argument('--tile', help='placed odb of mud_tile')
    parser.add_argument('--head', help='placed odb of mud_head')
    parser.add_argument('--final', action='store_true', help='also the final databases of the partitions')
    parser.add_argument('--tile-final', default=os.path.join(SIGNOFF, 'mud_tile', 'layout', 'final.odb'))
    parser.add_argument('--head-final', default=os.path.join(SIGNOFF, 'mud_head', 'layout', 'final.odb'))
    args = parser.parse_args()

    failed = False

    def report(text, ok):
        nonlocal failed
        failed |= not ok
        print(f'outline {text}   {"pass" if ok else "FAIL"}')

    top_path = args.top or placed('mud_top')
    if not top_path or not os.path.exists(top_path):
        where = os.path.relpath(args.top, ROOT) if args.top else '3_place.odb or 3_6_place_repair_timing.odb'
        report(f'mud_top: no database of the top ({where}), '
               'so the outline, channels and west strip are unchecked', False)
    else:
        top = geometry(top_path)
        x0, y0, x1, y1 = top['DIE']
        width, height = x1 - x0, y1 - y0
        aspect = width / height
        report(f'die: {width:.2f} x {height:.2f} um, width/height {aspect:.3f} against {ASPECT[0]:g} to {ASPECT[1]:g}, '
               f'{os.path.relpath(top_path, ROOT)}', ASPECT[0] <= aspect <= ASPECT[1])

        boxes = {name: box for name, box in top['INST'].items() if name in PARTITIONS}
        missing = [name for name in PARTITIONS if name not in boxes]
        if missing:
            report(f'partitions: {", ".join(missing)} not found in the top', False)
        for first, second, axis, distance in facing_channels(boxes):
            report(f'channel {first} to {second} along {axis}: {distance:.3f} um against at most {CHANNEL_MAX_UM:g} um',
                   0 <= distance <= CHANNEL_MAX_UM)

        if boxes:
            strip = min(box[0] for box in boxes.values()) - x0
            report(f'west strip: {strip:.3f} um against {WEST_STRIP_UM[0]:g} to {WEST_STRIP_UM[1]:g} um',
                   WEST_STRIP_UM[0] <= strip <= WEST_STRIP_UM[1])

    # The target holds on the placed design, where the core is sized. Clock
    # tree and hold buffers come later into the same core, so the final
    # figure is given with its growth, and the core must be unchanged.
    for level, target in UTILIZATION_PCT.items():
        short = level.split('_')[1]
        path = getattr(args, short) or placed(level)
        if not path or not os.path.exists(path):
            report(f'{level}: no placed database, utilization unchecked', False)
            continue
        part = geometry(path)
        placed_core = part['CORE']
        placed_pct = utilization(part)
        report(f'{level} utilization placed: {placed_pct:.1f}% against {target:g} +- {UTILIZATION_TOLERANCE:g}%, '
               f'{os.path.relpath(path, ROOT)}', abs(placed_pct - target) <= UTILIZATION_TOLERANCE)
        if not args.final:
            continue

        final_path = getattr(args, f'{short}_final')
        if not os.path.exists(final_path):
            report(f'{level}: no final database {os.path.relpath(final_path, ROOT)}', False)
            continue
        final = geometry(final_path)
        final_pct = utilization(final)
        report(f'{level} utilization final: {final_pct:.1f}% ({final_pct - placed_pct:+.1f} points since placement), '
               f'core {core_text(final["CORE"])} against {core_text(placed_core)} placed, '
               f'{os.path.relpath(final_path, ROOT)}', final['CORE'] == placed_core)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
