import collections
import dataclasses
import itertools

KEY_MASK = 0xFFFFFFFF
LANES = 4
TILE_WORDS = 256
MAX_LEVELS = 4
MAX_SPLIT = 256


class TileOverflow(ValueError):
    pass


# PROGRAM REGISTER

@dataclasses.dataclass(frozen=True)
class Program:
    levels: int
    masks: tuple          # lane mask of each level, unused levels 0
    substitution: tuple   # lane that odd contexts use in place of each lane

    @classmethod
    def decode(cls, value):
        levels = (value & 0x3) + 1
        masks = tuple((value >> (4 + 4 * level)) & 0xF for level in range(MAX_LEVELS))
        substitution = tuple((value >> (20 + 2 * lane)) & 0x3 for lane in range(LANES))
        return cls(levels, masks, substitution)

    def encode(self):
        value = self.levels - 1
        for level, mask in enumerate(self.masks):
            value |= mask << (4 + 4 * level)
        for lane, other in enumerate(self.substitution):
            value |= other << (20 + 2 * lane)
        return value

    def members(self, level):
        return [lane for lane in range(LANES) if self.masks[level] >> lane & 1]

    @property
    def leader(self):
        members = self.members(0)
        if not members:
            raise ValueError("level 0 has no lane")
        return members[0]

    def depth(self, lane, level):
        return sum(self.masks[earlier] >> lane & 1 for earlier in range(level))

    def physical(self, lane, odd):
        return self.substitution[lane] if odd else lane


def effective_split(split):
    split &= 0x1FF
    return min(max(split, 1), MAX_SPLIT)


# NODES AND TILES

def node_word(key, child_start, child_count):
    return (key & KEY_MASK) | (child_start & 0xFFFF) << 32 | (child_count & 0xFFFF) << 48


def node_fields(word):
    return word & KEY_MASK, word >> 32 & 0xFFFF, word >> 48 & 0xFFFF


def child_range(word):
    _, start, count = node_fields(word)
    if count == 0 or start + count > TILE_WORDS:
        return 0, 0
    return start, start + count


def build_lane(tuples, dangling=()):
    """Trie of key tuples in breadth-first order, node 0 the root.

    dangling lists (key, child_start, child_count) nodes placed among the
    first trie level with a child range that the engine treats as empty.
    """
    rows = sorted(set(tuples))
    arity = len(rows[0]) if rows else 1
    nodes = [[0, 0, 0]]
    frontier = [(0, rows)]
    for depth in range(arity):
        next_frontier = []
        for parent, group in frontier:
            children = [(key, list(members))
                        for key, members in itertools.groupby(group, key=lambda row: row[depth])]
            if parent == 0 and depth == 0:
                children.extend((key, None) for key, _, _ in dangling)
                children.sort(key=lambda child: child[0])
                keys = [key for key, _ in children]
                if len(set(keys)) != len(keys):
                    raise ValueError("dangling key repeats a key of the relation")
            start = len(nodes)
            nodes[parent][1] = start
            nodes[parent][2] = len(children)
            for key, members in children:
                if members is None:
                    _, empty_start, empty_count = next(item for item in dangling if item[0] == key)
                    nodes.append([key, empty_start, empty_count])
                else:
                    next_frontier.append((len(nodes), members))
                    nodes.append([key, 0, 0])
        frontier = next_frontier
    if len(nodes) > TILE_WORDS:
        raise TileOverflow(f"{len(nodes) - 1} nodes after the root")
    return [node_word(*node) for node in nodes]


def assemble_tile(lane_nodes):
    """lane_nodes: four node lists (or None for an unused lane) to 256 words."""
    words = [0] * TILE_WORDS
    for lane, nodes in enumerate(lane_nodes):
        for index, node in enumerate(nodes or ()):
            words[index] |= node << (64 * lane)
    return words


def split_tile(words):
    return [[word >> (64 * lane) & (2 ** 64 - 1) for word in words] for lane in range(LANES)]


def decode_lane(nodes, arity):
    """Key tuples held by a lane trie, checking that every child range is sorted."""
    rows = []

    def walk(word, prefix):
        if len(prefix) == arity:
            rows.append(tuple(prefix))
            return
        lo, hi = child_range(word)
        keys = [node_fields(nodes[index])[0] for index in range(lo, hi)]
        if any(first >= second for first, second in zip(keys, keys[1:])):
            raise AssertionError("child range not strictly increasing")
        for index in range(lo, hi):
            walk(nodes[index], prefix + [node_fields(nodes[index])[0]])

    walk(nodes[0], [])
    return set(rows)


