import os
import re
import pya

# registers keep their unit's prefix after flat synthesis, logic cells do not
UNITS = [
    ("u_qfe", "#1f77b4"),
    ("u_icache", "#2ca02c"),
    ("u_fill", "#d62728"),
    ("u_cq", "#ff7f0e"),
    ("u_agu", "#9467bd"),
    ("u_fdd", "#8c564b"),
    ("u_ring", "#e377c2"),
    ("u_regs", "#17becf"),
]
LOGIC_COLOUR = "#d0d0d0"
MACRO_COLOUR = "#404040"

sizes = {}
for path in os.environ["LEFS"].split():
    with open(path) as lef:
        master = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

with open(os.environ["DEF"]) as text:
    definition = text.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [int(value) for value in re.search(r"DIEAREA (.*?);", definition).group(1).replace("(", " ").replace(")", " ").split()]
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("vti")
layers = {}
for name, colour in [("logic", LOGIC_COLOUR)] + UNITS + [("macro", MACRO_COLOUR), ("outline", "#000000")]:
    layers[name] = (layout.layer(len(layers) + 1, 0), colour)

outline = pya.Polygon([pya.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)])
top.shapes(layers["outline"][0]).insert(outline)

pattern = re.compile(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
for entry in components.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    name, master, x, y, orientation = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if master.startswith("fakeram"):
        kind = "macro"
    else:
        kind = next((unit for unit, _ in UNITS if name.startswith(unit + ".")), "logic")
    top.shapes(layers[kind][0]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("vti").cell_index(), index)
for name, (layer, colour) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@1"
    properties.source_layer_index = layer
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 900, 830)
