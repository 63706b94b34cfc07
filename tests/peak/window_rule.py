#!/usr/bin/env python3
import argparse
import math
import random
import sys

BINS = 2048
REACH = 47
NONE = 63


def candidates(v, threshold):
    maxima = [k for k in range(1, BINS - 1)
              if v[k] > v[k - 1] and v[k] >= v[k + 1] and v[k] >= threshold]
    maxima.sort(key=lambda k: (-v[k], k))
    return maxima[:8]


def window_gaps(v, p):
    """Distances from p to the kept bins a and z, NONE where nothing is cut."""
    peak = v[p]
    above = next((k for k in range(p + 1, min(p + REACH, BINS - 1) + 1) if abs(v[k]) > peak), None)
    if above is None:
        right = NONE
    elif above == p + 1:
        right = 0
    else:
        right = min(range(p + 1, above), key=lambda k: (v[k], k)) - p
    below = next((k for k in range(p - 1, max(p - REACH, 0) - 1, -1) if abs(v[k]) > peak), None)
    if below is None:
        left = NONE
    elif below == p - 1:
        left = 0
    else:
        left = p - min(range(below + 1, p), key=lambda k: (v[k], -k))
    return left, right


def gauss_frame(centres):
    v = [0.0] * BINS
    for centre, height, sigma in centres:
        for k in range(max(0, int(centre) - 60), min(BINS, int(centre) + 61)):
            v[k] += height * math.exp(-(k - centre) ** 2 / (2 * sigma * sigma))
    return v


def fixed_frames():
    # The reported cases, 50 shots: 1,000 at bin 300 beside 100,000 at 310
    # with 300 more at bin 302, the same pair at 2,037 and 2,047, and three
    # echoes in a row at bins 100, 115 and 130.
    shot = gauss_frame([(300, 20, 2), (310, 2000, 2)])
    first = [50 * round(x) for x in shot]
    first[302] += 300
    end = gauss_frame([(2037, 20, 2), (2047, 2000, 2)])
    for k in range(BINS):
        first[k] += 50 * round(end[k])
    three = gauss_frame([(100, 2000, 2), (115, 60, 2), (130, 100, 2)])
    return [(first, 100), ([50 * round(x) for x in three], 1)]


def random_frame(rng):
    base = rng.choice([0, 0, 37, -50, 200])
    noise = rng.choice([0, 0, 3, 30, 200])
    v = [base + int(rng.uniform(-noise, noise)) for _ in range(BINS)]
    echoes = []
    for _ in range(rng.randint(1, 12)):
        centre = rng.choice([rng.randint(0, BINS - 1), rng.randint(0, 60), rng.randint(1990, BINS - 1)])
        echoes.append((centre, 10 ** rng.uniform(2, 6.5), rng.choice([1, 2, 3, 5])))
    for k, x in enumerate(gauss_frame(echoes)):
        v[k] += int(x)
    if rng.random() < 0.2:
        start = rng.randint(100, 1900)
        for k in range(start, start + rng.randint(2, 5)):
            v[k] = v[start]
    if rng.random() < 0.1:
        start = rng.randint(100, 1900)
        v[start - 2:start + 3] = [5000] * 5
    if rng.random() < 0.3:
        # undershoot after an echo
        start = rng.randint(100, 1900)
        for k in range(start, start + rng.randint(3, 12)):
            v[k] -= rng.randint(500, 20000)
    if rng.random() < 0.2:
        for k in range(BINS):
            v[k] -= rng.randint(0, 3000)
    threshold = rng.choice([1, 100, -1000, 500])
    return v, threshold


def frames_of(seed, count):
    rng = random.Random(seed)
    return fixed_frames() + [random_frame(rng) for _ in range(count)]


def write_frames(path, frames):
    with open(path, "w") as out:
        out.write(f"{len(frames)}\n")
        for v, threshold in frames:
            out.write(f"{threshold & 0xffffffff}\n")
            out.write(" ".join(str(x & 0xffffffff) for x in v) + "\n")


def check(path, frames):
    lines = open(path).read().split("\n")
    row = 0
    wrong = 0
    checked = 0
    cut = 0
    for number, (v, threshold) in enumerate(frames):
        if row >= len(lines) or not lines[row].startswith(f"frame {number} done"):
            print(f"frame {number}: no result")
            return 1
        row += 1
        expected = candidates(v, threshold)
        for c in range(8):
            valid, bin_, peak, left, right = map(int, lines[row].split())
            row += 1
            if c < len(expected):
                p = expected[c]
                gaps = window_gaps(v, p)
                checked += 1
                cut += gaps != (NONE, NONE)
                if (valid, bin_, peak, left, right) != (1, p, v[p]) + gaps:
                    wrong += 1
                    if wrong <= 10:
                        print(f"frame {number} candidate {c}: bin {bin_} peak {peak} gaps {left} {right}, "
                              f"expected bin {p} peak {v[p]} gaps {gaps[0]} {gaps[1]}")
            elif valid:
                wrong += 1
                print(f"frame {number} candidate {c}: valid, expected none")
    print(f"{len(frames)} frames, {checked} candidates, {cut} with a cut window, {wrong} wrong")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["frames", "check"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--frames", required=True)
    parser.add_argument("--results")
    args = parser.parse_args()
    frames = frames_of(args.seed, args.count)
    if args.action == "frames":
        write_frames(args.frames, frames)
        return 0
    return check(args.results, frames)


if __name__ == "__main__":
    sys.exit(main())
