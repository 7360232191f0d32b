#!/usr/bin/env python3
# =============================================================================
# gen_cases.py   Writes the test cases under tests/cases
# =============================================================================

import argparse
import contextlib
import math
import os
import sys

import stitch
import workload

ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__), ".."))


def traces(case):
    """(strip, row, column, v, w, passes) of every pixel of a case."""
    writes, seam, words = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    used, _ = stitch.accept_descriptors(cfg, words)
    for n, descriptor in enumerate(used):
        strip, row = divmod(n, cfg["rows"])
        for j in range(16):
            v, w, lens_passes = stitch.trace(cfg, seam, descriptor, 16 * strip + j)
            yield strip, row, j, v, w, lens_passes


def require(condition, message):
    if not condition:
        sys.exit("gen_cases: " + message)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def degrees_per_pixel():
    return math.degrees(1 / workload.FOCAL)


def turn(yaw_deg):
    return workload.rotation(yaw_deg, 0, 0)


def kinds(case):
    """0 or 1 for a single pass through that lens, 2 for a seam pixel."""
    return [2 if len(p) == 2 else p[0][0] for *_, p in traces(case)]


def lookups(case):
    """Zero-latency caches after every window lookup of a case, in order."""
    writes, seam, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    caches = [workload.TileCache(cfg), workload.TileCache(cfg)]
    for *_, lens_passes in traces(case):
        for lens, sx, sy in lens_passes:
            for tile in sorted(workload.window_tiles(cfg, sx, sy)):
                caches[lens].lookup(tile)
    return caches


