#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# targets.py : targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# ---- Targets ---------------------------------------------------------------

UTILIZATION = {"tile": 58.0, "engine": 52.0}
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 35.0
IR_TOTAL_MAX_PCT = 3.0

# Clock limits and the project's own budgets, in ps. A derivative outline
# may give budgets of its own on the command line.
TILE_LATENCY = (350.0, 240.0)
TILE_SKEW = (80.0, 60.0)
ENGINE_LATENCY = (600.0, 580.0)
ENGINE_SKEW = (100.0, 80.0)
TILE_PIN_BUDGET = 340.0
TILE_PIN_SPREAD_BUDGET = 20.0

# U-turn nets between the rows of a folded engine, in ps
UTURN_SLEW_MAX = 320.0

CORNERS = ("SS", "FF")


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, passed, text):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    def info(self, text):
        print(f"INFO  {text}")


def read_figures(work, name):
    """Figures of one session, or the reason that there are none."""
    path = os.path.join(work, f"{name}.txt")
    if not os.path.isfile(path):
        reason = "session gave no figures"
        log = os.path.join(work, f"{name}.log")
        if os.path.isfile(log):
            with open(log) as handle:
                lines = [line.strip() for line in handle if line.startswith("FAIL")]
            if lines:
                reason = lines[-1].replace("FAIL  check-targets: ", "")
        return None, reason
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key:
                figures[key] = value
    return figures, ""


def number(figures, key):
    return float(figures[key]) if figures and key in figures else None


def budget_note(value, budget):
    return f"budget {budget:.0f} {'met' if value <= budget else 'exceeded'}"


def clock_items(report, corner, tile, engine, flat, stages, budgets):
    # Tile pin to tile flop, within one tile
    if tile is None or tile.get("clock_tree") != "built":
        report.item(False, f"{corner} tile clock: no built tree in the tile {stages['tile']} database")
    else:
        latency = number(tile, "tile_flops_max_ps")
        skew = number(tile, "tile_flops_spread_ps")
        report.item(latency <= TILE_LATENCY[0],
                    f"{corner} tile pin to flop latency: {latency:.1f} ps (limit {TILE_LATENCY[0]:.0f}, "
                    f"{budget_note(latency, budgets.tile_latency_budget)}) at {tile['tile_flops_latest']}")
        report.item(skew <= TILE_SKEW[0],
                    f"{corner} tile skew: {skew:.1f} ps (limit {TILE_SKEW[0]:.0f}, "
                    f"{budget_note(skew, budgets.tile_skew_budget)})")

    # Engine root to tile pins, from the engine's own database
    if engine is None or engine.get("clock_tree") != "built":
        report.item(False, f"{corner} engine clock: no built tree in the engine {stages['engine']} database")
    else:
        pin_latency = number(engine, "tile_pins_max_ps")
        pin_spread = number(engine, "tile_pins_spread_ps")
        report.info(f"{corner} engine root to tile clock pin: {pin_latency:.1f} ps "
                    f"({budget_note(pin_latency, budgets.tile_pin_budget)}) at {engine['tile_pins_latest']}")
        spread_line = f"{corner} spread of tile clock pins: {pin_spread:.1f} ps"
        if budgets.pin_spread_max is None:
            report.info(f"{spread_line} ({budget_note(pin_spread, budgets.tile_pin_spread_budget)})")
        else:
            report.item(pin_spread <= budgets.pin_spread_max,
                        f"{spread_line} over {engine['tile_pins_count']} pins "
                        f"(limit {budgets.pin_spread_max:.0f})")
        if "sram_pins_max_ps" in engine:
            report.info(f"{corner} SRAM clock pins: {number(engine, 'sram_pins_min_ps'):.1f} to "
                        f"{number(engine, 'sram_pins_max_ps'):.1f} ps, top flops "
                        f"{number(engine, 'top_flops_min_ps'):.1f} to {number(engine, 'top_flops_max_ps'):.1f} ps")

    # Engine root to every flop, flat
    if flat is None or flat.get("clock_tree") != "built":
        report.item(False, f"{corner} engine root to flop: no flat timing of routed levels "
                    f"(tile {stages['tile']}, engine {stages['engine']})")
        return
    for clock, key in (("clk", "engine_flops"), ("pclk", "apb_flops")):
        latency = number(flat, f"{key}_max_ps")
        skew = number(flat, f"{key}_spread_ps")
        if latency is None:
            report.item(False, f"{corner} engine {clock}: no flops found")
            continue
        report.item(latency <= ENGINE_LATENCY[0],
                    f"{corner} engine root to flop latency ({clock}): {latency:.1f} ps (limit "
                    f"{ENGINE_LATENCY[0]:.0f}, {budget_note(latency, budgets.engine_latency_budget)}) "
                    f"at {flat[key + '_latest']}")
        report.item(skew <= ENGINE_SKEW[0],
                    f"{corner} engine skew ({clock}): {skew:.1f} ps over {flat[key + '_count']} flops "
                    f"(limit {ENGINE_SKEW[0]:.0f}, {budget_note(skew, budgets.engine_skew_budget)})")


