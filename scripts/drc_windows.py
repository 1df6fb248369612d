import glob
import sys

import klayout.db as db

# windows that sign-off's DRC check drew in each run folder
# A window's GDS holds the die's outline and some stripes whole, so a window
# is named by the centre of its shapes on the layers whose box is no larger
# than a window, rounded to the micron.
drawn = {}
for folder in sys.argv[1:]:
    windows = set()
    for path in sorted(glob.glob(f"{folder}/drc/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if not layer_box.empty() and layer_box.width() < 12 and layer_box.height() < 12:
                box += layer_box
        windows.add((round(box.center().x), round(box.center().y)))
    drawn[folder] = windows
    print(f"{folder}: {len(windows)} windows")
union = set().union(*drawn.values())
print(f"drawn at least once: {len(union)}")
