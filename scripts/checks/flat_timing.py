#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py : tile model slack against flat slack
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

LIMIT_PS = 10.0
TILES = 8
CHECKS = {"SS": "setup", "FF": "hold"}


class CheckError(Exception):
    pass


def read_slacks(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    slacks = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["pin", "slack_ps"]:
            raise CheckError(f"{path} is not a slack table")
        for line in handle:
            pin, value = line.split()
            slacks[pin] = None if value == "none" else float(value)
    if not slacks:
        raise CheckError(f"{path} holds no pins")
    return slacks


def source_of(pin):
    """Where the path into or out of a tile pin comes from or goes to."""
    tile, name = re.fullmatch(r"u_tile_(\d+)/(\w+)(\[\d+\])?", pin).group(1, 2)
    tile = int(tile)
    if name.startswith(("drain_out_", "scan_out_w")):
        return tile, name, "to top"
    if name.startswith(("feed_in_", "scan_in_e")):
        return tile, name, "from top" if tile == 0 else f"from tile {tile - 1}"
    if name.startswith("scan_in_w") and tile == TILES - 1:
        return tile, name, "east turn"
    if tile == TILES - 1:
        return tile, name, "tied"
    return tile, name, f"from tile {tile + 1}"


def compare(corner, flat, model):
    """Lines per tile and bus, and the failures among them."""
    groups = {}
    for pin in sorted(set(flat) | set(model)):
        tile, name, source = source_of(pin)
        groups.setdefault((tile, name, source), []).append(pin)

    lines = []
    failures = 0
    compared = 0
    worst_difference = 0.0
    for (tile, name, source), pins in sorted(groups.items()):
        timed = [pin for pin in pins if flat.get(pin) is not None or model.get(pin) is not None]
        if not timed:
            lines.append(f"SKIP  {corner} {CHECKS[corner]:5} u_tile_{tile}/{name} ({source}): "
                         f"{len(pins)} pins without a timed path in either view")
            continue
        missing = [pin for pin in timed if flat.get(pin) is None or model.get(pin) is None]
        differences = [(abs(flat[pin] - model[pin]), pin) for pin in timed if pin not in missing]
        worst_pin = min((pin for pin in timed if pin not in missing), key=lambda pin: flat[pin], default=None)
        largest = max(differences, default=(0.0, None))
        worst_difference = max(worst_difference, largest[0])
        compared += len(differences)
        problems = []
        if missing:
            problems.append(f"{len(missing)} pins timed in one view only (first {missing[0]})")
        if largest[0] > LIMIT_PS:
            problems.append(f"model differs by {largest[0]:.1f} ps at {largest[1]}")
        if worst_pin is not None and flat[worst_pin] < 0:
            problems.append("flat slack negative")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        figures = "" if worst_pin is None else \
            f"flat {flat[worst_pin]:8.1f} ps, model {model[worst_pin]:8.1f} ps, largest difference {largest[0]:5.1f} ps"
        detail = f" ({'; '.join(problems)})" if problems else ""
        lines.append(f"{verdict}  {corner} {CHECKS[corner]:5} u_tile_{tile}/{name} ({source}), "
                     f"{len(timed)} pins: {figures}{detail}")
    return lines, failures, compared, worst_difference


def main():
    parser = argparse.ArgumentParser(description="tile model against flat timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    failures = 0
    compared = 0
    worst_difference = 0.0
    worst_flat = {}
    try:
        tables = {}
        for corner in CHECKS:
            tables[corner] = (read_slacks(os.path.join(args.work, f"flat_{corner}.tsv")),
                              read_slacks(os.path.join(args.work, f"model_{corner}.tsv")))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  check-flat-timing: {error}")
        print("check-flat-timing: FAIL, cannot run")
        return 1

    for corner, (flat, model) in tables.items():
        lines, corner_failures, corner_compared, corner_difference = compare(corner, flat, model)
        for line in lines:
            print(line)
        failures += corner_failures
        compared += corner_compared
        worst_difference = max(worst_difference, corner_difference)
        timed = [(slack, pin) for pin, slack in flat.items() if slack is not None]
        worst_flat[corner] = min(timed, default=(None, None))

    # Worst hold between neighbours
    flat_ff = tables["FF"][0]
    neighbours = [(slack, pin) for pin, slack in flat_ff.items()
                  if slack is not None and source_of(pin)[2].startswith("from tile")]
    if neighbours:
        slack, pin = min(neighbours)
        print(f"INFO  worst neighbour hold at FF: {slack:.1f} ps at {pin}")
    else:
        print("FAIL  worst neighbour hold at FF: no path between neighbouring tiles was timed")
        failures += 1

    for corner, (slack, pin) in worst_flat.items():
        if slack is not None:
            print(f"INFO  worst flat {CHECKS[corner]} at {corner}: {slack:.1f} ps at {pin}")
    verdict = "PASS" if failures == 0 and compared else "FAIL"
    note = f", {args.note}" if args.note else ""
    print(f"check-flat-timing: {verdict}, {failures} groups failing, {compared} pin slacks compared, "
          f"largest model difference {worst_difference:.1f} ps (limit {LIMIT_PS:.0f}){note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
