#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

# TIE PAIRS
# Bit b of the metal revision is driven by u_tie_high_b or u_tie_low_b of
# ltj_metal_revision. The open tie of each pair stays in the layout, so that a
# change of metal alone can move the bit's net to it.
BITS = 8
TIE_NAME = re.compile(r"u_metal_revision[./]u_tie_(high|low)_(\d+)$")
CELL = {"high": "TIEHI", "low": "TIELO"}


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
    return db, chip.getBlock()


def output_pin(inst):
    pins = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    if len(pins) != 1:
        raise Unreadable(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(pins)} signal outputs, not 1")
    return pins[0]


# The net on a tie's output and the pins that it drives; an open tie drives none
def loads(inst):
    net = output_pin(inst).getNet()
    if net is None:
        return None, []
    pins = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in net.getITerms()
            if pin.getInst() != inst and pin.isInputSignal()]
    pins += [port.getName() for port in net.getBTerms()]
    return net, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's final .odb, or a .def with --lef")
    parser.add_argument("--expect", required=True, type=lambda text: int(text, 0),
                        help="the metal revision that the layout must encode, such as 0 or 0x01")
    parser.add_argument("--lef", action="append", default=[], help="for a DEF: technology LEF first, then cells")
    args = parser.parse_args()

    _, block = load(args.database, args.lef)
    from_def = args.database.endswith(".def")

    ties = {}
    for inst in block.getInsts():
        found = TIE_NAME.search(inst.getName())
        if found:
            ties[(int(found[2]), found[1])] = inst

    if not ties:
        print(f"database {args.database}")
        print("FAIL no tie of ltj_metal_revision in the layout")
        print(f"METAL REVISION FAIL: no tie pairs, revision 0x{args.expect:02X} expected")
        return 1

    failures = []
    passes = []
    extra = sorted(inst.getName() for (bit, _), inst in ties.items() if bit >= BITS)
    if extra:
        failures.append(f"{len(extra)} ties beyond bit {BITS - 1}: {extra[:4]}")

    print(f"database {args.database}")
    print()
    print(f"{'bit':>3}  {'TIEHI at (um)':<20} {'TIELO at (um)':<20} {'net':<32} {'on':<6} value")
    dbu = block.getDbUnitsPerMicron()
    bits = {}
    nets_seen = {}
    for bit in range(BITS):
        pair = {kind: ties.get((bit, kind)) for kind in ("high", "low")}
        places = {}
        for kind, inst in pair.items():
            if inst is None:
                failures.append(f"pair {bit}: {CELL[kind]} missing")
                places[kind] = "missing"
                continue
            master = inst.getMaster().getName()
            if not master.startswith(CELL[kind]):
                failures.append(f"pair {bit}: {inst.getName()} is a {master}, not a {CELL[kind]}")
            if not inst.isPlaced():
                failures.append(f"pair {bit}: {inst.getName()} is not placed")
                places[kind] = "not placed"
            else:
                x, y = inst.getLocation()
                places[kind] = f"{x / dbu:.3f} {y / dbu:.3f}"
            if not from_def and not inst.isDoNotTouch():
                failures.append(f"pair {bit}: {inst.getName()} is not dont_touch")
        if None in pair.values():
            print(f"{bit:>3}  {places['high']:<20} {places['low']:<20} {'-':<32} {'-':<6} unknown")
            continue

        # Side by side: one row, abutting
        high_box = pair["high"].getBBox()
        low_box = pair["low"].getBBox()
        same_row = high_box.yMin() == low_box.yMin() and high_box.yMax() == low_box.yMax()
        abutting = high_box.xMax() == low_box.xMin() or low_box.xMax() == high_box.xMin()
        if not (pair["high"].isPlaced() and pair["low"].isPlaced() and same_row and abutting):
            failures.append(f"pair {bit}: TIEHI at {places['high']} and TIELO at {places['low']} are not side by side")

        # Exactly one tie of the pair drives the bit
        driven = {}
        for kind, inst in pair.items():
            net, pins = loads(inst)
            if pins:
                driven[kind] = (net, pins)
        if len(driven) != 1:
            state = "both" if driven else "neither"
            failures.append(f"pair {bit}: {state} of TIEHI and TIELO drive a load")
            print(f"{bit:>3}  {places['high']:<20} {places['low']:<20} {'-':<32} {state:<6} unknown")
            continue
        kind, (net, pins) = next(iter(driven.items()))
        if net.getName() in nets_seen:
            failures.append(f"pairs {nets_seen[net.getName()]} and {bit} drive one net, {net.getName()}")
        nets_seen[net.getName()] = bit
        bits[bit] = 1 if kind == "high" else 0
        print(f"{bit:>3}  {places['high']:<20} {places['low']:<20} {net.getName():<32} {CELL[kind]:<6} {bits[bit]}")

    print()
    if not failures:
        passes.append(f"{BITS} tie pairs, each side by side, each bit's net on exactly one tie of its pair")
        if from_def:
            print("note: dont_touch is not held in a DEF and was not judged")
        else:
            passes.append("every tie is dont_touch")
    if len(bits) == BITS:
        revision = sum(value << bit for bit, value in bits.items())
        line = f"metal revision 0x{revision:02X}, expected 0x{args.expect:02X}"
        if revision == args.expect:
            passes.append(line)
        else:
            failures.append(line)
    else:
        failures.append(f"metal revision unreadable: {BITS - len(bits)} of {BITS} bits unknown")
    for line in passes:
        print("pass " + line)
    for line in failures:
        print("FAIL " + line)
    verdict = "FAIL" if failures else "PASS"
    print(f"METAL REVISION {verdict}: eight tie pairs side by side, each bit on one tie, "
          f"revision 0x{args.expect:02X} expected")
    return 1 if failures else 0


try:
    sys.exit(main())
except Unreadable as error:
    print(f"METAL REVISION FAIL: the check could not run: {error}")
    sys.exit(1)
except Exception as error:
    print(f"METAL REVISION FAIL: the check could not run: {error!r}")
    sys.exit(1)
