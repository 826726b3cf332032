.. ============================================================================
.. spec.rst : specification of the focus-stacking block edf
.. ============================================================================

==========================================
Zakopane-EDF specification
==========================================

.. sectnum::

Zakopane-EDF is the extended-depth-of-field block of a whole-slide scanner's
image processor. It takes a z-stack of two to four focal planes of one colour
channel, decomposes every plane with a two-level dual-tree complex wavelet
transform (DT-CWT), keeps for every coefficient position the plane of largest
activity, smooths that choice, and synthesises the fused coefficients back
into one strip. The coarse choice also leaves the block as a height map. The
ports, streams, registers and resets are specified in ``interface.rst``. The
floorplan, grid and flow are in ``implementation.rst``.

The block is one flat level ``edf`` in IHP SG13G2 with ten
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, clocked at 120 MHz.

Function
========

The function is given exactly by the reference model ``model/edf_model.py``.
This section states it in words. Where the two disagree, the model is
corrected to this text.

Strip and notation
------------------

A strip has ``N`` planes (2 to 4) of ``H`` rows (a multiple of 4, at least
8) and 96
columns of unsigned 10-bit pixels. The fine grid (level 1) has ``H/2`` rows
and 48 columns. The coarse grid (level 2) has ``H/4`` rows and 24 columns.
All divisions below are floors, so ``x >> s`` is ``floor(x / 2**s)``, and
every result is exact.

Whole-sample symmetric extension maps an index ``i`` outside ``[0, L-1]`` to
``mirror(i)``: ``i`` is reduced modulo ``2L-2``, and a result ``r >= L``
becomes ``2L-2-r``. Replication maps ``i`` to ``min(max(i, 0), L-1)``.

Level 1 analysis
----------------

Each dimension uses the LeGall 5/3 lifting steps on the input extended by
whole-sample symmetry. The detail at an odd-phase position ``q`` is
``d(q) = x(q) - ((x(q-1) + x(q+1)) >> 1)`` and the smooth value at position
``q`` is ``s(q) = x(q) + ((d(q-1) + d(q+1) + 2) >> 2)``. Tree a takes
lowpass sample ``k`` at position ``2k`` and highpass sample ``k`` at
``2k+1``. Tree b takes highpass sample ``k`` at ``2k`` and lowpass sample
``k`` at ``2k+1``, so its lowpass is shifted by one pixel.

The columns are filtered first, with the column tree, and then the rows of
both results, with the row tree. The four trees are ``aa``, ``ab``, ``ba`` and
``bb`` (column tree first). Each gives four bands of ``H/2 x 48`` values:
``LL`` (column low, row low), ``LH`` (column low, row high), ``HL`` and
``HH``.

Level 2 analysis
----------------

Each tree's ``LL`` image, saturated to 12 bits (-2048 to 2047), is
decomposed again with the Q-shift filters of six non-zero taps. The tree a
lowpass taps, scaled by 1024, are given in the following table. Each of its
two polyphase halves sums to 512, so the highpass has no DC response.

=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Tap t       0    1    2    3    4    5    6    7    8    9
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
low a       25   0    -64  169  551  426  0    -83  0    0
high a      0    0    -83  0    426  -551 169  64   0    -25
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The high taps are ``(-1)**t * low(9-t)``. Tree b uses both filters reversed in
time. Output ``k`` of a filter is
``(sum over t of tap(t) * x(2k + t - 4) + 512) >> 10`` with ``x`` extended by
whole-sample symmetry. Columns come first with the column tree, then rows with
the row tree. The column results are not saturated. All sixteen outputs (four trees of ``LL``, ``LH``, ``HL``,
``HH``, each ``H/4 x 24``) are saturated to 12 bits.

Activity
--------

At each position of a level, the three detail bands of the four trees form six
complex subbands. For each band ``B`` with tree values ``aa``, ``ab``, ``ba``
and ``bb``, the pair ``(aa - bb, ab + ba)`` and the pair ``(aa + bb, ab -
ba)`` are each a real and imaginary part. The magnitude of ``(re, im)`` is
taken as ``max(|re|, |im|) + (min(|re|, |im|) >> 1)``. The activity is the sum
of the six magnitudes, an unsigned value below 2**16.

Selection
---------

Planes are compared in plane order with a running best. Plane 0 is the first
best. A later plane replaces the best only when its activity is greater. This
gives the raw fine map (``H/2 x 48``) and the raw coarse map (``H/4 x 24``).
ECO 1 changes this comparison (section Revisions).

Consistency
-----------

The fine map is filtered by a 3 x 3 majority. Each position counts the planes
of its nine neighbours in the raw fine map, indices replicated at the edges.
A plane with at least five votes is taken. Otherwise the raw plane stays.

Each coarse position has four children in the filtered fine map (rows ``2m``
and ``2m+1``, columns ``2n`` and ``2n+1``). The raw coarse plane is kept when
at least two children chose it. Otherwise the plane that most children chose
is taken, the lower plane index on a tie. The result is the height map.

Fused coefficients
------------------

At each fine position the twelve detail values (three bands of four trees) of
the plane that the filtered fine map names are taken. At each coarse position
the twelve detail values of the plane that the height map names are taken.
Each tree's coarse ``LL`` is the mean over the ``N`` planes,
``(sum * K + 2**15) >> 16`` with ``K`` = 32768, 21845 and 16384 for two,
three and four planes.

Level 2 synthesis
-----------------

Each tree's fine lowpass image is rebuilt from its four fused coarse bands.
The row synthesis comes first, then the column synthesis, each with the tree's
filters. Output ``n`` of a synthesis is
``(sum over t with n + 4 - t even of low(t) * L((n+4-t)/2) + high(t) *
H((n+4-t)/2) + 256) >> 9``, with the coefficient index replicated at the
edges. Both the row synthesis results and the rebuilt lowpass image are
saturated to 12 bits.

Level 1 synthesis
-----------------

