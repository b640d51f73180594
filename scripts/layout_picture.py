# Run as: $PYTHON_EXE scripts/layout_picture.py DEF PNG [LEF ...]
# Draws the outlines of cells, macros and blocks of a placed DEF, without wires, for the README and runs/.
import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x21.lef", "fakeregfile_64x64.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [kit + name for name in lefs] + [os.path.abspath(name) for name in sys.argv[3:]]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# outlines only
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    shown = "200/0" in properties.source
    properties.visible = shown
    if shown:
        properties.fill_color = 0x88AA88
        properties.frame_color = 0x335533
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(sys.argv[2], 800, 520)
