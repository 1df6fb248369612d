"""Names the windows of sign-off's DRC grid in which two GDS files differ.

usage: window_changes.py OLD.gds NEW.gds OUT

Both files are streams of the same block. The script compares
  - the top cell's instances (cell name and placement), which must be equal,
  - every other cell's shapes, layer by layer, which must be equal,
  - the top cell's own shapes, layer by layer, as merged geometry,
and names each window of sign-off's grid (scripts/drc_windows.py: nx =
ceil(width / 10 um) by ny = ceil(height / 10 um) cells over the die outline on
layer 235/0) that holds a difference or lies within 1 um of one, since
sign-off clips a window with a margin below 1 um. OUT gets one "i j" line for
each such window after a "# grid NX NY" line, and the differences by layer.
A window that is not named holds the same shapes in both files, so a clean
DRC draw of it on OLD stands for NEW too.

Exit 1 if the instances or a cell other than the top differ, or a file cannot
be read.
"""

import math
import sys

import klayout.db as kdb

MARGIN_UM = 1.0


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"window_changes: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers(layout):
    return {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}


def instances(layout, top):
    found = []
    for inst in top.each_inst():
        found.append((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.size()))
    return sorted(found)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    old_path, new_path, out_path = sys.argv[1:]
    old, old_top = read(old_path)
    new, new_top = read(new_path)
    if abs(old.dbu - new.dbu) > 1e-12:
        sys.exit("window_changes: the files' database units differ")
    old_layers, new_layers = layers(old), layers(new)

    # instances of the top cell
    if instances(old, old_top) != instances(new, new_top):
        print("window_changes: the top cells' instances differ")
        return 1

    # every cell but the top, layer by layer
    for cell in old.each_cell():
        if cell.cell_index() == old_top.cell_index():
            continue
        other = new.cell(cell.name)
        if other is None:
            print(f"window_changes: cell {cell.name} is missing from {new_path}")
            return 1
        for key in sorted(set(old_layers) | set(new_layers)):
            a = kdb.Region(cell.shapes(old_layers[key])) if key in old_layers else kdb.Region()
            b = kdb.Region(other.shapes(new_layers[key])) if key in new_layers else kdb.Region()
            if not (a ^ b).is_empty():
                print(f"window_changes: cell {cell.name} differs on {key[0]}/{key[1]}")
                return 1
    if len(list(old.each_cell())) != len(list(new.each_cell())):
        print("window_changes: the files hold different numbers of cells")
        return 1

    # the die outline and sign-off's grid
    if (235, 0) not in old_layers:
        print("window_changes: no die outline on 235/0")
        return 1
    die = kdb.Region(old_top.begin_shapes_rec(old_layers[(235, 0)])).bbox()
    width, height = die.width() * old.dbu, die.height() * old.dbu
    nx, ny = math.ceil(width / 10), math.ceil(height / 10)
    step_x, step_y = die.width() / nx, die.height() / ny
    margin = MARGIN_UM / old.dbu

    # the top cell's own shapes
    windows = set()
    lines = []
    for key in sorted(set(old_layers) | set(new_layers)):
        a = kdb.Region(old_top.shapes(old_layers[key])) if key in old_layers else kdb.Region()
        b = kdb.Region(new_top.shapes(new_layers[key])) if key in new_layers else kdb.Region()
        xor = a ^ b
        if xor.is_empty():
            continue
        xor.merge()
        lines.append(f"# {key[0]}/{key[1]}: {xor.count()} pieces, {xor.area() * old.dbu ** 2:.6f} um2")
        for polygon in xor.each():
            box = polygon.bbox()
            for i in range(max(0, math.floor((box.left - margin - die.left) / step_x)),
                           min(nx, math.floor((box.right + margin - die.left) / step_x) + 1)):
                for j in range(max(0, math.floor((box.bottom - margin - die.bottom) / step_y)),
                               min(ny, math.floor((box.top + margin - die.bottom) / step_y) + 1)):
                    windows.add((i, j))
    with open(out_path, "w") as stream:
        stream.write(f"# grid {nx} {ny}\n")
        stream.write(f"# windows of {new_path} that differ from {old_path} within {MARGIN_UM} um\n")
        for line in lines:
            stream.write(line + "\n")
        for i, j in sorted(windows):
            stream.write(f"{i} {j}\n")
    print(f"window_changes: instances and cells equal; top-cell shapes differ on {len(lines)} layers, "
          f"in {len(windows)} of the grid's {nx * ny} windows")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
