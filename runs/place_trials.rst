.. ============================================================================
.. place_trials.rst : record of the placement trials on the frame netlist
.. ============================================================================

==========================================
Placement trials on the frame netlist
==========================================

.. sectnum::

Cause
=====

The frame netlist of synth-frame-3 (214,904 cells, 58,936 flip-flops) was
placed in place-frame-4 at a slow-corner setup slack of -15.845 ns. Almost
every failing path starts at the frame counter (``u_frame.frame_turn`` and
``u_frame.frame_iota``), runs through the slot decodes and ends in a wide
select, most of them in ``u_pass``. The floorplan stage removes ABC's
buffers, so every fanout tree of the placed netlist is built by the place
stage. Its worst path (frame counter to ``u_pass.place_entry``) spent about
16 of its 20 ns in ``sg13g2_buf_1`` cells that ``repair_design`` had inserted
for the fanout limit of 8:

.. code-block:: text

     4    0.82    5.16 ^ fanout16242/X (sg13g2_buf_1)
     4    0.72    5.88 ^ fanout16241/X (sg13g2_buf_1)
     5    0.67    6.55 ^ fanout16236/X (sg13g2_buf_1)
     8    0.90    7.45 ^ fanout16233/X (sg13g2_buf_1)

The fanout repair walks a net's Steiner tree from the loads up and inserts
a buffer wherever more than 8 loads have gathered, so the buffers of one
net form a chain along the tree rather than a tree of log8 depth. On the
same path, a net of 48 loads went through six buffers in series.

The layout picture of place-frame-4 showed the fused unit ``u_fused`` in the
south centre, far from both of its macros. Each of the 64 read data nets of
``u_mem_fused0`` (F0) reached its capture flop through a repair buffer, and
three of those flops missed by up to 0.51 ns. The plane units of planes 0
and 1 stood beside the east column, although their macros are in the west
column.

Changes
=======

The place stage was changed in ``flow/place.tcl`` as follows.

* Every signal net over 8 loads gets a buffer tree of ``sg13g2_buf_4``
  before ``repair_design``, built the way the stage already built the trees
  of the nets over 1,000 loads: the loads are halved along the wider side of
  their box until groups of 8 remain, with one buffer at the centre of each
  group, level by level up to the driver. ``repair_design`` then finds no
  fanout violation and only mends slew, capacitance and long wires.
* The interface cells of the two fused macros (their wrappers and every cell
  on a signal net to their pins, as ``macro_members`` finds them) stand fixed
  in a 40 um band along their macro's pin edge during global placement, at
  the mean x of the pins that they serve, packed row by row from the pin
  edge so that none overlaps another. The two macros face each other across
  the middle of the centre column, so they are found as the R0 and MX slots
  of that column.
* The failing endpoint count is printed with the stage's slack.

The repair variants were first compared on the placed DEF of place-frame-4,
with the stage's repair and tree buffers taken out and the repair run again
without detailed placement (runs repair-trial-a and repair-trial-b). In
repair-trial-a, ``sg13g2_buf_1`` was a dont_use cell during the repair. The
chains stayed, now of ``sg13g2_buf_2`` (six in series on one net). The trees
of repair-trial-b gave the better slack and 12% fewer failing endpoints, so
they went into place-trial-1 with the fused members.

place-trial-2 added timing-driven global placement, which was then left
out of the flow again (see Results). The placer runs
``repair_design`` at each timing step and undoes it afterwards, which had
been too slow on this netlist (place-frame-1). For the trial, the flop
masters were dont_use and every net over 1,000 loads was dont_touch while
the placer ran, its repair was discarded (``-keep_resize_below_overflow 0``)
and it reweighted nets at overflows of 0.79, 0.49 and 0.29. Each of the
three timing steps then took 4 to 6 minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/3, virtual: true.
   [INFO GPL-0101]    Iter: 306, overflow: 0.782, keep resizer changes at: 0, HPWL: 14166583438
   [INFO RSZ-0038] Inserted 28226 buffers in 7134 nets.
   [INFO GPL-0106] Timing-driven: worst slack -1.8378594e-07

Results
=======

All runs used 4 threads on a shared machine. The slack, total negative slack
and failing endpoints are those of the slow corner with placement
parasitics and ideal clocks. The failing endpoints are counted by
``sta::endpoint_violation_count`` (16,736 for place-frame-4, read from its
DEF). The runs are compared in the following table.

