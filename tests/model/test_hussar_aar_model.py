# Reference model tests

import filecmp
import os
import sys
import tempfile
import unittest
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import hussar_aar_model as model  # noqa: E402

TOP = (1 << 24) - 1


def rgb(red, green, blue):
    return red << 20 | green << 10 | blue


def lane(depth, coverage, color=0):
    return model.Lane(model.KIND_FRAGMENT, 0, 0, depth, coverage, color)


def state(partition, index=0):
    return [(entry.depth, entry.coverage, entry.color) if entry else None for entry in partition.held(index)]


def filled(depths, coverages, colors=None, tolerance=0):
    partition = model.Partition()
    colors = colors or [0] * len(depths)
    for depth, coverage, color in zip(depths, coverages, colors):
        partition.insert(0, lane(depth, coverage, color), tolerance)
    return partition


class LaneFormat(unittest.TestCase):
    def test_fields(self):
        word = 1 | 5 << 2 | 9 << 7 | 0xABCDEF << 12 | 17 << 36 | 0x2345678 << 42
        decoded = model.decode_lane(word)
        self.assertEqual((decoded.kind, decoded.x, decoded.y), (1, 5, 9))
        self.assertEqual((decoded.depth, decoded.coverage, decoded.color), (0xABCDEF, 17, 0x2345678))

    def test_helper_lane_coverage(self):
        for raw in range(33):
            self.assertEqual(model.decode_lane(1 | raw << 36).coverage, raw)
        for raw in range(33, 64):
            self.assertEqual(model.decode_lane(1 | raw << 36).coverage, 0)

    def test_reserved_kind_is_empty(self):
        self.assertEqual(model.decode_lane(3 | 7 << 2 | 20 << 36).kind, model.KIND_EMPTY)

    def test_lane_order_in_beat(self):
        beat = model.encode_beat([0, 0, 1 | 3 << 2, 0])
        self.assertEqual(beat, (1 | 3 << 2) << 256)
        self.assertEqual([item.kind for item in model.decode_beat(beat)], [0, 0, 1, 0])


class Ownership(unittest.TestCase):
    def test_quad_spreads_over_partitions(self):
        owners = [model.decode_lane(model.encode_lane(1, x, y)).owner for y in (4, 5) for x in (2, 3)]
        self.assertEqual(owners, [0, 1, 2, 3])
        indices = {model.decode_lane(model.encode_lane(1, x, y)).index for y in (4, 5) for x in (2, 3)}
        self.assertEqual(indices, {2 << 4 | 1})

    def test_corner_pixel(self):
        corner = model.decode_lane(model.encode_lane(1, 31, 31))
        self.assertEqual((corner.owner, corner.index), (3, 255))

    def test_position_round_trip(self):
        seen = set()
        for owner in range(4):
            for index in range(256):
                x, y = model.pixel_position(owner, index)
                decoded = model.decode_lane(model.encode_lane(1, x, y))
                self.assertEqual((decoded.owner, decoded.index), (owner, index))
                seen.add((x, y))
        self.assertEqual(len(seen), 1024)


class EntryFormat(unittest.TestCase):
    def test_packing(self):
        word = model.pack_entry(model.Entry(0x123456, 32, 0x3FFFFFFF), 1)
        self.assertEqual(word, 0x123456 << 40 | 32 << 34 | 0x3FFFFFFF << 4 | 0b1100)

    def test_epoch_decides_held(self):
        word = model.pack_entry(model.Entry(7, 3, 9), 0)
        self.assertEqual(model.unpack_entry(word, 0), model.Entry(7, 3, 9))
        self.assertIsNone(model.unpack_entry(word, 1))
        self.assertIsNone(model.unpack_entry(word & ~0b1000, 0))


