.. ============================================================================
.. timing_rtl.rst : record of the RTL timing rework of the frame engine
.. ============================================================================

==========================================
RTL timing rework
==========================================

.. sectnum::

The reworked RTL of five rounds is main's RTL since the fifth round
(section Fifth round). Up to the fourth round it was kept on branch
``rtl-timing``, because its mutant draw caught fewer than the 26 of 30 that
the configuration asks for. It still does (25 of 30), and that miss stands
in ``signoff/pending`` (section Mutants and review row F15).

Cause
=====

The placed trial netlist of the frame engine missed setup by 11.247 ns at
the slow corner (place-frame-6, 11,864 failing endpoints). A scan of every
failing path (``find_timing_paths`` on ``place.odb``, slack below -0.42 ns)
gave 11,599 endpoints, and 11,178 of their worst paths started at the frame
counter flops in ``u_frame``. Along a typical path the counter bit and its
decodes passed through four to six nets of 60 to 3,000 loads, each a buffer
tree of 1 to 3 ns, before a select of tens to hundreds of bits.

=================== ========== ===========
Unit                Endpoints  Worst (ns)
=================== ========== ===========
``u_pass``          1,688      -11.247
``u_plane0`` to 3   4,762      -9.553
``u_level2``        2,929      -8.772
``u_fused``         162        -8.506
``u_level1``        1,806      -6.606
``u_select``        41         -4.706
``u_input``         10         -2.423
``u_detail``        38         -1.400
clock gate enables  about 160  -10.666
=================== ========== ===========

Change
======

The frame counters run freely from the core reset and nothing else loads
them. ``rtl/edf_frame_timer.v`` holds the counter as a module, and an
instance with ``LEAD = n`` holds in every cycle the count that ``u_frame``
will hold n cycles later. Every unit now takes its slot decodes one or two
cycles ahead and registers them, either from such a copy (plane and fused
memories, selector, input sequencer) or from the frame bus of the previous
cycle where the unit bench runs its own frame counter out of step with the
reset (pass, level 1, level 2, detail). Selects and enables of more than
about 64 loads were split into registered copies, with inputs that differ
so that synthesis keeps them apart. Level 2's position queue now picks in
one step, and the pass registers its queue shift enables per entry. Each
new register has an assertion against the expression it replaced, so every
bench run compares the two in every cycle; Verilator's ``--binary`` build
of the bench evaluates these immediate assertions. No port of any unit
moved by a cycle: the unit benches pass with unchanged vectors, and the
pass and level 2 were also run beside their old RTL with a comparison of
every output in every cycle (0 differences).

Each unit was timed alone with Yosys and ABC at the slow corner and OpenSTA
with ideal wires, inputs at 2.0 ns (unit proxy). The figures are the worst
slack over all paths of a unit, leaving out the SRAM's own read path to its
capture flop in the memory units (+1.46 ns before and after).

=================== ============ ============
Unit                Before (ns)  After (ns)
=================== ============ ============
``edf_pass``        -36.48       -11.04
``edf_level2``      -38.00       +1.89
``edf_level1``      +0.10        +2.76
``edf_detail``      +0.405       +1.83
``edf_select``      +2.692       +2.742
``edf_input``       +3.713       +4.160
plane memory        +3.34        +4.55
fused memory        +3.72        +4.34
=================== ============ ============

Placement
=========

