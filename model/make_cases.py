# ============================================================================
# make_cases.py : writes the testbench cases from the reference model
# ============================================================================
"""Generates tests/cases/<name>/{in,out,map,meta}.hex for the base revision,
with tests/cases/eco1/<name>/{out,map}.hex and tests/cases/eco2/<name>/
{out,map,clip}.hex beside them. The ECO revisions read the base inputs.

Run from the project root: python3 model/make_cases.py [OUT]
The files are generated: edit this script, never the files.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edf_model  # noqa: E402

WIDTH = edf_model.WIDTH
BEATS_PER_ROW = WIDTH // 4
MAP_BEATS_PER_ROW = WIDTH // 16


# ----------------------------------------------------------------------------
# Test images
# ----------------------------------------------------------------------------

def box_blur(image, radius):
    """Separable box blur with edge replication, repeated for a softer kernel."""
    result = image.astype(np.float64)
    for _ in range(2):
        for axis in (0, 1):
            padded = np.pad(result, [(radius, radius) if a == axis else (0, 0) for a in (0, 1)], mode="edge")
            total = np.cumsum(padded, axis=axis)
            total = np.insert(total, 0, 0, axis=axis)
            size = 2 * radius + 1
            upper = np.take(total, range(size, total.shape[axis]), axis=axis)
            lower = np.take(total, range(0, total.shape[axis] - size), axis=axis)
            result = (upper - lower) / size
    return result


def focus_stack(rows, planes, seed):
    """Planes of one scene, each sharp where the scene's depth equals its index."""
    rng = np.random.default_rng(seed)
    texture = rng.normal(0.0, 1.0, (rows, WIDTH))
    texture = 0.6 * texture + 0.4 * box_blur(texture, 1) * 3.0
    y, x = np.mgrid[0:rows, 0:WIDTH]
    scene = 512 + 220 * texture + 120 * np.sin(x / 11.0 + y / 17.0)
    depth = (planes - 1) * (0.5 + 0.5 * np.sin(x / 23.0 + seed) * np.cos(y / 19.0))
    stack = []
    for plane in range(planes):
        defocus = np.abs(depth - plane)
        sharp = scene
        soft = box_blur(scene, 1)
        softer = box_blur(scene, 3)
        weight_soft = np.clip(defocus, 0.0, 1.0)
        weight_softer = np.clip(defocus - 1.0, 0.0, 1.0)
        image = (1 - weight_soft) * sharp + weight_soft * ((1 - weight_softer) * soft + weight_softer * softer)
        image = image + rng.normal(0.0, 2.0, image.shape)
        stack.append(np.clip(np.rint(image), 0, edf_model.PIXEL_MAX).astype(np.int64))
    return stack


def one_plane_stack(rows, planes, chosen, seed):
    """Every plane flat but one, which carries strong noise everywhere."""
    rng = np.random.default_rng(seed)
    stack = [np.full((rows, WIDTH), 300 + 100 * plane, dtype=np.int64) for plane in range(planes)]
    stack[chosen] = rng.integers(0, edf_model.PIXEL_MAX + 1, (rows, WIDTH)).astype(np.int64)
    return stack


def ranking_stack(rows, seed):
    """Plane 0 sharpest, plane 2 next and planes 1 and 3 flat everywhere."""
    rng = np.random.default_rng(seed)
    texture = rng.integers(0, edf_model.PIXEL_MAX + 1, (rows, WIDTH)).astype(np.int64)
    return [texture, np.full((rows, WIDTH), 500, dtype=np.int64), 384 + texture // 4,
            np.full((rows, WIDTH), 600, dtype=np.int64)]


