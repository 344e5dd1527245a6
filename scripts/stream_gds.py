import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a block's abstract")
parser.add_argument("--gds", action="append", default=[], help="further cell GDS")
parser.add_argument("--empty", action="append", default=["fakeram_*"],
                    help="cells that may stay empty, as glob patterns")
args = parser.parse_args()

platform = args.platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, which loses every via
# when the DEF lies elsewhere. All LEF files are given with full paths instead.
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
lefs += [os.path.abspath(path) for path in args.lef]
for path in lefs:
    if not os.path.exists(path):
        sys.exit(f"missing LEF {path}")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# cell layouts, found by the LEF's FOREIGN names
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_gds += [os.path.abspath(path) for path in args.gds]
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# every cell placed must have a layout, apart from the black boxes
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

count = sum(1 for _ in top.each_inst())
vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
print(f"{top.name}: {count} instances, {len(list(top.called_cells()))} cells, {vias} via cells")
if vias == 0:
    sys.exit("no via cells: the technology LEF was not read")

layout.write(args.gds_file)
print(f"wrote {args.gds_file}")
