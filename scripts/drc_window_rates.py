"""How often sign-off's DRC draws reach windows with few and many logic cells.

usage: drc_window_rates.py DEF REST FOLDER...

DEF is the database's final DEF; REST the list of windows no draw reached
(drc_windows.py --rest); each FOLDER a draw whose drc/windows.txt
drc_windows.py wrote from the draw's window GDS files (form 2; windows that
were not told apart, lines '?', are left out). Windows are sign-off's grid of
ceil(width / 10 um) x ceil(height / 10 um) cells over the die (see
drc_windows.py), and the notch of the L is the die area's missing corner.
Logic cells are the placed cells other than fill, decap, tap cells and
macros, counted in the window that holds their origin.
"""

import collections
import math
import re
import sys

if len(sys.argv) < 4:
    sys.exit(__doc__)
def_path, rest_path, folders = sys.argv[1], sys.argv[2], sys.argv[3:]

points = None
units = None
cells = collections.Counter()
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [tuple(map(int, p.split())) for p in re.findall(r"\(\s*(-?\d+ -?\d+)\s*\)", line)]
        else:
            match = component.match(line)
            if match:
                master = match.group(2)
                if master.startswith("fakeram") or any(k in master for k in ("FILL", "DECAP", "TAP")):
                    continue
                cells[(int(match.group(3)), int(match.group(4)))] += 1
if not points or not units:
    sys.exit(f"drc_window_rates: no DIEAREA or UNITS in {def_path}")
xs = [p[0] / units for p in points]
ys = [p[1] / units for p in points]
width, height = max(xs) - min(xs), max(ys) - min(ys)
nx, ny = math.ceil(width / 10.0 - 1e-9), math.ceil(height / 10.0 - 1e-9)
dx, dy = width / nx, height / ny
per_window = collections.Counter()
for (x, y), n in cells.items():
    i = min(int((x / units - min(xs)) // dx), nx - 1)
    j = min(int((y / units - min(ys)) // dy), ny - 1)
    per_window[(i, j)] += n


def read(path, form2=True):
    windows = []
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if form2 and lines[:1] and lines[0][:2] == ["#", "grid"] and lines[0][4:5] != ["2"]:
        sys.exit(f"drc_window_rates: {path} is not drc_windows.py's form 2")
    for line in lines:
        if line[0] in ("#", "?"):
            continue
        windows.append((int(line[0]), int(line[1])))
    return windows


hits = collections.Counter()
for folder in folders:
    for window in read(f"{folder}/drc/windows.txt"):
        hits[window] += 1
rest = set(read(rest_path, form2=False))
# windows touching the L: the DEF's outline is the L, so a cell lies in the
# notch when its lower left corner is at or beyond both inner corners
inner = sorted(set(p for p in points if 0 < p[0] / units < max(xs) and 0 < p[1] / units < max(ys)))
if len(inner) != 1:
    sys.exit(f"drc_window_rates: the outline of {def_path} is not an L with one inner corner")
cx, cy = inner[0][0] / units, inner[0][1] / units
in_l = [(i, j) for i in range(nx) for j in range(ny) if not (i * dx >= cx and j * dy >= cy)]
# the first bucket is part of the second
buckets = [("no", 0, 1), ("fewer than 50", 0, 50), ("50 to 199", 50, 200), ("200 to 399", 200, 400), ("400 or more", 400, 10 ** 9)]
print(f"{len(folders)} draws, {len(in_l)} windows of the L")
for name, low, high in buckets:
    members = [w for w in in_l if low <= per_window[w] < high]
    if members:
        rate = sum(hits[w] for w in members) / len(members) / len(folders)
        print(f"windows with {name} logic cell{'' if name == 'no' else 's'}: {len(members)}, drawn {rate:.3f} times a draw each")
print(f"windows no draw reached: {len(rest)}, of them with no logic cell: {sum(1 for w in rest if per_window[w] == 0)}")