# small
def case_small():
    strips, rows = 2, 6
    writes = workload.registers(strips, rows, workload.phase_of_degrees(66),
                                workload.phase_of_degrees(36 / 32))
    matrix = workload.frame_rotation(workload.FRAME_ROWS // 2)
    lats = [55, 33, 11, -11, -33, -55]
    words = [workload.descriptor(math.radians(lats[r]), matrix, r)
             for _ in range(strips) for r in range(rows)]
    return writes, workload.seam_table(), words


def check_small(case):
    found = kinds(case)
    counts = {kind: found.count(kind) for kind in (0, 1, 2)}
    require(all(counts.values()), "small needs lens 0, lens 1 and seam pixels, "
            "got %s" % counts)


# workload
def check_workload(case):
    pixels = len(kinds(case))
    require(20000 <= pixels <= 40000, "workload has %d pixels" % pixels)
    require(len(set(kinds(case))) == 3, "workload lacks a kind of pixel")


# latency
LATENCY_ROWS = 6


def case_latency():
    """Every window of the strip lies in lens-0 tile (184, 184)."""
    step = 0.3 * degrees_per_pixel()
    origin = workload.phase_of_degrees(1.5 * degrees_per_pixel())
    writes = workload.registers(1, LATENCY_ROWS, origin, workload.phase_of_degrees(step))
    words = [workload.descriptor(math.radians(-(3.0 + 0.6 * r) * degrees_per_pixel()),
                                 turn(0), r) for r in range(LATENCY_ROWS)]
    return writes, workload.seam_table(), words


def check_latency(case):
    writes, seam, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    rows = [set() for _ in range(LATENCY_ROWS)]
    for _, row, _, _, _, lens_passes in traces(case):
        require(len(lens_passes) == 1 and lens_passes[0][0] == 0,
                "latency pixel is not a lens-0 single pass")
        _, sx, sy = lens_passes[0]
        rows[row] |= workload.window_tiles(cfg, sx, sy)
    require(all(tiles == rows[0] for tiles in rows) and len(rows[0]) == 1,
            "latency windows leave the tiles of row 0: %s" % rows)


# seamonly
def case_seamonly():
    """Rows 0 and 1 cross the +y seam and rows 2 to 7 the -y seam. Rows 4
    to 7 repeat row 3, so the prefetches that row 3 starts have ended and
    the tiles are resident when the latency run measures rows 6 and 7."""
    writes = workload.registers(1, 8, workload.phase_of_degrees(87),
                                workload.phase_of_degrees(0.4))
    lats = [20, -15, 15, -20, -20, -20, -20, -20]
    words = [workload.descriptor(math.radians(lats[r]), turn(180 if r > 1 else 0), r)
             for r in range(8)]
    return writes, workload.seam_table(), words


def check_seamonly(case):
    signs = set()
    for _, _, _, v, w, _ in traces(case):
        require(0 < w < 256, "seamonly pixel with weight %d" % w)
        signs.add((v[1] < 0, v[2] < 0))
    require(len(signs) == 4, "seamonly misses a seam table quarter")


# conflict
CONFLICT_ROWS = [(8, -0.4), (-8, -0.4), (8, 0.4), (-8, 0.4)]


def case_conflict():
    """Each row is a line through the lens centre that moves 32 px across
    and 8 px down (or up) per column. Its windows land on tiles (tx + 4j,
    ty + j), so every window needs the set that the previous window's tile
    prefetches, and windows j and j + 8 share a set. Rows 4 to 7 repeat
    rows 0 to 3 through lens 1."""
    pixel = 1 / workload.FOCAL
    length = math.hypot(32, 8)
    step = length * pixel
    writes = workload.registers(1, 8, workload.phase_of_degrees(math.degrees(-8 * step)),
                                workload.phase_of_degrees(math.degrees(step)))
    words = []
    for r in range(8):
        down, slide = CONFLICT_ROWS[r % 4]
        roll = math.degrees(math.atan2(-down, 32))
        matrix = workload.product(workload.rotation(0, 0, roll),
                                  turn(math.degrees(slide * step)))
        if r >= 4:
            matrix = workload.product(turn(180), matrix)
        words.append(workload.descriptor(0.0, matrix, r))
    return writes, workload.seam_table(), words


def check_conflict(case):
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    for strip, row, j, _, _, lens_passes in traces(case):
        require(len(lens_passes) == 1, "conflict pixel in the seam band")
        _, sx, sy = lens_passes[0]
        require(len(workload.window_tiles(cfg, sx, sy)) == 1,
                "conflict window of row %d column %d spans tiles" % (row, j))
    for lens, cache in enumerate(lookups(case)):
        require(cache.conflicts >= 48 and cache.prefetch_conflicts >= 24,
                "conflict lens %d: %d conflicts, %d on prefetched tiles"
                % (lens, cache.conflicts, cache.prefetch_conflicts))


# quadrants
def case_quadrants():
    """Strip 0 lies left of the lens axis and strip 1 right of it. Rows 0
    and 2 are 30 degrees above the axis, rows 1 and 3 below, rows 0 and 1
    look through lens 0 and rows 2 and 3 through lens 1."""
    writes = workload.registers(2, 4, workload.phase_of_degrees(-38.75),
                                workload.phase_of_degrees(2.5))
    words = [workload.descriptor(math.radians((30, -30)[r % 2]),
                                 turn(180 if r >= 2 else 0), r)
             for _ in range(2) for r in range(4)]
    return writes, workload.seam_table(), words


def expected_quadrant(strip, row):
    return (row >= 2, strip == 1, row % 2 == 1)


def check_quadrants(case):
    centre = workload.CENTRE
    seen = set()
    for strip, row, _, _, _, lens_passes in traces(case):
        require(len(lens_passes) == 1, "quadrants pixel in the seam band")
        lens, sx, sy = lens_passes[0]
        quadrant = (lens == 1, sx > centre, sy > centre)
        require(quadrant == expected_quadrant(strip, row),
                "quadrants strip %d row %d lands in %s" % (strip, row, quadrant))
        seen.add(quadrant)
    require(len(seen) == 8, "quadrants covers %d of 8 quadrants" % len(seen))


# backpressure
BACKPRESSURE_STRIP = 76


def case_backpressure():
    """Frame strips 76 to 78 at the edge of the -y seam band, one row in every 40."""
    origin = (workload.PHASE_ORIGIN + 16 * BACKPRESSURE_STRIP * workload.PHASE_STEP) % 2 ** 24
    writes = workload.registers(3, 8, origin)
    words = [workload.frame_descriptor(1300 + 40 * r, r)
             for _ in range(3) for r in range(8)]
    return writes, workload.seam_table(), words


def check_backpressure(case):
    per_strip = [0, 0, 0]
    for strip, _, _, _, w, _ in traces(case):
        per_strip[strip] += 0 < w < 256
    require(all(0 < n < 128 for n in per_strip),
            "backpressure seam pixels per strip %s" % per_strip)
    require(sum(c.misses for c in lookups(case)) >= 48, "backpressure has few misses")



# -----------------------------------------------------------------------------
# Helpers for the directed cases
# -----------------------------------------------------------------------------

def image_of(image_set):
    """Test image of a numbered set. Set 1 uses the formula of lenses 2 and 3,
    so every pixel differs from set 0."""
    return lambda lens, x, y: stitch.test_image(lens + 2 * image_set, x, y)


def set_of(tile):
    return (tile[1] & 7) << 2 | tile[0] & 3


def constant_descriptor(v, row):
    """Descriptor whose direction is v in every column."""
    return stitch.pack_descriptor((0, 0, 0), (0, 0, 0), [workload.q15(c) for c in v], row)


def folded_descriptor(start, swing, phase, row):
    """Direction start + swing * sin(L - phase) as A cos L + B sin L + C."""
    a = [workload.q15(-s * math.sin(phase)) for s in swing]
    b = [workload.q15(s * math.cos(phase)) for s in swing]
    c = [workload.q15(s) for s in start]
    return stitch.pack_descriptor(a, b, c, row)


def lens0_direction(sx, sy):
    """Direction that lens 0 shows at source pixel (sx, sy), from the
    equidistant lens the coefficients were fitted to."""
    dx = sx - workload.CENTRE / 32
    dy = sy - workload.CENTRE / 32
    radius = math.hypot(dx, dy)
    theta = radius / workload.FOCAL
    return (math.cos(theta), math.sin(theta) * dx / radius, -math.sin(theta) * dy / radius)


def lens_direction(sx, sy, lens):
    x, y, z = lens0_direction(sx, sy)
    return (x, y, z) if lens == 0 else (-x, -y, z)


def aim_lens(cfg, target, lens):
    """Direction whose pass through lens lands on target (source pixels),
    refined against the model."""
    aim = list(target)
    for _ in range(6):
        v = [workload.q15(c) for c in lens_direction(*aim, lens)]
        sx, sy = stitch.project(cfg, v, lens)
        aim = [aim[0] + target[0] - sx / 32, aim[1] + target[1] - sy / 32]
    return lens_direction(*aim, lens)


def aim_lens0(cfg, target):
    return aim_lens(cfg, target, 0)


def pixel_windows(case):
    """(strip, row, column, lens, tiles) of every pass of a case."""
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    for strip, row, j, _, _, lens_passes in traces(case):
        for lens, sx, sy in lens_passes:
            yield strip, row, j, lens, workload.window_tiles(cfg, sx, sy)


@contextlib.contextmanager
def patched(name, replacement):
    """Model with one function replaced, to show that a case tells a
    mutated design from the real one."""
    original = getattr(stitch, name)
    setattr(stitch, name, replacement)
    try:
        yield original
    finally:
        setattr(stitch, name, original)


def beats_of(case, img=stitch.test_image):
    writes, seam, words = case
    return stitch.run_frame(writes, seam, words, img, workload.TERMS)[0]


def differing_beats(case, name, replacement):
    plain = beats_of(case)
    with patched(name, replacement):
        mutated = beats_of(case)
    return sum(a != b for a, b in zip(plain, mutated))


def all_lens0_seam():
    """Every pixel a single pass through lens 0, whatever its direction."""
    return [stitch.seam_word(-32768, 0xFFFF)] * 256


def split_seam():
    """A single pass through lens 1 for v.z >= 0 (bins 0 to 127) and through
    lens 0 below (bins 128 to 255). Neither table word gives a seam pixel
    unless v.x is -32768 or 32767."""
    return [stitch.seam_word(32767, 0xFFFF)] * 128 + [stitch.seam_word(-32768, 0xFFFF)] * 128


def registers_with(strips, rows, origin, step, tiles=(workload.TILES, workload.TILES),
                   base=workload.BASE, coef=None, centre=workload.CENTRE):
    coef = coef or workload.fit_coefficients()[0]
    return stitch.register_writes(strips, rows, origin, step, tiles[0], tiles[1], base,
                                  (centre, centre), (centre, centre), (coef, coef))


# refill, refill_next
REFILL_BASE = (0x0140000000, 0x01C0000100)
REFILL_ROWS = 8


def case_refill(base=workload.BASE):
    """Upright camera, two strips across the +y seam in the last rows above
    the bottom pole, with a narrow seam band."""
    writes = registers_with(2, REFILL_ROWS, workload.phase_of_degrees(74),
                            workload.phase_of_degrees(1.0), base=base)
    words = [workload.descriptor(math.radians(-84.0 - 0.7 * r), turn(0), r)
             for _ in range(2) for r in range(REFILL_ROWS)]
    return writes, workload.seam_table(recip=8000, trim=0.0), words


def case_refill_next():
    return case_refill(REFILL_BASE)


def stale_hits(case):
    """Lookups of the second of two frames that hit a tile the first frame
    left, per lens, when the caches keep their tiles across the start."""
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    caches = [workload.TileCache(cfg), workload.TileCache(cfg)]
    left = [None, None]
    hits = [0, 0]
    for frame in range(2):
        if frame == 1:
            left = [set(t for t in c.tags if t is not None) for c in caches]
        for *_, lens_passes in traces(case):
            for lens, sx, sy in lens_passes:
                for tile in sorted(workload.window_tiles(cfg, sx, sy)):
                    if frame == 1 and tile in left[lens] and caches[lens].tags[set_of(tile)] == tile:
                        hits[lens] += 1
                    caches[lens].lookup(tile)
    return hits


def check_refill(case):
    found = kinds(case)
    counts = {kind: found.count(kind) for kind in (0, 1, 2)}
    require(all(counts.values()), "refill needs lens 0, lens 1 and seam pixels, got %s" % counts)
    hits = stale_hits(case)
    require(hits[1] >= 50 and hits[0] >= 50,
            "refill: only %s lookups of the next frame meet tiles left by the last" % hits)
    pole = [t for *_, lens, tiles in pixel_windows(case) if lens == 1 for t in tiles]
    require(max(ty for _, ty in pole) >= 341, "refill does not reach the bottom-pole tiles of lens 1")


# seambins
SEAMBIN_STRIPS = 4
SEAMBIN_ROWS = 3


def seambin_table():
    """Offsets and band widths that differ from bin to bin."""
    table = []
    for index in range(256):
        offset = workload.q15(0.008 * math.sin(1.7 * index + 0.3))
        recip = 1500 + (index * 2654435761 >> 7) % 4000
        table.append(stitch.seam_word(offset, recip))
    return table


def case_seambins():
    """Each row runs along the seam circle v.x = x_r, four degrees a
    column, so v.y and v.z turn and neighbouring pixels fall in different
    seam bins."""
    writes = workload.registers(SEAMBIN_STRIPS, SEAMBIN_ROWS, workload.phase_of_degrees(30.0),
                                workload.phase_of_degrees(4.0))
    words = []
    for strip in range(SEAMBIN_STRIPS):
        for row in range(SEAMBIN_ROWS):
            x_r = (-0.04, 0.003, 0.04)[row]
            c = math.sqrt(1 - x_r * x_r)
            a = [0, c, 0]
            b = [0, 0, c]
            words.append(stitch.pack_descriptor([workload.q15(e) for e in a],
                                                [workload.q15(e) for e in b],
                                                [workload.q15(x_r), 0, 0], row))
    return writes, seambin_table(), words


def check_seambins(case):
    _, seam, _ = case
    rows = {}
    for strip, row, j, v, w, lens_passes in traces(case):
        rows.setdefault((strip, row), []).append((stitch.seam_bin(v), len(lens_passes)))
    changes = sum(a[0] != b[0] for pixels in rows.values() for a, b in zip(pixels, pixels[1:]))
    neighbours = sum(len(pixels) - 1 for pixels in rows.values())
    require(changes * 10 >= neighbours * 8,
            "seambins: %d of %d neighbours change bin" % (changes, neighbours))
    found = kinds(case)
    require(found.count(2) * 2 >= len(found) and found.count(0) and found.count(1),
            "seambins pass mix %s" % {k: found.count(k) for k in (0, 1, 2)})


# poles
POLES_STRIPS = 20
POLES_STEP_DEG = 1.0
POLE_TOP = (1439.5, 67.5)
POLE_BOTTOM = ((1432.23, 2819.5), (1439.23, 2819.5))


def case_poles():
    """Each strip has a row at the top of the lens-0 image on tiles
    (179, 8) and (180, 8), then a row at the bottom whose columns 0 to 14
    lie in tile (179, 352) and whose column 15 also needs (180, 352). The
    last pixel of a strip and the first of the next thus need tiles of the
    same two sets."""
    cfg = stitch.decode_config(registers_with(1, 2, 0, 0), workload.TERMS)
    step = math.radians(POLES_STEP_DEG)
    top = aim_lens0(cfg, POLE_TOP)
    first = aim_lens0(cfg, POLE_BOTTOM[0])
    last = aim_lens0(cfg, POLE_BOTTOM[1])
    swing = [(b - a) / math.sin(15 * step) for a, b in zip(first, last)]
    writes = registers_with(POLES_STRIPS, 2, 0, workload.phase_of_degrees(POLES_STEP_DEG))
    words = []
    for strip in range(POLES_STRIPS):
        words.append(constant_descriptor(top, 0))
        words.append(folded_descriptor(first, swing, 16 * strip * step, 1))
    return writes, all_lens0_seam(), words


def check_poles(case):
    a, b, c, d = (179, 352), (180, 352), (179, 8), (180, 8)
    require(set_of(a) == set_of(c) and set_of(b) == set_of(d), "poles: tiles out of their sets")
    for strip, row, j, lens, tiles in pixel_windows(case):
        if row == 0:
            want = {c, d}
        else:
            want = {a, b} if j == 15 else {a}
        require(lens == 0 and tiles == want,
                "poles strip %d row %d column %d: lens %d tiles %s, expected %s"
                % (strip, row, j, lens, sorted(tiles), sorted(want)))
    require(POLES_STRIPS > 16, "poles needs more than 16 strips")


# horner
HORNER_COEF = [-400000, 400000, 200000, 0]


def horner_no_high(cfg, v, lens):
    """Projection with the positive saturation of the second Horner step
    (stage P4) left out, as a wrap to 20 bits."""
    if lens == 0:
        x, y, z = v
    else:
        x, y, z = stitch.sat16(-v[0]), stitch.sat16(-v[1]), v[2]
    coef = cfg["coef"][lens]
    u = 32768 - x
    acc = coef[-1]
    for k in range(len(coef) - 2, -1, -1):
        value = coef[k] + ((acc * u + 16384) >> 15)
        if k == len(coef) - 3 and value > 524287:
            acc = stitch.signed(value, 20)
        else:
            acc = stitch.sat20(value)
    sx = stitch.clamp(cfg["cx"][lens] + ((acc * y + 131072) >> 18), 0, cfg["xmax"])
    sy = stitch.clamp(cfg["cy"][lens] - ((acc * z + 131072) >> 18), 0, cfg["ymax"])
    return sx, sy


def case_horner():
    """Coefficients that saturate the second Horner step high for pixels
    more than 68 degrees off the lens axis, and bring the last step back
    into range."""
    writes = registers_with(2, 4, workload.phase_of_degrees(30), workload.phase_of_degrees(2.0),
                            coef=HORNER_COEF)
    words = [workload.descriptor(math.radians((50, 20, -20, -50)[r]), turn(0), r)
             for _ in range(2) for r in range(4)]
    return writes, workload.seam_table(), words


def check_horner(case):
    require(len(HORNER_COEF) == workload.TERMS, "horner is made for %d terms" % len(HORNER_COEF))
    changed = differing_beats(case, "project", horner_no_high)
    require(changed >= 16, "horner: only %d beats show the P4 saturation" % changed)


# edge
EDGE_TILES_Y = 255


def project_row_compare(changed):
    """Projection whose row clamp compares with changed(YMAX) but still
    clamps to YMAX."""
    def project(cfg, v, lens):
        if lens == 0:
            x, y, z = v
        else:
            x, y, z = stitch.sat16(-v[0]), stitch.sat16(-v[1]), v[2]
        coef = cfg["coef"][lens]
        u = 32768 - x
        acc = coef[-1]
        for k in range(len(coef) - 2, -1, -1):
            acc = stitch.sat20(coef[k] + ((acc * u + 16384) >> 15))
        sx = stitch.clamp(cfg["cx"][lens] + ((acc * y + 131072) >> 18), 0, cfg["xmax"])
        placed = cfg["cy"][lens] - ((acc * z + 131072) >> 18)
        if placed < 0:
            sy = 0
        elif placed > changed(cfg["ymax"]):
            sy = cfg["ymax"]
        else:
            sy = placed
        return sx, sy
    return project


def tile_rows_without(bit):
    """Configuration as the core would copy it with one bit of TILES_Y lost."""
    plain = stitch.decode_config

    def decode(writes, terms):
        cfg = plain(writes, terms)
        cfg["tiles_y"] &= ~(1 << bit)
        cfg["ymax"] = (8 * cfg["tiles_y"] - 1) * 32
        return cfg
    return decode


def case_edge():
    """An odd number of tile rows with bit 7 set, so bit 8 of the last row's
    coordinate is 0 and bits 9 to 15 are 1, and rows whose columns step one
    pixel down across the bottom edge of the lens-0 image."""
    writes = registers_with(1, 4, 0, workload.phase_of_degrees(math.degrees(1 / workload.FOCAL)),
                            tiles=(workload.TILES, EDGE_TILES_Y))
    cfg = stitch.decode_config(writes, workload.TERMS)
    words = []
    for row in range(4):
        start = aim_lens0(cfg, (1400.3 + 23.7 * row, 8 * EDGE_TILES_Y - 7.6 + 0.3 * row))
        below = aim_lens0(cfg, (1400.3 + 23.7 * row, 8 * EDGE_TILES_Y + 10.0))
        swing = [(b - a) / math.sin(math.radians(math.degrees(17.6 / workload.FOCAL)))
                 for a, b in zip(start, below)]
        words.append(folded_descriptor(start, swing, 0.0, row))
    return writes, all_lens0_seam(), words


def check_edge(case):
    writes, _, _ = case
    ymax = stitch.decode_config(writes, workload.TERMS)["ymax"]
    require(ymax >> 8 & 1 == 0 and ymax >> 9 & 1 == 1 and EDGE_TILES_Y >> 7 & 1 == 1,
            "edge: YMAX %d and TILES_Y %d lack the bits the case is made for" % (ymax, EDGE_TILES_Y))
    faults = [("the row clamp compares with bit 8 of YMAX set", "project",
               project_row_compare(lambda limit: limit | 1 << 8)),
              ("the row clamp compares with bit 9 of YMAX clear", "project",
               project_row_compare(lambda limit: limit & ~(1 << 9))),
              ("bit 7 of TILES_Y is lost", "decode_config", tile_rows_without(7))]
    for text, name, replacement in faults:
        changed = differing_beats(case, name, replacement)
        require(changed >= 16, "edge: only %d beats change when %s" % (changed, text))


# cosine
COSINE_STRIPS = 32


def cosine_trigger(a):
    """The cosine table read at argument a comes out one higher when bit 0
    of the first carry row of its interpolation tree is forced."""
    index, frac = a >> 16, (a >> 6) & 1023
    delta = stitch.SINE[min(index + 1, 64)] - stitch.SINE[index]
    return frac & 3 == 3 and delta & 1 == 1 and (512 + delta * frac) % 1024 >= 1022


def cos_argument(phase):
    quadrant = phase >> 22 & 3
    p = phase & 0x3FFFFF
    return (1 << 22) - p if quadrant % 2 == 0 else p


sin_cos_plain = stitch.sin_cos


def sin_cos_forced(phase):
    s, c = sin_cos_plain(phase)
    if cosine_trigger(cos_argument(phase)):
        c = c + 1 if (phase >> 22 & 3) in (0, 3) else c - 1
    return s, c


def cosine_phases():
    """Origin and step of a frame whose columns meet the most distinct
    trigger arguments, from the progressions through two of them."""
    columns = 16 * COSINE_STRIPS
    points = []
    triggers = sorted(a for a in range(0, (1 << 16) + 1) if cosine_trigger(a << 6))
    for quadrant in range(4):
        for a in triggers:
            if quadrant % 2 == 0:
                t = quadrant * (1 << 16) + (1 << 16) - a
            else:
                t = quadrant * (1 << 16) + a
            points.append(t % (1 << 18))
    found = set(points)
    best = (0, 0, 1)
    for first in points:
        for second in points:
            step = (second - first) % (1 << 18)
            if step == 0:
                continue
            hits = len(found.intersection((first + x * step) % (1 << 18) for x in range(columns)))
            if hits > best[0]:
                best = (hits, first, step)
    return best[1] * 64, best[2] * 64


def case_cosine():
    """One row a strip, with the cosine scaled onto the source column and a
    blue gradient of 512 a pixel there, so a cosine one step off moves the
    column by 1/32 pixel and changes the output."""
    origin, step = cosine_phases()
    coef = [262144, 0, 0, 0]
    writes = registers_with(COSINE_STRIPS, 1, origin, step, coef=coef)
    writes = [(addr, 512 * 32) if addr in (stitch.LENS_CENTRE_Y[0], stitch.LENS_CENTRE_Y[1])
              else (addr, data) for addr, data in writes]
    words = [stitch.pack_descriptor((0, -32768, 0), (0, 0, 0), (32767, 0, 0), 0)
             for _ in range(COSINE_STRIPS)]
    return writes, workload.seam_table(), words


def check_cosine(case):
    changed = differing_beats(case, "sin_cos", sin_cos_forced)
    require(changed >= 4, "cosine: only %d beats show the forced carry" % changed)


# drift
DRIFT_ROWS = 10
DRIFT_TARGETS = [(1465.5, 1473.5), (1466.5, 1473.5), (1467.5, 1482.5), (1473.5, 1490.5),
                 (1490.5, 1482.5), (1498.5, 1490.5)]
DRIFT_TILES = [(183, 184), (183, 184), (183, 185), (184, 186), (186, 185), (187, 186)]


def drift_step(row):
    return min(row, 1) if row < DRIFT_ROWS else 1 + row // DRIFT_ROWS


def case_drift():
    """One lens-0 strip whose rows stay DRIFT_ROWS rows in each tile. Row 1
    moves one pixel right of row 0, so the drift is +1 before the strip
    enters tile (183, 185), in column 3 of its group, and the prefetch to
    the right crosses into column 0 of the next group. The strip then
    enters (186, 185), whose candidate on the drift side, (187, 186), takes
    set 11 from (183, 186), and ends on that prefetched tile."""
    rows = 5 * DRIFT_ROWS
    cfg = stitch.decode_config(registers_with(1, rows, 0, 0), workload.TERMS)
    aims = [aim_lens0(cfg, target) for target in DRIFT_TARGETS]
    words = [constant_descriptor(aims[drift_step(row)], row) for row in range(rows)]
    return registers_with(1, rows, 0, 0), all_lens0_seam(), words


def check_drift(case):
    for strip, row, j, lens, tiles in pixel_windows(case):
        want = DRIFT_TILES[drift_step(row)]
        require(lens == 0 and tiles == {want},
                "drift row %d column %d: lens %d tiles %s, expected %s"
                % (row, j, lens, sorted(tiles), [want]))
    require(DRIFT_TILES[2][0] & 3 == 3, "drift must enter a tile of column 3")
    counts = {}
    misses, prefetches, reads = settled_reads(case, counts)
    require(misses == 2 and prefetches == 9, "drift gives %d misses and %d prefetches"
            % (misses, prefetches))
    require(counts.get((0,) + DRIFT_TILES[5]) == 1 and set_of(DRIFT_TILES[5]) == 11,
            "drift reads tile %s other than once, or not in set 11" % (DRIFT_TILES[5],))


# lenses
LENS1_RADIUS = 1400.0
LENS1_CENTRE = (1490.25 * 32, 1455.75 * 32)
LENSES_LATITUDES = [40, 12, -16, -44]


def equisolid_coefficients(radius, samples=1101):
    """Least-squares fit of P(u) = f / cos(theta / 2) for an equisolid-angle
    lens that shows FIELD_DEG off its axis at radius pixels."""
    focal = radius / (2 * math.sin(math.radians(workload.FIELD_DEG) / 2))
    terms = workload.TERMS
    points = [workload.FIT_RANGE * k / (samples - 1) for k in range(samples)]
    values = [focal * math.sqrt(2 / (2 - u)) for u in points]
    matrix = [[sum(u ** (i + j) for u in points) for j in range(terms)]
              + [sum(u ** i * value for u, value in zip(points, values))]
              for i in range(terms)]
    return [math.floor(c * 256 + 0.5) for c in workload.solve(matrix)]


def case_lenses():
    """Lens 0 keeps the reference lens and lens 1 takes an equisolid-angle
    lens on another centre. Rows 0 and 1 cross the +y seam, rows 2 and 3
    are turned by 180 degrees of yaw and cross the -y seam."""
    strips, rows = 2, len(LENSES_LATITUDES)
    centre = workload.CENTRE
    writes = stitch.register_writes(
        strips, rows, workload.phase_of_degrees(74), workload.phase_of_degrees(1.0),
        workload.TILES, workload.TILES, workload.BASE,
        (centre, round(LENS1_CENTRE[0])), (centre, round(LENS1_CENTRE[1])),
        (workload.fit_coefficients()[0], equisolid_coefficients(LENS1_RADIUS)))
    matrix = workload.frame_rotation(workload.FRAME_ROWS // 2)
    words = [workload.descriptor(math.radians(LENSES_LATITUDES[r]),
                                 workload.product(turn(180 if r >= 2 else 0), matrix), r)
             for _ in range(strips) for r in range(rows)]
    return writes, workload.seam_table(), words


def project_lens_fault(field, fault):
    """Projection in which one field (term k, "cx" or "cy") takes the word
    of the other lens, or always that of lens 0 or lens 1."""
    def project(cfg, v, lens):
        def pick(name):
            if name != field:
                return lens
            return 1 - lens if fault == "other" else fault
        if lens == 0:
            x, y, z = v
        else:
            x, y, z = stitch.sat16(-v[0]), stitch.sat16(-v[1]), v[2]
        coef = [cfg["coef"][pick(k)][k] for k in range(len(cfg["coef"][0]))]
        u = 32768 - x
        acc = coef[-1]
        for k in range(len(coef) - 2, -1, -1):
            acc = stitch.sat20(coef[k] + ((acc * u + 16384) >> 15))
        sx = stitch.clamp(cfg["cx"][pick("cx")] + ((acc * y + 131072) >> 18), 0, cfg["xmax"])
        sy = stitch.clamp(cfg["cy"][pick("cy")] - ((acc * z + 131072) >> 18), 0, cfg["ymax"])
        return sx, sy
    return project


def check_lenses(case):
    found = kinds(case)
    counts = {kind: found.count(kind) for kind in (0, 1, 2)}
    require(all(n >= 16 for n in counts.values()),
            "lenses needs 16 pixels each of lens 0, lens 1 and the seam, got %s" % counts)
    plain = beats_of(case)

    # Kinds of pixel that each fault reaches
    affected = {"other": (0, 1, 2), 0: (1, 2), 1: (0, 2)}
    for field in list(range(workload.TERMS)) + ["cx", "cy"]:
        for fault, kinds_hit in affected.items():
            with patched("project", project_lens_fault(field, fault)):
                mutated = beats_of(case)
            changed = [0, 0, 0]
            for kind, a, b in zip(found, plain, mutated):
                changed[kind] += a != b
            name = "term %d" % field if field in range(workload.TERMS) else field.upper()
            source = "the other lens" if fault == "other" else "lens %d" % fault
            require(all(changed[kind] * 2 >= counts[kind] for kind in kinds_hit),
                    "lenses: %s taken from %s changes only %s beats of lens 0, lens 1 "
                    "and seam pixels" % (name, source, changed))


# farside
FARSIDE_THETA_DEG = 100.0
FARSIDE_STEP_DEG = 1.5


def lens_frame(theta, lens):
    """Unit vector theta off the lens axis, to the left and down in the
    lens-0 image and to the left and up in the lens-1 image."""
    side = math.sin(theta) / math.sqrt(2)
    if lens == 0:
        return (math.cos(theta), -side, -side)
    return (-math.cos(theta), side, side)


def booth_digit7_fault(cfg, v, lens):
    """Projection in which Booth digit 7 of u, when it is -1 (bits 15:13 of
    u are 101), selects both the single and the double multiple, so its row
    holds minus (acc | 2 acc) in 21 bits instead of minus acc."""
    if lens == 0:
        x, y, z = v
    else:
        x, y, z = stitch.sat16(-v[0]), stitch.sat16(-v[1]), v[2]
    coef = cfg["coef"][lens]
    u = 32768 - x
    acc = coef[-1]
    for k in range(len(coef) - 2, -1, -1):
        product = acc * u
        if u >> 13 & 7 == 5:
            either = stitch.signed((acc | acc << 1) & 0x1FFFFF, 21)
            product += (acc - either) << 14
        acc = stitch.sat20(coef[k] + ((product + 16384) >> 15))
    sx = stitch.clamp(cfg["cx"][lens] + ((acc * y + 131072) >> 18), 0, cfg["xmax"])
    sy = stitch.clamp(cfg["cy"][lens] - ((acc * z + 131072) >> 18), 0, cfg["ymax"])
    return sx, sy


def case_farside():
    """Row 0 runs through lens 0 and row 1 through lens 1, each along a great
    circle through the lens axis from 100 to 122.5 degrees off it, so u runs
    from about 1.17 to 1.54 and crosses 0xA000 to 0xBFFF."""
    writes = registers_with(1, 2, 0, workload.phase_of_degrees(FARSIDE_STEP_DEG))
    theta = math.radians(FARSIDE_THETA_DEG)
    words = []
    for lens in (0, 1):
        a = [workload.q15(c) for c in lens_frame(theta, lens)]
        b = [workload.q15(c) for c in lens_frame(theta + math.pi / 2, lens)]
        words.append(stitch.pack_descriptor(a, b, (0, 0, 0), lens))
    return writes, split_seam(), words


def check_farside(case):
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    digits = 0
    for strip, row, j, v, w, lens_passes in traces(case):
        require(len(lens_passes) == 1 and lens_passes[0][0] == row,
                "farside row %d column %d does not take lens %d alone" % (row, j, row))
        _, sx, sy = lens_passes[0]
        require(0 < sx < cfg["xmax"] and 0 < sy < cfg["ymax"],
                "farside row %d column %d is clamped" % (row, j))
        x = v[0] if row == 0 else stitch.sat16(-v[0])
        digits += (32768 - x) >> 13 & 7 == 5
    changed = differing_beats(case, "project", booth_digit7_fault)
    require(digits >= 16 and changed >= 16,
            "farside: %d passes with u[15:13] = 101, %d beats change when Booth digit 7 "
            "takes both multiples" % (digits, changed))


# tags
TAGS_ROWS = 3
TAGS_TILES = [(0, (187, 190)), (0, (191, 186)), (0, (187, 190)),
              (1, (181, 177)), (1, (186, 177)), (1, (181, 177))]


def case_tags():
    """Blocks of TAGS_ROWS rows, each on one tile of one lens. On each lens
    a tile is looked up, then a demand miss lands on another tile of the
    same set row (lens 1) or set column (lens 0), then the first tile is
    looked up again and must still hit."""
    rows = TAGS_ROWS * len(TAGS_TILES)
    cfg = stitch.decode_config(registers_with(1, rows, 0, 0), workload.TERMS)
    words = []
    for row in range(rows):
        lens, (tx, ty) = TAGS_TILES[row // TAGS_ROWS]
        aim = aim_lens(cfg, (8 * tx + 3.5, 8 * ty + 3.5), lens)
        words.append(constant_descriptor(aim, row))
    return registers_with(1, rows, 0, 0), split_seam(), words


def check_tags(case):
    for strip, row, j, lens, tiles in pixel_windows(case):
        want = TAGS_TILES[row // TAGS_ROWS]
        require((lens, tiles) == (want[0], {want[1]}),
                "tags row %d column %d: lens %d tiles %s, expected lens %d %s"
                % (row, j, lens, sorted(tiles), want[0], [want[1]]))
    first, other = TAGS_TILES[0][1], TAGS_TILES[1][1]
    require(set_of(first) == 27 and other[0] & 3 == 3 and other[1] & 7 != 6
            and other[0] >> 2 != first[0] >> 2,
            "tags: lens 0 tiles %s and %s are not in set 27 and column 3" % (first, other))
    first, other = TAGS_TILES[3][1], TAGS_TILES[4][1]
    require(set_of(first) == 5 and other[1] & 7 == 1 and other[0] & 3 != 1
            and other[0] >> 2 != first[0] >> 2,
            "tags: lens 1 tiles %s and %s are not in set 5 and row 1" % (first, other))
    counts = {}
    misses, prefetches, reads = settled_reads(case, counts)
    require(misses == 4 and all(n == 1 for n in counts.values()),
            "tags gives %d misses and reads %s" % (misses, counts))


# prefetch
PREFETCH_ROWS = 24
PREFETCH_TILES = (40, 8)
PREFETCH_COEF = [0x40000, 0, 0, 0]
PREFETCH_COLUMN = 18


def plain_direction(sx, sy):
    """Direction (16384, sx, -sy) / 32768, which lands on (sx, sy) in 1/32
    pixels when the centre is 0 and P(u) is 1024."""
    return (0.5, sx / 32768, -sy / 32768)


def case_prefetch():
    """Strip 0 stays in tile (18, 1) for twelve rows and in (18, 2) for
    twelve, so it leaves (18, 1) to (18, 3) in sets 6, 10 and 14. Strip 1
    then moves down tile column 2 by one source row a row, through the
    tiles below them in the same sets."""
    writes = registers_with(2, PREFETCH_ROWS, 0, 0, tiles=PREFETCH_TILES,
                            coef=PREFETCH_COEF, centre=0)
    sx = 32 * (8 * PREFETCH_COLUMN + 4)
    words = [constant_descriptor(plain_direction(sx, 384 if r < 12 else 640), r)
             for r in range(PREFETCH_ROWS)]
    words += [constant_descriptor(plain_direction(640, 16 + 32 * r), r)
              for r in range(PREFETCH_ROWS)]
    return writes, [stitch.seam_word(0, 0xFFFF)] * 256, words


def prefetch_windows(strip, row):
    if strip == 0:
        return {(PREFETCH_COLUMN, 1 if row < 12 else 2)}
    return {(2, row >> 3), (2, row + 1 >> 3)}


def check_prefetch(case):
    for strip, row, j, lens, tiles in pixel_windows(case):
        want = prefetch_windows(strip, row)
        require(lens == 0 and tiles == want,
                "prefetch strip %d row %d column %d: lens %d tiles %s, expected %s"
                % (strip, row, j, lens, sorted(tiles), sorted(want)))

    # Tiles of strip 0 in the sets of the column 2 tiles, with equal tx[3:2] and ty[4:3]
    for ty in (1, 2, 3):
        left, right = (PREFETCH_COLUMN, ty), (2, ty)
        require(set_of(left) == set_of(right) and left[0] >> 2 & 3 == right[0] >> 2 & 3,
                "prefetch: tiles %s and %s differ in set or in tx[3:2]" % (left, right))
    counts = {}
    misses, prefetches, reads = settled_reads(case, counts)
    require(misses == 2 and prefetches == 9 and all(n == 1 for n in counts.values()),
            "prefetch gives %d misses, %d prefetches and reads %s" % (misses, prefetches, counts))
    require(all((0, 2, ty) in counts for ty in (1, 2, 3)),
            "prefetch does not read tiles (2, 1) to (2, 3)")


CASES = {
    "small": (case_small, check_small),
    "workload": (workload.sample_case, check_workload),
    "latency": (case_latency, check_latency),
    "seamonly": (case_seamonly, check_seamonly),
    "conflict": (case_conflict, check_conflict),
    "quadrants": (case_quadrants, check_quadrants),
    "backpressure": (case_backpressure, check_backpressure),
    "refill": (case_refill, check_refill),
    "refill_next": (case_refill_next, check_refill),
    "seambins": (case_seambins, check_seambins),
    "poles": (case_poles, check_poles),
    "horner": (case_horner, check_horner),
    "edge": (case_edge, check_edge),
    "cosine": (case_cosine, check_cosine),
    "drift": (case_drift, check_drift),
    "lenses": (case_lenses, check_lenses),
    "farside": (case_farside, check_farside),
    "tags": (case_tags, check_tags),
    "prefetch": (case_prefetch, check_prefetch),
}

# Cases whose tile reads follow from the cache rules without timing
SETTLED = {"drift", "tags", "prefetch"}

# Image set of a case, written as the last word of sizes.hex
IMAGE_SETS = {"refill_next": 1}


# -----------------------------------------------------------------------------
# Tile reads
# -----------------------------------------------------------------------------

def pass_lanes(cfg, sx, sy):
    """Lane tiles 00, 10, 01 and 11 of a window."""
    ix, iy = sx >> 5, sy >> 5
    tx0, ty0 = ix >> 3, iy >> 3
    tx1 = tx0 + 1 if ix & 7 == 7 and tx0 < cfg["tiles_x"] - 1 else tx0
    ty1 = ty0 + 1 if iy & 7 == 7 and ty0 < cfg["tiles_y"] - 1 else ty0
    return [(tx0, ty0), (tx1, ty0), (tx0, ty1), (tx1, ty1)]


def inside(cfg, tile):
    return 0 <= tile[0] < cfg["tiles_x"] and 0 <= tile[1] < cfg["tiles_y"]


def kept_passes(case):
    """(lens, lanes, drift before, drift after) of every pass in frame order.
    The drift follows the ix of the column-15 passes of each lens."""
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    drift, last_ix = [0, 0], [None, None]
    for _, _, j, _, _, lens_passes in traces(case):
        for lens, sx, sy in lens_passes:
            before = drift[lens]
            if j == 15:
                ix = sx >> 5
                if last_ix[lens] is not None and ix != last_ix[lens]:
                    drift[lens] = 1 if ix > last_ix[lens] else -1
                last_ix[lens] = ix
            yield lens, pass_lanes(cfg, sx, sy), before, drift[lens]


def allowed_tiles(case):
    """Every tile that a frame may read: the window tiles, which must be
    read, and the prefetch candidates below them and below on either drift
    that the pass may see."""
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    needed, allowed = set(), set()
    for lens, lanes, before, after in kept_passes(case):
        for tx, ty in lanes:
            needed.add((lens, tx, ty))
            for d in {0, before, after}:
                if inside(cfg, (tx + d, ty + 1)):
                    allowed.add((lens, tx + d, ty + 1))
    return needed, allowed | needed


def settled_reads(case, counts=None):
    """Misses, prefetches and reads by the cache rules, with every fill
    complete before the next lookup of its set. This holds only for a case
    that stays many rows in each tile."""
    writes, _, _ = case
    cfg = stitch.decode_config(writes, workload.TERMS)
    entries = [{}, {}]
    misses = prefetches = reads = 0
    for lens, lanes, before, after in kept_passes(case):
        sets = entries[lens]
        missed = {tile for tile in lanes if sets.get(set_of(tile), [None])[0] != tile}
        if missed:
            misses += 1
        for tile in sorted(missed):
            sets[set_of(tile)] = [tile, True]
            reads += 1
            if counts is not None:
                counts[(lens,) + tile] = counts.get((lens,) + tile, 0) + 1

        # First read in lane order 01, 11, 00, 10
        for lane in (2, 3, 0, 1):
            entry = sets[set_of(lanes[lane])]
            if entry[1]:
                entry[1] = False
                tx, ty = lanes[lane]
                require(before == after, "settled case takes candidates where the drift changes")
                candidates = [(tx, ty + 1)] + ([(tx + before, ty + 1)] if before else [])
                for tile in candidates:
                    # Refuse a candidate on a lane set, because the pass in T
                    # (on the same tiles here) would make it wait on timing.
                    require(set_of(tile) not in {set_of(lane) for lane in lanes},
                            "settled case has a candidate on a lane set")
                    if not inside(cfg, tile) or sets.get(set_of(tile), [None])[0] == tile:
                        continue
                    sets[set_of(tile)] = [tile, True]
                    prefetches += 1
                    reads += 1
                    if counts is not None:
                        counts[(lens,) + tile] = counts.get((lens,) + tile, 0) + 1
                break
    return misses, prefetches, reads


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_case(name, case):
    writes, seam, words = case
    image_set = IMAGE_SETS.get(name, 0)
    beats, dropped = stitch.run_frame(writes, seam, words, image_of(image_set),
                                      workload.TERMS)
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "sizes.hex": ["%08x" % n for n in (len(writes), len(words), len(beats), image_set)],
        "regs.hex": ["%03x%08x" % (address, data) for address, data in writes],
        "seam.hex": ["%08x" % word for word in seam],
        "desc.hex": ["%040x" % word for word in words],
        "expect.hex": ["%09x" % (tuser << 33 | tlast << 32 | data)
                       for data, tlast, tuser in beats],
    }
    if name in SETTLED:
        counts = {}
        files["counts.hex"] = ["%08x" % n for n in settled_reads(case, counts)]
        limits = {tile: (n, n) for tile, n in counts.items()}
    else:
        needed, allowed = allowed_tiles(case)
        limits = {tile: (int(tile in needed), 255) for tile in allowed}
    files["tiles.hex"] = ["%x%03x%03x%02x%02x" % (tile + limits[tile])
                          for tile in sorted(limits)]
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return len(writes), len(words), len(beats), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--terms", type=int, default=workload.TERMS)
    args = parser.parse_args()
    workload.TERMS = args.terms
    for name in args.names:
        build, check = CASES[name]
        case = build()
        check(case)
        sizes = write_case(name, case)
        print("%-12s regs %3d  descriptors %5d  beats %6d  dropped %d"
              % ((name,) + sizes))


if __name__ == "__main__":
    main()