=============== ============================ ========= ========== ========= =========== ========= ==========
Run             Change                       WNS (ns)  TNS (ns)   Failing   Area (um2)  Instances Time
=============== ============================ ========= ========== ========= =========== ========= ==========
place-frame-4   none                         -15.845   -105,170   16,736    7,698,504   266,102   16 min
repair-trial-a  repair without buf_1         -11.354   -65,490    13,579    7,801,312   266,257   2.6 min
repair-trial-b  trees on nets over 8 loads   -10.577   -58,476    11,883    7,933,667   270,710   5.4 min
place-trial-1   trees, fused members         -11.248   -66,097    11,865    7,972,965   272,427   825 s
place-trial-2   as 1, timing driven          -10.898   -61,201    11,886    7,972,473   272,395   2,153 s
=============== ============================ ========= ========== ========= =========== ========= ==========

The times of the repair trials cover only the trees and ``repair_design``.
Both repair trials lack detailed placement, and their tree buffers stand
unlegalised at the centres of their groups. place-trial-1 differs from
repair-trial-b in three ways (the fused members, a new global placement and
the legalisation of the trees), and the 0.67 ns between them was not split
among these.

The worst path of place-trial-1 runs through 23 gates and 18 buffers, and
the buffers now take 7.7 of its 18.9 ns. The rest is gates of drive 1 and 2
that drive a tree or a long wire (0.7 to 0.9 ns each) and the frame counter
flop, whose size is held during the repair, at 0.99 ns into 0.17 pF. No
read data net of F0 has a buffer any more, and the worst F0 read path has
+0.99 ns. The fused request registers are still driven from the frame
counter (-8.50 ns at ``u_fused.request_address_f0``), like those of the
planes.

Timing-driven placement gained 0.35 ns of worst slack and 7% of the total
negative slack for 22 more minutes, and its failing endpoint count did not
change. The gain is smaller than the 0.67 ns left unexplained between
repair-trial-b and place-trial-1, so the flow keeps the plain placement of
place-trial-1, and the stage takes about 14 minutes.

To see how far repair can go from here, ``repair_timing -setup
-max_iterations 500`` was run on the placed database of place-trial-2 with
the flop sizes held, outside the flow. The following lines are from its
log:

.. code-block:: text

       0* | ... |  -10.898 |    -1387.1 |   -61200.9 |  11886 | u_pass.place_entry\[0\]\[18\]$_DFFE_PP_/D
    final | ... |   -3.924 |     -859.4 |   -23355.3 |   9463 | u_pass.config_source\[1\]\[7\]$_DFFE_PN0P_/D
   [INFO RSZ-0051] Resized 1039 instances: 1039 up, 0 up match, 0 down, 0 VT

It took 1,405 s and added 0.2% of area. On place-frame-4, 490 iterations
had taken the slack from -14.4 to -7.3 ns. The same repair on place-trial-1
gave -4.388 ns, a total negative slack of -22,984 ns and 9,495 failing
endpoints in 1,446 s, so after repair the timing-driven placement keeps
0.46 ns of worst slack and none of the total.

The unit picture of place-trial-1 shows ``u_fused`` beside the fused column
at the height of F1, and the plane units of planes 0 and 1 still beside the
east column. That of place-trial-2 looks the same.

The trials' script built trees on every signal net that no clock port
drives, so the gated clock nets behind the 627 clock gates got trees too.
With ideal clocks this does not touch the data paths that the table
measures. The script taken into the flow leaves every net whose loads are
clock pins to the tree builder, as place-frame-5 does for the nets over
1,000 loads.

The stage as taken into the flow (commit 31c940e) was then run through
``make place`` once (place-frame-6, 4 threads), with the same figures.

.. code-block:: text

   place: 334 fused macro members in their bands
   place: 5149 nets buffered by 30418 tree buffers
   place: WNS -11.247 ns, TNS -66046.176 ns, 11864 failing endpoints, cell area 7884219 um2, 266313 instances
   check_floorplan: 0 misses

Not tried and open
==================

* Plane units beside their own macros were not tried. After the trees, the
  worst paths of the plane units (-9.56 ns at ``u_plane1.request_enable`` in
  place-trial-1) also start at the frame counter and lie 1.7 ns above those
  of ``u_pass``, so the units' place is not the main cause.
* The trees are built without regard to timing, so a critical load waits
  behind the same number of levels as every other load of its net. The
  buffer type is the same at every level.
* The frame counter flops keep size 1 through the repair.
* No run reached the placed gate of -0.42 ns. The paths are logic depth across the
  die more than placement, which is the RTL's part.
* Global placement still ends by reverting to its snapshot at an overflow
  of 0.22 after a divergence (GPL-0998), as it did in place-frame-4.
* The fused members have not been through clock tree synthesis or routing.

Nets across F1
==============

Global route of the placed database of place-frame-6 alone, without the
clock tree, with the flow's layers and adjustments and 10 congestion
iterations (groute-probe-1, 3 threads), overflowed on 595 edges. Over F1
itself the router sees no vertical capacity at all, and 329 edges there
carried one net each over a capacity of 0:

