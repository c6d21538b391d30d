# Draws the boxes written by scripts/layout_dump.tcl as a PNG, one colour for each unit.
# Run: klayout -zz -r scripts/layout_image.py -rd boxes=X.txt -rd png=X.png
import pya

units = [
    ("u_front.u_coalescer", "#d62728"),
    ("u_front.u_split", "#ff9896"),
    ("u_front.u_input", "#ffbb78"),
    ("u_front.u_tlb", "#9467bd"),
    ("u_front.u_store_check", "#e377c2"),
    ("u_front", "#c5b0d5"),
    ("u_back.u_staging", "#1f77b4"),
    ("u_back.u_crossbar", "#17becf"),
    ("u_back.u_engine", "#2ca02c"),
    ("u_back.u_lane_map", "#98df8a"),
    ("u_back", "#aec7e8"),
    ("u_csr", "#8c564b"),
    ("u_apb", "#8c564b"),
    ("", "#bbbbbb"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for index, (prefix, colour) in enumerate(units):
    layers[prefix] = layout.layer(index + 1, 0)
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
blockage_layer = layout.layer(102, 0)

def add(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

for line in open(boxes):
    kind, name, x0, y0, x1, y1 = line.split()
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    if kind == "die":
        add(die_layer, x0, y0, x1, y1)
    elif kind == "blockage":
        add(blockage_layer, x0, y0, x1, y1)
    elif kind == "macro":
        add(macro_layer, x0, y0, x1, y1)
    else:
        prefix = next(p for p, _ in units if name.startswith(p))
        add(layers[prefix], x0, y0, x1, y1)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)

def show(layer, fill, frame, pattern):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

show(die_layer, "#ffffff", "#000000", 1)
for prefix, colour in units:
    show(layers[prefix], colour, colour, 0)
show(macro_layer, "#444444", "#000000", 0)
show(blockage_layer, "#000000", "#000000", 2)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", 1000)), int(globals().get("height", 640)))