def outline_items(report, figures, args):
    """Outline, and the central channel, east margin and U-turn nets of two rows."""
    if args.aspect is not None:
        width, height = number(figures, "die_width_um"), number(figures, "die_height_um")
        if width is None or height is None:
            report.item(False, "engine outline: not measured")
        else:
            aspect = width / height
            report.item(abs(aspect - args.aspect) <= args.aspect_tolerance,
                        f"engine outline: {width:.3f} x {height:.3f} um, {aspect:.3f}:1 "
                        f"(target {args.aspect:.1f}:1 +- {args.aspect_tolerance:.1f})")
    rows = int(figures.get("tile_rows", "1"))
    if rows < 2:
        return
    central = number(figures, "central_channel_um")
    report.item(central is not None and central <= CHANNEL_MAX_UM,
                f"central channel between the rows: "
                f"{'not measured' if central is None else f'{central:.3f} um'} (limit {CHANNEL_MAX_UM:.0f})")
    margin = number(figures, "east_margin_um")
    report.item(margin is not None and margin <= CHANNEL_MAX_UM,
                f"east margin of the U-turn: {'not measured' if margin is None else f'{margin:.3f} um'} "
                f"(limit {CHANNEL_MAX_UM:.0f}, widest row)")
    uturn_items(report, figures, args)


def slew_indexes(path):
    """Largest input slew index of each input pin of a Liberty model, in ps.

    A pin's index is the smallest of the largest constrained or input slew
    values over its own tables, beyond which its tables are extrapolated.
    """
    templates = {}
    slew_axes = ("constrained_pin_transition", "input_net_transition")
    indexes = {}
    template = None
    variables = {}
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"lu_table_template\((\w+)\)", text)
            if match:
                template, variables = match.group(1), {}
                continue
            if template is not None:
                match = re.match(r"variable_(\d) : (\w+);", text)
                if match:
                    variables[match.group(1)] = match.group(2)
                match = re.match(r'index_(\d)\("([^"]*)"\);', text)
                if match and variables.get(match.group(1)) in slew_axes:
                    values = [float(value) for value in match.group(2).split(",")]
                    templates[template] = max(values)
                if text == "}":
                    template = None
                continue
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin, direction = match.group(1), None
                continue
            match = re.match(r"direction : (\w+);", text)
            if match and pin is not None:
                direction = match.group(1)
                continue
            match = re.match(r"(?:rise|fall)_constraint\((\w+)\)", text)
            if match and pin is not None and direction == "input" and match.group(1) in templates:
                limit = templates[match.group(1)]
                indexes[pin] = min(indexes.get(pin, limit), limit)
    return indexes, max(templates.values()) if templates else None