.. code-block:: text

   329 ('Vertical congestion', capacity 0, overflow 1)   x 2300 to 2700 um, y 1830 to 2010 um

Only 14 nets made those edges, each across the whole height of the macro.
They run from a repair buffer (``wireNNNN``) just south of F1 to a gate in
the band of fused members on its north pin edge, about 230 um away in a
straight line. A scan of every net found 325 whose pins all lie within F1's
width with the driver on one side and every load on the other. The router
takes such a net straight across the macro, and detailed route then shorts
it against the SRAM's Metal4 supply pins, as in route-frame-1.

Three changes were judged at this stage and none was kept:

==============================================  ===========  =========================================
Trial                                           Overflow     Where
==============================================  ===========  =========================================
place-frame-6 as it is (groute-probe-1)         595          over F1 and at its north corners
F1 turned to R0, pins south (place-f1-r0)       726          over F1 and its south corners
A buffer beside F1 for each of the 325 nets     1,455        a pile at the east edge
The same buffers in a grid of 8 columns         807          east of F1, north half
==============================================  ===========  =========================================

F1 in R0 moved the fused members to the south edge, where the fused logic
stood, but then the nets between the members and the hub crossed instead.
Its placement gave -9.915 ns against -11.247 ns, which was not followed
further since the plan faces F1 north. The detour buffers opened the nets'
boxes past the macro edge, but 325 nets round one corner of F1 made more
overflow than they removed. The nets across F1 come from logic that talks
to F1's pins from the south, so the next step is on the placement of the
fused unit and of the repair buffers, with the frame netlist's new RTL.

F1 beside F0
------------

With the reworked RTL of branch ``rtl-timing`` (netlist of place-frame-7),
F1 was also placed at the north edge beside F0, in R0 with its pins facing
the hub, so that both fused macros have all their partners to the south
(place-f1-north, commit 38f9653 with the trial's floorplan and band
changes, not kept). No net then crossed F1, but 102 crossed the lowest
plane macros P1b and P3b, whose partners now lay further north. The
placement was worse than with F1 in the centre (WNS -10.214 ns against
-8.112 ns, 299,140 instances against 271,572, the difference in repair
buffers), and its global route probe was stopped after 40 minutes in its
fifth extra iteration, without a figure. The centre place of F1 that the
plan gives stays.

Keep-out south of F1
--------------------

The branch's netlist (place-frame-8) made the crossing worse: a global
route probe of its placed database, without the clock tree and with the
flow's layers and adjustments (groute-probe-2, 3 threads), overflowed by
2,270, of which 1,495 on edges of capacity 0 over F1. Its clock tree
database overflowed by 5,573 in the same probe (groute-probe-3), as in the
flow's own global route (groute-frame-3, 5,665).

A probe with TopMetal1 open to signals (groute-probe-4) fell to 891, with
TopMetal1 at 4.8% use. The requirements keep signals on Metal1 to Metal5,
so that was a measure of the cause only and goes no further.

The logic that crosses F1 stands straight south of it. A soft placement
blockage below F1 keeps the placer's cells out of that column while
repair buffers may still stand in it. Three shapes were placed from the
same synthesis and floorplan (4 or 3 threads) and probed:

=======================================  ==============  =========  =====  ===============  ========  ==========
Keep-out below F1                        Placement       WNS (ns)   Fail   Probe            Overflow  Capacity 0
=======================================  ==============  =========  =====  ===============  ========  ==========
none                                     place-frame-8   -6.526     2,246  groute-probe-2   2,270     1,495
full width, down to the core edge        place-under-1   -8.557     2,216  groute-probe-5   106       32
150 um short of each corner              place-under-2   -7.054     2,231  groute-probe-6   253       87
full width, 600 um deep                  place-under-3   -13.138    5,447  not run
=======================================  ==============  =========  =====  ===============  ========  ==========

The full-width column split the pass into two halves 784 um apart, whose
nets then took repair buffers across the gap. The global placement of the
600 um deep block did not converge (5,000 iterations at an overflow of
about 0.23, review row F13), so its figures judge nothing. The column 150 um short of
F1's corners keeps nearly all of the gain with less of the split: the
flow takes it (``f1_keepout_margin``), and the floorplan check holds the
placed design to it (seen to fail on place-frame-8 and on the full-width
trial). The worst paths of all three placements are the pass's paths
from ``frame_work_next``, which the second RTL round changes, so the
timing figures of this table judge the shapes only against each other.

