# ============================================================================
# layout_overview.py : block overview picture from the streamed layout
# ============================================================================

# Run by KLayout in batch mode or by its Python module:
#   klayout -b -zz -r scripts/layout_overview.py -rd gds=FILE -rd out=FILE.png [-rd lef=FILE] [-rd label=RUN]
#   $PYTHON_EXE scripts/layout_overview.py --gds FILE --out FILE.png [--lef FILE] [--label RUN]
# lef is the hand-off abstract; the M7 strips are the die's width that its
# M7 obstructions leave open. Without it the strips show only as bands free
# of M7 wires.

import argparse
import os
import re
import sys

import pya

# ============================================================================
# Parameters
# ============================================================================

if "gds" in globals():
    GDS = gds  # noqa: F821 (set by -rd)
    OUT = out  # noqa: F821 (set by -rd)
    LEF = globals().get("lef", "")
    LABEL = globals().get("label", "")
    WIDTH = int(globals().get("width", 1600))
else:
    parser = argparse.ArgumentParser(description="overview picture of a streamed block layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", default="")
    parser.add_argument("--label", default="", help="run named in the title")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()
    GDS, OUT, LEF, LABEL, WIDTH = arguments.gds, arguments.out, arguments.lef, arguments.label, arguments.width

PLATFORM_DIR = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
GENERATOR = "scripts/layout_overview.py"


def fail(message):
    sys.exit(f"layout_overview: {message}")


if not os.path.isfile(GDS):
    fail(f"no layout at {GDS}")
if LEF and not os.path.isfile(LEF):
    fail(f"no abstract at {LEF}")

# ASAP7 GDS layers: die boundary, M7, and the pin purpose of M3 to M5
BOUNDARY = (235, 0)
M7 = (70, 0)
PIN_LAYERS = [(30, 251), (40, 251), (50, 251)]

# ============================================================================
# Read the layout
# ============================================================================

layout = pya.Layout()
layout.read(GDS)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {GDS}, expected one")
top = tops[0]
dbu = layout.dbu

boundary_index = layout.find_layer(*BOUNDARY)
if boundary_index is None or top.shapes(boundary_index).is_empty():
    fail(f"no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
die = pya.Region(top.shapes(boundary_index)).bbox()
die_um = die.to_dtype(dbu)
print(f"layout_overview: {GDS}, top cell {top.name}, die {die_um.width():.3f} x {die_um.height():.3f} um")

# ============================================================================
# Instances by kind
# ============================================================================

# Macros are empty cells in the GDS (the kit has no layout for them), so
# their outline and the edge that holds their pins come from the kit's LEF
# of the same name.
def lef_macro(name):
    path = os.path.join(PLATFORM_DIR, "lef", f"{name}.lef")
    if not os.path.isfile(path):
        fail(f"cell {name} has no layout and no LEF at {path}")
    with open(path) as lef_file:
        text = lef_file.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    signal_pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S)
    centres = []
    for _, body in signal_pins:
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for rect in re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", body):
            centres.append((float(rect[0]) + float(rect[1])) / 2)
    if not centres:
        fail(f"no signal pin in {path}")
    west = sum(1 for centre in centres if centre < width / 2)
    pin_x = 0.0 if west * 2 > len(centres) else width
    return width, height, pin_x


def kind_of(cell):
    name = cell.name
    if name.upper().startswith("VIA"):
        return None
    if cell.is_empty():
        return "macro"
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    if name.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "register"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


kinds = {}
for cell_index in top.each_child_cell():
    kinds[cell_index] = kind_of(layout.cell(cell_index))

regions = {kind: pya.Region() for kind in ("fill", "logic", "buffer", "register", "macro")}
counts = {kind: 0 for kind in regions}
macro_masters = {}
macros = []
for instance in top.each_inst():
    kind = kinds[instance.cell_index]
    if kind is None:
        continue
    if kind == "macro":
        name = instance.cell.name
        if name not in macro_masters:
            macro_masters[name] = lef_macro(name)
        width, height, pin_x = macro_masters[name]
        box = instance.dcplx_trans * pya.DBox(0, 0, width, height)
        pin_edge = (instance.dcplx_trans * pya.DPoint(pin_x, 0)).x
        macros.append((box, "west" if abs(pin_edge - box.left) < abs(pin_edge - box.right) else "east"))
        regions[kind].insert(box.to_itype(dbu))
    else:
        regions[kind].insert(instance.bbox())
    counts[kind] += 1

