#!/usr/bin/env python3
"""Writes designs/mud_tile.eco.json, mud_head.eco.json and mud_top.eco.json
from the base design descriptions, with the RTL, the bench and the model taken
from the patched tree that `make eco-tree` builds in build/eco/tree.

Generated files: run `python3 eco/design_json.py` after the base descriptions
change, or the bench of the ECO revision gains a run. `--check` compares
instead of writing.
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TREE = "build/eco/tree"
LEVELS = ("mud_tile", "mud_head", "mud_top")

# runs that only the ECO revision's bench has
ECO_RUNS = ["+test=layers"]


def patched(path):
    if path.startswith(("rtl/", "tb/", "model/")):
        return f"{TREE}/{path}"
    return path


def eco_design(base):
    design = dict(base)
    design["files"] = [patched(path) for path in base["files"]]
    design["model"] = patched(base["model"])
    bench = dict(base["bench"])
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["plusargs"] = list(bench["plusargs"]) + ECO_RUNS
    design["bench"] = bench
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    arguments = parser.parse_args()

    stale = []
    for level in LEVELS:
        base = json.loads((ROOT / "designs" / f"{level}.json").read_text())
        text = json.dumps(eco_design(base), indent=1) + "\n"
        target = ROOT / "designs" / f"{level}.eco.json"
        if arguments.check:
            if not target.exists() or target.read_text() != text:
                stale.append(str(target.relative_to(ROOT)))
        else:
            target.write_text(text)
    if stale:
        print("out of date, run python3 eco/design_json.py: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
