#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_files.py : file lists and bench runs of a design file
# ----------------------------------------------------------------------------

import glob
import json
import sys


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]
        files.extend(match for match in matches if match not in files)
    return files


def main():
    design_path, what = sys.argv[1], sys.argv[2]
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}

    if what == "top":
        print(design["top"])
    elif what == "files":
        print(" ".join(expand(design["files"])))
    elif what == "bench_top":
        print(bench["top"])
    elif what == "bench_files":
        print(" ".join(expand(bench["files"])))
    elif what == "plusargs":
        # One run a line, since a run may carry several plusargs
        for run in bench["plusargs"]:
            print(run)
    else:
        sys.exit(f"design_files.py: unknown list '{what}'")


if __name__ == "__main__":
    main()