# LEAPFROG TRIEJOIN

class Cursor:
    __slots__ = ("lane", "lo", "hi", "pos", "key", "child")

    def __init__(self, lane, lo, hi, pos, key, child):
        self.lane = lane
        self.lo = lo
        self.hi = hi
        self.pos = pos
        self.key = key
        self.child = child

    def copy(self):
        return Cursor(self.lane, self.lo, self.hi, self.pos, self.key, self.child)


class Context:
    """One work unit run by one context, following the spec's join algorithm."""

    def __init__(self, lanes, program, odd, trace=None):
        self.lanes = lanes
        self.program = program
        self.odd = odd
        self.trace = trace                      # list of (lane, node) probed, if given
        self.probes = [0] * LANES
        self.tuples = []
        self.empty_opens = collections.Counter()   # levels found empty when opened
        self.open_meets = collections.Counter()    # by level: cursors after the second that meet M unsought

    def probe(self, lane, index):
        physical = self.program.physical(lane, self.odd)
        self.probes[physical] += 1
        if self.trace is not None:
            self.trace.append((physical, index))
        return self.lanes[physical][index]

    def seek(self, cursor, target, strict):
        below = cursor.pos
        step = 1
        above = cursor.hi
        met = None
        while below + step < cursor.hi:
            word = self.probe(cursor.lane, below + step)
            key = node_fields(word)[0]
            if key > target or (key == target and not strict):
                above = below + step
                met = word
                break
            below += step
            step *= 2
        while above - below > 1:
            middle = (below + above) // 2
            word = self.probe(cursor.lane, middle)
            key = node_fields(word)[0]
            if key > target or (key == target and not strict):
                above = middle
                met = word
            else:
                below = middle

        # check against the sorted lane
        nodes = self.lanes[self.program.physical(cursor.lane, self.odd)]
        if above - 1 > cursor.pos:
            previous = node_fields(nodes[above - 1])[0]
            assert previous < target or (previous == target and strict), "seek passed its target"
        if above == cursor.hi:
            return False
        assert met == nodes[above], "seek lost the node that met its target"

        cursor.pos = above
        cursor.key = node_fields(met)[0]
        cursor.child = child_range(met)
        return True

    def run(self, start, count):
        program = self.program
        leader = program.leader
        cursors = [None] * LANES
        stack = []
        bound = [0] * program.levels
        level = 0
        state = "open"
        while True:
            members = program.members(level)
            k = len(members)

            if state == "open":
                ranges = []
                for lane in members:
                    if level == 0 and lane == leader:
                        ranges.append((start, start + count))
                    elif program.depth(lane, level) == 0:
                        ranges.append(child_range(self.lanes[program.physical(lane, self.odd)][0]))
                    else:
                        ranges.append(cursors[lane].child)
                if any(lo >= hi for lo, hi in ranges):
                    self.empty_opens[level] += 1
                    state = "exhausted"
                    continue
                for lane, (lo, hi) in zip(members, ranges):
                    word = self.probe(lane, lo)
                    cursors[lane] = Cursor(lane, lo, hi, lo, node_fields(word)[0], child_range(word))
                maximum = cursors[members[0]].key
                agreed = 1
                pointer = 1 % k
                unchecked = set(range(2, k))
                state = "search"

            if state == "search":
                while agreed < k:
                    cursor = cursors[members[pointer]]
                    if pointer in unchecked:
                        unchecked.discard(pointer)
                        if cursor.key >= maximum:
                            self.open_meets[level] += 1
                    if cursor.key < maximum and not self.seek(cursor, maximum, strict=False):
                        break
                    if cursor.key == maximum:
                        agreed += 1
                    elif cursor.key > maximum:
                        maximum = cursor.key
                        agreed = 1
                    pointer = (pointer + 1) % k
                state = "match" if agreed == k else "exhausted"

            if state == "match":
                bound[level] = maximum
                if level == program.levels - 1:
                    self.tuples.append(sum(key << (32 * index) for index, key in enumerate(bound)))
                    state = "advance"
                else:
                    stack.append(([cursor.copy() if cursor else None for cursor in cursors], pointer))
                    level += 1
                    state = "open"
                    continue

            if state == "advance":
                cursor = cursors[members[pointer]]
                if self.seek(cursor, maximum, strict=True):
                    maximum = cursor.key
                    agreed = 1
                    pointer = (pointer + 1) % k
                    state = "search"
                else:
                    state = "exhausted"
                continue

            if state == "exhausted":
                if level == 0:
                    return
                saved, pointer = stack.pop()
                unchecked = set()
                cursors = saved
                level -= 1
                members = program.members(level)
                maximum = bound[level]
                agreed = len(members)
                state = "advance"


