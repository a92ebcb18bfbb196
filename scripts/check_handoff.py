#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from pathlib import Path

# VIEWS OF EACH LEVEL
# Routing layers that the abstract must block: the partition routes on M1 to
# M5, the top on M1 to M7 with its power mesh on M8 and M9.
LEVELS = {
    "ltj_engine": {
        "obstructions": ["M1", "M2", "M3", "M4", "M5"],
        "holds": None,
        "extra": [],
    },
    "saltpan_ltj": {
        "obstructions": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"],
        "holds": "ltj_engine",
        "extra": ["htree.tcl", "htree_final_slow.txt", "htree_final_fast.txt"],
    },
}
LIBERTY_CORNERS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
SPEF_CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
ROUTING_LAYER = re.compile(r"^M\d+$")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Miss(Exception):
    pass


def text(path):
    return path.read_text(errors="replace")


# GDS
# Record types: BGNSTR 5, STRNAME 6, ENDSTR 7, elements 8 to 12, 45 and 21,
# SNAME 18.
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}


PARSED = {}


def gds_cells(path):
    if path in PARSED:
        return PARSED[path]
    data = path.read_bytes()
    if data[2:4] != b"\x00\x02":
        raise Miss("no GDS header record")
    cells = {}
    referenced = set()
    name = None
    position = 0
    size = len(data)
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise Miss(f"bad record length {length} at byte {position}")
        if kind == 0x06:
            name = data[position + 4:position + length].rstrip(b"\x00").decode()
            cells[name] = 0
        elif kind == 0x12:
            referenced.add(data[position + 4:position + length].rstrip(b"\x00").decode())
        elif kind in ELEMENTS and name is not None:
            cells[name] += 1
        elif kind == 0x07:
            name = None
        elif kind == 0x04:
            break
        position += length
    else:
        raise Miss("the file ends before ENDLIB")
    PARSED[path] = (cells, referenced)
    return cells, referenced


# Spare instances of a GDS's cell: name (the instance-name property),
# master, placed boundary of the master's cell and orientation. The kit draws
# each cell's boundary on layer 100. Coordinates are in um.
BOUNDARY_LAYER = 100
ORIENTATIONS = {(False, 0): "R0", (True, 0): "MX", (False, 180): "R180", (True, 180): "MY"}


def real8(data):
    sign = -1 if data[0] & 0x80 else 1
    return sign * int.from_bytes(data[1:8], "big") / 2 ** 56 * 16 ** ((data[0] & 0x7F) - 64)


