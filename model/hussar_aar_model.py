# hussar-aar reference model

import argparse
import sys
from dataclasses import dataclass
from fractions import Fraction
from itertools import product

ENTRIES = 4
PARTITIONS = 4
LANES = 4
PIXELS = 256
TILE_WORDS = 256
DEPTH_MAX = (1 << 24) - 1
FULL_COVERAGE = 32

KIND_EMPTY = 0
KIND_FRAGMENT = 1
KIND_TILE_END = 2
KIND_RESERVED = 3


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def channels(color):
    return [field(color, shift, 10) for shift in (20, 10, 0)]


# Fragment lanes

@dataclass(frozen=True)
class Lane:
    kind: int
    x: int
    y: int
    depth: int
    coverage: int
    color: int

    @property
    def owner(self):
        return (self.y & 1) << 1 | (self.x & 1)

    @property
    def index(self):
        return (self.y >> 1) << 4 | (self.x >> 1)


def lane_coverage(raw):
    # Take a helper lane's coverage (33 to 63) as 0
    return 0 if raw > FULL_COVERAGE else raw


def decode_lane(word):
    kind = field(word, 0, 2)
    if kind == KIND_RESERVED:
        kind = KIND_EMPTY
    coverage = lane_coverage(field(word, 36, 6))
    return Lane(kind, field(word, 2, 5), field(word, 7, 5), field(word, 12, 24), coverage, field(word, 42, 30))


def encode_lane(kind, x=0, y=0, depth=0, coverage=0, color=0):
    return kind | x << 2 | y << 7 | depth << 12 | coverage << 36 | color << 42


def decode_beat(beat):
    return [decode_lane(field(beat, 128 * lane, 128)) for lane in range(LANES)]


def encode_beat(words):
    return sum(word << (128 * lane) for lane, word in enumerate(words))


def pixel_position(owner, index):
    x = (index & 15) << 1 | (owner & 1)
    y = (index >> 4) << 1 | (owner >> 1)
    return x, y


def is_tile_end(lanes):
    # Kind 2 counts only in lane 0, and then the other lanes are ignored.
    return lanes[0].kind == KIND_TILE_END


# Crossbar split

def crossbar_groups(beat):
    lanes = decode_beat(beat)
    if is_tile_end(lanes):
        return [[0]]

    # Take the lowest remaining lane of every owner each cycle
    pending = [number for number, lane in enumerate(lanes) if lane.kind == KIND_FRAGMENT]
    groups = []
    while pending:
        owners = set()
        group = []
        for number in pending:
            if lanes[number].owner not in owners:
                owners.add(lanes[number].owner)
                group.append(number)
        groups.append(group)
        pending = [number for number in pending if number not in group]
    return groups


def crossbar_cycles(beat):
    # An all-empty beat still spends its cycle in the port register.
    return max(1, len(crossbar_groups(beat)))


def random_lane_statistics():
    cycles = []
    for owners in product(range(PARTITIONS), repeat=LANES):
        words = [encode_lane(KIND_FRAGMENT, *pixel_position(owner, 0), coverage=1) for owner in owners]
        cycles.append(crossbar_cycles(encode_beat(words)))
    mean = Fraction(sum(cycles), len(cycles))
    split = Fraction(sum(1 for count in cycles if count > 1), len(cycles))
    return mean, split


# Entries

@dataclass(frozen=True)
class Entry:
    depth: int
    coverage: int
    color: int


def pack_entry(entry, epoch):
    return entry.depth << 40 | entry.coverage << 34 | entry.color << 4 | 1 << 3 | epoch << 2


def unpack_entry(word, epoch):
    if not field(word, 3, 1) or field(word, 2, 1) != epoch:
        return None
    return Entry(field(word, 40, 24), field(word, 34, 6), field(word, 4, 30))


def weakness(entries, slot):
    entry = entries[slot]
    return (-entry.coverage, entry.depth, slot)


def stronger(fragment, entry):
    if fragment.coverage != entry.coverage:
        return fragment.coverage > entry.coverage
    return fragment.depth < entry.depth


# Partition

