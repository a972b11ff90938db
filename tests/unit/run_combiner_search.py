#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import ouse_acq_model as model

SOURCES = ["rtl/comb_compress.sv", "rtl/comb_energy.sv", "rtl/comb_lane.sv", "rtl/comb_rotator.sv",
           "rtl/combiner.sv", "rtl/search_best.sv", "rtl/search_list.sv", "rtl/search.sv",
           "tests/unit/combiner_search_tb.sv"]
FULL_SCALE = (-32768, 32767)
EDGE_MASK_ALL = model.EDGE_MASK_ALL
BIN_MASK_ALL = model.BIN_MASK_ALL

# stimulus line fields
CLEAR = 1 << 133
VALID = 1 << 132
LAST_JOB = 1 << 117
LAST_CANDIDATE = 1 << 116


# STIMULUS

class Word:
    def __init__(self, offset, edge, index, segments, gap=0):
        self.offset = offset
        self.edge = edge
        self.index = index
        self.segments = segments   # four (re k, im k, re k + 16, im k + 16)
        self.gap = gap


class Candidate:
    def __init__(self, name, words, edge_mask=EDGE_MASK_ALL, bin_mask=BIN_MASK_ALL):
        self.name = name
        self.words = words
        self.edge_mask = edge_mask
        self.bin_mask = bin_mask


def data_word(segment):
    re_low, im_low, re_high, im_high = segment
    return ((im_high & 0xFFFF) << 48) | ((re_high & 0xFFFF) << 32) | ((im_low & 0xFFFF) << 16) | (re_low & 0xFFFF)


def random_segments(rng, shift=0):
    return [tuple(rng.randint(*FULL_SCALE) >> shift for _ in range(4)) for _ in range(4)]


def extreme_segments(rng, index):
    """Full-scale corners that line all four rotated segments up, with random signs."""
    corners = [(a, b) for a in FULL_SCALE for b in FULL_SCALE]
    segments = []
    for segment in range(4):
        sign = 1 if segment == 0 else rng.choice((1, -1))
        low = max(corners, key=lambda pair: sign * model.rotate(pair, index, segment)[0])
        high = max(corners, key=lambda pair: sign * model.rotate(pair, index, segment)[1])
        segments.append(low + high)
    return segments


def pair_candidates(rng, count):
    """Two words each, so that all four tuples stay in the list and every best is checked."""
    candidates = []
    for number in range(count):
        words = []
        for _ in range(2):
            index = rng.randrange(16)
            if number % 4 == 3:
                segments = extreme_segments(rng, index)
            else:
                segments = random_segments(rng, rng.choice((0, 0, 4, 9)))
            words.append(Word(rng.randrange(8), rng.randrange(20), index, segments))
        candidates.append(Candidate("pair %d" % number, words))
    return candidates