The level 1 synthesis is linear. One dimension places the lowpass and
highpass samples at their positions (as in the analysis), extends that
sequence by whole-sample symmetry, and filters it with the lowpass taps 4, 8, 4
(offsets -1 to 1 from a lowpass sample) and the highpass taps -1, -2, 6, -2,
-1 (offsets -2 to 2 from a highpass sample). This is the exact inverse of the
lifting steps scaled by 8, apart from their rounding.

The fused pixel is the sum of a lowpass part and a detail part.

* The lowpass part is ``(A + 128) >> 8``, where ``A`` is the sum over the four
  trees of the row then column synthesis of the rebuilt lowpass image with
  zero details.
* The detail part is computed per column tree. For each of its two row trees,
  the row synthesis of (0, ``LH``) and of (``HL``, ``HH``) is rounded to pixel
  scale by ``(x + 4) >> 3``, and the two row trees are added. The column
  synthesis of these two sums, added over both column trees, gives ``A_D``,
  and the detail part is ``(A_D + 16) >> 5`` saturated to 14 bits (-8192 to
  8191).

The fused pixel is the sum saturated to 0 to 1023.

Accuracy
--------

With all planes equal, the block returns its input to within a few codes away
from the edges. The figures below come from ``model/edf_model.py`` on the
test images of ``model/make_cases.py`` and on a 16-row strip of uniform noise.

================================ ============= ==================
Image (all planes equal)         Interior max  Max at the edges
================================ ============= ==================
smooth, 64 rows                  2             9
uniform noise, 16 rows           10            56
================================ ============= ==================

The level 2 filters do not reconstruct exactly at the strip edges, because
their extension is not matched between trees. This affects about 12 pixels
next to each edge.

Architecture
============

The block works in frames of 192 cycles at ``LANES`` = 2. A frame is one
four-plane strip row. In every frame each unit does one frame's share of its
work at a steady rate, and every access to the ten macros falls in a slot
that the frame fixes in advance. Image content never moves a slot. The
schedule below is checked cycle by cycle by ``model/schedule.py``, and the
RTL asserts the same bounds.

Units
-----

The units and their work per frame are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Module
     - Unit
     - Work per frame
   * - ``edf_input``
     - input sequencer
     - accepts one row of each plane (96 beats) and writes it into the pixel
       rings, 16 words per plane
   * - ``edf_frame``
     - frame control
     - counts cycles, periods and frames, decides whether a frame works, and
       holds the strip table
   * - ``edf_level1``
     - forward engine, level 1
     - half a fine row of every plane: 8 column slices, planes in turn
   * - ``edf_level2``
     - forward engine, level 2
     - a quarter of a coarse row of every plane: 8 slices of its read stream,
       planes in turn
   * - ``edf_select``
     - selector and consistency filter
     - running best of fine and coarse activities, 3 x 3 majority, coarse
       agreement, lowpass mean, and the final reads of held values with their
       writes into the fused macros
   * - ``edf_detail``
     - inverse engine, detail synthesis
     - reads back half a fused fine row and completes one detail row
   * - ``edf_pass``
     - inverse engine, level 2 and lowpass synthesis
     - a quarter of one pass: row and column synthesis of the coarse window,
       level 1 lowpass synthesis, detail add, one fused pixel row of words
   * - ``edf_output``
     - output streams
     - reads one fused row (16 words) and sends 24 beats, and every fourth
       frame one height-map row of 6 beats
   * - ``edf_plane_memory``
     - one per plane
     - drives the plane's two macros from the slot tables, with one write
       queue per macro
   * - ``edf_fused_memory``
     - fused pair
     - drives F0 and F1 from the slot table
   * - ``edf_control``
     - APB, crossings, resets
     - unchanged

Every macro sits in an ``edf_sram`` wrapper whose read data goes from the
``A_DOUT`` pins straight into a capture flop beside the pins. The magnitude
compare of both selections is the module ``edf_magnitude_compare``, and its
best-activity operand comes straight from a register.

Frame and slots
---------------

A frame has 192 cycles, numbered 0 to 191. It is divided into 8 periods of 24
cycles and each period into 4 turns of 6 cycles. The global cycle ``T`` of
cycle ``c`` of frame ``f`` is ``192 f + c``. The period is ``P = T div 24``,
the turn ``u = (T mod 24) div 6`` and the cycle in the turn ``i = T mod 6``.
Frames are counted only when they work (section Flow control), so ``f`` is the
work frame number. Strips start in frames whose number is a multiple of 4, and
the whole schedule repeats every 4 frames (32 periods, 768 cycles).

An access in slot ``t`` means that the request register holds the access
during cycle ``t`` and the macro acts at the clock edge that ends it. Read
data is in the capture flop during cycle ``t + 2``. A write in slot ``t``
takes its data from the request register in the same cycle.

Strips and relative frames
--------------------------

A strip of ``N`` planes and ``H`` rows that starts in frame ``F`` keeps its
own relative frames. Its row ``r`` arrives in frame ``F + r``. The global row
of its pixel row ``n`` is ``R = F + n``, its global fine row is ``F/2 + k``
and its global coarse row is ``F/4 + m``. Every ring is indexed with these
global numbers. Because ``F`` is a multiple of 4, the parities used below are
those of ``n``, ``k`` and ``m``. The work items of a strip are placed as given
in the following table.

======================================== ======================================
Work item                                Frames
======================================== ======================================
input row ``r``                          ``F + r``
level 1 of fine row ``k``                ``F + 2k + 4`` and ``F + 2k + 5``
level 2 of coarse row ``m``              ``F + 4m + 16`` to ``F + 4m + 19``
final reads of fine row ``k``            periods 3 to 18 after the start of
                                         frame ``F + 2k + 6``
final reads of coarse row ``m``          periods 10 to 35 after the start of
                                         frame ``F + 4m + 16``
pass ``j`` (pixel rows ``4j-1`` to       32 periods from period 16 after the
``4j+2``)                                start of frame ``F + 4j + 24``
fused row ``n`` out                      ``F + n + 31``
height-map row ``m`` out                 ``F + 4m + 34``
======================================== ======================================

