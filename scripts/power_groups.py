#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py : workload power of a level by group and by unit
# ----------------------------------------------------------------------------

# The figures are those of a sign-off power run (power/instances.tsv, with
# the activity of activity/activity.tcl). A cell's own part is its internal
# and leakage power, its net part the switching power of the net it drives.
# Combinational cells carry no unit name after flat synthesis, so each is
# given the unit that owns most of the registers it reaches.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPAIR = ("rebuffer", "split", "load_slew", "wire", "max_cap", "max_length", "remap")
CLOCK = ("clkbuf", "clkload", "turn_clock")


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(x) for x in fields[2:5])
            rows[name] = (cell, internal + leakage, switching)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances with their pins: name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    """Transition density of each pin and port (transitions per second)."""
    density = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(open(path), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        density[match.group(1).replace("\\", "")] = float(match.group(2))
    return density


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser(description="workload power of a level by group and by unit")
    parser.add_argument("run", help="folder of the sign-off run (build/signoff/NAME)")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rare", type=float, default=2.0,
                        help="percent of cycles under which a register counts as rarely loaded")
    parser.add_argument("--top", type=int, default=12, help="register names listed by power")
    args = parser.parse_args()

    power = read_instances(f"{args.run}/power/instances.tsv")
    density = read_activity(f"{args.run}/activity/activity.tcl")
    netlist = read_netlist(args.netlist)
    if args.clock not in density:
        fail(f"no activity for clock {args.clock}")
    cycles_per_s = density[args.clock] / 2.0

    # Drivers and loads of every net
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)

    missing = [name for name in power if name not in netlist
               and not name.startswith(("FILLER", "TAP", "PHY_EDGE", "DECAP"))]
    if missing:
        fail(f"{len(missing)} instances of the power table not in the netlist, e.g. {missing[0]}")

    # Registers behind a clock gate: trace each clock pin up through buffers
    def gated(name):
        net = netlist[name][1].get("CLK")
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            cell, pins = netlist[source]
            if cell.startswith("ICG"):
                return True
            if "A" not in pins:
                fail(f"clock of {name} driven by {cell} {source}")
            net = pins["A"]
        fail(f"clock of {name} not traced")

    # Unit of each non-register cell: the unit owning most registers reached
    unit_cache = {}

    def reached_unit(name):
        if name in unit_cache:
            return unit_cache[name]
        unit_cache[name] = None
        counts = collections.Counter()
        frontier, seen = [name], {name}
        while frontier and sum(counts.values()) < 32 and len(seen) < 4000:
            following = []
            for inst in frontier:
                for pin, net in netlist[inst][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if is_register(netlist[load][0]) or netlist[load][0].startswith("ICG"):
                            counts[unit_of(load) or "top"] += 1
                        else:
                            following.append(load)
            frontier = following
        unit = counts.most_common(1)[0][0] if counts else "ports"
        unit_cache[name] = unit
        return unit

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    cross = collections.defaultdict(lambda: [0, 0.0, 0.0])
    names = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    rare = collections.defaultdict(lambda: [0, 0.0])

    for name, (cell, own, net) in power.items():
        if name not in netlist:
            continue
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            group, unit = "macros", "macros"
        elif is_register(cell):
            group = "registers behind a gate" if gated(name) else "registers outside gates"
            unit = unit_of(name) or "top"
            pins = netlist[name][1]
            out = f"{name}.QN" if "QN" in pins else f"{name}.Q"
            if out not in density:
                fail(f"no activity for {out}")
            changes = density[out] / cycles_per_s * 100.0
            base = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            entry = names[base]
            entry[0] += 1
            entry[1] += own
            entry[2] += net
            entry[3] += changes
            if changes < args.rare:
                rare[(unit, group)][0] += 1
                rare[(unit, group)][1] += own + net
        elif cell.startswith("ICG") or name.startswith(CLOCK):
            group, unit = "clock tree", "clock"
        elif name.startswith("hold"):
            group, unit = "hold buffers", reached_unit(name)
        elif name.startswith(("input", "output")):
            group, unit = "port buffers", "ports"
        elif name.startswith(REPAIR):
            group, unit = "repair buffers", reached_unit(name)
        else:
            group, unit = "other combinational", reached_unit(name)
        for table, key in ((groups, group), (units, unit), (cross, (unit, group))):
            table[key][0] += 1
            table[key][1] += own
            table[key][2] += net

    total = sum(v[1] + v[2] for v in groups.values())

    def write(title, table, keys):
        print(f"\n{title}")
        print(f"  {'':34} {'cells':>7} {'own mW':>8} {'net mW':>8} {'total':>8} {'share':>6}")
        for key in keys:
            count, own, net = table[key]
            label = " / ".join(key) if isinstance(key, tuple) else key
            print(f"  {label:34} {count:7d} {own*1e3:8.3f} {net*1e3:8.3f} "
                  f"{(own+net)*1e3:8.3f} {100*(own+net)/total:5.1f}%")

    print(f"power_groups: {args.run}, netlist {args.netlist}")
    print(f"total {total*1e3:.3f} mW at {cycles_per_s/1e9:.4f} GHz")
    order = lambda table: sorted(table, key=lambda k: -(table[k][1] + table[k][2]))
    write("By group", groups, order(groups))
    write("By unit", units, order(units))
    write("By unit and group", cross, sorted(cross))
    print(f"\nRegisters whose output changes on fewer than {args.rare}% of cycles")
    for key in sorted(rare):
        count, watts = rare[key]
        print(f"  {' / '.join(key):50} {count:5d} {watts*1e3:8.3f} mW")
    print(f"  {'all':50} {sum(v[0] for v in rare.values()):5d} "
          f"{sum(v[1] for v in rare.values())*1e3:8.3f} mW")
    print(f"\nRegister names by power (count, own, net, mean output changes per cycle)")
    for base in order({k: (0, v[1], v[2]) for k, v in names.items()})[:args.top]:
        count, own, net, changes = names[base]
        print(f"  {base:50} {count:5d} {own*1e3:7.3f} {net*1e3:7.3f} mW {changes/count:6.2f}%")


if __name__ == "__main__":
    main()
