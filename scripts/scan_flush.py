#!/usr/bin/env python3
import argparse
import collections
import pathlib
import random
import re
import subprocess
import sys

PATTERN_BITS = 256  # random bits compared beyond the longest chain
SEED = 20
SPARE_PREFIX = "spare_"


def fail(message):
    sys.exit(f"scan flush: FAIL, {message}")


# NETLIST READING
# The netlists are those that OpenROAD's write_verilog gives: module ports,
# wires, cell instances with named connections, and assigns.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)

Module = collections.namedtuple("Module", "name ports vectors instances assigns")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        elif mark is not None:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.place = 0

    def peek(self):
        return self.tokens[self.place] if self.place < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            fail(f"netlist syntax: expected '{value}', found '{token[1]}' at token {self.place}")
        self.place += 1
        return token[1]

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, vectors):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(vectors)
                if self.take() == "}":
                    return bits
        if kind == "num":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        name = self.take()
        while self.take() != ";":
            pass
        ports, vectors, instances, assigns = [], {}, [], []
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return Module(name, ports, vectors, instances, assigns)
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek()[1] == "[" else None
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                for signal in names:
                    if width:
                        vectors[signal] = width
                    if keyword != "wire":
                        ports.append((signal, keyword, width))
            elif keyword == "assign":
                left = self.expression(vectors)
                self.take("=")
                right = self.expression(vectors)
                self.take(";")
                assigns.append((left, right))
            else:
                instance = self.take()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.expression(vectors)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                instances.append((keyword, instance, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(pathlib.Path(path).read_text()))
        while parser.peek()[0] is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def port_bits(module):
    bits = []
    for name, direction, width in module.ports:
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits += [(f"{name}[{index}]", direction) for index in range(high, low + step, step)]
        else:
            bits.append((name, direction))
    return bits


# FLAT DESIGN
# Nets of every level are joined through the ports of the hierarchical
# instances, so that a chain is followed across the partition boundary.
class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []  # (instance path, master, {pin: net})
        self.modules = modules
        self.top = modules[top]
        self.hierarchy = []  # (instance path, master)
        self.spares = set()  # cell numbers of unconnected spares
        self.flatten(self.top, "")
        self.loads = collections.defaultdict(list)
        for number, (_, _, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if net is not None:
                    self.loads[self.find(net)].append((number, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def bit_net(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(self.bit_net(prefix, target), self.bit_net(prefix, source))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                self.hierarchy.append((path, master))
                for port, _, width in child.ports:
                    bits = connections.get(port, [])
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        inner = [f"{port}[{index}]" for index in range(high, low + step, step)]
                    else:
                        inner = [port]
                    for inner_bit, outer_bit in zip(inner[len(inner) - len(bits):], bits):
                        self.join(f"{path}/{inner_bit}", self.bit_net(prefix, outer_bit))
                self.flatten(child, path + "/")
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = self.bit_net(prefix, bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = self.bit_net(prefix, bit)
                # A spare is unconnected while its pins are open, constant or
                # on nets of the prefix (its cluster's tie net). It is on no
                # chain until an ECO connects it.
                if name.startswith(SPARE_PREFIX) and all(bit.startswith((SPARE_PREFIX, "1'b"))
                                                         for bits in connections.values() for bit in bits):
                    self.spares.add(len(self.cells))
                self.cells.append((path, master, pins))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_lockup(master):
    return master.startswith(("DLL", "DHL"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


# CHAIN TRACE
# From a net, the chain's next element is the one scan input (a scan flop's
# SI, a lockup latch's D, or a scan_out port) that the net reaches through
# buffers and inverters. Anything else is a fault.
def next_stage(design, net, outputs):
    found = []
    pending = [(design.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inversions))
        for number, pin in design.loads.get(net, []):
            path, master, pins = design.cells[number]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", number, inversions))
            elif is_lockup(master) and pin == "D":
                found.append(("lockup", number, inversions))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A" and pins.get("Y"):
                pending.append((design.find(pins["Y"]), inversions + is_inverter(master)))
    return found


def trace_chains(design, label):
    inputs = {}
    outputs = {}
    for bit, direction in port_bits(design.top):
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", bit)
        if match and match.group(1) == "in":
            inputs[int(match.group(2))] = design.find(bit)
        elif match:
            outputs[design.find(bit)] = int(match.group(2))
    if not inputs:
        fail(f"{label} has no scan_in port, so no chain was found")
    if sorted(inputs) != sorted(outputs.values()):
        fail(f"{label} has scan inputs {sorted(inputs)} and scan outputs {sorted(outputs.values())}")

    chains = {}
    owner = {}
    for chain in sorted(inputs):
        flops, lockups, inverters, faults = [], 0, 0, []
        net = inputs[chain]
        end = None
        while True:
            found = next_stage(design, net, outputs)
            if len(found) != 1:
                where = design.cells[flops[-1]][0] if flops else f"scan_in[{chain}]"
                if not found:
                    faults.append(f"broken after {len(flops)} flops, at {where}: its output reaches no scan input")
                else:
                    faults.append(f"forks after {len(flops)} flops, at {where}, into {len(found)} scan inputs")
                break
            kind, target, inversions = found[0]
            inverters += inversions
            if kind == "port":
                end = target
                break
            path, master, pins = design.cells[target]
            if target in owner:
                faults.append(f"{path} is reached a second time (after chain {owner[target]})")
                break
            owner[target] = chain
            if kind == "lockup":
                lockups += 1
                net = pins.get("Q")
            else:
                flops.append(target)
                net = pins.get("QN")
            if net is None:
                faults.append(f"{path} has no output net")
                break
        if end is not None and end != chain:
            faults.append(f"ends at scan_out[{end}]")
        if end is not None and not flops:
            faults.append("holds no flop")
        if inverters % 2:
            faults.append(f"{inverters} inverters in its links, so its inversion differs from the stitching's")
        chains[chain] = {"flops": flops, "lockups": lockups, "inverters": inverters, "faults": faults}

    scan_flops = [number for number, (_, master, _) in enumerate(design.cells)
                  if is_scan_flop(master) and number not in design.spares]
    orphans = [design.cells[number][0] for number in scan_flops if number not in owner]
    return chains, scan_flops, orphans


# Segments of a chain: runs of flops in one hierarchical instance, with the
# partition chain that each run belongs to. Flat cell names hold slashes too,
# so the instance is found among the hierarchical instances.
def segments(design, flops, partition_chains):
    instances = sorted((path for path, _ in design.hierarchy), key=len, reverse=True)
    result = []
    for number in flops:
        path = design.cells[number][0]
        instance = next((name for name in instances if path.startswith(name + "/")), "")
        key = (instance, partition_chains.get(path[len(instance) + 1:]) if instance else None)
        if result and result[-1][0] == key:
            result[-1][1] += 1
        else:
            result.append([key, 1])
    return result


# FAULTS FOR THE SELF-TEST
# Each line of a fault file is: chain, flop position from scan_in, fault.
def apply_faults(text, design, chains, fault_file, top_module):
    faults = []
    for line in pathlib.Path(fault_file).read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if line:
            faults.append((int(line[0]), int(line[1]), line[2]))
    extra = []
    for number, (chain, position, kind) in enumerate(faults):
        if chain not in chains or position >= len(chains[chain]["flops"]):
            fail(f"fault file names chain {chain} position {position}, which the netlist lacks")
        path, master, pins = design.cells[chains[chain]["flops"][position]]
        if any(path.startswith(name + "/") for name, _ in design.hierarchy):
            fail(f"fault file names {path}, which is inside a partition: faults go into the first netlist only")
        instance = path
        escaped = re.escape(instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " ")
        statement = re.compile(rf"(^\s*{re.escape(master)}\s+{escaped}\s*\()(.*?)(\);)", re.S | re.M)
        match = statement.search(text)
        if not match:
            fail(f"fault {kind}: instance {instance} not found in the netlist text")
        body = match.group(2)
        if kind == "cut":
            body = re.sub(r"\.SI\((.*?)\)(?=,|\s*$)", ".SI(1'b0)", body, flags=re.S)
        elif kind == "invert":
            body = re.sub(r"\.SI\((.*?)\)(?=,|\s*$)", rf".SI(scan_fault_{number})", body, flags=re.S)
            source = re.search(r"\.SI\((.*?)\)(?=,|\s*$)", match.group(2), re.S).group(1).strip()
            extra.append(f" wire scan_fault_{number};\n INVx1_ASAP7_75t_R scan_fault_inverter_{number} (.A({source} ),\n    .Y(scan_fault_{number}));\n")
        elif kind == "no_scan_enable":
            body = re.sub(r"\.SE\((.*?)\)(?=,|\s*$)", ".SE(1'b0)", body, flags=re.S)
        else:
            fail(f"unknown fault {kind}")
        text = text[:match.start(2)] + body + text[match.end(2):]
        print(f"fault: chain {chain}, flop {position} ({path}): {kind}")
    if extra:
        module_end = re.compile(rf"(module\s+{top_module}\b.*?)(^endmodule)", re.S | re.M)
        match = module_end.search(text)
        text = text[:match.start(2)] + "".join(extra) + text[match.start(2):]
    return text


# SIMULATION
def cell_models(arguments, work):
    models = work / "cells.v"
    listing = "\n".join(arguments.liberty)
    stamp = work / "cells.list"
    if not models.exists() or not stamp.exists() or stamp.read_text() != listing:
        commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in arguments.liberty)
        result = subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail("yosys could not read the cell libraries")
        stamp.write_text(listing)
    return models


# The kit's clock gate has a statetable that read_liberty leaves out: a
# latch open while CLK is low on ENA or SE, and an AND with CLK.
def clock_gate_models(masters, physical, work):
    path = work / "clock_gates.v"
    text = "".join(f"module {master} ();\nendmodule\n" for master in sorted(physical))
    for master in sorted(masters):
        text += (f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg enable_latch;\n"
                 "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n"
                 "  assign GCLK = CLK & enable_latch;\n"
                 "endmodule\n")
    path.write_text(text)
    return path


def bench(work, top, chains, cycles):
    path = work / "scan_flush_tb.sv"
    path.write_text(f"""module scan_flush_tb;
  logic clk = 0;
  logic [{chains - 1}:0] scan_in;
  logic [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  integer response;

  {top} dut (.clk(clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // shift, with scan_out read after each rising edge
  initial begin
    $readmemb("{work}/stimulus.txt", pattern);
    response = $fopen("{work}/response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #5 clk = 1;
      #5 clk = 0;
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule
""")
    return path


def simulate(arguments, work, netlists, top, chain_count, cycles, clock_gates, physical):
    random.seed(SEED)
    stimulus = [[random.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
    (work / "stimulus.txt").write_text("".join("".join(str(bits[chain]) for chain in reversed(range(chain_count))) + "\n"
                                               for bits in stimulus))
    sources = [str(cell_models(arguments, work)), str(clock_gate_models(clock_gates, physical, work))]
    sources += [str(path) for path in arguments.model] + [str(path) for path in netlists]
    sources.append(str(bench(work, top, chain_count, cycles)))
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_flush_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--output-split", "20000",
               "-CFLAGS", "-O1", "-Mdir", str(build), "-o", "scan_flush"] + sources
    print(f"verilator: building {len(netlists)} netlists, log in {work}/verilator.log")
    with open(work / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator exited with {result.returncode} (log in {work}/verilator.log)")
    (work / "response.txt").unlink(missing_ok=True)
    result = subprocess.run([str(build / "scan_flush"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
                            capture_output=True, text=True, timeout=3600)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the simulation exited with {result.returncode} (log in {work}/simulation.log)")
    lines = (work / "response.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        fail(f"the simulation wrote {len(lines)} of {cycles} response lines")
    response = [[int(line[chain_count - 1 - chain]) for chain in range(chain_count)] for line in lines]
    return stimulus, response


# A bit presented before edge k leaves scan_out after edge k + length - 1
def matches(stimulus, response, chain, length, inverted):
    return all(response[cycle][chain] == stimulus[cycle - length + 1][chain] ^ inverted
               for cycle in range(length - 1, len(response)))


def measure(stimulus, response, chain):
    for length in range(1, len(response) - PATTERN_BITS + 1):
        for inverted in (0, 1):
            if matches(stimulus, response, chain, length, inverted):
                return length, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="top netlist first, then the netlist of each hardened partition")
    parser.add_argument("--liberty", action="append", default=[], help="cell libraries for the models")
    parser.add_argument("--model", action="append", default=[], type=pathlib.Path, help="macro models")
    parser.add_argument("--faults", help="fault file: the netlist is changed by it before the run")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    netlists = [pathlib.Path(path) for path in arguments.netlist]
    for path in netlists + arguments.model + [pathlib.Path(path) for path in arguments.liberty]:
        if not path.exists():
            fail(f"missing input {path}")
    if not arguments.liberty:
        fail("no cell library given")
    modules = read_netlists(netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {netlists[0]}")

    # partitions: their own chains first, to name what the top passes through
    design = Design(modules, arguments.top)
    partition_chains = {}
    for master in sorted({master for _, master in design.hierarchy}):
        partition = Design(modules, master)
        chains, _, _ = trace_chains(partition, master)
        for chain, record in chains.items():
            for number in record["flops"]:
                partition_chains[partition.cells[number][0]] = chain
        for path, other in design.hierarchy:
            if other == master:
                print(f"{path} ({master}): {len(chains)} chains, "
                      f"{'/'.join(str(len(record['flops'])) for record in chains.values())} flops")
    black_boxes = sorted({master for _, master, pins in design.cells if any(pin.startswith("scan_in") for pin in pins)})
    if black_boxes:
        fail(f"{', '.join(black_boxes)} is a black box with scan ports: give its netlist")

    chains, scan_flops, orphans = trace_chains(design, arguments.top)

    if arguments.faults:
        text = netlists[0].read_text()
        text = apply_faults(text, design, chains, arguments.faults, arguments.top)
        changed = arguments.work / f"faulty_{netlists[0].name}"
        changed.write_text(text)
        netlists[0] = changed
        modules = read_netlists(netlists)
        design = Design(modules, arguments.top)
        chains, scan_flops, orphans = trace_chains(design, arguments.top)

    longest = max((len(record["flops"]) for record in chains.values()), default=0)
    cycles = longest + PATTERN_BITS
    clock_gates = {master for _, master, _ in design.cells if master.startswith("ICG")}
    # taps, fill and decap cells have no pins in the netlist and get empty modules
    physical = {master for _, master, pins in design.cells if not pins}
    stimulus, response = simulate(arguments, arguments.work, netlists, arguments.top, len(chains), cycles,
                                  clock_gates, physical)

    # VERDICT
    failures = 0
    spares = sum(is_scan_flop(design.cells[number][1]) for number in design.spares)
    connected = sum(design.cells[number][0].rsplit("/", 1)[-1].startswith(SPARE_PREFIX) for number in scan_flops)
    print(f"{arguments.top}: {len(chains)} chains, {len(scan_flops)} scan flops with {connected} connected spares, "
          f"{spares} unconnected spare flops left out, {cycles} shift cycles")
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverts':>7} {'measured':>13}  segments")
    for chain, record in chains.items():
        length = len(record["flops"])
        inverted = length % 2
        parts = []
        for (instance, part), count in segments(design, record["flops"], partition_chains):
            parts.append(f"{instance} chain {part}: {count}" if instance else f"{arguments.top}: {count}")
        faults = list(record["faults"])
        if faults or not length:
            measured = measure(stimulus, response, chain)
        elif matches(stimulus, response, chain, length, inverted):
            measured = (length, inverted)
        else:
            measured = measure(stimulus, response, chain)
            faults.append("the shifted pattern does not arrive after the chain length with the expected inversion")
        text = "none" if measured[0] is None else f"{measured[0]} {'inv' if measured[1] else 'same'}"
        print(f"{chain:>5} {length:>6} {record['lockups']:>7} {'yes' if inverted else 'no':>7} {text:>13}  {', '.join(parts)}")
        for fault in faults:
            print(f"      chain {chain}: FAULT {fault}")
        failures += bool(faults)

        # top chain c passes through chains 2 (c mod 2) and 2 (c mod 2) + 1 of engine c / 2
        if design.hierarchy and not faults:
            expected = [(f"u_engine{chain // 2}", 2 * (chain % 2)), (f"u_engine{chain // 2}", 2 * (chain % 2) + 1)]
            passed = [key for key, _ in segments(design, record["flops"], partition_chains) if key[0]]
            if passed != expected:
                print(f"      chain {chain}: FAULT passes through {passed}, expected {expected}")
                failures += 1
    if orphans:
        print(f"FAULT {len(orphans)} scan flops are on no chain, first {orphans[:5]}")
        failures += 1
    if failures:
        fail(f"{failures} faults in {arguments.top}")
    print(f"scan flush: PASS, {arguments.top}: {len(chains)} chains, {len(scan_flops)} scan flops, every one shifted, "
          f"{spares} unconnected spare flops left out")


if __name__ == "__main__":
    main()
