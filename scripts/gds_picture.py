# Draws the routed GDS as a small PNG for the README.
# usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE -rd width=900
import pya

LAYERS = [
    (8, 0, "#9a9a9a"),     # Metal1
    (10, 0, "#3b7dd8"),    # Metal2
    (30, 0, "#2ca02c"),    # Metal3
    (50, 0, "#d62728"),    # Metal4
    (67, 0, "#ff7f0e"),    # Metal5
    (126, 0, "#8c564b"),   # TopMetal1
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, datatype, color in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
width = int(width)
cell = view.cellview(0).layout().top_cell()
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
