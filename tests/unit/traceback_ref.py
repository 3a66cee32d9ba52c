#!/usr/bin/env python3
"""Decision streams and expected output beats for the traceback unit testbench."""

import argparse
import os

import numpy as np

LEVELS = np.array([-31, -25, -23, -17, -11, -5, -3, 3, -3, 3, 5, 11, 17, 23, 25, 31])
BANK = 512

# trellis tables, state {a[n], a[n-1], b[n], b[n-1]}, decision {a[n-2], b[n-2]}
_S = np.arange(16)[:, None]
_D = np.arange(4)[None, :]
PRED = ((_S >> 2) & 1) << 3 | ((_D >> 1) & 1) << 2 | (_S & 1) << 1 | (_D & 1)
INDEX_A = ((_S >> 3) & 1) << 3 | ((_S >> 2) & 1) << 2 | ((_D >> 1) & 1) << 1 | ((_S >> 1) & 1)
INDEX_B = ((_S >> 1) & 1) << 3 | (_S & 1) << 2 | (_D & 1) << 1 | ((_S >> 3) & 1)
SHIFTS = (2 * np.arange(16)).astype(np.uint64)


def predecessor(state, decision):
    return ((state >> 2) & 1) << 3 | ((decision >> 1) & 1) << 2 | (state & 1) << 1 | (decision & 1)


def distances(rng, own, partner, present, sigma, scale):
    """Distances of each step's sample to the 16 levels, zero where absent."""
    n = len(own) - 2
    index = own[2:] << 3 | own[1:-1] << 2 | own[:-2] << 1 | partner[2:]
    x = np.clip(np.rint(LEVELS[index] + rng.normal(0.0, sigma, n)), -32, 31).astype(np.int64)
    d = np.minimum(((x[:, None] - LEVELS[None, :]) ** 2) >> scale, 63)
    d[~present] = 0
    return d


def detect_pair(rng, la, lb, ra, rb, sigma, scale):
    """Joint Viterbi over one pair: decisions per step and the best final state."""
    span = max(la + ra, lb + rb)
    a = rng.integers(0, 2, span + 2)
    b = rng.integers(0, 2, span + 2)
    steps = np.arange(span)
    dist_a = distances(rng, a, b, (steps >= ra) & (steps < ra + la), sigma, scale)
    dist_b = distances(rng, b, a, (steps >= rb) & (steps < rb + lb), sigma, scale)
    metric = np.zeros(16, dtype=np.int64)
    decisions = np.zeros(span, dtype=np.uint64)
    rows = np.arange(16)
    for n in range(span):
        cand = dist_a[n][INDEX_A] + dist_b[n][INDEX_B]
        if n > 0:
            cand = cand + metric[PRED]
        choice = np.argmin(cand, axis=1)
        metric = cand[rows, choice]
        decisions[n] = int(np.sum(choice.astype(np.uint64) << SHIFTS))
    return decisions, int(np.argmin(metric))


def trace(decisions, top, bottom, state, ends, bits_a, bits_b, keep_from):
    """Trace from step top down to bottom, taking the best state at pair ends."""
    for n in range(top, bottom - 1, -1):
        if n in ends:
            state = ends[n]
        if n >= keep_from:
            bits_a[n] = (state >> 3) & 1
            bits_b[n] = (state >> 1) & 1
        state = predecessor(state, (int(decisions[n]) >> (2 * state)) & 3)


