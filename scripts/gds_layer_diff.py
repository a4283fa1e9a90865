#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block: the masks that a change redoes."""
import sys

import klayout.db as db

if len(sys.argv) != 3:
    raise SystemExit("usage: gds_layer_diff.py BEFORE.gds AFTER.gds")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


before, before_top = load(sys.argv[1])
after, after_top = load(sys.argv[2])

# Cells below the top, and the top's instances other than vias, must be the same. Each layer is
# then compared as its mask is drawn: every shape of the hierarchy, flattened.
def is_via(layout, inst):
    return layout.cell(inst.cell_index).name.startswith("VIA_")


def instances(layout, top):
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()
                  if not is_via(layout, inst))


def mask(layout, top, index):
    return db.Region(top.begin_shapes_rec(index))


def cell_shapes(layout):
    counts = {}
    for cell in layout.each_cell():
        if cell.name == layout.top_cells()[0].name or cell.name.startswith("VIA_"):
            continue
        counts[cell.name] = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return counts


misses = []
if instances(before, before_top) != instances(after, after_top):
    misses.append("the top cell's instances differ")
if cell_shapes(before) != cell_shapes(after):
    misses.append("cells below the top differ")

layers = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                {(info.layer, info.datatype) for info in after.layer_infos()})
changed = []
print(f"{'layer':>8} {'shapes before':>14} {'shapes after':>13} {'area changed um2':>17}")
for number, datatype in layers:
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(number, datatype)
        regions.append(mask(layout, top, index) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    counts = [region.count() for region in regions]
    if not difference.is_empty():
        changed.append(f"{number}/{datatype}")
    print(f"{number:>5}/{datatype:<2} {counts[0]:>14} {counts[1]:>13} {area:>17.4f}")
print(f"layers changed: {', '.join(changed) if changed else 'none'}")
for miss in misses:
    print(f"MISS: {miss}")
sys.exit(1 if misses else 0)
