# Layout picture from the GDS

import os
import sys
import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width_px = int(os.environ.get("WIDTH_PX", "900"))

# Show the signal layers above the rails and the met5 straps
# met1 is left out, because its rails would cover the picture.
layers = [
    ("met2", 69, 20, "#d04040"),
    ("met3", 70, 20, "#30a040"),
    ("met4", 71, 20, "#3060d0"),
    ("met5", 72, 20, "#b0b0b0"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, color in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 2
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = view.cellview(index).layout().top_cell().bbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(image, width_px, height_px)
print(f"layout picture: wrote {image}, {width_px} x {height_px} px from {gds}")
