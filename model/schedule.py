#!/usr/bin/env python3
# ============================================================================
# schedule.py : frame schedule of the ten macros and its checks
# ============================================================================

import argparse
import functools
import sys

import numpy as np

# ============================================================================
# Frame
# ============================================================================

FRAME = 192
PERIOD = 24
TURN = 6
CYCLE_PERIODS = 32

PLANES = 4
F0 = 8
F1 = 9
MACRO_NAMES = ["P0a", "P0b", "P1a", "P1b", "P2a", "P2b", "P3a", "P3b", "F0", "F1"]
MACRO_WORDS = 512

# Ring depths
PIXEL_RING = 8
FINE_RING = 2
LOWPASS_RING = 12
COARSE_RING = 2
FUSED_FINE_RING = 1
COARSE_WINDOW = 5
DETAIL_RING = 21
PIXEL_OUT_RING = 7

# Output latency in frames (fused row n leaves in frame F + n + LATENCY) and
# the start of pass j in periods after coarse row j+2's level 2 start
LATENCY = 31
PASS_OFFSET = 16

# Pipeline latencies in cycles, exact and not bounds. Level 1 positions leave
# the row lifting 13, 15, 17 (and 18 for column 47) cycles after the plane's
# turn starts.
ACTIVITY = 6
COMPARE = 1
MAJORITY = 2
AGREE = 2
LEVEL2_POSITION = 18
DETAIL_SYNTHESIS = 14
ROW_SYNTHESIS = 10
COLUMN_SYNTHESIS = 7
PIXEL_ADD = 5

# Stream buffers in beats, the source pause that keeps 192 cycles a row
# (cycles of pause within any 24 consecutive beats) and the longest wait of a
# strip for its start frame
INPUT_BUFFER = 12
OUTPUT_BUFFER = 48
MAP_BUFFER = 8
SOURCE_PAUSE = 12
STRIP_WAIT = 4

# Stated write queue depths, one entry above the largest occupancy found
PLANE_QUEUE_DEPTHS = (8, 7, 6, 6, 7, 7, 7, 8)
FUSED_QUEUE_DEPTHS = {"detail write F0": 3, "detail write F1": 5,
                      "pass write F0": 6, "pass write F1": 6}

