# ----------------------------------------------------------------------
# merge_gds.py       Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()

# ---- routed design ----------------------------------------------------

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} holds no cell {args.top}")

# ---- cell layouts -----------------------------------------------------

# Each cell of the DEF takes the layout of the same name from the cell
# libraries. A black box keeps no shapes at all, so that the checks take it
# as its LEF pins.
library = db.Layout()
for path in args.gds:
    library.read(path)

masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    cell.clear()
    if cell.name in args.black_box:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {sorted(missing)[0]}")

layout.write(args.gds_file)
print(f"wrote {args.gds_file}: {len(list(layout.each_cell()))} cells")
