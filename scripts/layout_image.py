# ============================================================================
# layout_image.py : PNG picture of a placed DEF, drawn by KLayout
# ============================================================================
#
# klayout -zz -r scripts/layout_image.py -rd layout=DEF -rd png=PNG -rd lefs="A B"
# -rd lyp=LYP

import pya

options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
print("layout image:", png)
