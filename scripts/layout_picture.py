# klayout -zz -rd gds=IN.gds -rd png=OUT.png -rd width=800 [-rd window=X0,Y0,X1,Y1] [-rd layers=67,126]
#   -r scripts/layout_picture.py
import os

import pya

technology = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(technology)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the metals are shown, since the device layers turn grey at this scale.
layout = view.cellview(0).layout()
metals = {8, 10, 30, 50, 67, 126}
if "layers" in globals():
    metals = {int(number) for number in layers.split(",")}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    if info is None or info.layer not in metals or info.datatype != 0:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

box = view.cellview(0).cell.dbbox()
if "window" in globals():
    box = pya.DBox(*[float(value) for value in window.split(",")])
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 2, 0, box, False)
print(f"{png}: {width} x {height}")
