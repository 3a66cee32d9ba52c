#!/usr/bin/env python3
"""Stimulus and expected results for the branch metric and ACS unit testbench."""

import argparse
import random
from pathlib import Path

DEFAULT_LEVELS = [-31, -25, -23, -17, -11, -5, -3, 3, -3, 3, 5, 11, 17, 23, 25, 31]


def distance(sample, level, scale, pm_width):
    return min(((sample - level) ** 2) >> scale, (1 << (pm_width - 4)) - 1)


def below(value_a, value_b, pm_width):
    return (((value_a - value_b) % (1 << pm_width)) >> (pm_width - 1)) & 1


def transition_metrics(step, levels, scale, pm_width):
    distances = []
    for sample, present in ((step["sample_a"], step["present_a"]), (step["sample_b"], step["present_b"])):
        distances.append([distance(sample, level, scale, pm_width) if present else 0 for level in levels])
    metrics = []
    for j in range(64):
        bits_a = j >> 3
        bits_b = j & 7
        metrics.append(distances[0][2 * bits_a + (bits_b >> 2)] + distances[1][2 * bits_b + (bits_a >> 2)])
    return metrics


def acs_step(metrics, tm, first, pm_width):
    """One trellis step: new path metrics and the 32 decision bits."""
    modulus = 1 << pm_width
    new_metrics = []
    decisions = 0
    for state in range(16):
        best = None
        best_candidate = None
        for decision in range(4):
            x = decision >> 1
            y = decision & 1
            predecessor = (((state >> 2) & 1) << 3) | (x << 2) | ((state & 1) << 1) | y
            bits_a = ((state >> 3) << 2) | (((state >> 2) & 1) << 1) | x
            bits_b = (((state >> 1) & 1) << 2) | ((state & 1) << 1) | y
            base = 0 if first else metrics[predecessor]
            candidate = (base + tm[8 * bits_a + bits_b]) % modulus
            if best is None or below(candidate, best_candidate, pm_width):
                best = decision
                best_candidate = candidate
        new_metrics.append(best_candidate)
        decisions |= best << (2 * state)
    return new_metrics, decisions


def exact_step(metrics, tm, first):
    """The same step on unbounded integers, to confirm that the modulo order holds."""
    new_metrics = []
    decisions = 0
    spread = 0
    for state in range(16):
        candidates = []
        for decision in range(4):
            x = decision >> 1
            y = decision & 1
            predecessor = (((state >> 2) & 1) << 3) | (x << 2) | ((state & 1) << 1) | y
            bits_a = ((state >> 3) << 2) | (((state >> 2) & 1) << 1) | x
            bits_b = (((state >> 1) & 1) << 2) | ((state & 1) << 1) | y
            candidates.append((0 if first else metrics[predecessor]) + tm[8 * bits_a + bits_b])
        best = candidates.index(min(candidates))
        new_metrics.append(candidates[best])
        decisions |= best << (2 * state)
        spread = max(spread, max(candidates) - min(candidates))
    return new_metrics, decisions, spread


def best_state(metrics, pm_width):
    best = 0
    for state in range(1, 16):
        if below(metrics[state], metrics[best], pm_width):
            best = state
    return best


def spread_segment(rng, steps):
    """Largest candidate spread: only the all-zero path has zero distance."""
    levels = [-32] + [31] * 15
    cycles = []
    for index in range(steps):
        cycles.append(dict(valid=rng.random() < 0.85, first=index == 0, last=rng.random() < 0.02,
                           sample_a=-32, sample_b=-32, present_a=1, present_b=1))
    cycles[0]["valid"] = True
    return levels, 0, cycles, True


