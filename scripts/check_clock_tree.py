#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

# TARGETS (ps, at each corner)
INSERTION_MAX = {"clk": 600.0, "ctrl_clk": 715.0}
SKEW_MAX = 100.0
TAP_SPREAD_MAX = 20.0

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MEASURE = os.path.join(ROOT, "scripts", "clock_arrivals.tcl")


class Unreadable(Exception):
    pass


def measure(name, args, database, sdc, spef, libs=(), clock_slew=None):
    """Runs one openroad session on one database and reads its arrival table."""
    for path, what in [(database, "database"), (sdc, "SDC")] + [(lib, "Liberty view") for lib in libs]:
        if not os.path.isfile(path):
            raise Unreadable(f"missing {what} {path}")
    os.makedirs(args.work, exist_ok=True)
    table = os.path.join(args.work, f"{name}_{args.corner}.csv")
    log = os.path.join(args.work, f"{name}_{args.corner}.log")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, CHECK_DB=database, CHECK_SDC=sdc, CHECK_CORNER=args.corner, CHECK_OUT=table,
               CHECK_SPEF=spef or "", CHECK_LIBS=" ".join(libs), CHECK_LEFS=" ".join(args.lef),
               CHECK_PARTITION=args.partition_master)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.pop("SALTPAN_SCAN_FREE", None)
    if clock_slew is not None:
        env["CHECK_CLOCK_SLEW_PS"] = f"{clock_slew:.1f}"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), MEASURE],
                                stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not os.path.isfile(table):
        tail = open(log).read().strip().splitlines()[-3:]
        raise Unreadable(f"the {name} session failed (exit {result.returncode}), log {log}: {' | '.join(tail)}")
    return read_table(table)


def read_table(path):
    header, rows = {}, []
    with open(path) as table:
        lines = table.read().splitlines()
    body = []
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
        else:
            body.append(line)
    for key in ("database", "design", "corner", "parasitics"):
        if key not in header:
            raise Unreadable(f"{path}: no '{key}' line")
    reader = csv.DictReader(body)
    if reader.fieldnames != ["kind", "pin", "master", "clock", "late_ps", "early_ps", "slew_ps"]:
        raise Unreadable(f"{path}: unexpected columns {reader.fieldnames}")
    for number, row in enumerate(reader, start=2):
        if row["kind"] not in ("port", "tap", "register", "macro", "spare"):
            raise Unreadable(f"{path} line {number}: unknown kind {row['kind']}")
        if row["clock"] != "-":
            try:
                row["late"] = float(row["late_ps"])
                row["slew"] = float(row["slew_ps"])
            except ValueError:
                raise Unreadable(f"{path} line {number}: unparsed figures {row}")
        rows.append(row)
    return header, rows


def spread(values):
    return max(values) - min(values)


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failures = []

    def row(self, item, count, low, mean, high, figure, limit, judged=True):
        verdict = "-" if not judged else ("pass" if figure <= limit else "FAIL")
        self.lines.append(f"{item:<44} {count:>7} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {figure:>8.1f} "
                          f"{limit if judged else '':>7} {verdict:>5}")
        if verdict == "FAIL":
            self.failures.append(f"{item}: {figure:.1f} ps, limit {limit:.0f} ps")

    def fail(self, text):
        self.lines.append(f"{text:<44} FAIL")
        self.failures.append(text)


def sinks_of(rows, clock):
    return [row for row in rows if row["kind"] in ("register", "macro") and row["clock"] == clock]


# Unconnected spares are listed apart and are no sinks
def spare_note(rows):
    return f"{sum(row['kind'] == 'spare' for row in rows)} unconnected spare clock pins left out"


def unclocked(rows, verdicts, level):
    missing = [row["pin"] for row in rows if row["kind"] in ("register", "macro", "tap") and row["clock"] == "-"]
    if missing:
        verdicts.fail(f"{level}: {len(missing)} clock pins reached by no clock (first {missing[0]})")


def judge_partition(header, rows, verdicts):
    clock = [row for row in rows if row["kind"] == "port" and row["clock"] == "clk"]
    if len(clock) != 1:
        raise Unreadable("the partition's clk port carries no clock")
    sinks = sinks_of(rows, "clk")
    if not sinks:
        raise Unreadable("no register or macro on clk in the partition")
    unclocked(rows, verdicts, "partition")
    times = [row["late"] - clock[0]["late"] for row in sinks]
    # The partition's own part is judged against the whole limit: both figures
    # only grow once the top's tree is added.
    verdicts.row("partition clk insertion (own tree)", len(times), min(times), sum(times) / len(times), max(times),
                 max(times), INSERTION_MAX["clk"])
    verdicts.row("partition clk skew (own tree)", len(times), min(times), sum(times) / len(times), max(times),
                 spread(times), SKEW_MAX)
    macros = [row["late"] - clock[0]["late"] for row in sinks if row["kind"] == "macro"]
    if macros:
        verdicts.row("  of which SRAM clock pins", len(macros), min(macros), sum(macros) / len(macros), max(macros),
                     spread(macros), SKEW_MAX, judged=False)


