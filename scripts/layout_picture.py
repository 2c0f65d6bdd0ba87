# ----------------------------------------------------------------------
# layout_picture.py  PNG picture of the block's GDS
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py GDS PNG")
gds, png = sys.argv[1:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, os.path.join(platform, "asap7.lyt"), True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()

# The register-file macros are empty cells in the GDS, so their outlines
# come from the sizes in the platform's LEF
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in ("fakeregfile_128x64", "fakeregfile_64x64"):
    with open(os.path.join(lef_folder, name + ".lef")) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        sys.exit(f"layout_picture.py: no SIZE in the LEF of {name}")
    sizes[name] = (float(found.group(1)), float(found.group(2)))

layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.layer(db.LayerInfo(1000, 0, "macro outline"))
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    top.shapes(outline).insert(box)
    macros += 1
if macros != 10:
    sys.exit(f"layout_picture.py: {macros} macros found in the GDS, not 10")

marker = lay.LayerPropertiesNode()
marker.source = "1000/0@1"
marker.frame_color = 0xffffff
marker.fill_color = 0xffffff
marker.dither_pattern = 1
marker.width = 3
view.insert_layer(view.end_layers(), marker)

# Cell layers hide the routing at this scale, so only the signal metals
# are shown, solid in place of the platform's pale stipples, and the M8
# and M9 supply straps as grey outlines over them
colors = {"M2": 0x2040a0, "M3": 0xa02020, "M4": 0x208020,
          "M5": 0xa08010, "M6": 0x803080, "M7": 0x108888}
straps = {"M8": 0x909090, "M9": 0xe0e0e0}
for layer in view.each_layer():
    if "1000/0" in layer.source:
        continue
    words = (layer.name or "").split()
    metals = set(colors) & set(words)
    supply = set(straps) & set(words)
    layer.visible = "drawing" in words and bool(metals or supply)
    if not layer.visible:
        continue
    if metals:
        color = colors[metals.pop()]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
    else:
        color = straps[supply.pop()]
        layer.frame_color = color
        layer.dither_pattern = 1
        layer.width = 1

view.zoom_fit()
view.save_image(png, 1200, 600)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    sys.exit(f"layout_picture.py: no picture written to {png}")
print(f"layout_picture.py: {png}")