Run place-frame-7 (commit 38f9653, ``make place``, 4 threads) placed the
reworked netlist (218,454 cells without ABC's buffers, 60,369 flip-flops).
It does not yet carry the second round on level 2.

.. code-block:: text

   place: 5794 nets buffered by 31643 tree buffers
   place: WNS -8.112 ns, TNS -9460.812 ns, 2622 failing endpoints, cell area 8007203 um2, 271572 instances
   check_floorplan: 0 misses

=================== ================= =================
Figure              place-frame-6     place-frame-7
=================== ================= =================
WNS (ns)            -11.247           -8.112
TNS (ns)            -66,046           -9,461
failing endpoints   11,864            2,622
flip-flops          58,936            60,369
=================== ================= =================

The failing paths of place-frame-7 start at:

* ``u_frame.frame_work_next`` into ``u_pass`` (1,198 endpoints, -8.112 ns),
  through the pass's window read logic, the ranks of the in-place words and
  the 73-bit queue select;
* ``u_input.head_pointer`` into the four plane memories (658, -5.670 ns):
  the input sequencer decides its pop through its store multiplexers, and
  the write strobe then crosses about 2 mm to the plane channels through 15
  repair buffers;
* ``u_pass.kept_count`` and ``u_pass.extract_slot`` inside the pass (279);
* the frame bus and ``pick_valid`` into level 2 (194), which the second
  round on level 2 addresses.

Second round
============

The pass then took the rest of its decodes a cycle ahead: the lowpass take
selects, the words that each cycle's reads complete, ``mean_take`` and the
queue head compares (unit proxy -11.04 to -2.36 ns). Level 2 picks its next
position in one step (+0.80 to +1.89 ns). The input sequencer decides its
pop a cycle ahead and keeps the head entry in registers, so the pair write
strobe leaves it through one gate (2.05 to 0.41 ns from a register to
``pair_write``). Run place-frame-8 (commit b0c4839, 4 threads) placed the
result (223,520 cells without ABC's buffers).

.. code-block:: text

   place: 5809 nets buffered by 31838 tree buffers
   place: WNS -6.526 ns, TNS -4997.412 ns, 2246 failing endpoints, cell area 8065157 um2, 277248 instances

=================== ================= ================= =================
Figure              place-frame-6     place-frame-7     place-frame-8
=================== ================= ================= =================
WNS (ns)            -11.247           -8.112            -6.526
TNS (ns)            -66,046           -9,461            -4,997
failing endpoints   11,864            2,622             2,246
=================== ================= ================= =================

The failing paths of place-frame-8, by start and end:

=============================================== ========= ==========
Start into unit                                 Endpoints Worst (ns)
=============================================== ========= ==========
``u_pass.kept_drop`` into ``u_pass``            125       -6.526
``u_frame.frame_work_next`` into ``u_pass``     1,203     -4.954
``u_level2.ahead_iota`` into ``u_level1``       47        -4.138
``u_frame.frame_work_next`` into clock gates    20        -4.067
``u_pass.plan_active`` into ``u_pass``          32        -3.694
``in_valid`` into ``u_input``                   138       -3.311
all others                                      681       -1.550
=============================================== ========= ==========

``u_level2.ahead_iota`` feeds level 1 because synthesis merged level 1's
register of the coming count with level 2's, which holds the same value, so
one flop drives both units across the hub. The input port path comes from
the sequencer's new look-ahead, which now takes the accept of the same
cycle into the next cycle's head and pop. ``frame_work_next`` is decided in
``u_frame`` in cycle 190 and reaches the pass and the clock gate enables
from one flop.

Mutants
=======

``signoff run --only bench,coverage,mutants`` on the reworked RTL (commit
b0c4839, run mutants-rtl-timing-1) caught 24 of 30 mutants of the draw
over all modules, and the control draw 15 of 20. A 72-row strip in the
extremes case, so that the eighth strip of the oneplane run fills strip
table entry 7 with a height whose bit 6 is set, caught one more (commit
9d66f65, 25 of 30). For each of the other five survivors a bench run
instrumented with the queue depths gave the reason it is not seen:

============================================= ==========================================
Survivor                                      Why no run sees it
============================================= ==========================================
activity carry bit 12 inverted (level 1)      adds 8,192 to every plane's activity, which keeps their order
plane 2 level 2 class bit stuck at 1          level 2 requests come only in level 2 slots (asserted)
pass fresh queue entry 7 shift stuck at 1     the fresh queue held at most 6 entries in every run
pass first fresh bank stuck at 0              wrong for one cycle on an empty queue, read only at 5 entries
pass finished queue fill bit stuck at 1       the finished queue held at most 1 entry in every run
============================================= ==========================================

The queue depths come from the fixed schedule, not from the data: all ten
runs and the backpressure run with seeds 1 to 30 gave the same largest
occupancies. None of the five was proved unreachable, and the design was
not changed to remove them.

Clock tree and global route of the branch
=========================================

The placed database of place-frame-8 went on through ``make groute`` with
6 threads (cts-frame-5, groute-frame-3, scripts of main).

.. code-block:: text

   cts: setup WNS -7.491 ns TNS -6800.365 ns (slow), hold WNS -0.319 ns TNS -9.338 ns (fast), -0.692 ns (slow), cell area 8784590 um2
   clk   registers  60721  latency min 6.154 mean 6.487 max 7.072  skew 0.918 ns (slow, late)
   groute: overflow 5665, setup WNS -6.854 ns TNS -7056.575 ns (slow), hold WNS -2.770 ns TNS -570.759 ns (fast), -2.855 ns (slow)

Global route overflowed on 5,665 edges, all of them over F1 and around its
corners, against 1,122 for main's netlist in groute-frame-1. The reworked
units move more of their logic between the pass and F1's north pin edge,
so review row F11 binds harder on the branch than on main.

Third round
===========

A third round on the branch took the remaining groups of place-frame-8
unit by unit, each with the unit proxy of the first rounds and with every
changed unit beside its old copy in the top-level bench (Verilator and
Icarus, ports compared every cycle, 0 differences):

* pass: the go decisions of the kept and new-row windows are registered a
  cycle ahead, with one copy per group of entries and one-hot fills; the
  queue decisions after ``frame_work_next`` are made for both of its values
  and picked at the flops; the plan-time configuration writes come from
  held registers; the step-start window address takes its bank settings
  from registers;
* level 1: its look-ahead registers are written in always blocks marked
  keep, so that synthesis no longer merges them with level 2's (review row
  F12); token fields are picked a cycle early; the lifting samples are
  registered ahead of the row lifters;
* level 2: the next pick is found a cycle ahead, so that the tap codes and
  start selects come from registers;
* write queue and word backlog: one-hot copies of the read pointer, one
  per 25 bits of the head word;
* input sequencer: the port beat lands in a register, and ``in_valid``
  only picks between the next states prepared from registers, so
  ``in_ready`` comes from flops;
* detail unit: pack decodes registered a stage ahead in copies per 32-bit
  group, and the strip lookup by registered rows left.

With the keep-out below F1 (``runs/place_trials.rst``) the whole chip
placed at (place-frame-9, synth-frame-4, 6 threads):

.. code-block:: text

   place: WNS -5.689 ns, TNS -4643.782 ns, 1782 failing endpoints, cell area 8247620 um2, 287415 instances

=================  ===========  ===========  ===========
Run                WNS (ns)     TNS (ns)     Failing
=================  ===========  ===========  ===========
place-frame-6      -11.247      -66,046      11,864
place-frame-8      -6.526       -4,997       2,246
place-frame-9      -5.689       -4,644       1,782
=================  ===========  ===========  ===========

.. figure:: place_branch.png

   place-frame-9 by unit: the keep-out below F1 holds only buffers (grey),
   and the pass (brown) stands on both sides of it. Made by
   ``scripts/layout_picture.py --units`` from a DEF of ``place.odb``.

Of the 1,605 endpoints worse than -0.42 ns, about 1,500 now start at the
pass's ``step_soon`` and end in its in-place and finished queues, their
push outputs and the clock-gate enables of those queues: the stamp
compares and take decisions between the step start and the queue loads,
with 2.3 ns of wire on the worst path. The rest are the pass's
``wait_count`` to ``extract_detail`` (-3.05 ns), its plan and take paths,
and level 1 to plane request enables (-1.45 ns).

The clock tree and global route of this placement (cts-frame-6,
groute-frame-4) gave:

.. code-block:: text

   clk   registers  61787  latency min 6.663 mean 6.989 max 7.547  skew 0.884 ns (slow, late)
   cts: setup WNS -8.180 ns TNS -5881.125 ns (slow), hold WNS -0.242 ns TNS -16.264 ns (fast), -0.567 ns (slow), cell area 8971994 um2
   groute: overflow 2379, setup WNS -8.296 ns TNS -5222.772 ns (slow), hold WNS -1.058 ns TNS -87.794 ns (fast), -0.886 ns (slow)

The tree's 0.884 ns of skew over an insertion delay of 7 ns costs about
2.5 ns of setup against the placement. Global route overflowed by 2,379
against 5,665 for place-frame-8, but 1,767 of it still lies on edges of
capacity 0 over F1, from 123 nets: F1's captured read data
(``read_data_f1``) from its north pin edge to the pass south of it, and
77 buffer nets (``netNNNN``), whose drivers and loads were not traced
further (review row F11).

Two more changes followed on the branch: the pass's in-place queue written
for both outcomes of the take, with the take's stamp compares registered a
cycle ahead (unit proxy to ``place_entry`` 8.61 to 6.50 ns), and level 1's
lifting adds split with their low part registered a stage ahead (level 1's
worst proxy path 4.89 to 3.94 ns). Their placement (place-frame-10, commit
8fbbef1) is not a measure of them: global placement ran its 5,000
iterations with the overflow between 0.24 and 0.26 and the wire length
oscillating around 7.8e7 um, and left the units mixed over the whole die
(-11.269 ns, 7,676 failing endpoints). The earlier placements of the frame
netlist never went below an overflow of about 0.2 either, but each detected
a divergence near iteration 490 and went back to its snapshot (review row
F13, ``doc/implementation.rst``); this one detected none. The same netlist
placed with a target density of 0.66 in place of 0.60 (place-d66-1, a trial
outside the flow's settings, 4 threads) detected the divergence at
iteration 500 and kept that snapshot:

.. code-block:: text

   place: WNS -4.387 ns, TNS -832.382 ns, 1364 failing endpoints, cell area 8226491 um2, 283878 instances

That is the best placed figure of the branch so far, but it mixes the RTL
changes with the density, and it has had no clock tree. The mutant draw of
commit 8fbbef1 (mutants-rtl-timing-3) catches 24 of 30.

The third round's mutant draw (mutants-rtl-timing-2) catches 24 of 30:
the five survivors of the earlier draw and one in the input sequencer's
new idle-slot pop (``now_next`` stuck at 1 in the outcome without a beat),
which has not been analysed further. Main therefore still keeps the RTL of
b17c1db.

Fourth round
============

The fourth round started from the placement of commit d22e978 with the
flow's new placer stop and density (place-frame-11) and the detours round
F1 (place-frame-12), and took the failing groups below -0.42 ns (782 at
place-d66-1) unit by unit, with the same unit proxy and the same
comparison of every changed unit with its old copy in the top-level bench
under Verilator (all ten runs, ports compared every cycle, 0 differences):

* level 2: its plane requests are registered per plane and macro a cycle
  early with their work flag, and its lowpass port registers are kept
  apart from the packing copy that synthesis had merged them into;
* selector: every entry adds its own lowpass sum, so the position only
  enables an entry;
* detail unit: the high band's sum is added a stage earlier, and the next
  stage is a plain register copy across the wire;
* pass, first step: a load strobe per plan table entry replaces
  ``plan_time`` (305 loads); the go decisions come from pass flags stored
  with each entry, with the late plan bits choosing last; the finished
  queue is a ring with one-hot head copies, so a take only moves the
  heads;
* pass, second step: the in-place words are kept by word number with their
  write enable alone, and the queue holds one-hot word numbers only;
  ``place_blocked`` is worked out for none, one and two or more new words;
  ``column_time`` takes ``frame_work_next`` at the flop;
* input sequencer: its head and outcome registers were computed for every
  value of ``in_valid`` and ``frame_work_next``. Placed, that moved its
  miss from ``frame_work_next`` (-0.99 ns) to the new ``beat_seen`` flop
  (-2.29 ns, 120 endpoints), so the unit went back to its third-round
  form (commit 9922d25).

Every run below placed the whole chip on 4 threads with the flow of the
branch (density 0.66, stop at 0.20, detours round F1). The failing
endpoints are those below 0.

===============  ========  ====================================  ========  ========  =======  ===========
Run              Commit    RTL                                   WNS (ns)  TNS (ns)  Failing  Below -0.42
===============  ========  ====================================  ========  ========  =======  ===========
place-frame-12   f0b810c   third round                           -4.425    -843      1,419    about 780
place-frame-14   7402d85   + level 2, selector, detail, input    -5.394    -2,159    1,853    1,486
place-frame-15   ee6b1fb   + pass, first step                    -4.564    -522      891      531
place-frame-16   9922d25   input back                            -3.540    -483      698      not read
place-frame-17   abc0bfe   + pass, second step                   -3.495    -534      507      366
===============  ========  ====================================  ========  ========  =======  ===========

The count below -0.42 ns of place-frame-12 is that of place-d66-1 on the
same RTL (782). In place-frame-14 the pass's finished queue, which that
step did not touch, fell from -2.2 to -3.9 ns with 584 more endpoints,
so part of each row's change is the placement's own spread. The worst
groups of place-frame-17 are:

.. code-block:: text

   -3.49  12  u_frame.u_timer.frame_iota -> u_pass.word_done_ahead
   -2.85  20  u_frame.frame_work_next -> u_input.write_*_outcome, pop_*_outcome
   -2.01 120  u_frame.frame_work_next -> u_input.head_data_a, head_data_b
   -1.94  40  u_pass.take_low -> u_pass.pixel_data
   -1.80   4  u_frame.frame_work_next -> u_plane0, u_plane1 request_enable
   -1.58  50  u_pass.wait_count -> u_pass.extract_detail
   -1.57   7  u_frame.u_timer.frame_iota -> u_pass.bank_synth_slot, bank_raw*
   -1.56   4  u_pass.column_tag -> u_pass.kept_start_group
   -1.53   6  u_detail.high_rest -> u_detail.high_sum
   -1.51  14  u_pass.arrive_index -> u_column_synthesis.h_before2

.. figure:: place_frame17.png

   place-frame-17 by unit: the pass (brown) on both sides of the keep-out
   below F1, level 2 (green) beside F1, and buffers in grey. Made by ``scripts/layout_picture.py --units`` from a DEF
   of ``place.odb``.

The global route probe of place-frame-17 (groute-probe-10) overflows by
679, 380 of it on edges of capacity 0, most at F1's north-east corner.
The clock tree and global route of place-frame-17 (cts-frame-8,
groute-frame-6, 8 threads) gave:

.. code-block:: text

   clk   registers  62583  latency min 6.076 mean 6.402 max 6.997  skew 0.921 ns (slow, late)
   cts: setup WNS -3.688 ns TNS -1223.508 ns (slow), hold WNS -0.351 ns TNS -8.802 ns (fast), -0.662 ns (slow), cell area 8894831 um2
   groute: overflow 2126, setup WNS -3.864 ns TNS -1012.616 ns (slow), hold WNS -1.958 ns TNS -130.793 ns (fast), -2.129 ns (slow)

The tree now costs 0.19 ns of setup against the placement, where it cost
2.5 ns in the third round. Global route after the tree overflows by 2,126,
1,274 of it on edges of capacity 0, all around F1, against 531 for main's
netlist with the same stages (groute-frame-5).

The mutant draw of place-frame-14's RTL catches 25 of 30 (mutants-rtl-
timing-5) and that of place-frame-17 24 of 30, 16 of 20 in control logic
(mutants-rtl-timing-6). The six survivors of the latter are those of
commit d22e978 (mutants-rtl-timing-4). None of them was caught by a
better test. Worked through the RTL and the model, none can change an
output:

* ``compress.a[13]`` inverted (position activity): every fine activity
  gains 8,192 alike unless two of the three magnitudes behind the bit
  reach 4,096, which 10-bit pixels do not allow (the two HH magnitudes sum
  below 8,192); searches over pixel patches with the model reached 4,092;
* ``now_next`` stuck at 1 (input sequencer, idle pop): a row ahead of its
  frame always has its first pair at the head, which always counts as
  reached;
* ``class_level2[0]`` stuck at 1 (plane memory): level 2 requests only in
  its own class slot, which the unit's assertion also checks;
* ``fresh_shift[12]``, ``inplace_work[1]`` in ``load_taken`` and
  ``column_out_bank`` (pass): they need seven columns in the new-row
  window (at most six), an in-place word queued when another arrives for
  the same macro (a word waits at most 2 cycles, arrivals are at least 4
  apart), and a kept go on a bank-1 window's first load (never closer than
  2 cycles). These three rest on counters in all runs of the bench, 11
  seeds of the random tests and 270 random strip sequences, not on a
  proof.