class Match(unittest.TestCase):
    def outcome(self, entry_depth, fragment_depth, tolerance):
        partition = filled([entry_depth], [10])
        return partition.insert(0, lane(fragment_depth, 4), tolerance)[0]

    def test_bounds(self):
        self.assertEqual(self.outcome(1000, 1100, 100), "merge")
        self.assertEqual(self.outcome(1000, 900, 100), "merge")
        self.assertEqual(self.outcome(1000, 1101, 100), "insert")
        self.assertEqual(self.outcome(1000, 899, 100), "insert")
        self.assertEqual(self.outcome(1000, 1000, 0), "merge")
        self.assertEqual(self.outcome(1000, 1001, 0), "insert")

    def test_saturated_bounds(self):
        self.assertEqual(self.outcome(0, 50, 100), "merge")
        self.assertEqual(self.outcome(150, 50, 100), "merge")
        self.assertEqual(self.outcome(TOP, TOP - 50, 100), "merge")
        self.assertEqual(self.outcome(TOP - 150, TOP - 50, 100), "merge")
        self.assertEqual(self.outcome(TOP - 1, 3, 100), "insert")
        self.assertEqual(self.outcome(1, TOP - 2, 100), "insert")
        self.assertEqual(self.outcome(0, 0xFFFF, 0xFFFF), "merge")

    def test_lowest_matching_slot(self):
        partition = filled([300, 100], [5, 6], tolerance=100)
        self.assertEqual(partition.insert(0, lane(200, 7, 1), 100), ("merge", 0))
        partition = filled([100, 300], [5, 6], tolerance=100)
        self.assertEqual(partition.insert(0, lane(200, 7, 1), 100), ("merge", 0))


class Merge(unittest.TestCase):
    def merged(self, held, added):
        partition = filled([1000], [held], [11])
        partition.insert(0, lane(1005, added, 22), 10)
        return state(partition)[0]

    def test_stronger_fragment_takes_color(self):
        self.assertEqual(self.merged(10, 11), (1000, 21, 22))

    def test_equal_coverage_keeps_color(self):
        self.assertEqual(self.merged(10, 10), (1000, 20, 11))

    def test_weaker_fragment_keeps_color(self):
        self.assertEqual(self.merged(10, 9), (1000, 19, 11))

    def test_coverage_saturates(self):
        self.assertEqual(self.merged(30, 5), (1000, 32, 11))
        self.assertEqual(self.merged(31, 32), (1000, 32, 22))


class InsertAndEvict(unittest.TestCase):
    def test_lowest_free_slot(self):
        partition = filled([100, 200, 300], [1, 2, 3])
        self.assertEqual(state(partition), [(100, 1, 0), (200, 2, 0), (300, 3, 0), None])

    def test_weakest_by_coverage(self):
        partition = filled([100, 200, 300, 400], [5, 3, 6, 7])
        self.assertEqual(partition.insert(0, lane(500, 4), 0), ("evict", 1))

    def test_weakest_by_depth(self):
        partition = filled([400, 200, 300, 100], [3, 5, 6, 3])
        self.assertEqual(partition.insert(0, lane(500, 4), 0), ("evict", 0))
        partition = filled([100, 200, 400, 300], [3, 5, 3, 6])
        self.assertEqual(partition.insert(0, lane(500, 4), 0), ("evict", 2))

    def test_fragment_against_weakest(self):
        entries = ([200, 300, 400, 500], [3, 5, 6, 7])
        cases = [(600, 4, "evict"), (100, 3, "evict"), (600, 3, "drop"), (100, 2, "drop")]
        for depth, coverage, outcome in cases:
            partition = filled(*entries)
            self.assertEqual(partition.insert(0, lane(depth, coverage), 0)[0], outcome)

    def test_highest_slot_of_equals(self):
        partition = model.Partition()
        for slot in range(4):
            partition.write(0, slot, model.Entry(100, 3, slot))
        self.assertEqual(partition.insert(0, lane(50, 4), 0), ("evict", 3))
        self.assertEqual(partition.insert(0, lane(100, 3), 0)[0], "merge")

    def test_held_entry_wins_full_tie(self):
        # An equal depth always matches first, so inserts never reach this tie
        self.assertFalse(model.stronger(model.Entry(100, 3, 1), model.Entry(100, 3, 2)))
        self.assertTrue(model.stronger(model.Entry(99, 3, 1), model.Entry(100, 3, 2)))

    def test_drop_changes_nothing(self):
        partition = filled([200, 300, 400, 500], [3, 5, 6, 7])
        before = state(partition)
        self.assertEqual(partition.insert(0, lane(600, 2), 0)[0], "drop")
        self.assertEqual(state(partition), before)

    def test_zero_coverage_has_no_effect(self):
        partition = model.Partition()
        self.assertEqual(partition.insert(0, lane(100, 0), 0)[0], "ignore")
        self.assertEqual(state(partition), [None] * 4)
        partition.insert(0, lane(110, 10, 5), 10)
        partition.insert(0, lane(120, 10, 6), 10)
        self.assertEqual(state(partition)[0], (110, 20, 5))


