import random
import unittest

import gen_cases
import ltj_model as model


def lane_of(keys):
    """One flat lane: the root over keys at nodes 1 and up."""
    return model.build_lane([(key,) for key in keys])


def seek_trace(keys, pos, target, strict):
    lanes = [lane_of(keys)] + [[0]] * 3
    program = model.Program(1, (1, 0, 0, 0), (0, 1, 2, 3))
    trace = []
    context = model.Context(lanes, program, odd=False, trace=trace)
    cursor = model.Cursor(0, 1, len(keys) + 1, pos, keys[pos - 1], (0, 0))
    found = context.seek(cursor, target, strict)
    return [index for _, index in trace], cursor.pos if found else None


class ProgramTest(unittest.TestCase):
    def test_triangle_register(self):
        program = gen_cases.TRIANGLE.program()
        self.assertEqual(program.encode(), 0x0EC06352)
        self.assertEqual(model.Program.decode(0x0EC06352), program)
        self.assertEqual(program.leader, 0)
        self.assertEqual([program.depth(lane, 2) for lane in range(4)], [2, 1, 1, 0])

    def test_four_cycle_register(self):
        program = gen_cases.FOUR_CYCLE.program()
        self.assertEqual(program.encode(), 0x0E4C6393)
        self.assertEqual(program.substitution, (0, 1, 2, 3))

    def test_split_register(self):
        self.assertEqual(model.effective_split(0), 1)
        self.assertEqual(model.effective_split(300), 256)
        self.assertEqual(model.effective_split(0x200 | 3), 3)


class SeekTest(unittest.TestCase):
    keys = [10, 20, 30, 40, 50, 60, 70, 80, 90, 100]

    def test_gallop_then_halves(self):
        self.assertEqual(seek_trace(self.keys, 1, 75, strict=False), ([2, 4, 8, 6, 7], 8))

    def test_strict_passes_equal_key(self):
        self.assertEqual(seek_trace(self.keys, 1, 80, strict=True), ([2, 4, 8, 9], 9))
        self.assertEqual(seek_trace(self.keys, 1, 80, strict=False), ([2, 4, 8, 6, 7], 8))

    def test_run_off_end(self):
        self.assertEqual(seek_trace(self.keys, 1, 200, strict=False), ([2, 4, 8, 9, 10], None))

    def test_last_node_takes_no_probe(self):
        self.assertEqual(seek_trace(self.keys, 10, 5, strict=False), ([], None))

    def test_top_key(self):
        keys = [1, model.KEY_MASK]
        self.assertEqual(seek_trace(keys, 1, model.KEY_MASK, strict=False), ([2], 2))
        self.assertEqual(seek_trace(keys, 2, model.KEY_MASK, strict=True), ([], None))


class FormatTest(unittest.TestCase):
    def test_lane_layout(self):
        lane = model.build_lane({(1, 2), (1, 3), (4, 5)})
        self.assertEqual([model.node_fields(word) for word in lane], [
            (0, 1, 2), (1, 3, 2), (4, 5, 1), (2, 0, 0), (3, 0, 0), (5, 0, 0)])
        self.assertEqual(lane[1], 0x0002_0003_00000001)

    def test_tile_word_lanes(self):
        words = model.assemble_tile([[1], [2], [3], [4]])
        self.assertEqual(words[0], 1 | 2 << 64 | 3 << 128 | 4 << 192)

    def test_empty_ranges(self):
        self.assertEqual(model.child_range(model.node_word(7, 5, 0)), (0, 0))
        self.assertEqual(model.child_range(model.node_word(7, 0xF0, 0x20)), (0, 0))
        self.assertEqual(model.child_range(model.node_word(7, 0xF0, 0x10)), (0xF0, 0x100))

    def test_units(self):
        lanes = [lane_of(list(range(10, 17)))] + [[0]] * 3
        program = gen_cases.TRIANGLE.program()
        self.assertEqual(model.work_units(lanes, program, 3), [(1, 3), (4, 3), (7, 1)])
        lanes[0] = [model.node_word(0, 1, 0)]
        self.assertEqual(model.work_units(lanes, program, 3), [])

    def test_overflow(self):
        with self.assertRaises(model.TileOverflow):
            model.build_lane([(key,) for key in range(256)])
        self.assertEqual(len(model.build_lane([(key,) for key in range(255)])), 256)


class TriangleByHandTest(unittest.TestCase):
    """R = {(1,2), (1,3)}, S = {(2,3)}, T = {(1,3)}, worked through the spec by hand.

    Level 0 opens lanes 0 and 2 (2 probes) and matches a = 1. Level 1 opens
    lanes 0 and 1 (2 probes) and matches b = 2. Level 2 opens lanes 1 and 2
    (2 probes), matches c = 3 and emits. Lane 1 advances from its last node
    (no probe), level 1 advances lane 0 to key 3 (1 probe), lane 1 then seeks
    from its last node (no probe), and level 0 advances lane 0 from its last
    node (no probe).
    """

    def setUp(self):
        relations = {"R": {(1, 2), (1, 3)}, "S": {(2, 3)}, "T": {(1, 3)}}
        builder = model.TileBuilder(gen_cases.TRIANGLE, relations, "none")
        self.words = model.build_tile(gen_cases.TRIANGLE, builder.parts([1]))
        self.program = gen_cases.TRIANGLE.program()
        self.lanes = model.split_tile(self.words)

    def test_even_context(self):
        context = model.Context(self.lanes, self.program, odd=False)
        context.run(1, 1)
        self.assertEqual(context.tuples, [1 | 2 << 32 | 3 << 64])
        self.assertEqual(context.probes, [3, 2, 2, 0])

    def test_odd_context(self):
        context = model.Context(self.lanes, self.program, odd=True)
        context.run(1, 1)
        self.assertEqual(context.tuples, [1 | 2 << 32 | 3 << 64])
        self.assertEqual(context.probes, [3, 0, 2, 2])

    def test_tile(self):
        result = model.run_tile(self.words, self.program, 1)
        self.assertEqual((result.probes, result.units, result.lane_probes), (7, 1, [3, 2, 2, 0]))


