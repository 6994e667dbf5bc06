# ============================================================================
# 7_gds.py : array GDS from the final DEF and the cell GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db

KIT_CELL  = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
TILE_CELL = "cgra_tile"

def_file, tile_lef, tile_gds, out_file = sys.argv[1:5]
platform = os.environ["PLATFORM_DIR"]

# ----------------------------------------------------------------------------
# Layer map and LEF views
# ----------------------------------------------------------------------------
# The platform's technology file gives the layer map, but its LEF paths count
# from the DEF's folder, and a DEF read with a wrong path loses its vias with
# only a warning. Every LEF is named here by its full path instead.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    tile_lef]]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The DEF reader makes each cell from its LEF. Those cells are emptied and
# filled again from the GDS files, vias excepted.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("L", "R", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(path)
    print(f"gds: merged {path}")

# ----------------------------------------------------------------------------
# Tile layout
# ----------------------------------------------------------------------------
# The tile GDS holds its own copy of every kit cell that it uses, and its
# own via cells. Read into this layout, a kit cell would take a second set
# of shapes, and a via whose name the array also uses would take both
# shapes. So the tile GDS is read apart, every cell below the tile but the
# kit's gets the tile's name as a prefix, and the tile's copies of kit
# cells, once compared with the kit's, are replaced by the kit's.
def layer_counts(cell):
    layout = cell.layout()
    found = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            found[(info.layer, info.datatype)] = count
    return found

kit_counts = {cell.name: layer_counts(cell) for cell in layout.each_cell() if KIT_CELL.match(cell.name)}

tile_layout = db.Layout()
tile_layout.read(tile_gds)
tile_source = tile_layout.cell(TILE_CELL)
tile_target = layout.cell(TILE_CELL)
if tile_source is None or tile_target is None:
    print(f"gds: no cell {TILE_CELL} in {tile_gds} or in the DEF")
    sys.exit(1)

kit_sources = []
differ = []
for index in tile_source.called_cells():
    cell = tile_layout.cell(index)
    if not KIT_CELL.match(cell.name):
        cell.name = f"{TILE_CELL}_{cell.name}"
    elif cell.name not in kit_counts or layer_counts(cell) != kit_counts[cell.name]:
        differ.append(cell.name)
    else:
        kit_sources.append(index)
if differ:
    print(f"gds: {len(differ)} kit cells in the tile GDS differ from the kit: {', '.join(sorted(differ)[:10])}")
    sys.exit(1)

mapping = db.CellMapping()
mapping.for_single_cell_full(tile_target, tile_source)
tile_target.copy_tree_shapes(tile_source, mapping)

for index in kit_sources:
    copy = layout.cell(mapping.cell_mapping(index))
    kit = layout.cell(tile_layout.cell(index).name)
    for parent_index in list(copy.each_parent_cell()):
        for inst in layout.cell(parent_index).each_inst():
            if inst.cell_index == copy.cell_index():
                inst.cell_index = kit.cell_index()
    layout.delete_cell(copy.cell_index())
print(f"gds: merged {tile_gds}, {len(kit_sources)} kit cells taken from the kit")

doubled = [name for name, counts in kit_counts.items() if layer_counts(layout.cell(name)) != counts]
if doubled:
    print(f"gds: {len(doubled)} kit cells changed by the tile merge: {', '.join(sorted(doubled)[:10])}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the tree below the array's top cell is written. A used cell that is
# still empty had no layout in any file, and stops the step.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top.name]
if empty:
    print(f"gds: {len(empty)} cells without layout: {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

merged.write(out_file)
print(f"gds: {out_file} written, {merged.cells()} cells")
