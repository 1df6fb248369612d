import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

SIZE = 10.0
MARGIN = 0.5
HALO = 0.6
ROW_TOLERANCE = 1.0
MIDDLE_PAIRS = 4
ALLOW_EMPTY = re.compile(r"fakeram")
NET_PROPERTY = "net"


def fail(message):
    sys.exit(f"FAIL abstract drc: {message}")


def read_pins(path, nets=False):
    block = None
    pins = []
    stripes = []
    net_of = {}
    unshaped = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "net" and len(fields) == 3:
                net_of[fields[1]] = fields[2]
                continue
            if fields[0] == "unshaped" and len(fields) == 2:
                unshaped.append(fields[1])
                continue
            try:
                box = tuple(float(value) for value in fields[-4:])
            except ValueError:
                fail(f"unread line in {path}: {line.strip()}")
            if fields[0] == "block" and len(fields) == 7:
                block = (fields[1], fields[2], box)
            elif fields[0] == "pin" and len(fields) == 7:
                pins.append((fields[1], fields[2], box))
            elif fields[0] == "stripe" and len(fields) == 7:
                stripes.append((fields[1], box))
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if block is None or not pins or not stripes:
        fail(f"{path} lacks the block, its pins or its stripes")
    if nets:
        return block, pins, stripes, net_of, unshaped
    return block, pins, stripes


def read_windows(path):
    windows = []
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                windows.append((fields[0], tuple(float(value) for value in fields[1:5])))
    if not windows:
        fail(f"no windows in {path}")
    return windows


def inside(box, window, margin=0.0):
    return (box[0] - margin >= window[0] - 1e-6 and box[1] - margin >= window[1] - 1e-6
            and box[2] + margin <= window[2] + 1e-6 and box[3] + margin <= window[3] + 1e-6)


# windows
# A pin lies across its edge, so its row runs along the pin's short side. The
# stripes' ends join the rows of the edges that they reach.
def edge_name(axis, line, block):
    x1, y1, x2, y2 = block
    if axis == "x":
        return "west" if abs(line - x1) < ROW_TOLERANCE else "east" if abs(line - x2) < ROW_TOLERANCE else "notch_west"
    return "south" if abs(line - y1) < ROW_TOLERANCE else "north" if abs(line - y2) < ROW_TOLERANCE else "notch_south"