# WORK UNITS, TILES AND JOBS

def work_units(lanes, program, split):
    """Range units (start, count) of the leader lane's root range."""
    lo, hi = child_range(lanes[program.leader][0])
    split = effective_split(split)
    return [(start, min(split, hi - start)) for start in range(lo, hi, split)]


@dataclasses.dataclass
class TileResult:
    tuples: list
    probes: int
    lane_probes: list     # by program lane, as even contexts use them
    units: int
    empty_opens: collections.Counter
    open_meets: collections.Counter


def run_tile(words, program, split, check_substitution=True):
    lanes = split_tile(words)
    tuples = []
    lane_probes = [0] * LANES
    empty_opens = collections.Counter()
    open_meets = collections.Counter()
    units = work_units(lanes, program, split)
    for start, count in units:
        even = Context(lanes, program, odd=False)
        even.run(start, count)
        if check_substitution:
            odd = Context(lanes, program, odd=True)
            odd.run(start, count)
            assert odd.tuples == even.tuples, "substitution changed the tuples"
            moved = [0] * LANES
            for lane in range(LANES):
                moved[program.substitution[lane]] += even.probes[lane]
            assert odd.probes == moved, "substitution changed the probes"
        tuples.extend(even.tuples)
        empty_opens.update(even.empty_opens)
        open_meets.update(even.open_meets)
        lane_probes = [total + add for total, add in zip(lane_probes, even.probes)]
    return TileResult(tuples, sum(lane_probes), lane_probes, len(units), empty_opens, open_meets)


@dataclasses.dataclass
class JobResult:
    tiles: list

    @property
    def tuples(self):
        """Multiset of (tile, tuple) pairs."""
        return sorted((index, value) for index, tile in enumerate(self.tiles) for value in tile.tuples)

    @property
    def probes(self):
        return sum(tile.probes for tile in self.tiles)

    @property
    def lane_probes(self):
        return [sum(tile.lane_probes[lane] for tile in self.tiles) for lane in range(LANES)]

    @property
    def units(self):
        return sum(tile.units for tile in self.tiles)


def run_job(tiles, program, split):
    return JobResult([run_tile(words, program, split) for words in tiles])


# QUERIES AND RELATIONS

@dataclasses.dataclass(frozen=True)
class Atom:
    name: str
    variables: tuple
    lanes: tuple          # first lane in the program, the others hold copies for odd contexts


@dataclasses.dataclass(frozen=True)
class Query:
    variables: tuple
    atoms: tuple

    def program(self):
        masks = [0] * MAX_LEVELS
        substitution = list(range(LANES))
        for atom in self.atoms:
            for variable in atom.variables:
                masks[self.variables.index(variable)] |= 1 << atom.lanes[0]
            if len(atom.lanes) > 1:
                substitution[atom.lanes[0]] = atom.lanes[1]
        return Program(len(self.variables), tuple(masks), tuple(substitution))

    def ordered(self, atom, rows):
        """Rows of an atom with columns in the query's variable order."""
        order = sorted(range(len(atom.variables)), key=lambda column: self.variables.index(atom.variables[column]))
        return {tuple(row[column] for column in order) for row in rows}


