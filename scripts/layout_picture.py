# Draws a placement dump as a small PNG, standard cells coloured by unit
# (klayout -zz -r scripts/layout_picture.py -rd dump=... -rd png=... -rd width=900).
import pya

units = [
    ("u_intake", "#1f77b4"),
    ("u_marker_compactor", "#17becf"),
    ("u_delineator", "#2ca02c"),
    ("u_digest_compactor", "#ff7f0e"),
    ("u_placer", "#d62728"),
    ("u_rotation_buffer", "#9467bd"),
    ("u_ring", "#8c564b"),
]
other_colour = "#7f7f7f"
macro_colour = "#404040"
keepout_size = 250.0

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {}
for index, (name, colour) in enumerate(units + [("other", other_colour), ("macro", macro_colour), ("keepout", "#000000"), ("die", "#000000")]):
    layers[name] = (layout.layer(index + 1, 0), colour)

with open(dump) as source:
    for line in source:
        fields = line.strip().split(",")
        if fields[0] == "die":
            die_x, die_y = float(fields[1]), float(fields[2])
            continue
        kind, name = fields[0], fields[1]
        box = pya.DBox(*[float(value) for value in fields[2:6]])
        if kind == "macro":
            key = "macro"
        else:
            key = next((unit for unit, _ in units if name.startswith(unit + ".") or name.startswith(unit + "/")), "other")
        top.shapes(layers[key][0]).insert(box)

top.shapes(layers["die"][0]).insert(pya.DBox(0, 0, die_x, die_y))
top.shapes(layers["keepout"][0]).insert(pya.DBox(die_x - keepout_size, die_y - keepout_size, die_x, die_y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for name, (layer, colour) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if name not in ("keepout", "die") else (5 if name == "keepout" else 1)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(int(width) * die_y / die_x))
