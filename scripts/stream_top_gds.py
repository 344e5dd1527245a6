import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed top to GDS with its blocks' own layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                    help="abstract and layout of a hardened block")
parser.add_argument("--empty", action="append", default=["fakeram_*"],
                    help="cells that may stay empty, as glob patterns")
args = parser.parse_args()

platform = args.platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF files with full paths, because the technology names them relative to the DEF
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
lefs += [os.path.abspath(lef) for lef, _ in args.block]
for path in lefs:
    if not os.path.exists(path):
        sys.exit(f"missing LEF {path}")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False


def signature(layout, cell):
    counts = []
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer).size()
        if shapes:
            info = layout.get_info(layer)
            counts.append((info.layer, info.datatype, shapes))
    return cell.bbox().to_s(), sorted(counts), cell.child_instances()


# The kit cells and the blocks go into one library. A block holds its own copies of
# the kit cells, and the reader would keep both under new names, so the block's
# copies are dropped after a check that they match the kit's.
library = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(path)
kit_cells = {library.cell(index).name for index in range(library.cells())}

blocks = []
for _, path in args.block:
    block = db.Layout()
    block.read(path)
    for index in range(block.cells()):
        cell = block.cell(index)
        if cell.name in kit_cells and signature(block, cell) != signature(library, library.cell(cell.name)):
            sys.exit(f"{path}: cell {cell.name} differs from the kit's")
    blocks.append((path, block))
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    library.read(path, skip)

lefdef.macro_layouts = [library]
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# every placed cell has a layout, apart from the black boxes
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

# The reader keeps a block's vias apart from the top's own vias of the same name, as
# NAME$1. Where both are equal, the block's instances take the top's cell.
for index in sorted(top.called_cells()):
    copy = layout.cell(index)
    if "$" not in copy.name:
        continue
    original = layout.cell(copy.name.split("$")[0])
    if original is None or signature(layout, original) != signature(layout, copy):
        sys.exit(f"cell {copy.name} differs from {copy.name.split('$')[0]}")
    for parent_index in list(copy.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [instance for instance in parent.each_inst() if instance.cell_index == index]:
            instance.cell_index = original.cell_index()
    layout.delete_cell(index)

# each block and the vias under it as in its own file
for path, block in blocks:
    for index in range(block.cells()):
        cell = block.cell(index)
        if cell.name in kit_cells:
            continue
        merged = layout.cell(cell.name)
        if merged is None or signature(layout, merged) != signature(block, cell):
            sys.exit(f"cell {cell.name} of {path} did not arrive unchanged")

vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
count = sum(1 for _ in top.each_inst())
print(f"{top.name}: {count} instances, {len(list(top.called_cells()))} cells, {vias} via cells")
if vias == 0:
    sys.exit("no via cells: the technology LEF was not read")

layout.write(args.gds_file)
print(f"wrote {args.gds_file}")