Level 1 of fine row ``k`` needs pixel rows ``2k-2`` to ``2k+3``, the last of
which arrives in frame ``F + 2k + 3``. Level 2 of coarse row ``m`` reads fine
lowpass rows ``2m-4`` to ``2m+5``, the last of which level 1 completes in
frame ``F + 4m + 15``. The fine decisions of row ``k`` follow level 1 of row
``k+1``, and the pass for pixel rows ``4j-1`` to ``4j+2`` follows the fused
writes of coarse row ``j+2``.

Level 1
-------

Level 1 of fine row ``k`` takes 16 slices in frames ``F + 2k + 4`` and
``F + 2k + 5``, slice ``s`` in period ``s mod 8`` of its frame. Slice ``s``
covers pixel word ``s`` (columns ``6s`` to ``6s+5``), and within it plane
``p`` has turn ``p``. In cycles ``i`` = 0, 1 and 2 of its turn the plane reads
word ``s`` of pixel rows ``2k-2+2i`` and ``2k-1+2i``, one from each macro.
Rows outside the strip are replaced by ``mirror(row)`` over ``H``, which keeps
the row's parity and therefore its macro.

The column lifting takes column ``c`` of the word in cycle ``4 + c`` of the
turn. The row lifting then completes fine positions ``3s-1``, ``3s`` and
``3s+1``, and in slice 15 also position 47, with the last four columns of the
previous slice kept per plane. Columns -2, -1, 96 and 97 are the mirrored
columns 2, 1, 94 and 93. Slice 0 completes positions 0 and 1 only. The sixteen
values of a position are in the row-lifting output registers in cycle 13, 15
and 17 of the turn for ``3s-1``, ``3s`` and ``3s+1``, and in cycle 18 for
position 47. Its detail and lowpass words can be written from two cycles
later.

Level 2
-------

Level 2 of coarse row ``m`` reads, for each plane, a stream of 288 words.
Entry ``e`` is word ``e div 8`` of fine lowpass row ``2m + d(e mod 8)`` with
``d`` = -4, -1, -2, 1, 0, 3, 2, 5, mirrored over ``H/2``. The order puts the
eight rows of one word together and alternates even and odd rows, so entry
``e`` is in macro ``e mod 2``. The stream is cut into 32 slices of 9 entries.
Slice ``sigma`` of plane ``p`` reads entries ``9 sigma`` to ``9 sigma + 8``
in turn ``(p + 2) mod 4``, in period ``sigma`` for planes 0 and 1 and in
period ``sigma + 1`` for planes 2 and 3, so that level 2 runs two planes
behind level 1 and meets the planes in order. The nine entries take cycles
0, 0, 1, 1, 2, 2, 3, 4 and 5 of the turn.

The column filter takes the eight rows of a word when the last of them has
been read, which may be in the plane's next turn. The row filter needs
columns ``2n-4`` to ``2n+5`` for coarse position ``n``, mirrored over 48,
and keeps nine columns of both column outputs of the four trees per plane.
Position ``n`` of all trees is out 18 cycles after the read slot of the last
entry of the word that holds column ``min(2n+5, 47)``, unless the row filter
is busy. The planes share the row filter, which starts one position per
cycle. Positions 2, 8, 14 and 20 start in their own cycle, because the next
word of their plane moves the row window. Any other position waits for the
next free cycle, the oldest first, so the positions that one word completes
come out one cycle apart. Position 22 of plane ``p`` falls in the cycle of
position 20 of plane ``p + 1``. Positions 22 and 23 of every plane but the
last of the strip are therefore out 20 and 21 cycles after the read slot of
their word's last entry, one cycle later than without plane ``p + 1``. When
the frame after the last level 2 frame of a coarse row idles, plane 2 reads
in the next working frame, and positions 22 and 23 of plane 1 are out in the
idle frame without that wait.

Selection and consistency
-------------------------

The planes of a position reach the selector in plane order, so the running
best needs the positions of one slice only. Plane 0 is the first best, and a
later plane replaces it only when ``edf_magnitude_compare`` reports a greater
activity. The activity is registered 6 cycles after the position's values
and the running best one cycle later.

The 3 x 3 majority of fine position ``(k, q)`` needs raw rows ``k-1`` to
``k+1``, indices replicated at the edges. It is formed two cycles after the
raw plane of ``(k+1, q+1)``. The selector keeps three raw fine rows and the
filtered rows whose coarse parents are not yet decided. The coarse agreement
is formed two cycles after the running best of a coarse position.

The lowpass mean of a coarse position is summed over the planes as level 2
delivers them and scaled by ``K`` after plane ``N-1``. It stays in registers
until the pass reads the coarse group that holds the position, and it is
never stored in a plane macro.

Final reads
-----------

Held values are read in groups of four positions (nine words). One group is
read per period, word ``w`` of the group in turn ``w div 3``, cycle
``3 + w mod 3``. All ``N`` planes read the word in the same cycle, because the
positions that share a word may have chosen different planes. A plane reads
only when one of those positions chose it, but the slot is kept on every
plane. The group read in each period of the 4-frame cycle is given in the
following table. Periods are counted from the start of a frame whose number
is a multiple of 4. Fine groups of odd fine rows are counted from the start
of level 1 of the next fine row (period 0), those of even rows from period 16,
and coarse groups from the start of level 2 of their row (period 0). An
entry marked ``+n`` is read ``n`` periods after its reference, in the next
4-frame cycle.

====== ========================== ====== ==========================
Period Group read                 Period Group read
====== ========================== ====== ==========================
0      coarse group 4 (+32)       16     coarse group 1
1      even fine group 10 (+17)   17     odd fine group 10
2      even fine group 11 (+18)   18     odd fine group 11
3      coarse group 5 (+35)       19     even fine group 0
4      odd fine group 0           20     none
5      odd fine group 1           21     coarse group 2
6      odd fine group 2           22     even fine group 1
7      odd fine group 3           23     even fine group 2
8      none                       24     even fine group 3
9      odd fine group 4           25     even fine group 4
10     coarse group 0             26     coarse group 3
11     odd fine group 5           27     even fine group 5
12     odd fine group 6           28     even fine group 6
13     odd fine group 7           29     even fine group 7
14     odd fine group 8           30     even fine group 8
15     odd fine group 9           31     even fine group 9
====== ========================== ====== ==========================