The command replaced two mutants as proved equivalent but left the
input and plane memory survivors undecided within its time limit. The
branch therefore still misses the bar of 26, and main keeps the RTL of
b17c1db. The branch's ten bench runs now take 55 s in all on the loaded
machine (47 s at place-frame-14, under 40 s at d22e978), over the 40 s
that the command asks of a bench.

Fifth round
===========

The fifth round started from place-frame-17 (commit abc0bfe), merged with
main's flow, and changed four units side by side, each against its unit
proxy and with its unchanged copy beside it in the unit bench and in all
ten top-level bench runs (0 port differences in each):

* Detail unit: the row trees' high and low sums are split over stages 3
  and 4. Stage 3 reduces the four highpass parts to two vectors and adds
  the low bits, and stage 4 adds the high bits with that carry. The
  proxy's worst stage fell from 4.06 to 3.66 ns.
* Frame unit and input unit: ``frame_work_next`` is no longer one flop
  for the whole die. The frame unit keeps a copy for each of the input
  unit, level 1, level 2 and the pass, all five in one kept always block so
  that synthesis merges none. The input unit works out its next-state
  outcomes for both values of its pop and lets the pop choose at the flops,
  and works out the pop for each entry that can become the head. The plane
  memories take ``pair_write`` first in their enables. The input proxy's
  path from ``frame_work_next`` fell from 4.61 to 3.80 ns.
