# ----------------------------------------------------------------------
# merge_gds.py       Top layout with cell and slice layouts
# ----------------------------------------------------------------------

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# KLayout ends with 0 after sys.exit, so a failure leaves at once with 1.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


# Inputs come from klayout -rd: top_def, out_gds, slice_lef, slice_gds.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
gds_files = []
for vt in ("R", "L"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    gds_files.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
lef_files.append(slice_lef)
gds_files.append(slice_gds)

# The reader takes relative LEF paths from the DEF's folder.
lef_files = [os.path.abspath(path) for path in lef_files]
gds_files = [os.path.abspath(path) for path in gds_files]

for path in lef_files + gds_files + [top_def]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# The SRAM in the slice has no layout in the kit, so its cell stays empty.
allowed_empty = re.compile(r"^fakeram_")

# ---- layer map of the technology ---------------------------------------------

tree = ElementTree.parse(technology)
map_text = tree.find("./reader-options/lefdef/layer-map").text
entries = re.findall(r"'([^']+)'", map_text)
layer_map = db.LayerMap.from_string("\n".join(entries))

config = db.LEFDEFReaderConfiguration()
config.layer_map = layer_map
config.create_other_layers = False
config.lef_files = lef_files
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
config.dbu = float(tree.find("./dbu").text)

options = db.LoadLayoutOptions()
options.lefdef_config = config

# ---- read and check ------------------------------------------------------------

layout = db.Layout()
layout.read(top_def, options)
top = layout.top_cell()

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or allowed_empty.match(cell.name):
        continue
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")

slice_cells = [cell for cell in layout.each_cell() if cell.name == "age_slice"]
if not slice_cells or slice_cells[0].bbox().empty():
    fail("the slice layout was not merged")

layout.write(out_gds)
print(f"merge_gds: {top.name} with {layout.cells()} cells written to {out_gds}")
