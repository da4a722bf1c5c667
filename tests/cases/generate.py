#!/usr/bin/env python3
# Model case set generator

import argparse
import os
import random
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hussar_aar_model as model  # noqa: E402

SEED = 5
CLEAR_COLOR = 0x2A5 << 20 | 0x163 << 10 | 0x0F7
TOLERANCE = 0x0140
T = TOLERANCE
TOP = model.DEPTH_MAX


def color(rng):
    return rng.getrandbits(30)


def fragment(owner, index, depth, coverage, shade):
    x, y = model.pixel_position(owner, index)
    return model.encode_lane(model.KIND_FRAGMENT, x, y, depth, coverage, shade)


def tile_end():
    return model.encode_beat([model.encode_lane(model.KIND_TILE_END), 0, 0, 0])


def empty_lane(rng):
    # Empty and reserved lanes carry junk fields, which must be ignored.
    if rng.random() < 0.5:
        return 0
    kind = rng.choice([model.KIND_EMPTY, model.KIND_RESERVED])
    return kind | rng.getrandbits(70) << 2


def quad(rng, lanes):
    words = list(lanes)
    rng.shuffle(words)
    return model.encode_beat(words)


# Directed scenarios for one partition

class Scenarios:
    def __init__(self, rng, owner, reserved):
        self.rng = rng
        self.owner = owner
        self.free = [index for index in range(model.PIXELS) if index not in reserved]
        rng.shuffle(self.free)
        self.stream = []

    def pixel(self, bank=None):
        for position, index in enumerate(self.free):
            if bank is None or index & 1 == bank:
                return self.free.pop(position)
        raise RuntimeError("partition ran out of pixels")

    def add(self, index, depth, coverage, shade=None):
        if shade is None:
            shade = color(self.rng)
        self.stream.append(fragment(self.owner, index, depth, coverage, shade))

    def middle(self):
        return self.rng.randrange(16 * T, TOP - 16 * T)

    def spaced(self, count):
        base = self.middle()
        return [base + 3 * T * step + self.rng.randrange(T) for step in range(count)]

    def fill(self, index, depths, coverages):
        for depth, coverage in zip(depths, coverages):
            self.add(index, depth, coverage)

    def match_bounds(self):
        for offset in (T, -T, T + 1, -T - 1, 0):
            depth = self.middle()
            index = self.pixel()
            self.add(index, depth, 10)
            self.add(index, depth + offset, 12)

    def saturated_bounds(self):
        pairs = [
            (0, T // 2), (T // 2 + T, T // 2), (TOP - 1, 3), (0, T), (0, 0), (1, T - 1),
            (TOP, TOP - T // 2), (TOP - T // 2 - T, TOP - T // 2), (1, TOP - 2),
            (TOP, TOP - T), (TOP, TOP), (TOP - 1, TOP - T + 1),
        ]
        for entry_depth, fragment_depth in pairs:
            index = self.pixel()
            self.add(index, entry_depth, 9)
            self.add(index, fragment_depth, 13)

    def merge_color(self):
        for first, second in ((10, 11), (10, 10), (10, 9), (20, 20), (31, 32), (32, 1)):
            index = self.pixel()
            depth = self.middle()
            self.add(index, depth, first)
            self.add(index, depth + self.rng.randrange(-T, T + 1), second)

        # Merge chain on one entry
        index = self.pixel()
        depth = self.middle()
        for coverage in (5, 6, 7, 3, 12, 2):
            self.add(index, depth + self.rng.randrange(-T // 2, T // 2), coverage)

    def several_matches(self):
        for deeper_first in (True, False):
            index = self.pixel()
            depth = self.middle()
            order = [depth + T + 1, depth] if deeper_first else [depth, depth + T + 1]
            self.fill(index, order, (6, 7))
            self.add(index, depth + self.rng.randrange(1, T + 1), 8)

    def fills(self):
        for count in (1, 2, 3, 4):
            index = self.pixel()
            depths = self.spaced(count)
            self.rng.shuffle(depths)
            self.fill(index, depths, [self.rng.randrange(1, 9) for _ in depths])

    def depth_orders(self):
        for _ in range(4):
            index = self.pixel()
            depths = self.spaced(4)
            self.rng.shuffle(depths)
            self.fill(index, depths, (20, 10, 8, 5))

    def evictions(self):
        # Weakest by coverage, in every slot
        for slot in range(4):
            index = self.pixel()
            coverages = [5, 6, 7]
            coverages.insert(slot, 3)
            depths = self.spaced(5)
            self.rng.shuffle(depths)
            self.fill(index, depths[:4], coverages)
            self.add(index, depths[4], 4)

        # Weakest by depth at equal coverage, deeper entry below and above
        for deeper_low in (True, False):
            index = self.pixel()
            depths = self.spaced(5)
            near, far = depths[0], depths[3]
            pair = (far, near) if deeper_low else (near, far)
            self.fill(index, [pair[0], depths[1], pair[1], depths[2]], (3, 6, 3, 7))
            self.add(index, depths[4], 4)

        # Fragment against the weakest
        cases = [
            (4, "near"), (3, "near"), (3, "deep"), (2, "near"), (5, "deep"),
        ]
        for coverage, place in cases:
            index = self.pixel()
            depths = self.spaced(6)
            entries = depths[1:5]
            self.rng.shuffle(entries)
            self.fill(index, entries, (3, 5, 6, 7))
            depth = depths[0] if place == "near" else depths[5]
            self.add(index, depth, coverage)
            self.add(index, depth + self.rng.randrange(-T, T + 1), 9)

    def helper_lanes(self):
        index = self.pixel()
        self.add(index, self.middle(), 45)

        # Helper lanes before, on and after a held entry
        for first, second in ((32, 40), (33, 10), (63, 33), (12, 63)):
            index = self.pixel()
            depth = self.middle()
            self.add(index, depth, first)
            self.add(index, depth + 1, second)

        # Full pixel, helper lane nearest and deepest
        for nearest in (True, False):
            index = self.pixel()
            depths = self.spaced(5)
            self.fill(index, depths[1:] if nearest else depths[:4], (3, 5, 6, 7))
            self.add(index, depths[0] if nearest else depths[4], 63 if nearest else 50)

        # Helper lanes between fragments one cycle apart
        index = self.pixel()
        depth = self.middle()
        for coverage in (6, 40, 7, 59, 34, 5):
            self.add(index, depth, coverage)

    def zero_coverage(self):
        index = self.pixel()
        depth = self.middle()
        self.add(index, depth, 0)
        self.add(index, depth + T, 10)
        self.add(index, depth + 2 * T, 10)

        index = self.pixel()
        self.add(index, depth, 10)
        self.add(index, depth, 0)

        index = self.pixel()
        depths = self.spaced(5)
        self.fill(index, depths, (4, 5, 6, 7, 0))

        index = self.pixel()
        self.add(index, depth, 0)
        self.add(index, depth + 5 * T, 0)

        index = self.pixel()
        depths = self.spaced(5)
        self.fill(index, depths, (0, 4, 5, 6, 7))

    def distances(self):
        for distance in (1, 2, 3, 4):
            for same_bank in (True, False):
                bank = self.rng.randrange(2)
                index = self.pixel(bank)
                other = bank if same_bank else 1 - bank
                fillers = [self.pixel(other) for _ in range(2)]
                if not same_bank and index ^ 1 in self.free:
                    self.free.remove(index ^ 1)
                    fillers[0] = index ^ 1
                depth = self.middle()
                plan = [
                    (depth, 6), (depth + T // 2, 8), (depth + 5 * T, 4), (depth + 4 * T, 3),
                    (depth - T, 9), (depth + 9 * T, 2), (depth - 5 * T, 5), (depth + 13 * T, 6),
                    (depth + 9 * T + 1, 4),
                ]
                for step, (value, coverage) in enumerate(plan):
                    if step:
                        for gap in range(distance - 1):
                            self.add(fillers[gap % 2], self.middle(), self.rng.randrange(1, 9))
                    self.add(index, value, coverage)

    def runs(self):
        # One pixel in back-to-back cycles through every outcome
        index = self.pixel()
        depths = self.spaced(6)
        steps = [
            (depths[2], 4), (depths[2] + 1, 6), (depths[0], 3), (depths[4], 2), (depths[1], 5),
            (depths[5], 7), (depths[4] - T, 9), (depths[3], 1), (depths[3], 40), (depths[5], 0),
        ]
        for depth, coverage in steps:
            self.add(index, depth, coverage)

    def build(self):
        groups = [
            self.match_bounds, self.saturated_bounds, self.merge_color, self.several_matches,
            self.fills, self.depth_orders, self.evictions, self.helper_lanes, self.zero_coverage,
            self.distances, self.runs,
        ]
        self.rng.shuffle(groups)
        for group in groups:
            group()
        return self.stream


def directed_beats(rng):
    streams = [Scenarios(rng, owner, {255}).build() for owner in range(model.PARTITIONS)]
    length = max(len(stream) for stream in streams)
    beats = []
    for step in range(length):
        words = [stream[step] if step < len(stream) else empty_lane(rng) for stream in streams]
        beats.append(quad(rng, words))
    return beats


# Lane order across one beat

def collision_beats(rng):
    beats = []

    # One pixel in every lane, coverage order decides the color
    for _ in range(8):
        owner = rng.randrange(4)
        index = rng.randrange(255)
        depth = rng.randrange(T, TOP - T)
        coverages = [rng.choice([3, 4, 5, 10, 12]) for _ in range(4)]
        words = [fragment(owner, index, depth + rng.randrange(-T // 3, T // 3), coverage, color(rng))
                 for coverage in coverages]
        beats.append(model.encode_beat(words))

    # Every owner pattern of four lanes, with some lanes on one pixel
    for owners in sorted(set(tuple(rng.randrange(4) for _ in range(4)) for _ in range(400))):
        words = []
        chosen = {}
        for owner in owners:
            if owner in chosen and rng.random() < 0.5:
                index = chosen[owner]
            else:
                index = rng.randrange(255)
                chosen[owner] = index
            words.append(fragment(owner, index, rng.randrange(TOP + 1), rng.randrange(1, 33), color(rng)))
        beats.append(model.encode_beat(words))
    return beats


# Random traffic

def random_coverage(rng):
    roll = rng.random()
    if roll < 0.05:
        return 0
    if roll < 0.15:
        return rng.randrange(33, 64)
    if roll < 0.75:
        return rng.randrange(1, 13)
    return rng.randrange(13, 33)


def random_beats(rng, count):
    hot = rng.sample(range(255), 32)
    surfaces = {}

    def lane(owner, index):
        if index not in hot:
            return fragment(owner, index, rng.randrange(TOP + 1), random_coverage(rng), color(rng))
        key = (owner, index)
        if key not in surfaces:
            base = rng.randrange(TOP - 20 * T)
            surfaces[key] = [base + 3 * T * step for step in range(6)]
        depth = rng.choice(surfaces[key]) + rng.randrange(-T - 2, T + 3)
        return fragment(owner, index, max(0, depth), random_coverage(rng), color(rng))

    def index():
        return rng.choice(hot) if rng.random() < 0.7 else rng.randrange(255)

    beats = []
    for _ in range(count):
        roll = rng.random()
        if roll < 0.5:
            position = index()
            beats.append(quad(rng, [lane(owner, position) for owner in range(4)]))
        elif roll < 0.85:
            beats.append(model.encode_beat([lane(rng.randrange(4), index()) for _ in range(4)]))
        else:
            words = [lane(rng.randrange(4), index()) if rng.random() < 0.5 else empty_lane(rng) for _ in range(4)]
            beats.append(model.encode_beat(words))
    return beats


def boundary_quad(rng):
    # Local index 255 is resolved last, so the next tile's first quad meets its clearing write
    words = [fragment(owner, 255, rng.randrange(TOP + 1), rng.randrange(1, 33), color(rng)) for owner in range(4)]
    return quad(rng, words)


def case_beats(rng):
    tiles = [
        directed_beats(rng) + random_beats(rng, 200),
        collision_beats(rng) + random_beats(rng, 500),
        [],
        directed_beats(rng) + random_beats(rng, 150),
        random_beats(rng, 400),
    ]
    beats = []
    for tile in tiles:
        if tile:
            beats.append(boundary_quad(rng))
            beats.extend(tile)
            beats.append(boundary_quad(rng))
        beats.append(tile_end())
    return beats


# Case classification

def classify(held, lane, raw_coverage):
    labels = []
    entries = [(slot, entry) for slot, entry in enumerate(held) if entry is not None]
    low = max(0, lane.depth - T)
    high = min(TOP, lane.depth + T)
    matches = [(slot, entry) for slot, entry in entries if low <= entry.depth <= high]

    if lane.coverage == 0:
        name = "helper lane" if raw_coverage > model.FULL_COVERAGE else "coverage 0"
        if matches:
            return labels + [name + " on a match"]
        if len(entries) < len(held):
            return labels + [name + " with a free slot"]
        return labels + [name + " on a full pixel"]

    if matches:
        slot, entry = matches[0]
        if len(matches) > 1:
            nearer = entry.depth < matches[1][1].depth
            labels.append("several matches, lowest slot " + ("nearer" if nearer else "deeper"))
        if entry.depth == lane.depth - T:
            labels.append("match at lower bound")
        if entry.depth == lane.depth + T:
            labels.append("match at upper bound")
        if lane.depth < T:
            labels.append("match with lower bound saturated")
        if lane.depth + T > TOP:
            labels.append("match with upper bound saturated")
        if lane.coverage > entry.coverage:
            labels.append("merge takes color")
        elif lane.coverage == entry.coverage:
            labels.append("merge keeps color at equal coverage")
        else:
            labels.append("merge keeps color")
        if entry.coverage + lane.coverage > model.FULL_COVERAGE:
            labels.append("merge saturates coverage")
        return labels

    for _, entry in entries:
        if abs(entry.depth - lane.depth) == T + 1:
            labels.append("no match just beyond tolerance")
        wrapped = (entry.depth - lane.depth) % (1 << 24)
        if lane.depth < T or lane.depth + T > TOP:
            if wrapped <= T or wrapped >= (1 << 24) - T:
                labels.append("no match across the wrapped range")
    if len(entries) < len(held):
        return labels + [f"insert into slot {len(entries)}"]

    weakest = max(range(len(held)), key=lambda slot: model.weakness(held, slot))
    tied = [slot for slot in range(len(held)) if held[slot].coverage == held[weakest].coverage]
    if len(tied) == 1:
        labels.append("weakest by coverage")
    elif weakest < max(tied):
        labels.append("weakest by depth, below an equal coverage")
    else:
        labels.append("weakest by depth, above an equal coverage")
    labels.append(f"weakest in slot {weakest}")

    entry = held[weakest]
    if lane.coverage != entry.coverage:
        action = "evict" if lane.coverage > entry.coverage else "drop"
        labels.append(action + " by coverage")
    elif lane.depth != entry.depth:
        action = "evict" if lane.depth < entry.depth else "drop"
        labels.append(action + " at equal coverage by depth")
    else:
        labels.append("drop at equal coverage and depth")
    return labels


def survey(beats):
    resolver = model.Resolver(CLEAR_COLOR, TOLERANCE)
    counts = Counter()
    last = [dict() for _ in range(model.PARTITIONS)]
    history = [[] for _ in range(model.PARTITIONS)]
    stream = []
    helpers = set()

    for beat in beats:
        lanes = model.decode_beat(beat)
        counts[f"beats taking {model.crossbar_cycles(beat)} crossbar cycles"] += 1
        if model.is_tile_end(lanes):
            for partition in resolver.partitions:
                for index in range(model.PIXELS):
                    held = sum(entry is not None for entry in partition.held(index))
                    counts[f"pixels resolved with {held} entries"] += 1
            stream.extend(resolver.accept(beat))
            last = [dict() for _ in range(model.PARTITIONS)]
            history = [[] for _ in range(model.PARTITIONS)]
            counts["tiles"] += 1
            continue

        pixels = [(lane.owner, lane.index) for lane in lanes if lane.kind == model.KIND_FRAGMENT]
        if len(set(pixels)) < len(pixels):
            counts["beats with one pixel in several lanes"] += 1

        for group in model.crossbar_groups(beat):
            for number in group:
                lane = lanes[number]
                raw = model.field(beat, 128 * number + 36, 6)
                partition = resolver.partitions[lane.owner]
                for label in classify(partition.held(lane.index), lane, raw):
                    counts[label] += 1
                if raw > model.FULL_COVERAGE:
                    helpers.add(raw)

                # Distance to the previous fragment for this pixel
                order = history[lane.owner]
                if lane.index in last[lane.owner]:
                    distance = len(order) - last[lane.owner][lane.index]
                    between = {index & 1 for index in order[len(order) - distance + 1:]}
                    if distance == 1:
                        counts["same pixel 1 transfer apart"] += 1
                    elif distance <= 4 and between == {lane.index & 1}:
                        counts[f"same pixel {distance} transfers apart, one bank"] += 1
                    elif distance <= 4 and between == {1 - (lane.index & 1)}:
                        counts[f"same pixel {distance} transfers apart, other bank"] += 1
                last[lane.owner][lane.index] = len(order)
                order.append(lane.index)
                partition.insert(lane.index, lane, TOLERANCE)
                counts["fragments"] += 1
    counts["helper lane coverages of 33 to 63"] = len(helpers)
    return stream, counts


REQUIRED = [
    "match at lower bound", "match at upper bound", "no match just beyond tolerance",
    "match with lower bound saturated", "match with upper bound saturated", "no match across the wrapped range",
    "several matches, lowest slot nearer", "several matches, lowest slot deeper",
    "merge takes color", "merge keeps color at equal coverage", "merge keeps color", "merge saturates coverage",
    "insert into slot 0", "insert into slot 1", "insert into slot 2", "insert into slot 3",
    "weakest by coverage", "weakest by depth, below an equal coverage", "weakest by depth, above an equal coverage",
    "weakest in slot 0", "weakest in slot 1", "weakest in slot 2", "weakest in slot 3",
    "evict by coverage", "evict at equal coverage by depth", "drop by coverage", "drop at equal coverage by depth",
    "coverage 0 on a match", "coverage 0 with a free slot", "coverage 0 on a full pixel",
    "helper lane on a match", "helper lane with a free slot", "helper lane on a full pixel",
    "same pixel 1 transfer apart",
    "same pixel 2 transfers apart, one bank", "same pixel 2 transfers apart, other bank",
    "same pixel 3 transfers apart, one bank", "same pixel 3 transfers apart, other bank",
    "same pixel 4 transfers apart, one bank", "same pixel 4 transfers apart, other bank",
    "pixels resolved with 0 entries", "pixels resolved with 1 entries", "pixels resolved with 2 entries",
    "pixels resolved with 3 entries", "pixels resolved with 4 entries",
    "beats taking 1 crossbar cycles", "beats taking 2 crossbar cycles",
    "beats taking 3 crossbar cycles", "beats taking 4 crossbar cycles",
    "beats with one pixel in several lanes",
]


HEADER = f"// Generated by tests/cases/generate.py from model/hussar_aar_model.py with seed {SEED}, do not edit"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in [HEADER] + lines))


def generate(directory, quiet=False):
    say = (lambda text: None) if quiet else print
    rng = random.Random(SEED)

    # Build beats and expected stream
    beats = case_beats(rng)
    say(f"generate: {len(beats)} beats")
    stream, counts = survey(beats)
    if stream != model.run(beats, CLEAR_COLOR, TOLERANCE):
        raise RuntimeError("survey and model disagree")
    say(f"generate: {counts['tiles']} tiles, {counts['fragments']} fragments, {len(stream)} stream words")

    # Check that every required case occurs
    missing = [label for label in REQUIRED if counts[label] == 0]
    helpers = counts["helper lane coverages of 33 to 63"]
    if helpers != 63 - model.FULL_COVERAGE:
        missing.append(f"helper lane coverages, {helpers} of {63 - model.FULL_COVERAGE} seen")
    for label in sorted(counts):
        say(f"  {counts[label]:6d}  {label}")
    if missing:
        raise RuntimeError("case set misses: " + "; ".join(missing))

    # Write files
    write_lines(os.path.join(directory, "model_beats.hex"), [f"{beat:0128x}" for beat in beats])
    write_lines(os.path.join(directory, "model_stream.hex"), [f"{word:032x}" for word in stream])
    config = [CLEAR_COLOR, TOLERANCE, len(beats), len(stream)]
    write_lines(os.path.join(directory, "model_config.hex"), [f"{value:08x}" for value in config])
    say(f"generate: wrote {directory}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the model case set")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()
    try:
        generate(arguments.out)
    except RuntimeError as error:
        print(f"generate: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