class Resolve(unittest.TestCase):
    def test_empty_pixel_takes_clear_color(self):
        self.assertEqual(model.resolve_pixel([None] * 4, rgb(1, 2, 1023)), rgb(1, 2, 1023))

    def test_full_entry(self):
        entry = model.Entry(5, 32, rgb(1023, 0, 77))
        self.assertEqual(model.resolve_pixel([entry, None, None, None], rgb(9, 9, 9)), rgb(1023, 0, 77))

    def test_rounding(self):
        half = model.Entry(5, 16, rgb(100, 101, 1023))
        # red 1600/32 = 50, green 1616/32 = 50.5 rounds up, blue (16368 + 0)/32 = 511.5 rounds up
        self.assertEqual(model.resolve_pixel([None, half], 0), rgb(50, 51, 512))

    def test_front_to_back(self):
        far = model.Entry(500, 20, rgb(1000, 0, 0))
        near = model.Entry(100, 20, rgb(0, 0, 0))
        self.assertEqual(model.resolve_pixel([far, near], 0), rgb(375, 0, 0))

    def test_equal_depth_lower_slot_first(self):
        first = model.Entry(5, 20, rgb(0, 0, 0))
        second = model.Entry(5, 20, rgb(1000, 0, 0))
        self.assertEqual(model.resolve_pixel([first, second], 0), rgb(375, 0, 0))
        self.assertEqual(model.resolve_pixel([second, first], 0), rgb(625, 0, 0))

    def test_remainder_weights_clear(self):
        entry = model.Entry(5, 8, rgb(1023, 0, 0))
        # 8 * 1023 + 24 * 100 = 10584, (10584 + 16) >> 5 = 331
        self.assertEqual(model.resolve_pixel([entry], rgb(100, 0, 0)), rgb(331, 0, 0))

    def test_resolve_clears_partition(self):
        partition = filled([100], [12])
        epoch = partition.epoch
        partition.resolve(0)
        self.assertEqual(state(partition), [None] * 4)
        self.assertNotEqual(partition.epoch, epoch)