A group's decision must be in its register by the cycle before the first
read slot. The decisions are ready at the times of the following table, in
cycles counted from the start of the group's reference period, and every one
is ready before its read.

=========================== ========================================================
Group                       Decision ready (cycles after the reference)
=========================== ========================================================
fine 0 to 11                68, 112, 138, 164, 208, 234, 260, 304, 330, 356, 400, 405
coarse 0 to 5               230, 370, 491, 614, 754, 808
=========================== ========================================================

The last fine row of a strip has no successor, so the majority of its group
``g`` waits only for its own raw position ``min(4g+4, 47)``. Its decisions
are ready earlier, and it keeps the same slots. The fine ring holds two fine rows. Row
``k`` is overwritten by row ``k+2``, and the final read of every group of row
``k`` leaves at least 282 cycles before that overwrite.

Held-coefficient path
---------------------

A held value travels from its final read to its write into a fused macro in
the five stages of the following table. Nothing else lies on the path, and the
F write slot of a group word is exactly four cycles after its read slot.
Each stage takes effect at the clock edge that ends its cycle.

===== ======================================= =================================
Cycle Stage                                   Register
===== ======================================= =================================
t-1   read request register loaded            plane channel, request register
t     macro read                              plane macro
t+1   capture flop at the pin                 ``edf_sram`` capture register
t+2   transport register across the hub       ``edf_select``, one per plane
t+3   select and write register               ``edf_select``, one for F0 and F1
t+4   macro write                             F0 or F1
===== ======================================= =================================

The path is the same for fine and coarse groups. For a fine group, each
12-bit field of the fused word comes from the plane that its position chose.
For a coarse group, the plane named by the height map gives all twelve detail
values of the position. The lowpass means are not held values and do not use
this path.

Plane macro slots
-----------------

Each plane owns macros ``a`` and ``b``. In period ``P`` the turn of plane
``p`` relative to its level 1 turn is ``d = (u - p) mod 4``. The slots of a
plane macro are given by ``d`` and the cycle ``i`` of the turn in the
following table.

=== ================================ =========================================
d   Cycles 0 to 2                    Cycles 3 to 5
=== ================================ =========================================
0   level 1 read, both macros        final read on one macro (turns 0 to 2)
1   input pair in cycles 0 and 2     final read on one macro (turns 0 to 2)
    (window periods)
2   level 2 read, both macros        level 2 read on one macro, final read on
                                     the other (turns 0 to 2)
3   input pair in cycles 0 and 2     final read on one macro (turns 0 to 2)
    (window periods)
=== ================================ =========================================

Turn 3 of every period has no final read. The final read uses macro ``b``,
``a``, ``b`` in cycles 3, 4 and 5 when the level 2 slice of the turn is even
and ``a``, ``b``, ``a`` when it is odd, and level 2 takes the other macro.
The slice is even in turns 0 and 1 of odd periods and in turns 2 and 3 of even
periods (periods counted in the frame).

Cycles 0 and 2 of turns ``d`` = 1 and 3 are the plane's pair slots, 32 in a
frame. Plane ``p`` receives its row in window ``p``, periods ``2p`` and
``2p+1`` of the frame, and the eight pair slots of its window are its own
slots, given in the following table. Pair ``j`` (words ``2j`` and ``2j+1``,
beats ``3j`` to ``3j+2``) is written in own slot ``j``, so the pairs are
written in beat order. The own slots serve nothing else, even when their pair
is late.

===== ==========================================
Plane Own pair slots (cycles of the frame)
===== ==========================================
0     6, 8, 18, 20, 30, 32, 42, 44
1     48, 50, 60, 62, 72, 74, 84, 86
2     102, 104, 114, 116, 126, 128, 138, 140
3     144, 146, 156, 158, 168, 170, 180, 182
===== ==========================================

A pair whose three beats have not all been accepted two cycles before its
own slot is written in the first later pair slot of its plane for which they
have, and the pairs after it follow in order, up to the end of the frame. A
pair slot after the window is then taken from the write queues of both
macros. A row that is not complete at the end of its working frame is
completed by the same rule in the idle frames that follow. The last pair slot
of any plane is in cycle 188. All other slots serve the macro's write queue,
which writes detail, lowpass and coarse words in the order in which they are
produced.

The accesses per plane macro per frame with four planes in steady state are
given in the following table.

========================== ========== ========== ==========
Class                      Macro a    Macro b    Plane
========================== ========== ========== ==========
input                      8          8          16
level 1                    24         24         48
level 2                    36         36         72
final reads (all read)     33.5       34         67.5
write queue                42.5       43         85.5
total                      144        145        289 of 384
most in one frame          157        157
most in a 48-cycle window  46         46
========================== ========== ========== ==========

The write queue carries 54 detail, 18 lowpass and 13.5 coarse words per
plane per frame. A plane's row arrives in one quarter of the frame, and its
16 input writes then come on top of the other traffic. No macro carries more
than 46 accesses in any 48-cycle window.

Fused macro slots
-----------------

F0 and F1 follow the same table in every period. The slot of each cycle of a
period is given in the following table.

===== ====================== ====================== =====================
Cycle F0                     F1                     Class
===== ====================== ====================== =====================
0     window read            window read            pass
1     pass write             pass write             pass
2     window read            window read            pass
3     pass detail read       pass detail read       pass
4     window read            window read            pass
5     pass write             pass write             pass
6     window read            window read            pass
7     held write (word 0)    pass write
8     detail read (word 0)   held write (word 1)
9     held write (word 2)    detail read (word 1)
10    detail read (word 2)   pass detail read
11    output read            output read            output
12    window read            window read            pass
13    pass write             held write (word 3)
14    held write (word 4)    detail read (word 3)
15    detail read (word 4)   held write (word 5)
16    pass detail read       detail read (word 5)
17    detail write           detail write           detail synthesis
18    window read            window read            pass
19    held write (word 6)    pass write
20    detail read (word 6)   held write (word 7)
21    held write (word 8)    detail read (word 7)
22    detail read (word 8)   pass write
23    detail write           detail write           detail synthesis
===== ====================== ====================== =====================

