"""Bit-exact reference model of the Siguniang-MTD joint two-track detector."""

import sys
from dataclasses import dataclass, field

import numpy as np

DEFAULT_LEVELS = (-31, -25, -23, -17, -11, -5, -3, 3, -3, 3, 5, 11, 17, 23, 25, 31)
DEFAULT_SCALE = 4
BEAT_SAMPLES = 8
BEAT_BITS = 32
BANK_STEPS = 512
STATES = 16


# Stream beats

def unpack_beat(word):
    samples = []
    for lane in range(BEAT_SAMPLES):
        value = (word >> (6 * lane)) & 0x3F
        samples.append(value - 64 if value & 0x20 else value)
    return samples


def pack_beat(samples):
    if len(samples) != BEAT_SAMPLES:
        raise ValueError("a beat holds eight samples")
    word = 0
    for lane, value in enumerate(samples):
        if not -32 <= value <= 31:
            raise ValueError(f"sample {value} out of range")
        word |= (value & 0x3F) << (6 * lane)
    return word


def samples_to_beats(samples):
    if len(samples) % BEAT_SAMPLES:
        raise ValueError("track length must be a multiple of 8")
    return [pack_beat(samples[i:i + BEAT_SAMPLES]) for i in range(0, len(samples), BEAT_SAMPLES)]


def beats_to_samples(beats):
    samples = []
    for word in beats:
        samples.extend(unpack_beat(word))
    return samples


