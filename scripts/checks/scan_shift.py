#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain tracing and shift simulation check
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import time

import netlist

TILE_CHAINS = 8
TILES = 8
ENGINE_CHAINS = 10

# The chains of the tiles turn through one plain register each in the engine.
TURN_REGISTER = re.compile(r"^\\?scan_turn\[\d+\]")
SHIFT_PERIOD_NS = 10
PATTERN_CYCLES = 96


class ChainError(Exception):
    def __init__(self, message, elements=()):
        super().__init__(message)
        self.elements = list(elements)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def scan_sinks(connectivity, start, tile_halves):
    """Scan inputs reached from a net through buffers, inverters and assigns."""
    module = connectivity.module
    sinks = []
    seen = {start}
    queue = [(start, 0)]
    while queue:
        net, parity = queue.pop()
        base = re.sub(r"\[\d+\]$", "", net)
        if base.startswith("scan_out") and module.directions.get(base) == "output":
            sinks.append(("port", net, parity))
        for instance, pin in connectivity.loads.get(net, []):
            next_parity = parity
            if instance == "assign":
                next_net = pin
            else:
                cell = connectivity.cell(instance)
                if netlist.SCAN_FLOP.match(cell):
                    if pin == "SI":
                        sinks.append(("flop", instance, parity))
                    continue
                if TURN_REGISTER.match(instance):
                    if pin == "D":
                        sinks.append(("turn", instance, parity))
                    continue
                if cell in tile_halves:
                    if re.fullmatch(r"scan_in_[ew]\[\d+\]", pin):
                        sinks.append(("tile", (instance, pin), parity))
                    continue
                if netlist.BUFFER.match(cell):
                    next_net = connectivity.net_of(instance, "Y")
                elif netlist.INVERTER.match(cell):
                    next_net = connectivity.net_of(instance, "Y")
                    next_parity = parity ^ 1
                else:
                    continue
            if next_net is not None and next_net not in seen:
                seen.add(next_net)
                queue.append((next_net, next_parity))
    return sinks


def trace_chain(connectivity, scan_in, scan_out, tile_halves):
    """Follows one chain, giving its elements, length and inversion parity."""
    net = scan_in
    elements = []
    length = 0
    parity = 0
    visited = set()
    while True:
        sinks = scan_sinks(connectivity, net, tile_halves)
        if not sinks:
            raise ChainError(f"{scan_in}: chain is cut after {length} flops "
                             f"(net {net} reaches no scan input)", elements)
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            raise ChainError(f"{scan_in}: net {net} after {length} flops fans out to "
                             f"{len(sinks)} scan inputs ({names})", elements)
        kind, target, path_parity = sinks[0]
        parity ^= path_parity
        if kind == "port":
            if target != scan_out:
                raise ChainError(f"{scan_in}: chain ends at {target}, not at {scan_out}", elements)
            return elements, length, parity
        if target in visited:
            raise ChainError(f"{scan_in}: chain loops back to {target}", elements)
        visited.add(target)
        if kind in ("flop", "turn"):
            elements.append(target)
            length += 1
            parity ^= 1
            net = connectivity.net_of(target, "QN")
        else:
            instance, pin = target
            cell = connectivity.cell(instance)
            half_out = pin.replace("scan_in_", "scan_out_")
            half_length, half_parity = tile_halves[cell][pin]
            elements.append(f"{instance}.{pin}")
            length += half_length
            parity ^= half_parity
            net = connectivity.net_of(instance, half_out)
        if net is None:
            raise ChainError(f"{scan_in}: {target} has no output net", elements)


def clock_root(connectivity, flop):
    """Port that clocks a flop, through buffers, inverters and clock gates."""
    net = connectivity.net_of(flop, "CLK")
    module = connectivity.module
    for _ in range(200):
        if net is None:
            return None
        base = re.sub(r"\[\d+\]$", "", net)
        if module.directions.get(base) == "input":
            return net
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance == "assign":
            net = pin
            continue
        cell = connectivity.cell(instance)
        if netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
            net = connectivity.net_of(instance, "A")
        elif cell.startswith("ICG"):
            net = connectivity.net_of(instance, "CLK")
        else:
            return None
    return None


