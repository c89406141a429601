"""Render a placed DEF to a small PNG.

Run as: klayout -zz -r flow/floorplan/layout_image.py -rd def=FILE -rd lefs="A.lef B.lef" -rd png=FILE
"""

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (10000/0)"

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# cell outlines only, hollow, so that macros, rows of logic and the empty keep-outs read at a glance
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = "10000/0" in props.source
    props.dither_pattern = 1
    props.frame_color = 0x404040
    props.fill_color = 0x404040
    view.set_layer_properties(layer, props)
    layer.next()

view.save_image(png, int(width), int(height))
