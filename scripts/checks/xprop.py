#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop.py : four-state reset check of the control outputs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import netlist

TILES = 8
APB_PERIOD_NS = 5.0
APB_OFFSET_NS = 1.7
RESET_MINIMUM = 4
RESET_MARGIN = 4
RUN_CYCLES = 600

# Reset timing (edges counted from the assertion of the pin). A sample is
# taken just before a rising edge and shows the state after the edge before.
#   engine ports   the reset register is set at edge 2 and clears the port
#                  registers at edge 3, so sampling starts at edge 4
#   tile n         its feed register takes the rst field at edge 3 + n, one
#                  edge of margin follows
#   tile alone     the feed register takes rst at edge 1, margin as above
ENGINE_PORT_START = 4
TILE_START = 5
TILE_ALONE_START = 3

ENGINE_INPUTS = {
    "clk": 1, "rst_n": 1, "pclk": 1, "presetn": 1,
    "paddr": 12, "psel": 1, "penable": 1, "pwrite": 1, "pwdata": 32,
    "s_axis_tdata": 128, "s_axis_tvalid": 1, "s_axis_tlast": 1, "s_axis_tuser": 2,
    "m_axis_tready": 1, "scan_en": 1, "scan_in": 10,
}
ENGINE_OUTPUTS = {
    "prdata": 32, "pready": 1, "pslverr": 1, "s_axis_tready": 1,
    "m_axis_tdata": 64, "m_axis_tvalid": 1, "m_axis_tlast": 1, "scan_out": 10,
}
TILE_INPUTS = {
    "clk": 1, "scan_en": 1, "feed_in_rst": 1, "feed_in_kvalid": 1, "feed_in_kidx": 3,
    "feed_in_kdata": 64, "feed_in_kfirst": 1, "feed_in_klast": 1, "feed_in_mask": 8,
    "feed_in_vvalid": 1, "feed_in_vidx": 3, "feed_in_vdata": 64, "feed_in_vfirst": 1,
    "feed_in_vlast": 1, "feed_in_qsel": 8, "feed_in_qidx": 2, "feed_in_qdata": 128,
    "feed_in_dsel": 8, "feed_in_didx": 6, "drain_in_valid": 1, "drain_in_data": 64,
    "scan_in_e": 8, "scan_in_w": 8,
}
TILE_OUTPUTS = {
    "feed_out_rst": 1, "feed_out_kvalid": 1, "feed_out_kidx": 3, "feed_out_kdata": 64,
    "feed_out_kfirst": 1, "feed_out_klast": 1, "feed_out_mask": 8, "feed_out_vvalid": 1,
    "feed_out_vidx": 3, "feed_out_vdata": 64, "feed_out_vfirst": 1, "feed_out_vlast": 1,
    "feed_out_qsel": 8, "feed_out_qidx": 2, "feed_out_qdata": 128, "feed_out_dsel": 8,
    "feed_out_didx": 6, "drain_out_valid": 1, "drain_out_data": 64,
    "scan_out_e": 8, "scan_out_w": 8,
}
TILE_CONTROLS = ["feed_out_kvalid", "feed_out_vvalid", "feed_out_qsel", "feed_out_dsel", "drain_out_valid"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def declare(inputs, outputs):
    lines = []
    for name, width in list(inputs.items()) + list(outputs.items()):
        kind = "logic" if name in inputs else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    return lines


def watch_list(level):
    """Signals, their clock and the first sampled edge."""
    if level == "tile":
        return [(f"dut.{name}", name, "clk", TILE_ALONE_START) for name in TILE_CONTROLS]
    watched = [(f"dut.{name}", name, "clk", ENGINE_PORT_START)
               for name in ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast")]
    watched += [(f"dut.{name}", name, "pclk", ENGINE_PORT_START) for name in ("pready", "pslverr")]
    for tile in range(TILES):
        for name in TILE_CONTROLS:
            watched.append((f"dut.u_tile_{tile}.{name}", f"u_tile_{tile}.{name}", "clk", TILE_START + tile))
    return watched


def clock_loop(clock, period, offset, release, count, sample_lines, finish, release_when=None):
    lines = ["  initial begin", f"    {clock} = 1'b0;"]
    if offset:
        lines.append(f"    #{offset};")
    lines += ["    forever begin",
              f"      #{period / 2:.4f};",
              f"      {count}++;"]
    lines += [f"      {line}" for line in sample_lines]
    lines += [f"      {clock} = 1'b1;",
              f"      #{period / 2:.4f};",
              f"      {clock} = 1'b0;",
              f"      if ({release_when or count + ' == RESET_CYCLES'}) {release};"]
    if finish:
        lines += ["      if (clk_edges == RESET_CYCLES + RUN_CYCLES) begin",
                  "        report();",
                  "        $finish;",
                  "      end"]
    lines += ["    end", "  end", ""]
    return lines


def write_bench(path, level, period, margin):
    watched = watch_list(level)
    inputs, outputs = (ENGINE_INPUTS, ENGINE_OUTPUTS) if level == "engine" else (TILE_INPUTS, TILE_OUTPUTS)
    top = "swa_engine" if level == "engine" else "swa_tile"
    lines = ["// generated: four-state reset bench", "`timescale 1ns/1ps", "", "module xprop_tb;", "",
             f"  localparam int RESET_CYCLES = {RESET_MINIMUM + margin};",
             f"  localparam int RUN_CYCLES   = {RUN_CYCLES};",
             f"  localparam int SIGNALS      = {len(watched)};", ""]
    lines += declare(inputs, outputs)
    lines += ["", "  int clk_edges = 0;", "  int pclk_edges = 0;",
              "  int samples [SIGNALS];", "  int unknown [SIGNALS];", "  realtime first [SIGNALS];", ""]
    connections = ",\n    ".join(f".{name}({name})" for name in list(inputs) + list(outputs))
    lines += [f"  {top} dut (\n    {connections});", ""]

    lines += ["  function automatic void note(int index, logic unknown_now, int edge_count, int start);",
              "    if (edge_count >= start) begin",
              "      samples[index]++;",
              "      if (unknown_now) begin",
              "        if (unknown[index] == 0) first[index] = $realtime;",
              "        unknown[index]++;",
              "      end",
              "    end",
              "  endfunction", ""]

    lines.append("  function automatic void report();")
    lines.append("    $timeformat(-12, 0, \" ps\", 0);")
    for index, (_, label, clock, start) in enumerate(watched):
        lines.append(f"    $display(\"XPROP {label} {clock} {start} %0d %0d %0t\", "
                     f"samples[{index}], unknown[{index}], first[{index}]);")
    lines += ["    $display(\"XPROP RESET %0d\", RESET_CYCLES);", "    $display(\"XPROP END\");", "  endfunction", ""]

    # Idle inputs and reset assertion
    held = ["rst_n", "presetn"] if level == "engine" else []
    lines.append("  initial begin")
    for name in inputs:
        if name not in ["clk", "pclk"] + held:
            lines.append(f"    {name} = '0;")
    for name in held:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    #0.1;")
    for name in held:
        lines.append(f"    {name} = 1'b0;")
    if level == "tile":
        lines.append("    feed_in_rst = 1'b1;")
    else:
        lines.append("    m_axis_tready = 1'b1;")
    lines += ["  end", ""]

    clock_samples = {"clk": [], "pclk": []}
    for index, (signal, _, clock, start) in enumerate(watched):
        count = "clk_edges" if clock == "clk" else "pclk_edges"
        clock_samples[clock].append(f"note({index}, $isunknown({signal}), {count}, {start});")
    if level == "engine":
        # At power-on the core reset is held until the APB reset has acted, as the
        # specification requires, so that the core never samples the crossing
        # from an APB side that is still unknown.
        lines += clock_loop("clk", period, 0, "rst_n = 1'b1", "clk_edges", clock_samples["clk"], True,
                            "!rst_n && clk_edges >= RESET_CYCLES && pclk_edges >= RESET_CYCLES")
        lines += clock_loop("pclk", APB_PERIOD_NS, APB_OFFSET_NS, "presetn = 1'b1", "pclk_edges",
                            clock_samples["pclk"], False)
    else:
        lines += clock_loop("clk", period, 0, "feed_in_rst = 1'b0", "clk_edges", clock_samples["clk"], True)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Prepare
# ----------------------------------------------------------------------------

def file_time(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    for name in ("files.f", "xprop_tb.sv", "sim.log"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))
    missing = [path for path in args.files + args.macro_model if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing input {missing[0]}")

    platform_models = netlist.kit_models(args.platform)
    if args.view == "rtl":
        sequential = [path for path in platform_models if "_SEQ_" in path]
        files = sequential + args.macro_model + args.files
    else:
        ports = netlist.model_ports(platform_models + args.macro_model)
        cells = set()
        for path in args.files:
            cells |= netlist.used_cells(netlist.read_netlist(path))
        wrappers = os.path.join(args.work, "cell_flavours.v")
        netlist.flavour_wrappers(cells - {"swa_tile"}, ports, wrappers)
        unknown = sorted(cell for cell in cells if cell not in ports and cell != "swa_tile")
        if unknown:
            raise CheckError(f"no model for cell {unknown[0]}")
        files = platform_models + [wrappers] + args.macro_model + args.files

    bench = os.path.join(args.work, "xprop_tb.sv")
    write_bench(bench, args.level, args.period, args.reset_margin)
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [bench]) + "\n")
    if args.view == "rtl":
        newest = max(args.files, key=os.path.getmtime)
        print(f"xprop: {args.level} rtl from {len(args.files)} files, newest {newest} of {file_time(newest)}")
    else:
        for path in args.files:
            print(f"xprop: {args.level} {args.view} reading {path} of {file_time(path)}")
    return 0


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

def judge(args):
    log_path = os.path.join(args.work, "sim.log")
    if not os.path.exists(log_path):
        raise CheckError(f"{log_path} is missing")
    rows = []
    ended = False
    exit_status = None
    errors = []
    reset_cycles = None
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("XPROP END"):
                ended = True
            elif line.startswith("XPROP RESET "):
                reset_cycles = int(line.split()[2])
            elif line.startswith("XPROP "):
                rows.append(line.split()[1:])
            elif line.startswith("SIM EXIT "):
                exit_status = int(line.split()[2])
            elif re.search(r"\berror\b|assert", line, re.I) and len(errors) < 5:
                errors.append(line.strip())

    label = f"{args.level} {args.view}"
    if args.reset_margin == 0:
        label += " at minimum resets"
    elif args.reset_margin != RESET_MARGIN:
        label += f" with {RESET_MINIMUM + args.reset_margin}-edge resets"
    failures = 0
    for name, clock, start, samples, unknown, *first in rows:
        samples, unknown, first = int(samples), int(unknown), " ".join(first)
        if samples == 0:
            print(f"FAIL  {label} {name}: never sampled")
            failures += 1
        elif unknown:
            print(f"FAIL  {label} {name}: unknown in {unknown} of {samples} {clock} edges from edge {start}, "
                  f"first at {first}")
            failures += 1
        else:
            print(f"PASS  {label} {name}: known at all {samples} {clock} edges from edge {start}")
    for error in errors:
        print(f"FAIL  {label} simulator: {error}")
    expected = RESET_MINIMUM + args.reset_margin
    if ended and reset_cycles != expected:
        print(f"FAIL  {label}: resets held {reset_cycles} edges, not the {expected} asked for")
        failures += 1
    elif ended:
        print(f"PASS  {label}: each reset held for at least {reset_cycles} edges of its clock, "
              f"minimum {RESET_MINIMUM}")
    if not ended or exit_status != 0:
        print(f"FAIL  {label} simulation: ended={'yes' if ended else 'no'}, exit status {exit_status}")
        failures += 1
    verdict = "PASS" if failures == 0 and rows and not errors else "FAIL"
    print(f"check-xprop {label}: {verdict}, {len(rows) - failures if rows else 0} of {len(rows)} "
          f"control outputs known after reset")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="four-state reset check")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", choices=("tile", "engine"), required=True)
    parser.add_argument("--view", choices=("rtl", "synth", "layout"), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", type=float, default=0.8889)
    parser.add_argument("--reset-margin", type=int, default=RESET_MARGIN,
                        help="edges that each reset is held beyond its minimum length")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()
    try:
        if args.step == "prepare":
            return prepare(args)
        return judge(args)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"FAIL  check-xprop {args.level} {args.view}: {error}")
        print(f"check-xprop {args.level} {args.view}: FAIL, cannot run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
