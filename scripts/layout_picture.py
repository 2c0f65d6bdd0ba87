# ----------------------------------------------------------------------
# layout_picture.py  PNG picture of the block's GDS
# ----------------------------------------------------------------------

import os
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py GDS PNG")
gds, png = sys.argv[1:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, os.path.join(platform, "asap7.lyt"), True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()

# Cell layers and the M8 and M9 straps hide the routing at this scale, so
# only the signal metals are shown, solid in place of the platform's pale
# stipples
colors = {"M2": 0x3060ff, "M3": 0xe03030, "M4": 0x30c030,
          "M5": 0xe0c020, "M6": 0xc040c0, "M7": 0x20d0d0}
for layer in view.each_layer():
    words = (layer.name or "").split()
    metals = set(colors) & set(words)
    layer.visible = "drawing" in words and bool(metals)
    if layer.visible:
        color = colors[metals.pop()]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0

view.zoom_fit()
view.save_image(png, 1200, 600)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    sys.exit(f"layout_picture.py: no picture written to {png}")
print(f"layout_picture.py: {png}")
