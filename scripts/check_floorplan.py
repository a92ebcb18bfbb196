#!/usr/bin/env python3
import argparse
import bisect
import collections
import math
import os
import re
import statistics
import sys

import odb

# TARGETS
UTILIZATION_PCT = 53.0
# The target holds on the final layout. Cells only grow after placement (by
# 3.4 points of the core from placement to the routed partition of engine 7),
# so the placed design gets a band that far below the target.
UTILIZATION_BAND_PCT = {"placed": (49.0, 54.0), "final": (52.0, 54.0)}
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
CLOCK_PIN_TOLERANCE_UM = 5.0
PARTITION_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 20.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_FREE_BELOW = "M8"
SCAN_PORTS = {"ltj_engine": 4, "saltpan_ltj": 8}
SPARE_PREFIX = "spare_"
SPARE_KINDS = ["inv0", "inv1", "nand2", "nor2", "oai22", "xor2", "buf", "hold", "flop", "tie"]
SPARE_PITCH_UM = {"ltj_engine": 20.0, "saltpan_ltj": 25.0}

# Utilization counts the netlist's cells (with the clock tree, repair and
# hold buffers the flow adds) and the macros over the core. Taps are set by
# the row rule and fill and decap take whatever space is left, so they are
# left out, as in the outline's derivation.
UTILIZATION_KINDS = {"CORE": "cells", "CORE_TIEHIGH": "cells", "CORE_TIELOW": "cells",
                     "CORE_WELLTAP": "taps", "CORE_SPACER": "fill"}

failures = []
notes = []


def judge(ok, text):
    (notes if ok else failures).append(("pass " if ok else "FAIL ") + text)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??[:+]?=\s*(.*?)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_flop(master):
    return master.isCore() and master.isSequential() and not master.getName().startswith(("ICG", "DLL", "DHL"))


# A spare cell stays out of the chains until an ECO connects it. It counts
# as unconnected while every signal pin is open or on a net of the prefix,
# which is its cluster's tie net.
def unconnected_spare(inst):
    if not inst.getName().startswith(SPARE_PREFIX):
        return False
    for pin in inst.getITerms():
        net = pin.getNet()
        if pin.getMTerm().getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if not net.getName().startswith(SPARE_PREFIX):
            return False
    return True


