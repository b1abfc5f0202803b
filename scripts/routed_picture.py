# Routed layout picture: draws the GDS that flow/gds.py wrote, with the kit's
# layer colours, as a small PNG.
#   klayout -zz -r scripts/routed_picture.py -rd gds=build/flow/final.gds -rd output=doc/layout_routed.png
import os
import sys

import pya

gds = globals().get("gds")
output = globals().get("output")
if not gds or not output:
    sys.exit("routed_picture: give -rd gds=FILE -rd output=FILE")
if not os.path.isfile(gds):
    sys.exit(f"routed_picture: no GDS at {gds}")
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(lyp):
    sys.exit(f"routed_picture: no layer properties at {lyp}")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = 800
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
size = os.path.getsize(output)
if size == 0:
    sys.exit(f"routed_picture: empty picture {output}")
print(f"picture: wrote {output}, {width} x {height} pixels, {size} bytes")