def uturn_items(report, figures, args):
    """Worst slew on the U-turn nets against the slew limit and the tile model's slew index."""
    loads = int(figures.get("uturn_tile_pins", "0"))
    if loads == 0:
        report.item(False, "SS U-turn nets: no net found between the rows")
        return
    tile_worst = number(figures, "uturn_tile_slew_ps")
    worst, at = max((tile_worst, figures["uturn_tile_slew_at"]),
                    (number(figures, "uturn_cell_slew_ps"), figures["uturn_cell_slew_at"]))
    report.item(worst <= args.uturn_slew_max,
                f"SS U-turn net slew: {worst:.1f} ps at {at} over {figures['uturn_loads']} loads "
                f"(limit {args.uturn_slew_max:.0f})")
    if not args.tile_lib_ss or not os.path.isfile(args.tile_lib_ss):
        report.item(False, f"SS U-turn slew against the tile model: missing model {args.tile_lib_ss}")
        return
    indexes, largest = slew_indexes(args.tile_lib_ss)
    if largest is None:
        report.item(False, f"SS U-turn slew against the tile model: {args.tile_lib_ss} has no input slew index")
        return
    table = os.path.join(args.work, "engine_SS.uturn.tsv")
    pins = []
    with open(table) as handle:
        next(handle)
        for line in handle:
            pin, kind, slew = line.split()
            if kind == "tile":
                pins.append((pin, float(slew)))
    beyond = []
    tightest = None
    for pin, slew in pins:
        index = indexes.get(pin.split("/", 1)[1])
        if index is None:
            beyond.append(f"{pin} has no slew index")
            continue
        if tightest is None or index - slew < tightest[0]:
            tightest = (index - slew, pin, slew, index)
        if slew > index:
            beyond.append(f"{pin} {slew:.1f} ps over {index:.1f} ps")
    detail = f", first: {beyond[0]}" if beyond else ""
    if tightest is None:
        report.item(False, f"SS U-turn slew against the tile model: no tile pin found in {table}{detail}")
        return
    _, pin, slew, index = tightest
    report.item(not beyond and tile_worst <= largest,
                f"SS U-turn slew at tile pins against the tile model: worst {tile_worst:.1f} ps at "
                f"{figures['uturn_tile_slew_at']}, least margin at {pin} ({slew:.1f} ps against its index of "
                f"{index:.1f} ps), largest index {largest:.1f} ps, {len(beyond)} pins beyond{detail}")


def ir_rails(path):
    """Static drop of each rail of one level, in percent of the supply."""
    if not os.path.isfile(path):
        return None, f"missing {path}"
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir", {})
    rails = {}
    for item in check.get("items", []):
        if item.get("name", "").startswith("drop/"):
            rails[item["name"].split("/", 1)[1]] = float(item["text"].split()[0])
    if rails:
        return rails, ""
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        return None, f"{path} gives no IR drop"
    return {"worst rail": float(figure)}, ""