class Partition:
    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.epoch = 0
        self.words = [[0] * entries for _ in range(PIXELS)]

    def held(self, index):
        return [unpack_entry(word, self.epoch) for word in self.words[index]]

    def write(self, index, slot, entry):
        self.words[index][slot] = pack_entry(entry, self.epoch)

    def insert(self, index, fragment, tolerance):
        if fragment.coverage == 0:
            return "ignore", None
        held = self.held(index)

        # Match within saturated bounds
        low = max(0, fragment.depth - tolerance)
        high = min(DEPTH_MAX, fragment.depth + tolerance)
        for slot, entry in enumerate(held):
            if entry is not None and low <= entry.depth <= high:
                coverage = min(FULL_COVERAGE, entry.coverage + fragment.coverage)
                color = fragment.color if fragment.coverage > entry.coverage else entry.color
                self.write(index, slot, Entry(entry.depth, coverage, color))
                return "merge", slot

        # Insert into lowest free slot
        new = Entry(fragment.depth, fragment.coverage, fragment.color)
        for slot, entry in enumerate(held):
            if entry is None:
                self.write(index, slot, new)
                return "insert", slot

        # Evict weakest or drop
        weakest = max(range(self.entries), key=lambda slot: weakness(held, slot))
        if stronger(new, held[weakest]):
            self.write(index, weakest, new)
            return "evict", weakest
        return "drop", None

    def resolve(self, clear_color):
        colors = [resolve_pixel(self.held(index), clear_color) for index in range(PIXELS)]

        # Clear every pixel and start the next epoch
        self.words = [[0] * self.entries for _ in range(PIXELS)]
        self.epoch ^= 1
        return colors


def resolve_pixel(held, clear_color):
    order = sorted((entry.depth, slot) for slot, entry in enumerate(held) if entry is not None)
    remaining = FULL_COVERAGE
    sums = [0, 0, 0]
    for _, slot in order:
        weight = min(held[slot].coverage, remaining)
        remaining -= weight
        for channel, value in enumerate(channels(held[slot].color)):
            sums[channel] += weight * value

    result = 0
    for channel, value in enumerate(channels(clear_color)):
        total = sums[channel] + remaining * value
        result = result << 10 | (total + 16) >> 5
    return result


def stream_word(colors):
    return sum(color << (32 * partition) for partition, color in enumerate(colors))


# Block

class Resolver:
    def __init__(self, clear_color=0, tolerance=0, entries=ENTRIES):
        self.clear_color = clear_color
        self.tolerance = tolerance
        self.pending = None
        self.partitions = [Partition(entries) for _ in range(PARTITIONS)]

    def configure(self, clear_color, tolerance):
        # Taken at the next tile boundary
        self.pending = (clear_color, tolerance)

    def accept(self, beat):
        lanes = decode_beat(beat)
        if is_tile_end(lanes):
            return self.end_tile()
        for lane in lanes:
            if lane.kind == KIND_FRAGMENT:
                self.partitions[lane.owner].insert(lane.index, lane, self.tolerance)
        return []

    def end_tile(self):
        colors = [partition.resolve(self.clear_color) for partition in self.partitions]
        if self.pending is not None:
            self.clear_color, self.tolerance = self.pending
            self.pending = None
        return [stream_word([colors[p][index] for p in range(PARTITIONS)]) for index in range(TILE_WORDS)]


def run(beats, clear_color, tolerance, entries=ENTRIES):
    resolver = Resolver(clear_color, tolerance, entries)
    stream = []
    for beat in beats:
        stream.extend(resolver.accept(beat))
    return stream


def main():
    parser = argparse.ArgumentParser(description="Resolve a file of fragment beats")
    parser.add_argument("beats", help="one 512-bit beat per line in hex")
    parser.add_argument("--clear-color", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--tolerance", type=lambda text: int(text, 0), default=0)
    arguments = parser.parse_args()

    with open(arguments.beats) as handle:
        beats = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    for word in run(beats, arguments.clear_color, arguments.tolerance):
        sys.stdout.write(f"{word:032x}\n")


if __name__ == "__main__":
    main()
