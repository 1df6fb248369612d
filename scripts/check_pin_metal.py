"""Every signal port's rectangle is drawn metal in the block's GDS.

usage: check_pin_metal.py --ports PORTS --gds GDS --technology LYT --allow ALLOW

PORTS is the list that scripts/port_boxes.tcl writes from the final
database. For each port rectangle on layer NAME, the GDS must hold the pin
shape (NAME.PIN of the technology's layer map) over the whole rectangle, and
drawn metal (NAME) over the whole rectangle, so that a chip wire that ends
anywhere on the pin meets the block's metal. Ports named in ALLOW (inputs
that the block never reads) have no metal of the block; they are reported
and not judged. A port of the list that the GDS does not show, an unknown
layer or an unreadable line fails the check.
"""
import argparse
import re
import sys

import klayout.db as kdb


def layer_map(technology):
    """NAME -> (layer, datatype) from the technology's DEF layer map"""
    text = open(technology).read()
    found = re.findall(r"<layer-map>layer_map\((.+?)\)</layer-map>", text)
    if not found:
        sys.exit(f"FAIL check pin metal: no layer map in {technology}")
    entries = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", found[0]):
        entries[name] = (int(layer), int(datatype))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allow", required=True)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    allowed = set()
    for line in open(args.allow):
        line = line.strip()
        if line and not line.startswith("#"):
            allowed.add(line)

    dbu_ports = None
    ports = []
    for number, line in enumerate(open(args.ports), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "dbu":
            dbu_ports = int(words[1])
        elif len(words) == 7 and words[0] == "port":
            ports.append((words[1], words[2], *(int(word) for word in words[3:])))
        else:
            sys.exit(f"FAIL check pin metal: {args.ports} line {number} not read: {line.rstrip()}")
    if dbu_ports is None or not ports:
        sys.exit(f"FAIL check pin metal: {args.ports} holds no dbu line or no port")

    layers = layer_map(args.technology)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL check pin metal: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu * dbu_ports  # GDS units per database unit
    if abs(scale - round(scale)) > 1e-9 and abs(1 / scale - round(1 / scale)) > 1e-9:
        sys.exit(f"FAIL check pin metal: database units {dbu_ports} per um against the GDS's {1 / layout.dbu}")

    indexes = {}

    def index(name):
        if name not in layers:
            sys.exit(f"FAIL check pin metal: layer {name} is not in the technology's layer map")
        if name not in indexes:
            indexes[name] = layout.layer(*layers[name])
        return indexes[name]

    drawn = 0
    failed = []
    unread = []
    per_layer = {}
    for name, layer, x1, y1, x2, y2 in ports:
        box = kdb.Box(round(x1 / dbu_ports / layout.dbu), round(y1 / dbu_ports / layout.dbu),
                      round(x2 / dbu_ports / layout.dbu), round(y2 / dbu_ports / layout.dbu))
        target = kdb.Region(box)
        pin = kdb.Region(top.begin_shapes_rec_touching(index(layer + ".PIN"), box)).merged()
        metal = kdb.Region(top.begin_shapes_rec_touching(index(layer), box)).merged()
        pin_gap = (target - pin).area()
        metal_gap = (target - metal).area()
        if name in allowed:
            unread.append(f"{name} ({layer}): {100 * (1 - metal_gap / box.area()):.0f}% of the rectangle drawn")
            continue
        if pin_gap:
            failed.append(f"{name} {layer} at ({x1 / dbu_ports:.3f}, {y1 / dbu_ports:.3f}): "
                          f"the GDS's pin shape leaves {pin_gap * layout.dbu ** 2 * 1e6:.0f} nm2 of the port's rectangle")
            continue
        if metal_gap:
            failed.append(f"{name} {layer} at ({x1 / dbu_ports:.3f}, {y1 / dbu_ports:.3f}): "
                          f"{metal_gap * layout.dbu ** 2 * 1e6:.0f} of {box.area() * layout.dbu ** 2 * 1e6:.0f} nm2 "
                          f"of the port's rectangle not drawn on {layer}")
            continue
        drawn += 1
        per_layer[layer] = per_layer.get(layer, 0) + 1

    names = {port[0] for port in ports}
    missing = sorted(allowed - names)
    print(f"check pin metal: {len(ports)} port rectangles, {drawn} drawn in full "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(per_layer.items()))}), "
          f"{len(failed)} not, {len(unread)} of unread inputs not judged")
    for line in unread:
        print(f"  unread input {line}")
    for line in failed[:args.show]:
        print(f"  {line}")
    if len(failed) > args.show:
        print(f"  ... {len(failed) - args.show} more")
    if missing:
        print(f"FAIL check pin metal: listed ports not in the database: {', '.join(missing)}")
        return 1
    if failed:
        print(f"FAIL check pin metal: {len(failed)} port rectangles not drawn in full")
        return 1
    print("check pin metal: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
