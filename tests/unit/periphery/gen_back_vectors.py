#!/usr/bin/env python3
# ============================================================================
# gen_back_vectors.py   Pass and pixel vectors for the back stages
# ============================================================================
"""Writes passes.hex (cache windows) and expect.hex (output beats).

Expectations follow the interface specification, sections 3.6 and 3.7.
"""

import random
import sys

KIND_SINGLE = 0
KIND_FIRST = 1
KIND_SECOND = 2


def lerp(a, b, f):
    return (a * (32 - f) + b * f + 16) >> 5


def bilinear(p00, p10, p01, p11, fx, fy):
    top = lerp(p00, p10, fx)
    bot = lerp(p01, p11, fx)
    return lerp(top, bot, fy)


def blend(a0, a1, w):
    return (w * a0 + (256 - w) * a1 + 128) >> 8


def channels(word):
    return [(word >> (10 * c)) & 1023 for c in range(3)]


def word(values):
    return sum(v << (10 * c) for c, v in enumerate(values))


def filtered(window, fx, fy):
    p = [channels(x) for x in window]
    return [bilinear(p[0][c], p[1][c], p[2][c], p[3][c], fx, fy) for c in range(3)]


def random_window(rng):
    style = rng.randrange(4)
    if style == 0:
        return [rng.choice([0, 1023]) * 0x100401 & 0x3FFFFFFF for _ in range(4)]
    if style == 1:
        return [rng.randrange(1 << 30) for _ in range(4)]
    base = rng.randrange(1 << 30)
    return [base ^ rng.randrange(1 << 12) for _ in range(4)]


def main():
    seed = int(sys.argv[1])
    count = int(sys.argv[2])
    out_dir = sys.argv[3]
    rng = random.Random(seed)

    passes = []
    expect = []
    column = 0
    first = 1
    for _ in range(count):
        last = 1 if column == 15 else 0
        kind = rng.choice([KIND_SINGLE, KIND_SINGLE, KIND_FIRST])
        fx = rng.choice([0, 1, 16, 31, rng.randrange(32)])
        fy = rng.choice([0, 1, 16, 31, rng.randrange(32)])
        if kind == KIND_SINGLE:
            w = rng.choice([0, 256])
            win = random_window(rng)
            passes.append((win, fx, fy, w, KIND_SINGLE, last, first))
            expect.append((word(filtered(win, fx, fy)), last, first))
        else:
            w = rng.choice([1, 2, 128, 254, 255, rng.randrange(1, 256)])
            win0 = random_window(rng)
            win1 = random_window(rng)
            fx1 = rng.randrange(32)
            fy1 = rng.randrange(32)
            passes.append((win0, fx, fy, w, KIND_FIRST, last, first))
            passes.append((win1, fx1, fy1, w, KIND_SECOND, last, first))
            a0 = filtered(win0, fx, fy)
            a1 = filtered(win1, fx1, fy1)
            expect.append((word([blend(a0[c], a1[c], w) for c in range(3)]), last, first))
        column = (column + 1) % 16
        first = 0

    with open(f"{out_dir}/passes.hex", "w") as f:
        for win, fx, fy, w, kind, last, first in passes:
            f.write("%08x %08x %08x %08x %02x %02x %03x %x %x %x\n"
                    % (win[0], win[1], win[2], win[3], fx, fy, w, kind, last, first))
    with open(f"{out_dir}/expect.hex", "w") as f:
        for pixel, last, first in expect:
            f.write("%08x %x %x\n" % (pixel, last, first))
    print(f"{len(passes)} passes, {len(expect)} pixels")


if __name__ == "__main__":
    main()
