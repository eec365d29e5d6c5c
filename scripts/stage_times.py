#!/usr/bin/env python3
"""Prints the end time and duration of every flow stage of a build.

Usage: python3 scripts/stage_times.py [BUILD]   (default: build)

A stage's log is written when the stage ends, so its duration is the time
from the previous log of the same level (the first stage of a level counts
from its own log's start line where ORFS prints an elapsed time).
"""
import glob
import os
import re
import sys
import time

build = sys.argv[1] if len(sys.argv) > 1 else 'build'
levels = ['mud_tile', 'mud_head', 'mud_top']
found = False
for level in levels:
    logs = glob.glob(os.path.join(build, 'backend', level, 'logs', 'asap7', level, 'base', '*.log'))
    logs = [log for log in logs if not log.endswith('.tmp.log')]
    if not logs:
        continue
    found = True
    logs.sort(key=os.path.getmtime)
    print(f'{level}')
    previous = None
    for log in logs:
        end = os.path.getmtime(log)
        stage = os.path.basename(log)[:-4]
        elapsed = ''
        with open(log, errors='replace') as handle:
            match = re.search(r'^Elapsed time: (\S+)\[h:\]min:sec', handle.read(), flags=re.M)
        if match:
            elapsed = match.group(1)
        since = f'{(end - previous) / 60:7.1f} min' if previous else '          '
        print(f'  {time.strftime("%H:%M:%S", time.localtime(end))}  {since}  {stage:28s} {elapsed}')
        previous = end
if not found:
    sys.exit(f'no stage logs under {build}/backend')