* Pass control: the frame bus is copied into kept flops, and the step,
  the place in the step and the plan period are registered one and two
  cycles ahead from the copy. ``word_done_ahead`` picks among three
  candidates with the late slot decodes last, ``column_time`` uses a
  one-hot place in the step, and the start queues' decisions use their
  one-hot fills. No path from the frame bus into ``column_time``,
  ``word_read_kept`` and the bank slots is longer than 4.9 ns in the
  proxy, against up to 8.8 ns.
* Pass data: the synthesis filters are carry-save sums of power-of-two
  terms with the final add split over the last three stages, the lowpass
  sums are carry-save with a split add, and the extract selects, staging
  strobes and take selects are registered a cycle ahead in copies per
  field or pixel. The column synthesis fell from 8.78 to 4.44 ns in the
  proxy, the take to ``pixel_data`` from 8.01 to 5.56 ns and the lowpass
  from 7.84 to 5.08 ns.

Every new register has an immediate assertion against the expression it
replaced. Three faults showed only at integration (review row F18):

* The mutation check's netlist writer put a constant on the left of an
  assignment for the lowpass carry vectors, whose bit 0 is always 0, so
  the bench of mutants did not build. The lowpass stores them without
  that bit.
* A SystemVerilog reading shares the variables of a static function
  between its calls from continuous assignments, as in review row F14, so
  the read_slang model of the pass wrote X into F0 and F1 and failed the
  workload run. The new functions are automatic, and the model then passed
  the pass unit bench.