def build(seed, mode):
    rng = np.random.default_rng(seed)
    sustained = mode in ("sustained", "wrap")
    pair_count = {"sustained": 24, "wrap": 72, "random": 40}[mode]
    sigma = 5.0
    scale = 4

    pairs = []
    gaps = {}
    step = 0
    previous_start = None
    previous_end = -1
    for p in range(pair_count):
        if sustained:
            length = int(rng.integers(16, 65)) * 32
            la = lb = length
        else:
            kind = rng.integers(0, 4)
            if kind == 0:
                la = lb = int(rng.integers(1, 16)) * 32
            elif kind == 1:
                la = int(rng.integers(1, 100)) * 8
                lb = int(rng.integers(1, 100)) * 8
            else:
                la = lb = int(rng.integers(16, 80)) * 32
        oa, ob = (int(v) for v in rng.integers(0, 256, 2))
        m = min(oa, ob)
        ra, rb = oa - m, ob - m
        earliest = previous_end + 1
        if previous_start is not None:
            earliest = max(earliest, previous_start + BANK)
        if not sustained and p > 0 and rng.random() < 0.2:
            # flush to the end of the bank after the last pair end, then idle
            earliest = max(earliest, (previous_end // BANK + 2) * BANK)
            gaps[earliest] = int(rng.integers(100, 3000))
        elif not sustained and rng.random() < 0.3:
            earliest += int(rng.integers(0, 200))
        first = (earliest + 7) // 8 * 8
        if sustained and rng.random() < 0.4:
            # end the pair on the top step of a bank, where the pass needs its best state first
            d = (BANK - (first + la) % BANK) % BANK
            if d < 256:
                ra, rb = (d, 0) if rng.random() < 0.5 else (0, d)
        span = max(la + ra, lb + rb)
        pairs.append(dict(first=first, ra=ra, rb=rb, la=la, lb=lb, span=span,
                          end=first + span - 1, pair=int(rng.integers(0, 4))))
        previous_start = first
        previous_end = first + span - 1

    total = (previous_end // BANK + 2) * BANK
    if not sustained:
        for n in rng.choice(total, total // 50, replace=False):
            gaps.setdefault(int(n), int(rng.integers(1, 9)))
    decisions = rng.integers(0, 1 << 32, total, dtype=np.uint64)
    last = np.zeros(total, dtype=np.int64)
    ends = {}
    for pair in pairs:
        dec, best = detect_pair(rng, pair["la"], pair["lb"], pair["ra"], pair["rb"], sigma, scale)
        decisions[pair["first"]:pair["end"] + 1] = dec
        last[pair["end"]] = 1
        pair["best"] = best
        ends[pair["end"]] = best

    # full traceback of each pair from its best final state
    ref_a = {}
    ref_b = {}
    for pair in pairs:
        trace(decisions, pair["end"], pair["first"], pair["best"], {}, ref_a, ref_b, pair["first"])

    # the banked passes must give the same bits, or the case depends on the bank phase
    pass_a = {}
    pass_b = {}
    for bank in range(1, total // BANK):
        trace(decisions, (bank + 1) * BANK - 1, (bank - 1) * BANK, 0, ends, pass_a, pass_b, (bank - 1) * BANK)
    for pair in pairs:
        for n in range(pair["first"], pair["end"] + 1):
            i_a = n - pair["first"] - pair["ra"]
            i_b = n - pair["first"] - pair["rb"]
            if 0 <= i_a < pair["la"] and pass_a[n] != ref_a[n]:
                raise SystemExit(f"bank phase changes slot A at step {n}: raise the SNR")
            if 0 <= i_b < pair["lb"] and pass_b[n] != ref_b[n]:
                raise SystemExit(f"bank phase changes slot B at step {n}: raise the SNR")

    # output beats in engine order
    beats = []
    for pair in pairs:
        events = []
        for slot, r, length, bits in ((0, pair["ra"], pair["la"], ref_a), (1, pair["rb"], pair["lb"], ref_b)):
            start = pair["first"] + r
            for k in range((length + 31) // 32):
                top = min(32 * k + 31, length - 1)
                data = 0
                for i in range(32 * k, top + 1):
                    data |= bits[start + i] << (i - 32 * k)
                events.append((start + top, slot, (pair["pair"] << 1) | slot, int(top == length - 1), data))
        events.sort()
        beats.extend(events)
        pair["beats_through"] = len(beats)

    return dict(pairs=pairs, decisions=decisions, last=last, gaps=gaps, beats=beats,
                total=total, sustained=sustained)


def write_case(case, directory, latency, seed):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "steps.hex"), "w") as f:
        for n in range(case["total"]):
            gap = case["gaps"].get(n, 0)
            f.write(f"{gap:04x}{int(case['last'][n]):01x}{int(case['decisions'][n]):08x}\n")
    with open(os.path.join(directory, "pairs.hex"), "w") as f:
        for p in case["pairs"]:
            f.write(f"{p['first']:08x}{p['ra']:02x}{p['rb']:02x}{p['la']:04x}{p['lb']:04x}"
                    f"{p['pair']:02x}{p['best']:02x}{p['beats_through']:08x}\n")
    with open(os.path.join(directory, "beats.hex"), "w") as f:
        for _, _, track, last, data in case["beats"]:
            f.write(f"{track:01x}{last:01x}{data:08x}\n")
    with open(os.path.join(directory, "meta.hex"), "w") as f:
        for value in (case["total"], len(case["pairs"]), len(case["beats"]),
                      int(case["sustained"]), latency, seed):
            f.write(f"{value:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=("sustained", "random", "wrap"), default="random")
    parser.add_argument("--latency", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    case = build(args.seed, args.mode)
    write_case(case, args.out, args.latency, args.seed)
    print(f"{args.out}: {case['total']} steps, {len(case['pairs'])} pairs, {len(case['beats'])} beats")


if __name__ == "__main__":
    main()