Group word ``w`` goes to ``F(w mod 2)``. The detail read takes each fused fine
word one cycle after its write, so the fused fine ring holds one group. Held
writes and detail reads are idle in periods that read no group or a coarse
group. The pass, the detail synthesis and the output each keep one queue per
macro for their slots. The accesses per fused macro per frame in steady state
are given in the following table.

========================== ========== ==========
Class                      F0         F1
========================== ========== ==========
held write                 37.5       30
detail read                30         24
detail write               10         10
window read                43.5       42
pass write                 17         17
pass detail read           10         10
output read                8          8
total                      156        141
most in one frame          167        155
most in a 48-cycle window  46         45
========================== ========== ==========

Memory map
----------

Word addresses are per macro. The plane macros hold the regions of the
following table, the same in ``a`` and ``b``.

============= ======= ====== ====================================================
Region        Base    Words  Placement
============= ======= ====== ====================================================
pixel ring    0       64     word ``w`` of global row ``R`` in macro
                             ``(R + w) mod 2`` at ``8 (R mod 8) + w div 2``
fine ring     64      120    word of group ``g`` of global fine row ``K``
                             at ``64 + 60 (K mod 2) + 5g + index``
lowpass ring  184     216    global fine row ``K`` in macro ``K mod 2``, word
                             ``w`` at ``184 + 36 ((K mod 12) div 2) + w``
coarse ring   400     60     word of group ``g`` of global coarse row ``M``
                             at ``400 + 30 (M mod 2) + 5g + index``
spare         460     52
============= ======= ====== ====================================================

The pixel ring holds 8 rows: six are read by level 1 while two arrive (7 fail
at the last slice). The lowpass ring holds 12 rows: level 2 of coarse row
``m`` reads rows ``2m-4`` to ``2m+5`` while level 1 writes rows ``2m+6`` and
``2m+7`` (10 fail). The fine and coarse rings hold two rows (one fails). A
group's words go to the macros by the parity of its read period, as given in
the following table, with the index of the word within its macro.

============== ======================= =======================
Read period    Macro of words 0 to 8   Index in the macro
============== ======================= =======================
even           a b a a b a b a b       0 0 1 2 1 3 2 4 3
odd            b a b b a b a b a       0 0 1 2 1 3 2 4 3
============== ======================= =======================

The fused macros hold the regions of the following table.

================= ======= ====== =================================================
Region            Base    Words  Placement
================= ======= ====== =================================================
fused fine ring   0       5      group word ``w`` in ``F(w mod 2)`` at ``w div 2``
coarse window     5       180    word ``w`` of global coarse row ``M`` in
                                 ``F(w mod 2)`` at ``5 + 36 (M mod 5) + w div 2``
detail ring       185     210    word ``w`` of global row ``R`` in
                                 ``F(w mod 2)`` at ``185 + 10 (R mod 21) + w div 2``
pixel ring        395     56     word ``w`` of global row ``R`` in
                                 ``F(w mod 2)`` at ``395 + 8 (R mod 7) + w div 2``
spare             451     61
================= ======= ====== =================================================

The coarse window holds five coarse rows, because pass ``j`` reads rows
``j-2`` to ``j+2`` while row ``j+3`` is not yet written (4 fail). The detail
ring holds 21 rows (20 fail at ``H`` = 24) and the pixel ring 7 rows (6 fail).
Each fused macro uses 451 of its 512 words, 902 of 1,024 in all.

Word formats
------------

Pixel words hold six pixels, pixel ``i`` in bits ``[10i+9:10i]``, so word
``w`` holds columns ``6w`` to ``6w+5``. Bits 63 to 60 are 0.

A lowpass row is a vector of 2,304 bits in 36 words (word ``w`` in bits
``[64w+63:64w]``). The saturated ``LL`` of tree ``t`` at fine column ``x`` is
the 12-bit field at bit ``48x + 12t``.

A detail row holds the twelve detail values of each of 48 fine or 24 coarse
positions. Four positions make a group of 576 bits in 9 words. Position ``q``
of the group takes bits ``[144q+143:144q]``, and within it value
``v = 3t + b`` is the 12-bit field at ``12v``, where ``t`` is the tree (0
``aa``, 1 ``ab``, 2 ``ba``, 3 ``bb``) and ``b`` the band (0 ``LH``, 1 ``HL``,
2 ``HH``). Word ``j`` of a group is complete after position
``(64j + 63) div 144``. The fine ring, the fused fine ring and the coarse
ring use this format.

A raw coarse row in the window holds its six fused detail groups, group
``c`` in words ``12c`` to ``12c+8``. After the pass has synthesised the row
it holds the row synthesis of the fused coarse row in the same 72 words, as a
vector in which fine column ``x`` takes bits ``[96x+95:96x]`` and tree ``t``
gives the low output (``LL`` with ``LH``) at ``96x + 24t`` and the high output
(``HL`` with ``HH``) at ``96x + 24t + 12``.

A detail-ring row holds the 96 detail parts of a pixel row as 13-bit fields,
column ``x`` at bit ``13x``, in 20 words. The stored value is the detail part
limited to -2048 to 3071. The lowpass part lies in -2048 to 2047 because the
rebuilt lowpass images are saturated to 12 bits and the lowpass synthesis
taps are positive, so the limit never changes a fused pixel.

Inverse engine
--------------

The detail synthesis reads each fused fine group one cycle after its held
write and completes detail rows ``2k-2`` and ``2k-1`` from fused row ``k``.
Fused row ``k`` contributes to pixel rows ``2k-2`` to ``2k+3``, so the unit
keeps four partial pixel rows of 96 sums. Group ``g`` completes columns
``8g-2`` to ``8g+5`` (0 to 5 for group 0, 86 to 95 for group 11), whose detail
words can be written 15 cycles after the detail read of word 8.

