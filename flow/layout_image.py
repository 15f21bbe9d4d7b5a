import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE 999/0"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# DRAWING LAYERS
# Instances are drawn as filled boxes on layers of their own, by kind. Vias, taps and the
# supply straps would hide everything else.
colours = {"macros": 0xc03828, "cells": 0x3868b0, "spares": 0x30a040, "pins": 0xe0a000}
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(pya.LayerInfo(1000 + number, 0, kind))

for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith(("VIA", "TAPCELL")):
        continue
    if master.startswith("fake"):
        kind = "macros"
    elif str(inst.property("name")).startswith("spare_"):
        kind = "spares"
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(inst.bbox())

for index in layout.layer_indexes():
    if layout.get_info(index).name in ("M4.PIN", "M5.PIN"):
        top.shapes(layers["pins"]).insert(pya.Region(top.begin_shapes_rec(index)))

view.clear_layers()
view.add_missing_layers()
for node in view.each_layer():
    colour = colours.get(node.source_name)
    node.visible = colour is not None
    if colour is not None:
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0

view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 540)