def gds_spares(path, design):
    data = path.read_bytes()
    if data[2:4] != b"\x00\x02":
        raise Miss("no GDS header record")
    scale = None
    boundaries = {}
    placed = []
    name = None
    layer = None
    element = None
    position = 0
    size = len(data)
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise Miss(f"bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x03:
            scale = real8(body[8:16]) * 1e6
        elif kind == 0x06:
            name = body.rstrip(b"\x00").decode()
        elif kind == 0x08:
            element = "boundary"
        elif kind == 0x0A and name == design:
            element = {"reflected": False, "angle": 0.0}
        elif kind == 0x0D and element == "boundary":
            layer = struct.unpack(">h", body)[0]
        elif kind == 0x10 and element == "boundary" and layer == BOUNDARY_LAYER:
            points = struct.unpack(f">{len(body) // 4}i", body)
            boundaries[name] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif isinstance(element, dict):
            if kind == 0x12:
                element["master"] = body.rstrip(b"\x00").decode()
            elif kind == 0x1A:
                element["reflected"] = bool(struct.unpack(">H", body)[0] & 0x8000)
            elif kind == 0x1C:
                element["angle"] = real8(body)
            elif kind == 0x10:
                element["origin"] = struct.unpack(">2i", body[:8])
            elif kind == 0x2C:
                element["instance"] = body.rstrip(b"\x00").decode()
        if kind == 0x11:
            if isinstance(element, dict) and element.get("instance", "").startswith("spare_"):
                placed.append(element)
            element = None
            layer = None
        elif kind == 0x07:
            name = None
        elif kind == 0x04:
            break
        position += length
    else:
        raise Miss("the file ends before ENDLIB")
    if scale is None:
        raise Miss("no UNITS record")

    spares = {}
    for element in placed:
        box = boundaries.get(element["master"])
        if box is None:
            raise Miss(f"cell {element['master']} of {element['instance']} has no boundary on layer {BOUNDARY_LAYER}")
        orientation = ORIENTATIONS.get((element["reflected"], round(element["angle"]) % 360))
        if orientation is None:
            raise Miss(f"{element['instance']} is turned by {element['angle']} degrees")
        corners = []
        for x, y in ((box[0], box[1]), (box[2], box[3])):
            if element["reflected"]:
                y = -y
            if orientation in ("R180", "MY"):
                x, y = -x, -y
            corners.append((x, y))
        x = (min(corner[0] for corner in corners) + element["origin"][0]) * scale
        y = (min(corner[1] for corner in corners) + element["origin"][1]) * scale
        spares[element["instance"]] = (element["master"], x, y, orientation)
    return spares


# The spare list must agree with the layout: every row names an instance of
# the GDS with that master, lower-left corner and orientation, and of the
# netlist with that master, and every spare of either is listed.
def check_spares(path, design, handoff):
    lines = [line.split() for line in text(path).splitlines() if line.strip()]
    if not lines or lines[0] != ["instance", "master", "x_um", "y_um", "orientation"]:
        raise Miss("no column line 'instance master x_um y_um orientation'")
    listed = {}
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != 5 or not fields[0].startswith("spare_"):
            raise Miss(f"line {number} is not a spare row: {' '.join(fields)}")
        listed[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
    if not listed:
        raise Miss("lists no spare")

    gds = handoff / design / f"{design}.gds"
    netlist = handoff / design / f"{design}.v"
    for view in (gds, netlist):
        if not view.is_file():
            raise Miss(f"no {view.name} to compare with")
    placed = gds_spares(gds, design)
    connected = dict((instance, master) for master, instance in
                     re.findall(r"^\s*(\w+)\s+(spare_\w+)\s*\(", text(netlist), re.M))

    misses = []
    for instance, (master, x, y, orientation) in sorted(listed.items()):
        if instance not in placed:
            misses.append(f"{instance} is not in the GDS")
            continue
        gds_master, gds_x, gds_y, gds_orientation = placed[instance]
        if gds_master != master or gds_orientation != orientation or abs(gds_x - x) > 5e-4 or abs(gds_y - y) > 5e-4:
            misses.append(f"{instance} is {gds_master} at {gds_x:.3f} {gds_y:.3f} {gds_orientation} in the GDS, "
                          f"listed as {master} at {x:.3f} {y:.3f} {orientation}")
        if connected.get(instance) != master:
            misses.append(f"{instance} is {connected.get(instance, 'absent')} in the netlist, listed as {master}")
    for instance in sorted((set(placed) | set(connected)) - set(listed)):
        misses.append(f"{instance} is in the layout but not listed")
    if misses:
        raise Miss(f"{len(misses)} disagreements: " + "; ".join(misses[:5]))
    clusters = len({instance.rsplit("_", 1)[0] for instance in listed})
    return f"{len(listed)} spares in {clusters} clusters, as in {gds.name} and {netlist.name}"


# The top's GDS must hold the partition as delivered: its cell has the same
# number of elements as the partition's own GDS.
def check_gds(path, design, level, handoff):
    cells, referenced = gds_cells(path)
    tops = sorted(set(cells) - referenced)
    if tops != [design]:
        raise Miss(f"top cells {tops}, expected [{design}]")
    if not cells[design]:
        raise Miss(f"cell {design} is empty")
    held = level["holds"]
    if held is None:
        return f"top cell {design}, {len(cells)} cells"
    if not cells.get(held):
        raise Miss(f"holds no {held} with a layout")
    own = handoff / held / f"{held}.gds"
    if not own.is_file():
        raise Miss(f"no {own} to compare its {held} with")
    own_cells, _ = gds_cells(own)
    if own_cells.get(held) != cells[held]:
        raise Miss(f"its {held} has {cells[held]} elements and {own} has {own_cells.get(held)}: "
                   f"the top merged another version of the partition")
    return f"top cell {design}, {len(cells)} cells, {held} as in {own.name}"


# LEF
def check_lef(path, design, level):
    lef = text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", lef, re.M)
    if macros != [design]:
        raise Miss(f"macros {macros}, expected [{design}]")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
    if not size:
        raise Miss("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", lef, re.M | re.S)
    if not pins:
        raise Miss("no pins")

    # Supply pins and signal pins on the outline
    misses = []
    sides = {}
    for name, body in pins:
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1) if use else "SIGNAL"
        if name in SUPPLIES:
            if use != SUPPLIES[name] or "PORT" not in body:
                misses.append(f"supply pin {name} is {use} without a port" if "PORT" not in body
                              else f"supply pin {name} is {use}")
            continue
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                x0, y0, x1, y1 = map(float, rect)
                side = ("west" if x0 <= 0 else "east" if x1 >= width else
                        "south" if y0 <= 0 else "north" if y1 >= height else None)
                if side is None:
                    misses.append(f"pin {name} on {layer} lies inside the outline")
                    continue
                sides[(side, layer)] = sides.get((side, layer), 0) + 1
    for supply in SUPPLIES:
        if supply not in [name for name, _ in pins]:
            misses.append(f"no supply pin {supply}")

    # Obstructions
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", lef, re.M | re.S)
    layers = []
    if obstruction:
        layers = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))
                  if ROUTING_LAYER.match(layer)]
    if sorted(set(layers)) != sorted(level["obstructions"]):
        misses.append(f"obstructions on {sorted(set(layers)) or 'no layer'}, expected {level['obstructions']}")
    if misses:
        raise Miss("; ".join(misses))
    placed = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items()))
    blocked = level["obstructions"]
    return f"MACRO {design} {width} x {height}, pins {placed}, VDD and VSS, obstructions {blocked[0]} to {blocked[-1]}"