Pass ``j`` rebuilds fine lowpass rows ``2j`` and ``2j+1`` from coarse rows
``j-2`` to ``j+2`` (indices replicated) and gives the lowpass part of pixel
rows ``4j-1`` to ``4j+2``. It runs in 32 periods from period 16 after the
start of frame ``F + 4j + 24``, as six steps of five periods and a tail of
two. In step ``c`` it reads raw group ``c`` of coarse row ``j+2`` first, then
words ``12c-6`` to ``12c+5`` of the synthesised rows ``j-2`` to ``j+1`` in
word order (words 66 to 71 in the tail). It row-synthesises the raw row,
writes the result back in place, column-synthesises fine columns ``8c-4`` to
``8c+3``, forms the lowpass parts of pixel columns up to ``16c+5``, adds the
detail parts and writes the clipped pixels as pixel words. Lowpass row
``2j+1`` stays in registers for the next pass, which needs it for pixel rows
``4j+3`` and ``4j+4``.

The pass also flags every pixel that the clip to 0 to 1023 changes. It keeps
one clip flag per strip-table entry, because pass ``H/4`` of a strip runs
with pass 0 of the next strip, and the next strip's rows 0 to 2 are produced
before the strip-done report of the previous one. The output unit hands the
flag of a strip with that strip's strip-done event to the ``strip_clip``
input of ``edf_control``. In this revision ``STATUS.CLIP`` stays reserved and
reads 0.

The top and bottom of a strip use the same slots. Passes -2 and -1
synthesise raw coarse rows 0 and 1 only. Pass ``H/4`` gives pixel row ``H-1``
from the kept lowpass row only. The output reads fused row ``n`` in frame
``F + n + 31``, two words in cycle 11 of each period.

Strips and the gap between them
-------------------------------

The plane count and the start frame of a strip are written into a strip
table of eight entries at its first beat, and its height at its last. Each
unit follows the entry of the strip whose item it is working on, so two
strips with different plane counts can be in the pipeline together. The slots
of planes ``N`` to 3 stay idle.

The work items of consecutive strips fit into the same slots. Detail step
``H/2`` of a strip (pixel rows ``H-2`` and ``H-1``) falls in the slots of step
0 of the next strip, which emits no row. Pass ``H/4`` falls with pass 0 of the
next strip, and passes ``H/4-2`` and ``H/4-1`` fall with its passes -2 and
-1, which only synthesise. The next strip may therefore start in the frame
after the last row of a strip, and the gap between back-to-back strips is 0
cycles when the next strip's first beat is accepted before that frame begins.
With four planes and the source otherwise at full rate, a pause of up to 29
cycles between two strips meets this.

A strip whose first beat arrives later starts in the first frame that begins
after that beat and whose number is a multiple of 4. This adds up to 4 frames
(768 cycles), the most for a first beat in cycle 0 of working frame ``4q``,
whose strip starts in frame ``4q + 4``. Strips of 8 rows with a pause of 30
cycles between them take 12 frames each.

A strip's tail, from its last input row to its last fused row and height-map
row, takes 31 frames, and both leave in frame ``F + H + 30``. The tail
advances only in working frames. Once the next strip has started, those
frames carry its rows and work only as they arrive, so the last rows of a
strip leave in frame ``F' + 30`` of the next strip (start ``F'``), after its
rows 0 to 29 are complete. The source must therefore send a started strip to
its end without waiting for the output of the previous strip, or the block
deadlocks. When no strip follows, the frames work without input and the tail
drains.

Flow control
------------

The frame counter runs without pause from the core reset, and each frame
either works or idles. Nothing else loads it, so a unit may keep its own
copy of the count, or one that runs a fixed number of cycles ahead, and
register its slot decodes from it, with every such register asserted equal
to the decode of the frame counter in every cycle. The RTL of branch
``rtl-timing`` does so.
A frame works when the input row of the previous working frame is complete
(if it had one), that is, all of its pairs are written into the plane
macros, the output buffer has room for 24 beats, and, when a
height-map row is due, the map buffer has room for 6 beats. The decision is
taken from the state at the start of cycle 190. An idle frame issues no
engine access and does not count. In an idle frame the input completes its
row as section Plane macro slots gives, the write queues drain, and data
already in a pipeline finishes. No
frame stops in the middle, because a capture flop cannot hold read data for a
stalled consumer.

``in_ready`` is 1 when the core has a configuration and the input buffer of
12 beats has room. Row ``r`` may be written from the start of working frame
``r`` onwards, because row ``r - 8`` is last read in frame ``r - 1``. Every
frame works, at 192 cycles a row, when the source holds ``in_valid`` low for
at most 12 cycles in total between any beat and the 24th beat after it,
strip boundaries included, and otherwise presents a beat whenever
``in_ready`` is 1. A pair that misses its own slot then catches up through
the later pair slots of its plane. A source that never pauses would need 6
beats. A longer pause costs whole frames. With a pause of 24 cycles after
every plane row, two rows take three frames.

The output buffer holds 48 beats and the map buffer 8. A working frame
writes three output beats per period and, in the frame of fused row
``4m+3``, the six beats of height-map row ``m`` from cycle 96 onwards. Every
frame works with a consumer that is ready for 120 consecutive cycles in every
192 cycles, starting at any period boundary. With 32 beats, a consumer ready
in cycles 0 to 119 of each frame let only every second frame work.

Latency
-------

The pipeline latencies of the schedule are given in the following table.
They are exact. A unit that could deliver earlier delays its result with
registers to the cycle given, because the write queues are sized for these
times and a frame cannot stall (level 1 positions one cycle early raise the
largest P0a queue occupancy from 7 to 8 words).

============================================ ==================================
Step                                         Cycles
============================================ ==================================
level 1 read to position out                 13 to 18 after the turn starts
position out to activity, running best       6, then 1
raw plane to filtered plane (majority)       2
level 2 last entry of a word to position     18, plus the row filter's wait
running best to coarse agreement             2
held path, read slot to F write slot         4 (5 from the request register)
detail read of word 8 to detail words        15
raw group read to synthesised column ``i``   ``10 + 2i``, or 10 after the
                                             other rows' reads of the column