def windows(pins_path):
    (_, _, block), pins, stripes = read_pins(pins_path)
    objects = []
    for name, layer, (x1, y1, x2, y2) in pins:
        if x2 - x1 > y2 - y1:
            objects.append(("x", (x1 + x2) / 2, y1, y2, "pin"))
        else:
            objects.append(("y", (y1 + y2) / 2, x1, x2, "pin"))
    for name, (x1, y1, x2, y2) in stripes:
        objects.append(("y", y1, x1, x2, "end"))
        objects.append(("y", y2, x1, x2, "end"))

    rows = []
    for axis in ("x", "y"):
        for item in sorted(o for o in objects if o[0] == axis):
            if rows and rows[-1][0] == axis and item[1] - rows[-1][2] < ROW_TOLERANCE:
                rows[-1][2] = item[1]
                rows[-1][3].append(item)
            else:
                rows.append([axis, item[1], item[1], [item]])

    chosen = []
    for axis, low_line, high_line, items in rows:
        line = (low_line + high_line) / 2
        edge = edge_name(axis, line, block)
        items.sort(key=lambda item: item[2])
        index = 0
        count = 0
        while index < len(items):
            start = items[index][2] - MARGIN
            kinds = collections.Counter()
            while index < len(items) and items[index][3] + MARGIN <= start + SIZE:
                kinds[items[index][4]] += 1
                index += 1
            if not kinds:
                fail(f"an object of the {edge} row is longer than a window")
            count += 1
            if axis == "x":
                box = (line - SIZE / 2, start, line + SIZE / 2, start + SIZE)
            else:
                box = (start, line - SIZE / 2, start + SIZE, line + SIZE / 2)
            chosen.append((f"{edge}_{count:02d}", box, kinds["pin"], kinds["end"], 0))

    # stripes' middles, one VSS and VDD pair in each window
    ordered = sorted(stripes, key=lambda stripe: stripe[1][0])
    pairs = len(ordered) // 2
    picks = sorted({2 * round(k * pairs / (MIDDLE_PAIRS + 1)) for k in range(1, MIDDLE_PAIRS + 1)})
    for count, index in enumerate(picks, 1):
        (_, first), (_, second) = ordered[index], ordered[index + 1]
        low = max(first[1], second[1])
        high = min(first[3], second[3])
        x = (first[0] + second[2]) / 2
        y = (low + high) / 2
        box = (x - SIZE / 2, y - SIZE / 2, x + SIZE / 2, y + SIZE / 2)
        if not inside((first[0], y, second[2], y), box, MARGIN):
            fail(f"the stripes at x {first[0]:.3f} and {second[0]:.3f} do not fit one window")
        chosen.append((f"stripe_middle_{count:02d}", box, 0, 0, 2))

    missing = [name for name, layer, box in pins if not any(inside(box, window[1], MARGIN) for window in chosen)]
    if missing:
        fail(f"{len(missing)} pins lie in no window, first {missing[0]}")

    print(f"# {SIZE:.0f} um windows across the block's boundary, one row of windows for each edge")
    print("# with pins or stripe ends; each pin and stripe end lies at least 0.5 um inside one")
    print("# name x1 y1 x2 y2 pins stripe_ends stripe_middles (um, chip coordinates)")
    for name, box, pin_count, end_count, middle_count in chosen:
        print(f"{name} {' '.join(f'{value:.4f}' for value in box)} {pin_count} {end_count} {middle_count}")
    by_edge = collections.Counter(name.rsplit("_", 1)[0] for name, *_ in chosen)
    summary = ", ".join(f"{edge} {count}" for edge, count in by_edge.items())
    names = len({name for name, layer, box in pins})
    print(f"abstract drc: {len(chosen)} windows ({summary}) hold {names} of {names} pins, "
          f"{2 * len(stripes)} stripe ends and {2 * len(picks)} stripe middles", file=sys.stderr)


# merged layout
def load_chip(def_path, lefs, technology, dbu):
    import klayout.db as db

    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.dbu = dbu
    # Layers that the map does not name get numbers of their own choosing,
    # and the die outline came out on 25/0, which the deck reads as V2, so
    # outlines, regions and blockages are not produced and every layer read
    # is checked against the map.
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.read_all_layers = False
    config.net_property_name = NET_PROPERTY
    targets = set(re.findall(r"(\d+)/(\d+)", config.layer_map.to_string()))

    chip = db.Layout()
    chip.read(def_path, options)
    for index in chip.layer_indexes():
        info = chip.get_info(index)
        used = any(not cell.shapes(index).is_empty() for cell in chip.each_cell())
        if used and (str(info.layer), str(info.datatype)) not in targets:
            fail(f"the chip DEF gives layer {info} that the technology's map does not name")
    return chip


