.. ============================================================================
.. place_frame.rst : record of the frame netlist's placement
.. ============================================================================

==========================================
Placement of the frame netlist
==========================================

.. sectnum::

Cause and change
================

The full placement of the frame netlist (synth-frame-3, 214,904 cells
without ABC's buffers, 58,936 flip-flops) had never ended (place-frame-1).
Three separate causes were found, each by reading the stalled process
(a stack sample) or the placer's own lines.

The placer diverged. With neither timing nor routability drive, the Nesterov
placement reached an overflow of 0.178 and then fell back to its snapshot at
0.227, which CI's placement shows too.

.. code-block:: text

         490 |   0.1781 |  1.435639e+07 |   +0.82% |  7.09e-08 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0617669, HPWL increase: 34.0093%.
   [WARNING GPL-0999] Revert to iter:  473 overflow: 0.227 HPWL: 14217015045

Legalisation then adds 4% to the wire length, so the fallback is kept. The channel members, which stood stacked on one proxy point per
channel, now stand in a square at the proxy at the placement density. That
did not change the divergence.

``repair_design`` stalled twice. On ``scan_en``, with 59,563 loads, it
rebuilt the net's Steiner tree (``pdr::primDijkstra``) after every buffer
and made no progress for over 5 minutes. Every signal net over 1,000 loads
(``scan_en`` and the core reset) now gets a buffer tree before the
repair, built by halving its loads along the wider side of their box down
to groups of 8. Clock nets are left to the tree builder. In place-frame-4
the test for them missed the gated clock behind the clock gate of
``u_detail.tag7_valid`` (7,038 flip-flops), which got such a tree of 1,006
buffers, so place-frame-5 skips every net whose loads are clock pins. With that, the repair made no progress on the first 1,000 nets in 15
minutes (place-frame-3). The stacks showed a full delay calculation from the
clock port after each step. A resized flip-flop changes the load on the
clock net, which has no tree yet and 16,848 sinks, so every sink's slew and
every register's arrival were computed again. The flip-flop sizes are held
during the repair, and it then took 4 minutes.

The timing-driven mode runs the same repair inside the placer, so the
placement is now neither timing nor routability driven.

Results
=======

Run place-frame-4 (``make place``, 4 threads, commit 1b537e6) placed the
netlist in 16 minutes.

.. code-block:: text

   place: scan_en buffered by 8511 tree buffers
   [INFO RSZ-0038] Inserted 33827 buffers in 8785 nets.
   place: WNS -15.845 ns, TNS -105169.503 ns, cell area 7698504 um2, 266102 instances
   pass  58936 of 58936 scan flops in the chains
   check_floorplan: 0 misses

The placed setup misses the gate of -0.42 ns for the placed trial netlist by
15.4 ns. 14,683 endpoints fail, 13,835 of them by more than 0.42 ns. The
following table gives the worst groups.

=============================== ========== ========= ==================
Endpoints                       Worst (ns) Endpoints Start
=============================== ========== ========= ==================
``u_pass.place_entry``          -15.85     584       ``frame_turn``
``u_pass.finished_entry``       -12.99     402       ``frame_turn``
``u_level2.columns[].u_column`` -12.77     288       ``frame_iota``
``u_plane2.u_queue_b.store``    -12.36     511       ``frame_turn``
``u_level2.hold_first``         -11.76     288       ``frame_iota``
``u_level1.banks[].letters[]``  -9.62      1,188     ``frame_turn``
=============================== ========== ========= ==================

Almost every failing path starts at the frame counter registers and runs
through a slot decode into a wide select. On the worst paths most of the
delay lies in fanout trees of ``sg13g2_buf_1``, which ``repair_design``
builds for the fanout limit of 8 after the floorplan stage has removed ABC's
buffers (on one level 2 path, 16 of 20 ns). Synthesised alone with the
flow's ABC script and its buffers and timed without wires, the plane memory
unit meets 8.333 ns with 1.46 ns to spare, while level 2 misses because a
few registers (``u_level2.start_plane``) drive about 940 loads each. The
layout picture shows two placement faults besides: the units of planes 0 and
1 stand near the east column, away from their macros in the west column,
and the fused unit stands in the south, so the read data of F0 needed
buffers on its way to the capture flops.

``repair_timing -setup`` on the same netlist after the same repair (run
repair-frame-1, CI's placement of synth-frame-3, 4 threads) took the worst
slack from -14.4 ns to -7.3 ns in 490 iterations (6 minutes) and to -4.8 ns
in 1,300 iterations (15 minutes), each step gaining less. The clock tree
stage and the ECO round therefore bound the setup repair at 1,000 and 500
iterations, so that the full pass ends while the RTL and the placement are
mended.

Clock tree
==========

On place-frame-4 the clock tree stage first stopped because it found no
read capture flop behind F0: the placement left F0's capture flops far from
the macro, and repair had put buffers on its read data nets, so the search
now passes through buffers (cts-frame-1). The tree was then built, but setup
repair on the built tree did not end its first ten iterations in 7 minutes
(cts-frame-2, stacks in the slew estimate of buffer removal) nor, without
buffer removal, in 10 minutes (cts-frame-3, required times of the whole
design at each step). The stage now repairs hold only, and setup is left to
the RTL and the placement. Run cts-frame-4, on place-frame-5, gives the
following lines.

.. code-block:: text

   clk   registers  58856  latency min 6.267 mean 6.604 max 7.127  skew 0.860 ns (slow, late)
   pclk  registers     80  latency min 1.678 mean 1.835 max 1.910  skew 0.232 ns (slow, late)
   u_fused.u_mem_f0 A_CLK 6.173  capture mean 6.481  lead 0.308 ns  sg13g2_buf_8
   u_plane2.u_mem_a A_CLK 6.725  capture mean 7.078  lead 0.353 ns  sg13g2_buf_8
   clock gates 627, clock buffers added for fanout 0 and beside far sinks 1291, largest clock fanout 8
   cts: before repair, setup WNS -18.761 ns TNS -116780.396 ns (slow), hold WNS -0.535 ns TNS -1108.950 ns (fast), -1.334 ns (slow)
   [INFO RSZ-0032] Inserted 6878 hold buffers.
   cts: setup WNS -18.775 ns TNS -116990.606 ns (slow), hold WNS -0.025 ns TNS -0.046 ns (fast), 0.050 ns (slow), cell area 8366066 um2

The insertion delay of ``clk`` is 6.6 ns on average, 79% of the period,
because the tree spans a die of 4.7 by 3.0 mm. The other eight macros lead
their capture flops by 0.46 to 0.53 ns, but F0 and P2a lead by only 0.31 and
0.35 ns, outside the tolerance of 0.05 ns, which the tap search did not
reach. The skew over all registers is 0.860 ns. The skew at the port
registers is left to the sign-off run.

Global and detailed route
=========================

Global route of cts-frame-4 (groute-frame-1) took 2.5 minutes and left
1,122 edges of overflow, all between y = 1800 and 2200 um and x = 2000 and
2900 um, that is over and above F1 in the middle of the centre column. The
channel mouths carry 336 to 359 nets each with no overflow.

.. code-block:: text

   Metal2         1094750        573938           52.43%             0 /  3 / 332
   Metal3         1932547       1128511           58.40%             4 /  0 / 204
   Metal4         2720861        697486           25.63%             0 /  4 / 306
   Metal5         3019194        977638           32.38%             4 /  0 / 280
   groute: overflow 1122, setup WNS -18.638 ns TNS -120988.614 ns (slow), hold WNS -0.727 ns TNS -144.476 ns (fast), -0.583 ns (slow)

Detailed route (route-frame-1, 8 threads) took 14 minutes of pin access
and 83 minutes of routing, with a peak of 16 GB. The violations fell from
108,333 after the first iteration to about 600 by the fourth and stayed
there. After the twentieth, 697 remain, and every one lies within F1's
outline (x = 1960 to 2745 um, y = 1826 to 2017 um). 636 of them are signal
wires against VDD or VSS and 51 against the macro itself, mostly shorts on
Metal4.

.. code-block:: text

   Viol/Layer      Metal2 Metal4   Via4 Metal5
   Cut Spacing          0      0      3      0
   Metal Spacing        2     60      0     42
   Short                0    576      0     14

F1 stands in the middle of the die, between level 1, level 2 and the
selection in the north and the pass and the detail unit in the south, and
global route takes the wires between them across it on Metal4 between the
macro's supply pins, where detailed routing finds no room. The plane macros
stand at the die edges and F0 at its top, and none of them shows a
violation. A Metal4 obstruction over both fused macros, but for 12 um at
their pin edges, added ahead of global route on the same clock tree
database (groute-frame-2, outside the flow), left the overflow at exactly
1,122 edges, so the crowding lies in the hub above F1 rather than on the
macro, and fewer cells there is the cure still to try.

The route stage's antenna round then put diodes on 583 nets and routed
again, which left 1,398 violations, again all within F1's outline, and 50
nets with antenna violations.

.. code-block:: text

   Viol/Layer      Metal2 Metal4   Via4 Metal5
   Cut Spacing          0      0     16      0
   Metal Spacing        4    130      0     68
   Short                0   1142      0     38
   route: 1 antenna rounds, 0 nets without wires, 1398 router violations

The ECO stage of the pass had begun on this database when this record was
written, and its result is not part of it.

Not run or open
===============

* The gate of -0.42 ns is not met. Its causes above are open work: slot
  decodes registered one cycle ahead (the frame counters run freely from
  reset, so a decode can be taken from the next count exactly), high-fanout
  selects split in the RTL, the fused interface cells kept at their macros
  and the plane units at theirs.
* The divergence of the global placement is not explained.