column to pixel word                         7 for the column synthesis, 6 for
                                             lowpass synthesis, add and packing
============================================ ==================================

The first pair of a strip is written in cycle 6 of its first frame ``F``,
and its first fused beat is presented in cycle 15 of frame ``F + 31``, that
is 5,967 cycles (49.7 us at 120 MHz) after the start of frame ``F`` when no
frame idles. The latency from the cycle in which the strip's first beat is
accepted to the cycle in which its first fused beat is presented is these
5,967 cycles plus the wait from that beat to the start of frame ``F``, which
is 1 to 768 cycles. It is therefore 5,968 to 6,735 cycles (56.1 us at most).
Back-to-back, the beat is accepted in the last frame of the previous strip,
so the wait is below 192 cycles. The first height-map beat follows in frame
``F + 34``.

Registers
---------

Every unit's state registers, beyond its datapath pipeline, are given in the
following table. The detail synthesis keeps its vertical state as four
partial pixel rows in registers, and every fused value is read once. The
lowpass synthesis keeps only the fine lowpass row that two passes share and
hands finished pixels to the pixel ring, so it holds no partial sums. Reading
each fused fine row twice would save two partial pixel rows
(3,648 flip-flops) but needs two fused fine rows (216 more words) and 54 more
fused slots per frame, which the fused pair does not have.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14

   * - Unit
     - State
     - Flip-flops
   * - ``edf_input``
     - beat buffer (12 x 46), strip table (8 x 40)
     - 872
   * - ``edf_level1``
     - column buffer (2 x 6 words of 60 bits), row-lifting context (4 planes
       x 4 columns x 4 values x 12 bits)
     - 1,488
   * - ``edf_level1``, ``edf_level2``
     - partial words (4 planes x 174 bits)
     - 696
   * - ``edf_plane_memory``
     - write queues, 56 entries of 73 bits over the 8 macros (depths 8, 7, 6,
       6, 7, 7, 7, 8 for P0a to P3b)
     - 4,088
   * - ``edf_level2``
     - word staging (4 planes x 7 words), row-filter windows (4 planes x 9
       columns x 104 bits)
     - 5,536
   * - ``edf_select``
     - running bests, three raw fine rows, children of four coarse rows,
       lowpass sums and means, five height-map rows, transport and select
       registers
     - 2,379
   * - ``edf_fused_memory``
     - queues of the detail writes (3 entries for F0, 5 for F1) and pass
       writes (6 for F0, 6 for F1), 73 bits each
     - 1,460
   * - ``edf_detail``
     - four partial pixel rows (4 x 96 x 19 bits), row-synthesis context,
       packing
     - 7,710
   * - ``edf_pass``
     - kept lowpass row (48 x 4 x 12 bits), raw coarse positions (4 x 16 x 12
       bits), word staging, column history, unpacking and packing, clip flags
       (8 strip-table entries)
     - 4,568
   * - ``edf_output``
     - output buffer (48 x 44), map buffer (8 x 12)
     - 2,208
   * - ``edf_sram``
     - capture flops (10 x 64)
     - 640
   * - total
     -
     - 31,645

Each write queue is one entry deeper than the largest occupancy that the
schedule check finds, and the RTL asserts that no queue overflows. The
datapath pipelines (lifting, Q-shift filters, activities, syntheses) add
about 9,000 flip-flops with the existing filter modules.

Size
----

The first synthesis of this architecture (run synth-frame-1) gave 254,441
cells without buffers and ties, 539,048 with the buffers that ABC inserts,
and 67,794 flip-flops, 9.34 mm2 with the ten macros. Area passes on the
level 2 filters and the pass, which keep every request and word in its
cycle, brought the netlist to the figures of the following table (run
synth-frame-3, the RTL of the frame engine with its debug fixes). These
figures are the planned size of this architecture. They are 3.4 times the
specification's ceiling of 64,000 cells, which was set as twice an estimate
of 32,000 before the frame schedule existed.

=================================== ================
Item                                synth-frame-3
=================================== ================
cells without buffers and ties      214,904
cells with ABC's buffers            447,198
flip-flops                          58,936
cell area after buffer removal      4.81 mm2
core at 46% with the macros         4686.72 x 2929.50 um
=================================== ================

The flip-flops of each unit are compared with the register budget of
section Registers in the following table, with the partial words split
between the two levels and the capture flops counted with their memory
unit. The budget counts state only, and the pipelines were estimated at
about 9,000 more.

================ =========== =========== ===========
Unit             Budget      Synthesis   Reworked
================ =========== =========== ===========
edf_pass         4,568       20,046      20,596
edf_level2       5,884       11,548      12,184
edf_detail       7,710       9,436       9,580
edf_level1       1,836       4,562       4,712
plane memories   4,600       5,274       5,390
edf_output       2,208       2,646       2,646
edf_select       2,379       2,623       2,700
edf_fused_memory 1,588       1,771       1,791
edf_input        872         555         716
others           -           475         486
total            31,645      58,936      60,801
================ =========== =========== ===========

The column Reworked gives the synthesis of the RTL whose units register
their slot decodes ahead and split their wide selects for timing (branch
``rtl-timing``, commit b0c4839, run place-frame-8: 223,520 cells without
buffers and ties). That RTL is not yet on main. The
registers of the look-ahead add 1,865 flip-flops, 3.2% of the total.

The excess lies mainly in the pass and in level 2. The exact latencies of
section Latency leave the pass four column syntheses and four lowpass
syntheses, each busy in 16 to 48 of every 768 cycles, and level 2 three
column and eight row filters. Sharing them in time needs later results and
therefore a revised latency table, ring margins and queue depths, which the
schedule check must confirm before the RTL follows. The outline is set from
the netlist that is frozen, and no function is cut or added to reach a
size.

Schedule check
--------------

``model/schedule.py`` checks this schedule in three parts.

* It holds the group table of section Final reads as written here, derives
  the table again from the latencies of section Latency, and fails when the
  two differ.
