#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one design."""

import argparse
import sys

import klayout.db as db


def own_regions(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell_name) if cell_name else layout.top_cell()
    if top is None:
        sys.exit(f"gds_layer_diff: no cell {cell_name} in {path}")
    # the router's vias are cells placed in the top cell, and count as its shapes
    vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells([top.cell_index()] + vias)
        region = db.Region(shapes)
        region.merge()
        regions[(info.layer, info.datatype)] = region
    placements = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()
                        if inst.cell_index not in vias)
    return layout.dbu, regions, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--cell", default=None)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the top cell's own shapes and vias, layer by layer, and its
    # placements. The cells placed in it are compared by name and place
    # only, because a metal-only change draws only in the top cell.
    dbu, base, base_placements = own_regions(args.base, args.cell)
    print(f"gds_layer_diff: read {args.base}, {len(base)} layers, {len(base_placements)} placements")
    _, changed, changed_placements = own_regions(args.changed, args.cell)
    print(f"gds_layer_diff: read {args.changed}, {len(changed)} layers, {len(changed_placements)} placements")
    if base_placements != changed_placements:
        moved = len(set(base_placements) ^ set(changed_placements))
        print(f"gds_layer_diff: FAIL, {moved} cell placements differ")
        sys.exit(1)
    print("gds_layer_diff: every cell placement is the same")

    # compare each layer by the area of its exclusive or
    rows = []
    for key in sorted(set(base) | set(changed)):
        first = base.get(key, db.Region())
        second = changed.get(key, db.Region())
        difference = first ^ second
        area = difference.area() * dbu * dbu
        rows.append((key, first.count(), second.count(), difference.count(), area))

    with open(args.report, "w") as report:
        report.write("layer\tdatatype\tshapes_base\tshapes_changed\tdiffering_polygons\tdiffering_area_um2\n")
        for (layer, datatype), count_base, count_changed, count_diff, area in rows:
            report.write(f"{layer}\t{datatype}\t{count_base}\t{count_changed}\t{count_diff}\t{area:.4f}\n")
    differing = [f"{layer}/{datatype}" for (layer, datatype), _, _, count, _ in rows if count]
    print(f"gds_layer_diff: {len(differing)} of {len(rows)} layers differ: {' '.join(differing) or 'none'}")


if __name__ == "__main__":
    main()
