import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Cell internals below M2 only darken the picture at this scale.
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "V2", "V3", "V4", "V5", "V6", "BOUNDARY"}
for layer in view.each_layer():
    layer.visible = layer.name.split(" ")[0] in shown or layer.source_layer in (20, 30, 40, 50, 60, 70, 100)

view.zoom_fit()
view.save_image(image, 2400, 640)
