#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml
from collections import Counter, defaultdict

import klayout.db as db


def fail(message):
    sys.exit(f"hidden_shapes: error: {message}")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')
    line = 1
    position = 0
    for match in pattern.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group()
        if word.startswith("#"):
            continue
        if word != ";" and word.endswith(";") and not word.startswith('"'):
            yield word[:-1], line
            yield ";", line
        else:
            yield word, line


class Lef:
    def __init__(self):
        self.layer_types = {}
        self.layer_order = []
        self.macros = {}

    def read(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0
        while True:
            word = self.next(allow_end=True)
            if word is None:
                return
            if word == "LAYER":
                self.read_layer()
            elif word == "MACRO":
                self.read_macro()
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                self.skip_to_end(word)
            elif word in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_to_end(self.next())
            elif word == "BEGINEXT":
                while self.next() != "ENDEXT":
                    pass
            elif word == "END":
                if self.next() == "LIBRARY":
                    return
            else:
                self.skip_statement()

    def next(self, allow_end=False):
        for word, line in self.stream:
            self.line = line
            return word
        if allow_end:
            return None
        fail(f"{self.path}: unexpected end of file")

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_statement(self):
        self.statement()

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return

    def read_layer(self):
        name = self.next()
        while True:
            word = self.next()
            if word == "END":
                if self.next() == name:
                    break
            elif word == "TYPE":
                self.layer_types[name] = self.next()
        if name not in self.layer_order:
            self.layer_order.append(name)

    def read_macro(self):
        name = self.next()
        macro = {"file": self.path, "origin": (0.0, 0.0), "foreign": None, "size": None, "shapes": defaultdict(list)}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    fail(f"{self.path}:{self.line}: unbalanced END in MACRO {name}")
                break
            if word == "PIN":
                self.read_pin(macro)
            elif word == "OBS":
                self.read_geometry(macro, name, "OBS")
            elif word == "DENSITY":
                self.skip_to_end_bare()
            else:
                words = [word] + self.statement()
                self.macro_statement(macro, name, words)
        if name in self.macros and self.macros[name]["file"] != self.path:
            macro["duplicate"] = self.macros[name]["file"]
        self.macros[name] = macro

    def skip_to_end_bare(self):
        while self.next() != "END":
            pass

    def macro_statement(self, macro, name, words):
        try:
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "FOREIGN":
                offset = (float(words[2]), float(words[3])) if len(words) >= 4 else (0.0, 0.0)
                orient = words[4] if len(words) >= 5 else "N"
                macro["foreign"] = (words[1], offset, orient)
        except (IndexError, ValueError):
            fail(f"{self.path}:{self.line}: cannot parse '{' '.join(words)}' in MACRO {name}")

    def read_pin(self, macro):
        pin = self.next()
        while True:
            word = self.next()
            if word == "END":
                if self.next() != pin:
                    fail(f"{self.path}:{self.line}: unbalanced END in PIN {pin}")
                return
            if word == "PORT":
                self.read_geometry(macro, pin, "PIN")
            else:
                self.statement()

    def read_geometry(self, macro, owner, kind):
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return
            words = [word] + self.statement()
            where = f"{self.path}:{self.line}: {kind} {owner}"
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if words[0] in ("WIDTH", "CLASS"):
                continue
            if words[0] not in ("RECT", "POLYGON"):
                fail(f"{where}: cannot parse '{' '.join(words)}'")
            if layer is None:
                fail(f"{where}: {words[0]} before any LAYER")
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                fail(f"{where}: cannot parse '{' '.join(words)}'")
            if words[0] == "RECT" and len(numbers) != 4:
                fail(f"{where}: RECT needs four numbers, got '{' '.join(words)}'")
            if words[0] == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
                fail(f"{where}: POLYGON needs three or more points, got '{' '.join(words)}'")
            macro["shapes"][layer].append((kind, words[0], numbers))


def layer_map(technology, properties):
    tree = xml.parse(technology)
    text = tree.findtext("reader-options/lefdef/layer-map")
    if text is None:
        fail(f"{technology}: no lefdef layer-map")
    mapping = {}
    for name, layer, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        mapping[name] = (int(layer), int(datatype))

    names = {}
    for entry in xml.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join((entry.findtext("name") or "").split()[3:])
    return mapping, names


def to_dbu(value, dbu, where):
    scaled = value / dbu
    rounded = round(scaled)
    if abs(scaled - rounded) > 1e-6:
        fail(f"{where}: {value} um is off the GDS grid of {dbu} um")
    return rounded


def lef_region(entries, dbu, where):
    region = db.Region()
    for _, shape, numbers in entries:
        points = [to_dbu(value, dbu, where) for value in numbers]
        if shape == "RECT":
            region.insert(db.Box(min(points[0], points[2]), min(points[1], points[3]), max(points[0], points[2]), max(points[1], points[3])))
        else:
            region.insert(db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)]))
    return region.merged()


