#!/usr/bin/env python3
"""Layers whose geometry differs between the GDS of a layout and of its metal-only change.

Each layer of either file is first compared on the top cell's own shapes and the cells
placed in it, less the cells whose name matches --keep-cells (the library's cells, the
SRAMs and the partitions), whose placements the DEF comparison holds. Where that shows
a difference, the layer is compared again in full, every cell flattened, over the
difference's bounding box, since a new via may land inside a cell's pin and leave the
mask as it was. It fails when a layer outside --allow differs or a file can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(lyp):
    names = {}
    if lyp:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", Path(lyp).read_text()):
            layer, datatype, name, purpose = match.groups()
            names[(int(layer), int(datatype))] = name if purpose == "drawing" else f"{name}.{purpose}"
    return names


def read(path):
    if not Path(path).is_file():
        sys.exit(f"gds_layers: FAIL, no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, info, keep):
    index = layout.find_layer(info)
    result = db.Region()
    if index is None:
        return result
    iterator = top.begin_shapes_rec(index)
    kept = [cell.cell_index() for cell in layout.each_cell() if keep.search(cell.name) and cell.cell_index() != top.cell_index()]
    if kept:
        iterator.unselect_cells(kept)
    result.insert(iterator)
    return result.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--lyp", help="layer properties with the layers' names")
    parser.add_argument("--keep-cells", default=r"_ASAP7_75t_|^fakeram|^tr_reader$")
    parser.add_argument("--allow", nargs="+", required=True, help="layer names that may differ")
    options = parser.parse_args()

    names = layer_names(options.lyp)
    keep = re.compile(options.keep_cells)
    base, base_top = read(options.base)
    change, change_top = read(options.change)
    infos = {(info.layer, info.datatype) for layout in (base, change) for info in layout.layer_infos()}
    changed = {}
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        difference = region(base, base_top, info, keep) ^ region(change, change_top, info, keep)
        if difference.is_empty():
            continue
        box = difference.bbox().enlarged(1000, 1000)
        full = [db.Region(top.begin_shapes_rec_overlapping(layout.find_layer(info), box))
                if layout.find_layer(info) is not None else db.Region()
                for layout, top in ((base, base_top), (change, change_top))]
        difference = (full[0] ^ full[1]) & db.Region(box)
        if not difference.is_empty():
            changed[names.get((layer, datatype), f"{layer}/{datatype}")] = difference.count()

    print(f"gds_layers: {len(infos)} layers compared, cells matching {options.keep_cells} left whole")
    for name, count in changed.items():
        print(f"  {name}: {count} polygons differ")
    outside = sorted(set(changed) - set(options.allow))
    print(f"masks changed: {' '.join(changed) or 'none'}")
    if outside:
        print(f"gds_layers: FAIL, layers outside {' '.join(options.allow)} differ: {' '.join(outside)}")
        sys.exit(1)
    print("gds_layers: PASS")


if __name__ == "__main__":
    main()
