#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_edges.py : obstructions of an abstract cut to the outline and to
#                     what the layout draws beyond it
# ----------------------------------------------------------------------------

# The abstract writer closes each layer with one rectangle over the block's
# bounding box, which reaches beyond the outline on every layer wherever any
# layer does. Each routing layer's rectangle is replaced here by the outline
# and by the boxes of that layer's own shapes beyond the outline, read from
# the final GDS. Layers without a GDS layer in the technology's map keep the
# writer's rectangle.

import argparse
import re
import sys

import klayout.db as db

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class EdgeError(Exception):
    pass


def layer_map(tech_file):
    """LEF layer name to (GDS layer, datatype) of its drawing shapes."""
    mapping = {}
    with open(tech_file) as handle:
        source = handle.read()
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", source):
        if int(datatype) == 0:
            mapping[name] = (int(layer), 0)
    if not mapping:
        raise EdgeError(f"{tech_file} maps no layer to the GDS")
    return mapping


def outside_boxes(layout, cell, layer_index, outline):
    """Boxes of the merged shapes of one layer that lie beyond the outline."""
    far = 10 * (outline.width() + outline.height())
    strips = [db.Box(outline.left - far, outline.bottom - far, outline.right + far, outline.bottom),
              db.Box(outline.left - far, outline.top, outline.right + far, outline.top + far),
              db.Box(outline.left - far, outline.bottom, outline.left, outline.top),
              db.Box(outline.right, outline.bottom, outline.right + far, outline.top)]
    beyond = db.Region()
    for strip in strips:
        shapes = db.Region(cell.begin_shapes_rec_touching(layer_index, strip))
        beyond += shapes & db.Region(strip)
    beyond.merge()
    return sorted((polygon.bbox() for polygon in beyond.each()), key=lambda box: (box.left, box.bottom))


def rewrite(lef_lines, layout, mapping):
    dbu = layout.dbu
    cell = layout.top_cell()
    size = None
    output = []
    in_obs = False
    layer = None
    changed = []
    for line in lef_lines:
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        if re.match(r"^\s*ORIGIN\s+", line) and not re.match(r"^\s*ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;", line):
            raise EdgeError(f"the abstract has an origin other than 0 0: {line.strip()}")
        if re.match(r"^\s*OBS\s*$", line):
            in_obs = True
            output.append(line)
            continue
        if in_obs and re.match(r"^\s*END\s*$", line):
            in_obs = False
            layer = None
            output.append(line)
            continue
        if not in_obs:
            output.append(line)
            continue

        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            output.append(line)
            continue
        match = RECT.match(line)
        if not match or layer is None:
            raise EdgeError(f"unparsed obstruction line: {line.strip()}")
        if layer not in mapping:
            output.append(line)
            continue
        if size is None:
            raise EdgeError("the abstract gives no SIZE before its obstructions")

        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        width, height = size
        clipped = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
            raise EdgeError(f"the obstruction on {layer} lies outside the outline")
        rects = [clipped]
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        layer_index = layout.find_layer(*mapping[layer])
        if layer_index is not None:
            for box in outside_boxes(layout, cell, layer_index, outline):
                rects.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        for rect in rects:
            output.append(f"{indent}RECT  {' '.join(format_number(value) for value in rect)} ;\n")
        changed.append(f"{layer}: {len(rects) - 1} boxes beyond the outline")
    if in_obs:
        raise EdgeError("the obstructions have no END")
    if not changed:
        raise EdgeError("no obstruction of a mapped layer was found")
    return output, changed


def format_number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def main():
    parser = argparse.ArgumentParser(description="cut an abstract's obstructions to the layout")
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--gds", required=True, help="final layout of the same block")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    args = parser.parse_args()
    try:
        mapping = layer_map(args.tech)
        layout = db.Layout()
        layout.read(args.gds)
        with open(args.lef) as handle:
            lines = handle.readlines()
        output, changed = rewrite(lines, layout, mapping)
    except (EdgeError, OSError, RuntimeError) as error:
        sys.exit(f"abstract_edges.py: {error}")
    sys.stdout.writelines(output)
    for line in changed:
        print(f"abstract_edges.py: {line}", file=sys.stderr)


if __name__ == "__main__":
    main()
