#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : fan-in cones of changed registers for the ECO
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"ECO-FAIL: {message}")
    sys.exit(1)


def base_name(name):
    return SUFFIX.sub("", name)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_pin_directions(lef_paths):
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    instances = {}
    ports = {}
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule "):
                statement = statement[len("endmodule "):]
            else:
                continue
        words = statement.split()
        if words[0] in ("input", "output"):
            width = words[1] if words[1].startswith("[") else None
            for name in " ".join(words[2:] if width else words[1:]).split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("assign", "inout"):
            fail(f"{path}: unhandled statement: {statement[:80]}")
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*) ?\((.*)\)$", statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        name = clean(match.group(2))
        pins = {}
        for connection in re.finditer(r"\.([A-Za-z0-9_]+) ?\(([^()]*)\)", match.group(3)):
            net = clean(connection.group(2))
            if net:
                pins[connection.group(1)] = net
        instances[name] = {"master": match.group(1), "pins": pins}
    return instances, ports


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the frozen final database")
    parser.add_argument("--registers", required=True, help="changed and new registers, one base name a line")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for pin directions")
    parser.add_argument("--out", required=True, help="Tcl file of cells, nets and stop points")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    instances, ports = read_netlist(args.netlist)
    base_instances, _ = read_netlist(args.base)
    base_registers = {base_name(name) for name, cell in base_instances.items()
                      if SEQUENTIAL.match(cell["master"])}

    wanted = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                wanted.append(line)

    by_base = {}
    for name, cell in instances.items():
        if SEQUENTIAL.match(cell["master"]):
            by_base.setdefault(base_name(name), []).append(name)

    def is_output(cell, pin):
        master = cell["master"]
        if master not in directions:
            fail(f"no LEF for {master}")
        if pin not in directions[master]:
            fail(f"{master} has no pin {pin}")
        return directions[master][pin] == "OUTPUT"

    drivers = {}
    for name, cell in instances.items():
        for pin, net in cell["pins"].items():
            if cell["master"] in directions and is_output(cell, pin):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = []
    for base in wanted:
        names = by_base.get(base, [])
        if len(names) != 1:
            fail(f"register {base} matches {len(names)} registers of {args.netlist}")
        registers.append(names[0])

    cone_cells = {}
    stops = {}

    def visit(net):
        if net in stops or net.startswith(("1'b", "1'h")):
            if net.startswith(("1'b", "1'h")):
                stops[net] = ("constant", net[-1], "")
            return
        # A port keeps its name in both netlists, so the cone stops there too.
        if net in ports:
            stops[net] = ("port", net, "")
            return
        if net in drivers:
            name, pin = drivers[net]
            cell = instances[name]
            if SEQUENTIAL.match(cell["master"]):
                stops[net] = ("register", name, pin)
                return
            if name in cone_cells:
                return
            cone_cells[name] = cell
            for input_pin, input_net in cell["pins"].items():
                if not is_output(cell, input_pin):
                    visit(input_net)
            return
        # Outputs of macros and of the tile blackbox have no cell LEF here.
        for name, cell in instances.items():
            if cell["master"] not in directions and net in cell["pins"].values():
                pin = [p for p, n in cell["pins"].items() if n == net][0]
                stops[net] = ("macro", name, pin)
                return
        fail(f"net {net} has no driver")

    clocks = {}
    for name in registers:
        cell = instances[name]
        for pin, net in cell["pins"].items():
            if pin == "CLK":
                if ports.get(net) != "input":
                    fail(f"register {name} is clocked by {net}, not by a clock port")
                clocks[name] = net
            elif not is_output(cell, pin):
                visit(net)

    # ------------------------------------------------------------------------
    # Tcl data
    # ------------------------------------------------------------------------

    def tcl(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# ECO cones from flow/eco_cones.py, generated, do not edit\n")
        out.write(f"# netlist {args.netlist}, registers {args.registers}\n\n")
        out.write("set ::eco_registers {\n")
        for name in registers:
            cell = instances[name]
            kind = "changed" if base_name(name) in base_registers else "new"
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"  {{{tcl(name)} {tcl(base_name(name))} {cell['master']} {kind} "
                      f"{clocks[name]} {{{pins}}}}}\n")
        out.write("}\n\nset ::eco_cells {\n")
        for name in sorted(cone_cells):
            cell = cone_cells[name]
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"  {{{tcl(name)} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n\nset ::eco_stops {\n")
        for net in sorted(stops):
            kind, name, pin = stops[net]
            out.write(f"  {{{tcl(net)} {kind} {tcl(name)} {tcl(pin)}}}\n")
        out.write("}\n")

    changed = sum(1 for name in registers if base_name(name) in base_registers)
    print(f"eco cones: {len(registers)} registers ({changed} changed, {len(registers) - changed} new), "
          f"{len(cone_cells)} cone cells, {len(stops)} stop points")


if __name__ == "__main__":
    main()
