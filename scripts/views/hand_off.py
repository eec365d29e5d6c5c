#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

from check_sdc import check
from sources import CORNERS, LEVELS, MODES, REVISIONS, ROOT, missing, relative, view_files
from write_sdc import summary, write


def main():
    parser = argparse.ArgumentParser(description='hand-off views of every level of each revision')
    parser.add_argument('--revisions', nargs='+', choices=REVISIONS, default=list(REVISIONS))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'views'))
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'views', 'work'))
    args = parser.parse_args()

    # every input first, so that no revision is delivered in part
    absent = [(revision, level, path, target) for revision in args.revisions for level in LEVELS
              for path, target in missing(revision, level)]
    for revision, level, path, target in absent:
        print(f'views {revision} {level}: missing {relative(path)} (made by {target})')
    if absent:
        print(f'views: {len(absent)} files missing, no view written   FAIL')
        return 1

    failed = False
    for revision in args.revisions:
        for level in LEVELS:
            folder = os.path.join(args.out, revision, level)
            work = os.path.join(args.work, revision, level)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            for name, path in view_files(revision, level).items():
                shutil.copyfile(path, os.path.join(folder, name))
            # one SDC a mode and corner, each with the reference register of its corner
            for mode in MODES:
                for corner in CORNERS:
                    sdc = os.path.join(folder, f'{level}_{mode}_{corner}.sdc')
                    try:
                        chosen = write(revision, level, mode, corner, sdc, work)
                    except RuntimeError as error:
                        print(f'views {revision} {level} {mode} {corner}: {error}   FAIL')
                        failed = True
                        continue
                    for line in summary(revision, level, mode, corner, chosen):
                        print(line)
                    failed |= check(revision, level, mode, corner, sdc, work)
            print(f'views {revision} {level}: {len(os.listdir(folder))} files in {relative(folder)}')
    print(f'views: {"FAIL" if failed else "pass"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
