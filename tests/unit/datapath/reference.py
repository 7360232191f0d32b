# =============================================================================
# reference.py   Specification equations for the datapath unit tests
# =============================================================================
"""Bit-exact datapath equations of the interface specification, chapter 3."""

import math

KIND_SINGLE = 0
KIND_FIRST = 1
KIND_SECOND = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat20(value):
    return clamp(value, -524288, 524287)


# -----------------------------------------------------------------------------
# Longitude and sine (3.2)
# -----------------------------------------------------------------------------

TABLE = [min(32767, math.floor(32768 * math.sin(i * math.pi / 128) + 0.5))
         for i in range(65)]


def quarter(a):
    i = a >> 16
    f = (a >> 6) & 1023
    return TABLE[i] + (((TABLE[min(i + 1, 64)] - TABLE[i]) * f + 512) >> 10)


def sin_cos(phase):
    q = phase >> 22 & 3
    p = phase & 0x3FFFFF
    m = (1 << 22) - p
    return {0: (quarter(p), quarter(m)),
            1: (quarter(m), -quarter(p)),
            2: (-quarter(p), -quarter(m)),
            3: (-quarter(m), quarter(p))}[q]


def column_phase(origin, step, x):
    return (origin + x * step) % (1 << 24)


# -----------------------------------------------------------------------------
# Rotation (3.3)
# -----------------------------------------------------------------------------

def rotate(a, b, c, sin_l, cos_l):
    return [sat16((a[k] * cos_l + b[k] * sin_l + c[k] * 2 ** 15 + 2 ** 14) >> 15)
            for k in range(3)]


# -----------------------------------------------------------------------------
# Seam weight (3.4)
# -----------------------------------------------------------------------------

def seam_bin(v):
    return 128 * (v[2] < 0) + ((v[1] >> 9) & 127)


def seam_weight(v, word):
    offset = signed(word, 16)
    recip = word >> 16 & 0xFFFF
    d = v[0] - offset
    t = (d * recip + 2 ** 14) >> 15
    return clamp(128 + t, 0, 256)


def passes(w):
    """(lens, kind) of every pass of a pixel with weight w, in order."""
    if w == 256:
        return [(0, KIND_SINGLE)]
    if w == 0:
        return [(1, KIND_SINGLE)]
    return [(0, KIND_FIRST), (1, KIND_SECOND)]


# -----------------------------------------------------------------------------
# Projection (3.5)
# -----------------------------------------------------------------------------

def lens_frame(v, lens):
    if lens == 0:
        return v[0], v[1], v[2]
    return sat16(-v[0]), sat16(-v[1]), v[2]


def polynomial(coef, u):
    acc = coef[-1]
    for k in range(len(coef) - 2, -1, -1):
        acc = sat20(coef[k] + ((acc * u + 2 ** 14) >> 15))
    return acc


def project(v, lens, coef, cx, cy, tiles_x, tiles_y):
    x, y, z = lens_frame(v, lens)
    u = 32768 - x
    p = polynomial(coef, u)
    xmax = (8 * tiles_x - 1) * 32
    ymax = (8 * tiles_y - 1) * 32
    sx = clamp(cx + ((p * y + 2 ** 17) >> 18), 0, xmax)
    sy = clamp(cy - ((p * z + 2 ** 17) >> 18), 0, ymax)
    return sx, sy


# -----------------------------------------------------------------------------
# Radix-4 Booth digits, as the pass queue hands u to the Horner stages
# -----------------------------------------------------------------------------

def booth_digits(value, width):
    """(neg, one, two) bit vectors of the radix-4 digits of value."""
    bits = (value & ((1 << width) - 1)) << 1
    neg = one = two = 0
    for i in range(width // 2):
        low, mid, high = (bits >> 2 * i) & 1, (bits >> 2 * i + 1) & 1, (bits >> 2 * i + 2) & 1
        neg |= high << i
        one |= (mid ^ low) << i
        two |= ((high & ~mid & ~low) | (~high & mid & low) & 1) << i
    return neg, one, two
