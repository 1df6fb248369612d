import glob
import os
import sys

import klayout.db as db

# windows that sign-off's DRC check drew in each run folder
# A window's GDS holds the die's outline and some stripes whole, so a window
# is named by the centre of its shapes on the layers whose box is no larger
# than a window, rounded to the micron. The names go to drc/windows.txt in
# the folder, so that the window GDS files can be deleted after a draw.
drawn = {}
for folder in sys.argv[1:]:
    listing = f"{folder}/drc/windows.txt"
    paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    windows = set()
    if paths:
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            box = db.DBox()
            for index in layout.layer_indexes():
                layer_box = top.dbbox_per_layer(index)
                if not layer_box.empty() and layer_box.width() < 12 and layer_box.height() < 12:
                    box += layer_box
            if box.empty():
                sys.exit(f"drc_windows: no window shapes in {path}")
            windows.add((round(box.center().x), round(box.center().y)))
        with open(listing, "w") as stream:
            for x, y in sorted(windows):
                stream.write(f"{x} {y}\n")
    elif os.path.exists(listing):
        with open(listing) as stream:
            for line in stream:
                x, y = line.split()
                windows.add((int(x), int(y)))
    else:
        sys.exit(f"drc_windows: {folder} has neither window GDS files nor {listing}")
    if not windows:
        sys.exit(f"drc_windows: no windows in {folder}")
    drawn[folder] = windows
    print(f"{folder}: {len(windows)} windows")
union = set().union(*drawn.values())
print(f"drawn at least once: {len(union)}")
