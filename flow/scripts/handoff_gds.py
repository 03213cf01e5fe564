#!/usr/bin/env python3
"""Hand-off GDS of a level, and its read-back."""

import re
import sys

import klayout.db as db


def fail(message):
    print("handoff_gds: FAIL, %s" % message)
    sys.exit(1)


def die_area(def_file):
    with open(def_file) as text:
        for line in text:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return db.DBox(*(float(v) / scale for v in found.groups()))
    fail("no DIEAREA in %s" % def_file)


def write(source, technology, macro_lefs, target):
    layout = db.Layout()
    layout.read(source)
    print("handoff_gds: read %s" % source)

    # Fill each empty cell that a macro's LEF describes with that abstract.
    # The kit's SRAM model has no layout, so its cell stays empty after the
    # merge. Pins, labels and the outline are drawn, on the pin, label and
    # outline layers of the technology's LEF map, and no obstruction, so
    # that the real layout can take the cell's place later.
    options = db.Technology.technology_from_xml(open(technology).read()).load_layout_options
    options.lefdef_config.lef_files = []
    abstracts = {}
    for lef in macro_lefs:
        abstract = db.Layout()
        abstract.read(lef, options)
        for cell in abstract.each_cell():
            abstracts[cell.name] = cell
    for cell in list(layout.each_cell()):
        if not cell.is_empty():
            continue
        if cell.name not in abstracts:
            fail("%s is empty and no macro LEF describes it" % cell.name)
        cell.copy_tree(abstracts[cell.name])
        print("handoff_gds: %s drawn from its LEF abstract, %d shapes"
              % (cell.name, sum(cell.shapes(layer).size() for layer in layout.layer_indexes())))

    # name the format, since the target is written under a temporary name
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(target, save_options)
    print("handoff_gds: wrote %s" % target)


def check(path, level, def_file, required):
    layout = db.Layout()
    layout.read(path)
    print("handoff_gds: read %s, %d cells" % (path, layout.cells()))

    # Check the top cell and its outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail("the top cells are %s, not %s alone" % (" ".join(tops), level))
    top = layout.top_cell()
    die = die_area(def_file)
    if top.dbbox() != die:
        fail("the top cell's box %s is not the die %s" % (top.dbbox(), die))

    # Check that every referenced cell is defined and holds something
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        fail("%d cells are referenced but not defined, among them %s" % (len(ghosts), " ".join(ghosts[:5])))
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        fail("%d cells are empty, among them %s" % (len(empty), " ".join(empty[:5])))
    absent = [name for name in required if layout.cell(name) is None]
    if absent:
        fail("the layout holds no cell %s" % " ".join(absent))
    print("handoff_gds: top cell %s, box %s equal to the die, no undefined or empty cell%s"
          % (level, die, ", holds " + " and ".join(required) if required else ""))
    print("handoff_gds: pass")


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4:-1], sys.argv[-1])
    elif len(sys.argv) >= 5 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    else:
        sys.exit("usage: handoff_gds.py write GDS LYT MACRO_LEF... OUT\n"
                 "       handoff_gds.py check GDS LEVEL DEF [CELL...]")


if __name__ == "__main__":
    main()
