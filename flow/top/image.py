# Layout picture of the final GDS, drawn by KLayout. WINDOW (x0 y0 x1 y1 in um), SIZE (pixels) and
# LAYERS (stream layer numbers) draw a zoom with a subset of the metals.
import os

import pya

# metal layers of the kit's stream map and their colors
colors = {19: 0x4060ff, 20: 0xff6040, 30: 0x40c040, 40: 0xe0c000, 50: 0xc040c0, 60: 0x00c0c0, 70: 0x806040,
          80: 0x808080, 90: 0xb0b0b0}

view = pya.LayoutView()
view.load_layout(os.environ["INPUT"], 0)
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shown = [int(layer) for layer in os.environ.get("LAYERS", " ".join(map(str, colors))).split()]
    if info.layer not in colors or info.layer not in shown or info.datatype != 0:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colors[info.layer]
    node.frame_color = colors[info.layer]
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if "WINDOW" in os.environ:
    x0, y0, x1, y1 = map(float, os.environ["WINDOW"].split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
width, height = map(int, os.environ.get("SIZE", "3200 420").split())
view.save_image(os.environ["OUTPUT"], width, height)
print(f"image.py: {os.environ['OUTPUT']} written")