def judge_top(top_rows, partition_rows, verdicts, taps):
    # Registers of every partition copy arrive at their tap's time plus their
    # delay from the partition's clk pin.
    port = [row for row in partition_rows if row["kind"] == "port" and row["clock"] == "clk"]
    if len(port) != 1:
        raise Unreadable("the partition's clk port carries no clock")
    internal = [row["late"] - port[0]["late"] for row in sinks_of(partition_rows, "clk")]
    if not internal:
        raise Unreadable("no register or macro on clk in the partition")
    unclocked(partition_rows, verdicts, "partition")
    unclocked(top_rows, verdicts, "top")

    tap_times = [row["late"] for row in taps]
    for row in taps:
        verdicts.row(f"tap {row['pin']} (slew {row['slew']:.0f})", 1, row["late"], row["late"], row["late"],
                     row["late"], 0, judged=False)
    verdicts.row("tap arrival spread", len(taps), min(tap_times), sum(tap_times) / len(tap_times), max(tap_times),
                 spread(tap_times), TAP_SPREAD_MAX)

    top_clk = [row["late"] for row in sinks_of(top_rows, "clk")]
    if not top_clk:
        raise Unreadable("no register or macro of the top on clk")
    low = min(top_clk + [min(tap_times) + min(internal)])
    high = max(top_clk + [max(tap_times) + max(internal)])
    count = len(top_clk) + len(taps) * len(internal)
    mean = (sum(top_clk) + sum(tap for tap in tap_times) * len(internal) + len(taps) * sum(internal)) / count
    verdicts.row("  top's own clk sinks", len(top_clk), min(top_clk), sum(top_clk) / len(top_clk), max(top_clk),
                 spread(top_clk), SKEW_MAX, judged=False)
    verdicts.row("  partition sinks, from their clk pin", len(internal), min(internal),
                 sum(internal) / len(internal), max(internal), spread(internal), SKEW_MAX, judged=False)
    verdicts.row("clk insertion, both levels", count, low, mean, high, high, INSERTION_MAX["clk"])
    verdicts.row("clk skew, both levels", count, low, mean, high, high - low, SKEW_MAX)

    control = [row["late"] for row in sinks_of(top_rows, "ctrl_clk")]
    if not control:
        raise Unreadable("no register on ctrl_clk at the top")
    verdicts.row("ctrl_clk insertion", len(control), min(control), sum(control) / len(control), max(control),
                 max(control), INSERTION_MAX["ctrl_clk"])
    verdicts.row("ctrl_clk skew", len(control), min(control), sum(control) / len(control), max(control),
                 spread(control), SKEW_MAX)
    # Paths between the two clocks are single-cycle, so their leaves count
    # as one set.
    both_low, both_high = min(low, min(control)), max(high, max(control))
    verdicts.row("clk and ctrl_clk together", count + len(control), both_low,
                 (mean * count + sum(control)) / (count + len(control)), both_high, both_high - both_low, SKEW_MAX)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--engine", required=True, help="the partition's .odb, or a .def with --lef")
    parser.add_argument("--engine-sdc", default=os.path.join(ROOT, "constraints", "ltj_engine.func.sdc"))
    parser.add_argument("--engine-spef", default="")
    parser.add_argument("--top", help="the top's .odb or .def; judges both levels")
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints", "saltpan_ltj.func.sdc"))
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--engine-lib", help="the partition's Liberty view of this corner, for the top")
    parser.add_argument("--partition-master", default="ltj_engine")
    parser.add_argument("--lef", action="append", default=[], help="for a DEF: technology LEF first, then cells")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "own_checks"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    verdicts = Verdicts()
    if args.top:
        if not args.engine_lib:
            raise Unreadable("--top needs --engine-lib")
        top_header, top_rows = measure("top", args, args.top, args.top_sdc, args.top_spef, [args.engine_lib])
        taps = [row for row in top_rows if row["kind"] == "tap"]
        if not taps:
            raise Unreadable(f"no {args.partition_master} clk pin in {args.top}")
        if any(row["clock"] == "-" for row in taps):
            raise Unreadable("a partition tap is reached by no clock")
        # The partition is timed with the mean slew that the taps deliver.
        tap_slew = sum(row["slew"] for row in taps) / len(taps)
        engine_header, engine_rows = measure("engine", args, args.engine, args.engine_sdc, args.engine_spef,
                                             clock_slew=tap_slew)
        print(f"top        {top_header['database']} ({top_header['design']}), parasitics {top_header['parasitics']}, "
              f"{spare_note(top_rows)}")
        print(f"partition  {engine_header['database']} ({engine_header['design']}), parasitics "
              f"{engine_header['parasitics']}, clk slew {tap_slew:.1f} ps as at the taps, {spare_note(engine_rows)}")
        judge_top(top_rows, engine_rows, verdicts, taps)
    else:
        engine_header, engine_rows = measure("engine", args, args.engine, args.engine_sdc, args.engine_spef)
        print(f"partition  {engine_header['database']} ({engine_header['design']}), parasitics "
              f"{engine_header['parasitics']}, clk driven as in its SDC, {spare_note(engine_rows)}")
        judge_partition(engine_header, engine_rows, verdicts)

    print(f"corner {args.corner}, propagated clocks, late arrival of the rising source edge with the SDC's derates (ps)")
    print()
    print(f"{'item':<44} {'sinks':>7} {'min':>8} {'mean':>8} {'max':>8} {'figure':>8} {'limit':>7} {'':>5}")
    for line in verdicts.lines:
        print(line)
    print()
    for line in verdicts.failures:
        print("FAIL " + line)
    print(f"CLOCK TREE {'FAIL' if verdicts.failures else 'PASS'} at {args.corner}: "
          f"{len(verdicts.failures)} items over their limits")
    return 1 if verdicts.failures else 0


try:
    sys.exit(main())
except Unreadable as error:
    print(f"CLOCK TREE FAIL: the check could not run: {error}")
    sys.exit(1)
except Exception as error:
    print(f"CLOCK TREE FAIL: the check could not run: {error!r}")
    sys.exit(1)
