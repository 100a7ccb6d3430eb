import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
tile_views = os.environ["TILE_VIEWS"]
tile_gds = os.environ["TILE_GDS"]
def_file, gds_file, top = sys.argv[-3:]
vts = os.environ.get("ASAP7_VT", "L").split()

# the platform's .lyt names its LEF relative to the DEF's folder, so the
# paths are given here in full; without them the vias are lost with a warning
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform}/lef/fakeram7_64x256.lef", f"{tile_views}/qrd_tile.lef"]
)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells from their own layouts
# the cells are emptied and marked as ghosts, so that the library and the tile
# fill them, while the vias of the DEF stay as they are. the SRAM has no
# layout in the kit and stays an empty cell, a black box for the checks.
black_boxes = {"fakeram7_64x256"}
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA") or cell.name in black_boxes:
        continue
    cell.clear()
    cell.ghost_cell = True
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
library_cells = set()
for vt in vts:
    library = db.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    library_cells |= {cell.name for cell in library.each_cell()}
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", gds_options)

# the writer stamps the time into every library and cell record by default,
# which made each build's GDS differ from the last
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False

# the tile's own vias share names with the top's, so every cell of the tile
# that is not a library cell is read under a name of the tile's own
tile = db.Layout()
tile.read(tile_gds)
for cell in tile.each_cell():
    if cell.name not in library_cells and cell.name != "qrd_tile":
        cell.name = f"qrd_tile_{cell.name}"
tile_copy = os.path.join(os.path.dirname(gds_file), "qrd_tile_renamed.gds")
tile.write(tile_copy, save_options)
layout.read(tile_copy, gds_options)

# the DEF reader flips a tile about its pins' bounding box, which its LEF
# draws at the bottom edge alone, so each tile is set back to the lower left
# corner that the DEF gives
placements = {}
with open(def_file) as text:
    for line in text:
        words = line.split()
        if len(words) > 8 and words[0] == "-" and words[2] == "qrd_tile":
            at = words.index("(")
            placements.setdefault(int(words[at + 1]), []).append(int(words[at + 2]))
def_dbu = 1000
for instance in layout.cell(top).each_inst():
    if instance.cell.name != "qrd_tile":
        continue
    box = instance.bbox()
    x_def = round(box.left * layout.dbu * def_dbu)
    bottom = box.bottom * layout.dbu * def_dbu
    height = (box.top - box.bottom) * layout.dbu * def_dbu
    wanted = [y for y in placements.get(x_def, []) if abs(y - bottom) < 1 or abs(y - (bottom + height)) < 1]
    if len(wanted) != 1:
        sys.exit(f"gds: no DEF place for the tile at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} um")
    shift = round((wanted[0] / def_dbu - box.bottom * layout.dbu) / layout.dbu)
    if shift:
        trans = instance.trans
        instance.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp + db.Vector(0, shift))

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

empty = sorted({merged.cell(index).name for index in merged_top.each_child_cell()
                if merged.cell(index).is_empty() and not merged.cell(index).name.startswith("VIA")
                and merged.cell(index).name not in black_boxes})
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# pin shapes are drawn metal too, so that wires of the parent end on metal
# that the checks see
pin_datatype = 251
for info in list(merged.layer_infos()):
    if info.datatype == pin_datatype and info.layer < 100:
        drawn = merged.layer(info.layer, 0)
        merged_top.shapes(drawn).insert(merged_top.shapes(merged.layer(info)))

merged.write(gds_file, save_options)
print(f"gds: {gds_file}, {len(list(merged_top.each_child_cell()))} cells, layers "
      + " ".join(sorted(f"{info.layer}/{info.datatype}" for info in merged.layer_infos())))