def check_common(block, config, level):
    top_layer = PARTITION_TOP_LAYER if level == "ltj_engine" else TOP_TOP_LAYER
    judge(config.get("MAX_ROUTING_LAYER") == top_layer, f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, target {top_layer}")

    flops, spares = [], []
    for inst in block.getInsts():
        if is_flop(inst.getMaster()):
            (spares if unconnected_spare(inst) else flops).append(inst)
    connected = [inst for inst in flops if inst.getName().startswith(SPARE_PREFIX)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    judge(flops and not plain, f"{len(flops)} flip-flops with {len(connected)} connected spares, {len(plain)} without scan "
          f"(first: {plain[:3]}); {len(spares)} unconnected spare flip-flops left out")

    scan_enable = block.findBTerm("scan_en")
    unconnected = []
    for inst in flops + [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]:
        pin = inst.findITerm("SE")
        if pin is None or pin.getNet() is None:
            unconnected.append(inst.getName())
    judge(scan_enable is not None, "port scan_en exists")
    judge(not unconnected, f"scan enable reaches every scan flop and clock gate ({len(unconnected)} missing, first: {unconnected[:3]})")

    ports_in = [term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())]
    ports_out = [term for term in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", term.getName())]
    judge(len(ports_in) == len(ports_out) == SCAN_PORTS[level], f"{len(ports_in)} scan inputs and {len(ports_out)} outputs, target {SCAN_PORTS[level]}")

    # Chains
    lengths = [trace_chain(term) for term in sorted(ports_in, key=lambda term: term.getName())]
    for term, length in zip(sorted(ports_in, key=lambda term: term.getName()), lengths):
        judge(length is not None, f"chain from {term.getName()} reaches a scan output ({length} flip-flops)")
    own = [length for length in lengths if length]
    if own:
        judge(max(own) - min(own) <= max(1, 0.05 * max(own)), f"chain lengths {min(own)} to {max(own)} within 5%")
    judge(sum(length or 0 for length in lengths) >= len(flops), f"chains hold {sum(length or 0 for length in lengths)} of {len(flops)} flip-flops")
    return flops


def trace_chain(term):
    net, length, seen = term.getNet(), 0, set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        found = chain_loads(net)
        if len(found) != 1:
            return None
        step = found[0]
        if step == "scan_out":
            return length
        if isinstance(step, odb.dbInst) and step.getMaster().getName().startswith("SDF"):
            length += 1
        output = step if isinstance(step, odb.dbITerm) else next(
            (pin for pin in step.getITerms() if pin.getMTerm().getName() in ("QN", "Q") and pin.getNet() is not None), None)
        net = output.getNet() if output is not None else None
    return None


# Port, repair and hold buffers (and inverter pairs) may sit in a link, and a
# flop's output may also feed functional loads through them, so the next
# element is searched through every buffer and inverter the net drives.
def chain_loads(net):
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(other.getName().startswith("scan_out") for other in net.getBTerms()):
            found.append("scan_out")
        for pin in net.getITerms():
            master, port = pin.getInst().getMaster().getName(), pin.getMTerm().getName()
            if port == "SI" and master.startswith("SDF"):
                found.append(pin.getInst())
            elif port == "D" and master.startswith("DLL"):
                found.append(pin.getInst())
            elif master == "ltj_engine" and port.startswith("scan_in"):
                found.append(pin.getInst().findITerm(port.replace("scan_in", "scan_out")))
            elif port == "A" and master.startswith(("BUF", "HB", "INV")):
                output = pin.getInst().findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, box.getTechLayer().getName())


def check_engine(block, config, stage):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    core_width, core_height = um(block, core.dx()), um(block, core.dy())
    judge(abs(height / width - ASPECT) <= ASPECT_TOLERANCE,
          f"outline {width:.3f} x {height:.3f} um, aspect {height / width:.3f} (core {core_width:.3f} x {core_height:.3f} um, "
          f"{core_height / core_width:.3f}), target {ASPECT} taller than wide")

    # Utilization
    core_area = core_width * core_height
    areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        kind = "macros" if master.isBlock() else UTILIZATION_KINDS.get(master.getType())
        if kind is None:
            unknown.append(f"{inst.getName()} ({master.getType()})")
            continue
        areas[kind] += area
    judge(not unknown, f"every cell counted or left out of utilization ({len(unknown)} of no known kind, first: {unknown[:3]})")
    utilization = 100 * (areas["cells"] + areas["macros"]) / core_area
    low, high = UTILIZATION_BAND_PCT[stage]
    judge(low <= utilization <= high,
          f"utilization {utilization:.2f}% on the {stage} layout (cells {areas['cells']:.1f} um2, macros {areas['macros']:.1f} um2, "
          f"core {core_area:.1f} um2; left out: taps {areas['taps']:.1f} um2, fill and decap {areas['fill']:.1f} um2), "
          f"band {low:g}% to {high:g}% for the target of {UTILIZATION_PCT:g}%")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = sorted(inst.getName() for inst in macros if inst.getMaster().getName() == "fakeram_256x64")
    stacks = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
    judge(len(banks) == 8 and len(stacks) == 1, f"{len(banks)} trie banks and {len(stacks)} stack macros, target 8 and 1")
    middle_y = (die.yMin() + die.yMax()) / 2
    for inst in macros:
        name, orient = inst.getName(), inst.getOrient()
        box = inst.getBBox()
        lane = re.search(r"lane[^0-9./]*(\d+)", name)
        bank = re.search(r"bank[^0-9./]*(\d+)", name)
        if inst.getMaster().getName() == "fakeram_256x64":
            if not (lane and bank):
                judge(False, f"{name}: lane and bank not found in the instance name")
                continue
            wanted = "MY" if bank[1] == "0" else "R0"
            judge(orient == wanted, f"{name} oriented {orient}, target {wanted}")
            south = (box.yMin() + box.yMax()) / 2 < middle_y
            judge(south == (lane[1] in "01"), f"{name} in the {'south' if south else 'north'} half, lanes 0 and 1 go south")
        else:
            judge(orient == "MY", f"{name} oriented {orient}, target MY (pins east)")
            judge(box.xMin() - core.xMin() <= um(block, 0) + 2 * block.getDbUnitsPerMicron(), f"{name} at the west edge of the core")

    # Pins
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        place = pin_box(term)
        if place is None:
            judge(False, f"pin {term.getName()} is not placed")
            continue
        x, y, layer = place
        on_east = abs(x - die.xMax()) <= block.getDbUnitsPerMicron()
        if term.getName() == "clk":
            judge(on_east and abs(um(block, y - middle_y)) <= CLOCK_PIN_TOLERANCE_UM, f"clk at ({um(block, x):.1f}, {um(block, y):.1f}) um, target middle of the east edge")
        elif not (on_east and y >= middle_y):
            judge(False, f"pin {term.getName()} at ({um(block, x):.1f}, {um(block, y):.1f}) um on {layer}, outside the north half of the east edge")
    judge(True, "pin sides read")


# Each horizontal arm of the spine is a plain channel between a north and a
# south partition of one column. The vertical spine between the columns holds
# the top's logic and macros, so it is measured but not held to the channel
# width.
COLUMNS = {"west": ("u_engine0", "u_engine3"), "east": ("u_engine1", "u_engine2")}


def channel_arms(boxes):
    arms = {}
    for side, (north, south) in COLUMNS.items():
        upper, lower = boxes[north], boxes[south]
        arms[side] = odb.Rect(max(upper.xMin(), lower.xMin()), lower.yMax(), min(upper.xMax(), lower.xMax()), upper.yMin())
    return arms


def check_channels(block, boxes):
    arms = channel_arms(boxes)
    for side, (north, south) in COLUMNS.items():
        upper, lower = boxes[north], boxes[south]
        judge(upper.xMin() == lower.xMin() and upper.xMax() == lower.xMax(),
              f"{north} and {south} stand in one column ({um(block, upper.xMin()):.3f} and {um(block, lower.xMin()):.3f} um)")
        width = um(block, upper.yMin() - lower.yMax())
        judge(0 < width <= CHANNEL_MAX_UM, f"{side} channel {width:.3f} um wide, at most {CHANNEL_MAX_UM:g}")
        arm = arms[side]
        blocks = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and overlaps(inst.getBBox(), arm)]
        judge(not blocks, f"{side} channel plain, {len(blocks)} macros or partitions in it (first: {blocks[:3]})")
    spine = um(block, boxes["u_engine1"].xMin() - boxes["u_engine0"].xMax())
    spine_south = um(block, boxes["u_engine2"].xMin() - boxes["u_engine3"].xMax())
    judge(spine > 0 and spine == spine_south, f"vertical spine {spine:.3f} um wide in the north and {spine_south:.3f} um in the south")