* The integer loop variables of a kept always block became kept flops of
  constant value. Synthesis rejected their outputs as second drivers of a
  constant (``check -assert``), and its threaded ``opt_clean`` did not end
  on that netlist in 70 minutes. The block is written per entry in a
  generate loop, and synthesis now runs Yosys on one thread.

The fifth round's RTL (commit dcb8b17) synthesised to 233,988 cells
without buffers and ties and 61,994 flip-flops (synth-frame-5), against
229,076 and 60,369 after the third round. It was placed with the place
stage's new setup repair (review row F17, 5 threads):

=================  =========  ===========================  =========  =========  =======
Run                Commit     RTL                          WNS (ns)   TNS (ns)   Failing
=================  =========  ===========================  =========  =========  =======
place-frame-17     abc0bfe    fourth round, no repair      -3.495     -533.7     507
setup-trial-d      abc0bfe    fourth round, repaired       -0.041     --         --
place-frame-19     dcb8b17    fifth round, repaired        -0.054     -0.054     1
=================  =========  ===========================  =========  =========  =======

Before its first repair round 205 endpoints of place-frame-19 failed. The
round ended at +0.010 ns with four chained repair buffers to remove, and
after legalisation the second round took 14 endpoints to -0.072 ns. The
one failing endpoint after the last legalisation runs from
``u_pass.fresh_move`` to ``u_pass.kept_start_group``. The gate of -0.42 ns
for the placed trial netlist is met. 262 nets took detours round F1 before
``repair_design`` and 33 after it, and the floorplan check found no miss.

