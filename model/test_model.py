"""Self-tests of the reference model and the case generator."""

import filecmp
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import mtd_model as model  # noqa: E402

CASES = os.path.join(make_cases.REPOSITORY, "tests", "cases")
SPREAD_LEVELS = [-32] + [31] * 15


def reference_viterbi(samples_a, samples_b, offset_a, offset_b, levels, scale, limit,
                      pm_width=None, order="tree"):
    """Per-state Viterbi written out from the trellis definition.

    With pm_width None the path metrics are plain integers. The order "scan"
    keeps the first candidate and replaces it by every later one that
    compares smaller, the other network that a designer might choose.
    """
    low = min(offset_a, offset_b)
    shift_a, shift_b = offset_a - low, offset_b - low
    steps = max(len(samples_a) + shift_a, len(samples_b) + shift_b)

    def distance(samples, shift, n, index):
        i = n - shift
        if not 0 <= i < len(samples):
            return 0
        return min((samples[i] - levels[index]) ** 2 >> scale, limit)

    def less(x, y):
        if pm_width is None:
            return x < y
        return ((x - y) % (1 << pm_width)) >> (pm_width - 1) == 1

    def select(values):
        if order == "scan":
            choice = 0
            for index in range(1, len(values)):
                if less(values[index], values[choice]):
                    choice = index
            return choice
        choices = list(range(len(values)))
        while len(choices) > 1:
            choices = [high if less(values[high], values[low]) else low
                       for low, high in zip(choices[0::2], choices[1::2])]
        return choices[0]

    metric = [0] * 16
    decisions = []
    for n in range(steps):
        updated, row = [], []
        for state in range(16):
            a0, a1, b0, b1 = state >> 3 & 1, state >> 2 & 1, state >> 1 & 1, state & 1
            candidates = []
            for decision in range(4):
                a2, b2 = decision >> 1, decision & 1
                previous = a1 << 3 | a2 << 2 | b1 << 1 | b2
                branch = (distance(samples_a, shift_a, n, a0 << 3 | a1 << 2 | a2 << 1 | b0)
                          + distance(samples_b, shift_b, n, b0 << 3 | b1 << 2 | b2 << 1 | a0))
                value = metric[previous] + branch
                candidates.append(value if pm_width is None else value % (1 << pm_width))
            choice = select(candidates)
            row.append(choice)
            updated.append(candidates[choice])
        metric = updated
        decisions.append(row)

    state = select(metric)
    states = [0] * steps
    for n in range(steps - 1, -1, -1):
        states[n] = state
        decision = decisions[n][state]
        state = (state >> 2 & 1) << 3 | (decision >> 1) << 2 | (state & 1) << 1 | (decision & 1)
    bits_a = [states[i + shift_a] >> 3 & 1 for i in range(len(samples_a))]
    bits_b = [states[i + shift_b] >> 1 & 1 for i in range(len(samples_b))]
    return decisions, bits_a, bits_b


def noisy_pair(seed, length, offsets, sigma=2.5, levels=model.DEFAULT_LEVELS):
    rng = random.Random(seed)
    bits_a = make_cases.random_bits(rng, length)
    bits_b = make_cases.random_bits(rng, length)
    return make_cases.channel(bits_a, bits_b, *offsets, levels, sigma, rng), (bits_a, bits_b)


# Path metrics

@pytest.mark.parametrize("pm_width", [9, 10, 11, 12])
def test_modulo_acs_matches_exact(pm_width):
    rng = random.Random(pm_width)
    for trial in range(6):
        levels = [rng.randint(-32, 31) for _ in range(16)]
        scale = rng.randint(0, 7)
        length = 8 * rng.randint(5, 25)
        offsets = (rng.randint(0, 40), rng.randint(0, 40))
        if trial % 2:
            samples_a = [rng.randint(-32, 31) for _ in range(length)]
            samples_b = [rng.randint(-32, 31) for _ in range(length)]
        else:
            (samples_a, samples_b), _ = noisy_pair(trial, length, offsets, 6.0, levels)
        limit = model.distance_limit(pm_width)
        decisions, bits_a, bits_b = reference_viterbi(samples_a, samples_b, *offsets,
                                                      levels, scale, limit)
        result = model.detect_pair(samples_a, samples_b, *offsets, levels, scale, pm_width)
        assert result.decisions.tolist() == decisions
        assert result.bits_a == bits_a and result.bits_b == bits_b


@pytest.mark.parametrize("pm_width", [9, 10, 11, 12])
def test_spread_stays_inside_half_range(pm_width):
    samples = [-32] * 256
    limit = model.distance_limit(pm_width)
    metrics = model.transition_metrics(
        model.slot_distances(samples, 0, 256, SPREAD_LEVELS, 0, limit),
        model.slot_distances(samples, 0, 256, SPREAD_LEVELS, 0, limit))
    assert metrics.max() == 2 * limit < 1 << (pm_width - 3)
    assert 3 * metrics.max() < 1 << (pm_width - 1)


