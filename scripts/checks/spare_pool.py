#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_pool.py : content, tie-off and reach of the spare-cell pool
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie_(\d+)$")
REGISTER = re.compile(r"^(DFF|SDF)")
TURN_REGISTER = re.compile(r"^\\?scan_turn\\?\[(\d+)\\?\]")
CONTROL_PINS = ("CLK", "SE", "SI")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    def info(self, text):
        print(f"INFO  {text}")


def fail(message):
    print(f"FAIL  spare pool: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_content(path):
    """Masters and counts of one cluster, from the committed content file."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set ::spare_content \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no cluster content")
    content = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) != 2:
            fail(f"unparsed content line: {line}")
        content[words[0]] = int(words[1])
    return content


def read_clusters(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set ::spare_clusters \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no cluster grid")
    return re.findall(r"\{([\d.]+)\s+([\d.]+)\}", match.group(1))


def read_def(path):
    """Components with master and box, pins of each net, and the die."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))

    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed component: {statement.strip()[:80]}")
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            continue
        components[words[1]] = {"master": words[2], "x": int(placed.group(1)) / scale,
                                "y": int(placed.group(2)) / scale}

    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    pin_net = {}
    net_pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net_pins[name] = pins
        for instance, pin in pins:
            pin_net[(instance, pin)] = name
    return components, pin_net, net_pins, int(die.group(3)) / scale


def read_lef(paths):
    """Size and signal pin directions of each cell master."""
    sizes = {}
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].rstrip(";")
                elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
    return sizes, directions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--content", required=True, help="cluster content (flow/spare/content.tcl)")
    parser.add_argument("--grid", required=True, help="cluster grid (flow/spare/pool.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for sizes")
    parser.add_argument("--west", type=float, required=True, help="east edge of the west region, um")
    parser.add_argument("--reach", type=float,
                        help="largest distance allowed, um; without it the reach is only reported")
    parser.add_argument("--near", action="append", default=[],
                        help="NAME=PREFIX: give the free spares nearest to these registers")
    args = parser.parse_args()

    report = Report()
    content = read_content(args.content)
    grid = read_clusters(args.grid)
    components, pin_net, net_pins, _ = read_def(args.def_file)
    sizes, directions = read_lef(args.lef)

    # Spares by cluster
    clusters = {index: {"cells": [], "ties": []} for index in range(1, len(grid) + 1)}
    for name, cell in components.items():
        match = SPARE.match(name)
        tie = TIE.match(name)
        if tie:
            index = int(tie.group(1))
            if index not in clusters:
                report.item(False, f"tie cell {name} names no cluster of the grid")
                continue
            clusters[index]["ties"].append(name)
        elif match:
            index = int(match.group(1))
            if index not in clusters:
                report.item(False, f"spare {name} names no cluster of the grid")
                continue
            clusters[index]["cells"].append(name)
    if not any(cluster["cells"] for cluster in clusters.values()):
        fail("the DEF holds no spare cell")

    def tied(net):
        return net is not None and any(
            components.get(instance, {}).get("master", "").startswith("TIE")
            for instance, _ in net_pins.get(net, []) if instance != "PIN")

    def pins_of(name, direction):
        master = components[name]["master"]
        if master not in directions:
            fail(f"no LEF for {master}")
        return [pin for pin, kind in directions[master].items() if kind == direction]

    # A free spare has every input but its clock and scan pins on a tie net,
    # and a free gate has its output open.
    def is_free(name):
        inputs = [pin for pin in pins_of(name, "INPUT") if pin not in CONTROL_PINS]
        if not all(tied(pin_net.get((name, pin))) for pin in inputs):
            return False
        if components[name]["master"].startswith(("SDF", "DFF")):
            return True
        return all(pin_net.get((name, pin)) is None for pin in pins_of(name, "OUTPUT"))

    # Content and tie-off of each cluster
    print("Cluster content (free of total)")
    masters = list(content)
    print("cluster  " + " ".join(f"{master.split('_')[0]:>9s}" for master in masters) + "   area  centre")
    positions = {}
    free_by_cluster = {}
    pool_area = 0.0
    pool_cells = 0
    for index, cluster in clusters.items():
        counts = {master: 0 for master in masters}
        free = {master: 0 for master in masters}
        area = 0.0
        xs, ys = [], []
        for name in cluster["cells"]:
            master = components[name]["master"]
            if master not in counts:
                report.item(False, f"spare {name} is a {master}, outside the pool's masters")
                continue
            counts[master] += 1
            if is_free(name):
                free[master] += 1
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
            xs.append(components[name]["x"] + width / 2)
            ys.append(components[name]["y"] + height / 2)
        for name in cluster["ties"]:
            master = components[name]["master"]
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
        pool_area += area
        pool_cells += len(cluster["cells"]) + len(cluster["ties"])
        free_by_cluster[index] = free
        if xs:
            positions[index] = (sum(xs) / len(xs), sum(ys) / len(ys))
        row = " ".join(f"{free[m]:>4d}/{counts[m]:<4d}" for m in masters)
        centre = f"({positions[index][0]:.1f}, {positions[index][1]:.1f})" if xs else "-"
        print(f"{index:>7d}  {row} {area:6.2f}  {centre}")
        short = [f"{m.split('_')[0]} {counts[m]} of {content[m]}" for m in masters if counts[m] != content[m]]
        report.item(not short, f"cluster {index} holds the content of a cluster"
                    + (f": {', '.join(short)}" if short else ""))

    # No spare input floats, and every spare flip-flop is clocked and chained
    floating = []
    for cluster in clusters.values():
        for name in cluster["cells"]:
            pins = pins_of(name, "INPUT")
            if components[name]["master"].startswith("SDF"):
                pins = pins + ["QN"]
            floating += [f"{name}/{pin}" for pin in pins if pin_net.get((name, pin)) is None]
    report.item(not floating, "no spare input floats, and every spare flip-flop is clocked and chained"
                + (f": {', '.join(floating[:5])}" if floating else ""))

    # Reach: from each register of the top's logic in the west region to the
    # nearest cluster with a free spare of each master
    registers = []
    outside = []
    for name, cell in components.items():
        if not REGISTER.match(cell["master"]) or SPARE.match(name):
            continue
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        point = (cell["x"] + width / 2, cell["y"] + height / 2)
        if point[0] < args.west:
            registers.append((name, point))
        else:
            outside.append(name)
    for name in sorted(outside):
        reason = "a turn register of a tile chain in the east margin" if TURN_REGISTER.match(name) \
            else "outside the west region"
        report.info(f"{name} is outside the reach: {reason}, where the margin admits no spares")
    report.item(all(TURN_REGISTER.match(name) for name in outside),
                f"the {len(outside)} registers outside the west region are the chains' turn registers")

    print("Reach by master (um, Manhattan, register centre to cluster centre)")
    worst_all = 0.0
    for master in masters:
        holders = [index for index, free in free_by_cluster.items() if free[master] > 0 and index in positions]
        if not holders:
            report.item(False, f"no cluster holds a free {master}")
            continue
        worst, worst_name = 0.0, ""
        for name, point in registers:
            best = min(abs(point[0] - positions[i][0]) + abs(point[1] - positions[i][1]) for i in holders)
            if best > worst:
                worst, worst_name = best, name
        worst_all = max(worst_all, worst)
        print(f"  {master:24s} {worst:7.1f}  from {worst_name}")
    reach = f"every register of the west region ({len(registers)}) lies within {worst_all:.1f} um of a cluster " \
            f"with a free spare of each master"
    if args.reach is None:
        report.info(f"{reach}, not judged after a change has taken spares")
    else:
        report.item(worst_all <= args.reach, f"{reach} (reach {args.reach:.0f} um)")

    # Spares left near named registers
    for entry in args.near:
        label, _, prefix = entry.partition("=")
        near = [point for name, point in registers if name.lstrip("\\").startswith(prefix)]
        if not near:
            report.item(False, f"no register matches {prefix}")
            continue
        x = sum(p[0] for p in near) / len(near)
        y = sum(p[1] for p in near) / len(near)
        index = min(positions, key=lambda i: abs(positions[i][0] - x) + abs(positions[i][1] - y))
        free = free_by_cluster[index]
        distance = abs(positions[index][0] - x) + abs(positions[index][1] - y)
        left = ", ".join(f"{m.split('_')[0]} {free[m]}" for m in masters)
        report.info(f"{label}: nearest cluster {index}, {distance:.1f} um from the registers' centre, free: {left}")

    report.info(f"pool: {pool_cells} cells with their tie cells, {pool_area:.2f} um2")
    if report.failures:
        print(f"FAIL  spare pool: {report.failures} items failed")
        sys.exit(1)
    print("PASS  spare pool")


if __name__ == "__main__":
    main()