The mutant draw of this RTL catches 24 of 30 (mutants-rtl-timing-7). The
new bench run ``pauses`` pauses the source after the second and the ninth
beat of every plane row and catches the input unit's new survivor, a term
of its ready for the case of a pair write with a waiting beat. With that
mutant in, ``in_ready`` drops in the cycle after such a write and the
input row takes 256 cycles or more. With it the
draw catches 25 of 30 and 16 of 20 in control logic (mutants-rtl-timing-9).
The five others are those of the fourth round other than the input pop,
and no test caught them (section Mutants). The bench's eleven runs take
65 s on a loaded machine.

The RTL went to main at this point, with the mutant miss listed in
``signoff/pending``: it meets the placement gate, where main's RTL of
b17c1db missed it by 11.1 ns.

Open
====

The routing and sign-off of the reworked RTL have not been run. Its clock
tree (cts-frame-9, skew 1.012 ns over all registers) left -1.884 ns in
``clk`` on paths from ``in_valid`` into clock-gate enables, whose gates
sit early in the tree, and -3.548 ns on ``scan_en`` paths into pclk
registers that only the flow times. The clock tree cost 0.19 ns of setup slack on
place-frame-17 (cts-frame-8) and 0.69 ns on place-ft-1 (cts-ft-1), and setup repair after
the tree made no progress (setup-trial-e), so the placed margin is thin.
The congestion at F1's north-east corner (review row F11) and the five
mutant survivors remain.