def trace_level(level, modules, ports, tile_halves):
    top = "swa_tile" if level == "tile" else "swa_engine"
    if top not in modules:
        raise ChainError(f"netlist has no module {top}")
    module = modules[top]
    connectivity = netlist.Connectivity(module, ports)

    if level == "tile":
        chains = []
        for chain in range(TILE_CHAINS):
            for side in "ew":
                chains.append((f"scan_in_{side}[{chain}]", f"scan_out_{side}[{chain}]"))
    else:
        chains = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(ENGINE_CHAINS)]

    results = []
    failures = []
    on_chain = {}
    for scan_in, scan_out in chains:
        try:
            elements, length, parity = trace_chain(connectivity, scan_in, scan_out, tile_halves)
        except ChainError as error:
            failures.append(str(error))
            for element in error.elements:
                on_chain.setdefault(element, []).append(scan_in)
            results.append({"in": scan_in, "out": scan_out, "length": None, "parity": None})
            continue
        for element in elements:
            on_chain.setdefault(element, []).append(scan_in)
        results.append({"in": scan_in, "out": scan_out, "length": length, "parity": parity,
                        "elements": elements})

    # Every scan flop on exactly one chain
    flops = [name for name, (cell, _) in module.instances.items() if netlist.SCAN_FLOP.match(cell)]
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        failures.append(f"{len(missing)} of {len(flops)} scan flops are on no chain (first {missing[0]})")
    twice = [element for element, names in on_chain.items() if len(names) > 1]
    if twice:
        failures.append(f"{len(twice)} elements are on more than one chain (first {twice[0]})")

    # Chain structure of the level
    lengths = [result["length"] for result in results if result["length"] is not None]
    if level == "tile" and len(lengths) == len(results) and max(lengths) - min(lengths) > 1:
        failures.append(f"half chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    if level == "engine":
        for chain, result in enumerate(results[:TILE_CHAINS]):
            if result["length"] is None:
                continue
            east = [f"u_tile_{tile}.scan_in_e[{chain}]" for tile in range(TILES)]
            west = [f"u_tile_{tile}.scan_in_w[{chain}]" for tile in reversed(range(TILES))]
            elements = result["elements"]
            turn = elements[TILES] if len(elements) == 2 * TILES + 1 else ""
            if elements[:TILES] != east or elements[TILES + 1:] != west or \
                    not re.match(rf"\\?scan_turn\[{chain}\]", turn):
                failures.append(f"chain {chain} does not run east through every tile, "
                                f"turn through scan_turn[{chain}] and run back west")
        for chain, result in enumerate(results[TILE_CHAINS:], TILE_CHAINS):
            if result["length"] is None:
                continue
            if any(element.startswith("u_tile_") for element in result["elements"]):
                failures.append(f"chain {chain} enters a tile")
                continue
            roots = {clock_root(connectivity, flop) for flop in result["elements"]}
            if len(roots) != 1 or None in roots:
                failures.append(f"chain {chain} flops are clocked from {sorted(str(root) for root in roots)}")
            result["clock"] = sorted(str(root) for root in roots)
    return module, results, failures, len(flops)


def tile_summary(tile_module, ports):
    """Length and parity of each half chain of the tile, by scan input pin."""
    modules = {"swa_tile": tile_module}
    _, results, failures, _ = trace_level("tile", modules, ports, {})
    if failures:
        raise ChainError("tile netlist: " + "; ".join(failures))
    return {result["in"]: (result["length"], result["parity"]) for result in results}


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(path, module, level, cycles):
    scan_in = "scan_in" if level == "engine" else None
    lines = ["// generated: scan shift bench", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    for port in inputs + outputs:
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if port in inputs else "wire"
        lines.append(f"  {kind} {declared}{port};")
    lines.append("")
    connections = ",\n    ".join(f".{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut (\n    {connections});")
    lines.append("")

    if level == "tile":
        drive = ["scan_in_e", "scan_in_w"]
        watch = ["scan_out_e", "scan_out_w"]
        clocks = ["clk"]
    else:
        drive = [scan_in]
        watch = ["scan_out"]
        clocks = ["clk", "pclk"]
    held = {"scan_en": "1'b1", "rst_n": "1'b0", "presetn": "1'b0"}

    lines.append("  initial begin")
    for port in inputs:
        if port in drive:
            continue
        lines.append(f"    {port} = {held.get(port, chr(39) + '0')};")
    for port in drive:
        lines.append(f"    {port} = '0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for port in drive:
        width = module.widths[port][0] - module.widths[port][1] + 1
        lines.append(f"      {port} = {width}'($urandom);")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2 - 1};")
    fields = " ".join(["%b"] * (len(drive) + len(watch)))
    lines.append(f"      $display(\"SHIFT %0d {fields}\", cycle, {', '.join(drive + watch)});")
    lines.append("      #1;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return drive, watch


# ----------------------------------------------------------------------------
# Prepare
# ----------------------------------------------------------------------------

def file_time(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    for name in ("chains.json", "files.f", "scan_shift_tb.sv", "sim.log"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    model_files = netlist.kit_models(args.platform) + args.macro_model
    ports = netlist.model_ports(model_files)
    modules = netlist.read_netlist(args.netlist)
    tile_file = None
    tile_halves = {}
    cells = netlist.used_cells(modules)
    if args.level == "engine":
        tile_file = args.tile_netlist
        tile_modules = netlist.read_netlist(tile_file)
        if "swa_tile" not in tile_modules:
            raise ChainError(f"{tile_file} has no module swa_tile")
        cells |= netlist.used_cells(tile_modules)
    wrappers = os.path.join(args.work, "cell_flavours.v")
    netlist.flavour_wrappers(cells - {"swa_tile"}, ports, wrappers)
    if tile_file:
        tile = tile_modules["swa_tile"]
        ports["swa_tile"] = tile.directions
        tile_halves["swa_tile"] = tile_summary(tile, ports)

    module, results, failures, flop_count = trace_level(args.level, modules, ports, tile_halves)
    known = [result["length"] for result in results if result["length"] is not None]
    cycles = (max(known) if known else 0) + PATTERN_CYCLES
    drive, watch = write_bench(os.path.join(args.work, "scan_shift_tb.sv"), module, args.level, cycles)

    files = model_files + [wrappers]
    if tile_file:
        files.append(tile_file)
    files += [args.netlist, os.path.join(args.work, "scan_shift_tb.sv")]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    for result in results:
        result.pop("elements", None)
    record = {"level": args.level, "netlist": os.path.abspath(args.netlist), "flops": flop_count,
              "cycles": cycles, "drive": drive, "watch": watch, "chains": results, "failures": failures,
              "widths": {port: module.widths[port][0] - module.widths[port][1] + 1 for port in drive + watch}}
    with open(os.path.join(args.work, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    for path in [args.netlist] + ([tile_file] if tile_file else []):
        print(f"scan: reading {path} of {file_time(path)}")
    print(f"scan: {args.level} has {flop_count} scan flops, {cycles} shift cycles")
    return 0


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

def read_shifts(path, record):
    rows = []
    ended = False
    exit_status = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("SHIFT END"):
                ended = True
            elif line.startswith("SHIFT "):
                fields = line.split()
                rows.append(fields[2:])
            elif line.startswith("SIM EXIT "):
                exit_status = int(line.split()[2])
    if exit_status != 0:
        raise ChainError(f"simulation failed (exit status {exit_status}), see {path}")
    if not ended or len(rows) != record["cycles"]:
        raise ChainError(f"simulation log {path} is incomplete ({len(rows)} of {record['cycles']} cycles)")
    return rows


def port_bit(rows, column, width, bit):
    return [row[column][width - 1 - bit] for row in rows]


def observed_shift(inputs, outputs):
    """Smallest delay and polarity with which the inputs reappear."""
    cycles = len(inputs)
    for delay in range(cycles - PATTERN_CYCLES // 2):
        for polarity in (0, 1):
            if all(outputs[cycle] in "01" and
                   int(outputs[cycle]) == int(inputs[cycle - delay]) ^ polarity
                   for cycle in range(delay, cycles)):
                return delay, polarity
    return None, None


def judge(args):
    record_path = os.path.join(args.work, "chains.json")
    if not os.path.exists(record_path):
        raise ChainError(f"{record_path} is missing")
    with open(record_path) as handle:
        record = json.load(handle)
    level = record["level"]
    failures = list(record["failures"])
    rows = read_shifts(os.path.join(args.work, "sim.log"), record)
    columns = {port: index for index, port in enumerate(record["drive"] + record["watch"])}

    for result in record["chains"]:
        port_in, bit_in = re.fullmatch(r"(\w+)\[(\d+)\]", result["in"]).groups()
        port_out, bit_out = re.fullmatch(r"(\w+)\[(\d+)\]", result["out"]).groups()
        inputs = port_bit(rows, columns[port_in], record["widths"][port_in], int(bit_in))
        outputs = port_bit(rows, columns[port_out], record["widths"][port_out], int(bit_out))
        length, parity = result["length"], result["parity"]
        delay, polarity = observed_shift(inputs, outputs)
        first_known = next((cycle for cycle, value in enumerate(outputs) if value in "01"), None)
        label = f"{level} {result['in']} -> {result['out']}"
        if length is None:
            shown = "no shift" if delay is None else f"shift {delay}"
            print(f"FAIL  {label}: not traced, simulation gives {shown}")
            continue
        sense = "inverted" if parity else "true"
        clock = f", clock {result['clock'][0]}" if result.get("clock") else ""
        if delay == length and polarity == parity and first_known == length:
            print(f"PASS  {label}: {length} flops, output {sense}{clock}")
        else:
            seen = "no matching shift" if delay is None else \
                f"shift {delay}, {'inverted' if polarity else 'true'}"
            print(f"FAIL  {label}: traced {length} flops {sense}, simulation gives {seen}, "
                  f"first known output in cycle {first_known}")
            failures.append(f"{label} mismatch")

    for failure in record["failures"]:
        print(f"FAIL  {level} structure: {failure}")
    passed = sum(1 for result in record["chains"] if result["length"] is not None) - \
        sum(1 for failure in failures if failure.endswith("mismatch"))
    total = len(record["chains"])
    verdict = "PASS" if not failures and passed == total else "FAIL"
    print(f"check-scan {level}: {verdict}, {passed} of {total} chains shift correctly, "
          f"{record['flops']} scan flops, netlist {record['netlist']}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="scan chain shift check")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", choices=("tile", "engine"))
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            for path in [args.netlist] + ([args.tile_netlist] if args.level == "engine" else []):
                if not path or not os.path.isfile(path):
                    raise ChainError(f"netlist {path} is missing")
            return prepare(args)
        return judge(args)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"FAIL  check-scan: {error}")
        print(f"check-scan {args.level or ''}: FAIL, cannot run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