def merge(def_path, gds_path, lefs, technology, pins_path):
    import klayout.db as db

    (instance_name, master, block_box), _, _ = read_pins(pins_path)
    layout = db.Layout()
    layout.read(gds_path)
    block = layout.cell(master)
    if block is None:
        fail(f"{gds_path} has no cell {master}")
    empty = sorted({layout.cell(index).name for index in block.called_cells() if layout.cell(index).is_empty()})
    if any(not ALLOW_EMPTY.search(name) for name in empty):
        fail(f"cells of {gds_path} without layout: {', '.join(empty)}")
    print(f"abstract drc: the block's GDS holds {len(block.called_cells())} cells under {master}, "
          f"without layout only {', '.join(empty) or 'none'}")

    chip = load_chip(def_path, lefs, technology, layout.dbu)
    top = chip.top_cell()
    placements = [inst for inst in top.each_inst() if inst.cell.name == master]
    if len(placements) != 1 or placements[0].is_regular_array():
        fail(f"the chip places {master} {len(placements)} times")
    trans = placements[0].trans
    origin = (trans.disp.x * chip.dbu, trans.disp.y * chip.dbu)
    if trans.rot != 0 or trans.is_mirror() or max(abs(origin[0] - block_box[0]), abs(origin[1] - block_box[1])) > 1e-4:
        fail(f"{instance_name} stands at {trans} in the DEF, not at {block_box[0]} {block_box[1]} R0")
    others = sorted({inst.cell.name for inst in top.each_inst()} - {master})
    macros = [name for name in others if not name.startswith("VIA_")]

    # macros empty, vias flattened into the top
    for cell in chip.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    top.flatten(True)

    merged = layout.create_cell(top.name)
    count = 0
    for index in chip.layer_indexes():
        target = layout.layer(chip.get_info(index))
        for shape in top.shapes(index).each():
            merged.shapes(target).insert(shape.polygon if not shape.is_text() else shape.text)
            count += 1
    merged.insert(db.CellInstArray(block.cell_index(), db.Trans(trans.disp)))
    print(f"abstract drc: {count} shapes of the chip at its top, {master} under {instance_name} "
          f"at {origin[0]:.3f} {origin[1]:.3f}, {', '.join(macros) or 'no other macro'} without layout")
    return layout, merged


def write_window(layout, top, window, path, block_only=False, layers=None):
    """layers: None for every layer with the halo, or a map from (layer, datatype) to its reach"""
    import klayout.db as db

    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top.name)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layers is not None and (info.layer, info.datatype) not in layers:
            continue
        reach = HALO if layers is None else layers[(info.layer, info.datatype)]
        box = db.DBox(window[0] - reach, window[1] - reach, window[2] + reach, window[3] + reach)
        target = out.layer(info)
        shapes = db.RecursiveShapeIterator(layout, top, index, box.to_itype(layout.dbu), True)
        if block_only:
            shapes.min_depth = 1
        while not shapes.at_end():
            out_top.shapes(target).insert(shapes.shape(), shapes.trans())
            count += 1
            shapes.next()
    if count == 0:
        fail(f"{path} holds no shape")
    out.write(path)
    return count


def clip(args):
    layout, top = merge(args.def_path, args.gds, args.lef, args.technology, args.pins)
    runs = []
    for name, window in read_windows(args.windows):
        merged = write_window(layout, top, window, f"{args.out}/window_{name}.gds")
        alone = write_window(layout, top, window, f"{args.out}/window_{name}_block.gds", block_only=True)
        print(f"window {name}: {merged} shapes merged, {alone} of the block")
        runs += [f"window_{name}", f"window_{name}_block"]
    with open(f"{args.out}/runs.txt", "w") as stream:
        stream.write("".join(run + "\n" for run in runs))


# connectivity
# The block's GDS carries each port on the pin datatype only, so a chip wire
# reaches the block only where it meets the block's drawn metal. The block
# metal of a pin is the drawn metal of its layer that meets the pin's shapes,
# and the chip metal of a net is its wires with the via pads that they touch.
# Touching counts along an edge, never at a corner alone.
def drawn_layers(technology):
    import klayout.db as db

    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    return {name: int(number) for name, number in re.findall(r"^(M\d+) : (\d+)/0$", text, re.M)}


def read_allow(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line)
    return names


def contact(first, second):
    return not (first & second.sized(1, 0)).is_empty() or not (first & second.sized(0, 1)).is_empty()


def gap(first, second, dbu):
    import klayout.db as db

    limit = round(2.0 / dbu)
    pairs = first.separation_check(second, limit, False, db.Metrics.Euclidian)
    distances = [pair.distance() for pair in pairs.each()]
    return f"{min(distances) * dbu:.3f} um" if distances else "more than 2 um"


