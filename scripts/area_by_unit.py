#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_by_unit.py : routed tile area by unit and by cause
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from routed_cells import cell_areas, components, kind_of

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
UNITS = (
    ("accumulators", "u_accumulators."),
    ("dot product", "u_dot_product."),
    ("weight times value", "u_weight_value."),
    ("softmax", "u_softmax."),
    ("query register", "u_query_reg."),
    ("feed register", "u_feed_reg."),
    ("drain buffer", "u_drain_buffer."),
)
CAUSES = ("registers", "clock gates", "combinational", "setup and slew repair",
          "gates remapped by repair", "hold buffers", "port buffers", "clock tree",
          "taps and row ends")


def unit_of(instance):
    name = instance
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name.replace("\\", "")] = (master, pins)
    if not cells:
        sys.exit(f"area_by_unit: no cells in {path}")
    return cells


def cause_of(instance, master):
    kind = kind_of(instance, master)
    if kind == "synthesized cells":
        if master.startswith(("SDF", "DFF")):
            return "registers"
        if master.startswith("ICG"):
            return "clock gates"
        return "combinational"
    return kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the tile")
    parser.add_argument("--netlist", required=True, help="routed netlist of the tile")
    parser.add_argument("--lef-dir", required=True, help="folder of the standard cells' LEF")
    parser.add_argument("--core-um2", type=float, required=True)
    args = parser.parse_args()

    areas = cell_areas(args.lef_dir)
    placed = dict((name.replace("\\", ""), master) for name, master in components(args.def_path))
    cells = read_netlist(args.netlist)

    # Loads of each net, and sequential cells by unit
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    sequential = {name for name, (master, _) in cells.items() if master.startswith(("SDF", "DFF", "ICG"))}
    for name in sequential:
        if unit_of(name) is None:
            sys.exit(f"area_by_unit: register {name} belongs to no unit")

    # Each cell is shared among the units of the registers that it feeds,
    # in proportion to their count. A cell that feeds only output ports
    # belongs to the ports.
    memo = {}

    def weights(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = {}
        total = {}
        for load in loads.get(net, []):
            if load in sequential:
                share = {unit_of(load): 1.0}
            else:
                share = {}
                master, pins = cells[load]
                for pin, out in pins.items():
                    if pin in OUTPUT_PINS:
                        for unit, value in weights(out, depth + 1).items():
                            share[unit] = share.get(unit, 0.0) + value
            for unit, value in share.items():
                total[unit] = total.get(unit, 0.0) + value
        norm = sum(total.values())
        result = {unit: value / norm for unit, value in total.items()} if norm else {"ports": 1.0}
        memo[net] = result
        return result

    sys.setrecursionlimit(100000)
    table = {}
    for name, master in placed.items():
        cause = cause_of(name, master)
        if cause is None:
            continue
        if master not in areas:
            sys.exit(f"area_by_unit: {master} of {name} is not a standard cell")
        if cause == "taps and row ends":
            share = {"taps": 1.0}
        elif name in sequential:
            share = {unit_of(name): 1.0}
        else:
            if name not in cells:
                sys.exit(f"area_by_unit: {name} is in the DEF but not in the netlist")
            share = {}
            for pin, net in cells[name][1].items():
                if pin in OUTPUT_PINS:
                    for unit, value in weights(net).items():
                        share[unit] = share.get(unit, 0.0) + value
            norm = sum(share.values()) or 1.0
            share = {unit: value / norm for unit, value in share.items()} or {"ports": 1.0}
        for unit, value in share.items():
            row = table.setdefault(unit, {})
            row[cause] = row.get(cause, 0.0) + value * areas[master]

    units = [unit for unit, _ in UNITS] + ["ports", "taps"]
    heads = ("Unit", "Regs", "Gates", "Comb", "Repair", "Remap", "Hold", "Port", "Tree", "Taps", "Total", "Points")
    print(f".. generated by scripts/area_by_unit.py from {args.def_path}")
    print()
    rule = "  ".join(["=" * 18] + ["=" * 7] * (len(heads) - 1))
    print(rule)
    print("  ".join([f"{heads[0]:18s}"] + [f"{head:>7s}" for head in heads[1:]]))
    print(rule)
    sums = dict.fromkeys(CAUSES, 0.0)
    for unit in units:
        row = table.get(unit, {})
        values = [row.get(cause, 0.0) for cause in CAUSES]
        for cause, value in zip(CAUSES, values):
            sums[cause] += value
        total = sum(values)
        print("  ".join([f"{unit:18s}"] + [f"{value:7.1f}" for value in values]
                        + [f"{total:7.1f}", f"{100 * total / args.core_um2:7.2f}"]))
    total = sum(sums.values())
    print("  ".join([f"{'total':18s}"] + [f"{sums[cause]:7.1f}" for cause in CAUSES]
                    + [f"{total:7.1f}", f"{100 * total / args.core_um2:7.2f}"]))
    print(rule)


if __name__ == "__main__":
    main()