def tie_candidates(rng):
    candidates = []

    # segment 0 alone: all eight patterns equal, pattern 0 wins
    words = []
    for index in range(4):
        value = tuple(rng.randint(*FULL_SCALE) for _ in range(4))
        words.append(Word(1, 2, index, [value, (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]))
    candidates.append(Candidate("segment 0 only", words[:2]))
    candidates.append(Candidate("segment 0 only", words[2:]))

    # segments 0 and 2: patterns pair up, the lower of each pair wins
    words = []
    for index in range(4, 8):
        first = tuple(rng.randint(*FULL_SCALE) for _ in range(4))
        third = tuple(rng.randint(*FULL_SCALE) for _ in range(4))
        words.append(Word(2, 3, index, [first, (0, 0, 0, 0), third, (0, 0, 0, 0)]))
    candidates.append(Candidate("segments 0 and 2", words[:2]))
    candidates.append(Candidate("segments 0 and 2", words[2:]))

    # one segment value in every word and bin: all tuples equal, the first four stay
    value = (1234, -4321, 1234, -4321)
    words = [Word(3, 7, index, [value] * 4) for index in range(16)]
    candidates.append(Candidate("equal energies", words))

    # all zero: (o, e, 0, 0), (o, e, 16, 0), (o, e, 1, 0), (o, e, 17, 0)
    words = [Word(5, 11, index, [(0, 0, 0, 0)] * 4) for index in range(16)]
    candidates.append(Candidate("all zero", words))
    return candidates


def rounding_candidates(rng):
    """Odd rotations whose products end exactly half way, with even and odd quotients.

    With b a multiple of 8192 and a + b = 8192 modulo 16384, both a + b and b - a are
    ties of R_15(v * 23170) in every odd rotation.
    """
    candidates = []
    for number in range(8):
        words = []
        for index in (1, 3, 5, 7, 9, 11, 13, 15)[number % 4 * 2:number % 4 * 2 + 2]:
            segments = []
            for _ in range(4):
                values = []
                for _ in range(2):
                    im = 8192 * rng.randrange(-4, 4)
                    re = (8192 - im) % 16384 + 16384 * rng.randrange(-2, 2)
                    values += [re, im]
                segments.append(tuple(values))
            words.append(Word(rng.randrange(8), rng.randrange(20), index, segments))
        candidates.append(Candidate("rounding ties %d" % number, words))
    return candidates


def mask_candidates(rng):
    candidates = []
    job = [Word(4, 9, index, random_segments(rng)) for index in range(16)]
    candidates.append(Candidate("edge masked", job, edge_mask=EDGE_MASK_ALL & ~(1 << 9)))
    candidates.append(Candidate("bins masked", job, bin_mask=rng.getrandbits(32)))
    candidates.append(Candidate("bin 20 only", job, bin_mask=1 << 20))
    candidates.append(Candidate("all masked", job, edge_mask=0, bin_mask=0))
    return candidates


def gap_candidate(rng):
    words = []
    for edge in range(3):
        for index in range(16):
            gap = rng.choice((0, 0, 1, 3, 9))
            words.append(Word(6, edge, index, random_segments(rng, rng.randrange(12)), gap))
    return Candidate("word gaps", words, edge_mask=rng.getrandbits(20) | 1, bin_mask=rng.getrandbits(32))


def full_candidate(rng):
    """160 jobs in order; the scale grows with the job, so late tuples still enter the list."""
    words = []
    for job, (offset, edge) in enumerate(model.job_order()):
        for index in range(16):
            shift = max(0, 13 - job // 12 + rng.randrange(-2, 3))
            words.append(Word(offset, edge, index, random_segments(rng, shift)))
    edge_mask = EDGE_MASK_ALL & ~(1 << rng.randrange(20)) & ~(1 << rng.randrange(20))
    bin_mask = BIN_MASK_ALL & ~(1 << rng.randrange(32)) & ~(1 << rng.randrange(32))
    return Candidate("full candidate", words, edge_mask, bin_mask)


# EXPECTED LISTS

def list_line(entries, done):
    line = done << 220
    for position, entry in enumerate(entries):
        field = (1 << 54) | (entry.offset << 51) | (entry.edge << 46) | (entry.bin << 41) \
            | (entry.pattern << 38) | entry.energy
        line |= field << (55 * position)
    return line


def build_vectors(work, lanes, candidates):
    slot = 16 if lanes == 1 else 8
    stimulus = []
    expected = []
    for candidate in candidates:
        masks = (candidate.edge_mask << 96) | (candidate.bin_mask << 64)
        stimulus += [masks] * 4 + [masks | CLEAR] + [masks] * 3
        entries = []
        for number, word in enumerate(candidate.words):
            last = number == len(candidate.words) - 1
            for segment in range(4):
                line = masks | VALID | (segment << 130) | (word.index << 126) | (word.offset << 123) \
                    | (word.edge << 118) | data_word(word.segments[segment])
                if word.index == 15:
                    line |= LAST_JOB
                if last:
                    line |= LAST_CANDIDATE
                stimulus.append(line)
            stimulus += [masks] * (slot - 4 + word.gap)

            for half in range(2):
                bin_index = word.index + 16 * half
                values = [(segment[2 * half], segment[2 * half + 1]) for segment in word.segments]
                pattern, energy, _ = model.combine_bin(values, bin_index)
                if (candidate.edge_mask >> word.edge) & 1 and (candidate.bin_mask >> bin_index) & 1:
                    entries = model.insert_tuple(entries, model.Tuple(word.offset, word.edge, bin_index,
                                                                      int(pattern), int(energy)))
                expected.append(list_line(entries, int(last and half == 1)))
        stimulus += [masks] * 40

    write_lines(os.path.join(work, "stimulus.hex"), stimulus, 34)
    write_lines(os.path.join(work, "expected.hex"), expected, 56)

    # the first pair candidate's final list with the lowest energy bit of its best entry flipped
    corrupted = list(expected)
    corrupted[3] ^= 1
    write_lines(os.path.join(work, "corrupted.hex"), corrupted, 56)
    return len(stimulus), len(expected)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# SIMULATION

def build(work, lanes, jobs):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "--top-module",
               "combiner_search_tb", "-GLANES=%d" % lanes, "-Mdir", os.path.join(work, "obj")] \
        + [os.path.join(REPOSITORY, source) for source in SOURCES]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False
    return True


def simulate(work, expected):
    command = [os.path.join(work, "obj", "Vcombiner_search_tb"), "+stimulus=" + os.path.join(work, "stimulus.hex"),
               "+expected=" + os.path.join(work, expected), "+verilator+quiet"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "simulation timed out"
    lines = (result.stdout + result.stderr).strip().splitlines()
    bench_lines = [line.strip() for line in lines if not line.startswith("- ")]
    passed = result.returncode == 0 and bool(bench_lines) and bench_lines[-1] == "BENCH PASS" \
        and not any("BENCH FAIL" in line or "Error" in line for line in bench_lines)
    return passed, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Build and run the combiner and search unit testbench.")
    parser.add_argument("--work", default="/var/cache/ouse/comb/unit", help="build folder")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=64, help="two-word candidates")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    candidates = pair_candidates(rng, arguments.pairs) + tie_candidates(rng) + rounding_candidates(rng) \
        + mask_candidates(rng) \
        + [gap_candidate(rng), full_candidate(rng)] + pair_candidates(rng, 8)

    results = []
    for lanes in arguments.lanes:
        work = os.path.join(arguments.work, "lanes%d" % lanes)
        os.makedirs(work, exist_ok=True)
        cycles, lists = build_vectors(work, lanes, candidates)
        print("LANES %d: %d candidates, %d stimulus cycles, %d expected lists" % (lanes, len(candidates), cycles, lists))
        if not build(work, lanes, arguments.jobs):
            results.append(("LANES %d build" % lanes, False))
            continue
        passed, log = simulate(work, "expected.hex")
        print(log)
        # One lane lists a word 25 cycles after its last read, so search's assertion of the 18-cycle bound
        # must stop it.
        if lanes == 1:
            results.append(("LANES 1 stopped by the 18-cycle bound", not passed and "within 18 cycles" in log))
            continue
        results.append(("LANES %d" % lanes, passed))

        # The bench must reject one wrong energy bit.
        if lanes == 2 or len(arguments.lanes) == 1:
            rejected, bad_log = simulate(work, "corrupted.hex")
            print("\n".join(line for line in bad_log.splitlines() if "MISMATCH" in line or "BENCH" in line))
            results.append(("LANES %d corrupted expected list rejected" % lanes,
                            not rejected and "MISMATCH" in bad_log))

    for name, passed in results:
        print("%s: %s" % (name, "PASS" if passed else "FAIL"))
    if all(passed for _, passed in results):
        print("run_combiner_search: PASS")
        return 0
    print("run_combiner_search: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
