#!/usr/bin/env python3
# ============================================================================
# make_edf_level2_vectors.py : vectors of the edf_level2 unit testbench
# ============================================================================
"""Writes the lowpass-ring writes, level 2 reads, coarse words, coarse
activities and lowpass values of back-to-back strips into a folder, from
model/edf_model.py and the schedule of model/schedule.py."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import edf_model  # noqa: E402
import schedule  # noqa: E402
from make_edf_level1_vectors import TREES, lowpass_bits, parse_strips, strip_images, trace_accesses  # noqa: E402


def coarse_bits(bands, m, group):
    value = 0
    for slot in range(4):
        n = 4 * group + slot
        for t, tree in enumerate(TREES):
            for b, name in enumerate(edf_model.BANDS):
                field = int(bands[tree][name][m, n]) & 0xFFF
                value |= field << (144 * slot + 12 * (3 * t + b))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--strips", default="4x8,2x8,3x8", help="planes x rows, back to back")
    parser.add_argument("--kind", default="noise", choices=("noise", "extreme"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", action="store_true", help="flip one bit of one expected activity")
    parser.add_argument("out")
    arguments = parser.parse_args()

    strips = parse_strips(arguments.strips)
    plan = schedule.Schedule(strips, schedule.Fault())
    plan.build()
    errors, _ = schedule.check(plan)
    if errors:
        raise SystemExit("schedule check failed: %s" % errors[0])

    rng = np.random.default_rng(arguments.seed)
    lowpass_words = {}
    coarse_words = {}
    activities = []
    values = []
    for strip in strips:
        images = strip_images(rng, strip["N"], strip["H"], arguments.kind)
        first = strip["F"]
        for p, image in enumerate(images):
            fine = edf_model.level1(image)
            coarse = edf_model.level2(fine)
            activity = edf_model.activity(coarse)
            for k in range(strip["H"] // 2):
                row = lowpass_bits(fine, k)
                for w in range(36):
                    lowpass_words[(p, first // 2 + k, w)] = (row >> (64 * w)) & (2 ** 64 - 1)
            cycles, _ = schedule.coarse_position_cycles(strip["N"])
            for m in range(strip["H"] // 4):
                global_coarse = first // 4 + m
                base = schedule.FRAME * (first + 4 * m + 16)
                for c in range(6):
                    group = coarse_bits(coarse, m, c)
                    for j in range(9):
                        coarse_words[(p, global_coarse, 16 * c + j)] = (group >> (64 * j)) & (2 ** 64 - 1)
                for n in range(24):
                    time = base + cycles[(p, n)]
                    # Bit 7 of the position marks one that the next plane's position 20 moves
                    moved = int(cycles[(p, n)] != schedule.coarse_position_due(n, p))
                    activities.append((time + schedule.ACTIVITY, p, n | moved << 7, int(activity[m, n])))
                    ll = 0
                    for t, tree in enumerate(TREES):
                        ll |= (int(coarse[tree]["LL"][m, n]) & 0xFFF) << (12 * t)
                    values.append((time, p, n, ll))
    if arguments.flip:
        time, p, n, value = activities[5]
        activities[5] = (time, p, n, value ^ 4)

    os.makedirs(arguments.out, exist_ok=True)
    write = schedule.CLASS_INDEX["write"]
    level2 = schedule.CLASS_INDEX["level2"]

    # Lowpass words reach the ring in the schedule's write cycles
    writes = sorted((time, macro, address, tag) for time, macro, address, tag, cls
                    in zip(plan.time, plan.macro, plan.address, plan.tag, plan.cls)
                    if cls == write and (tag >> 44) == schedule.TAG_LOWPASS)
    with open(os.path.join(arguments.out, "lowpass_writes.hex"), "w") as handle:
        for time, macro, address, tag in writes:
            key = (macro // 2, (tag >> 12) & 0xFFFFFFFF, tag & 0xFFF)
            handle.write("%08x%02x%04x%016x\n" % (time, macro, address, lowpass_words[key]))
    counts = {"lowpass_writes": len(writes)}

    reads = sorted((time, macro, address) for time, macro, address, cls
                   in zip(plan.time, plan.macro, plan.address, plan.cls) if cls == level2)
    with open(os.path.join(arguments.out, "reads.hex"), "w") as handle:
        for time, macro, address in reads:
            handle.write("%08x%02x%04x\n" % (time, macro, address))
    counts["reads"] = len(reads)

    # The default strips are those of schedule.py --trace, which must agree
    if arguments.strips == "4x8,2x8,3x8":
        written_slots = sorted((time, macro, address) for time, macro, address, tag, cls
                               in zip(plan.time, plan.macro, plan.address, plan.tag, plan.cls)
                               if cls == write and (tag >> 44) == schedule.TAG_COARSE)
        if trace_accesses(arguments.out, {"level2": ("lowpass",)}) != reads:
            raise SystemExit("level 2 reads differ from schedule.py --trace")
        if trace_accesses(arguments.out, {"write": ("coarse",)}) != written_slots:
            raise SystemExit("level 2 word writes differ from schedule.py --trace")

    written = {}
    for time, macro, tag, cls in zip(plan.time, plan.macro, plan.tag, plan.cls):
        if cls == write:
            written[(macro, tag)] = time
    with open(os.path.join(arguments.out, "words.hex"), "w") as handle:
        total = 0
        offsets = []
        for macro in range(8):
            offsets.append(total)
            entries = sorted((ready, address, tag) for ready, address, tag in plan.plane_writes[macro]
                             if (tag >> 44) == schedule.TAG_COARSE)
            for ready, address, tag in entries:
                data = coarse_words[(macro // 2, (tag >> 12) & 0xFFFFFFFF, tag & 0xFFF)]
                handle.write("%08x%08x%04x%016x\n" % (ready, written[(macro, tag)], address, data))
                total += 1
        offsets.append(total)
    with open(os.path.join(arguments.out, "word_offsets.hex"), "w") as handle:
        for offset in offsets:
            handle.write("%08x\n" % offset)
    counts["words"] = total

    # Level 1 words enter the same queues at ready - 1
    others = sorted((ready - 1, macro, address) for macro in range(8)
                    for ready, address, tag in plan.plane_writes[macro]
                    if (tag >> 44) in (schedule.TAG_FINE, schedule.TAG_LOWPASS))
    with open(os.path.join(arguments.out, "other_pushes.hex"), "w") as handle:
        for time, macro, address in others:
            handle.write("%08x%02x%04x\n" % (time, macro, address))
    counts["other_pushes"] = len(others)

    activities.sort()
    with open(os.path.join(arguments.out, "activities.hex"), "w") as handle:
        for time, p, n, value in activities:
            handle.write("%08x%02x%02x%04x\n" % (time, p, n, value))
    counts["activities"] = len(activities)
    values.sort()
    with open(os.path.join(arguments.out, "values.hex"), "w") as handle:
        for time, p, n, ll in values:
            handle.write("%08x%02x%02x%012x\n" % (time, p, n, ll))

    reserved = schedule.plane_template()
    with open(os.path.join(arguments.out, "free.hex"), "w") as handle:
        for cycle in range(schedule.FRAME):
            mask = 0
            for macro in range(8):
                if (macro, cycle) not in reserved:
                    mask |= 1 << macro
            handle.write("%02x\n" % mask)

    with open(os.path.join(arguments.out, "strips.hex"), "w") as handle:
        for strip in strips:
            handle.write("%04x%04x%02x\n" % (strip["F"], strip["H"], strip["N"]))
    last_frame = max(plan.time) // schedule.FRAME + 2
    with open(os.path.join(arguments.out, "counts.hex"), "w") as handle:
        for value in (counts["lowpass_writes"], counts["reads"], counts["words"],
                      counts["activities"], len(strips), last_frame, counts["other_pushes"]):
            handle.write("%08x\n" % value)
    print(" ".join("%s %d" % item for item in counts.items()))


if __name__ == "__main__":
    main()
