#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream_gds.py  Routed DEF merged with the cell layouts into GDS
# -----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout and stay empty")
parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS",
                    help="hardened blocks whose own GDS takes the place of their abstract")
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# ---- Routed design ----------------------------------------------------------
# The LEF files are named with full paths, because the technology file
# counts its own from the DEF's folder and a miss there only warns.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# ---- Cell layouts -----------------------------------------------------------
# Each cell's abstract from its LEF is cleared and the GDS layout is read into
# the same cell by name.
gds_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    gds_cells.update(cell.name for cell in library.each_cell())

blocks = {}
for entry in args.block:
    name, _, path = entry.partition("=")
    if not path:
        sys.exit(f"stream_gds: --block {entry} is not NAME=GDS")
    blocks[name] = path

used = {layout.cell(index).name for index in top.called_cells()}
for name in used:
    if name in gds_cells or name in args.empty or name in blocks:
        layout.cell(name).clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in args.gds:
    layout.read(path, merge)

# ---- Block layouts ----------------------------------------------------------
# A block's GDS already holds the standard cells that it uses. Those cells and
# the vias of the same name are taken from the top's layout, so that each
# stands once in the file, and only the block's own cells are copied.
def copy_cell(source, source_cell, target_cell, cell_for):
    for layer_index in source.layer_indexes():
        shapes = source_cell.shapes(layer_index)
        if not shapes.is_empty():
            target_cell.shapes(layout.layer(source.get_info(layer_index))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_for(source, source.cell(instance.cell_index)).cell_index()
        target_cell.insert(array)


def block_cell_for(copied):
    def cell_for(source, source_cell):
        name = source_cell.name
        if name in copied:
            return copied[name]
        existing = layout.cell(name)
        if existing is not None and (name in gds_cells or not existing.is_empty()):
            return existing
        target_cell = existing if existing is not None else layout.create_cell(name)
        copied[name] = target_cell
        copy_cell(source, source_cell, target_cell, cell_for)
        return target_cell
    return cell_for


for name, path in blocks.items():
    if name not in used:
        sys.exit(f"stream_gds: block {name} is not instantiated under {args.top}")
    source = db.Layout()
    source.read(path)
    source_cell = source.cell(name)
    if source_cell is None:
        sys.exit(f"stream_gds: no cell {name} in {path}")
    if abs(source.dbu - layout.dbu) > 1e-12:
        source.transform(db.ICplxTrans(source.dbu / layout.dbu))
        source.dbu = layout.dbu
    copy_cell(source, source_cell, layout.cell(name), block_cell_for({name: layout.cell(name)}))
    print(f"stream_gds: {name} from {path}, {len(source_cell.called_cells())} cells below it")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ---- Checks -----------------------------------------------------------------
# Every instantiated LEF macro has a GDS layout, a block GDS or is named as
# empty, and the signal vias came through.
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
missing = sorted((used & macros) - gds_cells - set(args.empty) - set(blocks))
if missing:
    sys.exit(f"stream_gds: no layout for {', '.join(missing)}")

via_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name.startswith("V") or info.layer in (21, 25, 35, 45, 55):
        via_shapes += sum(1 for _ in top.begin_shapes_rec(layer_index))
if via_shapes == 0:
    sys.exit("stream_gds: the layout has no vias; the LEF files were not read")

# ---- Write ------------------------------------------------------------------
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.output, save)

print(f"stream_gds: {args.output}: {len(used)} cells under {args.top}, "
      f"{via_shapes} via shapes, empty: {', '.join(args.empty) or 'none'}")
