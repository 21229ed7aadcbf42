#!/usr/bin/env python3
"""MCOR base layer check of a metal-only ECO: every layer but met1 to met4
and their vias drawn as in the base."""

import argparse
import collections
import sys

import klayout.db as db

# Layers that a metal-only change may draw on: mcon, met1, via, met2, via2,
# met3, via3 and met4 (drawing, pin and label)
METAL_LAYERS = {(67, 44), (68, 20), (68, 16), (68, 5), (68, 44), (69, 20), (69, 16), (69, 5), (69, 44),
                (70, 20), (70, 16), (70, 5), (70, 44), (71, 20), (71, 16), (71, 5)}
LI1 = (67, 20)


def fail(message):
    print(f"check_base_layers: FAIL {message}")


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def base_layers(layout):
    return {key: index for key, index in layer_map(layout).items() if key not in METAL_LAYERS}


def cell_shapes(layout, cell, layers):
    """A cell's own polygons by base layer, as sorted strings."""
    shapes = {}
    for key, index in layers.items():
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[key] = sorted(str(polygon) for polygon in region.each())
    return shapes


def instances(layout, top):
    """Top-level instances as (cell name, transformation) with their count."""
    placed = collections.Counter()
    for instance in top.each_inst():
        if instance.is_regular_array():
            raise SystemExit(f"check_base_layers: FAIL array instance of {layout.cell(instance.cell_index).name}, not read")
        placed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("eco", help="GDS after the ECO")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.eco):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"check_base_layers: read {path}, top cell {layout.top_cell().name}, {layout.cells()} cells")
    base, eco = layouts
    failures = 0

    # Cells: every cell drawn alike on the base layers in both
    base_layer_keys = set(base_layers(base)) | set(base_layers(eco))
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base.top_cell().cell_index()}
    eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco.top_cell().cell_index()}
    drawn = {}
    differ = []
    for name in sorted(set(base_cells) | set(eco_cells)):
        shapes = []
        for layout, cells in ((base, base_cells), (eco, eco_cells)):
            cell = cells.get(name)
            shapes.append(cell_shapes(layout, cell, base_layers(layout)) if cell else None)
        if shapes[0] is not None and shapes[1] is not None and shapes[0] != shapes[1]:
            differ.append(name)
        drawn[name] = shapes[0] if shapes[0] is not None else shapes[1]
    if differ:
        fail(f"{len(differ)} cells drawn differently on base layers: {differ[:5]}")
        failures += 1
    print(f"check_base_layers: {len(base_cells)} and {len(eco_cells)} cells below the top, "
          f"{len(base_layer_keys)} base layers, {len(differ)} cells drawn differently")

    # Top-level instances: only cells without base layer shapes, and mcon
    # vias whose only base layer is li1, may come or go
    before = instances(base, base.top_cell())
    after = instances(eco, eco.top_cell())
    added = after - before
    removed = before - after
    landings = []
    for placed, kind in ((added, "added"), (removed, "removed")):
        for (name, trans), count in placed.items():
            layers = set((drawn.get(name) or {}).keys())
            if not layers:
                continue
            if layers == {LI1}:
                landings.append((name, trans, kind))
                continue
            fail(f"instance of {name} at {trans} {kind} ({count}), drawn on {sorted(layers)}")
            failures += 1
    print(f"check_base_layers: {sum(before.values())} instances in the base, {sum(added.values())} added and "
          f"{sum(removed.values())} removed; {len(landings)} of them li1 via landings")

    # Each li1 landing must lie within the li1 that the unchanged cells draw,
    # so that the li1 mask stays as it was
    uncovered = 0
    for name, trans, kind in landings:
        layout = eco if kind == "added" else base
        cell = layout.cell(name)
        li1 = layer_map(layout)[LI1]
        landing = db.Region(cell.begin_shapes_rec(li1)).transformed(db.ICplxTrans.from_s(trans))
        box = landing.bbox().enlarged(1000, 1000)
        around = db.Region()
        top = layout.top_cell()
        iterator = top.begin_shapes_rec_touching(li1, box)
        while not iterator.at_end():
            owner = layout.cell(iterator.cell_index()).name
            if set((drawn.get(owner) or {}).keys()) != {LI1}:
                around.insert(iterator.shape().polygon.transformed(iterator.trans()))
            iterator.next()
        if not (landing - around).is_empty():
            if uncovered < 5:
                fail(f"{kind} {name} at {trans}: li1 landing outside the cells' li1 by {(landing - around).area()} dbu2")
            uncovered += 1
    if uncovered:
        failures += 1
    print(f"check_base_layers: {len(landings) - uncovered} of {len(landings)} li1 landings within the cells' li1")

    # Shapes drawn in the top cell itself on base layers
    for key in sorted(base_layer_keys):
        regions = []
        for layout in (base, eco):
            index = layer_map(layout).get(key)
            regions.append(db.Region(layout.top_cell().shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            fail(f"top cell shapes on {key[0]}/{key[1]} differ over {difference.area()} dbu2")
            failures += 1
    print(f"check_base_layers: top cell shapes compared on {len(base_layer_keys)} base layers")

    if failures:
        print(f"check_base_layers: FAIL, {failures} differences on base layers")
        sys.exit(1)
    print("check_base_layers: PASS, every base layer drawn as in the base")


if __name__ == "__main__":
    main()
