# ============================================================================
# layout_image.py : PNG picture of a placed DEF, drawn by KLayout
# ============================================================================
#
# klayout -zz -r scripts/layout_image.py -rd layout=DEF -rd png=PNG -rd lefs="A B"

import pya

options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells and macros as outlines, the M7 reservation in red, the top supply
# straps faint, the pins in green
styles = {
    "OUTLINE": ("#404040", 1),
    "M7.BLK":  ("#d02020", 4),
    "M9":      ("#7090d0", 1),
    "M3.PIN":  ("#008000", 0),
    "M4.PIN":  ("#008000", 0),
    "M5.PIN":  ("#008000", 0),
}
view.clear_layers()
cellview = view.cellview(0)
for index in cellview.layout().layer_indexes():
    name = cellview.layout().get_info(index).name
    if name not in styles:
        continue
    colour, pattern = styles[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{name}@1"
    props.frame_color = int(colour[1:], 16)
    props.fill_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    props.transparent = name != "OUTLINE"
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
print("layout image:", png)