# LIBERTY
def check_liberty(path, design, corner):
    liberty = text(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', liberty, re.M)
    if cells != [design]:
        raise Miss(f"cells {cells}, expected [{design}]")
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", liberty, re.M))
    if not arcs:
        raise Miss("no timing arc")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty)
    if not voltage or abs(float(voltage.group(1)) - LIBERTY_CORNERS[corner]) > 1e-3:
        raise Miss(f"nominal voltage {voltage.group(1) if voltage else 'missing'}, "
                   f"expected {LIBERTY_CORNERS[corner]} at {corner}")
    # Each input pin or bus carries the limit of the port buffer behind it
    inputs = len(re.findall(r"^\s*direction\s*:\s*input\s*;", liberty, re.M))
    limited = len(re.findall(r"^\s*direction\s*:\s*input\s*;\s*\n\s*max_transition\s*:\s*[\d.]+\s*;", liberty, re.M))
    if not inputs or limited != inputs:
        raise Miss(f"{limited} of {inputs} input pins and buses carry max_transition")
    return f"cell {design}, {arcs} arcs, {voltage.group(1)} V, max_transition on {inputs} inputs"


# NETLIST
def check_netlist(path, design):
    netlist = text(path)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", netlist, re.M)
    if design not in modules:
        raise Miss(f"modules {modules[:5]}, no {design}")
    scan = len(re.findall(r"^\s*SDF\w+\s", netlist, re.M))
    if not scan:
        raise Miss("no scan flop")
    return f"module {design}, {scan} scan flops"


# SPEF
def check_spef(path, design):
    with path.open(errors="replace") as spef:
        head = spef.read(4096)
    found = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    if not found or found.group(1) != design:
        raise Miss(f"DESIGN {found.group(1) if found else 'missing'}, expected {design}")
    return f"DESIGN {design}"


# SDC
def check_sdc(path, design):
    sdc = text(path)
    for number, line in enumerate(sdc.splitlines(), 1):
        if re.search(r"(^|[\s\[;])(source|read_sdc|include)\s", line) or re.search(r"/opt/|::env|\$::", line):
            raise Miss(f"line {number} reaches outside the file: {line.strip()}")
    current = re.findall(r"^\s*current_design\s+(\S+)", sdc, re.M)
    if current and current != [design]:
        raise Miss(f"current_design {current}, expected {design}")
    clocks = re.findall(r"^\s*create_clock\b.*?-name\s+(\S+)", sdc, re.M)
    if not clocks:
        raise Miss("no create_clock")
    return f"current_design {current[0] if current else 'absent'}, clocks {' '.join(clocks)}"


def views(design, level, handoff):
    yield f"{design}.gds", lambda path: check_gds(path, design, level, handoff)
    yield f"{design}.lef", lambda path: check_lef(path, design, level)
    for corner in LIBERTY_CORNERS:
        yield f"{design}_{corner}.lib", lambda path, corner=corner: check_liberty(path, design, corner)
    yield f"{design}.v", lambda path: check_netlist(path, design)
    for corner in SPEF_CORNERS:
        yield f"{design}_{corner}.spef", lambda path: check_spef(path, design)
    for mode in MODES:
        yield f"{design}.{mode}.sdc", lambda path: check_sdc(path, design)
    for name in level["extra"]:
        yield name, lambda path: "present"
    yield f"{design}.spares.txt", lambda path: check_spares(path, design, handoff)


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off views of both levels")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--only", choices=["spares"], help="check only the spare lists")
    arguments = parser.parse_args()

    checked = 0
    missed = 0
    for design, level in LEVELS.items():
        for name, check in views(design, level, arguments.handoff):
            if arguments.only and not name.endswith(f".{arguments.only}.txt"):
                continue
            path = arguments.handoff / design / name
            checked += 1
            try:
                if not path.is_file():
                    raise Miss("missing")
                size = path.stat().st_size
                if not size:
                    raise Miss("empty")
                found = check(path)
                print(f"ok {design}/{name}: {size / 1e6:.2f} MB, {found}")
            except Miss as miss:
                missed += 1
                print(f"MISS {design}/{name}: {miss}")
            except (OSError, UnicodeDecodeError, ValueError, struct.error) as error:
                missed += 1
                print(f"MISS {design}/{name}: unreadable, {error}")
    if missed:
        print(f"handoff check: FAIL, {missed} of {checked} views missing or wrong in {arguments.handoff}")
        return 1
    print(f"handoff check: PASS, {checked} views in {arguments.handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