def connect(args):
    import klayout.db as db

    (_, _, block_box), pin_shapes, stripes, net_of, unshaped = read_pins(args.pins, nets=True)
    window_list = read_windows(args.windows)
    allowed = read_allow(args.allow)
    numbers = drawn_layers(args.technology)

    pins = {}
    for name, layer, box in pin_shapes:
        pins.setdefault(name, []).append((layer, box))
    for name, shapes in pins.items():
        if len({layer for layer, box in shapes}) != 1:
            fail(f"pin {name} has shapes on more than one layer")
    stray = sorted(allowed - set(pins) - set(unshaped))
    if stray:
        fail(f"{args.allow} names {', '.join(stray)}, which are no signal pins of the block")

    # chip metal by layer and net, vias flattened
    probe = db.Layout()
    probe.read(f"{args.out}/window_{window_list[0][0]}_block.gds")
    block_dbu = probe.dbu
    chip = load_chip(args.def_path, args.lef, args.technology, block_dbu)
    top = chip.top_cell()
    for cell in chip.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    top.flatten(True)
    layers = sorted({layer for shapes in pins.values() for layer, box in shapes} | {"M7"})
    missing = [layer for layer in layers if layer not in numbers]
    if missing:
        fail(f"the technology's map names no drawing layer for {', '.join(missing)}")
    chip_all = {}
    chip_wires = {}
    for layer in layers:
        index = chip.find_layer(numbers[layer], 0)
        chip_all[layer] = db.Region()
        chip_wires[layer] = collections.defaultdict(db.Region)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            chip_all[layer].insert(shape.polygon)
            net = shape.property(NET_PROPERTY)
            if net is not None:
                chip_wires[layer][str(net)].insert(shape.polygon)
        chip_all[layer].merge()

    def chip_metal(layer, net, area):
        wires = chip_wires[layer][net] & area if net in chip_wires[layer] else db.Region()
        if wires.is_empty():
            return db.Region(), chip_all[layer] & area
        nearby = chip_all[layer] & area
        return nearby.interacting(wires), nearby.not_interacting(wires)

    def to_box(box):
        return db.DBox(*box).to_itype(block_dbu)

    def check(layer, net, boxes, block_metal, area):
        """the class of one pin or stripe part and its gap or overlap"""
        shapes = db.Region()
        for box in boxes:
            shapes.insert(to_box(box))
        own = block_metal[layer].interacting(shapes)
        if own.is_empty():
            return "no block metal", ""
        mine, others = chip_metal(layer, net, area)
        if contact(others, own):
            return "short", "another net's chip metal touches the block metal"
        if mine.is_empty():
            return "open", f"no chip metal of net {net} on {layer} in the window"
        if contact(mine, own):
            return "connected", "abutting" if (mine & own).is_empty() else "overlapping"
        return "open", f"gap {gap(mine, own, block_dbu)}"

    # pins and stripe parts by window
    place = {}
    for name, shapes in pins.items():
        x1 = min(box[0] for layer, box in shapes)
        y1 = min(box[1] for layer, box in shapes)
        x2 = max(box[2] for layer, box in shapes)
        y2 = max(box[3] for layer, box in shapes)
        holder = next((window_name for window_name, window in window_list if inside((x1, y1, x2, y2), window, MARGIN)), None)
        if x2 - x1 > y2 - y1:
            edge = edge_name("x", (x1 + x2) / 2, block_box)
        else:
            edge = edge_name("y", (y1 + y2) / 2, block_box)
        place[name] = (holder, edge, (x1 + x2) / 2, (y1 + y2) / 2)
    unplaced = sorted(name for name, (holder, *_) in place.items() if holder is None)
    if unplaced and not args.part:
        fail(f"{len(unplaced)} pins lie in no window, first {unplaced[0]}")

    results = {}
    stripe_results = collections.defaultdict(list)
    for window_name, window in window_list:
        names = [name for name, (holder, *_) in place.items() if holder == window_name]
        parts = []
        for index, (supply, box) in enumerate(stripes):
            part = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
            if part[0] < part[2] and part[1] < part[3]:
                parts.append((index, supply, part))
        if not names and not parts:
            continue
        path = f"{args.out}/window_{window_name}_block.gds"
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"{path} cannot be read ({error})")
        if abs(layout.dbu - block_dbu) > 1e-9:
            fail(f"{path} has a database unit of {layout.dbu}, not {block_dbu}")
        window_top = layout.top_cell()
        block_metal = {}
        for layer in layers:
            index = layout.find_layer(numbers[layer], 0)
            block_metal[layer] = db.Region(window_top.begin_shapes_rec(index)) if index is not None else db.Region()
            block_metal[layer].merge()
        area = db.Region(to_box(window))
        for name in names:
            layer = pins[name][0][0]
            results[name] = check(layer, net_of.get(name, "-"), [box for layer, box in pins[name]], block_metal, area)
        for index, supply, part in parts:
            stripe_results[index].append((window_name, *check("M7", net_of.get(supply, "-"), [part], block_metal, area)))

    # report
    lines = []
    failed = []
    classes = ("connected", "open", "short", "no block metal")
    edges = sorted({edge for holder, edge, x, y in place.values()})
    table = collections.Counter((place[name][1], result[0]) for name, result in results.items())
    lines.append(f"{'edge':<12} {'pins':>5} " + " ".join(f"{kind:>14}" for kind in classes))
    for edge in edges:
        total = sum(1 for holder, pin_edge, x, y in place.values() if pin_edge == edge and holder is not None)
        lines.append(f"{edge:<12} {total:>5} " + " ".join(f"{table[(edge, kind)]:>14}" for kind in classes))
    lines.append(f"{'all':<12} {len(results):>5} " + " ".join(
        f"{sum(table[(edge, kind)] for edge in edges):>14}" for kind in classes))

    def listing(kind):
        return sorted((name for name, result in results.items() if result[0] == kind),
                      key=lambda name: (place[name][1], place[name][2], place[name][3]))

    for kind in ("open", "short"):
        for name in listing(kind):
            holder, edge, x, y = place[name]
            lines.append(f"{kind} pin {name} at {x:.3f} {y:.3f} ({edge}, window {holder}): {results[name][1]}")
    abutting = collections.Counter(place[name][1] for name, result in results.items() if result == ("connected", "abutting"))
    lines.append(f"connected by abutment alone, without overlap: {sum(abutting.values())}"
                 + "".join(f", {edge} {count}" for edge, count in sorted(abutting.items())))
    bare = listing("no block metal")
    listed = [name for name in bare if name in allowed]
    lines.append(f"no block metal: {', '.join(bare) or 'none'} ({len(listed)} of {len(bare)} in the allow list)")
    wrongly = sorted(name for name in allowed if name in results and results[name][0] != "no block metal")
    for name in wrongly:
        lines.append(f"allow list names {name}, which has block metal ({results[name][0]})")

    stripe_failures = []
    for index, (supply, box) in enumerate(stripes):
        checks = stripe_results.get(index, [])
        bad = [item for item in checks if item[1] != "connected"]
        if bad or (not checks and not args.part):
            stripe_failures.append(index)
        for window_name, kind, detail in bad:
            lines.append(f"{kind} stripe {supply} at x {box[0]:.3f} (window {window_name}): {detail}")
        if not checks and not args.part:
            lines.append(f"stripe {supply} at x {box[0]:.3f} lies in no window")
    checked_stripes = [index for index in range(len(stripes)) if stripe_results.get(index)]
    stripe_parts = sum(len(stripe_results[index]) for index in checked_stripes)
    lines.append(f"stripes: {len(checked_stripes) - len([i for i in stripe_failures if i in checked_stripes])} of "
                 f"{len(checked_stripes)} checked stripes connected in all of their {stripe_parts} windows")

    opens = len(listing("open"))
    shorts = len(listing("short"))
    for name in unshaped:
        lines.append(f"pin {name} has no shape in the abstract")
    if opens:
        failed.append(f"open pins {opens}")
    if shorts:
        failed.append(f"pins touching another net {shorts}")
    if len(bare) > len(listed):
        failed.append(f"pins without block metal outside the allow list {len(bare) - len(listed)}")
    if wrongly:
        failed.append(f"pins in the allow list with block metal {len(wrongly)}")
    if stripe_failures:
        failed.append(f"stripes not connected {len(stripe_failures)}")
    if unshaped:
        failed.append(f"pins without a shape {len(unshaped)}")
    if unplaced:
        lines.append(f"{len(unplaced)} pins lie in none of the given windows and were not checked")
    summary = (f"{len(results)} of {len(pins) + len(unshaped)} pins checked, "
               + ", ".join(f"{sum(1 for result in results.values() if result[0] == kind)} {kind}" for kind in classes)
               + f"; {len(checked_stripes)} of {len(stripes)} stripes checked")
    lines.append(f"abstract connect: {summary}")
    with open(args.report or f"{args.out}/connect.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"FAIL abstract connect: {', '.join(failed)}")
    print("abstract connect: passed")


# latch-up
# ACTIVE.LUP.1 asks for a well or substrate contact within 30 um of every
# device, farther than the halo reaches, so a window whose own run flags it
# runs again with the front-end layers that the rule reads 31 um round it
# (gates 3 um, since only the window's own devices are judged). The chip
# draws no front-end layer, so these markers are the block's alone.
LATCH_UP = "ACTIVE.LUP.1"
FRONT_END = {(1, 0): 31.0, (11, 0): 31.0, (12, 0): 31.0, (13, 0): 31.0, (7, 0): 3.0}


def in_core(window, x, y):
    return window[0] <= x < window[2] and window[1] <= y < window[3]


def wide(args):
    listed = []
    for name, window in read_windows(args.windows):
        try:
            found = markers(f"{args.out}/window_{name}.lyrdb")
        except ValueError:
            continue
        if any(rule == LATCH_UP and in_core(window, x, y) for rule, value, x, y in found):
            listed.append((name, window))
    layout, top = merge(args.def_path, args.gds, args.lef, args.technology, args.pins) if listed else (None, None)
    for name, window in listed:
        count = write_window(layout, top, window, f"{args.out}/window_{name}_wide.gds", layers=FRONT_END)
        print(f"window {name}: {count} front-end shapes within 31 um")
    with open(f"{args.out}/wide_runs.txt", "w") as stream:
        stream.write("".join(f"window_{name}_wide\n" for name, window in listed))


# markers
# A rule is named by its category, with two slips of the flow's deck mended:
# M1.S.2's category is blank and its description names it, and where two
# string literals run together the category is the name written twice.
def rule_name(name, description):
    rule = (name.strip() or (description or "").split(" : ")[0]).split(" : ")[0].strip()
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule


def markers(path):
    """(rule, value, x, y) of every marker of a marker database"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ValueError(f"{path} is missing or not whole ({error})")
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            names[name] = rule_name(name, category.findtext("description"))
    found = []
    for item in root.iter("item"):
        key = item.findtext("category") or ""
        if len(key) >= 2 and key[0] == key[-1] == "'":
            key = key[1:-1]
        value = item.findtext("values/value") or ""
        points = [tuple(map(float, p.split(","))) for p in re.split(r"[;/()]", value.split(":", 1)[-1]) if "," in p]
        if key not in names or not points or not names[key]:
            raise ValueError(f"unread marker in {path}")
        found.append((names[key], value, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    return found


def deck_run(out, run):
    try:
        status = open(f"{out}/{run}.status").read().strip()
    except OSError:
        raise ValueError(f"{run} has no exit status, so the deck did not finish")
    if status != "0":
        raise ValueError(f"the deck stopped on {run} with status {status}")
    usage = re.findall(r"Total elapsed: ([\d.]+)s\s+Memory: ([\d.]+)M", open(f"{out}/{run}.log").read())
    return markers(f"{out}/{run}.lyrdb"), usage[-1] if usage else ("0", "0")


def judge(args):
    with open(args.stock) as stream:
        stock = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    if not stock:
        fail(f"no rules in {args.stock}")
    try:
        widened = {line.strip() for line in open(f"{args.out}/wide_runs.txt") if line.strip()}
    except OSError:
        fail(f"{args.out}/wide_runs.txt is missing")

    lines = []
    judged = 0
    broken = 0
    seen = {}
    seconds = 0.0
    memory = 0.0
    windows = read_windows(args.windows)
    for name, window in windows:
        runs = [f"window_{name}", f"window_{name}_block"]
        if f"window_{name}_wide" in widened:
            runs.append(f"window_{name}_wide")
        try:
            results = [deck_run(args.out, run) for run in runs]
        except ValueError as error:
            lines.append(f"FAIL window {name}: {error}")
            broken += 1
            continue
        for found, (time, size) in results:
            seconds += float(time)
            memory = max(memory, float(size))
        merged = [m for m in results[0][0] if in_core(window, m[2], m[3])]
        alone = collections.Counter((rule, value) for rule, value, x, y in results[1][0])
        note = ""
        if len(results) == 3:
            latch_up = [m for m in results[2][0] if m[0] == LATCH_UP and in_core(window, m[2], m[3])]
            note = f" ({LATCH_UP} {sum(m[0] == LATCH_UP for m in merged)} in the window's run, {len(latch_up)} with 31 um round it)"
            merged = [m for m in merged if m[0] != LATCH_UP] + latch_up
        elif any(m[0] == LATCH_UP for m in merged):
            lines.append(f"FAIL window {name}: {LATCH_UP} markers and no wide run")
            broken += 1
            continue

        counts = collections.Counter()
        new = collections.Counter()
        places = collections.defaultdict(list)
        for rule, value, x, y in merged:
            counts[rule] += 1
            chip = rule != LATCH_UP and alone[(rule, value)] == 0
            if alone[(rule, value)] > 0:
                alone[(rule, value)] -= 1
            if chip:
                new[rule] += 1
                places[rule].append((x, y, value))
            seen[(rule, value)] = chip
        bad = {rule: n for rule, n in counts.items() if rule not in stock}
        judged += sum(bad.values())
        text = ", ".join(f"{rule} {n}" + (f" ({new[rule]} from the chip)" if new[rule] else "")
                         for rule, n in sorted(counts.items())) or "no marker"
        box = " ".join(f"{value:.3f}" for value in window)
        lines.append(f"{'FAIL' if bad else 'pass'} window {name} ({box}): {text}{note}")
        for rule in sorted(bad):
            lines.append(f"    judged rule {rule}: {bad[rule]} markers, {new[rule]} not in the block's own run")
            for x, y, value in places[rule][:4]:
                lines.append(f"      at {x:.3f} {y:.3f}: {value}")

    # each marker once, where windows overlap
    totals = collections.Counter(rule for rule, value in seen)
    from_chip = collections.Counter(rule for (rule, value), chip in seen.items() if chip)
    lines.append("markers by rule, each once: " + (", ".join(
        f"{rule} {n} {'stock' if rule in stock else 'judged'}" + (f" ({from_chip[rule]} from the chip)" if from_chip[rule] else "")
        for rule, n in sorted(totals.items())) or "none"))
    lines.append(f"deck runs: {seconds:.0f} s of deck time in all, {memory:.0f} MB at most in one")
    lines.append(f"{len(windows)} windows, {judged} markers of judged rules, {broken} windows without a whole run")
    with open(f"{args.out}/report.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if judged or broken:
        fail(f"{judged} markers of judged rules, {broken} windows without a whole run")


parser = argparse.ArgumentParser(prog="abstract_merge_drc.py")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("windows")
command.add_argument("pins")
for name in ("clip", "wide"):
    command = commands.add_parser(name)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--technology", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--windows", required=True)
    command.add_argument("--out", required=True)
command = commands.add_parser("connect")
command.add_argument("--def", dest="def_path", required=True)
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--technology", required=True)
command.add_argument("--pins", required=True)
command.add_argument("--windows", required=True)
command.add_argument("--allow", required=True)
command.add_argument("--part", action="store_true")
command.add_argument("--report")
command.add_argument("--out", required=True)
command = commands.add_parser("judge")
command.add_argument("--windows", required=True)
command.add_argument("--stock", required=True)
command.add_argument("--out", required=True)
args = parser.parse_args()
if args.command == "windows":
    windows(args.pins)
elif args.command == "clip":
    clip(args)
elif args.command == "wide":
    wide(args)
elif args.command == "connect":
    connect(args)
else:
    judge(args)
