import pya

# the final GDS with the platform's layer colours, fill included
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(picture, int(width), int(height))
