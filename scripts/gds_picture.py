"""Picture of a block's GDS: met2 to met5, where the signal and supply routing shows.

Run as: $PYTHON_EXE scripts/gds_picture.py BLOCK.gds OUT.png [WIDTH]
"""

import sys

import klayout.db as db
import klayout.lay as lay

path, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# sky130 drawing layers
LAYERS = [
    ("met2", 69, 20, "#c03030"),
    ("met3", 70, 20, "#30a040"),
    ("met4", 71, 20, "#c0a020"),
    ("met5", 72, 20, "#8040b0"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(path, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, color in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
