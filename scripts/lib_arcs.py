#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_arcs.py : timing arcs of two Liberty models compared
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def read_arcs(path):
    """Returns {(pin, related_pin, timing_type): {table: largest value}} and the pin directions."""
    arcs = {}
    directions = {}
    pin = None
    arc = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    values = []
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    for line in text.replace("\\\n", " ").splitlines():
        stripped = line.strip()
        opens = stripped.count("{")
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif stripped.startswith("timing") and "{" in stripped and pin:
            arc = {"related_pin": "", "timing_type": "combinational", "tables": {}}
            timing_depth = depth
        elif arc is not None and table is None:
            match = re.match(r"(\w+)\s*\(", stripped)
            if match and match.group(1) in TABLES and "{" in stripped:
                table = match.group(1)
                table_depth = depth
                values = []
            match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
            if match:
                arc["related_pin"] = match.group(1).strip()
            match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
            if match:
                arc["timing_type"] = match.group(1).strip()
        elif pin and pin_depth is not None and arc is None:
            match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
            if match:
                directions[pin] = match.group(1)
        if table is not None:
            if stripped.startswith("values"):
                values.extend(float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", stripped[6:]))
            elif values and re.match(r"^\"", stripped):
                values.extend(float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", stripped))
        depth += opens - stripped.count("}")
        if table is not None and depth <= table_depth:
            if values:
                arc["tables"][table] = max(values)
            table = None
        if arc is not None and depth <= timing_depth:
            key = (pin, arc["related_pin"], arc["timing_type"])
            arcs.setdefault(key, {}).update(arc["tables"])
            arc = None
        if pin is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
    return arcs, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=1.0, help="change in ps to list a common arc")
    args = parser.parse_args()

    old, old_pins = read_arcs(args.old)
    new, new_pins = read_arcs(args.new)
    if not old or not new:
        print("FAIL  no timing arcs read")
        sys.exit(1)

    print(f"pins: {len(old_pins)} and {len(new_pins)}, "
          f"{len(set(old_pins) ^ set(new_pins))} only in one model")
    print(f"arcs: {len(old)} and {len(new)}")
    for key in sorted(set(new) - set(old)):
        print("added    %s from %s (%s)" % key)
    for key in sorted(set(old) - set(new)):
        print("removed  %s from %s (%s)" % key)

    changed = []
    for key in sorted(set(old) & set(new)):
        for table in sorted(set(old[key]) & set(new[key])):
            delta = new[key][table] - old[key][table]
            if abs(delta) >= args.threshold:
                changed.append((abs(delta), key, table, old[key][table], new[key][table]))
    changed.sort(reverse=True)
    print(f"common arcs with a table whose largest value moved by {args.threshold} ps or more: "
          f"{len({entry[1] for entry in changed})}")
    for _, key, table, before, after in changed:
        print("changed  %s from %s (%s) %s: %.1f -> %.1f ps" % (*key, table, before, after))


if __name__ == "__main__":
    main()
