#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# targets.py : targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

# ---- Targets ---------------------------------------------------------------

UTILIZATION = {"tile": 58.0, "engine": 52.0}
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 35.0
IR_TOTAL_MAX_PCT = 3.0

# Clock limits and the project's own budgets, in ps
TILE_LATENCY = (350.0, 240.0)
TILE_SKEW = (80.0, 60.0)
ENGINE_LATENCY = (600.0, 580.0)
ENGINE_SKEW = (100.0, 80.0)
TILE_PIN_BUDGET = 340.0
TILE_PIN_SPREAD_BUDGET = 20.0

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


def clock_items(report, corner, tile, engine, flat, stages):
    # Tile pin to tile flop, within one tile
    if tile is None or tile.get("clock_tree") != "built":
        report.item(False, f"{corner} tile clock: no built tree in the tile {stages['tile']} database")
    else:
        latency = number(tile, "tile_flops_max_ps")
        skew = number(tile, "tile_flops_spread_ps")
        report.item(latency <= TILE_LATENCY[0],
                    f"{corner} tile pin to flop latency: {latency:.1f} ps (limit {TILE_LATENCY[0]:.0f}, "
                    f"{budget_note(latency, TILE_LATENCY[1])}) at {tile['tile_flops_latest']}")
        report.item(skew <= TILE_SKEW[0],
                    f"{corner} tile skew: {skew:.1f} ps (limit {TILE_SKEW[0]:.0f}, {budget_note(skew, TILE_SKEW[1])})")

    # Engine root to tile pins, from the engine's own database
    if engine is None or engine.get("clock_tree") != "built":
        report.item(False, f"{corner} engine clock: no built tree in the engine {stages['engine']} database")
    else:
        pin_latency = number(engine, "tile_pins_max_ps")
        pin_spread = number(engine, "tile_pins_spread_ps")
        report.info(f"{corner} engine root to tile clock pin: {pin_latency:.1f} ps "
                    f"({budget_note(pin_latency, TILE_PIN_BUDGET)}) at {engine['tile_pins_latest']}")
        report.info(f"{corner} spread of tile clock pins: {pin_spread:.1f} ps "
                    f"({budget_note(pin_spread, TILE_PIN_SPREAD_BUDGET)})")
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
                    f"{ENGINE_LATENCY[0]:.0f}, {budget_note(latency, ENGINE_LATENCY[1])}) at {flat[key + '_latest']}")
        report.item(skew <= ENGINE_SKEW[0],
                    f"{corner} engine skew ({clock}): {skew:.1f} ps over {flat[key + '_count']} flops "
                    f"(limit {ENGINE_SKEW[0]:.0f}, {budget_note(skew, ENGINE_SKEW[1])})")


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
                index = int(key.split("_")[1])
                report.item(width <= CHANNEL_MAX_UM,
                            f"channel between u_tile_{index} and u_tile_{index + 1}: {width:.3f} um "
                            f"(limit {CHANNEL_MAX_UM:.0f})")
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
        clock_items(report, corner, tile, engine, flat, stages)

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

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"check-targets: {verdict}, {report.items - report.failures} of {report.items} targets met "
          f"(tile {stages['tile']}, engine {stages['engine']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