def channel_segment(rng, steps, levels):
    """Samples from random bits through the level table with noise."""
    scale = rng.randrange(8)
    noise = rng.choice([1, 3, 6, 12])
    bits_a = [rng.randrange(2) for _ in range(3)]
    bits_b = [rng.randrange(2) for _ in range(3)]
    cycles = []
    absent_a = 0
    absent_b = 0
    for _ in range(steps):
        if rng.random() < 0.15:
            cycles.append(dict(valid=False, first=rng.random() < 0.5, last=rng.random() < 0.5,
                               sample_a=rng.randrange(-32, 32), sample_b=rng.randrange(-32, 32),
                               present_a=rng.randrange(2), present_b=rng.randrange(2)))
            continue
        bits_a = [rng.randrange(2)] + bits_a[:2]
        bits_b = [rng.randrange(2)] + bits_b[:2]
        level_a = levels[8 * bits_a[0] + 4 * bits_a[1] + 2 * bits_a[2] + bits_b[0]]
        level_b = levels[8 * bits_b[0] + 4 * bits_b[1] + 2 * bits_b[2] + bits_a[0]]
        if rng.random() < 0.01:
            absent_a = rng.randrange(1, 40)
        if rng.random() < 0.01:
            absent_b = rng.randrange(1, 40)
        sample_a = max(-32, min(31, level_a + round(rng.gauss(0, noise))))
        sample_b = max(-32, min(31, level_b + round(rng.gauss(0, noise))))
        cycles.append(dict(valid=True, first=rng.random() < 0.01, last=rng.random() < 0.01,
                           sample_a=sample_a, sample_b=sample_b,
                           present_a=int(absent_a == 0), present_b=int(absent_b == 0)))
        absent_a = max(0, absent_a - 1)
        absent_b = max(0, absent_b - 1)
    return levels, scale, cycles, False


def uniform_segment(rng, steps):
    """Random levels and samples, dense flags including back-to-back pair ends."""
    levels = [rng.randrange(-32, 32) for _ in range(16)]
    scale = rng.randrange(8)
    cycles = []
    for _ in range(steps):
        cycles.append(dict(valid=rng.random() < 0.7, first=rng.random() < 0.05, last=rng.random() < 0.2,
                           sample_a=rng.randrange(-32, 32), sample_b=rng.randrange(-32, 32),
                           present_a=int(rng.random() < 0.9), present_b=int(rng.random() < 0.9)))
    return levels, scale, cycles, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pm-width", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=40)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed * 100 + args.pm_width)
    pm_width = args.pm_width

    segments = [spread_segment(rng, 3000)]
    for index in range(args.segments):
        kind = index % 4
        if kind == 0:
            segments.append(channel_segment(rng, rng.randrange(200, 1500), DEFAULT_LEVELS))
        elif kind == 1:
            segments.append(uniform_segment(rng, rng.randrange(50, 600)))
        elif kind == 2:
            segments.append(channel_segment(rng, rng.randrange(200, 1500),
                                            [rng.randrange(-32, 32) for _ in range(16)]))
        else:
            segments.append(spread_segment(rng, rng.randrange(100, 800)))

    stimulus = []
    decisions = []
    bests = []
    metrics = [0] * 16
    exact_metrics = [0] * 16
    largest_spread = 0
    started = False
    for levels, scale, cycles, spread in segments:
        level_word = 0
        for index, level in enumerate(levels):
            level_word |= (level & 63) << (6 * index)
        for cycle in cycles:
            if cycle["valid"] and not started:
                cycle["first"] = True
                started = True
            word = (level_word
                    | (cycle["sample_a"] & 63) << 96
                    | (cycle["sample_b"] & 63) << 102
                    | cycle["present_a"] << 108
                    | cycle["present_b"] << 109
                    | int(cycle["valid"]) << 110
                    | int(cycle["first"]) << 111
                    | int(cycle["last"]) << 112
                    | scale << 113)
            stimulus.append(word)
            if not cycle["valid"]:
                continue
            tm = transition_metrics(cycle, levels, scale, pm_width)
            metrics, step_decisions = acs_step(metrics, tm, cycle["first"], pm_width)
            decisions.append(step_decisions)
            exact_metrics, exact_decisions, step_spread = exact_step(exact_metrics, tm, cycle["first"])
            assert exact_decisions == step_decisions
            largest_spread = max(largest_spread, step_spread)
            if spread:
                assert step_decisions & 3 == 0
            if cycle["last"]:
                bests.append(best_state(metrics, pm_width))
                assert bests[-1] == exact_metrics.index(min(exact_metrics))
                if spread:
                    assert bests[-1] == 0
        # Idle cycles before the level table changes
        for _ in range(8):
            stimulus.append(level_word | scale << 113)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "stimulus.hex").write_text("".join(f"{word:029x}\n" for word in stimulus))
    (args.out / "decisions.hex").write_text("".join(f"{word:08x}\n" for word in decisions))
    (args.out / "bests.hex").write_text("".join(f"{word:x}\n" for word in bests))
    print(f"PM_WIDTH {pm_width}: {len(stimulus)} cycles, {len(decisions)} steps, {len(bests)} pair ends, "
          f"largest candidate spread {largest_spread}")


if __name__ == "__main__":
    main()
