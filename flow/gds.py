#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : routed DEF merged with cell and macro layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology's LEF paths count from the DEF's folder, which would
    # lose every via of a DEF written elsewhere, so the files are given here,
    # each as an absolute path: a relative one would count from the DEF's
    # folder too, and a macro whose LEF is lost is placed as if it had no
    # size, which puts a mirrored macro one width west of its place.
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def lef_macros(lef_files):
    names = set()
    for lef_file in lef_files:
        with open(lef_file) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


class Merger:
    """Copies library cells into the layout, sharing cells by name."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.drawn = set()
        self.used = set()

        # Cells and macros keep only what their own layouts draw, in place
        # of the LEF's pins. Vias that the DEF made stay as they are.
        for cell in layout.each_cell():
            if cell.name in macros:
                cell.clear()
                self.used.add(cell.name)

    def read(self, gds_file):
        library = db.Layout()
        library.read(gds_file)
        if abs(library.dbu - self.layout.dbu) > 1e-12:
            library.transform(db.ICplxTrans(library.dbu / self.layout.dbu))
            library.dbu = self.layout.dbu
        copies = {}
        for library_cell in library.each_cell():
            name = library_cell.name
            if name in self.used and name not in self.drawn:
                self.copy(library, library_cell, copies)

    # Library cells named as a macro share that macro's cell. Any other
    # cell, such as a via of a block's own DEF, gets a cell of its own, so
    # that a via of the same name in the layout keeps its own shapes.
    def copy(self, library, library_cell, copies):
        name = library_cell.name
        if name in self.macros:
            target = self.layout.cell(name) or self.layout.create_cell(name)
            if name in self.drawn:
                return target
            self.drawn.add(name)
        else:
            if name in copies:
                return copies[name]
            target = self.layout.create_cell(name)
            copies[name] = target

        for layer_index in library.layer_indexes():
            shapes = library_cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            target_layer = self.layout.layer(library.get_info(layer_index))
            target.shapes(target_layer).insert(shapes)

        for instance in library_cell.each_inst():
            child = self.copy(library, instance.cell, copies)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)
        return target


def check_empty(used, drawn, allow_empty):
    pattern = re.compile(allow_empty) if allow_empty else None
    missing = []
    for name in sorted(used - drawn):
        if pattern and pattern.fullmatch(name):
            print(f"gds: {name} has no layout and stays empty")
            continue
        missing.append(name)
    return missing


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    merger = Merger(layout, lef_macros(arguments.lef))
    for gds_file in arguments.gds:
        merger.read(gds_file)

    missing = check_empty(merger.used, merger.drawn, arguments.allow_empty)
    if missing:
        print(f"gds: no layout for {len(missing)} cell(s): {' '.join(sorted(missing)[:20])}")
        return 1

    layout.write(arguments.out)
    print(f"gds: {arguments.out}, top cell {layout.top_cell().name}, {len(merger.drawn)} cells drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