* It plays the source, the input buffer, the pair slots, the frame decision
  and the output and map buffers cycle by cycle. The cases are a full-rate
  source, pauses of 1 to 12 cycles after every plane row, a pause of 12
  cycles after each of the 24 beat positions of a plane row, the same with
  the strip's first beat in the last cycle before its first frame, random
  pauses within the 12-cycle rule, a consumer ready 120 of 192 cycles from
  each of the eight period boundaries, and a late strip whose first beat
  comes in cycle 0 of a working frame. It fails on an idle frame in any of
  these cases and on a strip that waits more than 4 frames for its start. It
  also reports the cost of a pause of 24 cycles after every plane row and
  the longest pause between two strips of 8 rows that keeps them back to
  back.
* It plays every macro access cycle by cycle for every strip height from 8
  to 200 in steps of 4, for back-to-back strips of 4, 2 and 3 planes at 8
  and at 64 rows, for single strips of 2 and 3 planes, and for the source
  cases above whose pairs leave their own slots. It fails on two accesses to
  one macro in a cycle, on two level 2 positions out in one cycle or out of
  plane order, on a read of a ring word that is not yet written or already
  overwritten, on a held-coefficient path longer than 5 cycles, on a
  decision later than its first final read, on a fused region beyond 512
  words, and on a write queue whose largest occupancy reaches its depth.

The RTL asserts the same bounds on one access per macro and cycle, on the
fine-ring overwrite window, on the held path and on queue overflow. The check
prints the accesses per macro per frame and per 48-cycle window, the largest
occupancy of every queue and buffer, and the figures of section Flow control,
and ``--table`` prints the slot tables of this section. ``--trace FILE``
writes every access of three back-to-back strips of 8 rows (4, 2 and 3
planes) with its frame, cycle, macro, class, address and content, as the
reference for the memory requests of each unit's testbench. The option
``--fault`` plants one fault of each kind (``conflict``, ``ring``, ``path``,
``decision``, ``capacity``, ``table``, ``queue``, ``input``, ``output``,
``wait``, ``position``), so that the check can be seen to fail. It runs in
``make check`` in about 30 seconds.

Revisions
=========

The block is delivered in three revisions. The base revision is the design
described above. ECO 1 adds a hysteresis to the plane selection, and ECO 2
keeps it and adds a clip flag. Both ECOs are made on the routed base
database. The differences are given in the following table.

========== =========================================== ======================
Revision   A later plane replaces the running best if  ``STATUS.CLIP``
========== =========================================== ======================
base       ``candidate > best``                        reserved, reads 0
eco1       ``candidate > best + (best >> 4)``          reserved, reads 0
eco2       ``candidate > best + (best >> 4)``          sticky clip flag
========== =========================================== ======================

Selection hysteresis
--------------------

From ECO 1 on, a later plane replaces the running best only when its
activity exceeds the best by more than a sixteenth of the best, rounded
down. Both activities are unsigned and below 2**16, and the sum
``best + (best >> 4)`` is formed in 17 bits, so it never overflows. ``best``
is the activity of the plane that holds the running best at that point,
which need not be plane 0. The rule applies to the fine and the coarse
selection alike. The 3 x 3 majority, the coarse agreement and the lowpass
mean are unchanged. Below a best of 16 the rule equals the base rule.

In flat background the activities of the planes differ little, so the
earlier plane is kept there instead of following noise. The following table
works the rule through at the threshold. With a best of 207 the sixteenth is
12.9, which is rounded down to 12, so the threshold is 219 and not 220.

====== ============ =========== =========== =========== ===========
best   best >> 4    threshold   candidate   base        ECO 1
====== ============ =========== =========== =========== ===========
200    12           212         212         replaces    keeps
200    12           212         213         replaces    replaces
207    12           219         219         replaces    keeps
207    12           219         220         replaces    replaces
15     0            15          16          replaces    replaces
====== ============ =========== =========== =========== ===========

Clip flag
---------

In ECO 2 a strip is clipped when, at any of its fused pixels, the sum of the
lowpass part and the detail part lay below 0 or above 1023 before the final
saturation. A sum of exactly 0 or exactly 1023 does not clip. Saturation in
the level 2 synthesis, or of the detail part to 14 bits, does not count on
its own. The flag of each strip travels with its report to
``STATUS.CLIP``, which the Zakopane-EDF interface specifies (section
STATUS).

Reference results
-----------------

``model/edf_model.py`` takes the revision and returns the clip flag of the
strip with its fused pixels and height map. ``model/make_cases.py`` writes
the base results to ``tests/cases/NAME``, and the results of the same inputs
in the ECO revisions to ``tests/cases/eco1/NAME`` and
``tests/cases/eco2/NAME``, the latter with the clip flag of every strip
(``clip.hex``). The base files are unchanged by the revisions.

Two cases serve the changes. The generator checks the properties below and
stops when one is missing.

* ``hysteresis`` has four planes, then two. In a background of low
  contrast, plane 1 has 3% more contrast than plane 0. In the height map
  there, the base takes plane 1 at most positions, and ECO 1 keeps plane 0
  at every position that is not next to the other region. Elsewhere each
  plane has 1/16 more contrast than the one before, which puts fine and
  coarse positions exactly at the threshold and one above it, also against
  a best that is not plane 0. Base and ECO 1 results differ in both strips.
  Each of the rules ``candidate >= threshold``, ``candidate > threshold +
  1`` and a sixteenth rounded to nearest, put in at either the fine or the
  coarse level alone, changes the result of the first strip.
* ``clip`` has four strips of two planes, plane 1 flat so that it never
  wins. Their sums reach -1 at one pixel, exactly 0, 1024 at one pixel and
  exactly 1023. The results are equal in all revisions, so the strips test
  the flag alone.

The testbench takes ``+revision=base``, ``eco1`` or ``eco2`` (base when
absent), which selects the expected results and whether ``STATUS.CLIP`` is
compared with the clip flags. Where a run sends strips of random pixels,
whose flags the testbench does not know, ``CLIP`` is not compared in ECO 2.
Each ECO revision runs the ten base runs with its ``+revision`` and the runs
``hysteresis`` and ``clip``.
