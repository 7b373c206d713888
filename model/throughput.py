# =============================================================================
# throughput.py : cycle model of the combining data path
# =============================================================================
import argparse
import os
import random
import sys
from collections import deque

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from harq_model import SUPPORTED_SIZES, locate_array, region_words, subpacket_addresses  # noqa: E402

# -----------------------------------------------------------------------------
# Timing of the modelled path
# -----------------------------------------------------------------------------
LANES = 4
MACROS = 4
LINK_CREDITS = 8
LINK_DELAY = 2            # xbar FIFO head to lane dispatcher
CREDIT_DELAY = 2          # dispatcher pop to credit usable at the top
MACRO_FIFO_DEPTH = 4
READ_PORT_DELAY = 2       # request issue to port B cycle (R2)
DONE_RETURN = 3           # fence written in every lane to done_valid at the pin
CLEAR_SEND = 3            # commit to first possible clear write in the lanes
CLEAR_RETURN = 4          # last clear write to first beat accepted
START_STATE_LIMIT = 160   # start-state engine bound after commit

FENCE = 4
READ_PATTERNS = {
    "none":      None,
    "seq":       (1, (0,)),
    "stride2":   (2, (0, 1)),
    "stride4":   (4, (0, 1, 2, 3)),
}


class Subpacket:
    def __init__(self, size, base, start, length, clear=None, offer=0):
        addresses = subpacket_addresses(size, base, start, length)
        lanes, macros, _, _ = locate_array(addresses)
        lanes = lanes.reshape(-1, 4).tolist()
        macros = macros.reshape(-1, 4).tolist()
        self.beats = []
        for beat_lanes, beat_macros in zip(lanes, macros):
            need = [0] * LANES
            for lane in beat_lanes:
                need[lane] += 1
            self.beats.append((tuple(zip(beat_lanes, beat_macros)), need))
        self.length = length
        self.clear = clear
        self.offer = offer
        self.first_offer = None
        self.last_accept = None
        self.done = None

    def rate(self):
        return self.length / (self.last_accept - self.first_offer + 1)


class ReadStream:
    def __init__(self, pattern, phase):
        self.stride = pattern[0] if pattern else 0
        self.macro = phase
        self.last = [-8] * MACROS
        self.port = deque()

    def step(self, cycle):
        if self.stride:
            if cycle - self.last[self.macro] >= 4:
                self.last[self.macro] = cycle
                self.port.append((cycle + READ_PORT_DELAY, self.macro))
                self.macro = (self.macro + self.stride) & 3
        if self.port and self.port[0][0] == cycle:
            return self.port.popleft()[1]
        return -1


class ReadList:
    """Reads of listed words, accepted and issued as the testbench's readout model does."""

    def __init__(self, words):
        self.words = deque(words)
        self.loaded = None
        self.waiting = deque()
        self.last = [-100] * MACROS
        self.ready = True
        self.port = deque()

    def issue(self, word, cycle):
        self.last[word & 3] = cycle
        self.port.append((cycle + READ_PORT_DELAY, word & 3))

    def step(self, cycle):
        was_empty = not self.waiting
        if self.waiting and cycle - self.last[self.waiting[0] & 3] >= 4:
            self.issue(self.waiting.popleft(), cycle)
        if self.loaded is None and self.words:
            self.loaded = self.words.popleft()
        if self.loaded is not None and self.ready:
            word = self.loaded
            self.loaded = None
            if was_empty and cycle - self.last[word & 3] >= 4:
                self.issue(word, cycle)
            else:
                self.waiting.append(word)
        self.ready = len(self.waiting) <= 1
        if self.port and self.port[0][0] == cycle:
            return self.port.popleft()[1]
        return -1


