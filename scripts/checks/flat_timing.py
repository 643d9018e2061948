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
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
COLUMNS = ["pin"] + [f"{check}_ps" for check in CHECKS]


class CheckError(Exception):
    pass


def read_slacks(path):
    """Slack of each pin, by check; None where no path is timed."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    slacks = {check: {} for check in CHECKS}
    with open(path) as handle:
        header = handle.readline().split()
        if header != COLUMNS:
            raise CheckError(f"{path} is not a slack table")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path} line {number} is not parsed: {line.strip()}")
            for check, value in zip(CHECKS, fields[1:]):
                slacks[check][fields[0]] = None if value == "none" else float(value)
    if not slacks[CHECKS[0]]:
        raise CheckError(f"{path} holds no pins")
    return slacks


class Layout:
    """Rows of the tiles and the side of tile 7 on which the chains turn."""

    def __init__(self, path):
        self.rows = {}
        turns = []
        turn_tile_x = None
        if path is None:
            self.turn_side = "east"
            self.uturns = set()
            return
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        with open(path) as handle:
            if handle.readline().split() != ["instance", "kind", "orient", "x0_um", "y0_um", "x1_um", "y1_um"]:
                raise CheckError(f"{path} is not a placement table")
            for line in handle:
                name, kind, _, x0, y0, x1, _ = line.rstrip("\n").split("\t")
                if kind == "turn":
                    turns.append((float(x0) + float(x1)) / 2)
                    continue
                match = re.fullmatch(r"u_tile_(\d+)", name)
                if match is None:
                    raise CheckError(f"{path}: {name} is not a tile instance")
                self.rows[int(match.group(1))] = float(y0)
                if int(match.group(1)) == TILES - 1:
                    turn_tile_x = (float(x0) + float(x1)) / 2
        if sorted(self.rows) != list(range(TILES)) or turn_tile_x is None or not turns:
            raise CheckError(f"{path} does not place tiles 0 to {TILES - 1} and their turn registers")
        self.turn_side = "west" if sum(turns) / len(turns) < turn_tile_x else "east"
        self.uturns = {(tile, tile + 1) for tile in range(TILES - 1) if self.rows[tile] != self.rows[tile + 1]}

    def is_uturn(self, source, tile):
        match = re.fullmatch(r"from tile (\d+)", source)
        return match is not None and tuple(sorted((int(match.group(1)), tile))) in self.uturns


LAYOUT = Layout(None)


def source_of(pin):
    """Where the path into or out of a tile pin comes from or goes to."""
    match = re.fullmatch(r"u_tile_(\d+)/(\w+)(\[\d+\])?", pin)
    if match is None:
        raise CheckError(f"{pin} is not a tile port pin")
    tile, name = int(match.group(1)), match.group(2)
    if name.startswith(("drain_out_", "scan_out_w")):
        return tile, name, "to top"
    if name.startswith(("feed_in_", "scan_in_e")):
        return tile, name, "from top" if tile == 0 else f"from tile {tile - 1}"
    if name.startswith("scan_in_w") and tile == TILES - 1:
        return tile, name, f"{LAYOUT.turn_side} turn"
    if tile == TILES - 1:
        return tile, name, "tied"
    return tile, name, f"from tile {tile + 1}"


def joint_line(label, title, differences, flat):
    """A summary of the pins of one joint between tiles, and whether it failed."""
    if not differences:
        return False, f"FAIL  {label} {title}: no pin was timed in both views"
    difference, pin = max(differences, key=lambda item: abs(item[0]))
    failing = sum(1 for value, _ in differences if abs(value) > LIMIT_PS)
    worst = min(flat[name] for _, name in differences)
    verdict = "FAIL" if failing else "PASS"
    return True, (f"{verdict}  {label} {title}: {len(differences)} pins, worst difference {difference:+.1f} ps "
                  f"at {pin}, {failing} failing, worst flat slack {worst:.1f} ps")


def compare(corner, check, flat, model):
    """Failure lines, skipped groups, a line per group, and the figures."""
    groups = {}
    for pin in sorted(set(flat) | set(model)):
        groups.setdefault(source_of(pin), []).append(pin)

    failures = []
    skipped = []
    table = []
    differences = []
    label = f"{corner} {check}"
    for (tile, name, source), pins in sorted(groups.items()):
        timed = [pin for pin in pins if flat.get(pin) is not None or model.get(pin) is not None]
        if not timed:
            skipped.append(f"SKIP  {label} u_tile_{tile}/{name} ({source}): "
                           f"{len(pins)} pins without a timed path in either view")
            continue
        group = []
        for pin in timed:
            if flat.get(pin) is None or model.get(pin) is None:
                view = "flat" if model.get(pin) is None else "model"
                failures.append(f"FAIL  {label} {pin} ({source}): timed in the {view} view only")
                continue
            difference = model[pin] - flat[pin]
            group.append((difference, pin))
            if abs(difference) > LIMIT_PS:
                failures.append(f"FAIL  {label} {pin} ({source}): model {model[pin]:.1f} ps, "
                                f"flat {flat[pin]:.1f} ps, difference {difference:+.1f} ps")
            if flat[pin] < 0:
                failures.append(f"FAIL  {label} {pin} ({source}): flat slack {flat[pin]:.1f} ps")
        differences += group
        if group:
            largest = max(group, key=lambda item: abs(item[0]))
            worst = min(group, key=lambda item: flat[item[1]])[1]
            table.append(f"{corner:6} {check:6} u_tile_{tile}/{name:16} {source:12} {len(group):4} "
                         f"{flat[worst]:8.1f} {model[worst]:8.1f} {largest[0]:+8.1f}  {largest[1]}")
    return failures, skipped, table, differences


def main():
    parser = argparse.ArgumentParser(description="tile model against flat timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--layout", help="placement of the tiles and turn registers")
    args = parser.parse_args()

    global LAYOUT
    try:
        LAYOUT = Layout(args.layout)
        tables = {}
        for corner in CORNERS:
            tables[corner] = (read_slacks(os.path.join(args.work, f"flat_{corner}.tsv")),
                              read_slacks(os.path.join(args.work, f"model_{corner}.tsv")))
        results = {(corner, check): compare(corner, check, flat[check], model[check])
                   for corner, (flat, model) in tables.items() for check in CHECKS}
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  check-flat-timing: {error}")
        print("check-flat-timing: FAIL, cannot run")
        return 1

    # Group table
    report = os.path.join(args.work, "compare.txt")
    with open(report, "w") as handle:
        handle.write(f"{'corner':6} {'check':6} {'group':25} {'source':12} {'pins':>4} {'flat_ps':>8} "
                     f"{'model_ps':>8} {'diff_ps':>8}  largest_at\n")
        for _, _, table, _ in results.values():
            handle.write("\n".join(table) + "\n")

    # Pins and summaries
    failures = 0
    compared = 0
    largest = (0.0, None, None)
    for (corner, check), (lines, skipped, _, differences) in results.items():
        for line in lines + skipped:
            print(line)
        failures += len(lines)
        compared += len(differences)
        flat = tables[corner][0][check]
        label = f"{corner} {check}"
        if not differences:
            print(f"FAIL  {label}: no pin was timed in both views")
            failures += 1
            continue
        difference, pin = max(differences, key=lambda item: abs(item[0]))
        if abs(difference) > abs(largest[0]):
            largest = (difference, pin, label)
        worst_flat = min(flat[name] for _, name in differences)
        verdict = "FAIL" if lines else "PASS"
        print(f"{verdict}  {label}: {len(differences)} pins, worst difference {difference:+.1f} ps at {pin}, "
              f"{len(lines)} failing, worst flat slack {worst_flat:.1f} ps")

        # The joints of a folded engine: the U-turn between its rows, and the
        # turn registers into the last tile
        if LAYOUT.uturns:
            pairs = ", ".join(f"u_tile_{first} and u_tile_{second}" for first, second in sorted(LAYOUT.uturns))
            joints = (
                (f"U-turn between {pairs}",
                 [item for item in differences if LAYOUT.is_uturn(source_of(item[1])[2], source_of(item[1])[0])]),
                (f"{LAYOUT.turn_side} turn into u_tile_{TILES - 1}",
                 [item for item in differences if source_of(item[1])[2].endswith(" turn")]))
            for title, items in joints:
                timed, line = joint_line(label, title, items, flat)
                print(line)
                failures += 0 if timed else 1

    # Worst hold between neighbours
    flat_ff = tables["FF"][0]["hold"]
    neighbours = [(slack, pin) for pin, slack in flat_ff.items()
                  if slack is not None and source_of(pin)[2].startswith("from tile")]
    if neighbours:
        slack, pin = min(neighbours)
        print(f"INFO  worst neighbour hold at FF: {slack:.1f} ps at {pin}")
    else:
        print("FAIL  worst neighbour hold at FF: no path between neighbouring tiles was timed")
        failures += 1

    verdict = "PASS" if failures == 0 and compared else "FAIL"
    where = f" at {largest[1]} ({largest[2]})" if largest[1] else ""
    note = f", {args.note}" if args.note else ""
    print(f"check-flat-timing: {verdict}, {failures} failures, {compared} pin slacks compared, "
          f"largest model difference {largest[0]:+.1f} ps{where} (limit {LIMIT_PS:.0f}, model minus flat), "
          f"groups in {report}{note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
