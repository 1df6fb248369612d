"""The flow's KLayout DRC deck on the windows of the die that sign-off's draws
did not reach (an own check that stands in for those windows only).

usage: drc_rest.py clip GDS WINDOWS OUT
       drc_rest.py wide GDS WINDOWS OUT
       drc_rest.py judge WINDOWS STOCK OUT
       drc_rest.py stock FOLDER... > STOCK

stock: the rules whose markers sign-off lists in drc/violations.txt of the
given runs, each of which must have passed its drc check, so that every such
marker lies in a rule that sign-off does not judge (a stock block's).

clip: writes OUT/window_I_J.gds for each window "I J" of the file WINDOWS
(lines starting with '#' are comments), with every shape of GDS that touches
the window's cell widened by 0.6 um, whole and flattened into one top cell.
The grid is sign-off's: nx = ceil(width / 10 um) by ny = ceil(height / 10 um)
cells over the die outline on layer 235/0 (see scripts/drc_windows.py).

wide: ACTIVE.LUP.1 asks for a substrate or well contact within 30 um of every
device, farther than a window's margin reaches, so a window's own run can
flag devices whose contact lies outside it. For each window whose marker
database has such markers inside its cell, this writes OUT/window_I_J_wide.gds
with the front-end layers that the rule reads: n-well, active, n- and
p-select 31 um round the cell, and gate 3 um round it, so that the cell's
devices are judged against every contact within the rule's reach. It lists
the windows in OUT/wide.txt. More
context can only take such markers away, so the other windows need no wide
run.

judge: reads OUT/window_I_J.lyrdb, which the deck wrote for each window, and
counts the markers whose centre lies inside the window's cell, rule by rule.
A marker of a rule that is not in the file STOCK fails the check; markers of
STOCK's rules are counted and not judged, as sign-off does with the rules that
stock blocks break. ACTIVE.LUP.1 is counted from the wide run where there is
one. OUT/report.txt gives every window's counts. A window whose
marker database is missing or unread fails.
"""

import collections
import math
import re
import sys

OUTLINE = (235, 0)
HALO = 0.6


def read_windows(path):
    windows = []
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                i, j = line.split()
                windows.append((int(i), int(j)))
    if not windows:
        sys.exit(f"drc_rest: no windows in {path}")
    return windows


def read_windows_or_none(path):
    with open(path) as stream:
        return [tuple(map(int, line.split())) for line in stream if line.strip() and not line.startswith("#")]


def grid(die):
    nx = math.ceil(die[2] / 10.0 - 1e-9)
    ny = math.ceil(die[3] / 10.0 - 1e-9)
    return nx, ny, die[2] / nx, die[3] / ny


LUP = "ACTIVE.LUP.1"
WIDE = 31.0
# n-well, active and the selects, which make the contacts, 31 um round the
# cell; gates, which make a device of an active, 3 um round it, since only
# the cell's own devices are judged and the ring's would cost the deck most
# of its time (a contact is active and select and well alone, so leaving the
# ring's gates out adds none)
FRONT_END = {(1, 0): WIDE, (11, 0): WIDE, (12, 0): WIDE, (13, 0): WIDE, (7, 0): 3.0}


def load(gds_path, out):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    die = top.dbbox_per_layer(layout.layer(*OUTLINE))
    if die.empty():
        sys.exit(f"drc_rest: {gds_path} has no die outline")
    with open(f"{out}/grid.txt", "w") as stream:
        stream.write(f"{die.left} {die.bottom} {die.width()} {die.height()}\n")
    return layout, top, die


def write_window(layout, top, die, i, j, halo, layers, path):
    """layers: None for every layer, or a map from (layer, datatype) to the
    halo that layer is taken with"""
    import klayout.db as db

    nx, ny, dx, dy = grid((die.left, die.bottom, die.width(), die.height()))
    if not (0 <= i < nx and 0 <= j < ny):
        sys.exit(f"drc_rest: window {i} {j} is off the {nx} x {ny} grid")
    window = db.Layout()
    window.dbu = layout.dbu
    wtop = window.create_cell(top.name)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layers is not None and (info.layer, info.datatype) not in layers:
            continue
        reach = halo if layers is None else layers[(info.layer, info.datatype)]
        box = db.DBox(die.left + i * dx - reach, die.bottom + j * dy - reach,
                      die.left + (i + 1) * dx + reach, die.bottom + (j + 1) * dy + reach)
        target = window.layer(info)
        shapes = db.RecursiveShapeIterator(layout, top, index, box.to_itype(layout.dbu), True)
        while not shapes.at_end():
            wtop.shapes(target).insert(shapes.shape(), shapes.trans())
            count += 1
            shapes.next()
    if count == 0:
        sys.exit(f"drc_rest: window {i} {j} holds no shape")
    window.write(path)
    return count


def clip(gds_path, windows_path, out):
    layout, top, die = load(gds_path, out)
    for i, j in read_windows(windows_path):
        count = write_window(layout, top, die, i, j, HALO, None, f"{out}/window_{i}_{j}.gds")
        print(f"window {i} {j}: {count} shapes")


