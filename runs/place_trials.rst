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
nets then took repair buffers across the gap, and the 600 um deep block
made a wall that the pass's nets ran round. The column 150 um short of
F1's corners keeps nearly all of the gain with less of the split: the
flow takes it (``f1_keepout_margin``), and the floorplan check holds the
placed design to it (seen to fail on place-frame-8 and on the full-width
trial). The worst paths of all three placements are the pass's paths
from ``frame_work_next``, which the second RTL round changes, so the
timing figures of this table judge the shapes only against each other.