def overlaps(box, area):
    return box.xMin() < area.xMax() and box.xMax() > area.xMin() and box.yMin() < area.yMax() and box.yMax() > area.yMin()


def covers(box, area):
    return box.xMin() <= area.xMin() and box.xMax() >= area.xMax() and box.yMin() <= area.yMin() and box.yMax() >= area.yMax()


# The keep-out is centred on the vertical spine a quarter of the die height
# below the north edge. It takes no cell and no signal wire or via below M8,
# while power straps may cross it. On the routed top every segment, via and
# patch of each signal net is read, and special wires of signal nets too.
def keepout_box(block):
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) // 2
    centre_y = die.yMax() - die.dy() // 4
    half = round(KEEPOUT_UM / 2 * block.getDbUnitsPerMicron())
    return odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half)


def check_keepout(block, stage):
    keepout = keepout_box(block)
    where = (f"({um(block, keepout.xMin()):.3f}, {um(block, keepout.yMin()):.3f}) to "
             f"({um(block, keepout.xMax()):.3f}, {um(block, keepout.yMax()):.3f}) um")
    # one unit of rounding either way
    inner = odb.Rect(keepout.xMin() + 1, keepout.yMin() + 1, keepout.xMax() - 1, keepout.yMax() - 1)

    placement = [b for b in block.getBlockages() if covers(b.getBBox(), inner)]
    judge(bool(placement), f"placement blockage covers the thermal-sensor keep-out {where}")
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if o.getBBox().getTechLayer() is not None and covers(o.getBBox(), inner)}
    judge(all(layer in layers for layer in KEEPOUT_LAYERS), f"routing blockages over the keep-out on {sorted(layers)}, target {KEEPOUT_LAYERS}")
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), inner)]
    judge(not inside, f"{len(inside)} instances inside the keep-out (first: {inside[:3]})")

    # Wires
    free_level = block.getDb().getTech().findLayer(KEEPOUT_FREE_BELOW).getRoutingLevel()
    routed_nets, routed, special = 0, {}, {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            routed_nets += 1
            for layer, box in wire_shapes(wire):
                if layer.getRoutingLevel() < free_level and overlaps(box, inner):
                    routed.setdefault(net.getName(), []).append(layer.getName())
        for swire in net.getSWires():
            for shape in swire.getWires():
                via = (shape.getTechVia() or shape.getBlockVia()) if shape.isVia() else None
                layer = via.getBottomLayer() if via is not None else shape.getTechLayer()
                if layer.getRoutingLevel() < free_level and overlaps(shape, inner):
                    special.setdefault(net.getName(), []).append(layer.getName())
    if stage == "final":
        judge(routed_nets > 0, f"{routed_nets} routed signal nets read")
    shapes = sum(len(found) for found in routed.values())
    judge(not routed, f"{shapes} routed signal shapes below {KEEPOUT_FREE_BELOW} inside the keep-out, on {len(routed)} nets "
          f"of {routed_nets} read (first: {sorted(routed)[:3]}, layers {sorted({layer for found in routed.values() for layer in found})})")
    shapes = sum(len(found) for found in special.values())
    judge(not special, f"{shapes} special signal shapes below {KEEPOUT_FREE_BELOW} inside the keep-out, on {len(special)} nets "
          f"(first: {sorted(special)[:3]})")


# Every segment, via and patch of a routed wire as (layer, box); a via is
# given on its bottom layer. The path iterator of odb skips the patches, and
# the decoder gives no patch offsets in Python, so they are read from the
# wire's own opcode stream (a patch is its opcode and three operands, in the
# order that the decoder meets them).
OPCODE_MASK = 0x1F
OPCODE_RECT = 14


def wire_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point, extension, rule, patches = None, 0, None, None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            point, extension, rule = None, 0, None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            layer = decoder.getLayer()
            reach = max(half_width(layer, rule), extension, values[2] if len(values) > 2 else 0)
            if point is not None:
                yield layer, odb.Rect(min(point[0], values[0]) - reach, min(point[1], values[1]) - reach,
                                      max(point[0], values[0]) + reach, max(point[1], values[1]) + reach)
            point, extension = values[:2], values[2] if len(values) > 2 else 0
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            box = via.getBBox()
            yield via.getBottomLayer(), odb.Rect(point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(), point[1] + box.yMax())
        elif opcode == odb.dbWireDecoder.RECT:
            if patches is None:
                patches = iter([index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT])
            index = next(patches)
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield decoder.getLayer(), odb.Rect(point[0] + min(x1, x2), point[1] + min(y1, y2), point[0] + max(x1, x2), point[1] + max(y1, y2))
        opcode = decoder.next()


def half_width(layer, rule):
    layer_rule = rule.getLayerRule(layer) if rule is not None else None
    return (layer_rule.getWidth() if layer_rule is not None else layer.getWidth()) // 2


def check_top(block, config, stage):
    die = block.getDieArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ltj_engine"]
    judge(len(partitions) == 4, f"{len(partitions)} partitions, target 4")
    wanted = {"u_engine0": "MX", "u_engine1": "R180", "u_engine2": "MY", "u_engine3": "R0"}
    for inst in partitions:
        judge(inst.getOrient() == wanted.get(inst.getName()), f"{inst.getName()} oriented {inst.getOrient()}, target {wanted.get(inst.getName())}")
    boxes = {inst.getName(): inst.getBBox() for inst in partitions}
    if sorted(boxes) == sorted(wanted):
        check_channels(block, boxes)
    else:
        judge(False, f"partitions {sorted(boxes)} found, so the channels were not measured")
    check_keepout(block, stage)

    # Pins
    sides = {"m_axi_": "west", "m_axis_": "east", "s_axil_": "south", "irq": "south", "clk": "south", "rst_n": "south", "ctrl_": "south"}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        place = pin_box(term)
        side = next((value for key, value in sides.items() if term.getName().startswith(key)), None)
        if side is None or place is None:
            continue
        x, y, _ = place
        found = {"west": x <= die.xMin() + 1000, "east": x >= die.xMax() - 1000, "south": y <= die.yMin() + 1000}[side]
        judge(found, f"pin {term.getName()} on the {side} edge")


# SPARE CELLS
# Clusters are named spare_x<column>_y<row>_<kind>, one cell of each kind. A
# square grid of pitch P gives one cluster to each P x P square of the area
# that it serves, so that area over P squared, rounded up, is the least
# count. The area is the partition's core rows outside macros and halos, and
# at the top the rows of the vertical spine outside macros, partitions, halos
# and the keep-out.
def check_spares(block, config, level):
    pitch = SPARE_PITCH_UM[level]
    halo = {}
    for axis in ("X", "Y"):
        value = config.get(f"MACRO_ROWS_HALO_{axis}")
        if value is None:
            raise Unreadable(f"no MACRO_ROWS_HALO_{axis} in the config, so the macro halos are unknown")
        halo[axis] = round(float(value) * block.getDbUnitsPerMicron())
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halos = [odb.Rect(box.xMin() - halo["X"], box.yMin() - halo["Y"], box.xMax() + halo["X"], box.yMax() + halo["Y"])
             for box in (inst.getBBox() for inst in blocks)]
    avoid = {"a macro halo": halos}
    west, east = None, None
    if level == "saltpan_ltj":
        boxes = {inst.getName(): inst.getBBox() for inst in blocks if inst.getMaster().getName() == "ltj_engine"}
        if sorted(boxes) != sorted(name for pair in COLUMNS.values() for name in pair):
            raise Unreadable(f"partitions {sorted(boxes)} found, so the spine is unknown")
        west = max(boxes[name].xMax() for name in COLUMNS["west"])
        east = min(boxes[name].xMin() for name in COLUMNS["east"])
        avoid["the keep-out"] = [keepout_box(block)]
        avoid["a horizontal channel"] = list(channel_arms(boxes).values())
        region = (f"spine rows from x {um(block, west):.3f} to {um(block, east):.3f} um outside macros, partitions, "
                  f"their halos and the keep-out")
    else:
        region = "core rows outside macros and their halos"

    # Row segments of the region
    cuts = halos + avoid.get("the keep-out", [])
    segments, area = [], 0.0
    for row in block.getRows():
        box = row.getBBox()
        spans = [(box.xMin() if west is None else max(box.xMin(), west), box.xMax() if east is None else min(box.xMax(), east))]
        for cut in cuts:
            if cut.yMin() < box.yMax() and cut.yMax() > box.yMin():
                spans = [piece for x0, x1 in spans for piece in ((x0, min(x1, cut.xMin())), (max(x0, cut.xMax()), x1))
                         if piece[1] > piece[0]]
        for x0, x1 in spans:
            segments.append((box.yMin(), box.yMax(), x0, x1))
            area += um(block, x1 - x0) * um(block, box.dy())

    # Clusters
    pattern = re.compile(rf"({SPARE_PREFIX}x(\d+)_y(\d+))_({'|'.join(SPARE_KINDS)})")
    clusters, stray = collections.defaultdict(list), []
    for inst in block.getInsts():
        if inst.getName().startswith(SPARE_PREFIX):
            match = pattern.fullmatch(inst.getName())
            if match:
                clusters[(match[1], int(match[2]), int(match[3]))].append((match[4], inst))
            else:
                stray.append(inst.getName())
    incomplete, unplaced, misplaced, centres, indexed = [], [], collections.defaultdict(list), [], []
    for (name, column, row), members in sorted(clusters.items()):
        kinds = sorted(kind for kind, _ in members)
        if kinds != sorted(SPARE_KINDS):
            missing = [kind for kind in SPARE_KINDS if kind not in kinds]
            doubled = sorted({kind for kind in kinds if kinds.count(kind) > 1})
            incomplete.append(f"{name} without {' '.join(missing) or 'none'}" + (f", two of {' '.join(doubled)}" if doubled else ""))
        placed = [inst.getBBox() for _, inst in members if inst.isPlaced()]
        if len(placed) < len(members):
            unplaced.append(name)
        for where, areas in avoid.items():
            if any(overlaps(box, other) for box in placed for other in areas):
                misplaced[where].append(name)
        if placed:
            centres.append(((min(box.xMin() for box in placed) + max(box.xMax() for box in placed)) / 2,
                            (min(box.yMin() for box in placed) + max(box.yMax() for box in placed)) / 2))
            indexed.append((column, row) + centres[-1])

    needed = math.ceil(area / pitch ** 2)
    judge(len(clusters) >= needed, f"{len(clusters)} spare clusters, at least {needed} for {area:.0f} um2 of {region} "
          f"at a pitch of {pitch:g} um")
    judge(not stray, f"{len(stray)} cells of the prefix {SPARE_PREFIX} outside the cluster naming (first: {stray[:3]})")
    judge(not incomplete, f"{len(incomplete)} spare clusters without one cell of each of the {len(SPARE_KINDS)} kinds "
          f"(first: {incomplete[:2]})")
    judge(not unplaced, f"{len(unplaced)} spare clusters with cells not placed (first: {unplaced[:3]})")
    for where in avoid:
        judge(not misplaced[where], f"{len(misplaced[where])} spare clusters in {where} (first: {misplaced[where][:3]})")

    # Grid points
    # The grid's origin is the median over the clusters of each centre less
    # its column or row times the pitch. Every grid point that lies on a row
    # of the region calls for the cluster of its name.
    if indexed:
        step = pitch * block.getDbUnitsPerMicron()
        origin_x = statistics.median(x - column * step for column, _, x, _ in indexed)
        origin_y = statistics.median(y - row * step for _, row, _, y in indexed)
        called = set()
        for low, high, x0, x1 in segments:
            row = math.ceil((low - origin_y) / step)
            if origin_y + row * step < high:
                columns = range(math.ceil((x0 - origin_x) / step), math.floor((x1 - origin_x) / step) + 1)
                called.update((column, row) for column in columns)
        missing = [f"{SPARE_PREFIX}x{column}_y{row}" for column, row in sorted(called - {key[1:] for key in clusters})]
        judge(not missing, f"{len(missing)} of {len(called)} grid points on the region's rows without their cluster (first: "
              f"{missing[:3]}), grid origin ({um(block, origin_x):.3f}, {um(block, origin_y):.3f}) um from the clusters' names "
              f"and places")
    if not centres or not segments:
        judge(False, f"{len(centres)} placed spare clusters and {len(segments)} row segments, so no distance was measured "
              f"over the {region}")
        return
    distance, x, y = farthest_point(segments, centres)
    judge(um(block, distance) <= pitch, f"largest distance {um(block, distance):.2f} um from a row point, at ({um(block, x):.3f}, "
          f"{um(block, y):.3f}) um, to the nearest spare cluster centre, at most {pitch:g} um, over the {region} "
          f"(points on each row's centre line)")


# Along one row the squared distance to each cluster centre is a parabola in
# x. Their lower envelope is built exactly, and its largest value on a
# segment lies at an end or where the nearest centre changes.
def farthest_point(segments, centres):
    by_row = collections.defaultdict(list)
    for low, high, x0, x1 in segments:
        by_row[(low + high) / 2].append((x0, x1))
    worst = (-1.0, None, None)
    for y, spans in by_row.items():
        nearest = {}
        for x, centre_y in centres:
            nearest[x] = min(nearest.get(x, math.inf), (centre_y - y) ** 2)
        kept, starts = [], []
        for x in sorted(nearest):
            start = -math.inf
            while kept:
                kept_x, kept_c = kept[-1]
                start = (nearest[x] + x * x - kept_c - kept_x * kept_x) / (2 * (x - kept_x))
                if start > starts[-1]:
                    break
                kept.pop()
                starts.pop()
                start = -math.inf
            kept.append((x, nearest[x]))
            starts.append(start)
        for x0, x1 in spans:
            for point in [x0, x1] + [start for start in starts if x0 < start < x1]:
                centre_x, offset = kept[bisect.bisect_right(starts, point) - 1]
                squared = (point - centre_x) ** 2 + offset
                if squared > worst[0]:
                    worst = (squared, point, y)
    return math.sqrt(worst[0]), worst[1], worst[2]


class Unreadable(Exception):
    pass


def load(path, lefs):
    if not os.path.isfile(path):
        raise Unreadable(f"missing database {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            raise Unreadable(f"{path} is a DEF and no LEF was given")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise Unreadable(f"missing LEF {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"no block in {path}")
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ltj_engine", "saltpan_ltj"])
    parser.add_argument("database", help="placed or final odb, or a DEF with --lef")
    parser.add_argument("config", help="the level's flow config.mk")
    parser.add_argument("--final", action="store_true", help="routed layout: utilization band of the target, wires in the keep-out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("-v", action="store_true", help="print the passes too")
    arguments = parser.parse_args()
    stage = "final" if arguments.final else "placed"

    block = load(arguments.database, arguments.lef)
    if not os.path.isfile(arguments.config):
        raise Unreadable(f"missing config {arguments.config}")
    if block.getName() != arguments.level:
        raise Unreadable(f"{arguments.database} holds {block.getName()}, not {arguments.level}")
    config = settings(arguments.config)
    check_common(block, config, arguments.level)
    if arguments.level == "ltj_engine":
        check_engine(block, config, stage)
    else:
        check_top(block, config, stage)
    check_spares(block, config, arguments.level)
    for line in notes + failures:
        if line.startswith("FAIL") or arguments.v:
            print(line)
    print(f"FLOORPLAN {'FAIL' if failures else 'PASS'} {arguments.level} {stage}: {len(notes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except Exception as error:
    print(f"FLOORPLAN FAIL: the check could not run: {error}")
    sys.exit(1)
