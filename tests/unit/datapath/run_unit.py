#!/usr/bin/env python3
# =============================================================================
# run_unit.py   Builds and runs the datapath unit tests against reference.py
# =============================================================================
"""Usage: run_unit.py [unit ...]   (units: sine rotate seam project front)"""

import math
import os
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
# DATAPATH_BUILD moves the build to a folder of its own
BUILD = pathlib.Path(os.environ.get("DATAPATH_BUILD", ROOT / "build" / "datapath" / "unit"))
sys.path.insert(0, str(HERE))

import reference as ref  # noqa: E402

COMMON = ["rtl/ouzel_pkg.sv", "tests/models/ICGx1_ASAP7_75t_R.v", "rtl/ouzel_clock_gate.sv",
          "rtl/ouzel_booth_enc.sv", "rtl/ouzel_booth_pp.sv", "rtl/ouzel_csa_level.sv",
          "rtl/ouzel_csa_tree.sv"]
SOURCES = {
    "sine": ["rtl/ouzel_sine_rom.sv", "rtl/ouzel_sine_interp_head.sv", "rtl/ouzel_sine.sv"],
    "rotate": ["rtl/ouzel_rotate.sv"],
    "seam": ["tests/unit/datapath/fakeram7_256x32.sv", "rtl/ouzel_seam_ram.sv", "rtl/ouzel_seam.sv"],
    "project": ["rtl/ouzel_horner_product.sv", "rtl/ouzel_horner_round.sv",
                "rtl/ouzel_project_offset.sv", "rtl/ouzel_project_place.sv", "rtl/ouzel_project.sv"],
}
SOURCES["front"] = (["rtl/ouzel_desc.sv", "rtl/ouzel_issue.sv", "rtl/ouzel_passq.sv"]
                    + SOURCES["sine"] + SOURCES["rotate"] + SOURCES["seam"] + SOURCES["project"])


class Failure(Exception):
    pass


# testbenches built by this run, so a stale binary is never reused
BUILT = set()


