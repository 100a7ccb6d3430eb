import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file, top = sys.argv[-3:]
vts = os.environ.get("ASAP7_VT", "L").split()

# the platform's .lyt names its LEF relative to the DEF's folder, so the
# paths are given here in full; without them the vias are lost with a warning
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells from their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for vt in vts:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

empty = sorted({merged.cell(index).name for index in merged_top.each_child_cell()
                if merged.cell(index).is_empty() and not merged.cell(index).name.startswith("VIA")})
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# pin shapes are drawn metal too, so that wires of the parent end on metal
# that the checks see
pin_datatype = 251
for info in list(merged.layer_infos()):
    if info.datatype == pin_datatype and info.layer < 100:
        drawn = merged.layer(info.layer, 0)
        merged_top.shapes(drawn).insert(merged_top.shapes(merged.layer(info)))

# the writer stamps the time into every library and cell record by default,
# which made each build's GDS differ from the last
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"gds: {gds_file}, {len(list(merged_top.each_child_cell()))} cells")
