#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, kept as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The reader takes LEF paths from the DEF's folder, and a missing one costs the
    # signal vias or a block's pins with a warning only, so every LEF is named in full.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    datatypes = config.pins_datatype, config.routing_datatype
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout, *datatypes


def merge_block(layout, name, path):
    """Fill the empty cell NAME with the top cell of a block's GDS.

    The block's library cells are the kit's, so they are mapped onto the cells of that
    name. Its via cells are copied under new names, since the same via name can stand
    for other shapes in another DEF."""
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        raise SystemExit(f"{path} has no cell {name}")
    target_of = {block.cell(name).cell_index(): layout.cell(name).cell_index()}
    copied = [block.cell(name)]
    for cell in block.each_cell():
        if cell.cell_index() in target_of:
            continue
        library = cell.child_cells() == 0 and not cell.name.startswith("VIA")
        if library and layout.has_cell(cell.name):
            target_of[cell.cell_index()] = layout.cell(cell.name).cell_index()
            continue
        target_of[cell.cell_index()] = layout.add_cell(cell.name if library else f"{name}_{cell.name}")
        copied.append(cell)
    for cell in copied:
        copy_cell(block, cell, layout, layout.cell(target_of[cell.cell_index()]), target_of)


def copy_cell(source_layout, source, layout, target, target_of):
    for index in source_layout.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_of[array.cell_index]
        target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, pins, drawn = read_def(args.def_file, args.technology, args.lef)
    top = layout.cell(args.top)

    # Cells from their own layouts
    # The DEF reader draws each cell from its LEF. Those drawings are cleared and the
    # kit's layouts read over them; via cells keep what the DEF gave them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for entry in args.block:
        name, path = entry.split("=", 1)
        merge_block(layout, name, path)

    # Only the design's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    top = result.cell(args.top)

    # Port pins as metal
    # The DEF reader draws the ports on the pin datatype alone, which is no mask layer, so
    # a wire of the top that ends on a partition's pin would end short of metal. Each pin
    # is drawn as metal too.
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype == pins and not top.shapes(index).is_empty():
            top.shapes(result.layer(info.layer, drawn)).insert(top.shapes(index))

    # Checks
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    result.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