def used_masters(path):
    counts = Counter()
    inside = False
    expect = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return counts
            for word in words:
                if expect == "name":
                    expect = "master"
                elif expect == "master":
                    counts[word] += 1
                    expect = None
                elif word == "-":
                    expect = "name"
    fail(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="layout shapes in the cell GDS that the LEF abstract does not show")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell GDS libraries")
    parser.add_argument("--technology", required=True, help="KLayout .lyt with the lefdef layer map")
    parser.add_argument("--properties", required=True, help="KLayout .lyp naming each layer/datatype")
    parser.add_argument("--out", required=True, help="output TSV")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.technology, arguments.properties] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # lef
    lef = Lef()
    for path in arguments.lef:
        lef.read(path)
    survey = []
    for name in lef.layer_order:
        if lef.layer_types.get(name) in ("ROUTING", "CUT") and (survey or lef.layer_types[name] == "ROUTING"):
            survey.append(name)
    if not survey or survey[0] != "M1":
        fail("no routing layers from M1 up found in the LEF inputs (is the technology LEF given?)")

    # layer map
    mapping, names = layer_map(arguments.technology, arguments.properties)
    layers = {}
    for name in survey + ["BOUNDARY"]:
        if name not in mapping:
            fail(f"layer {name} not in the lefdef layer map of {arguments.technology}")
        described = names.get(mapping[name])
        if described is None or described.split()[0].upper() != name.upper() or described.split()[-1].lower() != "drawing":
            fail(f"layer {name} maps to {mapping[name][0]}/{mapping[name][1]}, which {arguments.properties} names '{described}', not '{name} drawing'")
        layers[name] = mapping[name]

    # gds
    libraries = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        libraries.append((path, layout))

    # masters
    counts = used_masters(arguments.def_file)
    abstract_only = []
    cells = {}
    for master in sorted(counts):
        holders = [(path, layout) for path, layout in libraries if layout.cell(master) is not None]
        if master not in lef.macros and not holders:
            fail(f"master {master} used in {arguments.def_file} is in neither the LEF nor the GDS inputs")
        if master not in lef.macros:
            fail(f"master {master} has a GDS cell in {holders[0][0]} but no LEF macro")
        if "duplicate" in lef.macros[master]:
            fail(f"master {master} is defined in both {lef.macros[master]['duplicate']} and {lef.macros[master]['file']}")
        if not holders:
            abstract_only.append(master)
            continue
        if len(holders) > 1:
            fail(f"master {master} has GDS cells in {holders[0][0]} and {holders[1][0]}")
        cells[master] = holders[0]

    for master in cells:
        for name in lef.macros[master]["shapes"]:
            if name not in lef.layer_types:
                fail(f"LEF layer {name} of {master} is not defined in the technology LEF")

    # frame check
    for master, (path, layout) in cells.items():
        macro = lef.macros[master]
        where = f"{macro['file']}: MACRO {master}"
        if macro["size"] is None:
            fail(f"{where}: no SIZE")
        if macro["origin"] != (0.0, 0.0):
            fail(f"{where}: ORIGIN {macro['origin']} is not 0 0")
        foreign = macro["foreign"]
        if foreign is None or foreign[0] != master or foreign[1] != (0.0, 0.0) or foreign[2] != "N":
            fail(f"{where}: FOREIGN {foreign} is not '{master} 0 0 N'")
        index = layout.find_layer(*layers["BOUNDARY"])
        cell = layout.cell(master)
        outline = cell.bbox_per_layer(index) if index is not None else db.Box()
        expected = db.Box(0, 0, to_dbu(macro["size"][0], layout.dbu, where), to_dbu(macro["size"][1], layout.dbu, where))
        if outline != expected:
            fail(f"{path}: cell {master} boundary {outline} (dbu {layout.dbu}) does not match LEF SIZE {macro['size'][0]} BY {macro['size'][1]}")

    # hidden shapes
    rows = []
    missing_area = Counter()
    datatypes = defaultdict(set)
    drawn_layers = set()
    polygons = Counter()
    for master, (path, layout) in sorted(cells.items()):
        macro = lef.macros[master]
        cell = layout.cell(master)
        dbu = layout.dbu
        numbers = {number for number, _ in layers.values()}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in numbers:
                continue
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                datatypes[(info.layer, info.datatype)].add("text" if iterator.shape().is_text() else "shapes")
                iterator.next()

        for name in survey:
            index = layout.find_layer(*layers[name])
            iterator = cell.begin_shapes_rec(index) if index is not None else None
            drawn = db.Region()
            if iterator is not None:
                iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
                drawn = db.Region(iterator).merged()
            if not drawn.is_empty():
                drawn_layers.add(name)
            abstract = lef_region(macro["shapes"].get(name, []), dbu, f"{macro['file']}: MACRO {master} layer {name}")
            missing_area[name] += (abstract - drawn).area() * dbu * dbu
            for polygon in (drawn - abstract).each():
                box = polygon.bbox()
                rows.append((master, survey.index(name), name, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
                polygons[name] += 1

    rows.sort(key=lambda row: (row[0], row[1], row[4], row[3]))
    outside = sorted({name for master in cells for name in lef.macros[master]["shapes"] if name not in survey})

    # output
    with open(arguments.out, "w") as handle:
        handle.write(f"# generator: {os.path.basename(sys.argv[0])}\n")
        handle.write(f"# def: {arguments.def_file}\n")
        for path in arguments.lef:
            handle.write(f"# lef: {path}\n")
        for path in arguments.gds:
            handle.write(f"# gds: {path}\n")
        mapped = " ".join(f"{name}={layers[name][0]}/{layers[name][1]}" for name in survey)
        handle.write(f"# layer map: {mapped} (drawing datatypes, lefdef map of {arguments.technology}, names checked in {arguments.properties})\n")
        handle.write(f"# layers with gds shapes in used cells: {' '.join(name for name in survey if name in drawn_layers)}\n")
        other = " ".join(f"{layer}/{datatype}:{'+'.join(sorted(kinds))}" for (layer, datatype), kinds in sorted(datatypes.items()) if (layer, datatype) not in layers.values())
        handle.write(f"# other datatypes on surveyed layer numbers: {other or 'none'} (not compared)\n")
        handle.write(f"# lef layers outside the survey: {' '.join(outside) or 'none'}\n")
        handle.write(f"# frame: every LEF macro has ORIGIN 0 0 and FOREIGN <itself> 0 0 N, and its GDS {layers['BOUNDARY'][0]}/{layers['BOUNDARY'][1]} boundary bbox equals (0 0) to SIZE in dbu, so coordinates are the LEF frame in um\n")
        if abstract_only:
            handle.write(f"# no gds cell, not surveyed: {' '.join(abstract_only)}\n")
        handle.write("master\tlayer\txl\tyl\txh\tyh\n")
        for master, _, name, left, bottom, right, top in rows:
            handle.write(f"{master}\t{name}\t{left:.4f}\t{bottom:.4f}\t{right:.4f}\t{top:.4f}\n")

    # summary
    with_hidden = sorted({row[0] for row in rows})
    print(f"def: {arguments.def_file}")
    print(f"instances: {sum(counts.values())}")
    print(f"masters used: {len(counts)}")
    print(f"masters surveyed: {len(cells)}")
    print(f"masters without gds cell: {len(abstract_only)} ({' '.join(abstract_only) or 'none'})")
    print(f"masters with hidden shapes: {len(with_hidden)}")
    print(f"layers surveyed: {' '.join(survey)}")
    print(f"layers with gds shapes: {' '.join(name for name in survey if name in drawn_layers)}")
    print("frame: LEF ORIGIN 0 0, FOREIGN 0 0 N and GDS boundary equal to SIZE for every surveyed master")
    print("hidden polygons by layer:")
    for name in survey:
        masters = len({row[0] for row in rows if row[2] == name})
        print(f"  {name}\t{polygons[name]} polygons in {masters} masters")
    print("lef geometry not on gds shapes:")
    for name in survey:
        if name in drawn_layers or missing_area[name]:
            print(f"  {name}\t{missing_area[name]:.6f} um2")
    print("masters with hidden shapes:")
    for master in with_hidden:
        per_layer = Counter(row[2] for row in rows if row[0] == master)
        listed = " ".join(f"{name}={per_layer[name]}" for name in survey if per_layer[name])
        print(f"  {master}\t{counts[master]} instances\t{listed}")
    print(f"output: {arguments.out}")


if __name__ == "__main__":
    main()