def build(unit, defines=()):
    folder = BUILD / unit
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / f) for f in COMMON + SOURCES[unit]] + [str(HERE / f"tb_{unit}.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", f"tb_{unit}", "-Mdir", str(folder), "-o", f"tb_{unit}"] + list(defines) + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{unit}: build failed\n{result.stderr[-3000:]}")
    return folder / f"tb_{unit}"


def simulate(binary, args, seed):
    command = [str(binary), f"+verilator+seed+{seed}"] + args
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or "DONE" not in result.stdout or "FAIL" in result.stdout:
        raise Failure(f"{binary.name}: simulation failed\n{result.stdout[-3000:]}{result.stderr[-2000:]}")
    return result.stdout


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def compare(unit, expected, actual):
    if len(actual) != len(expected):
        raise Failure(f"{unit}: {len(actual)} results for {len(expected)} inputs")
    bad = [k for k, (e, a) in enumerate(zip(expected, actual)) if e != a]
    if bad:
        k = bad[0]
        raise Failure(f"{unit}: {len(bad)} of {len(expected)} differ, first at item {k}: "
                      f"expected {expected[k]}, got {actual[k]}")
    print(f"PASS {unit}: {len(expected)} items bit-exact")


# -----------------------------------------------------------------------------
# sine
# -----------------------------------------------------------------------------

def test_sine(seed):
    rng = random.Random(seed)
    corners = [0, 1, 63, 64, (1 << 22) - 1, 1 << 22, (1 << 22) + 1, (2 << 22) - 64,
               2 << 22, 3 << 22, (1 << 24) - 1, (1 << 24) - 64, 1 << 16, (1 << 16) - 1]
    for q in range(4):
        for i in range(65):
            corners += [((q << 22) + (i << 16)) % (1 << 24), ((q << 22) + (i << 16) - 1) % (1 << 24)]
    phases = corners + [rng.randrange(1 << 24) for _ in range(6000)]
    tags = [rng.randrange(8) for _ in phases]
    folder = BUILD / "sine"
    binary = build("sine")
    write_hex(folder / "stim.hex", [p | t << 24 for p, t in zip(phases, tags)], 8)
    simulate(binary, [f"+stim={folder / 'stim.hex'}", f"+out={folder / 'out.txt'}",
                      f"+count={len(phases)}"], seed)
    expected = []
    for p, t in zip(phases, tags):
        s, c = ref.sin_cos(p)
        parity = 0x7FFF if t & 1 else 0
        expected.append((s < 0, abs(s), c < 0, abs(c), t >> 1 & 1, t >> 2 & 1, parity))
    actual = []
    for line in open(folder / "out.txt"):
        sn, sv, cn, cv, last, first, par = line.split()
        actual.append((int(sn) == 1, int(sv), int(cn) == 1, int(cv), int(last), int(first),
                       int(par, 16)))
    # a zero result may leave with either sign flag
    actual = [(a[0] and a[1] != 0,) + a[1:2] + (a[2] and a[3] != 0,) + a[3:] for a in actual]
    expected = [(e[0] and e[1] != 0,) + e[1:2] + (e[2] and e[3] != 0,) + e[3:] for e in expected]
    compare("sine", expected, actual)


# -----------------------------------------------------------------------------
# rotate
# -----------------------------------------------------------------------------

EXTREMES = [-32768, -32767, -16384, -1, 0, 1, 16384, 32766, 32767]


def component(rng):
    return rng.choice(EXTREMES) if rng.random() < 0.3 else rng.randrange(-32768, 32768)


def magnitude(rng):
    return rng.choice([0, 1, 2, 16383, 23170, 32766, 32767]) if rng.random() < 0.3 else rng.randrange(32768)


def test_rotate(seed):
    rng = random.Random(seed)
    events = []
    expected = []
    previous = 0
    for row in range(700):
        parity = row & 1
        vectors = [component(rng) for _ in range(9)]
        load = 1 << 159 | parity << 158
        for k, value in enumerate(vectors):
            load |= (value & 0xFFFF) << 16 * k
        pixels = []
        for column in range(rng.randrange(1, 17)):
            sin_l = magnitude(rng) * rng.choice([-1, 1])
            cos_l = magnitude(rng) * rng.choice([-1, 1])
            if rng.random() < 0.05:
                sin_l = -0
            last, first = rng.randrange(2), rng.randrange(2)
            word = parity << 158 | first << 33 | last << 32 | (cos_l < 0) << 31 | abs(cos_l) << 16 \
                | (sin_l < 0) << 15 | abs(sin_l)
            pixels.append(word)
            a, b, c = vectors[0:3], vectors[3:6], vectors[6:9]
            v = ref.rotate(a, b, c, sin_l, cos_l)
            expected.append((tuple(x & 0xFFFF for x in v), last, first))
        # the load may come before the last pixels of the row ahead, which
        # have the other parity
        position = len(events) - min(rng.randrange(0, 4), previous)
        events.insert(position, load)
        events += pixels
        previous = len(pixels)
    folder = BUILD / "rotate"
    binary = build("rotate")
    write_hex(folder / "stim.hex", events, 40)
    simulate(binary, [f"+stim={folder / 'stim.hex'}", f"+out={folder / 'out.txt'}",
                      f"+count={len(events)}", f"+pixels={len(expected)}"], seed)
    actual = []
    for line in open(folder / "out.txt"):
        vx, vy, vz, last, first = line.split()
        actual.append(((int(vx, 16), int(vy, 16), int(vz, 16)), int(last), int(first)))
    compare("rotate", expected, actual)


# -----------------------------------------------------------------------------
# seam
# -----------------------------------------------------------------------------

def test_seam(seed):
    rng = random.Random(seed)
    recips = [0, 1, 255, 256, 1000, 4096, 20000, 32768, 65535]
    table = []
    for _ in range(256):
        offset = rng.choice(EXTREMES) if rng.random() < 0.2 else rng.randrange(-32768, 32768)
        recip = rng.choice(recips) if rng.random() < 0.4 else rng.randrange(65536)
        table.append((recip << 16) | (offset & 0xFFFF))
    vectors = []
    for _ in range(8000):
        v = [component(rng) for _ in range(3)]
        word = table[ref.seam_bin(v)]
        if rng.random() < 0.5:
            # near the seam offset, so that all three pass cases occur
            v[0] = ref.clamp(ref.signed(word, 16) + rng.randrange(-600, 600), -32768, 32767)
        vectors.append(v)
    tags = [rng.randrange(4) for _ in vectors]
    folder = BUILD / "seam"
    binary = build("seam")
    write_hex(folder / "table.hex", table, 8)
    write_hex(folder / "stim.hex", [(v[0] & 0xFFFF) | (v[1] & 0xFFFF) << 16 | (v[2] & 0xFFFF) << 32
                                    | t << 48 for v, t in zip(vectors, tags)], 16)
    simulate(binary, [f"+table={folder / 'table.hex'}", f"+stim={folder / 'stim.hex'}",
                      f"+out={folder / 'out.txt'}", f"+count={len(vectors)}"], seed)
    expected = []
    for v, t in zip(vectors, tags):
        w = ref.seam_weight(v, table[ref.seam_bin(v)])
        expected.append((tuple(x & 0xFFFF for x in v), w, int(w == 256), int(w == 0), t & 1, t >> 1))
    actual = []
    for line in open(folder / "out.txt"):
        vx, vy, vz, w, only0, only1, last, first = line.split()
        actual.append(((int(vx, 16), int(vy, 16), int(vz, 16)), int(w), int(only0), int(only1),
                       int(last), int(first)))
    kinds = [sum(1 for e in expected if e[1] == 256), sum(1 for e in expected if e[1] == 0)]
    print(f"seam: {kinds[0]} lens-0 only, {kinds[1]} lens-1 only, "
          f"{len(expected) - sum(kinds)} two-pass pixels")
    compare("seam", expected, actual)


# -----------------------------------------------------------------------------
# project
# -----------------------------------------------------------------------------

def lens_config(rng, terms, style):
    """Coefficients, centres and tile counts of both lenses."""
    if style in ("plain", "edge"):
        # a lens-like fit: P near 2^18 (a radius of about 1000 pixels), small
        # higher terms, and the centre near the middle of the image, which is
        # smaller than the circle in the edge style
        tiles = [rng.randrange(250, 370), rng.randrange(250, 370)]
        if style == "edge":
            tiles = [rng.randrange(100, 200), rng.randrange(100, 200)]
        coef = [[rng.randrange(150000, 250000)] + [rng.randrange(-20000, 20000) for _ in range(terms - 1)]
                for _ in range(2)]
        cx = [4 * tiles[0] * 32 + rng.randrange(-2000, 2000) for _ in range(2)]
        cy = [4 * tiles[1] * 32 + rng.randrange(-2000, 2000) for _ in range(2)]
    else:
        tiles = [rng.choice([1, 2, 511, rng.randrange(1, 512)]) for _ in range(2)]
        coef = [[rng.choice([-524288, 524287, 0, 1, -1]) if rng.random() < 0.4
                 else rng.randrange(-524288, 524288) for _ in range(terms)] for _ in range(2)]
        cx = [rng.randrange(1 << 17) for _ in range(2)]
        cy = [rng.randrange(1 << 17) for _ in range(2)]
    return coef, cx, cy, tiles


def project_case(seed, terms, style):
    rng = random.Random(seed * 10 + terms)
    coef, cx, cy, tiles = lens_config(rng, terms, style)
    passes = []
    expected = []
    for _ in range(6000):
        v = [component(rng) for _ in range(3)]
        lens = rng.randrange(2)
        x, y, z = ref.lens_frame(v, lens)
        u = 32768 - x
        neg, one, two = ref.booth_digits(u, 18)
        w, kind, last, first = rng.randrange(257), rng.randrange(3), rng.randrange(2), rng.randrange(2)
        # y' and z' reach the unit already in the lens frame
        passes.append(first << 71 | last << 70 | kind << 68 | w << 59 | lens << 58 | (neg & 0xFF) << 50
                      | one << 41 | two << 32 | (y & 0xFFFF) << 16 | (z & 0xFFFF))
        sx, sy = ref.project(v, lens, coef[lens], cx[lens], cy[lens], tiles[0], tiles[1])
        expected.append((lens, sx, sy, w, kind, last, first))
    folder = BUILD / f"project{terms}"
    folder.mkdir(parents=True, exist_ok=True)
    config = [c & 0xFFFFF for row in coef for c in row] + cx + cy + tiles
    write_hex(folder / "config.hex", config, 8)
    write_hex(folder / "stim.hex", passes, 24)
    return folder, expected


def coverage(expected, folder):
    config = [int(line, 16) for line in open(folder / "config.hex")]
    xmax, ymax = (8 * config[-2] - 1) * 32, (8 * config[-1] - 1) * 32
    low = sum(1 for e in expected if e[1] == 0 or e[2] == 0)
    high = sum(1 for e in expected if e[1] == xmax or e[2] == ymax)
    return f"{low} clamped at 0 and {high} at the limit, of {len(expected)}"


def test_project(seed):
    for terms in (5, 4, 6):
        binary = build_terms(terms)
        for style in ("plain", "edge", "extreme"):
            folder, expected = project_case(seed, terms, style)
            simulate(binary, [f"+config={folder / 'config.hex'}", f"+stim={folder / 'stim.hex'}",
                              f"+out={folder / 'out.txt'}", f"+count={len(expected)}"], seed)
            actual = [tuple(int(f) for f in line.split()) for line in open(folder / "out.txt")]
            print(f"project: {terms} terms, {style} lens, {coverage(expected, folder)}")
            compare(f"project {terms} terms {style}", expected, actual)


def build_terms(terms):
    folder = BUILD / f"project{terms}"
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / f) for f in COMMON + SOURCES["project"]] + [str(HERE / "tb_project.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_project", f"-GTERMS={terms}", "-Mdir", str(folder), "-o", "tb_project"] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"project: build failed\n{result.stderr[-3000:]}")
    return folder / "tb_project"


