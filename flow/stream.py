import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# READER SETTINGS
# The technology's layer map and LEF/DEF settings, with every LEF given by
# its full path. The .lyt names its LEF relative to the DEF's folder, and a
# DEF read from elsewhere would then lose its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)

# CELLS
# Every cell of the library comes from its GDS and stays an instance. A cell
# that has no layout must be one that is allowed to be empty.
empty = []
for cell in layout.each_cell():
    if cell.name == args.top or not cell.is_empty():
        continue
    if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"stream: top cells are {tops}, not {args.top}")

top = layout.top_cell()
instances = sum(1 for _ in top.each_inst())
print(f"stream: {instances} instances of {layout.cells() - 1} cells under {args.top}")
layout.write(args.output)
