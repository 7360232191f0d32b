# =============================================================================
# workload.py   Reference workload of the stitcher
# =============================================================================

import math
import sys
from fractions import Fraction

import stitch

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

TERMS = 5
FRAME_COLUMNS = 5760
FRAME_ROWS = 2880
FRAME_STRIPS = FRAME_COLUMNS // 16
TILES = 368
CENTRE = 1472 * 32
BASE = (0x0100000000, 0x0180000000)

FIELD_DEG = 95.0
CIRCLE_RADIUS = 1440.0
FOCAL = CIRCLE_RADIUS / math.radians(FIELD_DEG)
FIT_RANGE = 1.1

YAW_DEG, PITCH_DEG, ROLL_DEG = 8.0, 6.0, 4.0
SHUTTER_YAW_DEG = 0.5

PHASE_STEP = round(2 ** 24 / FRAME_COLUMNS)
PHASE_ORIGIN = -math.floor(2879.5 * PHASE_STEP + 0.5) % 2 ** 24

SEAM_RECIP = 2304
SEAM_TRIM = 0.006


def phase_of_degrees(degrees):
    return math.floor(degrees / 360 * 2 ** 24 + 0.5) % 2 ** 24


def q15(value):
    return stitch.clamp(math.floor(value * 32768 + 0.5), -32768, 32767)


# -----------------------------------------------------------------------------
# Lens polynomial
# -----------------------------------------------------------------------------

def lens_radius_ratio(u):
    """Exact P(u) in pixels: f * theta / sin(theta), theta = acos(1 - u)."""
    if u == 0:
        return FOCAL
    theta = math.acos(1 - u)
    return FOCAL * theta / math.sin(theta)


def fit_coefficients(terms=TERMS, samples=1101):
    """Least-squares fit over u in [0, FIT_RANGE], solved in exact rationals."""
    points = [FIT_RANGE * k / (samples - 1) for k in range(samples)]
    powers = [[Fraction(u) ** k for k in range(terms)] for u in points]
    values = [Fraction(lens_radius_ratio(u)) for u in points]
    matrix = [[sum(p[i] * p[j] for p in powers) for j in range(terms)]
              + [sum(p[i] * value for p, value in zip(powers, values))]
              for i in range(terms)]

    for col in range(terms):
        pivot = next(r for r in range(col, terms) if matrix[r][col] != 0)
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        for r in range(terms):
            if r != col and matrix[r][col] != 0:
                scale = matrix[r][col] / matrix[col][col]
                matrix[r] = [a - scale * b for a, b in zip(matrix[r], matrix[col])]
    real = [float(matrix[k][terms] / matrix[k][k]) for k in range(terms)]
    return [math.floor(c * 256 + 0.5) for c in real], real


def horner_int(coef, u):
    acc = coef[-1]
    for k in range(len(coef) - 2, -1, -1):
        acc = stitch.sat20(coef[k] + ((acc * u + 16384) >> 15))
    return acc


def fit_error(coef, steps=4096):
    """Worst |P - exact| and worst radial error (P error times sin theta), px."""
    worst_p = worst_radius = 0.0
    for k in range(steps + 1):
        u = round(k * FIT_RANGE * 32768 / steps)
        exact = lens_radius_ratio(u / 32768)
        error = horner_int(coef, u) / 256 - exact
        sin_theta = math.sqrt(max(0.0, 1 - (1 - u / 32768) ** 2))
        worst_p = max(worst_p, abs(error))
        worst_radius = max(worst_radius, abs(error) * sin_theta)
    return worst_p, worst_radius


# -----------------------------------------------------------------------------
# Rotation and descriptors
# -----------------------------------------------------------------------------

def rotation(yaw_deg, pitch_deg, roll_deg):
    """R = Rz(yaw) Ry(pitch) Rx(roll), as rows."""
    cy, sy = math.cos(math.radians(yaw_deg)), math.sin(math.radians(yaw_deg))
    cp, sp = math.cos(math.radians(pitch_deg)), math.sin(math.radians(pitch_deg))
    cr, sr = math.cos(math.radians(roll_deg)), math.sin(math.radians(roll_deg))
    return [[cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
            [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
            [-sp, cp * sr, cp * cr]]


def frame_rotation(row):
    yaw = YAW_DEG + SHUTTER_YAW_DEG * row / (FRAME_ROWS - 1)
    return rotation(yaw, PITCH_DEG, ROLL_DEG)


def latitude(row):
    return math.pi / 2 - (row + 0.5) * math.pi / FRAME_ROWS


def descriptor(lat, matrix, index):
    column = lambda k: [matrix[i][k] for i in range(3)]
    a = [q15(math.cos(lat) * e) for e in column(0)]
    b = [q15(math.cos(lat) * e) for e in column(1)]
    c = [q15(math.sin(lat) * e) for e in column(2)]
    return stitch.pack_descriptor(a, b, c, index)


def frame_descriptor(row, index=None):
    return descriptor(latitude(row), frame_rotation(row),
                      row if index is None else index)


# -----------------------------------------------------------------------------
# Seam table
# -----------------------------------------------------------------------------

def seam_table(recip=SEAM_RECIP, trim=SEAM_TRIM):
    """Band of half-width 128 / recip in v.x around a small per-bin trim."""
    table = []
    for bin_index in range(256):
        angle = 2 * math.pi * ((bin_index & 127) + 0.5) / 128
        if bin_index < 128:
            offset = q15(trim * math.sin(angle))
        else:
            offset = q15(trim * math.cos(angle))
        table.append(stitch.seam_word(offset, recip))
    return table


def registers(strips, rows, origin=PHASE_ORIGIN, step=PHASE_STEP,
              coef=None, terms=TERMS):
    if coef is None:
        coef = fit_coefficients(terms)[0]
    return stitch.register_writes(strips, rows, origin, step, TILES, TILES,
                                  BASE, (CENTRE, CENTRE), (CENTRE, CENTRE),
                                  (coef, coef))