# -----------------------------------------------------------------------------
# front: descriptor FIFO to X2
# -----------------------------------------------------------------------------

def q15(value):
    return ref.clamp(math.floor(value * 32768 + 0.5), -32768, 32767)


def rotation(rng):
    """A random rotation matrix, columns R e_x, R e_y, R e_z."""
    a, b, c, d = (rng.gauss(0, 1) for _ in range(4))
    n = math.sqrt(a * a + b * b + c * c + d * d)
    a, b, c, d = a / n, b / n, c / n, d / n
    return [[a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)],
            [2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)],
            [2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d]]


def front_frame(rng, terms, strips, rows, table_style):
    coef, cx, cy, tiles = lens_config(rng, terms, "edge")
    origin, step = rng.randrange(1 << 24), rng.randrange(1 << 24) // 64
    cfg = [strips, rows, origin, step, tiles[0], tiles[1], cx[0], cx[1], cy[0], cy[1]]
    cfg += [c & 0xFFFFF for lens in range(2) for c in coef[lens]]
    if table_style == "mixed":
        table = [(rng.randrange(1200, 2000) << 16) | (rng.randrange(-3000, 3000) & 0xFFFF) for _ in range(256)]
    elif table_style == "plain":
        table = [(65535 << 16) | 0x8000] * 256
    else:
        table = [0] * 256
    descriptors = []
    vectors = {}
    for strip in range(strips):
        for row in range(rows):
            r = rotation(rng)
            lat = math.radians(rng.uniform(-80, 80))
            a = [q15(math.cos(lat) * r[k][0]) for k in range(3)]
            b = [q15(math.cos(lat) * r[k][1]) for k in range(3)]
            c = [q15(math.sin(lat) * r[k][2]) for k in range(3)]
            word = row << 144
            for k, value in enumerate(a + b + c):
                word |= (value & 0xFFFF) << 16 * k
            descriptors.append(word)
            vectors[strip, row] = (a, b, c)
    expected = []
    for strip in range(strips):
        for row in range(rows):
            a, b, c = vectors[strip, row]
            for column in range(16):
                phase = ref.column_phase(origin, step, 16 * strip + column)
                sin_l, cos_l = ref.sin_cos(phase)
                v = ref.rotate(a, b, c, sin_l, cos_l)
                w = ref.seam_weight(v, table[ref.seam_bin(v)])
                for lens, kind in ref.passes(w):
                    sx, sy = ref.project(v, lens, coef[lens], cx[lens], cy[lens], tiles[0], tiles[1])
                    expected.append((lens, sx, sy, w, kind, int(column == 15),
                                     int(strip == 0 and row == 0 and column == 0)))
    return cfg, table, descriptors, expected


