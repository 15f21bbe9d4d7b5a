import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Routing layers M2 to M7 and the cell boundaries; the layers inside the cells only darken the picture.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

view.zoom_fit()
view.save_image(image, 2400, 640)
