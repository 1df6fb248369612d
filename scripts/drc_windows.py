"""Counts the windows of the die that sign-off's DRC draws reached.

usage: drc_windows.py [--rest FILE] GDS FOLDER...

GDS is the database's GDS that the draws read (files.gds of the sign-off
configuration); each FOLDER is the --out folder of one draw.

Sign-off's DRC check runs the deck on a draw of the die's windows and says in
its note how many windows the die has ("the deck ran on 115 of the die's 575
windows"). The windows are a grid of nx x ny cells, nx = ceil(width / 10 um)
and ny = ceil(height / 10 um), each cell width / nx by height / ny: this is read
off the draws' window GDS files, whose clipped shapes lie inside one such cell
with a margin below 1 um (the script checks it for every window it reads). A
window is named by its column and row, "i j", counted from the die's lower
left corner.

A window is identified, in order of preference:
  1. from its window GDS: the common box of the layers whose box is smaller
     than 12 um (the clipped ones) lies in one cell, which names the window;
  2. from drc/windows.txt in the "# grid" form that this script writes;
  3. for folders of earlier draws, whose window GDS files were deleted and whose
     drc/windows.txt holds the rounded centre of each window's small layers
     ("x y", in um): the deck's marker database of each window
     (drc/windowN.lyrdb) names the window by the cell holding most of its
     markers, and a window with no marker is named by the cell holding a
     centre that no window with markers explains.
Each folder's names go to drc/windows.txt in the "# grid" form, so that the
window GDS files can be deleted after a draw.

It fails on a folder with no windows, a window that lies in no single cell, two
windows of one draw with the same name, a note whose window count differs from
the grid, or a centre list that the markers cannot account for.

With --rest, the windows holding layout that no draw reached go to FILE, one
"i j" a line, for the own check that stands in for them (eco/hidden_cut.mk).

It prints, for the die: windows in all, windows that touch the L, windows of
the L that hold layout in GDS (any shape but the outline and the notch's
marker), how many of those were drawn at least once, and the ones not drawn.
"""

import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