def front_run(seed, terms, credits, strips, rows, table_style, holds, gaps, wrong):
    rng = random.Random(seed)
    cfg, table, descriptors, expected = front_frame(rng, terms, strips, rows, table_style)
    folder = BUILD / f"front{terms}_{credits}"
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / f) for f in COMMON + SOURCES["front"]] + [str(HERE / "tb_front.sv")]
    binary = folder / "tb_front"
    if folder not in BUILT:
        BUILT.add(folder)
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_front", f"-GTERMS={terms}", f"-GCREDITS={credits}",
                   "-Mdir", str(folder), "-o", "tb_front"] + files
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"front: build failed\n{result.stderr[-3000:]}")
    write_hex(folder / "config.hex", cfg, 8)
    write_hex(folder / "table.hex", table, 8)
    write_hex(folder / "desc.hex", descriptors, 40)
    out = simulate(binary, [f"+config={folder / 'config.hex'}", f"+table={folder / 'table.hex'}",
                            f"+desc={folder / 'desc.hex'}", f"+out={folder / 'out.txt'}",
                            f"+descriptors={len(descriptors)}", f"+passes={len(expected)}",
                            f"+holds={holds}", f"+gaps={gaps}", f"+wrong={wrong}"], seed)
    stats = dict(zip(*[iter(out.split("STATS")[1].split())] * 2))
    rows_out = [tuple(int(f) for f in line.split()) for line in open(folder / "out.txt")]
    actual = [r[1:] for r in rows_out]
    cycles = rows_out[-1][0] - rows_out[0][0] + 1 if rows_out else 0
    return expected, actual, cycles, int(stats["max_queue"]), stats


def test_front(seed):
    # mixed traffic with holds, descriptor gaps and out-of-sequence descriptors
    for terms in (5, 4, 6):
        expected, actual, cycles, queue, _ = front_run(seed, terms, 9, 4, 7, "mixed", 20, 25, 10)
        seam = sum(1 for e in expected if e[4] == ref.KIND_SECOND)
        print(f"front: {terms} terms, {len(expected)} passes ({seam} seam pixels), "
              f"{cycles} cycles, queue up to {queue}")
        compare(f"front {terms} terms", expected, actual)
    # descriptors back to back, many out of sequence
    expected, actual, cycles, queue, _ = front_run(seed + 1, 5, 9, 3, 5, "mixed", 10, 0, 40)
    compare("front back-to-back descriptors", expected, actual)
    # plain traffic runs one pass a cycle with 9 credits, and 8 are too few
    for credits in (8, 9):
        expected, actual, cycles, queue, _ = front_run(seed, 5, credits, 2, 6, "plain", 0, 0, 0)
        compare(f"front plain, {credits} credits", expected, actual)
        print(f"front: plain, {credits} credits, {len(expected)} passes in {cycles} cycles")
        if credits == 9 and cycles != len(expected):
            raise Failure(f"front: plain traffic took {cycles} cycles for {len(expected)} passes")
        if credits == 8 and cycles == len(expected):
            raise Failure("front: 8 credits already give one pass a cycle, the count is oversized")
    # seam-only traffic keeps Q busy every cycle and the queue within its 8 entries
    expected, actual, cycles, queue, stats = front_run(seed, 5, 9, 2, 6, "seam", 0, 0, 0)
    compare("front seam-only", expected, actual)
    accept, issue, first = int(stats["accept"]), int(stats["issue"]), int(stats["pass"])
    print(f"front: first descriptor accepted in cycle {accept}, I1 valid in {issue}, X2 valid in {first}: "
          f"{first - issue + 1} stages from I1 to X2")
    if first - issue + 1 != 19:
        raise Failure(f"front: {first - issue + 1} stages from I1 to X2, the plan has 19")
    print(f"front: seam-only, {len(expected)} passes in {cycles} cycles, queue up to {queue}")
    if cycles != len(expected):
        raise Failure(f"front: seam-only traffic took {cycles} cycles for {len(expected)} passes")


TESTS = {"sine": test_sine, "rotate": test_rotate, "seam": test_seam, "project": test_project,
         "front": test_front}


def main():
    units = sys.argv[1:] or list(TESTS)
    seed = int(os.environ.get("SEED", "1"))
    failed = 0
    for unit in units:
        try:
            TESTS[unit](seed)
        except (Failure, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
