# ============================================================================
# schedule.py : task order of the sequencer and its ring hazards
# ============================================================================
"""Plays the sequencer's task order for one strip and checks every ring.

Run: python3 model/schedule.py  (exits 1 on a hazard)
"""

import sys

PIXEL_RING = 7
FINE_RING = 4
LOWPASS_RING = 10
COARSE_WINDOW = 6
DETAIL_RING = 21


def mirror(index, length):
    period = 2 * length - 2
    index = index % period
    if index >= length:
        index = period - index
    return index


def fine_rows_of_pixel_pair(pair, fine_rows):
    """Fine rows whose coefficients reach detail rows 2*pair and 2*pair+1."""
    rows = set()
    height = 2 * fine_rows
    for n in (2 * pair, 2 * pair + 1):
        for offset in range(-2, 3):
            rows.add(mirror(n + offset, height) // 2)
    return sorted(rows)


def coarse_rows_of_pixel(n, height):
    """Coarse rows that the lowpass part of pixel row n reads."""
    fine_rows = height // 2
    coarse = height // 4
    lowpass_rows = set()
    for offset in range(-1, 2):
        position = mirror(n + offset, height)
        lowpass_rows.add(position // 2)
    rows = set()
    for j in lowpass_rows:
        for t in range(10):
            position = j + 4 - t
            if position % 2 == 0:
                rows.add(min(max(position // 2, 0), coarse - 1))
    return sorted(rows)


def lowpass_rows_of_coarse(m, fine_rows):
    return sorted({mirror(2 * m + t - 4, fine_rows) for t in range(10)})


def pixel_rows_of_fine(k, height):
    return sorted({mirror(2 * k + offset, height) for offset in range(-2, 4)})


def play(height):
    fine_rows = height // 2
    coarse_rows = height // 4
    log = []
    written = {"pixel": {}, "fine": {}, "lowpass": {}, "coarse": {}, "detail": {}}
    hazards = []

    def write(ring, size, row):
        slot = row % size
        written[ring][slot] = row

    def read(ring, size, row, who):
        slot = row % size
        if written[ring].get(slot) != row:
            hazards.append("%s reads %s row %d, slot holds %s" % (who, ring, row, written[ring].get(slot)))

    fine_done = -1
    pair_done = -1
    coarse_done = -1
    output_done = -1

    def run_outputs():
        nonlocal output_done
        while output_done + 1 < height:
            n = output_done + 1
            needs = coarse_rows_of_pixel(n, height)
            if max(needs) > coarse_done or n // 2 > pair_done:
                return
            for m in needs:
                read("coarse", COARSE_WINDOW, m, "T5(%d)" % n)
            read("detail", DETAIL_RING, n, "T5(%d)" % n)
            log.append("T5 %d" % n)
            output_done = n

    def run_pairs(limit):
        nonlocal pair_done
        while pair_done + 1 <= limit:
            i = pair_done + 1
            for k in fine_rows_of_pixel_pair(i, fine_rows):
                read("fine", FINE_RING, k, "T2(%d)" % i)
            write("detail", DETAIL_RING, 2 * i)
            write("detail", DETAIL_RING, 2 * i + 1)
            log.append("T2 %d" % i)
            pair_done = i

    def run_coarse(limit):
        nonlocal coarse_done
        while coarse_done + 1 <= limit:
            m = coarse_done + 1
            for j in lowpass_rows_of_coarse(m, fine_rows):
                read("lowpass", LOWPASS_RING, j, "T3(%d)" % m)
            write("coarse", COARSE_WINDOW, m)
            log.append("T3 T4 %d" % m)
            coarse_done = m
            run_outputs()

    def run_fine(k):
        nonlocal fine_done
        for c in pixel_rows_of_fine(k, height):
            read("pixel", PIXEL_RING, c, "T1(%d)" % k)
        write("fine", FINE_RING, k)
        write("lowpass", LOWPASS_RING, k)
        log.append("T1 %d" % k)
        fine_done = k

    for c in range(height):
        # the input may write row c once no T1 still to come reads row c - PIXEL_RING
        oldest_needed = 2 * (fine_done + 1) - 2
        if c - PIXEL_RING >= oldest_needed:
            hazards.append("input row %d would overwrite row %d" % (c, c - PIXEL_RING))
        write("pixel", PIXEL_RING, c)
        last = c == height - 1
        if c % 2 == 1 and c >= 3:
            k = (c - 3) // 2
            run_fine(k)
            run_pairs(k - 2)
            if k % 2 == 1 and k >= 5:
                run_coarse((k - 5) // 2)
            run_outputs()
        if last:
            if fine_done < fine_rows - 1:
                run_fine(fine_rows - 1)
            run_pairs(fine_rows - 1)
            run_coarse(coarse_rows - 1)
            run_outputs()
    if output_done != height - 1:
        hazards.append("only %d of %d rows were output" % (output_done + 1, height))
    return hazards, log


def main():
    failed = False
    for height in range(8, 201, 4):
        hazards, log = play(height)
        if hazards:
            failed = True
            print("H=%d: %s" % (height, "; ".join(hazards[:4])))
    if failed:
        sys.exit(1)
    print("no hazard for H = 8 to 200")


if __name__ == "__main__":
    main()