@pytest.mark.parametrize("pm_width", [9, 10, 12])
def test_largest_spread_decodes_zeros(pm_width):
    samples = [-32] * 1024
    result = model.detect_pair(samples, samples, 0, 0, SPREAD_LEVELS, 0, pm_width)
    exact = model.detect_pair(samples, samples, 0, 0, SPREAD_LEVELS, 0, pm_width, exact=True)
    assert not any(result.bits_a) and not any(result.bits_b)
    assert (result.decisions == exact.decisions).all()

    case = model.read_cases(os.path.join(CASES, f"r1_pm{pm_width}.txt"))
    assert case.pm_width == pm_width
    assert all(word == 0 for pair in case.pairs for _, _, word in pair.expected)


def spread_candidates(limit, steps=64):
    """Exact candidates (steps x 16 x 4) on the largest-spread input."""
    samples = [-32] * steps
    distances = model.slot_distances(samples, 0, steps, SPREAD_LEVELS, 0, limit)
    metrics = model.transition_metrics(distances, distances)
    decisions, _ = model.acs(metrics, None)
    metric = np.zeros(16, dtype=np.int64)
    candidates = []
    for n in range(steps):
        candidates.append(metric[model.PREDECESSOR] + metrics[n][model.TRANSITION])
        metric = candidates[-1][np.arange(16), decisions[n]]
    return np.array(candidates), decisions


def matrix_choice(values, width):
    """Candidate that compares at or below all others in the six modulo
    compares, the lowest index on a tie, or None where there is none."""
    for i in range(4):
        if all(model.is_less(values[i], values[j], width) for j in range(i)) and \
                not any(model.is_less(values[j], values[i], width) for j in range(i + 1, 4)):
            return i
    return None


def test_unfixed_bound_fails_fixed_bound_passes():
    samples = [-32] * 1024
    width = 10

    # Distances saturating at 127 spread the candidates to 762
    candidates, decisions = spread_candidates(127)
    last = candidates[-1][0]
    assert last.max() - last.min() == 762
    assert model.is_less(int(last[3]), int(last[0]), width) and last[3] > last[0]
    wrong = [(n, state) for n in range(len(candidates)) for state in range(16)
             if matrix_choice([int(v) % 1024 for v in candidates[n][state]], width)
             != decisions[n][state]]
    assert wrong

    unfixed = reference_viterbi(samples[:128], samples[:128], 0, 0, SPREAD_LEVELS, 0, 127,
                                width, order="scan")
    exact = reference_viterbi(samples[:128], samples[:128], 0, 0, SPREAD_LEVELS, 0, 127)
    assert unfixed[0] != exact[0]
    assert any(unfixed[1]) or any(unfixed[2])

    # The bound of the plan keeps every compare network exact
    limit = model.distance_limit(width)
    candidates, decisions = spread_candidates(limit)
    assert candidates[-1][0].max() - candidates[-1][0].min() == 378
    for n in range(len(candidates)):
        for state in range(16):
            values = [int(v) % 1024 for v in candidates[n][state]]
            assert matrix_choice(values, width) == decisions[n][state]
    fixed = reference_viterbi(samples[:128], samples[:128], 0, 0, SPREAD_LEVELS, 0, limit,
                              width, order="scan")
    assert not any(fixed[1]) and not any(fixed[2])
    result = model.detect_pair(samples, samples, 0, 0, SPREAD_LEVELS, 0, width)
    assert not any(result.bits_a) and not any(result.bits_b)


# Traceback

def test_merge_depth_matches_direct_trace():
    rng = random.Random(11)
    for _ in range(4):
        samples_a = [rng.randint(-32, 31) for _ in range(160)]
        samples_b = [rng.randint(-32, 31) for _ in range(160)]
        result = model.detect_pair(samples_a, samples_b, rng.randint(0, 20), rng.randint(0, 20),
                                   scale=rng.randint(0, 7))
        rows = result.decisions.tolist()
        direct = []
        for t in range(result.steps):
            states, n, depth = list(range(16)), t, 0
            while True:
                if depth and len(set(states)) == 1:
                    break
                if n == 0:
                    depth = t + 1
                    break
                states = [model.PREDECESSOR_LIST[s][rows[n][s]] for s in states]
                n, depth = n - 1, depth + 1
            direct.append(depth)
        assert model.merge_depths(result.decisions).tolist() == direct


@pytest.mark.parametrize("offsets, length", [((0, 0), 1536), ((0, 200), 1300), ((255, 3), 700)])
def test_banked_traceback_equals_full(offsets, length):
    (samples_a, samples_b), _ = noisy_pair(sum(offsets) + length, length, offsets)
    result = model.detect_pair(samples_a, samples_b, *offsets)
    assert result.depth < 512
    for phase in (0, 8, 40, 248, 256, 264, 504, 512 + 96, 1024 + 504):
        assert model.banked_traceback(result.decisions, result.best, phase) == result.states


