#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PERIODS = {"func": {"core_clk": 943.0, "ring_clk": 5000.0}, "shift": {"core_clk": 10000.0, "ring_clk": 10000.0}}
VIEWS = (["vti.gds", "vti.odb", "vti.lef", "vti.v"]
         + [f"vti_{corner}.lib" for corner in CORNERS]
         + [f"vti_{corner}.spef" for corner in CORNERS]
         + [f"vti_{mode}.sdc" for mode in PERIODS])

failures = []


def fail(message):
    print(f"FAIL views: {message}")
    failures.append(message)


def head(path, size=4096):
    with open(path, "rb") as file:
        return file.read(size)


def nominal(text):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, flags=re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, flags=re.M)
    return (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)


def clock_to_output(text):
    """Mean of the first cell_rise entry over every rising_edge arc, in the library's time unit."""
    values = re.findall(r"timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\(\"([\d.]+)", text)
    return sum(float(value) for value in values) / len(values) if values else None


def main():
    views = Path(sys.argv[1])
    platform = Path(os.environ["PLATFORM_DIR"])

    # every view present and not empty
    present = {}
    for name in VIEWS:
        path = views / name
        if not path.exists():
            fail(f"{name} is missing")
        elif path.stat().st_size == 0:
            fail(f"{name} is empty")
        else:
            present[name] = path
            print(f"view {name}: {path.stat().st_size} bytes")

    # layout and netlist
    # A GDS stream opens with a HEADER record (length 6, type 0x0002).
    if "vti.gds" in present and head(present["vti.gds"], 4) != b"\x00\x06\x00\x02":
        fail("vti.gds does not open with a GDS header record")
    if "vti.v" in present and b"module vti (" not in head(present["vti.v"]):
        fail("vti.v does not open with module vti")

    # abstract
    if "vti.lef" in present:
        text = present["vti.lef"].read_text()
        if not re.search(r"^MACRO vti$", text, flags=re.M):
            fail("vti.lef holds no macro vti")
        above = sorted(set(re.findall(r"^\s*LAYER (V7|M8|V8|M9|V9|Pad) ;", text, flags=re.M)))
        if above:
            fail(f"vti.lef names {', '.join(above)}")
        if not re.search(r"^\s*POLYGON( [\d.]+){12} ;", text, flags=re.M):
            fail("vti.lef holds no six-corner obstruction polygon for the L")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = re.search(rf"^  PIN {supply}\n(.*?)^  END {supply}", text, flags=re.M | re.S)
            if not pin or f"USE {use} ;" not in pin.group(1) or set(re.findall(r"LAYER (\w+)", pin.group(1))) != {"M7"}:
                fail(f"vti.lef has no {supply} pin of use {use} on M7 alone")

    # timing models, each of its own corner
    delays = {}
    for corner in CORNERS:
        name = f"vti_{corner}.lib"
        if name not in present:
            continue
        text = present[name].read_text()
        if not re.search(rf"^library \(vti_{corner}\)", text, flags=re.M) or not re.search(r'^\s*cell \("vti"\)', text, flags=re.M):
            fail(f"{name} is not the library vti_{corner} with the cell vti")
        kit = sorted(platform.glob(f"lib/NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_*.lib"))
        if not kit:
            fail(f"no {corner} Liberty of the kit to compare {name} with")
        elif nominal(text) != nominal(kit[0].read_text()):
            fail(f"{name} is at {nominal(text)} (V, C), the kit's {corner} at {nominal(kit[0].read_text())}")
        delays[corner] = clock_to_output(text)
        if delays[corner] is None:
            fail(f"{name} has no clock-to-output arc")
        else:
            print(f"view {name}: mean clock to output {delays[corner]:.1f} ps")
    if all(delays.get(corner) for corner in CORNERS) and not delays["SS"] > delays["TT"] > delays["FF"]:
        fail("clock to output does not fall from SS to TT to FF, so a model holds another corner's figures")

    # parasitics
    for corner in CORNERS:
        name = f"vti_{corner}.spef"
        if name in present:
            start = head(present[name]).decode(errors="replace")
            if not start.startswith("*SPEF") or '*DESIGN "vti"' not in start:
                fail(f"{name} is not a SPEF of vti")

    # constraints stand alone
    for mode, periods in PERIODS.items():
        name = f"vti_{mode}.sdc"
        if name not in present:
            continue
        text = present[name].read_text()
        for line in text.splitlines():
            if re.search(r"(^|;|\[)\s*source\s", line) or "/opt/" in line:
                fail(f"{name} sources or names a tool file: {line.strip()}")
        for clock, period in periods.items():
            found = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", text, flags=re.M)
            if not found or float(found.group(1)) != period:
                fail(f"{name} does not create {clock} at {period:g} ps")

    if failures:
        print(f"check_views: {len(failures)} failures in {views}")
        return 1
    print(f"check_views: {len(present)} views in {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