class Stream(unittest.TestCase):
    def test_word_layout(self):
        self.assertEqual(model.stream_word([1, 2, 3, rgb(1023, 1023, 1023)]), 0x3FFFFFFF << 96 | 3 << 64 | 2 << 32 | 1)

    def test_tile(self):
        clear = rgb(10, 20, 30)
        resolver = model.Resolver(clear, 0)
        x, y = model.pixel_position(2, 37)
        beat = model.encode_beat([0, model.encode_lane(1, x, y, 9, 32, rgb(1, 2, 3)), 0, 0])
        self.assertEqual(resolver.accept(beat), [])
        words = resolver.accept(model.encode_beat([2, 0, 0, 0]))
        self.assertEqual(len(words), 256)
        self.assertEqual(words[37], clear << 96 | rgb(1, 2, 3) << 64 | clear << 32 | clear)
        self.assertEqual(words[36], model.stream_word([clear] * 4))
        words = resolver.accept(model.encode_beat([2, 0, 0, 0]))
        self.assertEqual(words, [model.stream_word([clear] * 4)] * 256)

    def test_helper_lanes_leave_tile_unchanged(self):
        clear = rgb(10, 20, 30)
        x, y = model.pixel_position(1, 200)
        near = model.encode_lane(1, x, y, 5000, 20, rgb(1, 2, 3))
        far = model.encode_lane(1, x, y, 9000, 12, rgb(7, 8, 9))
        beats = [model.encode_beat([near, 0, far, 0]), model.encode_beat([2, 0, 0, 0])]
        expected = model.run(beats, clear, 0)

        # Add nearer helper lanes on the same pixel, before, between and after
        for coverage in range(33, 64):
            helper = model.encode_lane(1, x, y, coverage, coverage, rgb(1023, 0, coverage))
            mixed = [
                model.encode_beat([helper, 0, 0, 0]),
                model.encode_beat([near, helper, far, helper]),
                model.encode_beat([0, 0, 0, helper]),
                model.encode_beat([2, 0, 0, 0]),
            ]
            self.assertEqual(model.run(mixed, clear, 0), expected, coverage)

    def test_configuration_at_tile_boundary(self):
        resolver = model.Resolver(rgb(1, 1, 1), 0)
        resolver.configure(rgb(2, 2, 2), 0)
        first = resolver.accept(model.encode_beat([2, 0, 0, 0]))
        second = resolver.accept(model.encode_beat([2, 0, 0, 0]))
        self.assertEqual(first[0] & 0x3FFFFFFF, rgb(1, 1, 1))
        self.assertEqual(second[0] & 0x3FFFFFFF, rgb(2, 2, 2))

    def test_tile_end_only_in_lane_0(self):
        self.assertFalse(model.is_tile_end(model.decode_beat(model.encode_beat([0, 2, 0, 0]))))
        self.assertTrue(model.is_tile_end(model.decode_beat(model.encode_beat([2, 1, 0, 0]))))
        fragment = model.encode_lane(1, 3, 4, depth=5, coverage=8, color=rgb(4, 5, 6))
        self.assertEqual(model.crossbar_cycles(model.encode_beat([fragment, 2, 2, 2])), 1)


class Crossbar(unittest.TestCase):
    def beat(self, owners):
        words = []
        for owner in owners:
            words.append(0 if owner is None else model.encode_lane(1, *model.pixel_position(owner, 3), coverage=1))
        return model.encode_beat(words)

    def test_distinct_owners_pass_at_once(self):
        self.assertEqual(model.crossbar_groups(self.beat([3, 1, 0, 2])), [[0, 1, 2, 3]])

    def test_split(self):
        self.assertEqual(model.crossbar_groups(self.beat([0, 0, 1, 1])), [[0, 2], [1, 3]])
        self.assertEqual(model.crossbar_groups(self.beat([0, 1, 0, 0])), [[0, 1], [2], [3]])
        self.assertEqual(model.crossbar_cycles(self.beat([2, 2, 2, 2])), 4)
        self.assertEqual(model.crossbar_cycles(self.beat([None, 1, None, 1])), 2)

    def test_helper_lanes_count(self):
        words = [model.encode_lane(1, *model.pixel_position(owner, 3), coverage=coverage)
                 for owner, coverage in ((1, 63), (1, 5), (1, 33), (2, 40))]
        self.assertEqual(model.crossbar_groups(model.encode_beat(words)), [[0, 3], [1], [2]])

    def test_empty_and_tile_end(self):
        self.assertEqual(model.crossbar_cycles(0), 1)
        self.assertEqual(model.crossbar_cycles(model.encode_beat([2, 0, 0, 0])), 1)

    def test_random_lane_rate(self):
        mean, split = model.random_lane_statistics()
        # Largest owner count over 256 patterns: 1 in 24, 2 in 180, 3 in 48, 4 in 4
        self.assertEqual(mean, Fraction(24 + 2 * 180 + 3 * 48 + 4 * 4, 256))
        self.assertEqual(mean, Fraction(17, 8))
        self.assertEqual(split, Fraction(232, 256))


class CaseSet(unittest.TestCase):
    def test_committed_cases_are_current(self):
        import generate
        directory = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            generate.generate(scratch, quiet=True)
            for name in ("model_beats.hex", "model_stream.hex", "model_config.hex"):
                self.assertTrue(filecmp.cmp(os.path.join(scratch, name), os.path.join(directory, name), shallow=False), name)


if __name__ == "__main__":
    unittest.main(verbosity=2)