# -----------------------------------------------------------------------------
# Cycle loop
# -----------------------------------------------------------------------------
def simulate(subpackets, depth=16, reads=None, clears=(), limit=200000, read_words=None):
    if read_words is not None:
        read_stream = ReadList(read_words)
    else:
        read_stream = ReadStream(reads[0], reads[1]) if reads else ReadStream(None, 0)
    xbar = [deque() for _ in range(LANES)]
    credits = [LINK_CREDITS] * LANES
    link = [deque() for _ in range(LANES)]
    credit_return = [deque() for _ in range(LANES)]
    buffer = [deque() for _ in range(LANES)]
    macro_fifo = [[deque() for _ in range(MACROS)] for _ in range(LANES)]
    s1 = [[0] * MACROS for _ in range(LANES)]
    s2 = [[0] * MACROS for _ in range(LANES)]
    s3 = [[0] * MACROS for _ in range(LANES)]
    s4 = [[0] * MACROS for _ in range(LANES)]
    markers = [[0] * MACROS for _ in range(LANES)]

    for clear in clears:
        clear["left"] = [[clear["words"][m] for m in range(MACROS)] for _ in range(LANES)]
        clear["lane_done"] = [None] * LANES
        clear["done"] = None
    pending_clears = list(clears)
    active = None

    index = 0
    beat = 0
    fences = []
    next_fence = 0
    cycle = 0
    while cycle < limit:
        read_macro = read_stream.step(cycle)

        # clear engine start
        if active is None and pending_clears and pending_clears[0]["start"] + CLEAR_SEND <= cycle:
            active = pending_clears.pop(0)
            active["begin"] = cycle

        # lanes
        for lane in range(LANES):
            fifo_row = macro_fifo[lane]
            stage1, stage2, stage3, stage4 = s1[lane], s2[lane], s3[lane], s4[lane]
            for macro in range(MACROS):
                written = stage4[macro]
                if written == 2:
                    markers[lane][macro] += 1
                if written != 1 and active is not None and active["left"][lane][macro]:
                    active["left"][lane][macro] -= 1
                stage4[macro] = stage3[macro]
                stage3[macro] = stage2[macro]
                # A read always takes port B here. The write-through relief on a row match is left
                # out, so the figures with reads are slightly pessimistic.
                if stage1[macro] == 1 and read_macro == macro:
                    stage2[macro] = 0
                else:
                    stage2[macro] = stage1[macro]
                    fifo = fifo_row[macro]
                    stage1[macro] = fifo.popleft() if fifo else 0

            # dispatcher
            queue = buffer[lane]
            if queue:
                entry = queue[0]
                if entry == FENCE:
                    if all(len(fifo) < MACRO_FIFO_DEPTH for fifo in fifo_row):
                        for fifo in fifo_row:
                            fifo.append(2)
                        queue.popleft()
                        credit_return[lane].append(cycle + CREDIT_DELAY)
                elif len(fifo_row[entry]) < MACRO_FIFO_DEPTH:
                    fifo_row[entry].append(1)
                    queue.popleft()
                    credit_return[lane].append(cycle + CREDIT_DELAY)

            arriving = link[lane]
            while arriving and arriving[0][0] <= cycle:
                queue.append(arriving.popleft()[1])
            returning = credit_return[lane]
            while returning and returning[0] <= cycle:
                returning.popleft()
                credits[lane] += 1

        if active is not None:
            for lane in range(LANES):
                if active["lane_done"][lane] is None and not any(active["left"][lane]):
                    active["lane_done"][lane] = cycle
            if all(done is not None for done in active["lane_done"]):
                active["done"] = cycle
                active = None

        # fence tracking
        while next_fence < len(fences) and all(min(markers[lane]) > next_fence for lane in range(LANES)):
            fences[next_fence].done = cycle + DONE_RETURN
            next_fence += 1

        # generator, room judged on the occupancy at the start of the cycle
        push = None
        if index < len(subpackets):
            current = subpackets[index]
            if beat == 0 and current.first_offer is None and cycle >= current.offer:
                current.first_offer = cycle
            if beat < len(current.beats):
                entries, need = current.beats[beat]
                ready = current.first_offer is not None
                if ready and beat == 0 and current.clear is not None:
                    finished = current.clear["done"]
                    ready = finished is not None and cycle >= finished + CLEAR_RETURN
                if ready and all(len(xbar[lane]) + need[lane] <= depth for lane in range(LANES)):
                    push = entries
                    if beat == len(current.beats) - 1:
                        current.last_accept = cycle
                    beat += 1
            elif all(len(xbar[lane]) < depth for lane in range(LANES)):
                push = FENCE
                fences.append(current)
                index += 1
                beat = 0
                if index < len(subpackets):
                    following = subpackets[index]
                    following.offer = max(following.offer, cycle + 1)

        # crossbar to link
        for lane in range(LANES):
            if xbar[lane] and credits[lane]:
                credits[lane] -= 1
                link[lane].append((cycle + LINK_DELAY, xbar[lane].popleft()))

        if push == FENCE:
            for lane in range(LANES):
                xbar[lane].append(FENCE)
        elif push is not None:
            for lane, macro in push:
                xbar[lane].append(macro)

        cycle += 1
        if index >= len(subpackets) and next_fence >= len(fences) and active is None and not pending_clears:
            break
    return cycle


