#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py : setup paths of a level grouped by class
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Classes by level, first match wins: name, start pattern, end pattern
CLASSES = {
    "tile": [
        ("ports",              r"^(feed_in|drain_in|scan_in)", r""),
        ("ports",              r"", r"^(feed_out|drain_out|scan_out)"),
        ("weight times value", r"", r"^u_weight_value\."),
        ("dot product",        r"", r"^u_dot_product\."),
        ("softmax",            r"", r"^u_softmax\."),
        ("accumulators",       r"", r"^u_accumulators\."),
        ("drain buffer",       r"", r"^u_drain_buffer\."),
        ("query and feed",     r"", r"^u_(query_reg|feed_reg)\."),
    ],
    "engine": [
        ("output ready",         r"^m_axis_tready", r""),
        ("ingress ports",        r"^s_axis_", r""),
        ("output ports",         r"", r"^(m_axis_|s_axis_tready)"),
        ("scan ports",           r"^scan_in", r""),
        ("scan ports",           r"", r"^scan_out"),
        ("normalizer",           r"", r"^u_normalizer\."),
        ("K and V feed",         r"", r"^u_tile_\d+/feed_in"),
        ("tile drain",           r"^u_tile_\d+/", r""),
        ("ring read",            r"^u_[kv](ring|sink)_bank", r""),
        ("ring address",         r"", r"^u_[kv](ring|sink)_bank"),
        ("ring control",         r"", r"^u_[kv](ring|sink)_"),
        ("ring control",         r"^u_[kv](ring|sink)_", r""),
        ("ingress to sequencer", r"^u_ingress\.", r"^u_sequencer\."),
        ("sequencer",            r"", r"^u_sequencer\."),
        ("ingress",              r"", r"^u_ingress\."),
        ("output buffer",        r"", r"^u_output\."),
        ("reset",                r"^u_(core|apb)_reset", r""),
        ("drain collector",      r"", r"^u_drain\."),
    ],
}


def classify(level, start, end):
    for name, start_pattern, end_pattern in CLASSES[level]:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("paths", help="table of grade_paths.tcl")
    args = parser.parse_args()

    classes = {}
    with open(args.paths) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["slack_ps", "stages", "start", "end"]:
            sys.exit(f"{args.paths}: not a path table")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.paths}:{number}: {len(fields)} fields, {len(header)} expected")
            slack = float(fields[0])
            name = classify(args.level, fields[2], fields[3])
            entry = classes.setdefault(name, {"worst": slack, "failing": 0, "cells": set(), "stages": 0})
            entry["worst"] = min(entry["worst"], slack)
            if slack < 0:
                entry["failing"] += 1
                entry["cells"].update(fields[5].split(","))
                entry["stages"] = max(entry["stages"], int(fields[1]))

    print(f"{'class':<22} {'worst ps':>9} {'failing':>8} {'cells':>6} {'stages':>7}")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:<22} {entry['worst']:>9.1f} {entry['failing']:>8} {len(entry['cells']):>6} {entry['stages']:>7}")


if __name__ == "__main__":
    main()
