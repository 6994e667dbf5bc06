# ============================================================================
# 7_gds.py : array GDS from the final DEF and the cell GDS
# ============================================================================

import os
import sys

import klayout.db as db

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

gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
gds_files.append(tile_gds)
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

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