def clear_words(base, size):
    words = region_words(size)
    counts = [0] * MACROS
    for w in range(base, base + words):
        counts[w & 3] += 1
    return counts


# -----------------------------------------------------------------------------
# Experiments
# -----------------------------------------------------------------------------
def offsets(size, count, seed):
    generator = random.Random(seed)
    chosen = [0, size - 4, size, 3 * size - 4, 3 * size, 5 * size - 4]
    while len(chosen) < count:
        chosen.append(4 * generator.randrange(5 * size // 4))
    return chosen[:count]


def read_modes(full):
    modes = [("none", None)]
    for name, pattern in READ_PATTERNS.items():
        if pattern is None:
            continue
        phases = pattern[1] if full else pattern[1][:1]
        modes.extend((name, (pattern, phase)) for phase in phases)
    return modes


def subpacket_length(size, ratio):
    return 4 * -(-5 * size * ratio // 16)


def rate_job(arguments):
    size, ratio, start, depth, reads = arguments
    length = subpacket_length(size, ratio)
    subpacket = Subpacket(size, 0, start, length)
    simulate([subpacket], depth, reads)
    return subpacket.rate(), subpacket.done - subpacket.first_offer


def long_subpacket(depth, reads, clear_ahead, start=0):
    size = 5120
    clear = None
    clears = ()
    if not clear_ahead:
        clear = {"start": -CLEAR_SEND, "words": clear_words(0, size)}
        clears = (clear,)
    subpacket = Subpacket(size, 0, start, 25600, clear=clear)
    simulate([subpacket], depth, reads, clears)
    return subpacket.done - subpacket.first_offer, subpacket.rate()


def back_to_back(depth, reads, count, seed):
    generator = random.Random(seed)
    subpackets = []
    for k in range(count):
        length = (256, 640)[k % 2]
        base = 40 * (k % 4)
        subpackets.append(Subpacket(128, base, 4 * generator.randrange(160), length))
    simulate(subpackets, depth, reads)
    rates = [subpacket.rate() for subpacket in subpackets]
    total = sum(subpacket.length for subpacket in subpackets)
    span = subpackets[-1].last_accept - subpackets[0].first_offer + 1
    return min(rates), sum(rates) / len(rates), total / span


def clear_lead(clear_size, other_size, other_start, warm, depth, reads):
    clear_base = 0
    other_base = region_words(clear_size)
    cycles = warm + 5 * clear_size // 16 + 200
    other = Subpacket(other_size, other_base, other_start, 4 * cycles)
    clear = {"start": warm - CLEAR_SEND, "words": clear_words(clear_base, clear_size)}
    simulate([other], depth, reads, (clear,), limit=cycles)
    if clear["done"] is None:
        return None
    return clear["done"] - clear["begin"] + 1


def summarize(values):
    return min(values), sum(values) / len(values), max(values)


def run_jobs(function, jobs, processes):
    if processes > 1 and len(jobs) > 8:
        import multiprocessing
        with multiprocessing.Pool(processes) as pool:
            return pool.map(function, jobs, chunksize=4)
    return [function(job) for job in jobs]


def pattern_name(reads):
    if reads is None:
        return "none"
    name = [key for key, value in READ_PATTERNS.items() if value == reads[0]][0]
    return f"{name}/{reads[1]}"


# -----------------------------------------------------------------------------
# Workload figures for the testbench
# -----------------------------------------------------------------------------
# Segments of the testbench's workload run, in its order: subpackets as
# (N, B, s, L) and reads as (first word, span, stride, count) of push_reads.
# The testbench fails a segment that takes longer than these figures allow.
WORKLOAD_SEGMENTS = (
    ("N = 128 first transmissions",
     [(128, 1600, 0, 640), (128, 1640, 0, 640)], []),
    ("25,600 LLRs with reads",
     [(5120, 0, 0, 25600)], [(1600, 80, 1, 1200), (1600, 80, 2, 1200), (1600, 80, 4, 600)]),
    ("wrapping retransmission",
     [(5120, 0, 19200, 12800)], [(1600, 80, 2, 1500)]),
    ("N = 128 back-to-back",
     [(128, 1600, 128, 256), (128, 1640, 0, 640), (128, 1600, 384, 640), (128, 1640, 500, 256),
      (128, 1600, 128, 256), (128, 1600, 128, 256), (128, 1640, 0, 640), (128, 1640, 500, 256),
      (128, 1600, 384, 640)], [(0, 1600, 4, 300)]),
    ("pruned sizes",
     [(3864, 0, 1000, 7728), (2328, 0, 4000, 4656), (1560, 0, 7796, 3120), (792, 0, 2000, 1584)],
     [(1600, 80, 1, 2000)]),
)


def pushed_reads(first_word, span, stride, count):
    words = []
    for index in range(count):
        offset = index * stride
        words.append(first_word + (offset + offset // span) % span)
    return words


def workload_cycles():
    figures = []
    for name, entries, read_lists in WORKLOAD_SEGMENTS:
        subpackets = [Subpacket(size, base, start, length) for size, base, start, length in entries]
        words = [word for read_list in read_lists for word in pushed_reads(*read_list)]
        simulate(subpackets, read_words=words)
        figures.append((name, subpackets[-1].done - subpackets[0].first_offer))
    return figures


def write_workload(path):
    figures = workload_cycles()
    with open(path, "w") as handle:
        handle.write("// Generated by model/throughput.py --workload; the workload segments' cycles.\n")
        handle.write(f"{len(figures):08x}\n")
        for _, cycles in figures:
            handle.write(f"{cycles:08x}\n")
    for name, cycles in figures:
        print(f"{name:32s} {cycles:6d} cycles")


def main():
    parser = argparse.ArgumentParser(description="HARQ combining throughput model")
    parser.add_argument("--quick", action="store_true", help="reduced sweep, under 30 s")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes (1 or 2)")
    parser.add_argument("--workload", metavar="FILE", help="write the workload segment figures for the testbench")
    options = parser.parse_args()
    if options.workload:
        write_workload(options.workload)
        return
    processes = max(1, min(2, options.jobs))

    if options.quick:
        sizes = SUPPORTED_SIZES
        depths = (16,)
        offset_count = 3
        modes = [mode for mode in read_modes(False) if mode[0] in ("none", "seq")]
    else:
        sizes = SUPPORTED_SIZES
        depths = (8, 16, 32)
        offset_count = 8
        modes = read_modes(True)
    ratios = (1, 2, 4)

    # subpacket rates
    jobs = []
    for depth in depths:
        for size in sizes:
            for ratio in ratios:
                for start in offsets(size, offset_count, size * 7 + ratio):
                    for name, reads in modes:
                        jobs.append((size, ratio, start, depth, reads))
    outcomes = run_jobs(rate_job, jobs, processes)
    table = {}
    for job, (rate, _) in zip(jobs, outcomes):
        size, ratio, start, depth, reads = job
        key = (depth, size, ratio, reads is not None)
        table.setdefault(key, []).append((rate, start, reads))

    patterns = sorted({name for name, _ in modes if name != "none"})
    print("Subpacket rate in LLRs per cycle from the first beat offered to the last beat accepted.")
    print(f"{offset_count} offsets s per size and length. The read columns take the worst of the "
          f"{', '.join(patterns)} patterns at full rate.")
    print()
    header = f"{'N':>5} {'L':>6} | {'no reads':>8}"
    for depth in depths:
        header += f" | {'depth ' + str(depth) + ' reads min mean max':>27}"
    header += f" | {'worst (depth ' + str(depths[len(depths) // 2]) + ')':>22}"
    print(header)
    for size in sizes:
        for ratio in ratios:
            plain = min(item[0] for depth in depths for item in table[(depth, size, ratio, False)])
            line = f"{size:5d} {subpacket_length(size, ratio):6d} | {plain:8.2f}"
            for depth in depths:
                loaded = [item[0] for item in table[(depth, size, ratio, True)]]
                low, mean, high = summarize(loaded)
                line += f" | {low:15.2f} {mean:5.2f} {high:5.2f}"
            rate, start, reads = min(table[(depths[len(depths) // 2], size, ratio, True)], key=lambda item: item[0])
            worst = f"s={start} {pattern_name(reads)}" if rate < 3.995 else "-"
            line += f" | {worst:>22}"
            print(line)
    for depth in depths:
        everything = [item for key, entries in table.items() if key[0] == depth for item in entries]
        low = min(everything, key=lambda item: item[0])
        below = sum(1 for item in everything if item[0] < 3.0)
        print(f"depth {depth:2d}: lowest {low[0]:.2f} (s={low[1]}, {pattern_name(low[2])}), "
              f"{below} of {len(everything)} runs below 3.0")

    # long subpacket
    long_modes = [mode for mode in modes if mode[1] is None or mode[1][1] == 0]
    print()
    print("N=5120, L=25600, s=0: cycles from the first beat offered to done_valid.")
    print(f"{'depth':>5} {'reads':>10} | {'clear ahead':>11} {'rate':>5} | {'clear at first beat':>19} {'rate':>5}")
    for depth in depths:
        for name, reads in long_modes:
            ahead = long_subpacket(depth, reads, True)
            behind = long_subpacket(depth, reads, False)
            print(f"{depth:5d} {pattern_name(reads):>10} | {ahead[0]:11d} {ahead[1]:5.2f} "
                  f"| {behind[0]:19d} {behind[1]:5.2f}")
    probe = Subpacket(128, 0, 0, 4)
    simulate([probe])
    print(f"Last beat to done_valid on an empty path: {probe.done - probe.last_accept} cycles "
          f"(modelled path plus a fixed {DONE_RETURN}-cycle return).")

    # back-to-back at the smallest size
    count = 12 if options.quick else 40
    print()
    print(f"N=128 back-to-back, {count} subpackets alternating L=256 and L=640, rate per subpacket.")
    print(f"{'depth':>5} {'reads':>10} | {'min':>5} {'mean':>5} {'overall':>7}")
    for depth in depths:
        for name, reads in long_modes:
            low, mean, overall = back_to_back(depth, reads, count, 11)
            print(f"{depth:5d} {pattern_name(reads):>10} | {low:5.2f} {mean:5.2f} {overall:7.2f}")

    # clear lead time under load
    clear_sizes = (5120,) if options.quick else (1024, 2048, 3072, 4096, 5120)
    others = (128, 408, 1024) if options.quick else SUPPORTED_SIZES
    warms = (64,) if options.quick else (64, 301, 777)
    lead_modes = modes if options.quick else [mode for mode in read_modes(True)
                                                if mode[1] is None or mode[1][1] == 0]
    lead_jobs = []
    for clear_size in clear_sizes:
        for other_size in others:
            if region_words(clear_size) + region_words(other_size) > 2048:
                continue
            for other_start in offsets(other_size, 2 if options.quick else 4, other_size):
                for warm in warms:
                    for name, reads in lead_modes:
                        lead_jobs.append((clear_size, other_size, other_start, warm, 16, reads))
    lead_outcomes = run_jobs(clear_lead_job, lead_jobs, processes)
    print()
    print("Clear of N in the lanes while another tag combines at full rate (depth 16), in cycles.")
    print(f"{'clear N':>7} {'idle':>5} {'5N/48':>6} | {'no reads':>8} {'reads':>6} {'excess':>6} | "
          f"{'lead':>5} {'5N/64+64':>8} {'5N/48+128':>9}")
    excess = 0
    for clear_size in clear_sizes:
        plain = [d for job, d in zip(lead_jobs, lead_outcomes) if job[0] == clear_size and job[5] is None]
        loaded = [d for job, d in zip(lead_jobs, lead_outcomes) if job[0] == clear_size and job[5] is not None]
        worst_duration = max(plain + loaded)
        ideal = -(-5 * clear_size // 48)
        excess = max(excess, worst_duration - ideal)
        lead = max(START_STATE_LIMIT, CLEAR_SEND + worst_duration + CLEAR_RETURN)
        print(f"{clear_size:7d} {max(clear_words(0, clear_size)):5d} {ideal:6d} | {max(plain):8d} "
              f"{max(loaded):6d} {worst_duration - ideal:6d} | {lead:5d} {5 * clear_size // 64 + 64:8d} "
              f"{5 * clear_size // 48 + 128:9d}")
    print(f"Lead = {CLEAR_SEND} send + clear + {CLEAR_RETURN} return = ceil(5N/48) + "
          f"{CLEAR_SEND + excess + CLEAR_RETURN} at most, and never below the {START_STATE_LIMIT}-cycle "
          f"start-state bound ({len(lead_jobs)} runs).")


def clear_lead_job(arguments):
    return clear_lead(*arguments)


if __name__ == "__main__":
    main()