def block_stack(rows, planes, size, seed):
    """Planes of black and white blocks, whose fused lowpass overshoots."""
    rng = np.random.default_rng(seed)
    stack = []
    for _ in range(planes):
        grid = rng.integers(0, 2, (rows // size + 1, WIDTH // size + 1))
        image = edf_model.PIXEL_MAX * np.kron(grid, np.ones((size, size), dtype=np.int64))
        stack.append(image[:rows, :WIDTH])
    return stack


def flat_partner_stack(rows, seed, level):
    """A textured plane 0 beside a flat plane 1, which never wins.

    The fused pixels move by exactly level / 2 for an even level, so the
    level sets how far the synthesis reaches past either end of the range.
    """
    return [focus_stack(rows, 2, seed)[0], np.full((rows, WIDTH), level, dtype=np.int64)]


def noise_image(rows, seed, sigma):
    return np.random.default_rng(seed).normal(0.0, sigma, (rows, WIDTH))


def hysteresis_stack(rows, seed, split):
    """Four planes whose activities lie near the 1/16 threshold.

    Left of split lies a background of low contrast, in which plane 1 has
    3% more contrast than plane 0, and planes 2 and 3 half of it. Right of
    split, each plane has 1/16 more contrast than the one before, so that
    rounding puts many positions exactly at the threshold or one above it.
    """
    background = noise_image(rows, seed, 30.0)
    near = noise_image(rows, seed + 1, 60.0)
    left = np.arange(WIDTH)[None, :] < split
    stack = []
    for plane in range(4):
        image = np.where(left, background * (1.0, 1.03, 0.5, 0.5)[plane], near * 1.0625 ** plane)
        stack.append(np.clip(np.rint(512 + image), 0, edf_model.PIXEL_MAX).astype(np.int64))
    return stack


# ----------------------------------------------------------------------------
# Saturating synthesis
# ----------------------------------------------------------------------------

# The level 2 synthesis saturates only where neighbouring coarse positions
# take their details from different planes. Each plane below is the sign
# pattern of one synthesis output's response to its pixels, counting only the
# coarse positions that the plane is meant to win. A checkerboard of the
# given amplitude on those positions wins the fine map there and is invisible
# to every lowpass, so it steers the height map without moving the output.

IMPULSE = 1 << 30


def impulse_responses(step, length):
    """Responses of a 1-D model step to a scaled impulse at each input, one column per input."""
    columns = []
    for index in range(length):
        impulse = np.zeros(length, dtype=np.int64)
        impulse[index] = IMPULSE
        columns.append([np.asarray(part) / IMPULSE for part in step(impulse)])
    return [np.stack([column[part] for column in columns], axis=1) for part in range(len(columns[0]))]


def coarse_responses(length, tree):
    """Coarse lowpass and highpass of the level 1 lowpass, as kernels over the pixels."""
    return impulse_responses(lambda x: edf_model.qshift_analysis(edf_model.legall_analysis(x, tree)[0], tree), length)


def synthesis_weights(half, tree):
    """Weights of each lowpass and highpass coefficient in each synthesis output."""
    zero = np.zeros(half, dtype=np.int64)
    low = impulse_responses(lambda x: [edf_model.qshift_synthesis(x, zero, tree)], half)[0]
    high = impulse_responses(lambda x: [edf_model.qshift_synthesis(zero, x, tree)], half)[0]
    return low, high


def synthesis_stack(rows, tree, target, owners, sign, checker):
    """Planes that push one level 2 synthesis output of one tree past 12 bits.

    target is ("row", coarse row, column, half) for the row synthesis of
    (LL, LH) or (HL, HH), or ("column", fine row, column) for the column
    synthesis. owners gives the plane of each coarse position that the output
    reads, rows first.
    """
    column_tree, row_tree = tree
    planes = max(owners) + 1
    column_low, column_high = coarse_responses(rows, column_tree)
    row_low, row_high = coarse_responses(WIDTH, row_tree)
    row_a, row_b = synthesis_weights(WIDTH // 4, row_tree)
    column = target[2]
    if target[0] == "row":
        column_a = np.zeros(rows // 4)
        column_b = np.zeros(rows // 4)
        (column_b if target[3] else column_a)[target[1]] = 1.0
    else:
        weights_a, weights_b = synthesis_weights(rows // 4, column_tree)
        column_a = weights_a[target[1]]
        column_b = weights_b[target[1]]
    coarse_rows = [k for k in range(rows // 4) if column_a[k] or column_b[k]]
    coarse_columns = [k for k in range(WIDTH // 4) if row_a[column, k] or row_b[column, k]]
    positions = [(a, b) for a in coarse_rows for b in coarse_columns]

    mean_kernel = sum(column_a[a] * row_a[column, b] * np.outer(column_low[a], row_low[b]) for a, b in positions)
    checkerboard = np.indices((rows, WIDTH)).sum(axis=0) % 2 * 2 - 1
    stack = []
    for plane in range(planes):
        kernel = mean_kernel / planes
        owned = np.zeros((rows, WIDTH), dtype=bool)
        for (a, b), owner in zip(positions, owners):
            if owner == plane:
                kernel = kernel + (column_a[a] * row_b[column, b] * np.outer(column_low[a], row_high[b])
                                   + column_b[a] * row_a[column, b] * np.outer(column_high[a], row_low[b])
                                   + column_b[a] * row_b[column, b] * np.outer(column_high[a], row_high[b]))
                owned[4 * a:4 * a + 4, 4 * b:4 * b + 4] = True
        kernel = sign * kernel
        image = np.where(kernel > 1e-9, edf_model.PIXEL_MAX - checker, np.where(kernel < -1e-9, checker, 512))
        stack.append(np.where(owned, image + checker * checkerboard, image).astype(np.int64))
    return stack


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def input_beats(stack):
    """Input beats of one well-formed strip as (data, plane, sol, eol, sos, eos)."""
    rows = stack[0].shape[0]
    planes = len(stack)
    beats = []
    for row in range(rows):
        for plane in range(planes):
            for beat in range(BEATS_PER_ROW):
                pixels = stack[plane][row, 4 * beat:4 * beat + 4]
                data = sum(int(value) << (10 * index) for index, value in enumerate(pixels))
                first_of_strip = row == 0 and plane == 0 and beat == 0
                last_of_strip = row == rows - 1 and plane == planes - 1 and beat == BEATS_PER_ROW - 1
                beats.append([data, plane, beat == 0, beat == BEATS_PER_ROW - 1, first_of_strip, last_of_strip])
    return beats


def output_beats(pixels):
    rows = pixels.shape[0]
    beats = []
    for row in range(rows):
        for beat in range(BEATS_PER_ROW):
            values = pixels[row, 4 * beat:4 * beat + 4]
            data = sum(int(value) << (10 * index) for index, value in enumerate(values))
            beats.append([data, beat == 0, beat == BEATS_PER_ROW - 1,
                          row == 0 and beat == 0, row == rows - 1 and beat == BEATS_PER_ROW - 1])
    return beats


def map_beats(plane_map):
    rows = plane_map.shape[0]
    beats = []
    for row in range(rows):
        for beat in range(MAP_BEATS_PER_ROW):
            values = plane_map[row, 4 * beat:4 * beat + 4]
            data = sum(int(value) << (2 * index) for index, value in enumerate(values))
            beats.append([data, beat == 0, beat == MAP_BEATS_PER_ROW - 1,
                          row == 0 and beat == 0, row == rows - 1 and beat == MAP_BEATS_PER_ROW - 1])
    return beats


def pack_input(beat):
    data, plane, sol, eol, sos, eos = beat
    return data | plane << 40 | int(sol) << 42 | int(eol) << 43 | int(sos) << 44 | int(eos) << 45


def pack_output(beat):
    data, sol, eol, sos, eos = beat
    return data | int(sol) << 40 | int(eol) << 41 | int(sos) << 42 | int(eos) << 43


def pack_map(beat):
    data, sol, eol, sos, eos = beat
    return data | int(sol) << 8 | int(eol) << 9 | int(sos) << 10 | int(eos) << 11


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(lines)


def write_case(root, name, strips, corrupt=None):
    """strips: list of plane stacks, sent back to back.

    Returns the model's results of every strip for each revision.
    """
    results = {revision: [edf_model.fuse(stack, revision) for stack in strips] for revision in edf_model.REVISIONS}

    inputs = []
    starts = []
    for stack in strips:
        starts.append(len(inputs))
        inputs.extend(input_beats(stack))
    marker_error = 0
    if corrupt is not None:
        corrupt(inputs)
        marker_error = 1

    for revision in edf_model.REVISIONS:
        outputs = []
        maps = []
        for pixels, plane_map, _ in results[revision]:
            outputs.extend(output_beats(pixels))
            maps.extend(map_beats(plane_map))
        folder = os.path.join(root, name) if revision == "base" else os.path.join(root, revision, name)
        os.makedirs(folder, exist_ok=True)
        write_lines(folder, "out.hex", ["%011x\n" % pack_output(beat) for beat in outputs])
        write_lines(folder, "map.hex", ["%03x\n" % pack_map(beat) for beat in maps])
        if revision in CLIP_REVISIONS:
            write_lines(folder, "clip.hex", ["%x\n" % int(clipped) for _, _, clipped in results[revision]])
        if revision == "base":
            write_lines(folder, "in.hex", ["%012x\n" % pack_input(beat) for beat in inputs])
            meta = [len(inputs), len(outputs), len(maps), len(strips)]
            meta += [len(stack) for stack in strips]
            meta += starts
            meta += [marker_error]
            write_lines(folder, "meta.hex", ["%08x\n" % value for value in meta])
    return results


def break_markers(beats):
    """Marker faults that the sequencer must ignore (4 planes, 12 rows)."""
    row_beats = 4 * BEATS_PER_ROW
    beats[0][4] = False                        # no sos on the first beat
    beats[5][1] = 3                            # wrong plane
    beats[30][2] = True                        # sol in the middle of a row
    beats[BEATS_PER_ROW * 2 - 1][3] = False    # eol missing
    beats[row_beats + 7][4] = True             # sos inside the strip
    beats[2 * row_beats - 1][5] = True         # eos after two rows, not a multiple of 4
    beats[3 * row_beats + 10][5] = True        # eos in the middle of a row
    beats[10 * row_beats - 1][5] = True        # eos after ten rows, at least 8 but not a multiple of 4


# ----------------------------------------------------------------------------
# Checks of the cases
# ----------------------------------------------------------------------------

def require(condition, text):
    if not condition:
        sys.exit("make_cases.py: " + text)


def check_one_plane(strips, chosen):
    """Each strip's chosen plane wins every fine and coarse position, raw and filtered, in every revision."""
    for index, (stack, plane) in enumerate(zip(strips, chosen)):
        for revision in edf_model.REVISIONS:
            detail = {}
            edf_model.fuse(stack, revision, detail=detail)
            for name in ("fine_raw", "coarse_raw", "fine_map", "coarse_map"):
                require(np.all(detail[name] == plane),
                        "oneplane case strip %d (%s): %s names another plane than %d" % (index, revision, name, plane))


def threshold_margins(activities):
    """Candidate minus best + (best >> 4) at every comparison of the ECO 1 selection.

    Returns (margin, running best is plane 0) for each later plane.
    """
    best = activities[0]
    first = np.ones(best.shape, dtype=bool)
    margins = []
    for candidate in activities[1:]:
        threshold = best + (best >> edf_model.HYSTERESIS_SHIFT)
        margins.append((candidate - threshold, first))
        wins = candidate > threshold
        best = np.where(wins, candidate, best)
        first = first & ~wins
    return margins


# Selection rules one step off the ECO 1 rule. The hysteresis case must
# tell each of them from the real one, at the fine and at the coarse level.
WRONG_RULES = {
    "switch at the threshold": lambda candidate, best: candidate >= best + (best >> 4),
    "keep one above the threshold": lambda candidate, best: candidate > best + (best >> 4) + 1,
    "threshold rounded to nearest": lambda candidate, best: candidate > best + ((best + 8) >> 4),
}


def check_hysteresis(stack, split, results):
    """The first strip is checked in full, the two-plane strip for a difference alone."""
    fine_bands, coarse_bands = edf_model.analyse(stack)
    fine_activities = [edf_model.activity(bands) for bands in fine_bands]
    coarse_activities = [edf_model.activity(bands) for bands in coarse_bands]

    for level, activities in (("fine", fine_activities), ("coarse", coarse_activities)):
        margins = threshold_margins(activities)
        for margin in (0, 1):
            count = sum(int(np.sum(values == margin)) for values, _ in margins)
            later = sum(int(np.sum((values == margin) & ~first)) for values, first in margins)
            require(count > 0 and later > 0,
                    "hysteresis case has %d %s positions at threshold + %d, %d against a later plane"
                    % (count, level, margin, later))

    for strip, (base, eco) in enumerate(zip(results["base"], results["eco1"])):
        require(np.any(base[0] != eco[0]) and np.any(base[1] != eco[1]),
                "hysteresis case strip %d gives the same output in base and eco1" % strip)

    base_map = results["base"][0][1]
    pixels, plane_map, _ = results["eco1"][0]
    # The coarse positions next to the split also see the other region
    left = slice(0, split // 4 - 2)
    require(np.all(plane_map[:, left] == 0) and np.mean(base_map[:, left] == 1) > 0.5,
            "hysteresis case: eco1 does not keep plane 0 in the background, or base does not take plane 1")

    replaces = edf_model.selection_rule("eco1")
    for text, wrong in WRONG_RULES.items():
        for level in ("fine", "coarse"):
            fine_raw = edf_model.select(fine_activities, wrong if level == "fine" else replaces)
            coarse_raw = edf_model.select(coarse_activities, wrong if level == "coarse" else replaces)
            wrong_pixels, wrong_map, _ = edf_model.fuse_maps(fine_bands, coarse_bands, fine_raw, coarse_raw)
            require(np.any(wrong_pixels != pixels) or np.any(wrong_map != plane_map),
                    "hysteresis case does not tell the rule '%s' at the %s level" % (text, level))


def synthesis_sums(stack, revision):
    detail = {}
    edf_model.fuse(stack, revision, detail=detail)
    return detail["lowpass_rows"] + detail["detail_rows"]


def check_clip(strips, results):
    """One pixel at -1, a minimum of exactly 0, one pixel at 1024, a maximum of exactly 1023.

    The selection must not depend on the revision, so that the clip run
    tests the flag alone. The clip run resets the block during the last row
    of strip 2, after its saturated pixel.
    """
    wanted = [(0, 1, -1, None), (0, 0, 0, None), (1, 0, None, 1024), (0, 0, None, 1023)]
    for index, (stack, figures) in enumerate(zip(strips, wanted)):
        total = synthesis_sums(stack, "eco2")
        clipped = (total < 0) | (total > edf_model.PIXEL_MAX)
        above = int(np.sum(total > edf_model.PIXEL_MAX))
        below = int(np.sum(total < 0))
        low = int(total.min())
        high = int(total.max())
        require(all(want is None or want == got for want, got in zip(figures, (above, below, low, high))),
                "clip case strip %d: %d over, %d under, range %d to %d" % (index, above, below, low, high))
        require(index != 2 or not np.any(clipped[-1]), "clip case strip 2 saturates in its last row")
        for revision in edf_model.REVISIONS[1:]:
            require(all(np.array_equal(a, b) for a, b in zip(results["base"][index], results[revision][index])),
                    "clip case strip %d differs between base and %s" % (index, revision))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The last extremes strip counts more than 128 fine rows, so its row
# position needs 8 bits. The oneplane run sends it as the fourteenth strip
# after reset, in strip table entry 5.
LONG_ROWS = 264

# The fourth extremes strip is the eighth after reset in the oneplane run, so
# it lands in strip table entry 7. Its row count has bit 6 set.
RING_ROWS = 72

# Revisions in which STATUS.CLIP reports saturation
CLIP_REVISIONS = ("eco2",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="tests/cases")
    root = parser.parse_args().out

    write_case(root, "small", [focus_stack(8, 4, 11)])
    write_case(root, "workload", [focus_stack(64, 4, 12), focus_stack(8, 4, 18)])
    write_case(root, "backtoback", [focus_stack(8, 4, 13), focus_stack(8, 2, 14), focus_stack(8, 3, 15),
                                    focus_stack(12, 4, 19), focus_stack(16, 2, 20)])
    strips = [one_plane_stack(16, 4, 2, 16), one_plane_stack(8, 4, 3, 21), one_plane_stack(8, 4, 0, 22),
              one_plane_stack(8, 2, 1, 23)]
    write_case(root, "oneplane", strips)
    check_one_plane(strips, [2, 3, 0, 1])
    write_case(root, "markers", [focus_stack(12, 4, 11)], corrupt=break_markers)
    write_case(root, "extremes", [ranking_stack(8, 17), block_stack(8, 4, 2, 0), block_stack(8, 4, 2, 29),
                                  block_stack(RING_ROWS, 3, 2, 3029), block_stack(8, 2, 2, 33), block_stack(8, 2, 2, 1006),
                                  synthesis_stack(16, (0, 0), ("row", 2, 20, 0), [0, 1, 1, 0], 1, 0),
                                  synthesis_stack(16, (1, 0), ("row", 1, 20, 1), [1, 2, 0, 1], -1, 0),
                                  synthesis_stack(16, (0, 0), ("column", 3, 20), [2, 1, 0, 0, 0, 2, 1, 0, 2, 1, 0, 2],
                                                  -1, 40),
                                  focus_stack(LONG_ROWS, 2, 37)])

    split = 32
    stack = hysteresis_stack(8, 17, split)
    check_hysteresis(stack, split, write_case(root, "hysteresis", [stack, stack[:2]]))

    strips = [flat_partner_stack(8, 45, 314), flat_partner_stack(8, 45, 316),
              flat_partner_stack(12, 61, 640), flat_partner_stack(12, 61, 638)]
    check_clip(strips, write_case(root, "clip", strips))


if __name__ == "__main__":
    main()
