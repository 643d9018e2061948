#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# second_change.py : dry run of a further metal-only change
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CONTROL_PINS = ("CLK", "SE", "SI")
SCAN_SPARE = "SDFHx1_ASAP7_75t_R"


def fail(message):
    print(f"SPARE-FAIL: {message}")
    sys.exit(1)


def base_name(name):
    return SUFFIX.sub("", name.replace("\\", ""))


def short(master):
    return master.split("_")[0]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(paths):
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


class Layout:
    def __init__(self, path, lefs):
        self.sizes, self.directions = read_lef(lefs)
        self.order = []
        self.components = {}
        self.ports = {}
        self.net_pins = {}
        self.pin_net = {}
        self.units = None
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = net = None
                elif section == "COMPONENTS":
                    self.component(line)
                elif section == "PINS" and line.lstrip().startswith("- "):
                    words = line.split()
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                    self.ports[words[1]] = {"net": words[words.index("NET") + 1], "direction": direction}
                elif section == "NETS":
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        self.net_pins[net] = []
                        stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                    elif not stripped.startswith("("):
                        net = None
                        continue
                    if net is None:
                        continue
                    head = re.split(r"[+;]", stripped)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        self.net_pins[net].append((instance, pin))
                        if instance != "PIN":
                            self.pin_net[(instance, pin)] = net
                    if "+" in stripped or ";" in stripped:
                        net = None
        if self.units is None or not self.components:
            fail(f"{path} has no units or no placed components")

    def component(self, line):
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            return
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not placed:
            return
        self.order.append(words[1])
        self.components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))

    def master(self, name):
        if name not in self.components:
            fail(f"{name} is on a net but has no placed component")
        return self.components[name][0]

    # Centre of the placed box in database units, rounded as the database does
    def centre(self, name):
        master, x, y, orient = self.components[name]
        if master not in self.sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = (round(value * self.units) for value in self.sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return ((2 * x + width) // 2, (2 * y + height) // 2)

    def pins(self, name, direction):
        master = self.master(name)
        if master not in self.directions:
            fail(f"no LEF pins for {master}")
        return [pin for pin, kind in self.directions[master].items() if kind == direction]

    def driver(self, net):
        for instance, pin in self.net_pins.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif pin in self.pins(instance, "OUTPUT"):
                return (instance, pin)
        return None


def read_clusters(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set ::spare_clusters \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no cluster grid")
    return {index + 1: (float(x), float(y))
            for index, (x, y) in enumerate(re.findall(r"\{([\d.]+)\s+([\d.]+)\}", match.group(1)))}


def read_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                masters.append(line)
    return masters


def tcl_pins(text):
    return dict(re.findall(r"(\S+) \{([^{}]*)\}", text))


def read_cones(path):
    with open(path) as handle:
        text = handle.read()
    lists = {}
    for name in ("eco_registers", "eco_cells", "eco_stops"):
        match = re.search(r"^set ::%s \{\n(.*?)^\}" % name, text, re.S | re.M)
        if not match:
            fail(f"{path} has no list {name}")
        lists[name] = [line.strip() for line in match.group(1).splitlines() if line.strip()]
    registers = []
    for line in lists["eco_registers"]:
        match = re.match(r"^\{\{(.*?)\} \{(.*?)\} (\S+) (changed|new) (\S+) \{(.*)\}\}$", line)
        if not match:
            fail(f"unparsed register line: {line[:80]}")
        registers.append({"name": match.group(1), "base": match.group(2), "kind": match.group(4),
                          "clock": match.group(5), "pins": tcl_pins(match.group(6))})
    cells = []
    for line in lists["eco_cells"]:
        match = re.match(r"^\{\{(.*?)\} (\S+) \{(.*)\}\}$", line)
        if not match:
            fail(f"unparsed cell line: {line[:80]}")
        cells.append({"name": match.group(1), "master": match.group(2), "pins": tcl_pins(match.group(3))})
    stops = {}
    for line in lists["eco_stops"]:
        match = re.match(r"^\{\{(.*?)\} (\S+) \{(.*?)\} \{(.*?)\}\}$", line)
        if not match:
            fail(f"unparsed stop line: {line[:80]}")
        stops[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return registers, cells, stops


# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input but its clock and scan pins sits on a
# tie net and, for a gate, its output is open. The metal stage reads the
# inputs only, so a spare on which the two readings differ stops the run.
def free_spares(layout, clusters):
    def tied(net):
        return net is not None and any(
            instance != "PIN" and layout.master(instance).startswith("TIE")
            for instance, _ in layout.net_pins.get(net, []))

    spares = []
    found = {index: 0 for index in clusters}
    for name in layout.order:
        match = SPARE.match(name)
        if not match or layout.master(name).startswith("TIE"):
            continue
        index = int(match.group(1))
        if index not in clusters:
            fail(f"spare {name} names no cluster of the grid")
        found[index] += 1
        spares.append((name, index))
    empty = [str(index) for index, count in found.items() if count == 0]
    if empty:
        fail(f"cluster {', '.join(empty)} of the grid has no spare in the DEF")

    free = []
    for name, index in spares:
        master = layout.master(name)
        inputs = [pin for pin in layout.pins(name, "INPUT") if pin not in CONTROL_PINS]
        inputs_tied = all(tied(layout.pin_net.get((name, pin))) for pin in inputs)
        output_open = master.startswith(("SDF", "DFF")) or \
            all(layout.pin_net.get((name, pin)) is None for pin in layout.pins(name, "OUTPUT"))
        if inputs_tied and not output_open:
            fail(f"spare {name} has its inputs tied and its output connected")
        if inputs_tied:
            free.append((name, index, master))
    return free


def count_free(free, allowed):
    counts = {}
    for _, index, master in free:
        if index in allowed:
            counts[master] = counts.get(master, 0) + 1
    return counts


def demand(cells):
    counts = {}
    for cell in cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    return counts


# The clock of a spare flip-flop is the port at the root of its tree.
def clock_root(layout, name):
    net = layout.pin_net.get((name, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = layout.driver(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        instance = source[0]
        inputs = layout.pins(instance, "INPUT")
        pin = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
        if pin is None:
            return None
        net = layout.pin_net.get((instance, pin))
    return None


# ----------------------------------------------------------------------------
# Mapping onto spares, as the metal stage does
# ----------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assign(layout, free, registers, cells, stops):
    # Equal distances go to the spare made first, as in the database's own
    # order: by cluster, then by number.
    pool = {}
    for name, index, master in sorted(free, key=lambda entry: (entry[1], int(SPARE.match(entry[0]).group(3)))):
        pool.setdefault(master, []).append(name)

    by_base = {}
    for name in layout.order:
        if re.match(r"^(DFF|SDF)", layout.master(name)):
            by_base[base_name(name)] = name

    changed = []
    new = []
    for register in registers:
        if register["kind"] == "changed":
            if register["base"] not in by_base:
                fail(f"changed register {register['base']} is not in the base")
            changed.append((by_base[register["base"]], register["pins"]))
        else:
            new.append(register)
    if not changed:
        fail("the change names no register of the base")
    points = [layout.centre(name) for name, _ in changed]
    centre = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    taken = []
    unplaced = []

    def take(master, point, candidates=None):
        names = pool.get(master, []) if candidates is None else candidates
        if not names:
            return None
        best = min(names, key=lambda name: distance(point, layout.centre(name)))
        pool[master].remove(best)
        return best

    for register in new:
        candidates = [name for name in pool.get(SCAN_SPARE, []) if clock_root(layout, name) == register["clock"]]
        spare = take(SCAN_SPARE, centre, candidates)
        if spare is None:
            unplaced.append((register["base"], SCAN_SPARE))
            continue
        by_base[register["base"]] = spare
        changed.append((spare, register["pins"]))
        taken.append((spare, register["base"], centre, "register"))

    # Stop nets as the database holds them
    net_map = {}
    for net, (kind, name, pin) in stops.items():
        if kind == "register":
            base = base_name(name)
            if base not in by_base:
                fail(f"register {base} of a cone is not in the base")
            net_map[net] = layout.pin_net.get((by_base[base], pin))
        elif kind == "port":
            if name not in layout.ports:
                fail(f"port {name} of a cone is not in the base")
            port_net = layout.ports[name]["net"]
            loads = [entry for entry in layout.net_pins.get(port_net, []) if entry[0] != "PIN"]
            if len(loads) == 1 and layout.master(loads[0][0]).startswith("BUF"):
                pin = "A" if layout.ports[name]["direction"] == "OUTPUT" else "Y"
                port_net = layout.pin_net.get((loads[0][0], pin))
            net_map[net] = port_net
        elif kind == "macro":
            if name not in layout.components:
                fail(f"macro {name} of a cone is not in the base")
            net_map[net] = layout.pin_net.get((name, pin))
        elif kind == "constant":
            unplaced.append((net, "constant"))

    def net_points(net):
        db_net = net_map.get(net)
        if db_net is None:
            return []
        instances = [entry[0] for entry in layout.net_pins.get(db_net, []) if entry[0] != "PIN"]
        if len(instances) > 40:
            return []
        return [layout.centre(instance) for instance in instances]

    # Each cone cell aims at the mean of the placed pins that it meets, found
    # in eight rounds from the changed registers' centre.
    position = {cell["name"]: centre for cell in cells}
    net_cells = {}
    for cell in cells:
        for net in cell["pins"].values():
            net_cells.setdefault(net, []).append(("cell", cell["name"]))
    for inst, pins in changed:
        if "D" in pins:
            net_cells.setdefault(pins["D"], []).append(("register", inst))
    for _ in range(8):
        for cell in cells:
            points = []
            for net in cell["pins"].values():
                points += net_points(net)
                for kind, other in net_cells[net]:
                    if kind == "register":
                        points.append(layout.centre(other))
                    elif other != cell["name"]:
                        points.append(position[other])
            if points:
                position[cell["name"]] = (sum(p[0] for p in points) // len(points),
                                          sum(p[1] for p in points) // len(points))

    for cell in cells:
        spare = take(cell["master"], position[cell["name"]])
        if spare is None:
            unplaced.append((cell["name"], cell["master"]))
            continue
        taken.append((spare, cell["name"], position[cell["name"]], "gate"))
    return taken, unplaced


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def layout_and_pool(args):
    layout = Layout(args.def_file, args.lef)
    clusters = read_clusters(args.pool)
    allowed = set(args.clusters)
    unknown = allowed - set(clusters)
    if unknown:
        fail(f"cluster {', '.join(map(str, sorted(unknown)))} is not in the grid")
    return layout, allowed, free_spares(layout, clusters)


# Synthesis cannot map at all without an inverter, a buffer and a two-input
# NAND or NOR, so the one of each group with the most free spares stays
# allowed, and its demand is judged after the mapping.
REQUIRED = (("INVx1",), ("BUFx2",), ("NAND2x1", "NOR2x1"))


def free_table(out, free, allowed, logic, first):
    counts = count_free(free, allowed)
    reasons = {}
    for master in logic:
        need = first.get(master, 0)
        left = counts.get(master, 0)
        if left == 0:
            reasons[master] = "none left"
        elif left < need:
            reasons[master] = f"fewer than the first mapping's {need}"
    for group in REQUIRED:
        members = [master for master in logic if short(master) in group]
        if members and all(master in reasons for master in members):
            kept = max(members, key=lambda master: counts.get(master, 0))
            reasons[kept] += ", kept because synthesis needs it"
    out.append(f"{'master':24s} {'free':>5s} {'first mapping':>14s}  barred")
    barred = []
    for master in logic:
        reason = reasons.get(master, "")
        if reason and not reason.endswith("needs it"):
            barred.append(master)
        out.append(f"{master:24s} {counts.get(master, 0):5d} {first.get(master, 0):14d}  {reason}")
    return barred


def clusters_text(allowed):
    names = [str(index) for index in sorted(allowed)]
    if len(names) == 1:
        return f"cluster {names[0]}"
    return f"clusters {', '.join(names[:-1])} and {names[-1]}"


def step_bar(args):
    layout, allowed, free = layout_and_pool(args)
    logic = [m for m in read_masters(args.masters) if not m.startswith(("DFF", "TIE"))]
    _, cells, _ = read_cones(args.demand)
    lines = [f"free spares in {clusters_text(allowed)} of {args.def_file}"]
    barred = free_table(lines, free, allowed, logic, demand(cells))
    with open(args.out, "w") as out:
        out.write("\n".join(barred) + "\n")
    print("\n".join(lines))
    print(f"second change: {len(barred)} masters barred, {', '.join(map(short, barred)) or 'none'}")


def step_map(args):
    layout, allowed, free = layout_and_pool(args)
    registers, cells, stops = read_cones(args.cones)
    barred = read_masters(args.barred) if args.barred else []
    need = demand(cells)

    still = [master for master in barred if master in need]
    if still:
        fail("barred master still demanded: " + ", ".join(f"{short(m)} by {need[m]}" for m in still))

    supply = count_free(free, allowed)
    new = [register for register in registers if register["kind"] == "new"]
    taken, unplaced = assign(layout, free, registers, cells, stops)
    cluster_of = {name: int(SPARE.match(name).group(1)) for name, _, _ in free}
    units = float(layout.units)

    def length(point, spare):
        return distance(point, layout.centre(spare)) / units

    # Gates per master against the free spares of the allowed clusters
    lines = [f"cone gates per master on {clusters_text(allowed)} of {args.def_file}"]
    lines.append(f"{'master':24s} {'gates':>5s} {'free':>5s} {'short':>5s}  {'taken by cluster':22s} "
                 f"{'mean um':>8s} {'largest um':>10s}")
    shortfall = []
    for master in sorted(need, key=lambda m: (-need[m], m)):
        missing = max(0, need[master] - supply.get(master, 0))
        if missing:
            shortfall.append(f"{short(master)} by {missing}")
        spread = {}
        lengths = []
        for spare, _, point, kind in taken:
            if kind == "gate" and layout.master(spare) == master:
                spread[cluster_of[spare]] = spread.get(cluster_of[spare], 0) + 1
                lengths.append(length(point, spare))
        where = " ".join(f"{index}:{count}" for index, count in sorted(spread.items())) or "-"
        mean = f"{sum(lengths) / len(lengths):8.1f}" if lengths else f"{'-':>8s}"
        largest = f"{max(lengths):10.1f}" if lengths else f"{'-':>10s}"
        lines.append(f"{master:24s} {need[master]:5d} {supply.get(master, 0):5d} {missing:5d}  {where:22s} "
                     f"{mean} {largest}")

    # New registers on spare scan flip-flops of their own clock
    for clock in sorted({register["clock"] for register in new}):
        wanted = len([register for register in new if register["clock"] == clock])
        left = len([name for name, index, master in free
                    if index in allowed and master == SCAN_SPARE and clock_root(layout, name) == clock])
        lines.append(f"{short(SCAN_SPARE)} on {clock}: {wanted} new, {left} free")
        if wanted > left:
            shortfall.append(f"{short(SCAN_SPARE)} on {clock} by {wanted - left}")
    for spare, name, point, kind in taken:
        if kind == "register":
            lines.append(f"new register {name}: {spare}, {length(point, spare):.1f} um from the changed registers")

    constants = [name for name, master in unplaced if master == "constant"]
    if constants:
        shortfall.append(f"{len(constants)} constants, for which the pool holds no tie cell")
    for name, master in unplaced:
        if master != "constant":
            lines.append(f"no free spare of {short(master)} is left in the pool for {name}")

    gates = [length(point, spare) for spare, _, point, kind in taken if kind == "gate"]
    outside = [spare for spare, _, _, _ in taken if cluster_of[spare] not in allowed]
    if gates:
        lines.append(f"distance from a gate's spare to the mean of its pins: mean {sum(gates) / len(gates):.1f} um, "
                     f"largest {max(gates):.1f} um over {len(gates)} gates")
    if not shortfall and not outside and not unplaced:
        verdict = "fits"
    else:
        verdict = f"does not fit, short: {', '.join(shortfall) or 'none'}, " \
                  f"{len(outside)} spares taken from other clusters"
    plural = "" if len(new) == 1 else "s"
    lines.append(f"second change on {clusters_text(allowed)}: {len(cells)} cone gates and {len(new)} new "
                 f"register{plural}, {verdict}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        out.write(f"{'spare':26s} {'master':22s} {'cone cell':34s} {'x':>9s} {'y':>9s} {'distance':>8s}\n")
        for spare, name, point, _ in taken:
            x, y = layout.centre(spare)
            out.write(f"{spare:26s} {layout.master(spare):22s} {name:34s} {x / units:9.3f} {y / units:9.3f} "
                      f"{length(point, spare):8.3f}\n")
    print("\n".join(lines))

    # Spares and distances as a metal stage's own report lists them
    if args.expect:
        expected = []
        with open(args.expect) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 6 and SPARE.match(words[0]):
                    expected.append((words[0], words[2], words[5]))
        got = [(spare, base_name(name), f"{length(point, spare):.3f}") for spare, name, point, _ in taken]
        differ = [pair for pair in zip(expected, got) if pair[0] != pair[1]]
        if len(expected) != len(got) or differ:
            first = f"{differ[0][0]} against {differ[0][1]}" if differ else f"{len(expected)} against {len(got)} spares"
            fail(f"the mapping differs from {args.expect}: {first}")
        print(f"second change: the mapping equals {args.expect}, {len(got)} spares")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("bar", "map"):
        step = steps.add_parser(name)
        step.add_argument("--def", dest="def_file", required=True, help="final DEF of the starting level")
        step.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
        step.add_argument("--pool", required=True, help="cluster grid (flow/spare/pool.tcl)")
        step.add_argument("--clusters", type=int, nargs="+", required=True, help="clusters the change may use")
        step.add_argument("--out", required=True)
    bar = steps.choices["bar"]
    bar.add_argument("--masters", required=True, help="the pool's masters")
    bar.add_argument("--demand", required=True, help="cones of the first mapping onto the pool's masters")
    mapping = steps.choices["map"]
    mapping.add_argument("--cones", required=True, help="cones of the mapping with the masters barred")
    mapping.add_argument("--barred", help="masters barred from that mapping")
    mapping.add_argument("--expect", help="spare report of a metal stage that the mapping must equal")
    args = parser.parse_args()
    step_bar(args) if args.step == "bar" else step_map(args)


if __name__ == "__main__":
    main()