for kind in ("logic", "buffer", "register", "macro"):
    if counts[kind] == 0:
        fail(f"no {kind} instances found; the cell names are not those of the kit")
print("layout_overview: instances " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

# Standard cells are drawn over the fill, so a row shows fill only where
# it holds no logic.
for kind in regions:
    regions[kind].merge()

m7_index = layout.find_layer(*M7)
m7_wires = pya.Region(top.shapes(m7_index)) if m7_index is not None else pya.Region()
if m7_wires.is_empty():
    fail("no M7 shapes at the top level")

pins = pya.Region()
for layer in PIN_LAYERS:
    index = layout.find_layer(*layer)
    if index is not None:
        pins.insert(top.shapes(index))
print(f"layout_overview: {m7_wires.count()} M7 shapes, {pins.count()} pin shapes")

# ============================================================================
# M7 strips from the abstract
# ============================================================================

strips = []
if LEF:
    with open(LEF) as lef_file:
        text = lef_file.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not size or not obstructions:
        fail(f"no SIZE or OBS in {LEF}")
    if abs(float(size.group(1)) - die_um.width()) > 0.001 or abs(float(size.group(2)) - die_um.height()) > 0.001:
        fail(f"{LEF} is {size.group(1)} x {size.group(2)} um, the layout {die_um.width():.3f} x {die_um.height():.3f}")
    owned = pya.Region()
    layer = ""
    for line in obstructions.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            owned.insert(pya.DBox(*[float(value) for value in words[1:5]]).to_itype(dbu))
    if owned.is_empty():
        fail(f"no M7 obstruction in {LEF}")
    strips = list((pya.Region(die) - owned).merged().each())
    if not strips:
        fail(f"the M7 obstructions of {LEF} cover the whole die")
    print(f"layout_overview: {len(strips)} M7 strips left open by {LEF}")

# ============================================================================
# South channels
# ============================================================================

# A channel is the gap between two neighbouring macros of the south band
# whose pin edges face each other.
lowest = min(box.bottom for box, facing in macros)
south_band = sorted((item for item in macros if item[0].bottom - lowest < 1.0), key=lambda item: item[0].left)
channels = []
for (left_box, left_facing), (right_box, right_facing) in zip(south_band, south_band[1:]):
    if left_facing == "east" and right_facing == "west" and right_box.left > left_box.right:
        channels.append((left_box.right, right_box.left))
print("layout_overview: south channels " + ", ".join(f"x {x0:.2f} to {x1:.2f} um" for x0, x1 in channels))

# ============================================================================
# Picture layout
# ============================================================================

# Colour and KLayout dither pattern (0 solid, 7 sparse hatch) of each
# layer of the picture, drawn bottom to top
STYLES = [
    ("outside",  "#ffffff", 0, None),
    ("die",      "#2b2b2b", 0, None),
    ("fill",     "#c8c8c8", 0, "fill and tap cells"),
    ("logic",    "#4e79a7", 0, "logic"),
    ("buffer",   "#59a14f", 0, "buffers and inverters"),
    ("register", "#f28e2b", 0, "flip-flops and clock gates"),
    ("macro",    "#7b4fa0", 0, "SRAM macros"),
    ("m7",       "#1a1a1a", 0, "M7 wires"),
    ("strip",    "#e0201c", 7, "M7 strips left to the top level"),
    ("edge",     "#e0201c", 0, None),
    ("pin",      "#000000", 0, "ports"),
    ("text",     "#000000", 0, None),
]

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("overview")
indexes = {}
for number, (name, colour, pattern, label) in enumerate(STYLES):
    indexes[name] = picture.layer(number + 1, 0)

margin = int(round(4.0 / dbu))
legend_height = int(round(48.0 / dbu))
frame = pya.Box(die.left - margin, die.bottom - legend_height, die.right + margin, die.top + margin)
canvas.shapes(indexes["outside"]).insert(frame)
canvas.shapes(indexes["die"]).insert(die)
for kind in ("fill", "logic", "buffer", "register", "macro"):
    canvas.shapes(indexes[kind]).insert(regions[kind])
canvas.shapes(indexes["m7"]).insert(m7_wires)

# Strips hatched, so the cells under them show, with their edges drawn
tick = int(round(1.0 / dbu))
edge = int(round(0.5 / dbu))
for strip in strips:
    canvas.shapes(indexes["strip"]).insert(strip)
    canvas.shapes(indexes["edge"]).insert(pya.Region(strip) - pya.Region(strip.bbox().enlarged(-edge, 0)))

# Ports as ticks outside the die edge, since the pins are 0.24 um deep
for pin in pins.each():
    box = pin.bbox()
    if box.bottom <= die.bottom:
        tick_box = pya.Box(box.left, die.bottom - 2 * tick, box.right, die.bottom)
    elif box.top >= die.top:
        tick_box = pya.Box(box.left, die.top, box.right, die.top + 2 * tick)
    elif box.left <= die.left:
        tick_box = pya.Box(die.left - 2 * tick, box.bottom, die.left, box.top)
    else:
        tick_box = pya.Box(die.right, box.bottom, die.right + 2 * tick, box.top)
    canvas.shapes(indexes["pin"]).insert(tick_box)

# Legend and title under the die, as polygons so that they scale
text_height = 4.2
generator = pya.TextGenerator.default_generator()


def write(string, x, y, height=text_height, centred=False):
    glyphs = generator.text(string, dbu, height)
    if centred:
        x -= glyphs.bbox().width() * dbu / 2
    canvas.shapes(indexes["text"]).insert(glyphs.moved(int(round(x / dbu)), int(round(y / dbu))))


for x0, x1 in channels:
    write("channel", (x0 + x1) / 2, die_um.bottom - 3.0 - text_height, text_height, centred=True)

columns = 2
column_width = die_um.width() / columns
entries = [(name, label) for name, colour, pattern, label in STYLES if label]
rows = (len(entries) + columns - 1) // columns
for position, (name, label) in enumerate(entries):
    column = position // rows
    row = position % rows
    x = die_um.left + column * column_width
    y = die_um.bottom - 15.0 - row * 7.0
    swatch = pya.DBox(x, y, x + 5.0, y + text_height).to_itype(dbu)
    canvas.shapes(indexes["register" if name in ("m7", "strip") else name]).insert(swatch)
    if name == "strip":
        canvas.shapes(indexes["strip"]).insert(swatch)
    if name == "m7":
        canvas.shapes(indexes["m7"]).insert(pya.DBox(x + 1.5, y, x + 2.3, y + text_height).to_itype(dbu))
        canvas.shapes(indexes["m7"]).insert(pya.DBox(x + 3.2, y, x + 4.0, y + text_height).to_itype(dbu))
    write(label, x + 7.0, y)
title = f"{top.name} {LABEL}".strip()
write(f"{title}, {os.path.basename(GDS)}: {die_um.width():.2f} x {die_um.height():.2f} um, M8 and M9 hidden; "
      f"{GENERATOR}", die_um.left, die_um.bottom - 15.0 - rows * 7.0 - 2.5, 3.4)

# ============================================================================
# Render
# ============================================================================

view = pya.LayoutView()
view.show_layout(picture, False)
for name, colour, pattern, label in STYLES:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(indexes[name]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.max_hier()
view.zoom_box(frame.to_dtype(dbu))
height = round(WIDTH * frame.height() / frame.width())
if os.path.exists(OUT):
    os.remove(OUT)
view.save_image(OUT, WIDTH, height)
if not os.path.isfile(OUT) or os.path.getsize(OUT) == 0:
    fail(f"{OUT} was not written")
print(f"layout_overview: wrote {OUT}, {WIDTH} x {height} pixels")
