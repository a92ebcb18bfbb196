import argparse
import collections
import fnmatch
import gzip
import hashlib
import json
import pathlib
import re
import subprocess
import sys

import odb

WORDS = 64  # 64-bit words of random values per net
# um of distance that one more pin on a net is worth. At 1 um, a copy of
# ctrl_ready with 42 loads won over one with a single load on the top
# vehicle, and routing it again left violations that no try cleared.
PIN_COST = 5.0
MASK = (1 << (64 * WORDS)) - 1


def fail(message):
    sys.exit(f"eco patch: FAIL, {message}")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# LIBERTY FUNCTIONS
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "latch": False, "gate": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|ff|latch)\s*\(([^)]*)\)", stripped)
                    if match and match.group(1) == "pin":
                        pin = cell["pins"].setdefault(match.group(2).strip().strip('"'), {})
                        pin_depth = depth
                    elif match and match.group(1) == "ff":
                        cell["ff"] = {"state": [part.strip() for part in match.group(2).split(",")]}
                    elif match and match.group(1) == "latch":
                        cell["latch"] = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                    match = re.match(r"(function|next_state|clocked_on|direction|clock)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match.groups()
                        if key in ("next_state", "clocked_on") and cell["ff"] is not None:
                            cell["ff"][key] = value
                        elif pin is not None and depth == pin_depth + 1:
                            pin[key] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None
    return cells


TOKENS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = [token for token in TOKENS.findall(text)]
    place = [0]

    def peek():
        return tokens[place[0]] if place[0] < len(tokens) else None

    def take():
        place[0] += 1
        return tokens[place[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = either()
            if take() != ")":
                fail(f"liberty function {text}: unbalanced parentheses")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        fail(f"liberty function {text}: unread token {peek()}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def verilog(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], names)} {operator} {verilog(node[2], names)})"


# NETLISTS
# A design is a set of cells (name, master, {pin: net}) and ports
# ({name: net}, directions); nets are integers of that design.
class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.directions = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_names = {}
        self.original = {}

    def finish(self, library, masters):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if masters[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.ports.items():
            if self.directions[port] == "input":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))


def master_pins(db):
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = {term.getName(): term.getIoType() for term in master.getMTerms()
                                         if term.getSigType() not in ("POWER", "GROUND")}
    return masters


def read_database(block):
    design = Netlist()
    numbers = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        numbers[net.getName()] = len(numbers)
        design.net_names[numbers[net.getName()]] = net.getName()
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = numbers[net.getName()] if net is not None else None
        if pins:
            design.cells[plain(inst.getName())] = (inst.getMaster().getName(), pins)
            design.original[plain(inst.getName())] = inst.getName()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        design.ports[bterm.getName()] = numbers[bterm.getNet().getName()]
        design.directions[bterm.getName()] = "input" if bterm.getIoType() == "INPUT" else "output"
    return design


def read_new(netlist, top, masters, work):
    stubs = work / "masters.v"
    with open(stubs, "w") as file:
        for name, pins in masters.items():
            buses = collections.OrderedDict()
            for pin, direction in pins.items():
                base, _, index = pin.partition("[")
                buses.setdefault(base, [direction, []])
                if index:
                    buses[base][1].append(int(index.rstrip("]")))
            ports = []
            for base, (direction, indices) in buses.items():
                kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                width = f"[{max(indices)}:{min(indices)}] " if indices else ""
                ports.append(f"{kind} {width}\\{base} ")
            file.write(f"(* blackbox *) module \\{name} ({', '.join(ports)}); endmodule\n")
    flat = work / "new_flat.json"
    script = (f"read_verilog -lib {stubs}; read_verilog {netlist}; hierarchy -top {top}; "
              f"setattr -mod -unset keep_hierarchy; flatten -noscopeinfo; write_json {flat}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
    module = json.load(open(flat))["modules"][top]
    design = Netlist()
    constants = {"0": -1, "1": -2}
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            names = [pin]
            if len(bits) > 1:
                indices = sorted(int(item[len(pin) + 1:-1]) for item in masters.get(cell["type"], {})
                                 if item.startswith(pin + "["))
                if len(indices) != len(bits):
                    fail(f"cell {name}: bus pin {pin} of {cell['type']} does not match the library")
                names = [f"{pin}[{index}]" for index in indices]
            for pin_name, bit in zip(names, bits):
                pins[pin_name] = constants.get(bit, bit) if bit not in ("x", "z") else None
        design.cells[plain(name)] = (cell["type"], pins)
    for port, item in module["ports"].items():
        bits = item["bits"]
        for index, bit in enumerate(bits):
            name = port if len(bits) == 1 else f"{port}[{index}]"
            design.ports[name] = constants.get(bit, bit)
            design.directions[name] = item["direction"]
    for name, item in module["netnames"].items():
        for index, bit in enumerate(item["bits"]):
            if isinstance(bit, int):
                design.net_names.setdefault(bit, plain(name) if len(item["bits"]) == 1 else f"{plain(name)}[{index}]")
    return design


# SIMULATION
# Both netlists are simulated on the same random values of their common
# leaves, so that a net of one is found in the other by its values.
def random_value(name):
    seed = hashlib.sha256(name.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < 64 * WORDS - 256:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little")
        counter += 1
    return value & MASK


class Model:
    def __init__(self, design, library, masters, held, blocks):
        self.design = design
        self.library = library
        self.masters = masters
        self.held = held
        self.blocks = blocks
        self.values = {-1: 0, -2: MASK}
        self.registers = {}  # register name -> cell name
        self.leaves = {}

    def kind(self, master):
        cell = self.library.get(master)
        if cell is None or master in self.blocks:
            return "macro"
        if cell["gate"]:
            return "gate"
        if cell["ff"] is not None:
            return "register"
        if cell["latch"]:
            return "latch"
        return "logic"

    def value(self, net, leaf_names):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell_name, pin = source
            if cell_name == "":
                self.values[current] = 0 if pin in self.held else random_value("port " + pin)
                stack.pop()
                continue
            master, pins = self.design.cells[cell_name]
            kind = self.kind(master)
            if kind != "logic":
                self.values[current] = self.leaf_value(cell_name, master, pin, kind, leaf_names)
                stack.pop()
                continue
            function = self.library[master]["pins"][pin].get("function")
            if function is None:
                fail(f"{master}/{pin} has no function")
            node = parsed(function)
            inputs = {name: pins.get(name) for name in names_in(node)}
            missing = [net for net in inputs.values() if net is not None and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {name: (self.values[net] if net is not None else 0) for name, net in inputs.items()}
            self.values[current] = evaluate(node, values)
            stack.pop()
        return self.values[net]

    def leaf_value(self, cell_name, master, pin, kind, leaf_names):
        if kind == "register":
            state = self.library[master]["ff"]["state"]
            stored = random_value("register " + leaf_names.get(cell_name, cell_name))
            values = {state[0]: stored, state[1]: MASK ^ stored}
            return evaluate(parsed(self.library[master]["pins"][pin]["function"]), values)
        return random_value(f"{kind} {cell_name} {pin}")

    def next_state(self, cell_name, leaf_names):
        master, pins = self.design.cells[cell_name]
        node = parsed(self.library[master]["ff"]["next_state"])
        values = {name: (self.value(pins[name], leaf_names) if pins.get(name) is not None else 0)
                  for name in names_in(node)}
        return evaluate(node, values)


PARSED = {}


def parsed(text):
    if text not in PARSED:
        PARSED[text] = parse_function(text)
    return PARSED[text]


def names_in(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(part) for part in node[1:]))


def register_base(name):
    return name.split("$")[0]


def anonymous(name):
    return re.fullmatch(r"(.*\.)?_\d+_", name) is not None


# REGISTERS BY NAME
# Registers match by name, less the suffix that synthesis gives their kind of
# flop. Those without a name of their own match by their next state, once the
# named ones are known.
def match_registers(new, old, new_model, old_model, prefix):
    new_registers = [name for name, (master, _) in new.cells.items() if new_model.kind(master) == "register"]
    old_registers = [name for name, (master, _) in old.cells.items()
                     if old_model.kind(master) == "register" and not name.startswith(prefix)]
    old_by_name = {name: name for name in old_registers if not anonymous(name)}
    old_by_base = collections.defaultdict(list)
    for name in old_registers:
        if not anonymous(name):
            old_by_base[register_base(name)].append(name)
    pairs = {}
    for name in new_registers:
        if anonymous(name):
            continue
        if name in old_by_name:
            pairs[name] = name
        elif len(old_by_base.get(register_base(name), [])) == 1:
            pairs[name] = old_by_base[register_base(name)][0]
    return pairs, [name for name in new_registers if name not in pairs], \
        [name for name in old_registers if name not in set(pairs.values())]


class Patch:
    def __init__(self, arguments):
        self.arguments = arguments
        self.work = pathlib.Path(arguments.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.report = open(self.work / "eco_patch.txt", "w")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, arguments.odb)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.masters = master_pins(self.db)
        self.blocks = {master.getName() for lib in self.db.getLibs() for master in lib.getMasters() if master.isBlock()}
        self.old = read_database(self.block)
        self.new = read_new(arguments.netlist, self.block.getName(), self.masters, self.work)
        wanted = {master for master, _ in list(self.old.cells.values()) + list(self.new.cells.values())}
        self.library = read_liberty(arguments.liberty, wanted)
        self.old.finish(self.library, self.masters)
        self.new.finish(self.library, self.masters)
        self.held = set(arguments.hold)

    def say(self, line):
        print("eco patch: " + line)
        self.report.write(line + "\n")

    # MATCHING AND COMPARISON
    def simulate(self):
        self.new_model = Model(self.new, self.library, self.masters, self.held, self.blocks)
        self.old_model = Model(self.old, self.library, self.masters, self.held, self.blocks)
        pairs, new_only, old_only = match_registers(self.new, self.old, self.new_model, self.old_model,
                                                    self.arguments.spare_prefix)
        self.new_leaf = {name: name for name in pairs}
        self.old_leaf = {old: new for new, old in pairs.items()}
        # Registers without a name of their own, by their next state
        waiting = {}
        for name in old_only:
            if anonymous(name):
                waiting.setdefault(self.old_model.next_state(name, self.old_leaf), []).append(name)
        for name in list(new_only):
            if anonymous(name):
                found = waiting.get(self.new_model.next_state(name, self.new_leaf), [])
                if len(found) == 1:
                    self.old_leaf[found[0]] = name
                    self.new_leaf[name] = name
                    pairs[name] = found.pop()
        self.pairs = pairs
        self.new_registers = [name for name in new_only if name not in pairs]
        self.old_only = [name for name in old_only if name not in set(pairs.values())]
        # Values again, now with every matched register on one value
        self.new_model = Model(self.new, self.library, self.masters, self.held, self.blocks)
        self.old_model = Model(self.old, self.library, self.masters, self.held, self.blocks)
        # A new register that no port, macro or clock gate depends on is left
        # out, as the flow leaves out such registers of the release.
        live = self.live_registers()
        for name in self.new_registers:
            if name not in live:
                self.say(f"new register {name} drives nothing and is left out")
        self.new_registers = [name for name in self.new_registers if name in live]
        self.say(f"{len(pairs)} registers matched, {len(self.new_registers)} new, {len(self.old_only)} only in the database")
        for name in self.new_registers:
            self.say(f"new register: {name}")
        if self.old_only:
            fail(f"registers removed by the change are not handled: {self.old_only[:5]}")

    def live_registers(self):
        stack = [net for port, net in self.new.ports.items() if self.new.directions[port] == "output"]
        for name, (master, pins) in self.new.cells.items():
            if self.new_model.kind(master) in ("macro", "gate"):
                stack += [net for pin, net in pins.items() if self.masters[master].get(pin) == "INPUT"]
        seen = set()
        live = set()
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            cell, _ = self.new.driver.get(net, ("", ""))
            if cell == "":
                continue
            master, pins = self.new.cells[cell]
            kind = self.new_model.kind(master)
            if kind in ("macro", "gate"):
                continue
            if kind == "register":
                live.add(cell)
            stack += [item for pin, item in pins.items() if self.masters[master].get(pin) == "INPUT"]
        return live

    def ignored(self, port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in self.arguments.ignore_ports)

    def compare(self):
        # Each sink: (database cell or "" for a port, pin, new net)
        self.sinks = []
        doubtful = []
        for new_name, old_name in self.pairs.items():
            new_net, old_net = self.new.cells[new_name][1]["D"], self.old.cells[old_name][1]["D"]
            if self.new_model.next_state(new_name, self.new_leaf) != self.old_model.next_state(old_name, self.old_leaf):
                self.sinks.append((old_name, "D", new_net))
            elif self.doubtful(new_net):
                doubtful.append((old_name, new_net, old_net))
        for name, (master, pins) in self.new.cells.items():
            kind = self.new_model.kind(master)
            if kind not in ("gate", "macro"):
                continue
            if name not in self.old.cells:
                fail(f"{kind} {name} is not in the database")
            old_pins = self.old.cells[name][1]
            for pin, net in pins.items():
                if self.masters[master].get(pin) != "INPUT" or self.clock_pin(master, pin):
                    continue
                if kind == "gate" and pin not in ("ENA", "SE"):
                    continue
                new_value = self.new_model.value(net, self.new_leaf) if net is not None else 0
                old_net = old_pins.get(pin)
                old_value = self.old_model.value(old_net, self.old_leaf) if old_net is not None else 0
                if new_value != old_value:
                    self.sinks.append((name, pin, net))
        for port, net in self.new.ports.items():
            if self.new.directions[port] != "output" or self.ignored(port):
                continue
            if self.new_model.value(net, self.new_leaf) != self.old_model.value(self.old.ports[port], self.old_leaf):
                self.sinks.append(("", port, net))
        # Random values miss a change that shows only in rare cases, inside a
        # 32-bit equality for example. A register whose input random values
        # leave at one value is compared by SAT.
        if doubtful:
            failed = self.equal([(new_net, old_net, False) for _, new_net, old_net in doubtful], "doubtful")
            self.sinks += [(old_name, "D", new_net) for (old_name, new_net, _), bad in zip(doubtful, failed) if bad]
            self.say(f"{len(doubtful)} registers with equal values compared by SAT, {sum(failed)} of them changed")
        for name in self.new_registers:
            self.sinks.append((None, name, self.new.cells[name][1]["D"]))
        for cell, pin, _ in self.sinks:
            self.say(f"changed: {'new register ' + pin if cell is None else (cell + '/' + pin if cell else 'port ' + pin)}")
        if not self.sinks:
            self.say("the netlists agree: nothing to change")

    def doubtful(self, net):
        if net in (-1, -2, None) or self.new_model.value(net, self.new_leaf) not in (0, MASK):
            return False
        cell, pin = self.new.driver.get(net, ("", ""))
        if cell == "":
            return False
        master = self.new.cells[cell][0]
        return self.new_model.kind(master) == "logic" and \
            self.library[master]["pins"][pin].get("function") not in ("0", "1")

    def clock_pin(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return False
        base = pin.split("[")[0]
        return cell["pins"].get(base, {}).get("clock") == "true" or cell["ff"] is not None and \
            cell["ff"].get("clocked_on") == pin

    # KEPT TIE PAIRS
    # A bit that a kept pair of ties sets moves from one tie of its pair to
    # the other: its net keeps every load and changes only its driver.
    def tie_moves(self):
        self.moves = []
        scopes = collections.defaultdict(list)
        for name, (master, pins) in self.new.cells.items():
            cell = self.library.get(master)
            if cell is None or name not in self.old.cells or anonymous(name):
                continue
            outputs = [pin for pin, item in cell["pins"].items() if item.get("function") in ("0", "1")]
            if len(outputs) != 1 or len(pins) != 1:
                continue
            pin = outputs[0]
            new_net, old_net = pins.get(pin), self.old.cells[name][1].get(pin)
            new_loaded = new_net is not None and bool(self.new.loads.get(new_net))
            old_loaded = old_net is not None and bool(self.old.loads.get(old_net))
            if new_loaded != old_loaded:
                scopes[name.rsplit(".", 1)[0] if "." in name else ""].append((name, pin, new_loaded, old_net))
        # The two ties of a pair stand side by side, so each tie that loses its
        # loads pairs with the nearest one that gains them.
        pairs = []
        for scope, ties in scopes.items():
            lost = [tie for tie in ties if not tie[2]]
            gained = [tie for tie in ties if tie[2]]
            if len(lost) != len(gained):
                fail(f"kept ties in {scope} change in a way other than bits moving within their pairs")
            for tie in lost:
                place = self.location(tie[0])
                partner = min(gained, key=lambda other: sum(abs(a - b) for a, b in zip(self.location(other[0]), place)))
                gained.remove(partner)
                pairs.append((tie, partner))
        for (old_tie, old_pin, _, net), (new_tie, new_pin, _, _) in pairs:
            self.old.cells[old_tie][1][old_pin] = None
            self.old.cells[new_tie][1][new_pin] = net
            self.old.driver[net] = (new_tie, new_pin)
            self.moves.append((old_tie, old_pin, new_tie, new_pin, self.old.net_names[net]))
            self.say(f"tie move: net {self.old.net_names[net]} from {old_tie}/{old_pin} to {new_tie}/{new_pin}")

    # CONE OF EACH CHANGED SINK
    # A net of the new cone is cut where the database has a net of the same
    # values (or their complement), else its driver joins the cone.
    def index(self):
        self.by_value = collections.defaultdict(list)
        for net, (cell, _) in self.old.driver.items():
            if cell.startswith(self.arguments.spare_prefix):
                continue
            value = self.old_model.value(net, self.old_leaf)
            if value not in (0, MASK):
                self.by_value[value].append(net)

    def location(self, cell):
        if cell == "":
            return None
        inst = self.block.findInst(self.old.original[cell])
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def net_location(self, net):
        cell, pin = self.old.driver.get(net, ("", ""))
        if cell == "":
            bterm = self.block.findBTerm(pin)
            if bterm is None:
                return None
            box = bterm.getBBox()
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        return self.location(cell)

    # A net that gains a pin is routed again whole, on the ECO's layers only,
    # so a cut or a scan enable prefers a short net with few pins near the
    # place: its cost is the distance to its nearest pin, its half-perimeter
    # and PIN_COST um for each pin. A net with wires above the ECO's top
    # layer would lose them, and is taken only when no other will do.
    def reach(self, net, anchor):
        pins = [self.location(cell) if cell else self.net_location(net) for cell, _ in self.old.loads.get(net, [])]
        pins.append(self.net_location(net))
        pins = [pin for pin in pins if pin is not None]
        if not pins:
            return 0
        xs, ys = [pin[0] for pin in pins], [pin[1] for pin in pins]
        cost = max(xs) - min(xs) + max(ys) - min(ys) + len(pins) * PIN_COST * self.dbu
        if anchor is not None:
            cost += min(abs(pin[0] - anchor[0]) + abs(pin[1] - anchor[1]) for pin in pins)
        if self.above_top(net):
            cost += 10 ** 9
        return cost

    def above_top(self, net):
        wire = self.block.findNet(self.old.net_names[net]).getWire()
        if wire is None or self.arguments.top_layer is None:
            return False
        top = self.db.getTech().findLayer(self.arguments.top_layer).getRoutingLevel()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                layer = item.getTechVia().getTopLayer() if item.getType() == odb.dbShape.TECH_VIA else \
                    item.getVia().getTopLayer() if item.isVia() else item.getTechLayer()
                if layer.getRoutingLevel() > top:
                    return True
        return False

    def walk(self, refused):
        self.cuts = {}
        self.cone = {}
        self.flop_outputs = {}
        self.constants = {}
        for cell, pin, net in self.sinks:
            anchor = self.location(cell) if cell else None
            self.walk_net(net, anchor, refused)

    def walk_net(self, net, anchor, refused):
        if net in self.cuts or net in self.cone or net in self.flop_outputs or net in self.constants:
            return
        if net in (-1, -2) or net is None:
            self.constants[net] = 1 if net == -2 else 0
            return
        source = self.new.driver.get(net)
        if source is None:
            fail(f"new net {self.new.net_names.get(net, net)} has no driver")
        cell, pin = source
        if cell == "":
            self.cuts[net] = (("net", self.old.ports[pin]), False, "port")
            return
        master, pins = self.new.cells[cell]
        kind = self.new_model.kind(master)
        value = self.new_model.value(net, self.new_leaf)
        if kind == "register" and cell in self.new_registers:
            self.flop_outputs[net] = (cell, pin)
            return
        if kind in ("register", "macro", "latch", "gate"):
            old_cell = self.pairs.get(cell, cell) if kind == "register" else cell
            old_pins = self.old.cells[old_cell][1]
            for old_pin, old_net in old_pins.items():
                if self.masters[self.old.cells[old_cell][0]].get(old_pin) != "OUTPUT" or old_net is None:
                    continue
                old_value = self.old_model.value(old_net, self.old_leaf)
                if old_value in (value, MASK ^ value):
                    self.cuts[net] = (("net", old_net), old_value != value, "leaf")
                    return
            if old_pins.get(pin, "none") is None:
                self.cuts[net] = (("pin", old_cell, pin), False, "leaf")
                return
            fail(f"no output of {old_cell} gives the values of {cell}/{pin}")
        # Only a tie is taken as a constant. A net that random values leave at
        # one value, such as a 32-bit equality, joins the cone instead.
        function = self.library[master]["pins"][pin].get("function", "")
        if function in ("0", "1"):
            self.constants[net] = int(function)
            return
        choices = [(old_net, False) for old_net in self.by_value.get(value, [])] + \
                  [(old_net, True) for old_net in self.by_value.get(MASK ^ value, [])]
        choices = [choice for choice in choices if (net, choice[0]) not in refused]
        if choices:
            old_net, inverted = min(choices, key=lambda choice: self.reach(choice[0], anchor)
                                    + choice[1] * PIN_COST * self.dbu)
            self.cuts[net] = (("net", old_net), inverted, "match")
            return
        self.cone[net] = cell
        for pin_name, input_net in pins.items():
            if self.masters[master].get(pin_name) == "INPUT":
                self.walk_net(input_net, anchor, refused)

    # PROOF OF THE CUTS
    # A cut on a net found by its values is proved by SAT in Yosys: the cones
    # of both nets, down to the common leaves, must agree.
    def prove(self):
        matches = [(net, target[1], inverted) for net, (target, inverted, how) in self.cuts.items() if how == "match"]
        if not matches:
            return []
        failed = self.equal(matches, "cuts")
        refused = [(net, target) for (net, target, _), bad in zip(matches, failed) if bad]
        self.say(f"{len(matches)} cuts on nets found by their values, {len(matches) - len(refused)} proved by SAT")
        return refused

    # Proves each pair (new net, database net, inverted) equal over the
    # common leaves; returns for each pair whether it failed.
    def equal(self, matches, module):
        lines = []
        leaves = {}
        written = {}

        def leaf(key):
            if key not in leaves:
                leaves[key] = f"leaf{len(leaves)}"
            return leaves[key]

        def expression(design, model, names, tag, net):
            stack = [net]
            while stack:
                current = stack[-1]
                key = (tag, current)
                if key in written:
                    stack.pop()
                    continue
                wire = f"{tag}{len(written)}"
                source = design.driver.get(current)
                if current in (-1, -2) or source is None:
                    text = "1'b1" if current == -2 else "1'b0"
                elif source[0] == "":
                    text = "1'b0" if source[1] in self.held else leaf(("port", source[1]))
                else:
                    cell, pin = source
                    master, pins = design.cells[cell]
                    kind = model.kind(master)
                    if kind == "register":
                        state = self.library[master]["ff"]["state"]
                        stored = leaf(("register", names.get(cell, tag + cell)))
                        node = parsed(self.library[master]["pins"][pin]["function"])
                        text = verilog(node, {state[0]: stored, state[1]: f"~{stored}"})
                    elif kind != "logic":
                        text = leaf((kind, cell, pin))
                    else:
                        node = parsed(self.library[master]["pins"][pin]["function"])
                        inputs = {name: pins.get(name) for name in names_in(node)}
                        missing = [item for item in inputs.values() if item is not None and (tag, item) not in written]
                        if missing:
                            stack.extend(missing)
                            continue
                        text = verilog(node, {name: written[(tag, item)] if item is not None else "1'b0"
                                              for name, item in inputs.items()})
                lines.append(f"  wire {wire} = {text};")
                written[key] = wire
                stack.pop()
            return written[(tag, net)]

        checks = []
        for number, (net, target, inverted) in enumerate(matches):
            new_wire = expression(self.new, self.new_model, self.new_leaf, "n", net)
            old_wire = expression(self.old, self.old_model, self.old_leaf, "o", target)
            checks.append(f"  assign check{number} = {new_wire} ^ {'~' if inverted else ''}{old_wire};")
        path = self.work / f"{module}.v"
        with open(path, "w") as file:
            ports = list(leaves.values()) + [f"check{number}" for number in range(len(matches))]
            file.write(f"module {module}({', '.join(ports)});\n")
            for name in leaves.values():
                file.write(f"  input {name};\n")
            for number in range(len(matches)):
                file.write(f"  output check{number};\n")
            file.write("\n".join(lines + checks) + "\nendmodule\n")
        script = f"read_verilog {path}; prep -top {module}; " + \
            "; ".join(f"sat -prove check{number} 0" for number in range(len(matches)))
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", result.stdout)
        if result.returncode or len(verdicts) != len(matches):
            (self.work / f"{module}.log").write_text(result.stdout + result.stderr)
            fail(f"yosys could not prove {path} (log {module}.log): {result.stderr.strip()[-300:]}")
        return ["FAIL" in verdict for verdict in verdicts]

    # MAPPING ONTO THE SPARE KINDS
    # The cone goes to ABC with only the gates that the spare clusters hold.
    def map_cone(self):
        inputs = {}
        lines = []
        wires = {}

        def name_of(net):
            if net in wires:
                return wires[net]
            if net in self.constants:
                return f"1'b{self.constants[net]}"
            if net in self.cuts:
                target, inverted, _ = self.cuts[net]
                key = ("cut",) + target
                if key not in inputs:
                    inputs[key] = f"in{len(inputs)}"
                return f"~{inputs[key]}" if inverted else inputs[key]
            if net in self.flop_outputs:
                key = ("flop",) + self.flop_outputs[net]
                if key not in inputs:
                    inputs[key] = f"in{len(inputs)}"
                return inputs[key]
            return wires.setdefault(net, f"w{len(wires)}")

        for net, cell in self.cone.items():
            master, pins = self.new.cells[cell]
            pin = self.new.driver[net][1]
            node = parsed(self.library[master]["pins"][pin]["function"])
            lines.append(f"  assign {name_of(net)} = {verilog(node, {name: name_of(pins.get(name)) for name in names_in(node)})};")
        outputs = []
        for number, (_, _, net) in enumerate(self.sinks):
            outputs.append(f"out{number}")
            lines.append(f"  assign out{number} = {name_of(net)};")
        self.cone_inputs = {value: key for key, value in inputs.items()}
        path = self.work / "cone.v"
        with open(path, "w") as file:
            file.write(f"module eco_cone({', '.join(list(inputs.values()) + outputs)});\n")
            for name in inputs.values():
                file.write(f"  input {name};\n")
            for name in outputs:
                file.write(f"  output {name};\n")
            for name in wires.values():
                file.write(f"  wire {name};\n")
            file.write("\n".join(lines) + "\nendmodule\n")
        mapped = self.work / "cone_mapped.json"
        script = (f"read_verilog {path}; hierarchy -top eco_cone; proc; opt; techmap; opt; "
                  f"abc -g {self.arguments.abc_gates}; opt_clean; write_json {mapped}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            fail(f"yosys could not map the cone ({path}): {result.stderr.strip()[-300:]}")
        module = json.load(open(mapped))["modules"]["eco_cone"]
        self.bit_of = {}
        for name, item in module["ports"].items():
            self.bit_of[name] = item["bits"][0]
        self.mapped = []
        for name, cell in sorted(module["cells"].items()):
            if cell["type"] not in GATES:
                fail(f"ABC gave {cell['type']}, which is not a spare kind")
            master, pins = GATES[cell["type"]]
            self.mapped.append((master, {pins[pin]: bits[0] for pin, bits in cell["connections"].items()}))
        self.say(f"cone of {len(self.cone)} gates from the new netlist, {len(inputs)} inputs, mapped to "
                 + ", ".join(f"{count} {master}" for master, count in
                             sorted(collections.Counter(master for master, _ in self.mapped).items())))


    # SPARES
    def spares(self):
        free = collections.defaultdict(list)
        excluded = set()
        if self.arguments.exclude and pathlib.Path(self.arguments.exclude).exists():
            excluded = set(open(self.arguments.exclude).read().split())
        for inst in self.block.getInsts():
            if not inst.getName().startswith(self.arguments.spare_prefix) or inst.getName() in excluded:
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if any(iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1 for iterm in outputs):
                continue
            tie_nets = {iterm.getNet().getName() for iterm in inputs if iterm.getNet() is not None}
            if len(tie_nets) != 1 or not next(iter(tie_nets)).endswith("_tie_lo"):
                continue
            box = inst.getBBox()
            free[inst.getMaster().getName()].append((inst.getName(), ((box.xMin() + box.xMax()) // 2,
                                                                       (box.yMin() + box.yMax()) // 2)))
        return free

    def nearest(self, free, master, place, purpose):
        if not free.get(master):
            fail(f"no free spare {master} left for {purpose}")
        choice = min(free[master], key=lambda item: abs(item[1][0] - place[0]) + abs(item[1][1] - place[1]))
        free[master].remove(choice)
        distance = (abs(choice[1][0] - place[0]) + abs(choice[1][1] - place[1])) / self.dbu
        self.say(f"spare {choice[0]} for {purpose}, {distance:.1f} um from its place")
        return choice

    # PLACES AND CHOICE OF SPARES
    # Each new gate or flop goes where the pins it connects to pull it, and
    # takes the nearest free spare of its kind, flops first.
    def assign(self):
        items = [("flop", name) for name in self.new_registers] + [("gate", number) for number in range(len(self.mapped))]
        endpoints = collections.defaultdict(list)
        for number, (master, pins) in enumerate(self.mapped):
            for pin, bit in pins.items():
                endpoints[bit].append(("gate", number))
        fixed = collections.defaultdict(list)
        for name, bit in self.bit_of.items():
            if name.startswith("in"):
                key = self.cone_inputs[name]
                if key[0] == "flop":
                    endpoints[bit].append(("flop", key[1]))
                elif key[1] == "net":
                    fixed[bit].append(self.net_location(key[2]))
                else:
                    fixed[bit].append(self.location(key[2]))
            else:
                cell, pin, _ = self.sinks[int(name[3:])]
                if cell is None:
                    endpoints[bit].append(("flop", pin))
                else:
                    fixed[bit].append(self.location(cell) if cell else self.net_location(self.old.ports[pin]))
        bits_of = collections.defaultdict(set)
        for bit, members in endpoints.items():
            for member in members:
                bits_of[member].add(bit)
        points = [point for places in fixed.values() for point in places if point is not None]
        if not points:
            fail("the change touches no pin of the database")
        middle = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        places = {item: middle for item in items}
        chosen = {}
        free = self.spares()
        order = sorted(items, key=lambda item: (item[0] != "flop", -sum(len(fixed[bit]) for bit in bits_of[item])))
        for item in order:
            for _ in range(20):
                for other in items:
                    if other in chosen:
                        continue
                    pulls = []
                    for bit in bits_of[other]:
                        pulls += [point for point in fixed[bit] if point is not None]
                        pulls += [places[member] for member in endpoints[bit] if member != other]
                    if pulls:
                        places[other] = (sum(x for x, _ in pulls) // len(pulls), sum(y for _, y in pulls) // len(pulls))
            master = "SDFHx1_ASAP7_75t_L" if item[0] == "flop" else self.mapped[item[1]][0]
            purpose = f"new register {item[1]}" if item[0] == "flop" else f"gate {item[1]} ({master})"
            chosen[item] = self.nearest(free, self.arguments.spare_flop if item[0] == "flop" else master,
                                        places[item], purpose)
            places[item] = chosen[item][1]
        self.chosen = chosen
        self.free = free

    # EDITS
    def write_edits(self):
        edits = []
        created = {}

        def new_net(key):
            if key not in created:
                created[key] = f"{self.arguments.net_prefix}{len(created)}"
            return created[key]

        def net_of_bit(bit):
            for name, port_bit in self.bit_of.items():
                if port_bit == bit and name.startswith("in"):
                    key = self.cone_inputs[name]
                    if key[0] == "flop":
                        return new_net(("flop", key[1]))
                    if key[1] == "net":
                        return self.old.net_names[key[2]]
                    if ("pin", key[2], key[3]) not in created:
                        edits.append(f"eco::connect {{{self.old.original[key[2]]}}} {key[3]} "
                                     f"{{{new_net(('pin', key[2], key[3]))}}}")
                    return new_net(("pin", key[2], key[3]))
            if bit in ("0", "1"):
                fail("a constant at an output of the cone is not handled")
            return new_net(("bit", bit))

        for old_tie, old_pin, new_tie, new_pin, net in self.moves:
            edits.append(f"eco::disconnect {{{self.old.original[old_tie]}}} {old_pin}")
            edits.append(f"eco::connect {{{self.old.original[new_tie]}}} {new_pin} {{{net}}}")
        for item, (spare, _) in sorted(self.chosen.items(), key=lambda entry: str(entry[0])):
            edits.append(f"eco::take {{{spare}}}")
        for number, (master, pins) in enumerate(self.mapped):
            spare = self.chosen[("gate", number)][0]
            for pin, bit in sorted(pins.items()):
                edits.append(f"eco::connect {{{spare}}} {pin} {{{net_of_bit(bit)}}}")
        for number, (cell, pin, _) in enumerate(self.sinks):
            net = net_of_bit(self.bit_of[f"out{number}"])
            if cell is None:
                edits.append(f"eco::connect {{{self.chosen[('flop', pin)][0]}}} D {{{net}}}")
            elif cell == "":
                fail(f"a change at output port {pin} is not handled")
            else:
                edits.append(f"eco::connect {{{self.old.original[cell]}}} {pin} {{{net}}}")
        for name in self.new_registers:
            edits += self.flop_edits(name, new_net(("flop", name)))
        for item, (spare, _) in sorted(self.chosen.items(), key=lambda entry: str(entry[0])):
            edits.append(f"eco::keep {{{spare}}}")
        path = self.work / "edits.tcl"
        path.write_text("\n".join(edits) + "\n")
        self.say(f"{len(edits)} edits written to {path}")

    # CLOCK AND SCAN OF A NEW FLOP
    # A connected spare flop is clocked from the nearest leaf of the clock
    # that the new netlist gives its register, and joins the scan chain of
    # the nearest chained flop, ahead of it, through the hold buffer nearest
    # to it.
    def flop_edits(self, name, output):
        spare, place = self.chosen[("flop", name)]
        master, pins = self.new.cells[name]
        clock_pin = self.library[master]["ff"]["clocked_on"]
        cell, pin = self.new.driver[pins[clock_pin]]
        if cell == "":
            root = self.block.findBTerm(pin).getNet()
        else:
            root = self.block.findInst(self.old.original[cell]).findITerm(
                [term for term, direction in self.masters[self.old.cells[cell][0]].items() if direction == "OUTPUT"][0]).getNet()
        leaves = []
        visited = set()
        stack = [(root, 0)]
        while stack:
            net, parity = stack.pop()
            if net.getName() in visited:
                continue
            visited.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load_master = iterm.getInst().getMaster().getName()
                library = self.library.get(load_master)
                if library is None:
                    continue
                if library["ff"] is not None and library["ff"].get("clocked_on") == iterm.getMTerm().getName():
                    if parity == 0:
                        driver = net.getFirstOutput()
                        box = driver.getInst().getBBox() if driver is not None else None
                        if box is not None:
                            leaves.append((net, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
                    continue
                outputs = [term for term, item in library["pins"].items() if item.get("function")]
                if library["ff"] is None and not library["gate"] and len(outputs) == 1:
                    function = library["pins"][outputs[0]]["function"].replace(" ", "")
                    if function in (iterm.getMTerm().getName(), "!" + iterm.getMTerm().getName(),
                                    "(" + iterm.getMTerm().getName() + ")", "(!" + iterm.getMTerm().getName() + ")"):
                        next_net = iterm.getInst().findITerm(outputs[0]).getNet()
                        if next_net is not None:
                            stack.append((next_net, parity ^ function.count("!")))
        if not leaves:
            fail(f"no leaf of the clock at {cell or 'port'} {pin} for register {name}")
        leaf, leaf_place = min(leaves, key=lambda item: abs(item[1][0] - place[0]) + abs(item[1][1] - place[1]))
        self.say(f"register {name} on spare {spare}, clocked from leaf {leaf.getName()} "
                 f"{(abs(leaf_place[0] - place[0]) + abs(leaf_place[1] - place[1])) / self.dbu:.1f} um away")
        chained = []
        for inst in self.block.getInsts():
            if inst.getName().startswith(self.arguments.spare_prefix):
                continue
            scan_in = inst.findITerm("SI")
            if scan_in is None or scan_in.getNet() is None or inst.findITerm("SE") is None:
                continue
            box = inst.getBBox()
            chained.append((inst, abs((box.xMin() + box.xMax()) // 2 - place[0]) + abs((box.yMin() + box.yMax()) // 2 - place[1])))
        chained.sort(key=lambda item: item[1])
        after, distance = chained[0]
        numbers = {name: number for number, name in self.old.net_names.items()}
        enables = {inst.findITerm("SE").getNet().getName() for inst, _ in chained[:20]}
        enable = min(enables, key=lambda name: self.reach(numbers[name], place))
        hold, _ = self.nearest(self.free, self.arguments.spare_hold, place, f"the scan path of {name}")
        scan = f"{output}_scan"
        self.say(f"register {name} joins the scan chain ahead of {after.getName()}, {distance / self.dbu:.1f} um away")
        return [
            f"eco::connect {{{spare}}} QN {{{output}}}",
            f"eco::connect {{{spare}}} CLK {{{leaf.getName()}}}",
            f"eco::connect {{{spare}}} SE {{{enable}}}",
            f"eco::connect {{{spare}}} SI {{{after.findITerm('SI').getNet().getName()}}}",
            f"eco::take {{{hold}}}",
            f"eco::connect {{{hold}}} A {{{output}}}",
            f"eco::connect {{{hold}}} Y {{{scan}}}",
            f"eco::connect {{{after.getName()}}} SI {{{scan}}}",
            f"eco::keep {{{hold}}}",
        ]



# ABC's gates and the spare masters that take them, with their pins
GATES = {
    "$_NOT_": ("INVx1_ASAP7_75t_R", {"A": "A", "Y": "Y"}),
    "$_BUF_": ("BUFx2_ASAP7_75t_L", {"A": "A", "Y": "Y"}),
    "$_NAND_": ("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "B", "Y": "Y"}),
    "$_NOR_": ("NOR2x1_ASAP7_75t_R", {"A": "A", "B": "B", "Y": "Y"}),
    "$_XOR_": ("XOR2x2_ASAP7_75t_R", {"A": "A", "B": "B", "Y": "Y"}),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2", "Y": "Y"}),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore-ports", nargs="*", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--spare-hold", default="HB4xp67_ASAP7_75t_R")
    parser.add_argument("--abc-gates", default="NAND,NOR,XOR,OAI4")
    parser.add_argument("--net-prefix", default="eco_net_")
    parser.add_argument("--exclude", help="file of spares not to use")
    parser.add_argument("--top-layer", help="highest layer that the ECO routes on")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])
    sys.setrecursionlimit(100000)

    patch = Patch(arguments)
    patch.tie_moves()
    patch.simulate()
    patch.index()
    patch.compare()
    if not patch.sinks:
        (patch.work / "edits.tcl").write_text("\n".join(
            f"eco::disconnect {{{patch.old.original[old]}}} {old_pin}\neco::connect {{{patch.old.original[new]}}} {new_pin} {{{net}}}"
            for old, old_pin, new, new_pin, net in patch.moves) + "\n")
        return
    refused = set()
    for _ in range(5):
        patch.walk(refused)
        failed = patch.prove()
        if not failed:
            break
        refused |= set(failed)
    else:
        fail("cuts still unproved after five rounds")
    patch.map_cone()
    patch.assign()
    patch.write_edits()


main()
