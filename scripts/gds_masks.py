#!/usr/bin/env python3
# =============================================================================
# gds_masks.py - layer-by-layer comparison of two GDS files
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(lyp):
    """Names of the kit's layers by (layer, datatype), from its layer properties."""
    names = {}
    text = Path(lyp).read_text()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@1</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = " ".join(name.split("/", 1)[1].split()[1:]) if "/" in name else name
    return names


def metal_layer(name):
    """Routing metal and via layers above the cells' contacts: M1 to M9, V1 to V9."""
    return re.match(r"^[MV][1-9]\b", name) is not None


def shape_key(shape):
    """A shape as text: kind, geometry and any label or property."""
    return f"{shape.to_s()}|{shape.prop_id and shape.property('') or ''}"


def cells_on_layer(layout, index):
    """Shapes of each cell but the top on a layer, by cell name."""
    if index is None:
        return {}
    top = layout.top_cell().cell_index()
    shapes = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top:
            continue
        keys = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if keys:
            shapes[cell.name] = keys
    return shapes


def placements_by_layer(layout):
    """Placements in the top of the cells that have shapes on each layer, itself or below."""
    reach = {}
    for cell in layout.each_cell():
        reach[cell.cell_index()] = [index for index in layout.layer_indexes()
                                    if not cell.bbox_per_layer(index).empty()]
    placed = {index: set() for index in layout.layer_indexes()}
    for instance in layout.top_cell().each_inst():
        text = f"{instance.cell.name}|{instance.cell_inst.to_s()}"
        for index in reach[instance.cell_index]:
            placed[index].add(text)
    return placed


def top_shapes(layout, index):
    """The top cell's own shapes on a layer."""
    if index is None:
        return set()
    return {shape_key(shape) for shape in layout.top_cell().shapes(index).each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    arguments = parser.parse_args()

    names = layer_names(arguments.lyp)
    layouts = []
    for path in (arguments.start, arguments.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    placements = [placements_by_layer(layout) for layout in layouts]
    changed_metal = []
    changed_base = []
    print(f"{'layer':<9} {'name':<18} {'kind':<6} {'cells':>6} {'placed':>7} {'top':>9} {'xor':>8}  result")
    for key in sorted(keys):
        indexes = [layout.find_layer(*key) for layout in layouts]

        # Cells other than the top with their shapes on this layer
        cell_shapes = [cells_on_layer(layout, index) for layout, index in zip(layouts, indexes)]
        cells_changed = sorted(name for name in set(cell_shapes[0]) | set(cell_shapes[1])
                               if cell_shapes[0].get(name) != cell_shapes[1].get(name))

        # Placements in the top of cells that reach this layer
        placed = [placements[side].get(index, set()) if index is not None else set()
                  for side, index in enumerate(indexes)]
        placed_changed = len(placed[0] ^ placed[1])

        # The top's own shapes
        top = [top_shapes(layout, index) for layout, index in zip(layouts, indexes)]
        top_changed = len(top[0] ^ top[1])

        count = 0
        if cells_changed or placed_changed or top_changed:
            regions = [db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None
                       else db.Region() for layout, index in zip(layouts, indexes)]
            count = (regions[0] ^ regions[1]).count()
        name = names.get(key, "unnamed")
        kind = "metal" if metal_layer(name) else "base"
        differs = count > 0
        if differs:
            (changed_metal if kind == "metal" else changed_base).append(f"{key[0]}/{key[1]} {name}")
        print(f"{key[0]:>3}/{key[1]:<5} {name:<18} {kind:<6} {len(cells_changed):>6} {placed_changed:>7}"
              f" {top_changed:>9} {count:>8}  {'differs' if differs else 'same'}")

    print()
    print(f"changed metal and via layers: {', '.join(changed_metal) or 'none'}")
    print(f"changed base layers: {', '.join(changed_base) or 'none'}")
    if changed_base:
        print("FAIL: a base layer differs")
        sys.exit(1)
    print("PASS: only metal and via layers differ")


if __name__ == "__main__":
    main()
