#!/usr/bin/env python3
# =============================================================================
# gen_cases.py   Writes the test cases under tests/cases
# =============================================================================

import argparse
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


CASES = {
    "small": (case_small, check_small),
    "workload": (workload.sample_case, check_workload),
    "latency": (case_latency, check_latency),
    "seamonly": (case_seamonly, check_seamonly),
    "conflict": (case_conflict, check_conflict),
    "quadrants": (case_quadrants, check_quadrants),
    "backpressure": (case_backpressure, check_backpressure),
}


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_case(name, case):
    writes, seam, words = case
    beats, dropped = stitch.run_frame(writes, seam, words, stitch.test_image,
                                      workload.TERMS)
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "sizes.hex": ["%08x" % n for n in (len(writes), len(words), len(beats), 0)],
        "regs.hex": ["%03x%08x" % (address, data) for address, data in writes],
        "seam.hex": ["%08x" % word for word in seam],
        "desc.hex": ["%040x" % word for word in words],
        "expect.hex": ["%09x" % (tuser << 33 | tlast << 32 | data)
                       for data, tlast, tuser in beats],
    }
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
