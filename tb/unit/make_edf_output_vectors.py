#!/usr/bin/env python3
# ============================================================================
# make_edf_output_vectors.py : vectors for the output stream testbench
# ============================================================================
"""Writes the output unit's expectations into a build folder.

Three back-to-back strips of 8 rows (4, 2 and 3 planes, frames 8, 16 and 24)
as in the schedule trace. The output reads are checked against the trace
(in working frames), and the fused and height-map beats, with their markers,
against the reference model.

Usage: make_edf_output_vectors.py OUT_DIR [--flip]
"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..", "..", "model")
sys.path.insert(0, MODEL)

import edf_model  # noqa: E402
import make_cases  # noqa: E402
import schedule  # noqa: E402

FRAME = 192
STRIPS = ((8, 4), (16, 2), (24, 3))
ROWS = 8


def main():
    out = sys.argv[1]
    flip = "--flip" in sys.argv
    os.makedirs(out, exist_ok=True)

    pixels = {}
    beats = []
    map_beats = []
    map_rows = []
    for index, (first, planes) in enumerate(STRIPS):
        stack = make_cases.focus_stack(ROWS, planes, 11 + index)
        fused, height, _ = edf_model.fuse(stack)
        for n in range(ROWS):
            pixels[first + n] = fused[n]
            for b in range(24):
                data = 0
                for i in range(4):
                    data |= int(fused[n, 4 * b + i]) << (10 * i)
                markers = (int(b == 0) | int(b == 23) << 1 | int(n == 0 and b == 0) << 2
                           | int(n == ROWS - 1 and b == 23) << 3)
                beats.append((markers, data))
        for m in range(ROWS // 4):
            row = 0
            for x in range(24):
                row |= int(height[m, x]) << (2 * x)
            # The selector finishes coarse row m at cycle 808 after the start
            # of its level 2 (frame F + 4m + 16).
            map_rows.append((FRAME * (first + 4 * m + 16) + schedule.coarse_ready(5), row))
            for b in range(6):
                data = (row >> (8 * b)) & 0xFF
                markers = (int(b == 0) | int(b == 5) << 1 | int(m == 0 and b == 0) << 2
                           | int(m == ROWS // 4 - 1 and b == 5) << 3)
                map_beats.append((markers, data))
    if flip:
        markers, data = beats[100]
        beats[100] = (markers, data ^ (1 << 23))

    # Output reads of the trace, with the words of the pixel ring
    trace_path = os.path.join(out, "trace.txt")
    subprocess.run([sys.executable, os.path.join(MODEL, "schedule.py"), "--trace", trace_path],
                   check=True, stdout=subprocess.DEVNULL)
    reads = []
    with open(trace_path) as trace:
        for line in trace:
            frame, cycle, macro, cls, _, address, content = line.split()
            if cls != "output_read":
                continue
            parts = content.split("_")
            row, word = int(parts[2]), int(parts[4])
            data = 0
            for i in range(6):
                data |= int(pixels[row][6 * word + i]) << (10 * i)
            reads.append((FRAME * int(frame) + int(cycle) - 1, 1 if macro == "F1" else 0, int(address), data))

    def write(name, rows, form):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("%d\n" % len(rows))
            for row in rows:
                handle.write(form % tuple(row) + "\n")

    write("reads.txt", reads, "%d %d %d %x")
    write("beats.txt", beats, "%d %x")
    write("map_beats.txt", map_beats, "%d %x")
    write("map_rows.txt", map_rows, "%d %x")
    with open(os.path.join(out, "strips.txt"), "w") as handle:
        for first, planes in STRIPS:
            handle.write("%d %d %d\n" % (first, planes, ROWS))
    print("output vectors: %d reads, %d beats, %d map beats" % (len(reads), len(beats), len(map_beats)))


if __name__ == "__main__":
    main()