# Plane macro regions (base address, words per macro)
PLANE_REGIONS = {
    "pixel ring": (0, PIXEL_RING * 8),
    "fine ring": (64, FINE_RING * 12 * 5),
    "lowpass ring": (184, LOWPASS_RING // 2 * 36),
    "coarse ring": (400, COARSE_RING * 6 * 5),
}
PIXEL_BASE = PLANE_REGIONS["pixel ring"][0]
FINE_BASE = PLANE_REGIONS["fine ring"][0]
LOWPASS_BASE = PLANE_REGIONS["lowpass ring"][0]
COARSE_BASE = PLANE_REGIONS["coarse ring"][0]


def fused_regions():
    regions = {}
    base = 0
    for name, words in (("fused fine ring", FUSED_FINE_RING * 5),
                        ("coarse window", COARSE_WINDOW * 36),
                        ("detail ring", DETAIL_RING * 10),
                        ("pixel ring", PIXEL_OUT_RING * 8)):
        regions[name] = (base, words)
        base += words
    return regions


# Access classes
CLASSES = ["input", "level1", "level2", "final", "write",
           "fused write", "detail read", "detail write", "window read",
           "pass write", "pass detail read", "output read"]
CLASS_INDEX = {name: index for index, name in enumerate(CLASSES)}

# Tag regions
TAG_PIXEL, TAG_FINE, TAG_LOWPASS, TAG_COARSE = 1, 2, 3, 4
TAG_FUSED, TAG_RAW, TAG_SYNTH, TAG_DETAIL, TAG_OUT = 5, 6, 7, 8, 9


def tag(region, row, word):
    return (region << 44) | (row << 12) | word


def mirror(index, length):
    period = 2 * length - 2
    index = index % period
    if index >= length:
        index = period - index
    return index


def clamp(index, length):
    return min(max(index, 0), length - 1)


class Fault:
    conflict = False
    ring = False
    path = False
    decision = False
    capacity = False
    table = False
    queue = False
    input = False
    output = False
    wait = False
    position = False


# ============================================================================
# Templates
# ============================================================================

def global_macro(period, turn, iota):
    """Macro letter (0 = a, 1 = b) of the final read at turn 0..2, iota 3..5."""
    sigma = period if turn >= 2 else period - 1
    if sigma % 2 == 0:
        return (1, 0, 1)[iota - 3]
    return (0, 1, 0)[iota - 3]


LEVEL2_IOTA = (0, 0, 1, 1, 2, 2, 3, 4, 5)
INPUT_SLOTS = ((1, 0), (1, 2), (3, 0), (3, 2))


def pair_slots(plane):
    """Pair slots of a plane in the frame, and its own eight in its window."""
    slots = []
    for c in range(FRAME):
        relative = ((c % PERIOD) // TURN - plane) % 4
        if (relative, c % TURN) in INPUT_SLOTS:
            slots.append(c)
    own = [c for c in slots if c // (2 * PERIOD) == plane]
    return slots, own


PAIR_SLOTS = [pair_slots(p) for p in range(PLANES)]


def plane_template():
    """Reserved classes per plane macro and frame cycle: dict[(macro, cycle)]."""
    reserved = {}
    for p in range(PLANES):
        for c in range(FRAME):
            period = c // PERIOD
            turn = (c % PERIOD) // TURN
            iota = c % TURN
            relative = (turn - p) % 4
            if relative == 0 and iota < 3:
                reserved[(2 * p, c)] = "level1"
                reserved[(2 * p + 1, c)] = "level1"
            if relative == 2:
                if iota < 3:
                    reserved[(2 * p, c)] = "level2"
                    reserved[(2 * p + 1, c)] = "level2"
                else:
                    # In turn 3 the level 2 read keeps the parity rule of turn 2
                    letter = 1 - global_macro(period, min(turn, 2), iota)
                    reserved[(2 * p + letter, c)] = "level2"
            if turn < 3 and iota >= 3:
                letter = global_macro(period, turn, iota)
                reserved[(2 * p + letter, c)] = "final"
            if period // 2 == p and relative in (1, 3) and (relative, iota) in INPUT_SLOTS:
                reserved[(2 * p, c)] = "input"
                reserved[(2 * p + 1, c)] = "input"
    return reserved


# Fused pair, per period cycle: fixed classes of F0 and F1
FUSED_WRITE_CYCLES = (7, 8, 9, 13, 14, 15, 19, 20, 21)
FUSED_TEMPLATE = {
    "window read": {F0: (0, 2, 4, 6, 12, 18), F1: (0, 2, 4, 6, 12, 18)},
    "pass write": {F0: (1, 5, 13), F1: (1, 5, 7, 19, 22)},
    "pass detail read": {F0: (3, 16), F1: (3, 10)},
    "output read": {F0: (11,), F1: (11,)},
    "detail write": {F0: (17, 23), F1: (17, 23)},
}


def fused_template():
    reserved = {}
    for i, c in enumerate(FUSED_WRITE_CYCLES):
        reserved[(F0 + i % 2, c)] = "fused write"
        reserved[(F0 + i % 2, c + 1)] = "detail read"
    for name, per_macro in FUSED_TEMPLATE.items():
        for macro, cycles in per_macro.items():
            for c in cycles:
                key = (macro, c)
                if key in reserved:
                    raise SystemExit("fused template: %s and %s share %s cycle %d"
                                     % (reserved[key], name, MACRO_NAMES[macro], c))
                reserved[key] = name
    return reserved


# ============================================================================
# Level 1 and level 2 timing
# ============================================================================

def slice_of_position(q):
    if q <= 1:
        return 0
    if q == 47:
        return 15
    return (q + 1) // 3


def position_out(q):
    """Cycle after the plane's level 1 turn start at which position q is out."""
    s = slice_of_position(q)
    if q == 47:
        return 18
    return 13 + 2 * (q - (3 * s - 1))


def fine_raw_time(q):
    """Raw plane of position q of plane 3, relative to slice 0 of its row."""
    s = slice_of_position(q)
    return PERIOD * s + 3 * TURN + position_out(q) + ACTIVITY + COMPARE


def fine_ready(g):
    """Decision of fine group g, relative to slice 0 of the next fine row."""
    q = min(4 * g + 4, 47)
    return fine_raw_time(q) + MAJORITY


LEVEL2_ROWS = (-4, -1, -2, 1, 0, 3, 2, 5)


def level2_entry(entry):
    return entry // 8, entry % 8


def level2_entry_time(entry, plane):
    """Read slot of stream entry, relative to the coarse row's first period."""
    sigma = entry // 9
    iota = LEVEL2_IOTA[entry % 9]
    period = sigma + (1 if plane >= 2 else 0)
    turn = (plane + 2) % 4
    return PERIOD * period + TURN * turn + iota


def coarse_column_word(n):
    column = min(2 * n + 5, 47)
    return (48 * column + 47) // 64


def coarse_position_due(n, plane):
    word = coarse_column_word(n)
    entry = 8 * word + 7
    order = sum(1 for other in range(n) if coarse_column_word(other) == word)
    return level2_entry_time(entry, plane) + LEVEL2_POSITION + order


# Positions 2, 8, 14 and 20 must take the row filter in their own cycle,
# because the next word of their plane moves the row window
URGENT_POSITIONS = (2, 8, 14, 20)


@functools.lru_cache(maxsize=None)
def coarse_position_cycles(planes, shared=True):
    """Out cycle of every position of a strip's planes, and urgent clashes.

    The row filter is shared by the planes and starts one position per cycle.
    An urgent position goes first and any other waits, oldest first.
    """
    due = {(p, n): coarse_position_due(n, p) for p in range(planes) for n in range(24)}
    if not shared:
        return due, []
    cycles = {}
    clashes = []
    waiting = sorted(due, key=lambda item: (due[item], item))
    time = min(due.values())
    while waiting:
        ready = [item for item in waiting if due[item] <= time]
        urgent = [item for item in ready if item[1] in URGENT_POSITIONS]
        if len(urgent) > 1:
            clashes.append((time, urgent))
        if ready:
            item = (urgent or ready)[0]
            cycles[item] = time
            waiting.remove(item)
        time += 1
    return cycles, clashes


def coarse_position_time(n, plane, planes=PLANES):
    return coarse_position_cycles(planes)[0][(plane, n)]


def coarse_ready(c):
    cycles, _ = coarse_position_cycles(PLANES)
    last = max(cycles[(p, n)] for p in range(PLANES) for n in range(4 * c, 4 * c + 4))
    return last + ACTIVITY + COMPARE + AGREE


def group_release(ready):
    """First period whose first final read request (cycle 2) is at or after ready."""
    return max(0, -(-(ready - 2) // PERIOD))


# ============================================================================
# Group table
# ============================================================================

def group_table():
    """Read period of every fine and coarse group, relative to its reference.

    One group is read per period. Groups are taken in the order in which their
    decisions become ready, coarse groups first on a tie, played over four
    cycles of 32 periods until the assignment repeats.
    """
    items = []
    for half in (0, 1):
        for g in range(12):
            items.append((16 * half, group_release(fine_ready(g)), 1, ("fine", half, g)))
    for c in range(6):
        items.append((0, group_release(coarse_ready(c)), 0, ("coarse", c)))
    releases = []
    for cycle in range(4):
        for reference, release, order, key in items:
            base = CYCLE_PERIODS * cycle + reference
            releases.append((base + release, order, base, key))
    releases.sort()
    assigned = {}
    pending = []
    cursor = 0
    for t in range(5 * CYCLE_PERIODS):
        while cursor < len(releases) and releases[cursor][0] <= t:
            pending.append(releases[cursor])
            cursor += 1
        if pending:
            pending.sort()
            _, _, base, key = pending.pop(0)
            assigned.setdefault(key, []).append(t - base)
    fine = {}
    coarse = {}
    for key, values in assigned.items():
        if values[2] != values[3]:
            raise SystemExit("group table does not repeat for %s" % (key,))
        if key[0] == "fine":
            fine[(key[1], key[2])] = values[2]
        else:
            coarse[key[1]] = values[2]
    return fine, coarse


# Group read per period of the 4-frame cycle as the specification gives it:
# period, group (odd or even fine row, or coarse) and periods after the
# group's reference
SPEC_GROUP_READS = (
    (0, "coarse", 4, 32), (1, "even", 10, 17), (2, "even", 11, 18), (3, "coarse", 5, 35),
    (4, "odd", 0, 4), (5, "odd", 1, 5), (6, "odd", 2, 6), (7, "odd", 3, 7),
    (9, "odd", 4, 9), (10, "coarse", 0, 10), (11, "odd", 5, 11), (12, "odd", 6, 12),
    (13, "odd", 7, 13), (14, "odd", 8, 14), (15, "odd", 9, 15), (16, "coarse", 1, 16),
    (17, "odd", 10, 17), (18, "odd", 11, 18), (19, "even", 0, 3), (21, "coarse", 2, 21),
    (22, "even", 1, 6), (23, "even", 2, 7), (24, "even", 3, 8), (25, "even", 4, 9),
    (26, "coarse", 3, 26), (27, "even", 5, 11), (28, "even", 6, 12), (29, "even", 7, 13),
    (30, "even", 8, 14), (31, "even", 9, 15),
)


def spec_group_table(fault):
    """Read offsets of the specification's table, keyed as in group_table()."""
    reads = list(SPEC_GROUP_READS)
    if fault.table:
        reads[18] = (20, "even", 0, 4)
    fine = {}
    coarse = {}
    for period, kind, index, offset in reads:
        reference = 16 if kind == "even" else 0
        if (reference + offset) % CYCLE_PERIODS != period:
            raise SystemExit("group table: %s group %d at period %d does not match +%d"
                             % (kind, index, period, offset))
        if kind == "coarse":
            coarse[index] = offset
        else:
            fine[(0 if kind == "odd" else 1, index)] = offset
    return fine, coarse


def compare_group_tables(fault):
    """Differences between the specification's table and the derived one."""
    spec_fine, spec_coarse = spec_group_table(fault)
    fine, coarse = group_table()
    errors = []
    for (half, g), offset in sorted(fine.items()):
        if spec_fine.get((half, g)) != offset:
            errors.append("%s fine group %d: specification +%s, derived +%d"
                          % ("odd" if half == 0 else "even", g, spec_fine.get((half, g)), offset))
    for c, offset in sorted(coarse.items()):
        if spec_coarse.get(c) != offset:
            errors.append("coarse group %d: specification +%s, derived +%d"
                          % (c, spec_coarse.get(c), offset))
    return errors


def group_word_slot(period, i):
    return PERIOD * period + TURN * (i // 3) + 3 + i % 3


def group_placement(parity):
    """Macro letter and index within that macro of the nine words of a group."""
    letters = [global_macro(parity, i // 3, 3 + i % 3) for i in range(9)]
    counts = [0, 0]
    placement = []
    for letter in letters:
        placement.append((letter, counts[letter]))
        counts[letter] += 1
    return placement


def queue_depth(pending):
    """Largest number of words produced and not yet taken."""
    events = []
    for ready, time in pending:
        events.append((ready, 1))
        events.append((time, -1))
    events.sort()
    depth = 0
    largest = 0
    for _, change in events:
        depth += change
        largest = max(largest, depth)
    return largest


# ============================================================================
# Event generation
# ============================================================================

class Schedule:
    def __init__(self, strips, fault):
        self.strips = strips
        self.fault = fault
        self.time = []
        self.macro = []
        self.address = []
        self.kind = []
        self.tag = []
        self.cls = []
        self.errors = []
        self.plane_writes = [[] for _ in range(8)]
        self.fused_queues = {}
        self.fifo_depth = {}
        self.decision_checks = []
        self.path_checks = []
        self.map_checks = []
        self.position_checks = []
        self.input_pairs = []
        self.raw_written = {}
        self.fused_cursor = {}
        self.fused_cycles = {}
        for name, per_macro in FUSED_TEMPLATE.items():
            for macro, cycles in per_macro.items():
                self.fused_cycles[(name, macro)] = sorted(cycles)
        self.fine_offsets, self.coarse_offsets = spec_group_table(fault)
        if fault.decision:
            # Odd fine group 3 has 6 cycles of slack, so one period early is too soon
            self.fine_offsets[(0, 2)], self.fine_offsets[(0, 3)] = 7, 6
        self.placement = [group_placement(0), group_placement(1)]
        self.fused = fused_regions()
        self.lowpass_ring = LOWPASS_RING - 2 if fault.ring else LOWPASS_RING

    def access(self, time, macro, address, write, tag_value, cls):
        self.time.append(time)
        self.macro.append(macro)
        self.address.append(address)
        self.kind.append(1 if write else 0)
        self.tag.append(tag_value)
        self.cls.append(CLASS_INDEX[cls])

    def fused_request(self, name, macro, ready, address, tag_value):
        self.fused_queues.setdefault((name, macro), []).append((ready, address, tag_value))

    # ------------------------------------------------------------------------
    # Input and level 1
    # ------------------------------------------------------------------------

    def input_rows(self, strip):
        first, rows, planes = strip["F"], strip["H"], strip["N"]
        pairs = strip.get("pairs", {})
        for r in range(rows):
            frame = first + r
            for p in range(planes):
                for i in range(8):
                    time = pairs.get((r, p, i), FRAME * frame + PAIR_SLOTS[p][1][i])
                    for word in (2 * i, 2 * i + 1):
                        letter = (frame + word) % 2
                        address = PIXEL_BASE + (frame % PIXEL_RING) * 8 + word // 2
                        self.access(time, 2 * p + letter, address, True,
                                    tag(TAG_PIXEL, frame, word), "input")
                    self.input_pairs.append(time)

    def level1(self, strip):
        first, rows, planes = strip["F"], strip["H"], strip["N"]
        shift = 1 if self.fault.conflict else 0
        for k in range(rows // 2):
            global_fine = first // 2 + k
            half = (k + 1) % 2
            base_period = 8 * (first + 2 * k + 4)
            for s in range(16):
                for p in range(planes):
                    start = PERIOD * (base_period + s) + TURN * p
                    for iota in range(3):
                        for row in (2 * k - 2 + 2 * iota, 2 * k - 1 + 2 * iota):
                            pixel_row = first + mirror(row, rows)
                            letter = (pixel_row + s) % 2
                            address = PIXEL_BASE + (pixel_row % PIXEL_RING) * 8 + s // 2
                            self.access(start + iota + shift, 2 * p + letter, address, False,
                                        tag(TAG_PIXEL, pixel_row, s), "level1")
                    positions = [q for q in (3 * s - 1, 3 * s, 3 * s + 1) if 0 <= q < 48]
                    if s == 15:
                        positions.append(47)
                    for q in positions:
                        ready = start + position_out(q) + 2
                        self.fine_words(p, global_fine, half, q, ready)
                        self.lowpass_words(p, global_fine, q, ready)

    def fine_words(self, p, global_fine, half, q, ready):
        g = q // 4
        placement = self.placement[self.fine_offsets[(half, g)] % 2]
        for j in range(9):
            if 4 * g + (64 * j + 63) // 144 == q:
                letter, index = placement[j]
                address = FINE_BASE + (global_fine % FINE_RING) * 60 + g * 5 + index
                self.plane_writes[2 * p + letter].append(
                    (ready, address, tag(TAG_FINE, global_fine, 16 * g + j)))

    def lowpass_words(self, p, global_fine, q, ready):
        for w in range(36):
            if (64 * w + 63) // 48 == q:
                letter = global_fine % 2
                slot = (global_fine % self.lowpass_ring) // 2
                address = LOWPASS_BASE + slot * 36 + w
                self.plane_writes[2 * p + letter].append(
                    (ready, address, tag(TAG_LOWPASS, global_fine, w)))

    # ------------------------------------------------------------------------
    # Level 2
    # ------------------------------------------------------------------------

    def level2(self, strip):
        first, rows, planes = strip["F"], strip["H"], strip["N"]
        fine_rows = rows // 2
        # The position fault drops the shared row filter, so that positions 22
        # and 23 come one cycle early, in the cycle of the next plane's 20
        cycles, clashes = coarse_position_cycles(planes, shared=not self.fault.position)
        for m in range(rows // 4):
            base = FRAME * (first + 4 * m + 16)
            global_coarse = first // 4 + m
            for p in range(planes):
                for entry in range(288):
                    w, r = level2_entry(entry)
                    j = first // 2 + mirror(2 * m + LEVEL2_ROWS[r], fine_rows)
                    address = LOWPASS_BASE + ((j % self.lowpass_ring) // 2) * 36 + w
                    self.access(base + level2_entry_time(entry, p), 2 * p + j % 2, address, False,
                                tag(TAG_LOWPASS, j, w), "level2")
                for n in range(24):
                    ready = base + cycles[(p, n)] + 2
                    self.position_checks.append((base + cycles[(p, n)], global_coarse, p, n))
                    c = n // 4
                    placement = self.placement[self.coarse_offsets[c] % 2]
                    for jw in range(9):
                        if 4 * c + (64 * jw + 63) // 144 == n:
                            letter, index = placement[jw]
                            address = COARSE_BASE + (global_coarse % COARSE_RING) * 30 + c * 5 + index
                            self.plane_writes[2 * p + letter].append(
                                (ready, address, tag(TAG_COARSE, global_coarse, 16 * c + jw)))
            for time, urgent in clashes:
                self.errors.append("urgent level 2 positions %s (plane, position) of coarse row %d "
                                   "due together in cycle %d" % (urgent, global_coarse, base + time))

    # ------------------------------------------------------------------------
    # Final reads, fused writes and the detail synthesis
    # ------------------------------------------------------------------------

    def held_path(self, slot):
        write = slot + (5 if self.fault.path else 4)
        # Request register loaded one cycle before the read slot
        self.path_checks.append(write - (slot - 1))
        return write

    def final_reads(self, strip):
        first, rows, planes = strip["F"], strip["H"], strip["N"]
        fine_rows = rows // 2
        base_fused = self.fused["fused fine ring"][0]
        base_window = self.fused["coarse window"][0]
        for k in range(fine_rows + 1):
            global_fine = first // 2 + k
            half = (k + 1) % 2
            reference = 8 * (first + 2 * k + 6)
            for g in range(12):
                period = reference + self.fine_offsets[(half, g)]
                if k < fine_rows:
                    placement = self.placement[period % 2]
                    if k < fine_rows - 1:
                        ready = PERIOD * reference + fine_ready(g)
                    else:
                        ready = PERIOD * (reference - 16) + fine_raw_time(min(4 * g + 4, 47)) + MAJORITY
                    self.decision_checks.append(("fine", global_fine, g, ready,
                                                 group_word_slot(period, 0) - 1))
                    sequence = global_fine * 12 + g
                    for i in range(9):
                        slot = group_word_slot(period, i)
                        letter, index = placement[i]
                        address = FINE_BASE + (global_fine % FINE_RING) * 60 + g * 5 + index
                        for p in range(planes):
                            self.access(slot, 2 * p + letter, address, False,
                                        tag(TAG_FINE, global_fine, 16 * g + i), "final")
                        write = self.held_path(slot)
                        fused_macro = F0 + i % 2
                        fused_address = base_fused + (sequence % FUSED_FINE_RING) * 5 + i // 2
                        self.access(write, fused_macro, fused_address, True,
                                    tag(TAG_FUSED, global_fine, 16 * g + i), "fused write")
                        self.access(write + 1, fused_macro, fused_address, False,
                                    tag(TAG_FUSED, global_fine, 16 * g + i), "detail read")
                self.detail_step(strip, k, g, group_word_slot(period, 8) + 6)
        for m in range(rows // 4):
            global_coarse = first // 4 + m
            reference = 8 * (first + 4 * m + 16)
            for c in range(6):
                period = reference + self.coarse_offsets[c]
                placement = self.placement[period % 2]
                ready = PERIOD * reference + coarse_ready(c)
                self.decision_checks.append(("coarse", global_coarse, c, ready,
                                             group_word_slot(period, 0) - 1))
                for i in range(9):
                    slot = group_word_slot(period, i)
                    letter, index = placement[i]
                    address = COARSE_BASE + (global_coarse % COARSE_RING) * 30 + c * 5 + index
                    for p in range(planes):
                        self.access(slot, 2 * p + letter, address, False,
                                    tag(TAG_COARSE, global_coarse, 16 * c + i), "final")
                    write = self.held_path(slot)
                    word = 12 * c + i
                    window_address = base_window + (global_coarse % COARSE_WINDOW) * 36 + word // 2
                    self.access(write, F0 + word % 2, window_address, True,
                                tag(TAG_RAW, global_coarse, word), "fused write")
                self.raw_written[(global_coarse, c)] = group_word_slot(period, 8) + 4
                self.map_ready[(global_coarse, c)] = ready

    def detail_step(self, strip, k, g, last_read):
        """Detail rows 2k-2 and 2k-1, columns 8g-2 to 8g+5, from fused row k."""
        first, rows = strip["F"], strip["H"]
        low = 0 if g == 0 else 8 * g - 2
        high = 95 if g == 11 else 8 * g + 5
        ready = last_read + DETAIL_SYNTHESIS
        base = self.fused["detail ring"][0]
        for n in (2 * k - 2, 2 * k - 1):
            if not 0 <= n < rows:
                continue
            row = first + n
            for w in range(20):
                last_column = min(95, (64 * w + 63) // 13)
                if low <= last_column <= high:
                    address = base + (row % DETAIL_RING) * 10 + w // 2
                    self.fused_request("detail write", F0 + w % 2, ready, address,
                                       tag(TAG_DETAIL, row, w))

    # ------------------------------------------------------------------------
    # Pass: level 2 synthesis, level 1 lowpass synthesis and detail add
    # ------------------------------------------------------------------------

    def pass_instances(self):
        instances = []
        for strip in self.strips:
            first, rows = strip["F"], strip["H"]
            coarse_rows = rows // 4
            for j in range(-2, coarse_rows + 1):
                start = 8 * (first + 4 * (j + 2) + 16) + PASS_OFFSET
                raw = j + 2 if j + 2 <= coarse_rows - 1 else None
                outputs = [n for n in range(4 * j - 1, 4 * j + 3) if 0 <= n < rows]
                synth = set()
                if outputs and j <= coarse_rows - 1:
                    synth = {clamp(m, coarse_rows) for m in range(j - 2, j + 3)}
                    synth.discard(raw)
                instances.append({"start": start, "strip": strip, "j": j, "raw": raw,
                                  "outputs": outputs, "synth": sorted(synth),
                                  "detail_next": {n: 0 for n in outputs},
                                  "pixel_next": {n: 0 for n in outputs},
                                  "r_ready": {}, "detail_ready": {}})
        instances.sort(key=lambda item: item["start"])
        return instances

    def passes(self):
        instances = self.pass_instances()
        starts = sorted({item["start"] for item in instances})
        for start in starts:
            group = [item for item in instances if item["start"] == start]
            group.sort(key=lambda item: item["raw"] is None)
            for step in range(7):
                self.pass_step(group, start, step)

    def pass_step(self, group, start, step):
        base_window = self.fused["coarse window"][0]
        base_detail = self.fused["detail ring"][0]
        base_out = self.fused["pixel ring"][0]
        step_start = PERIOD * (start + (5 * step if step < 6 else 30))
        step_end = PERIOD * (start + (5 * step + 5 if step < 6 else 32))
        columns = range(max(0, 8 * step - 4), 8 * step + 4) if step < 6 else range(44, 48)
        words = range(max(0, 12 * step - 6), 12 * step + 6) if step < 6 else range(66, 72)

        # Window reads: raw group first, then the synthesised words in column order
        requests = []
        owners = []
        for item in group:
            first = item["strip"]["F"]
            if item["raw"] is not None and step < 6:
                global_coarse = first // 4 + item["raw"]
                for i in range(9):
                    word = 12 * step + i
                    address = base_window + (global_coarse % COARSE_WINDOW) * 36 + word // 2
                    requests.append((word % 2, address, tag(TAG_RAW, global_coarse, word)))
                    owners.append((id(item), "raw", word))
        for word in words:
            for item in group:
                first = item["strip"]["F"]
                for m in item["synth"]:
                    global_coarse = first // 4 + m
                    address = base_window + (global_coarse % COARSE_WINDOW) * 36 + word // 2
                    requests.append((word % 2, address, tag(TAG_SYNTH, global_coarse, word)))
                    owners.append((id(item), "synth", word))
        done = self.serve_reads("window read", step_start, requests, step_end)

        for item in group:
            first, rows = item["strip"]["F"], item["strip"]["H"]
            raw_times = [t for t, owner in zip(done, owners) if owner[:2] == (id(item), "raw")]
            word_time = {}
            for t, owner in zip(done, owners):
                if owner[:2] == (id(item), "synth"):
                    word_time[owner[2]] = max(word_time.get(owner[2], 0), t)

            # Row synthesis of the raw row, written back in place
            synth_ready = {}
            if item["raw"] is not None:
                global_coarse = first // 4 + item["raw"]
                if step < 6:
                    written = self.raw_written[(global_coarse, step)]
                    if written >= min(raw_times):
                        self.errors.append("pass %d of the strip at frame %d reads raw group %d "
                                           "in cycle %d, written in cycle %d"
                                           % (item["j"], first, step, min(raw_times), written))
                    origin = max(raw_times)
                    item["last_raw"] = origin
                else:
                    origin = item["last_raw"]
                # Columns are synthesised at the pace of the other rows' reads
                for index, x in enumerate(columns):
                    paced = [word_time[word] for word in range((96 * x) // 64, (96 * x + 95) // 64 + 1)
                             if word in word_time]
                    spacing = (step_end - step_start) // len(columns)
                    synth_ready[x] = max([origin + ROW_SYNTHESIS + 2 * index,
                                          step_start + spacing * index + ROW_SYNTHESIS] + paced)
                for word in words:
                    last_column = min(47, (64 * word + 63) // 96)
                    address = base_window + (global_coarse % COARSE_WINDOW) * 36 + word // 2
                    self.fused_request("pass write", F0 + word % 2, synth_ready[last_column] + 1,
                                       address, tag(TAG_SYNTH, global_coarse, word))
            if not item["outputs"]:
                continue

            # Column synthesis, level 1 lowpass synthesis and detail add
            for x in columns:
                ready = synth_ready.get(x, step_start)
                for word in range((96 * x) // 64, (96 * x + 95) // 64 + 1):
                    if word in word_time:
                        ready = max(ready, word_time[word] + 2)
                item["r_ready"][x] = ready + COLUMN_SYNTHESIS
            last_pixel = 95 if step == 6 else 16 * step + 5
            for n in item["outputs"]:
                row = first + n
                requests = []
                while item["detail_next"][n] < 20 and (64 * item["detail_next"][n]) // 13 <= last_pixel:
                    w = item["detail_next"][n]
                    address = base_detail + (row % DETAIL_RING) * 10 + w // 2
                    requests.append((w % 2, address, tag(TAG_DETAIL, row, w)))
                    item["detail_next"][n] += 1
                for w, t in zip(range(item["detail_next"][n] - len(requests), item["detail_next"][n]),
                                self.serve_reads("pass detail read", step_start, requests, None)):
                    item["detail_ready"][(n, w)] = t + 2
                while item["pixel_next"][n] < 16 and 6 * item["pixel_next"][n] + 5 <= last_pixel:
                    w = item["pixel_next"][n]
                    ready = 0
                    for y in range(6 * w, 6 * w + 6):
                        for x in (y // 2 - 1, y // 2, y // 2 + 1):
                            ready = max(ready, item["r_ready"][clamp(x, 48)])
                        for dw in ((13 * y) // 64, (13 * y + 12) // 64):
                            ready = max(ready, item["detail_ready"][(n, dw)])
                    address = base_out + (row % PIXEL_OUT_RING) * 8 + w // 2
                    self.fused_request("pass write", F0 + w % 2, ready + PIXEL_ADD + 1, address,
                                       tag(TAG_OUT, row, w))
                    item["pixel_next"][n] += 1

    def serve_reads(self, name, start, requests, limit):
        """Reads in request order at the class's slots, one queue per macro."""
        done = []
        for letter, address, tag_value in requests:
            macro = F0 + letter
            time = self.next_fused_slot(name, macro, start)
            self.access(time, macro, address, False, tag_value, name)
            done.append(time)
            if limit is not None and time >= limit:
                self.errors.append("%s in cycle %d overruns its pass step ending in cycle %d"
                                   % (name, time, limit))
        return done

    def next_fused_slot(self, name, macro, earliest):
        key = (name, macro)
        time = max(earliest, self.fused_cursor.get(key, -1) + 1)
        cycles = self.fused_cycles[key]
        while True:
            offset = time % PERIOD
            later = [c for c in cycles if c >= offset]
            if later:
                time = time - offset + later[0]
                break
            time = time - offset + PERIOD
        self.fused_cursor[key] = time
        return time

    # ------------------------------------------------------------------------
    # Output and height map
    # ------------------------------------------------------------------------

    def output(self, strip):
        first, rows = strip["F"], strip["H"]
        base_out = self.fused["pixel ring"][0]
        for n in range(rows):
            row = first + n
            frame = first + n + LATENCY
            for w in range(16):
                macro = F0 + w % 2
                time = FRAME * frame + PERIOD * (w // 2) + FUSED_TEMPLATE["output read"][macro][0]
                address = base_out + (row % PIXEL_OUT_RING) * 8 + w // 2
                self.access(time, macro, address, False, tag(TAG_OUT, row, w), "output read")
        for m in range(rows // 4):
            frame = first + 4 * m + 3 + LATENCY
            for c in range(6):
                self.map_checks.append((first // 4 + m, c, FRAME * frame))

    # ------------------------------------------------------------------------
    # Write queues
    # ------------------------------------------------------------------------

    def drain_plane_writes(self, reserved):
        frames = max(self.time) // FRAME + 8
        access_time = np.array(self.time)
        access_macro = np.array(self.macro)
        inputs = np.array(self.cls) == CLASS_INDEX["input"]
        for macro in range(8):
            free = np.array([c for c in range(FRAME) if (macro, c) not in reserved])
            slots = (np.arange(frames)[:, None] * FRAME + free[None, :]).ravel()
            # A late pair outside its window takes the slot from the queue
            late = access_time[inputs & (access_macro == macro)]
            slots = slots[~np.isin(slots, late)]
            cursor = 0
            pending = []
            for ready, address, tag_value in sorted(self.plane_writes[macro]):
                index = int(np.searchsorted(slots, max(ready, cursor)))
                time = int(slots[index])
                cursor = time + 1
                self.access(time, macro, address, True, tag_value, "write")
                pending.append((ready, time))
            self.fifo_depth["plane write " + MACRO_NAMES[macro]] = queue_depth(pending)

    def drain_fused_writes(self):
        for (name, macro), requests in sorted(self.fused_queues.items()):
            requests.sort(key=lambda item: item[0])
            pending = []
            for ready, address, tag_value in requests:
                time = self.next_fused_slot(name, macro, ready)
                self.access(time, macro, address, True, tag_value, name)
                pending.append((ready, time))
            self.fifo_depth[name + " " + MACRO_NAMES[macro]] = queue_depth(pending)

    def build(self):
        self.map_ready = {}
        for strip in self.strips:
            self.input_rows(strip)
            self.level1(strip)
            self.level2(strip)
            self.final_reads(strip)
        self.passes()
        for strip in self.strips:
            self.output(strip)
        self.drain_plane_writes(plane_template())
        self.drain_fused_writes()


# ============================================================================
# Checks
# ============================================================================

def check(schedule):
    errors = list(schedule.errors)
    time = np.array(schedule.time, dtype=np.int64)
    macro = np.array(schedule.macro, dtype=np.int64)
    address = np.array(schedule.address, dtype=np.int64)
    kind = np.array(schedule.kind, dtype=np.int64)
    tags = np.array(schedule.tag, dtype=np.int64)
    cls = np.array(schedule.cls, dtype=np.int64)

    # One access per macro and cycle
    key = time * 16 + macro
    order = np.argsort(key, kind="stable")
    same = np.nonzero(key[order][1:] == key[order][:-1])[0]
    for index in same[:5]:
        a, b = order[index], order[index + 1]
        errors.append("two accesses to %s in cycle %d: %s and %s"
                      % (MACRO_NAMES[macro[a]], time[a], CLASSES[cls[a]], CLASSES[cls[b]]))
    if len(same) > 5:
        errors.append("... %d conflicts in all" % len(same))

    # Capacity
    if address.max() >= MACRO_WORDS:
        errors.append("address %d beyond the %d words of a macro" % (address.max(), MACRO_WORDS))
    fused_words = sum(words for _, words in schedule.fused.values())
    if fused_words > MACRO_WORDS:
        errors.append("fused regions need %d words per macro, %d available" % (fused_words, MACRO_WORDS))

    # Every read finds the row it expects, written earlier and not yet overwritten
    order = np.lexsort((time, address, macro))
    s_time, s_macro, s_address = time[order], macro[order], address[order]
    s_kind, s_tag, s_cls = kind[order], tags[order], cls[order]
    count = len(order)
    start = np.ones(count, dtype=bool)
    start[1:] = (s_macro[1:] != s_macro[:-1]) | (s_address[1:] != s_address[:-1])
    group_start = np.maximum.accumulate(np.where(start, np.arange(count), 0))
    last_write = np.maximum.accumulate(np.where(s_kind == 1, np.arange(count), -1))
    reads = np.nonzero(s_kind == 0)[0]
    previous = last_write[reads]
    valid = (previous >= group_start[reads]) & (s_tag[np.maximum(previous, 0)] == s_tag[reads])
    for index in reads[~valid][:5]:
        prior = last_write[index]
        held = "nothing" if prior < group_start[index] else describe(s_tag[prior])
        errors.append("%s of %s address %d in cycle %d expects %s, the word holds %s"
                      % (CLASSES[s_cls[index]], MACRO_NAMES[s_macro[index]], s_address[index],
                         s_time[index], describe(s_tag[index]), held))
    if (~valid).sum() > 5:
        errors.append("... %d bad reads in all" % (~valid).sum())

    # Margin of the final reads before the overwrite
    next_write = np.where(s_kind == 1, np.arange(count), count)
    next_write = np.minimum.accumulate(next_write[::-1])[::-1]
    final = reads[s_cls[reads] == CLASS_INDEX["final"]]
    following = next_write[np.minimum(final + 1, count - 1)]
    following[final + 1 >= count] = count
    inside = np.minimum(following, count - 1)
    same_word = (following < count) & (group_start[inside] == group_start[final])
    margin = None
    if same_word.any():
        gaps = s_time[following[same_word]] - s_time[final[same_word]]
        margin = int(gaps.min())

    # Held-coefficient path and decisions
    longest = max(schedule.path_checks) if schedule.path_checks else 0
    if longest > 5:
        errors.append("held-coefficient path of %d cycles, limit 5" % longest)
    late = [item for item in schedule.decision_checks if item[3] > item[4]]
    for kind_name, row, group, ready, request in late[:5]:
        errors.append("%s decision of row %d group %d ready in cycle %d, its first read request in cycle %d"
                      % (kind_name, row, group, ready, request))
    for row, group, frame_start in schedule.map_checks:
        if schedule.map_ready[(row, group)] > frame_start:
            errors.append("height map row %d leaves before its decision" % row)
            break

    # Row filter starts and plane order
    positions = sorted(schedule.position_checks)
    for earlier, later in zip(positions, positions[1:]):
        if earlier[0] == later[0]:
            errors.append("level 2 positions %d of plane %d and %d of plane %d both out in cycle %d"
                          % (earlier[3], earlier[2], later[3], later[2], later[0]))
    out = {item[1:]: item[0] for item in positions}
    for (row, p, n), time in sorted(out.items()):
        if p and out[(row, p - 1, n)] >= time:
            errors.append("level 2 position %d of coarse row %d: plane %d out in cycle %d, plane %d in %d"
                          % (n, row, p, time, p - 1, out[(row, p - 1, n)]))

    # Input beats: full-rate source, INPUT_BUFFER beats of buffer
    pops = sorted(schedule.input_pairs)
    needed = input_buffer_needed(pops)
    if needed > INPUT_BUFFER:
        errors.append("input needs a buffer of %d beats, %d given" % (needed, INPUT_BUFFER))
    return errors, {"final margin": margin, "path": longest, "full-rate input buffer": needed}


def input_buffer_needed(pops):
    """Least beat buffer with which a full-rate source meets every input pair slot."""
    for size in range(3, 64):
        accepted = []
        good = True
        popped = 0
        last = -10 ** 9
        for pair, slot in enumerate(pops):
            for beat in range(3 * pair, 3 * pair + 3):
                limit = beat - size
                earliest = last + 1
                if limit >= 0:
                    # wait until the pair holding beat `limit` has left
                    earliest = max(earliest, pops[limit // 3] + 1)
                last = earliest
                if last > slot - 2:
                    good = False
                    break
            if not good:
                break
        if good:
            return size
    return 64


def describe(tag_value):
    if tag_value < 0:
        return "nothing"
    names = {TAG_PIXEL: "pixel row", TAG_FINE: "fine row", TAG_LOWPASS: "lowpass row",
             TAG_COARSE: "coarse row", TAG_FUSED: "fused fine row", TAG_RAW: "raw coarse row",
             TAG_SYNTH: "synthesised coarse row", TAG_DETAIL: "detail row", TAG_OUT: "pixel row"}
    region = int(tag_value) >> 44
    row = (int(tag_value) >> 12) & ((1 << 32) - 1)
    word = int(tag_value) & 0xFFF
    return "%s %d word %d" % (names.get(region, "?"), row, word)


# ============================================================================
# Flow control
# ============================================================================

OUTPUT_CYCLES = (14, 15, 16)
MAP_CYCLES = range(96, 102)


def always(time):
    return True


class Source:
    """Beats in stream order, with pauses after given beats of each plane row."""

    def __init__(self, pauses=None, strip_pause=0, seed=None, stall=None):
        self.pauses = pauses or {}
        self.strip_pause = strip_pause
        self.stall = stall
        self.random = np.random.default_rng(seed) if seed is not None else None
        self.hold = -FRAME
        self.recent = []

    def present(self, beat, time):
        if self.stall is not None and self.stall(beat, time):
            return False
        return time >= self.hold

    def accepted(self, beat, time, strip_end):
        length = self.pauses.get(beat % 24, 0)
        if self.random is not None:
            # Random pauses, at most SOURCE_PAUSE cycles within 24 beats
            self.recent = [(b, n) for b, n in self.recent if b > beat - 24]
            left = SOURCE_PAUSE - sum(n for _, n in self.recent)
            if left > 0 and self.random.random() < 0.2:
                length = int(self.random.integers(1, left + 1))
                self.recent.append((beat, length))
        if strip_end:
            length += self.strip_pause
        if length:
            self.hold = time + 1 + length


def map_row_due(number, first, rows):
    offset = number - first - LATENCY - 3
    return offset >= 0 and offset % 4 == 0 and offset // 4 < rows // 4


def play_flow(strips, source, ready=always, map_ready=always, fault=None, limit=400):
    """Input buffer, pair writes, frame decision and output buffers per cycle.

    strips: (planes, rows) in stream order. Frame -1 works without input and
    the source starts in its cycle 0. Returns the strips' start frames, the
    real frame of every work frame, every pair write time and the peaks.
    """
    input_size = 6 if fault and fault.input else INPUT_BUFFER
    output_size = 32 if fault and fault.output else OUTPUT_BUFFER
    beats_of = [24 * planes * rows for planes, rows in strips]
    stream_end = np.cumsum(beats_of)
    starts = [None] * len(strips)
    accepted_first = [None] * len(strips)
    first_out = [None] * len(strips)
    buffer = []
    sent = 0
    output = []
    maps = []
    pairs = {}
    real_frame = {}
    idle = 0
    number = -1
    working = True
    open_row = None
    pending = 0
    peak = {"input": 0, "output": 0, "map": 0}
    out_left = sum(rows for _, rows in strips) * 24
    map_left = sum(rows // 4 for _, rows in strips) * 6
    for frame in range(-1, limit):
        # Input row and output rows of this frame
        out_due = None
        map_due = False
        if working:
            real_frame[number] = frame
            open_row = None
            for index, (planes, rows) in enumerate(strips):
                first = starts[index]
                if first is None:
                    continue
                if first <= number < first + rows:
                    open_row = (index, number - first)
                    pending = 0
                if first + LATENCY <= number < first + rows + LATENCY:
                    out_due = index
                if map_row_due(number, first, rows):
                    map_due = True
        else:
            idle += 1
        next_work = True
        for c in range(FRAME):
            time = FRAME * frame + c
            room = len(buffer) < input_size

            # Pair write: own slot or a later pair slot of its plane
            if open_row is not None and pending < 8 * strips[open_row[0]][0]:
                index, row = open_row
                p, j = divmod(pending, 8)
                slots, own = PAIR_SLOTS[p]
                if c >= own[j] and c in slots:
                    head = (stream_end[index] - beats_of[index]) + 24 * (strips[index][0] * row + p) + 3 * j
                    if len(buffer) >= 3 and buffer[0][0] == head and buffer[2][1] <= time - 2:
                        del buffer[:3]
                        pairs[(index, row, p, j)] = time
                        pending += 1

            # Beat acceptance
            if room and sent < stream_end[-1] and source.present(sent, time):
                buffer.append((sent, time))
                index = int(np.searchsorted(stream_end, sent, side="right"))
                if sent == stream_end[index] - beats_of[index]:
                    accepted_first[index] = time
                    base = number + 1 if working else number
                    starts[index] = -(-base // 4) * 4
                    if index and starts[index] < starts[index - 1] + strips[index - 1][1]:
                        raise SystemExit("strip %d starts before the previous strip ends" % index)
                source.accepted(sent, time, sent + 1 in stream_end)
                sent += 1
            peak["input"] = max(peak["input"], len(buffer))

            # Output beats of a working frame, then the consumers
            if working and out_due is not None and c % PERIOD in OUTPUT_CYCLES:
                output.append(time)
                if first_out[out_due] is None:
                    first_out[out_due] = time + 1
            if working and map_due and c in MAP_CYCLES:
                maps.append(time)
            if len(output) > output_size:
                raise SystemExit("output buffer overflow in cycle %d" % time)
            peak["output"] = max(peak["output"], len(output))
            peak["map"] = max(peak["map"], len(maps))
            if output and output[0] < time and ready(time):
                output.pop(0)
                out_left -= 1
            if maps and maps[0] < time and map_ready(time):
                maps.pop(0)
                map_left -= 1

            # Decision for the next frame, from the state at the start of cycle 190
            if c == FRAME - 3:
                next_number = number + 1 if working else number
                row_done = open_row is None or pending == 8 * strips[open_row[0]][0]
                map_next = False
                for index, (planes, rows) in enumerate(strips):
                    first = starts[index]
                    if first is not None and map_row_due(next_number, first, rows):
                        map_next = True
                next_work = (row_done and output_size - len(output) >= 24
                             and (not map_next or MAP_BUFFER - len(maps) >= 6))
        if working:
            number += 1
        working = next_work
        if out_left == 0 and map_left == 0:
            break
    else:
        raise SystemExit("flow did not finish in %d frames" % limit)
    return {"starts": starts, "real": real_frame, "idle": idle, "pairs": pairs,
            "peak": peak, "first": accepted_first, "out": first_out, "frames": frame + 1}


def flow_cases():
    """Flow cases: name, strips, source, consumer, whether every frame must work."""
    cases = []
    mixed = ((4, 16), (2, 8), (3, 8))
    cases.append(("full-rate source, 4, 2, 3 planes", mixed, lambda: Source(), always, True))
    for length in range(1, SOURCE_PAUSE + 1):
        cases.append(("pause of %d after each plane row" % length, mixed,
                      lambda n=length: Source({23: n}), always, True))
    for beat in range(24):
        cases.append(("pause of %d after beat %d of each plane row" % (SOURCE_PAUSE, beat), mixed,
                      lambda b=beat: Source({b: SOURCE_PAUSE}), always, True))
    # First beat in the last cycle before the strip's first frame
    for beat in range(0, 24, 3):
        cases.append(("first beat in cycle 191, then pause of %d after beat %d" % (SOURCE_PAUSE, beat),
                      mixed, lambda b=beat: Source({b: SOURCE_PAUSE}, stall=lambda n, t: t < -1),
                      always, True))
    for seed in range(6):
        cases.append(("random pauses, seed %d" % seed, ((4, 24), (3, 8)),
                      lambda s=seed: Source(seed=s), always, True))
    for phase in range(0, FRAME, PERIOD):
        consumer = (lambda time, f=phase: (time - f) % FRAME < 120)
        cases.append(("consumer ready 120 of 192 cycles from cycle %d" % phase, ((4, 64),),
                      lambda: Source(), consumer, True))
    # Second strip's first beat in cycle 0 of work frame 8, which works
    late = (lambda n, t: n == 8 * 96 and t < 8 * FRAME)
    cases.append(("second strip's first beat in cycle 0 of frame 8", ((4, 8), (4, 8)),
                  lambda: Source(stall=late), always, True))
    cases.append(("pause of %d after each plane row" % (2 * SOURCE_PAUSE), ((4, 32),),
                  lambda: Source({23: 2 * SOURCE_PAUSE}), always, False))
    return cases


def boundary_pause_limit(fault):
    """Longest pause between two strips of 8 rows that keeps them back to back."""
    length = 0
    while True:
        result = play_flow(((4, 8),) * 3, Source(strip_pause=length + 1), fault=fault)
        if result["starts"] != [0, 8, 16]:
            return length, result
        length += 1


# ============================================================================
# Slot totals
# ============================================================================

def totals(schedule, first_frame, frames):
    time = np.array(schedule.time)
    macro = np.array(schedule.macro)
    cls = np.array(schedule.cls)
    low = FRAME * first_frame
    high = FRAME * (first_frame + frames)
    keep = (time >= low) & (time < high)
    per_frame = np.zeros((frames, 10), dtype=int)
    np.add.at(per_frame, ((time[keep] - low) // FRAME, macro[keep]), 1)
    windows = np.zeros((frames * 4, 10), dtype=int)
    np.add.at(windows, ((time[keep] - low) // 48, macro[keep]), 1)
    by_class = np.zeros((len(CLASSES), 10), dtype=int)
    np.add.at(by_class, (cls[keep], macro[keep]), 1)
    return per_frame, windows, by_class / frames


# ============================================================================
# Runs
# ============================================================================

START = 8


def strips_single(height, planes=4):
    return [{"N": planes, "H": height, "F": START}]


def strips_back_to_back(height, counts=(4, 2, 3)):
    strips = []
    first = START
    for planes in counts:
        strips.append({"N": planes, "H": height, "F": first})
        first += height
    return strips


def run(strips, fault):
    schedule = Schedule(strips, fault)
    schedule.build()
    errors, figures = check(schedule)
    return schedule, errors, figures


FAULTS = ("conflict", "ring", "path", "decision", "capacity", "table", "queue",
          "input", "output", "wait", "position")


def play_flows(fault):
    """Flow cases, and the strips of those with late pairs for the full check."""
    errors = []
    figures = {"latency": [], "peak": {}}
    detailed = []
    wait_limit = (STRIP_WAIT - 1 if fault.wait else STRIP_WAIT) * FRAME
    for name, strips, source, ready, must_work in flow_cases():
        result = play_flow(strips, source(), ready, ready, fault=fault)
        for key, value in result["peak"].items():
            figures["peak"][key] = max(figures["peak"].get(key, 0), value)
        if not must_work:
            rows = sum(height for _, height in strips)
            figures["cost"] = (name, rows, result["idle"])
            continue
        if result["idle"]:
            errors.append("%s: %d idle frames" % (name, result["idle"]))
            continue
        for index, first in enumerate(result["starts"]):
            wait = FRAME * result["real"][first] - result["first"][index]
            figures["latency"].append(result["out"][index] - result["first"][index])
            figures["wait"] = max(figures.get("wait", 0), wait)
            if wait > wait_limit:
                errors.append("%s: strip %d waits %d cycles for its start, limit %d"
                              % (name, index, wait, wait_limit))
        late = {key: time for key, time in result["pairs"].items()
                if time % FRAME != PAIR_SLOTS[key[2]][1][key[3]]}
        if late:
            figures["late"] = max(figures.get("late", 0), len(late))
            schedule_strips = []
            for index, (planes, rows) in enumerate(strips):
                pairs = {key[1:]: time + FRAME * START for key, time in result["pairs"].items()
                         if key[0] == index}
                schedule_strips.append({"N": planes, "H": rows, "F": START + result["starts"][index],
                                        "pairs": pairs})
            detailed.append((name, schedule_strips))
    return errors, figures, detailed


def main():
    parser = argparse.ArgumentParser(description="Play the frame schedule and check it.")
    parser.add_argument("--fault", choices=FAULTS,
                        help="plant one fault, so that the check must fail")
    parser.add_argument("--table", action="store_true", help="print the slot tables")
    parser.add_argument("--trace", metavar="FILE",
                        help="write every access of back-to-back 4, 2 and 3 plane strips of 8 rows")
    arguments = parser.parse_args()

    if arguments.trace:
        schedule, errors, _ = run(strips_back_to_back(8), Fault())
        write_trace(schedule, arguments.trace)
        print("%d accesses written to %s" % (len(schedule.time), arguments.trace))
        sys.exit(1 if errors else 0)

    fault = Fault()
    if arguments.fault:
        setattr(fault, arguments.fault, True)
    if fault.capacity:
        global DETAIL_RING
        DETAIL_RING = 40

    # Group table of the specification against the one derived from the latencies
    errors = compare_group_tables(fault)
    if errors:
        print("FAIL group table")
        for error in errors[:8]:
            print("  " + error)
        print("schedule check FAILED")
        sys.exit(1)

    # Source, frame decision and output buffers
    errors, flow, detailed = play_flows(fault)
    if errors:
        print("FAIL flow")
        for error in errors[:8]:
            print("  " + error)
        if len(errors) > 8:
            print("  ... %d failures in all" % len(errors))
        print("schedule check FAILED")
        sys.exit(1)

    # Every access, cycle by cycle
    cases = [("H=%d" % height, strips_single(height)) for height in range(8, 201, 4)]
    for height in (8, 64):
        cases.append(("4, 2, 3 planes back to back, H=%d" % height, strips_back_to_back(height)))
    cases.append(("2 planes, H=12", strips_single(12, 2)))
    cases.append(("3 planes, H=12", strips_single(12, 3)))
    cases.extend(detailed)

    failed = 0
    summary = {}
    queues = {}
    for name, strips in cases:
        schedule, errors, figures = run(strips, fault)
        if errors:
            failed += 1
            print("FAIL %s" % name)
            for error in errors[:8]:
                print("  " + error)
        for key, value in figures.items():
            if value is None:
                continue
            if key == "final margin":
                summary[key] = min(summary.get(key, value), value)
            else:
                summary[key] = max(summary.get(key, value), value)
        for key, value in schedule.fifo_depth.items():
            queues[key] = max(queues.get(key, 0), value)
        if name == "H=200":
            reference = schedule
        if failed and arguments.fault:
            break

    if failed:
        print("schedule check FAILED in %d of %d cases" % (failed, len(cases)))
        sys.exit(1)

    # Write queues: every peak stays below its stated depth
    depths = {"plane write " + MACRO_NAMES[m]: PLANE_QUEUE_DEPTHS[m] for m in range(8)}
    depths.update(FUSED_QUEUE_DEPTHS)
    if fault.queue:
        depths = {key: value - 1 for key, value in depths.items()}
    full = [key for key in sorted(queues) if queues[key] >= depths[key]]
    for key in full:
        print("FAIL queue %s holds %d words, stated depth %d" % (key, queues[key], depths[key]))
    if full:
        print("schedule check FAILED in %d of %d queues" % (len(full), len(queues)))
        sys.exit(1)
    report(reference, summary, arguments.table)
    print("Write queues, largest occupancy of the stated depth: "
          + ", ".join("%s %d of %d" % (key.replace(" write", ""), queues[key], depths[key])
                      for key in sorted(queues)))
    report_flow(flow)
    print("schedule check passed: %d cases, H = 8 to 200, back-to-back 4, 2, 3 planes, "
          "%d with late input pairs; %d flow cases" % (len(cases), len(detailed), len(flow_cases())))


def report_flow(flow):
    name, rows, idle = flow["cost"]
    print("Flow: every frame works with pauses of up to %d cycles in 24 beats, input buffer %d, "
          "and with a consumer ready 120 of 192 cycles at 8 phases, output buffer %d"
          % (SOURCE_PAUSE, INPUT_BUFFER, OUTPUT_BUFFER))
    print("  %s: %d rows in %d frames (%d cycles a row)"
          % (name, rows, rows + idle, FRAME * (rows + idle) // rows))
    limit, result = boundary_pause_limit(Fault())
    print("  pause between strips of 8 rows: up to %d cycles back to back; %d cycles: starts %s"
          % (limit, limit + 1, result["starts"]))
    print("  longest wait for a start frame %d cycles; first beat in to first beat out %d to %d cycles"
          % (flow["wait"], min(flow["latency"]), max(flow["latency"])))
    print("  most pairs off their own slot in one case %d; buffer peaks: input %d of %d, "
          "output %d of %d, map %d of %d"
          % (flow.get("late", 0), flow["peak"]["input"], INPUT_BUFFER, flow["peak"]["output"],
             OUTPUT_BUFFER, flow["peak"]["map"], MAP_BUFFER))


def write_trace(schedule, path):
    """One line per access: frame, cycle, macro, class, R or W, address, content."""
    order = sorted(range(len(schedule.time)), key=lambda index: (schedule.time[index], schedule.macro[index]))
    with open(path, "w") as trace:
        for index in order:
            time = schedule.time[index]
            trace.write("%d %d %s %s %s %d %s\n" % (
                time // FRAME, time % FRAME, MACRO_NAMES[schedule.macro[index]],
                CLASSES[schedule.cls[index]].replace(" ", "_"), "W" if schedule.kind[index] else "R",
                schedule.address[index], describe(schedule.tag[index]).replace(" ", "_")))


def report(schedule, summary, table):
    first = START + 48
    per_frame, windows, by_class = totals(schedule, first, 64)
    print("Accesses per frame (steady state, four planes, frames %d to %d)" % (first, first + 63))
    print("  %-18s" % "class" + "".join("%6s" % name for name in MACRO_NAMES))
    for index, name in enumerate(CLASSES):
        if by_class[index].sum() == 0:
            continue
        print("  %-18s" % name + "".join("%6.1f" % value for value in by_class[index]))
    print("  %-18s" % "most in a frame" + "".join("%6d" % value for value in per_frame.max(axis=0)))
    print("  %-18s" % "most in 48 cycles" + "".join("%6d" % value for value in windows.max(axis=0)))
    print("Fused regions per macro: %s" % ", ".join("%s %d" % (name, words) for name, (_, words)
                                                  in schedule.fused.items()))
    print("Figures: " + ", ".join("%s %s" % item for item in sorted(summary.items())))
    if table:
        print_tables(schedule)


def print_tables(schedule):
    reserved = plane_template()
    short = {"level1": "L1", "level2": "L2", "final": "FR", "input": "IN"}
    print("Plane 0 slots in frame period 0 (input window) and 2; a/b per cycle")
    for period in (0, 2):
        cells = []
        for c in range(PERIOD * period, PERIOD * (period + 1)):
            a = short.get(reserved.get((0, c)), "..")
            b = short.get(reserved.get((1, c)), "..")
            cells.append("%s/%s" % (a, b))
        print("  period %d: %s" % (period, " ".join(cells)))
    fused = fused_template()
    short_f = {"fused write": "FW", "detail read": "DR", "detail write": "DW", "window read": "WR",
               "pass write": "PW", "pass detail read": "PR", "output read": "OR"}
    cells = []
    for c in range(PERIOD):
        cells.append("%s/%s" % (short_f.get(fused.get((F0, c)), ".."), short_f.get(fused.get((F1, c)), "..")))
    print("Fused pair per period, F0/F1: %s" % " ".join(cells))
    table = {}
    for (half, g), offset in schedule.fine_offsets.items():
        table[(16 * half + offset) % CYCLE_PERIODS] = "fine %s g%d (+%d)" % ("odd" if half == 0 else "even", g, offset)
    for c, offset in schedule.coarse_offsets.items():
        table[offset % CYCLE_PERIODS] = "coarse c%d (+%d)" % (c, offset)
    print("Group read per period of the 4-frame cycle:")
    for t in range(CYCLE_PERIODS):
        print("  %2d  %s" % (t, table.get(t, "idle")))
    print("Group word placement (letter, index): even %s, odd %s"
          % (group_placement(0), group_placement(1)))


if __name__ == "__main__":
    main()