def merging_decisions(steps, period):
    """Survivors that permute the states without merging, except for two
    all-zero decision rows every `period` steps, which merge every path."""
    permute = [(~state >> 3 & 1) << 1 | (~state >> 1 & 1) for state in range(16)]
    rows = [list(permute) for _ in range(steps)]
    for n in range(period, steps, period):
        rows[n - 1] = rows[n] = [0] * 16
    return np.array(rows)


@pytest.mark.parametrize("period, merges", [(300, True), (509, True), (700, False)])
def test_banked_traceback_needs_short_merge(period, merges):
    decisions = merging_decisions(3000, period)
    depth = model.merge_depth(decisions)
    assert (depth <= 512) == merges
    full = model.traceback(decisions, 5)
    banked = [model.banked_traceback(decisions, 5, phase) == full
              for phase in range(0, 512, 8)]
    assert all(banked) if merges else not all(banked)


# Stream formats

def test_beat_packing_round_trip():
    assert model.pack_beat([-1, 0, 0, 0, 0, 0, 0, 0]) == 0x3F
    assert model.pack_beat([0, 0, 0, 0, 0, 0, 0, -32]) == 0x20 << 42
    assert model.unpack_beat(0x3F | 31 << 6) == [-1, 31, 0, 0, 0, 0, 0, 0]
    rng = random.Random(5)
    samples = [rng.randint(-32, 31) for _ in range(8 * 40)]
    assert model.beats_to_samples(model.samples_to_beats(samples)) == samples
    bits = [rng.randint(0, 1) for _ in range(1000)]
    beats = model.bits_to_beats(bits)
    assert beats[0] & 1 == bits[0] and (beats[1] >> 31) & 1 == bits[63]
    assert model.beats_to_bits(beats, 1000) == bits
    with pytest.raises(ValueError):
        model.pack_beat([32] + [0] * 7)


def test_output_order():
    zeros = [0] * 64
    order = [(slot, k) for slot, k, _, _ in model.output_beats(zeros, zeros, 0, 0)]
    assert order == [(0, 0), (1, 0), (0, 1), (1, 1)]
    order = [(slot, k) for slot, k, _, _ in model.output_beats(zeros, zeros, 0, 5)]
    assert order == [(0, 0), (1, 0), (0, 1), (1, 1)]
    order = [(slot, k) for slot, k, _, _ in model.output_beats(zeros, zeros, 40, 0)]
    assert order == [(1, 0), (1, 1), (0, 0), (0, 1)]
    order = [(slot, k) for slot, k, _, _ in model.output_beats(zeros, zeros, 32, 0)]
    assert order == [(1, 0), (0, 0), (1, 1), (0, 1)]
    last = [last for _, _, _, last in model.output_beats(zeros, zeros, 0, 0)]
    assert last == [False, False, True, True]


def test_unequal_lengths_and_padding():
    (samples_a, samples_b), _ = noisy_pair(21, 1056, (4, 20))
    result = model.detect_pair(samples_a[:1024], samples_b, 4, 20)
    assert result.steps == max(1024 + 0, 1056 + 16)
    beats = model.output_beats(result.bits_a, result.bits_b, result.shift_a, result.shift_b)
    assert sum(1 for slot, *_ in beats if slot == 0) == 32
    assert sum(1 for slot, *_ in beats if slot == 1) == 33
    assert [(slot, k) for slot, k, _, last in beats if last] == [(0, 31), (1, 32)]

    (samples_a, samples_b), (bits_a, bits_b) = noisy_pair(22, 1000, (30, 30), sigma=0)
    result = model.detect_pair(samples_a, samples_b, 30, 30)
    assert result.bits_a == bits_a and result.bits_b == bits_b
    beats = model.output_beats(result.bits_a, result.bits_b, result.shift_a, result.shift_b)
    assert len(beats) == 64
    for slot, k, word, last in beats[-2:]:
        assert last and k == 31 and word >> 8 == 0


# Case files

def test_checker_accepts_cases():
    for name in make_cases.CASES:
        assert model.check_case_file(os.path.join(CASES, name)) == []


def test_checker_notices_flipped_bit(tmp_path):
    lines = open(os.path.join(CASES, "errors.txt")).read().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("o ") and i > 200)
    key, tid, last, word = lines[index].split()
    lines[index] = f"{key} {tid} {last} {int(word, 16) ^ 1 << 17:08x}"
    corrupted = tmp_path / "errors.txt"
    corrupted.write_text("\n".join(lines) + "\n")
    assert model.check_case_file(str(corrupted)) != []


def test_cases_are_current(tmp_path):
    make_cases.write_all(str(tmp_path))
    names = sorted(make_cases.CASES)
    assert sorted(n for n in os.listdir(CASES) if n.endswith(".txt")) == names
    match, mismatch, errors = filecmp.cmpfiles(CASES, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []
