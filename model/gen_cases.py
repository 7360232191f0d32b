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

def case_small():
    strips, rows = 2, 6
    writes = workload.registers(strips, rows, workload.phase_of_degrees(66), workload.phase_of_degrees(36 / 32))
    matrix = workload.frame_rotation(workload.FRAME_ROWS // 2)
    lats = [55, 33, 11, -11, -33, -55]
    words = [workload.descriptor(math.radians(lats[r]), matrix, r)
             for _ in range(strips) for r in range(rows)]
    return writes, workload.seam_table(), words


def check_small(case):
    kinds = [len(p) == 2 or p[0][0] for *_, p in traces(case)]
    counts = {kind: kinds.count(kind) for kind in (0, 1, True)}
    require(all(counts.values()), "small needs lens 0, lens 1 and seam pixels, "
            "got %s" % counts)


CASES = {
    "small": (case_small, check_small),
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
    args = parser.parse_args()
    for name in args.names:
        build, check = CASES[name]
        case = build()
        check(case)
        sizes = write_case(name, case)
        print("%-12s regs %3d  descriptors %5d  beats %6d  dropped %d"
              % ((name,) + sizes))


if __name__ == "__main__":
    main()