def bits_to_beats(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        word = 0
        for position, bit in enumerate(bits[start:start + BEAT_BITS]):
            word |= (int(bit) & 1) << position
        beats.append(word)
    return beats


def beats_to_bits(beats, length):
    bits = [(beats[i // BEAT_BITS] >> (i % BEAT_BITS)) & 1 for i in range(length)]
    return bits


# Trellis tables

def _predecessor(state, decision):
    return ((state >> 2) & 1) << 3 | (decision >> 1) << 2 | (state & 1) << 1 | (decision & 1)


def _transition(state, decision):
    bits_a = ((state >> 3) & 1) << 2 | ((state >> 2) & 1) << 1 | (decision >> 1)
    bits_b = ((state >> 1) & 1) << 2 | (state & 1) << 1 | (decision & 1)
    return 8 * bits_a + bits_b


PREDECESSOR = np.array([[_predecessor(s, d) for d in range(4)] for s in range(STATES)])
TRANSITION = np.array([[_transition(s, d) for d in range(4)] for s in range(STATES)])
PREDECESSOR_LIST = PREDECESSOR.tolist()

# Level index of each transition j = 8 * {a[n], a[n-1], a[n-2]} + {b[n], b[n-1], b[n-2]}
LEVEL_INDEX_A = np.array([(j >> 3) << 1 | ((j >> 2) & 1) for j in range(64)])
LEVEL_INDEX_B = np.array([(j & 7) << 1 | (j >> 5) for j in range(64)])


# Branch metrics

def alignment(offset_a, offset_b, length_a, length_b):
    low = min(offset_a, offset_b)
    shift_a = offset_a - low
    shift_b = offset_b - low
    return shift_a, shift_b, max(length_a + shift_a, length_b + shift_b)


def distance_limit(pm_width):
    return (1 << (pm_width - 4)) - 1


def slot_distances(samples, shift, steps, levels, scale, limit):
    distances = np.zeros((steps, 16), dtype=np.int64)
    if len(samples):
        x = np.asarray(samples, dtype=np.int64)[:, None]
        y = np.asarray(levels, dtype=np.int64)[None, :]
        distances[shift:shift + len(samples)] = np.minimum(((x - y) ** 2) >> scale, limit)
    return distances


def transition_metrics(distances_a, distances_b):
    return distances_a[:, LEVEL_INDEX_A] + distances_b[:, LEVEL_INDEX_B]


# Add-compare-select

def is_less(x, y, pm_width):
    """Modulo comparison, or the plain one when pm_width is None."""
    if pm_width is None:
        return x < y
    return (((x - y) >> (pm_width - 1)) & 1) == 1


def acs(metrics, pm_width):
    """Decisions (steps x 16) and final path metrics of one pair.

    The four candidates are reduced as 0 against 1, 2 against 3, then the two
    winners, the lower decision winning a tie at each compare. Inside the
    modulo range this is the smallest candidate with the lowest decision on
    ties. Outside it the result depends on this compare tree.
    """
    steps = len(metrics)
    branch = metrics[:, TRANSITION]
    decisions = np.zeros((steps, STATES), dtype=np.int64)
    metric = np.zeros(STATES, dtype=np.int64)
    rows = np.arange(STATES)
    if pm_width is not None:
        mask = (1 << pm_width) - 1
        sign = pm_width - 1
    for n in range(steps):
        candidate = metric[PREDECESSOR] + branch[n]
        if pm_width is None:
            difference = candidate[:, 1::2] - candidate[:, 0::2]
            take = (difference < 0).astype(np.int64)
        else:
            candidate &= mask
            difference = candidate[:, 1::2] - candidate[:, 0::2]
            take = (difference >> sign) & 1
        winner = candidate[:, 0::2] + take * difference
        final = winner[:, 1] - winner[:, 0]
        upper = (final < 0).astype(np.int64) if pm_width is None else (final >> sign) & 1
        metric = winner[:, 0] + upper * final
        decisions[n] = 2 * upper + take[rows, upper]
    return decisions, metric


def best_state(metric, pm_width):
    """Pairwise tree over the 16 states, the lower state winning a tie."""
    values = [int(v) for v in metric]
    index = list(range(STATES))
    while len(index) > 1:
        index = [high if is_less(values[high], values[low], pm_width) else low
                 for low, high in zip(index[0::2], index[1::2])]
    return index[0]


# Traceback

def traceback(decisions, final_state):
    rows = decisions.tolist() if isinstance(decisions, np.ndarray) else decisions
    states = [0] * len(rows)
    state = final_state
    for n in range(len(rows) - 1, -1, -1):
        states[n] = state
        state = PREDECESSOR_LIST[state][rows[n][state]]
    return states


def merge_depths(decisions):
    """Merge depth at every step of a pair.

    At step t all 16 states are traced back until they agree, and the depth
    is how many steps back that happens. Paths that still differ at the
    pair's first step count as t + 1.
    """
    steps = len(decisions)
    depth = np.zeros(steps, dtype=np.int64)
    if steps == 0:
        return depth
    back = PREDECESSOR[np.arange(STATES)[None, :], decisions]
    step = np.arange(steps)
    states = np.tile(np.arange(STATES), (steps, 1))
    k = 0
    while step.size:
        unmerged = step - k == 0
        depth[step[unmerged]] = step[unmerged] + 1
        step, states = step[~unmerged], states[~unmerged]
        if not step.size:
            break
        states = back[(step - k)[:, None], states]
        k += 1
        merged = (states == states[:, :1]).all(axis=1)
        depth[step[merged]] = k
        step, states = step[~merged], states[~merged]
    return depth


def merge_depth(decisions):
    depth = merge_depths(decisions)
    return int(depth.max()) if len(depth) else 0


def banked_traceback(decisions, final_state, phase, bank_steps=BANK_STEPS):
    """Traced states of a pair whose first step is absolute step `phase`.

    A pass runs at the end of every bank. It starts in state 0 at the bank's
    last step, or in the best final state where it reaches the pair's last
    step, and keeps the states of the bank two before its end.
    """
    rows = decisions.tolist() if isinstance(decisions, np.ndarray) else decisions
    steps = len(rows)
    states = [None] * steps
    first = phase
    last = phase + steps - 1
    for bank in range(first // bank_steps, last // bank_steps + 1):
        low = max(bank * bank_steps, first)
        high = min(bank * bank_steps + bank_steps - 1, last)
        start = (bank + 2) * bank_steps - 1
        if start >= last:
            position, state = last, final_state
        else:
            position, state = start, 0
        while position >= low:
            if position <= high:
                states[position - first] = state
            state = PREDECESSOR_LIST[state][rows[position - first][state]]
            position -= 1
    return states


# Pair detection

@dataclass
class PairResult:
    shift_a: int
    shift_b: int
    steps: int
    decisions: np.ndarray
    metric: np.ndarray
    best: int
    states: list
    bits_a: list
    bits_b: list
    depth: int = field(default=0)


def detect_pair(samples_a, samples_b, offset_a, offset_b, levels=DEFAULT_LEVELS,
                scale=DEFAULT_SCALE, pm_width=10, limit=None, exact=False, with_depth=True):
    """Detect one pair. `limit` overrides the distance saturation and `exact`
    replaces the modulo path metrics by unbounded integers."""
    shift_a, shift_b, steps = alignment(offset_a, offset_b, len(samples_a), len(samples_b))
    if limit is None:
        limit = distance_limit(pm_width)
    distances_a = slot_distances(samples_a, shift_a, steps, levels, scale, limit)
    distances_b = slot_distances(samples_b, shift_b, steps, levels, scale, limit)
    width = None if exact else pm_width
    decisions, metric = acs(transition_metrics(distances_a, distances_b), width)
    best = best_state(metric, width) if steps else 0
    states = traceback(decisions, best)
    bits_a = [(states[i + shift_a] >> 3) & 1 for i in range(len(samples_a))]
    bits_b = [(states[i + shift_b] >> 1) & 1 for i in range(len(samples_b))]
    depth = merge_depth(decisions) if with_depth else 0
    return PairResult(shift_a, shift_b, steps, decisions, metric, best, states,
                      bits_a, bits_b, depth)


def output_beats(bits_a, bits_b, shift_a, shift_b):
    """Beats of one pair as (slot, beat index, data, last) in engine order."""
    beats = []
    for slot, bits, shift in ((0, bits_a, shift_a), (1, bits_b, shift_b)):
        words = bits_to_beats(bits)
        for k, word in enumerate(words):
            end = min(BEAT_BITS * k + BEAT_BITS - 1, len(bits) - 1) + shift
            beats.append((end, slot, k, word, k == len(words) - 1))
    beats.sort(key=lambda beat: (beat[0], beat[1]))
    return [(slot, k, word, last) for _, slot, k, word, last in beats]


def track_id(engine, pair, slot):
    return engine << 3 | pair << 1 | slot


# Case files

@dataclass
class CasePair:
    engine: int
    pair: int
    offset_a: int
    offset_b: int
    length_a: int
    length_b: int
    depth: int
    beats_a: list = field(default_factory=list)
    beats_b: list = field(default_factory=list)
    expected: list = field(default_factory=list)


@dataclass
class CaseFile:
    pm_width: int = 10
    scale: int = DEFAULT_SCALE
    levels: list = field(default_factory=lambda: list(DEFAULT_LEVELS))
    pairs: list = field(default_factory=list)


def read_cases(path):
    case = CaseFile()
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "config":
                case.pm_width, case.scale = int(words[1]), int(words[2])
            elif key == "level":
                case.levels[int(words[1])] = int(words[2])
            elif key == "pair":
                current = CasePair(*(int(w) for w in words[1:8]))
            elif key == "a":
                current.beats_a.append(int(words[1], 16))
            elif key == "b":
                current.beats_b.append(int(words[1], 16))
            elif key == "o":
                current.expected.append((int(words[1]), int(words[2]), int(words[3], 16)))
            elif key == "end":
                case.pairs.append(current)
                current = None
            else:
                raise ValueError(f"{path}:{number}: unknown line {line.strip()!r}")
    return case


def expected_beats(pair, bits_a, bits_b, shift_a, shift_b):
    return [(track_id(pair.engine, pair.pair, slot), int(last), word)
            for slot, _, word, last in output_beats(bits_a, bits_b, shift_a, shift_b)]


def check_case_file(path):
    """Detect every pair of a case file again and list the differences."""
    case = read_cases(path)
    problems = []
    for index, pair in enumerate(case.pairs):
        samples_a = beats_to_samples(pair.beats_a)
        samples_b = beats_to_samples(pair.beats_b)
        name = f"{path}: pair {index} (engine {pair.engine}, pair {pair.pair})"
        if len(samples_a) != pair.length_a or len(samples_b) != pair.length_b:
            problems.append(f"{name}: sample count differs from the pair line")
            continue
        result = detect_pair(samples_a, samples_b, pair.offset_a, pair.offset_b,
                             case.levels, case.scale, case.pm_width)
        if result.depth != pair.depth:
            problems.append(f"{name}: depth {result.depth}, file says {pair.depth}")
        expected = expected_beats(pair, result.bits_a, result.bits_b,
                                  result.shift_a, result.shift_b)
        if len(expected) != len(pair.expected):
            problems.append(f"{name}: {len(expected)} output beats, file has {len(pair.expected)}")
        for beat, (model, listed) in enumerate(zip(expected, pair.expected)):
            if model != listed:
                problems.append(f"{name}: output beat {beat} is {listed}, model gives {model}")
    return problems


def main(paths):
    failed = False
    for path in paths:
        problems = check_case_file(path)
        for problem in problems:
            print(problem)
        failed |= bool(problems)
        print(f"{path}: {'FAIL' if problems else 'ok'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