OUTLINE = (235, 0)
NOTCH = (26, 0)
# via layers V2 to V6, which only the router draws: a window keeps the vias
# that touch it, so their boxes lie within its cell and a margin
ROUTER_CUTS = {(25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}
MARGIN = 1.0

arguments = sys.argv[1:]
rest_path = None
if arguments[:1] == ["--rest"]:
    rest_path, arguments = arguments[1], arguments[2:]
if len(arguments) < 2:
    sys.exit("usage: drc_windows.py [--rest FILE] GDS FOLDER...")
gds_path, folders = arguments[0], arguments[1:]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
die = top.dbbox_per_layer(layout.layer(*OUTLINE))
if die.empty():
    sys.exit(f"drc_windows: {gds_path} has no die outline on {OUTLINE[0]}/{OUTLINE[1]}")
nx = math.ceil(die.width() / 10.0 - 1e-9)
ny = math.ceil(die.height() / 10.0 - 1e-9)
dx = die.width() / nx
dy = die.height() / ny


def cell_box(i, j):
    return db.DBox(die.left + i * dx, die.bottom + j * dy, die.left + (i + 1) * dx, die.bottom + (j + 1) * dy)


def cell_of(x, y):
    i = int((x - die.left) // dx)
    j = int((y - die.bottom) // dy)
    return min(max(i, 0), nx - 1), min(max(j, 0), ny - 1)


def window_from_gds(path):
    """the cells that may be this window: those whose box, widened by the
    margin, holds all its via boxes (or, with no via, all its small layers)"""
    window = db.Layout()
    window.read(path)
    wtop = window.top_cell()
    common = db.DBox()
    for index in window.layer_indexes():
        info = window.get_info(index)
        box = wtop.dbbox_per_layer(index)
        if (info.layer, info.datatype) in ROUTER_CUTS and not box.empty():
            common += box
    if common.empty():
        # a sliver of the L beside a macro or the die's edge, with no via
        for index in window.layer_indexes():
            box = wtop.dbbox_per_layer(index)
            if not box.empty() and box.width() < 12.0 and box.height() < 12.0:
                common += box
    if common.empty():
        sys.exit(f"drc_windows: no window shapes in {path}")
    return candidates(common)


def candidates(box):
    found = set()
    i, j = cell_of(box.center().x, box.center().y)
    for di in (-1, 0, 1):
        for dj in (-1, 0, 1):
            if not (0 <= i + di < nx and 0 <= j + dj < ny):
                continue
            widened = cell_box(i + di, j + dj).enlarged(MARGIN, MARGIN)
            if widened.contains(box.p1) and widened.contains(box.p2):
                found.add((i + di, j + dj))
    if not found:
        sys.exit(f"drc_windows: shapes {box} lie in no single window")
    return found


VALUE = re.compile(r"<value>[\w-]+: (\(.*\))</value>")


def window_from_markers(path):
    count = collections.Counter()
    with open(path) as stream:
        for line in stream:
            match = VALUE.search(line)
            if not match:
                continue
            points = [tuple(map(float, p.split(","))) for p in re.split(r"[;/()]", match.group(1)) if "," in p]
            if not points:
                sys.exit(f"drc_windows: unread marker in {path}: {line.strip()}")
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            count[cell_of(x, y)] += 1
    if not count:
        return None
    return count.most_common(1)[0][0]


def note_windows(folder):
    try:
        with open(f"{folder}/report.json") as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"drc_windows: {folder}/report.json cannot be read: {error}")
    for note in report["checks"]["drc"].get("notes", []):
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    sys.exit(f"drc_windows: {folder}/report.json has no window note in its drc check")


drawn = {}
for folder in folders:
    listing = f"{folder}/drc/windows.txt"
    ran, total = note_windows(folder)
    if total != nx * ny:
        sys.exit(f"drc_windows: {folder}: the note gives {total} windows, the grid {nx} x {ny}")
    gds_files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    lyrdb_files = sorted(glob.glob(f"{folder}/drc/window*.lyrdb"))
    certain = []
    uncertain = []
    shared = False
    how = ""
    lines = []
    if os.path.exists(listing):
        with open(listing) as stream:
            lines = [line.split() for line in stream if line.strip()]
    if gds_files:
        for path in gds_files:
            found = window_from_gds(path)
            marked = window_from_markers(path[:-4] + ".lyrdb")
            if marked is not None and marked not in found:
                sys.exit(f"drc_windows: {path}: its vias give windows {sorted(found)}, its markers {marked}")
            if marked is not None:
                certain.append(marked)
            else:
                uncertain.append(found)
        how = "window GDS, markers agreeing"
    elif lines and lines[0][:2] == ["#", "grid"] and lines[0][4:5] == ["2"]:
        # names in this script's own form
        if lines[0][2:4] != [str(nx), str(ny)]:
            sys.exit(f"drc_windows: {listing} is of a {lines[0][2]} x {lines[0][3]} grid")
        for line in lines[1:]:
            if line[0] == "?":
                uncertain.append({tuple(map(int, c.split(","))) for c in line[1:]})
            else:
                certain.append((int(line[0]), int(line[1])))
        how = "names"
    elif lyrdb_files:
        # an earlier draw whose window GDS files were deleted: its marker
        # databases name the windows with markers; the earlier names of the
        # others (rounded centres, or cells named from a single via box) give
        # candidates round them
        unmarked = 0
        for path in lyrdb_files:
            window = window_from_markers(path)
            if window is None:
                unmarked += 1
            else:
                certain.append(window)
        free = list(certain)
        left = []
        if lines and lines[0][:2] == ["#", "grid"]:
            for line in lines[1:]:
                if line[0] == "?":
                    continue
                cell = (int(line[0]), int(line[1]))
                if cell in free:
                    free.remove(cell)
                else:
                    left.append(cell_box(*cell).center())
            widening = dx
        else:
            for x, y in ((int(line[0]), int(line[1])) for line in lines):
                hits = [w for w in free if cell_box(*w).enlarged(6.0, 6.0).contains(db.DPoint(x, y))]
                if hits:
                    hits.sort(key=lambda w: (cell_box(*w).center().x - x) ** 2 + (cell_box(*w).center().y - y) ** 2)
                    free.remove(hits[0])
                else:
                    left.append(db.DPoint(x, y))
            widening = 6.0
        pool = set()
        for point in left:
            pool |= {(i, j) for i in range(nx) for j in range(ny)
                     if cell_box(i, j).enlarged(widening, widening).contains(point)}
        uncertain = [set(pool) for _ in range(unmarked)]
        shared = True
        how = "marker databases"
    else:
        sys.exit(f"drc_windows: {folder} has no window GDS files, names or marker databases")
    if len(set(certain)) != len(certain):
        sys.exit(f"drc_windows: {folder}: two windows with one name")
    # windows without a name of their own: a draw's windows differ, so when
    # their candidates left over are as many as they, each candidate was drawn
    # (an earlier draw's windows without markers share one pool of
    # candidates, and are not counted)
    pool = set()
    for found in uncertain:
        found -= set(certain)
        pool |= found
    if shared:
        pass
    elif uncertain and len(pool) == len(uncertain):
        certain += sorted(pool)
        uncertain = []
    else:
        settled = True
        while settled:
            settled = False
            for found in uncertain:
                if len(found) == 1:
                    certain += list(found)
                    uncertain.remove(found)
                    for other in uncertain:
                        other -= found
                    settled = True
                    break
    if len(set(certain)) != len(certain):
        sys.exit(f"drc_windows: {folder}: two windows with one name")
    if len(certain) + len(uncertain) != ran:
        sys.exit(f"drc_windows: {folder}: {len(certain) + len(uncertain)} windows read, the note gives {ran}")
    if not certain:
        sys.exit(f"drc_windows: no windows in {folder}")
    windows = certain
    with open(listing, "w") as stream:
        stream.write(f"# grid {nx} {ny} 2\n")
        for i, j in sorted(windows):
            stream.write(f"{i} {j}\n")
        for found in uncertain:
            stream.write("? " + " ".join(f"{i},{j}" for i, j in sorted(found)) + "\n")
    if uncertain:
        how += f"; {len(uncertain)} without a window of their own, not counted"
    drawn[folder] = set(windows)
    print(f"{folder}: {len(windows)} windows ({how})")

# windows of the die, of the L, and those holding layout
outline = db.Region(top.begin_shapes_rec(layout.layer(*OUTLINE)))
notch = db.Region(top.begin_shapes_rec(layout.layer(*NOTCH)))
shape = db.Region(die.to_itype(layout.dbu)) - notch
skip = {layout.layer(*OUTLINE), layout.layer(*NOTCH)}
in_l, with_layout = [], []
for j in range(ny):
    for i in range(nx):
        box = cell_box(i, j).to_itype(layout.dbu)
        if (shape & db.Region(box)).area() == 0:
            continue
        in_l.append((i, j))
        inner = box.enlarged(-1, -1)
        for index in layout.layer_indexes():
            if index in skip:
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index, inner, True)
            if not shapes.at_end():
                with_layout.append((i, j))
                break
union = set().union(*drawn.values())
reached = [w for w in with_layout if w in union]
print(f"grid: {nx} x {ny} windows of {dx:.4f} x {dy:.4f} um")
print(f"windows of the die: {nx * ny}; touching the L: {len(in_l)}; of those holding layout: {len(with_layout)}")
print(f"drawn at least once: {len(union)}; windows holding layout drawn: {len(reached)} of {len(with_layout)}")
outside = sorted(union - set(with_layout))
if outside:
    print("drawn windows not counted as holding layout: " + " ".join(f"{i},{j}" for i, j in outside))
missing = sorted(set(with_layout) - union)
print("windows holding layout not drawn: " + (" ".join(f"{i},{j}" for i, j in missing) if missing else "none"))
empty = sorted(set(in_l) - set(with_layout))
print("windows of the L with no layout: " + (" ".join(f"{i},{j}" for i, j in empty) if empty else "none"))
if rest_path:
    with open(rest_path, "w") as stream:
        stream.write("# windows of the die (column, row of sign-off's grid) that hold layout and\n")
        stream.write("# that none of these DRC draws reached; written by scripts/drc_windows.py\n")
        stream.write(f"# from {gds_path} and the draws' run folders:\n")
        for folder in folders:
            stream.write(f"#   {folder}\n")
        for i, j in missing:
            stream.write(f"{i} {j}\n")