class FourWayByHandTest(unittest.TestCase):
    """R = {(1,2)}, S = {(1,2,3)}, T = {(1,3,4)}, U = {(1,2,4)}, one tuple.

    Every open reads the key that the level matches, so the third and fourth
    cursors of level 0 and the third of level 1 meet the maximum with no seek.
    Levels 2 and 3 have two cursors each.
    """

    def test_open_meets(self):
        relations = {"R": {(1, 2)}, "S": {(1, 2, 3)}, "T": {(1, 3, 4)}, "U": {(1, 2, 4)}}
        builder = model.TileBuilder(gen_cases.FOUR_WAY, relations, "none")
        words = model.build_tile(gen_cases.FOUR_WAY, builder.parts([1]))
        result = model.run_tile(words, gen_cases.FOUR_WAY.program(), 1)
        self.assertEqual(gen_cases.FOUR_WAY.program().encode(), 0x0E4C6BF3)
        self.assertEqual(result.tuples, [1 | 2 << 32 | 3 << 64 | 4 << 96])
        self.assertEqual(result.lane_probes, [2, 3, 3, 3])
        self.assertEqual(dict(result.open_meets), {0: 2, 1: 1})


class RandomJoinTest(unittest.TestCase):
    """Small random jobs against the brute-force join."""

    def random_relations(self, rng, query, values):
        relations = {}
        for atom in query.atoms:
            count = rng.randrange(0, 40)
            relations[atom.name] = {tuple(rng.choice(values) for _ in atom.variables) for _ in range(count)}
        return relations

    def test_random_jobs(self):
        rng = random.Random(7)
        for trial in range(300):
            query = (gen_cases.TRIANGLE, gen_cases.FOUR_CYCLE, gen_cases.FOUR_WAY)[trial % 3]
            values = sorted(rng.sample(range(model.KEY_MASK + 1), rng.randrange(2, 12)))
            if trial % 5 == 0:
                values[-1] = model.KEY_MASK
            relations = self.random_relations(rng, query, values)
            if query is gen_cases.TRIANGLE and trial % 2 == 0:
                relations["T"] = relations["R"] = relations["S"]
            builder = model.TileBuilder(query, relations, rng.choice(["none", "once", "fixpoint"]))
            keys = builder.first_keys()
            cut = rng.randrange(0, len(keys) + 1)
            slices = [keys[:cut], keys[cut:]]
            tiles = [model.build_tile(query, builder.parts(part)) for part in slices]
            result = model.run_job(tiles, query.program(), rng.randrange(0, 6))
            model.check_job(query, relations, result, [set(part) for part in slices])


class CheckFailsTest(unittest.TestCase):
    """The checks reject bad input."""

    def setUp(self):
        self.relations = {"R": {(1, 2), (1, 3)}, "S": {(2, 3)}, "T": {(1, 3)}}
        builder = model.TileBuilder(gen_cases.TRIANGLE, self.relations, "none")
        self.words = model.build_tile(gen_cases.TRIANGLE, builder.parts([1]))

    def test_unsorted_children(self):
        lane = model.build_lane({(1, 2), (1, 3)})
        lane[2], lane[3] = lane[3], lane[2]
        with self.assertRaises(AssertionError):
            model.decode_lane(lane, 2)

    def test_tile_against_other_relation(self):
        other = {"R": {(1, 2)}, "S": {(2, 3)}, "T": {(1, 3)}}
        with self.assertRaises(AssertionError):
            model.check_tile(gen_cases.TRIANGLE, self.words, other)

    def test_join_against_other_relation(self):
        result = model.run_job([self.words], gen_cases.TRIANGLE.program(), 1)
        other = dict(self.relations, T={(1, 4)})
        with self.assertRaises(AssertionError):
            model.check_job(gen_cases.TRIANGLE, other, result, [{1}])

    def test_tuple_outside_slice(self):
        result = model.run_job([self.words], gen_cases.TRIANGLE.program(), 1)
        with self.assertRaises(AssertionError):
            model.check_job(gen_cases.TRIANGLE, self.relations, result, [{5}])

    def test_broken_seek_is_caught(self):
        original = model.Context.seek

        def strict_always(context, cursor, target, strict):
            return original(context, cursor, target, True)

        model.Context.seek = strict_always
        try:
            with self.assertRaises(AssertionError):
                case = gen_cases.small_case()
                gen_cases.build(case)
        finally:
            model.Context.seek = original

    def test_missed_open_meet_is_caught(self):
        case = gen_cases.fourway_case()
        case.open_meets = {2}
        with self.assertRaises(AssertionError):
            gen_cases.build(case)

    def test_missed_target_is_caught(self):
        case = gen_cases.small_case()
        case.targets = {"tiles": (6, 6)}
        with self.assertRaises(AssertionError):
            gen_cases.build(case)


if __name__ == "__main__":
    unittest.main()