def wide(gds_path, windows_path, out):
    layout, top, die = load(gds_path, out)
    listed = []
    for i, j in read_windows(windows_path):
        if markers(f"{out}/window_{i}_{j}.lyrdb", i, j, out)[0][LUP]:
            count = write_window(layout, top, die, i, j, WIDE, FRONT_END, f"{out}/window_{i}_{j}_wide.gds")
            print(f"window {i} {j}: {count} front-end shapes within {WIDE} um")
            listed.append(f"{i} {j}")
    with open(f"{out}/wide.txt", "w") as stream:
        stream.write("# windows with ACTIVE.LUP.1 markers in their own run\n")
        stream.write("".join(line + "\n" for line in listed))


VALUE = re.compile(r"<value>[\w-]+: (\(.*\))</value>")
CATEGORY = re.compile(r"<category>'?([^'<]+?)'?</category>")
RULE = re.compile(r"<name>([^<]*)</name>\s*(?:<description>([^<]*)</description>|<description/>)")


def markers(path, i, j, out):
    """markers of a window's marker database whose centre lies in its cell, by rule"""
    with open(out + "/grid.txt") as stream:
        left, bottom, width, height = map(float, stream.read().split())
    nx, ny, dx, dy = grid((left, bottom, width, height))
    try:
        text = open(path).read()
    except OSError:
        sys.exit(f"drc_rest: {path} is missing")
    if "<report-database>" not in text or "</report-database>" not in text:
        sys.exit(f"drc_rest: {path} is not a whole marker database")
    x0, y0 = left + i * dx, bottom + j * dy
    # a rule is named by its category, with two slips of the flow's deck
    # mended: M1.S.2's category is blank (its description names it), and
    # LIG.LISD.S.7's category is its name and description run together
    names = {}
    for name, description in RULE.findall(text.split("<items>")[0]):
        rule = name.strip() or (description or "").split(" : ")[0].strip()
        rule = rule.split(" : ")[0].strip()
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        if not rule:
            sys.exit(f"drc_rest: a rule with no name in {path}")
        names[name] = rule
    counts = collections.Counter()
    for item in text.split("<item>")[1:]:
        category = CATEGORY.search(item)
        value = VALUE.search(item)
        if not category or not value or category.group(1) not in names:
            sys.exit(f"drc_rest: unread marker in {path}")
        points = [tuple(map(float, p.split(","))) for p in re.split(r"[;/()]", value.group(1)) if "," in p]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        if x0 <= x < x0 + dx and y0 <= y < y0 + dy:
            counts[names[category.group(1)]] += 1
    return counts, (x0, y0)


def judge(windows_path, stock_path, out):
    with open(stock_path) as stream:
        stock = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    if not stock:
        sys.exit(f"drc_rest: no rules in {stock_path}")
    try:
        widened = set(read_windows_or_none(f"{out}/wide.txt"))
    except OSError:
        sys.exit(f"drc_rest: {out}/wide.txt is missing")
    judged = 0
    lines = []
    windows = read_windows(windows_path)
    for i, j in windows:
        counts, (x0, y0) = markers(f"{out}/window_{i}_{j}.lyrdb", i, j, out)
        note = ""
        if (i, j) in widened:
            wide_counts, _ = markers(f"{out}/window_{i}_{j}_wide.lyrdb", i, j, out)
            note = f" ({LUP} {counts[LUP]} in the window's run, {wide_counts[LUP]} with {WIDE:.0f} um round it)"
            counts[LUP] = wide_counts[LUP]
            counts += collections.Counter()
        elif counts[LUP]:
            sys.exit(f"drc_rest: window {i} {j} has {LUP} markers and no wide run")
        bad = {rule: n for rule, n in counts.items() if rule not in stock}
        judged += sum(bad.values())
        status = "FAIL" if bad else "pass"
        text_counts = ", ".join(f"{rule} {n}" for rule, n in sorted(counts.items())) or "no marker"
        lines.append(f"{status} window {i} {j} ({x0:.3f}, {y0:.3f}): {text_counts}{note}")
        for rule, n in sorted(bad.items()):
            lines.append(f"    judged rule {rule}: {n} markers")
    summary = f"{len(windows)} windows, {judged} markers of judged rules"
    with open(out + "/report.txt", "w") as stream:
        stream.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines + [summary]))
    if judged:
        sys.exit(f"drc_rest: {judged} markers of judged rules")


def stock(folders):
    import json

    rules = set()
    for folder in folders:
        with open(f"{folder}/report.json") as stream:
            status = json.load(stream)["checks"]["drc"]["status"]
        if status != "pass":
            sys.exit(f"drc_rest: the drc check of {folder} did not pass")
        with open(f"{folder}/drc/violations.txt") as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"drc_rest: unread line in {folder}/drc/violations.txt: {line.strip()}")
                rules.add(fields[0])
    if not rules:
        sys.exit("drc_rest: no rules in the runs' marker lists")
    print("# rules whose markers sign-off's passing DRC draws list and do not judge;")
    print("# written by scripts/drc_rest.py stock from the draws' run folders:")
    for folder in folders:
        print(f"#   {folder}")
    for rule in sorted(rules):
        print(rule)


if len(sys.argv) >= 3 and sys.argv[1] == "stock":
    stock(sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "clip":
    clip(*sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "wide":
    wide(*sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "judge":
    judge(*sys.argv[2:])
else:
    sys.exit(__doc__)
