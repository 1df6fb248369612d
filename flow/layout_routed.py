import os
import pya

# routed layout from the GDS, M3 to M7, rails and cells left out
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

colours = {"M3": 0x40a040, "M4": 0xd04040, "M5": 0xe09020, "M6": 0x9050c0, "M7": 0x806040}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    shown = len(words) >= 5 and words[3] in colours and words[4] == "drawing"
    properties.visible = shown
    if shown:
        properties.fill_color = colours[words[3]]
        properties.frame_color = colours[words[3]]
        properties.dither_pattern = 0
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1600")), int(os.environ.get("HEIGHT", "1500")))
