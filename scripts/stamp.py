#!/usr/bin/env python3
"""Content stamp of a stage's source files, for make.

    stamp.py STAMP FILE...

STAMP lists the SHA-256 of each FILE. It is written again only when that
list changes, so a stage that depends on STAMP (which make reaches through a
forced rule) is redone when its sources' content changes, not their dates: a
checkout laid anew beside an existing build/ starts nothing. A stamp made for
the first time takes the date of its newest source, so that results already
built from those sources stay current; a stamp whose content changed takes
the present time. A missing source is an error.
"""
import hashlib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: stamp.py STAMP FILE...')
    stamp, sources = sys.argv[1], sys.argv[2:]
    lines = []
    for source in sources:
        if not os.path.isfile(source):
            sys.exit(f'stamp.py: missing source {source} for {stamp}')
        with open(source, 'rb') as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f'{digest}  {os.path.relpath(os.path.abspath(source), ROOT)}\n')
    text = ''.join(lines)
    existed = os.path.isfile(stamp)
    if existed:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp + '.tmp', 'w') as handle:
        handle.write(text)
    os.replace(stamp + '.tmp', stamp)
    if not existed:
        newest = max(os.path.getmtime(source) for source in sources)
        os.utime(stamp, (newest, newest))
    print(f'stamp.py: {os.path.relpath(os.path.abspath(stamp), ROOT)} {"changed" if existed else "made"}')


if __name__ == '__main__':
    main()
