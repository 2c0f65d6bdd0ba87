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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, os.path.join(platform, "asap7.lyt"), True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()

# Cell layers and the M8 and M9 straps hide the routing at this scale, so
# only the signal metals are shown
signal_metals = {"M2", "M3", "M4", "M5", "M6", "M7"}
for layer in view.each_layer():
    words = (layer.name or "").split()
    layer.visible = "drawing" in words and bool(signal_metals & set(words))

view.zoom_fit()
view.save_image(png, 1600, 800)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    sys.exit(f"layout_picture.py: no picture written to {png}")
print(f"layout_picture.py: {png}")