def main():
    parser = argparse.ArgumentParser(description="targets that sign-off does not measure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--stage-tile", required=True)
    parser.add_argument("--stage-engine", required=True)
    parser.add_argument("--ir-tile", required=True)
    parser.add_argument("--ir-engine", required=True)
    parser.add_argument("--ir-share-tile", type=float, help="tile's share of the IR drop limit, in percent")
    parser.add_argument("--ir-share-engine", type=float, help="engine's share of the IR drop limit, in percent")
    parser.add_argument("--aspect", type=float, help="outline aspect target, width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.1)
    parser.add_argument("--pin-spread-max", type=float, help="limit of the tile clock pin spread, in ps")
    parser.add_argument("--uturn-slew-max", type=float, default=UTURN_SLEW_MAX)
    parser.add_argument("--tile-lib-ss", help="tile model at SS, for its input slew indexes")
    budgets = parser.add_argument_group("budgets", "the project's own clock budgets, in ps")
    budgets.add_argument("--tile-latency-budget", type=float, default=TILE_LATENCY[1])
    budgets.add_argument("--tile-skew-budget", type=float, default=TILE_SKEW[1])
    budgets.add_argument("--engine-latency-budget", type=float, default=ENGINE_LATENCY[1])
    budgets.add_argument("--engine-skew-budget", type=float, default=ENGINE_SKEW[1])
    budgets.add_argument("--tile-pin-budget", type=float, default=TILE_PIN_BUDGET)
    budgets.add_argument("--tile-pin-spread-budget", type=float, default=TILE_PIN_SPREAD_BUDGET)
    args = parser.parse_args()
    stages = {"tile": args.stage_tile, "engine": args.stage_engine}
    report = Report()

    sessions = {}
    for level in ("tile", "engine", "flat"):
        for corner in CORNERS:
            sessions[level, corner] = read_figures(args.work, f"{level}_{corner}")

    # Utilization, channels, pins and thresholds from the SS sessions
    for level in ("tile", "engine"):
        figures, reason = sessions[level, "SS"]
        if figures is None:
            report.item(False, f"{level} {stages[level]}: {reason}")
            continue
        where = "the tile" if level == "tile" else "the west region"
        # Utilization counts every cell but fillers and decaps, and is judged
        # on the routed database only.
        value = number(figures, "utilization_pct")
        routed = stages[level] == "6_final"
        report.item(routed and abs(value - UTILIZATION[level]) <= UTILIZATION_TOLERANCE,
                    f"{level} utilization over {where}: {value:.2f}% of {number(figures, 'region_area_um2'):.0f} um2 "
                    f"(target {UTILIZATION[level]:.0f}% +- {UTILIZATION_TOLERANCE:.0f} when routed, {stages[level]})")
        value = number(figures, "slvt_pct")
        report.item(value <= SLVT_MAX_PCT,
                    f"{level} SLVT share: {value:.1f}% of {figures['cells']} cells (limit {SLVT_MAX_PCT:.0f}%)")
        if level == "engine":
            channels = sorted(key for key in figures if key.startswith("channel_"))
            if not channels:
                report.item(False, "engine channels: none measured")
            for key in channels:
                width = number(figures, key)
                west, east = key.split("_")[1:3]
                report.item(width <= CHANNEL_MAX_UM,
                            f"channel between u_tile_{west} and u_tile_{east}: {width:.3f} um "
                            f"(limit {CHANNEL_MAX_UM:.0f})")
            outline_items(report, figures, args)
        else:
            faults = int(figures.get("pin_faults", "1"))
            detail = f", first: {figures['pin_first_fault']}" if faults else ""
            report.item(faults == 0 and int(figures.get("pin_pairs", "0")) > 0,
                        f"tile pin partners: {figures.get('pin_pairs', 0)} west pins with their east partner, "
                        f"largest offset {number(figures, 'pin_offset_max_um'):.3f} um, {faults} faults{detail}")

    # Clock latency and skew
    for corner in CORNERS:
        tile, _ = sessions["tile", corner]
        engine, _ = sessions["engine", corner]
        flat, _ = sessions["flat", corner]
        clock_items(report, corner, tile, engine, flat, stages, args)

    # IR shares, rail by rail where both levels name their rails
    tile_rails, tile_reason = ir_rails(args.ir_tile)
    engine_rails, engine_reason = ir_rails(args.ir_engine)
    if tile_rails is None or engine_rails is None:
        report.item(False, f"IR drop of tile and engine: {tile_reason or engine_reason}")
    else:
        for rail in sorted(set(tile_rails) | set(engine_rails)):
            tile_drop = tile_rails.get(rail, max(tile_rails.values()))
            engine_drop = engine_rails.get(rail, max(engine_rails.values()))
            total = tile_drop + engine_drop
            report.item(total <= IR_TOTAL_MAX_PCT,
                        f"IR drop on {rail}: tile {tile_drop:.2f}% + engine {engine_drop:.2f}% = {total:.2f}% "
                        f"(limit {IR_TOTAL_MAX_PCT:.0f}%)")
            for level, drop, share in (("tile", tile_drop, args.ir_share_tile),
                                       ("engine", engine_drop, args.ir_share_engine)):
                if share is not None:
                    report.item(drop <= share, f"IR drop on {rail} of the {level}: {drop:.2f}% (share {share:.1f}%)")

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"check-targets: {verdict}, {report.items - report.failures} of {report.items} targets met "
          f"(tile {stages['tile']}, engine {stages['engine']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
