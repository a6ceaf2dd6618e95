# ============================================================================
# layout_picture.py : PNG picture of the streamed layout
# ============================================================================

# Run by KLayout in batch mode:
#   klayout -b -zz -r scripts/layout_picture.py -rd gds=FILE -rd out=FILE.png
# The layer colours are the platform's (KLayout/asap7.lyp). The script
# fails without a picture if the layout has no top cell, the layer
# properties name no routing layer, or the picture is not written.

import os
import sys

import pya

GDS = gds  # noqa: F821 (set by -rd)
OUT = out  # noqa: F821 (set by -rd)
WIDTH = 2400

PLATFORM_DIR = os.environ["PLATFORM_DIR"]
LAYER_PROPERTIES = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyp")

if not os.path.isfile(GDS):
    sys.exit(f"layout_picture: no layout at {GDS}")

view = pya.LayoutView()
view.load_layout(GDS, True)
view.load_layer_props(LAYER_PROPERTIES)
layout = view.cellview(0).layout()
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"layout_picture: {len(tops)} top cells in {GDS}, expected one")
top = tops[0]
box = top.dbbox()
print(f"layout_picture: {GDS}, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{top.child_instances()} instances")

# Metal and via layers above the cells only (GDS layers of M2 to M9 and V1
# to V8, drawing datatype): the cells' own M1 and the well, implant and
# boundary layers of the filler cells would otherwise cover the core.
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    visible = properties.source_layer in ROUTING_LAYERS and properties.source_datatype == 0
    properties.visible = visible
    view.set_layer_properties(iterator, properties)
    shown += visible
    iterator.next()
if shown == 0:
    sys.exit(f"layout_picture: none of the routing layers is in {LAYER_PROPERTIES}")
print(f"layout_picture: {shown} metal and via layers shown")

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
height = round(WIDTH * box.height() / box.width())
if os.path.exists(OUT):
    os.remove(OUT)
view.save_image(OUT, WIDTH, height)
if not os.path.isfile(OUT) or os.path.getsize(OUT) == 0:
    sys.exit(f"layout_picture: {OUT} was not written")
print(f"layout_picture: wrote {OUT}, {WIDTH} x {height} pixels")