class TileBuilder:
    """Relations of one tile, for a slice of the first variable.

    Atoms with the first variable keep the rows of the slice. The others are
    cut by semijoins: "once" keeps rows whose values occur in the sliced
    atoms, "fixpoint" then repeats semijoins over all atoms until nothing
    changes, and "none" keeps every row.
    """

    def __init__(self, query, relations, reduce="fixpoint"):
        if reduce not in ("none", "once", "fixpoint"):
            raise ValueError(reduce)
        self.query = query
        self.relations = relations
        self.reduce = reduce
        self.index = {}
        for atom in query.atoms:
            for column in range(len(atom.variables)):
                groups = collections.defaultdict(list)
                for row in relations[atom.name]:
                    groups[row[column]].append(row)
                self.index[atom.name, column] = groups

    def select(self, atom, column, values):
        groups = self.index[atom.name, column]
        return {row for value in values for row in groups.get(value, ())}

    def first_keys(self):
        first = self.query.variables[0]
        return sorted({row[atom.variables.index(first)]
                       for atom in self.query.atoms if first in atom.variables
                       for row in self.relations[atom.name]})

    def parts(self, first_keys):
        query = self.query
        first = query.variables[0]
        parts = {}
        for atom in query.atoms:
            if first in atom.variables:
                parts[atom.name] = self.select(atom, atom.variables.index(first), first_keys)
        domains = self.domains(parts)
        for atom in query.atoms:
            if atom.name in parts:
                continue
            columns = [column for column, variable in enumerate(atom.variables) if variable in domains]
            if self.reduce == "none" or not columns:
                parts[atom.name] = set(self.relations[atom.name])
                continue
            rows = self.select(atom, columns[0], domains[atom.variables[columns[0]]])
            parts[atom.name] = {row for row in rows
                                if all(row[column] in domains[atom.variables[column]] for column in columns)}
        if self.reduce != "fixpoint":
            return parts
        while True:
            domains = self.domains(parts)
            changed = False
            for atom in query.atoms:
                kept = {row for row in parts[atom.name]
                        if all(row[column] in domains[variable] for column, variable in enumerate(atom.variables))}
                if kept != parts[atom.name]:
                    parts[atom.name] = kept
                    changed = True
            if not changed:
                return parts

    def domains(self, parts):
        domains = {}
        for atom in self.query.atoms:
            if atom.name not in parts:
                continue
            for column, variable in enumerate(atom.variables):
                values = {row[column] for row in parts[atom.name]}
                domains[variable] = values if variable not in domains else domains[variable] & values
        return domains


def build_tile(query, parts, dangling=None):
    """Tile words from the relations of one tile; dangling maps an atom to empty-range nodes."""
    dangling = dangling or {}
    lane_nodes = [None] * LANES
    for atom in query.atoms:
        rows = query.ordered(atom, parts[atom.name])
        for lane in atom.lanes:
            lane_nodes[lane] = build_lane(rows, dangling.get(atom.name, ()))
    return assemble_tile(lane_nodes)


def check_tile(query, words, parts):
    """The tile holds exactly the relations it was built from."""
    lanes = split_tile(words)
    for atom in query.atoms:
        expected = query.ordered(atom, parts[atom.name])
        for lane in atom.lanes:
            if decode_lane(lanes[lane], len(atom.variables)) != expected:
                raise AssertionError(f"lane {lane} does not hold {atom.name}")


# BRUTE-FORCE JOIN

def brute_force_join(query, relations):
    """Nested-loop join over the atoms in turn, each probed by its already bound variables."""
    indexes = []
    bound = set()
    for atom in query.atoms:
        columns = [column for column, variable in enumerate(atom.variables) if variable in bound]
        index = collections.defaultdict(list)
        for row in relations[atom.name]:
            index[tuple(row[column] for column in columns)].append(row)
        indexes.append((atom, columns, index))
        bound.update(atom.variables)
    if bound != set(query.variables):
        raise ValueError("a query variable is in no atom")

    results = []

    def extend(position, binding):
        if position == len(indexes):
            results.append(sum(binding[variable] << (32 * level) for level, variable in enumerate(query.variables)))
            return
        atom, columns, index = indexes[position]
        for row in index.get(tuple(binding[atom.variables[column]] for column in columns), ()):
            extended = dict(binding)
            extended.update(zip(atom.variables, row))
            extend(position + 1, extended)

    extend(0, {})
    return collections.Counter(results)


def check_job(query, relations, result, first_slices):
    """The job's tuples equal the brute-force join, and each tile holds only its own slice."""
    found = collections.Counter(value for _, value in result.tuples)
    expected = brute_force_join(query, relations)
    if found != expected:
        missing = expected - found
        extra = found - expected
        raise AssertionError(f"join differs from brute force: {len(missing)} missing, {len(extra)} extra")
    for tile, value in result.tuples:
        if value & KEY_MASK not in first_slices[tile]:
            raise AssertionError(f"tile {tile} gave a tuple outside its slice")
    return sum(expected.values())
