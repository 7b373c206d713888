# =============================================================================
# harq_model.py : bit-exact reference model of the soft combiner
# =============================================================================
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

LLRS = 32768
WORDS = 2048
TAGS = 16
LANES = 4
MACROS = 4
ROWS = 512
SUM_LIMIT = 127
SUPPORTED_SIZES = (128, 256, 408, 512, 768, 792, 1024, 1536, 1560, 2048, 2328,
                   3072, 3096, 3864, 4096, 5120)

STATUS_BITS = ("orphan", "first_in_packet", "tag_mismatch", "bad_descriptor")


# -----------------------------------------------------------------------------
# Subblock interleaver
# -----------------------------------------------------------------------------
def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def interleaver_parameters(size):
    m = size.bit_length() - 3
    columns = (size + (1 << m) - 1) >> m
    return m, columns


_sequences = {}


def pruned_sequence(size):
    if size not in _sequences:
        m, columns = interleaver_parameters(size)
        t = np.arange(columns << m, dtype=np.int64)
        reversed_rows = np.array([bit_reverse(x, m) for x in range(1 << m)], dtype=np.int64)
        values = ((t % columns) << m) + reversed_rows[t // columns]
        _sequences[size] = values[values < size]
    return _sequences[size]


def position_address(size, base, j):
    sequence = pruned_sequence(size)
    if j < size:
        return 16 * base + sequence[j]
    if j < 3 * size:
        q = j - size
        return 16 * base + (1 + (q & 1)) * size + sequence[q >> 1]
    q = j - 3 * size
    return 16 * base + (3 + (q & 1)) * size + sequence[q >> 1]


def subpacket_addresses(size, base, start, count):
    sequence = pruned_sequence(size)
    j = (start + np.arange(count, dtype=np.int64)) % (5 * size)
    q = np.where(j < 3 * size, j - size, j - 3 * size)
    sub = np.where(j < size, 0, np.where(j < 3 * size, 1, 3) + (q & 1))
    index = np.where(j < size, j, q >> 1)
    return 16 * base + sub * size + sequence[index]


def descriptor_legal(size, start, base):
    return (128 <= size <= 5120 and size % 4 == 0 and start % 4 == 0
            and 0 <= start < 5 * size and 0 <= base < WORDS and 16 * base + 5 * size <= LLRS)


def region_words(size):
    return (5 * size + 15) // 16


# -----------------------------------------------------------------------------
# Buffer mapping
# -----------------------------------------------------------------------------
def word_hash(w):
    return (w ^ (w >> 2) ^ (w >> 4) ^ (w >> 6) ^ (w >> 8) ^ ((w >> 10) & 1)) & 3


def locate(address):
    w = address >> 4
    group = (address >> 2) & 3
    return group ^ word_hash(w), w & 3, w >> 2, address & 3


def locate_array(addresses):
    w = addresses >> 4
    group = (addresses >> 2) & 3
    return group ^ word_hash(w), w & 3, w >> 2, addresses & 3


def clear_last_mask(lane, base, words, size):
    last = base + words - 1
    groups = (5 * size - 16 * (words - 1)) // 4
    return 0xF if (lane ^ word_hash(last)) < groups else 0x0


def pack_llrs(llrs):
    value = 0
    for k, llr in enumerate(llrs):
        value |= (llr & 0x3F) << (6 * k)
    return value


def unpack_llrs(value):
    result = []
    for k in range(4):
        field = (value >> (6 * k)) & 0x3F
        result.append(field - 64 if field & 0x20 else field)
    return result


# -----------------------------------------------------------------------------
# Block state
# -----------------------------------------------------------------------------
class Descriptor:
    def __init__(self):
        self.size = 0
        self.start = 0
        self.base = 0
        self.first = 0
        self.valid = False
        self.rejected = False


class HarqModel:
    def __init__(self):
        self.sram = np.zeros((LANES, MACROS, ROWS, 4), dtype=np.int16)
        self.known = np.zeros((LANES, MACROS, ROWS, 4), dtype=bool)
        self.lane_saturated = [0] * LANES
        self.table = [Descriptor() for _ in range(TAGS)]
        self.status = dict.fromkeys(STATUS_BITS, False)
        self.open_tag = None
        self.open_descriptor = None
        self.open_count = 0
        self.pending_clears = []
        self.done = []

    # core reset keeps the SRAM
    def reset(self):
        sram, known = self.sram, self.known
        self.__init__()
        self.sram, self.known = sram, known

    # descriptor table
    def write_descriptor(self, tag, size=None, start=None, base=None, first=None):
        entry = self.table[tag]
        if size is not None:
            entry.size = size & 0x1FFF
        if start is not None:
            entry.start = start & 0x7FFF
        if base is not None:
            entry.base = base & 0x7FF
        if first is not None:
            entry.first = first & 1
        entry.valid = False

    def commit(self, tag):
        entry = self.table[tag]
        legal = descriptor_legal(entry.size, entry.start, entry.base)
        entry.valid = legal
        entry.rejected = not legal
        if legal and entry.first:
            if self.open_tag == tag and self.open_descriptor is not None:
                self.pending_clears.append(tag)
            else:
                self.clear_region(entry.base, entry.size)
        return legal

    def invalidate(self, tag):
        self.table[tag].valid = False

    def load(self, tag, size, start, base, first):
        self.write_descriptor(tag, size, start, base, first)
        return self.commit(tag)

    # region clear, as each lane does it
    def clear_region(self, base, size):
        words = region_words(size)
        for lane in range(LANES):
            mask = clear_last_mask(lane, base, words, size)
            self.lane_clear(lane, base, words - 1, mask)

    def lane_clear(self, lane, base, count, last_mask):
        for w in range(base, base + count + 1):
            mask = last_mask if w == base + count else 0xF
            for byte in range(4):
                if mask >> byte & 1:
                    self.sram[lane, w & 3, w >> 2, byte] = 0
                    self.known[lane, w & 3, w >> 2, byte] = True

    # saturating add
    def add(self, address, llr):
        lane, macro, row, byte = locate(address)
        total = int(self.sram[lane, macro, row, byte]) + llr
        if total > SUM_LIMIT or total < -SUM_LIMIT:
            total = max(-SUM_LIMIT, min(SUM_LIMIT, total))
            self.lane_saturated[lane] = min(0xFFFF, self.lane_saturated[lane] + 1)
        self.sram[lane, macro, row, byte] = total

    # demapper beat
    def beat(self, llrs, tag, first, last):
        if first:
            if self.open_tag is not None:
                self.status["first_in_packet"] = True
                self.close()
            entry = self.table[tag]
            self.open_tag = tag
            self.open_count = 0
            self.open_descriptor = None
            if entry.valid:
                self.open_descriptor = (entry.size, entry.start, entry.base)
            else:
                self.status["bad_descriptor"] = True
        elif self.open_tag is None:
            self.status["orphan"] = True
            return
        elif tag != self.open_tag:
            self.status["tag_mismatch"] = True

        if self.open_descriptor is not None:
            size, start, base = self.open_descriptor
            for k, llr in enumerate(llrs):
                j = (start + self.open_count + k) % (5 * size)
                self.add(int(position_address(size, base, j)), llr)
        self.open_count += 4
        if last:
            self.close()

    def close(self):
        tag = self.open_tag
        self.done.append(tag)
        self.open_tag = None
        self.open_descriptor = None
        for pending in [t for t in self.pending_clears if t == tag]:
            entry = self.table[pending]
            self.clear_region(entry.base, entry.size)
        self.pending_clears = [t for t in self.pending_clears if t != tag]

    def subpacket(self, tag, llrs):
        beats = len(llrs) // 4
        for index in range(beats):
            self.beat(llrs[4 * index:4 * index + 4], tag, index == 0, index == beats - 1)

    # readout
    def read_bytes(self, w):
        h = word_hash(w)
        result = []
        for group in range(4):
            result.extend(int(x) for x in self.sram[group ^ h, w & 3, w >> 2])
        return result

    def read_word(self, w):
        value = 0
        for k, byte in enumerate(self.read_bytes(w)):
            value |= (byte & 0xFF) << (8 * k)
        return value

    def word_known(self, w):
        h = word_hash(w)
        return all(bool(self.known[group ^ h, w & 3, w >> 2].all()) for group in range(4))

    def flat_buffer(self):
        result = np.zeros(LLRS, dtype=np.int16)
        lanes, macros, rows, bytes_ = locate_array(np.arange(LLRS))
        result[:] = self.sram[lanes, macros, rows, bytes_]
        return result


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def scalar_sequence(size):
    m, columns = interleaver_parameters(size)
    result = []
    t = 0
    while len(result) < size:
        value = (1 << m) * (t % columns) + bit_reverse(t // columns, m)
        if value < size:
            result.append(value)
        elif t % columns != columns - 1:
            raise AssertionError("pruned value outside the last column")
        t += 1
    return result


def self_test():
    results = []

    def check(name, passed):
        results.append((name, bool(passed)))

    # known answers
    check("hash known answers",
          [word_hash(w) for w in (0x000, 0x001, 0x400, 0x7FF, 0x2C6, 0x155)] == [0, 1, 1, 2, 2, 1])
    check("interleaver parameters",
          [interleaver_parameters(n) for n in (128, 408, 1560, 3864, 5120)]
          == [(5, 4), (6, 7), (8, 7), (9, 8), (10, 5)])
    check("sequence N=128 head", list(pruned_sequence(128)[:8]) == [0, 32, 64, 96, 16, 48, 80, 112])
    check("sequence N=408 head",
          list(pruned_sequence(408)[:14]) == [0, 64, 128, 192, 256, 320, 384, 32, 96, 160, 224, 288, 352, 16])
    check("locate known answers",
          [locate(a) for a in (0, 2, 0x13, 0x7FFF, 0x2C6B)] == [(0, 0, 0, 0), (0, 0, 0, 2), (1, 1, 0, 3),
                                                                (1, 3, 511, 3), (0, 2, 177, 3)])

    # mapping is one to one
    lanes, macros, rows, bytes_ = locate_array(np.arange(LLRS))
    flat = ((lanes * MACROS + macros) * ROWS + rows) * 4 + bytes_
    check("mapping one to one", len(np.unique(flat)) == LLRS)
    groups = lanes.reshape(WORDS, 4, 4)[:, :, 0]
    check("word spans four lanes", bool((np.sort(groups, axis=1) == np.arange(4)).all()))

    # interleaver and codeword permutation
    sequence_ok = True
    codeword_ok = True
    for size in SUPPORTED_SIZES:
        sequence = pruned_sequence(size)
        sequence_ok &= list(sequence) == scalar_sequence(size)
        sequence_ok &= bool((np.sort(sequence) == np.arange(size)).all())
        base = (WORDS - region_words(size)) // 3
        addresses = subpacket_addresses(size, base, 0, 5 * size)
        codeword_ok &= bool((np.sort(addresses) == np.arange(16 * base, 16 * base + 5 * size)).all())
        scalar = [int(position_address(size, base, j)) for j in range(0, 5 * size, 37)]
        codeword_ok &= scalar == [int(a) for a in addresses[::37]]
    check("pruned sequences are permutations", sequence_ok)
    check("codeword fills its region exactly", codeword_ok)

    # clear covers exactly the region
    clear_ok = True
    for size, base in ((128, 0), (408, 7), (3864, 600), (5120, 448), (2328, 1), (132, 2000)):
        model = HarqModel()
        model.clear_region(base, size)
        inside = np.zeros(LLRS, dtype=bool)
        inside[16 * base:16 * base + 5 * size] = True
        covered = model.known[locate_array(np.arange(LLRS))]
        clear_ok &= bool((covered == inside).all())
    check("clear covers the region only", clear_ok)

    # descriptor legality
    model = HarqModel()
    legal_cases = [(128, 0, 0, True), (5120, 25596, 448, True), (5120, 0, 449, False), (124, 0, 0, False),
                   (5124, 0, 0, False), (130, 0, 0, False), (128, 2, 0, False), (128, 640, 0, False)]
    check("commit legality", all(model.load(0, n, s, b, 0) == expected for n, s, b, expected in legal_cases))
    model.load(1, 128, 0, 0, 0)
    model.write_descriptor(1, start=4)
    check("field write invalidates", not model.table[1].valid)

    # saturation and wrap
    model = HarqModel()
    model.load(2, 128, 0, 0, 1)
    model.subpacket(2, [31] * 640 * 5)
    model.subpacket(2, [-32] * 640 * 12)
    values = model.flat_buffer()[:640]
    check("sums held at -127", bool((values == -SUM_LIMIT).all()) and sum(model.lane_saturated) > 0)
    model.load(3, 128, 636, 40, 1)
    model.subpacket(3, [1] * 8)
    flat = model.flat_buffer()
    check("wrap repeats the codeword", flat[640 + 0] == 1 and flat[640 + 4 * 128 + 127] == 1
          and flat[640 + 3 * 128 + 127] == 1 and int(flat[640:1280].sum()) == 8)
    check("read word steering", model.read_bytes(40)[0] == 1 and model.read_word(40) & 0xFF == 1)

    # illegal demapper sequences
    model = HarqModel()
    model.load(4, 128, 0, 0, 1)
    model.beat([1, 1, 1, 1], 4, 0, 0)
    orphan = model.status["orphan"] and model.done == []
    model.beat([1, 1, 1, 1], 4, 1, 0)
    model.beat([1, 1, 1, 1], 4, 1, 0)
    first_in_packet = model.status["first_in_packet"] and model.done == [4]
    model.beat([1, 1, 1, 1], 5, 0, 1)
    mismatch = model.status["tag_mismatch"] and model.done == [4, 4]
    model.beat([7, 7, 7, 7], 9, 1, 1)
    bad = model.status["bad_descriptor"] and model.done == [4, 4, 9]
    flat = model.flat_buffer()
    counted = int(flat[:640].sum()) == 12 and flat[0] == 2 and flat[32] == 2
    check("illegal sequences", orphan and first_in_packet and mismatch and bad and counted)

    # clear deferred behind an open subpacket
    model = HarqModel()
    model.load(6, 256, 0, 0, 1)
    model.beat([5, 5, 5, 5], 6, 1, 0)
    model.load(6, 256, 0, 0, 1)
    model.beat([5, 5, 5, 5], 6, 0, 1)
    check("clear waits for the open subpacket", int(model.flat_buffer()[:1280].sum()) == 0)

    for name, passed in results:
        print(f"  {name:40s} {'pass' if passed else 'FAIL'}")
    failed = sum(1 for _, passed in results if not passed)
    print(f"harq_model self-test: {len(results) - failed} of {len(results)} checks pass")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
