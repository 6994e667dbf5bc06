# ============================================================================
# image.py : routed array picture from the merged GDS
# ============================================================================

import os
import sys

import klayout.lay as lay

gds_file, out_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 360
platform = os.environ["PLATFORM_DIR"]

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Signal layers M2 to M7, darker toward the bottom
# M8 and M9 straps cover a third of the die and M1 is mostly rails, so
# they and every layer below M1 are hidden.
colors = {20: 0x303060, 30: 0x306030, 40: 0x707020, 50: 0x803080, 60: 0x2080a0, 70: 0xe03020}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    shown = node.source_datatype == 0 and node.source_layer in colors
    node.visible = shown
    if shown:
        node.fill_color = colors[node.source_layer]
        node.frame_color = colors[node.source_layer]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(out_file, width, height)
print(f"image: {out_file} written, {width} x {height} pixels")
