# Layout picture from a GDS
import pya

width_pixels = int(globals().get("width", "800"))

# Draw the routing layers only, over the whole hierarchy
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.load_layer_props(layer_properties)
view.max_hier()
shown = {(int(number), 20) for number in "68 69 70 71 72".split()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()
view.zoom_fit()

# Keep the die's aspect ratio
box = layout.top_cell().dbbox()
height_pixels = max(1, round(width_pixels * box.height() / box.width()))
view.save_image(image, width_pixels, height_pixels)
print(f"gds_image: {image}, {width_pixels} x {height_pixels} pixels")
