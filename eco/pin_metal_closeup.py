import os
import pya

# Close-up of the block's GDS at its edge: the pin layer's drawn metal
# (filled), its pin shapes (black outline) and the die's edge, so that a
# picture of release 1.2 shows how much of each pin is drawn and one of
# release 1.3 the whole pin drawn. Run by klayout -zz with GDS, LYP, PNG,
# LAYER (M4 or M5), X and Y (centre, um) and optionally HALF (half the
# window's side, um, default 0.5) in the environment. It prints the drawn
# share of the pin shapes inside the window.

gds = os.environ["GDS"]
layer_name = os.environ["LAYER"]
centre_x = float(os.environ["X"])
centre_y = float(os.environ["Y"])
half = float(os.environ.get("HALF", "0.5"))
numbers = {"M4": 40, "M5": 50}
if layer_name not in numbers:
    raise SystemExit("pin_metal_closeup: LAYER must be M4 or M5")
number = numbers[layer_name]

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

# drawn metal of the pin layer filled, its pin purpose outlined, the outline
# of the die (235/0) as a line; everything else hidden
shown = {(number, 0): (0xd04040, 2, 1), (number, 251): (0x000000, 1, 3), (235, 0): (0x4060d0, 1, 2)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        colour, dither, width = shown[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
    iterator.next()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
window = pya.Box(int((centre_x - half) / dbu), int((centre_y - half) / dbu),
                 int((centre_x + half) / dbu), int((centre_y + half) / dbu))
drawn_index = layout.find_layer(number, 0)
pin_index = layout.find_layer(number, 251)
if drawn_index is None or pin_index is None:
    raise SystemExit("pin_metal_closeup: no %s drawing or pin layer in %s" % (layer_name, gds))
pins = pya.Region(top.begin_shapes_rec_touching(pin_index, window)) & pya.Region(window)
drawn = pya.Region(top.begin_shapes_rec_touching(drawn_index, window))
if pins.is_empty():
    raise SystemExit("pin_metal_closeup: no pin shape of %s in the window" % layer_name)
share = 100.0 * (pins & drawn).area() / pins.area()
print("pin_metal_closeup: %s: %d pin shapes of %s in the window, %.1f%% of their area drawn"
      % (gds, pins.count(), layer_name, share))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(pya.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "800")), int(os.environ.get("HEIGHT", "800")))
