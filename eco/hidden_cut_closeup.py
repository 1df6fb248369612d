import os
import pya

# Close-up of the block's GDS around one cell cut, M1 to M3 with V1 and V2,
# cell layout included. A ruler runs from the cell's V1 cut nearest the
# centre to the nearest V1 cut that is not part of a cell's layout (a router
# via), so the picture shows the corner-to-corner spacing of the two cuts.
# Run by klayout -zz with GDS, LYP, PNG, X and Y (centre, um) and optionally
# HALF (half the window's side, um, default 1.0) in the environment.

gds = os.environ["GDS"]
centre_x = float(os.environ["X"])
centre_y = float(os.environ["Y"])
half = float(os.environ.get("HALF", "1.0"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

colours = {"M1": 0x4060d0, "V1": 0x000000, "M2": 0xd04040, "V2": 0x606060, "M3": 0x40a040}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    shown = len(words) >= 5 and words[3] in colours and words[4] == "drawing"
    properties.visible = shown
    if shown:
        properties.fill_color = colours[words[3]]
        properties.frame_color = colours[words[3]]
        properties.dither_pattern = 0 if words[3][0] == "V" else 2
    iterator.next()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
v1 = layout.find_layer(21, 0)
if v1 is None:
    raise SystemExit("hidden_cut_closeup: no V1 layer (21/0) in " + gds)

window = pya.Box(int((centre_x - half) / dbu), int((centre_y - half) / dbu),
                 int((centre_x + half) / dbu), int((centre_y + half) / dbu))

# V1 cuts in the window, split into those drawn inside a standard cell's
# layout and the others (the router's vias, whose cells are via cells)
cell_cuts = []
router_cuts = []
shapes = top.begin_shapes_rec_touching(v1, window)
while not shapes.at_end():
    box = shapes.shape().bbox().transformed(shapes.trans())
    names = [layout.cell(element.cell_inst().cell_index).name for element in shapes.path()]
    if any(name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_R") or name.endswith("_ASAP7_75t_SL") for name in names):
        cell_cuts.append(box)
    else:
        router_cuts.append(box)
    shapes.next()
if not cell_cuts or not router_cuts:
    raise SystemExit("hidden_cut_closeup: %d cell cuts and %d router cuts in the window" % (len(cell_cuts), len(router_cuts)))

centre = pya.Point(int(centre_x / dbu), int(centre_y / dbu))
cell_cut = min(cell_cuts, key=lambda box: box.center().distance(centre))


def corner_gap(a, b):
    dx = max(b.left - a.right, a.left - b.right, 0)
    dy = max(b.bottom - a.top, a.bottom - b.top, 0)
    return (dx * dx + dy * dy) ** 0.5


def nearest_points(a, b):
    # the closest points of two boxes that do not overlap
    xa = a.right if b.left >= a.right else (a.left if b.right <= a.left else max(a.left, b.left))
    xb = b.left if b.left >= a.right else (b.right if b.right <= a.left else max(a.left, b.left))
    ya = a.top if b.bottom >= a.top else (a.bottom if b.top <= a.bottom else max(a.bottom, b.bottom))
    yb = b.bottom if b.bottom >= a.top else (b.top if b.top <= a.bottom else max(a.bottom, b.bottom))
    return pya.DPoint(xa * dbu, ya * dbu), pya.DPoint(xb * dbu, yb * dbu)


router_cut = min(router_cuts, key=lambda box: corner_gap(cell_cut, box))
gap_nm = corner_gap(cell_cut, router_cut) * dbu * 1000.0
first, second = nearest_points(cell_cut, router_cut)
ruler = pya.Annotation()
ruler.p1 = first
ruler.p2 = second
ruler.fmt = "%.1f nm" % gap_nm
ruler.style = pya.Annotation.StyleArrowBoth
view.insert_annotation(ruler)
print("hidden_cut_closeup: %s: cell V1 cut %s, nearest router V1 cut %s, %.1f nm corner to corner"
      % (gds, cell_cut.to_dtype(dbu), router_cut.to_dtype(dbu), gap_nm))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ruler-color", "#000000")
view.zoom_box(pya.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "800")), int(os.environ.get("HEIGHT", "800")))