The keep-out was then taken through the clock tree and global route with
the third RTL round of the branch (place-frame-9, cts-frame-6,
groute-frame-4). Global route overflowed by 2,379, against 5,665 without
the keep-out (groute-frame-3), but 1,767 of it still lies over F1, from
123 nets that cross the macro's full height. Among them are F1's captured
read data, which leave the capture flops on F1's north pin edge for the
pass south of it. F1 is written from the hub and read by the pass, so
some of its nets must round its corners whatever the keep-out, and the
corners' edges over the macro carry the rest of the overflow at capacity
0. Detailed routing of this database has not been run.

Stop and density of the placer
------------------------------

Every frame placement since place-frame-4 detected a divergence of the
placer once its overflow had fallen to about 0.2, and went back to a
snapshot there, or ran all 5,000 iterations without going back
(place-frame-10, review row F13). A placement of the branch's netlist
stopped at an overflow of 0.25 (gpl-probe-1) was mapped in tiles of
50 um: only 3.2% of the cell area stood above the target density, spread
over the die, so the overflow lies in the placer's own bins of 9.3 x 5.8
um and not in a few crowded regions. The stage therefore stops the placer
at an overflow of 0.20 and leaves the rest to legalisation, at a target
density of 0.66, which leaves 11 points above the 55% that the movable
cells fill (place-frame-11, commit d22e978, 4 threads): iteration 489,
-4.425 ns, 1,421 failing endpoints, against -11.269 ns and 7,676 for
place-frame-10 at 0.60 without the stop.

Detours round F1
----------------

In the probe of place-frame-11 (groute-probe-7), 25 nets still had
guides across F1's interior on Metal2 or Metal4, where the macro leaves no
track. Global route cannot leave a net's box, so a net whose pins north
and south of F1 all lie within its width has no way round. The place
stage now gives each such net two buffers beside the nearer end of F1,
one at each corner, and hangs the pins on the far side on the second
one. Each leg then runs along an edge of the macro or down its end.

=============================================  ==============  =========  ======  ===============  ========  ==========  =========
Variant                                        Placement       WNS (ns)   Fail    Probe            Overflow  Capacity 0  Crossing
=============================================  ==============  =========  ======  ===============  ========  ==========  =========
no detours                                     place-frame-11  -4.425     1,421   groute-probe-7   1,072     784         25
detour buffers at the corners (217 nets)       place-frame-12  -4.425     1,419   groute-probe-8   583       364         9
rows 15 um clear, 30% strips at F1's ends      place-frame-13  -4.665     1,608   groute-probe-9   688       431         12
=============================================  ==============  =========  ======  ===============  ========  ==========  =========

All three used the synthesis of commit d22e978 and 4 threads; the probes
ran without the clock tree. The crossing column counts the nets whose
Metal2 or Metal4 guides span F1's interior 40 um clear of its edges. The
buffers at the corners halved the overflow at no cost in slack, and the
flow keeps them (commit f0b810c). Spreading them away from the macro,
with strips of 30% density beside its ends, gave more overflow and less
slack, and was not kept. In every variant most of what remains lies at
F1's north-east corner (about 390 of it in the 250 um tile there), where
F1's pin edge, the fused members and level 2 meet, in horizontal edges of
the top gcell rows over the macro. The probes do not show whether
detailed routing clears it.

Main's netlist (RTL of b17c1db) was placed with the same stage
(place-frame-18, 4 threads): the placer stopped at iteration 484, 134
nets took detours, and the slack stayed where it was (-11.118 ns and
11,853 failing endpoints, against -11.247 ns and 11,864 for
place-frame-6). Its global route probe (groute-probe-11) overflows by
107, 39 of it on edges of capacity 0, against 595 for place-frame-6
without the keep-out and the detours (groute-probe-1).

The clock tree and global route of place-frame-18 (cts-frame-7,
groute-frame-5, 6 threads) gave:

.. code-block:: text

   clk   registers  58856  latency min 6.038 mean 6.423 max 6.998  skew 0.960 ns (slow, late)
   cts: setup WNS -12.250 ns TNS -72257.690 ns (slow), hold WNS 0.025 ns TNS 0.000 ns (fast), 0.057 ns (slow), cell area 8571194 um2
   groute: overflow 531, setup WNS -11.743 ns TNS -66209.484 ns (slow), hold WNS -0.652 ns TNS -16.568 ns (fast), -0.802 ns (slow)

Global route after the tree overflows by 531, 246 of it on edges of
capacity 0, against 1,122 for main's first pass (groute-frame-1), and
all of it within 250 um of F1. Six nets still have guides across F1's
interior, four of them wire buffers that the repair put beside F1's east
end, and the edges at F1's ends and pin edge carry the rest, shared by
repair buffers, tie nets, the detours, F1's read data and some clock nets.
The probe before the tree had read 107, so the tree and the diodes at the
macro pins add most of what is left. Detailed routing was not run.
