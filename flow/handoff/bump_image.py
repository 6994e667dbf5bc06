# ============================================================================
# bump_image.py : picture of the bump map over the array
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

map_path, shape_path, out_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 480

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bump_map")

# Drawing layers, back to front. Tiles are drawn as outlines over the
# straps.
layers = {
    "die":       (layout.layer(1, 0), 0x303030, 0x606060),
    "m9_VDD":    (layout.layer(3, 0), 0x803030, 0x803030),
    "m9_VSS":    (layout.layer(4, 0), 0x304a80, 0x304a80),
    "tile":      (layout.layer(2, 0), 0xffffff, 0xffffff),
    "pad_VDD":   (layout.layer(5, 0), 0xff5030, 0xff5030),
    "pad_VSS":   (layout.layer(6, 0), 0x30a0ff, 0x30a0ff),
    "pad_die":   (layout.layer(7, 0), 0xffffff, 0xffffff),
}

def box(name, x0, y0, x1, y1):
    top.shapes(layers[name][0]).insert(db.DBox(x0, y0, x1, y1))


# ----------------------------------------------------------------------------
# Outline, tiles and straps
# ----------------------------------------------------------------------------
with open(shape_path) as shapes:
    for line in shapes:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        if kind == "m9":
            box("m9_" + fields[5], x0, y0, x1, y1)
        else:
            box(kind, x0, y0, x1, y1)

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# Pads that the die level feeds are drawn as an outline over the array's
# edge.
pads = 0
with open(map_path) as bump_map:
    for line in bump_map:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "bump":
            continue
        net, x, y, pad, feed = fields[1], float(fields[2]), float(fields[3]), float(fields[4]), fields[5]
        name = "pad_" + (net if feed == "array" else "die")
        box(name, x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        pads += 1
if not pads:
    sys.exit(f"bump_image: no bump in {map_path}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
for name, (index, fill, frame) in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if name in ("tile", "pad_die") else 0
    node.width = 2 if name in ("tile", "pad_die") else 1
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()

extent = top.dbbox().enlarged(4.0, 4.0)
view.zoom_box(extent)
height = int(round(width * extent.height() / extent.width()))
view.save_image(out_file, width, height)
print(f"bump image: {out_file} written, {pads} pads, {width} x {height} pixels")
