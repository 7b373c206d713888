# =============================================================================
# gen_vectors.py : directed testbench vectors from the reference model
# =============================================================================
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from harq_model import (TAGS, WORDS, HarqModel, locate, pack_llrs, position_address,  # noqa: E402
                        pruned_sequence, region_words)

OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


class Scenario:
    def __init__(self, name):
        self.name = name
        self.descriptors = [None] * TAGS
        self.subpackets = []

    def descriptor(self, tag, size, start, base, first):
        self.descriptors[tag] = (size, start, base, first)

    def subpacket(self, tag, llrs):
        self.subpackets.append((tag, list(llrs)))

    def beat_count(self):
        return sum(len(llrs) // 4 for _, llrs in self.subpackets)


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------
def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def emit(scenario, model):
    descriptor_lines = []
    for tag in range(TAGS):
        entry = scenario.descriptors[tag]
        if entry is None:
            descriptor_lines.append(f"{0:011x}")
            continue
        size, start, base, first = entry
        if not model.load(tag, size, start, base, first):
            raise ValueError(f"{scenario.name}: tag {tag} descriptor is not legal")
        value = (1 << 40) | (first << 39) | (base << 28) | (start << 13) | size
        descriptor_lines.append(f"{value:011x}")

    beat_lines = []
    for tag, llrs in scenario.subpackets:
        if len(llrs) % 4:
            raise ValueError(f"{scenario.name}: subpacket length {len(llrs)} is not a multiple of 4")
        beats = len(llrs) // 4
        for index in range(beats):
            group = llrs[4 * index:4 * index + 4]
            first = int(index == 0)
            last = int(index == beats - 1)
            model.beat(group, tag, first, last)
            value = (last << 29) | (first << 28) | (tag << 24) | pack_llrs(group)
            beat_lines.append(f"{value:08x}")
    beat_lines.insert(0, f"{len(beat_lines):08x}")

    expect_lines = [f"{(w << 128) | model.read_word(w):035x}" for w in range(WORDS) if model.word_known(w)]
    expect_lines.insert(0, f"{len(expect_lines):08x}")

    for suffix, lines in (("desc", descriptor_lines), ("beats", beat_lines), ("expect", expect_lines)):
        write_lines(os.path.join(OUTPUT, f"{scenario.name}.{suffix}.hex"), lines)
    return len(beat_lines) - 1, len(expect_lines) - 1


def random_llrs(generator, count, low=-32, high=31):
    return [generator.randint(low, high) for _ in range(count)]


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------
def punct_first():
    generator = random.Random(101)
    scenario = Scenario("punct_first")
    scenario.descriptor(0, 512, 0, 0, 1)
    scenario.descriptor(1, 1024, 1024, 160, 1)
    scenario.subpacket(0, random_llrs(generator, 640))
    scenario.subpacket(1, random_llrs(generator, 2560))
    return [scenario]


def repeat():
    generator = random.Random(202)
    scenario = Scenario("repeat")
    scenario.descriptor(2, 128, 3 * 128 + 8, 0, 1)
    scenario.descriptor(3, 408, 5 * 408 - 8, 40, 1)
    scenario.subpacket(2, random_llrs(generator, 2 * 640 + 160))
    scenario.subpacket(3, random_llrs(generator, 3060))
    return [scenario]


def saturate():
    scenario = Scenario("saturate")
    scenario.descriptor(0, 128, 0, 0, 1)
    scenario.subpacket(0, [31 if k % 2 == 0 else -32 for k in range(6 * 640)])
    scenario.subpacket(0, [-1 if k % 2 == 0 else 1 for k in range(320)])
    return [scenario]


def tail_targets(size, base, pruned_size):
    # stream offsets that reach the bytes past the end of a pruned region
    first_outside = 16 * base + 5 * pruned_size
    last_word_end = 16 * (base + region_words(pruned_size))
    sequence = list(pruned_sequence(size))
    wanted = {}
    for address in range(first_outside, last_word_end):
        index = sequence.index(address - 16 * base - 4 * size)
        j = 3 * size + 2 * index + 1
        group = (address >> 2) & 3
        wanted.setdefault(group, []).append(j)
    return [j for group in sorted(wanted) for j in wanted[group][:2]]


def prune():
    generator = random.Random(303)
    setup = Scenario("prune_1")
    tag = 0
    for size, pruned_size, base in ((3872, 3864, 0), (416, 408, 1210)):
        for number, j in enumerate(tail_targets(size, base, pruned_size)):
            setup.descriptor(tag, size, j - j % 4, base, int(number == 0))
            setup.subpacket(tag, random_llrs(generator, 4, 1, 31))
            tag += 1

    main = Scenario("prune_2")
    large = 3864
    main.descriptor(8, large, large - 16, 0, 1)
    main.descriptor(10, large, 3 * large - 400, 0, 0)
    main.descriptor(11, large, 5 * large - 16, 0, 0)
    main.descriptor(9, 408, 0, 1210, 1)
    main.descriptor(12, 408, 3 * 408 - 4, 1210, 0)
    main.subpacket(8, random_llrs(generator, 64))
    main.subpacket(9, random_llrs(generator, 5 * 408))
    main.subpacket(10, random_llrs(generator, 800))
    main.subpacket(11, random_llrs(generator, 64))
    main.subpacket(12, random_llrs(generator, 408))
    return [setup, main]


def multi_tag():
    generator = random.Random(404)
    scenario = Scenario("multi_tag")
    for tag in range(6):
        scenario.descriptor(tag, 128, 4 * generator.randrange(160), 40 * tag, 1)
    scenario.descriptor(6, 256, 2 * 256 + 12, 240, 1)
    scenario.descriptor(7, 768, 4 * 768 - 36, 320, 1)
    for length in (256, 640):
        for tag in range(6):
            scenario.subpacket(tag, random_llrs(generator, length))
        scenario.subpacket(6 if length == 256 else 7, random_llrs(generator, 640 if length == 256 else 960))
    return [scenario]


def collide():
    scenario = Scenario("collide")
    scenario.descriptor(0, 128, 0, 0, 1)
    scenario.descriptor(1, 128, 32, 0, 0)
    scenario.descriptor(2, 128, 0, 0, 0)
    scenario.subpacket(0, [3, -5, 7, 11, -13, 17, 19, -23])
    scenario.subpacket(1, [29, -31, 2, 4, -6, 8, 10, -12])
    scenario.subpacket(2, [1, 1, 1, 1, -1, -1, -1, -1])
    return [scenario]


def retx():
    generator = random.Random(505)
    first = Scenario("retx_1")
    first.descriptor(5, 768, 0, 100, 1)
    first.subpacket(5, random_llrs(generator, 1920))
    second = Scenario("retx_2")
    second.descriptor(5, 768, 3 * 768 + 64, 100, 0)
    second.subpacket(5, random_llrs(generator, 1920))
    return [first, second]


# -----------------------------------------------------------------------------
# Checks on the generated cases
# -----------------------------------------------------------------------------
def check_collide():
    first = [locate(int(position_address(128, 0, j))) for j in range(8)]
    second = locate(int(position_address(128, 0, 32)))
    lane, macro, row, byte = first[0]
    same_word = second[:3] == (lane, macro, row) and (byte, second[3]) == (0, 2) and lane == 0
    between = sum(1 for entry in first[4:] if entry[0] == 0)
    return same_word and between == 1


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    if not check_collide():
        print("collide: bytes 0 and 2 of one word in lane 0 are not reached as planned")
        return 1
    for builder in (punct_first, repeat, saturate, prune, multi_tag, collide, retx):
        model = HarqModel()
        for scenario in builder():
            beats, words = emit(scenario, model)
            if beats >= 3000:
                print(f"{scenario.name}: {beats} beats is over the 3000-beat budget")
                return 1
            print(f"{scenario.name:12s} {beats:5d} beats {words:5d} words  done {model.done}")
            model.done = []
    return 0


if __name__ == "__main__":
    sys.exit(main())
