.. ============================================================================
.. route.rst : record of the global route fixes and the first routed run
.. ============================================================================

=====================================================
Global route fixes and first routed run
=====================================================

Back gaps (place-3, cts-2)
==========================

Run groute-1 put 91% of its overflow on vertical edges of zero capacity over
the plane macros. The cells behind it sat in the 40 um back gaps, which face
no macro pin: a hold buffer there drove ``A_DIN`` of the macro whose pin edge
is on the far side. The back gaps got a full placement blockage. Place-3 then
placed with WNS +0.123 ns, and cts-2 on it repaired to setup +0.112 ns (slow)
and hold +0.048 ns (fast).

Clock net rules (groute-2)
==========================

The full global route on cts-2 ran for 70 minutes without an end and was
stopped. Its log showed the router dropping the tree's non-default rule one
clock net at a time, each followed by a full set of extra iterations:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0__115893_
   [INFO GRT-0102] Start extra iteration 1/10
   ...

``flow/groute.tcl`` now takes the rule off all 696 clock nets before the
route.

Channel middles (groute-3)
==========================

A quick global route on cts-2 (10 iterations, not timing-driven) still
overflowed. Binned by 200 um, the overflow lay over the P1 and P3 macros
(the lower channel of each plane column), and 4,028 of 5,524 units were on
edges of zero capacity.

.. code-block:: text

   Metal2          435338        187508           43.07%             0 /  2 / 665
   Metal3          766248        385137           50.26%             4 /  0 / 875
   Metal4         1078764        185150           17.16%             1 /  2 / 3369
   Metal5         1208737        276615           22.88%             6 /  1 / 615
   region        edges   overflow     nets
   core           5079       5524        -
   P0                0          0      317
   P1               21         25      528
   P2                0          0      362
   P3               13         17      470

The west P1 channel held 2,357 cells, most of them ``u_detail`` logic, whose
nets run straight down to the south band over ``u_mem_plane1_b``. The
channels now keep a 40 um band along each macro pin edge for the interface
registers, hold buffers and diodes, and a hard blockage covers the middle.

Logic checks on cts-2
=====================

The sign-off command's logic checks were run on the cts-2 database (with the
tie net renamed) while placement ran again: equiv, placement and macros
passed; structure and crossings failed on entries that were missing from the
configuration, and crossings on chain 7, which ended on the first stage of
the APB reset synchroniser. ``flow/place.tcl`` now swaps such a last flop
with the one ahead of it. grid failed on 15,778 supply pins of cells added
by the tree and repair, which ``global_connect`` in the later stages ties.

Global route on cts-3 (groute-4 to groute-8)
============================================

With the channel middles blocked, a plain global route of 10 iterations on
cts-3 ends with 787 units of overflow, against 5,524 before. What remains is
horizontal (Metal3 and Metal5) at the east ends of the P1 and P3 channels,
whose mouths carry about 500 nets each, against about 320 at P0 and P2.

.. code-block:: text

   Metal3          766248        385793           50.35%             6 /  0 / 352
   Metal5         1208737        269218           22.27%             7 /  0 / 305
   Total          3489087       1029608           29.51%            13 /  4 / 787
   P1               22         29      507
   P3               19         28      474

The timing-driven route of 50 iterations ended worse (groute-4: 2,158 after
35 minutes). Region adjustments of 0.15 on Metal2 and Metal3 under the hard
blockages lowered the Metal3 capacity that the router counted and raised the
overflow to 1,492 (groute-6), and were dropped. The antenna repair at global
route rerouted its nets through the congested mouths for over 10 minutes a
round (groute-7), so antennas are now repaired after detailed routing.

First routed run (route-1, final-1)
===================================

Detailed routing on 12 threads converged from 21,000 violations in its
first pass to 92 after 20 iterations, and to 114 after one antenna round
that inserted 516 diodes (10 antenna nets remain). All violations lie at the
west P1 mouth, where global route overflowed.

.. code-block:: text

   91 Short   22 Metal Spacing   1 Cut Spacing
   route: 1 antenna rounds, 0 nets without wires, 114 router violations
   final: setup WNS -1.081 ns TNS -8.318 ns (slow), hold WNS -0.206 ns TNS -20.652 ns (fast), -0.317 ns (slow)

The run went to GDS without an ECO round (``ECO_ROUNDS=0``), so that one
full sign-off run could be made on it. The worst setup path runs from
``in_valid`` through a ``sg13g2_nand2_1`` that drives 0.295 pF with a
2.7 ns slew to a clock gate, on a net detoured round the P1 mouth. The scan-
shift check passes on the final netlist (chains 0 to 5 of 2,537 flops,
chain 6 of 2,533, chain 7 of 80 on ``pclk``), and the floorplan check finds
no miss on the final database.

Channel members (place-8 to final-4)
====================================

The placer saw each channel as its mouth (``doc/implementation.rst``,
section "Channel members"), flow of commit d7a11a4 on 8 threads.

.. code-block:: text

   place: channel P0 has 334 members            (P1, P2, P3 alike)
   place: 1336 channel members moved to their bands
   place: WNS -0.146 ns, TNS -0.397 ns, cell area 3276790 um2, 79186 instances
   cts: setup WNS 0.084 ns TNS 0.000 ns (slow), hold WNS 0.048 ns TNS 0.000 ns (fast), 0.066 ns (slow)
   region        edges   overflow     nets
   core              3          3        -
   P0                0          0      446
   P1                0          0      450
   P2                0          0      422
   P3                0          0      429
   groute: overflow 3, setup WNS -0.671 ns TNS -18.068 ns (slow), hold WNS -0.910 ns TNS -61.355 ns (fast), -1.052 ns (slow)
   route: 1 antenna rounds, 0 nets without wires, 0 router violations
   eco: routed, setup WNS -0.008 ns TNS -0.008 ns (slow), hold WNS -0.286 ns TNS -7.418 ns (fast), -0.417 ns (slow)
   eco: 1265 nets rerouted
   eco: after repair, setup WNS -0.662 ns TNS -6.927 ns (slow), hold WNS -0.047 ns TNS -0.121 ns (fast), -0.020 ns (slow)

Against groute-9 (the same netlist, placed without members and with the
ties grouped by name only) global-route setup
went from -3.824 to -0.671 ns, overflow from 38 to 3, and the routed setup
from -3.726 to -0.008 ns; the router ended clean. The ECO round's repair
made the flow's worst paths those from ``scan_en`` to the ``pclk`` clock
gates' ``SCE`` pins (-0.662 ns under the crossing bound). The flow times
``scan_en`` as a ``clk`` input so that its tree is repaired; sign-off holds
it constant in both modes, so these paths are the flow's own. The ECO
round's antenna repair took the rerouted nets from 74 antenna nets to 12.

Clock buffers and the two-session ECO (place-10 to final-5)
==========================================================

On this machine the flow was run again from synthesis (8 threads).

- place-10 (commit 27d3277) added the ``scan_en`` bound toward ``pclk`` to
  every stage. The placement shifted: a read capture flop of
  ``u_mem_plane3_b``, 21 um from its macro pin, was reached through a placer
  buffer 2.3 mm away behind eight repair buffers (-2.440 ns placed), and
  global route overflowed by 10,970 (groute-12). The run was stopped.
- Removing the placer's buffers on the members' nets (place-11 to
  place-13) or moving them between their pins (place-14) left the
  electrical repair after scan insertion on nets that it did not finish in
  10 to 15 minutes; those runs were stopped. ``remove_buffers``, given the
  buffers' names in that stage, reported 20,606 buffers removed in its
  first call.
- The flow up to routing went back to place-9's (place-15 repeats its
  figures exactly: -0.105 ns, 3,276,886 um2), and the ``scan_en`` bound
  applies from the ECO on.

.. code-block:: text

   place: WNS -0.105 ns, TNS -0.128 ns, cell area 3276886 um2, 79178 instances
   cts: 6 clock buffers added for the fanout limit
   cts: 301 clock buffers added beside far sinks
   cts: setup WNS 0.104 ns TNS 0.000 ns (slow), hold WNS 0.050 ns TNS 0.000 ns (fast), 0.050 ns (slow), cell area 3469595 um2
   region        edges   overflow     nets
   core              3          3        -
   P0                0          0      448
   P1                0          0      454
   P2                0          0      421
   P3                0          0      426
   groute: overflow 3, setup WNS -0.760 ns TNS -24.955 ns (slow), hold WNS -0.572 ns TNS -45.534 ns (fast), -0.725 ns (slow)
   route: 1 antenna rounds, 0 nets without wires, 0 router violations
   eco: routed, setup WNS -1.370 ns TNS -31.087 ns (slow), hold WNS -0.437 ns TNS -26.030 ns (fast), -1.159 ns (slow)
   eco: 2378 nets rerouted
   eco: after repair, setup WNS -1.094 ns TNS -5.094 ns (slow), hold WNS -0.017 ns TNS -0.017 ns (fast), -0.031 ns (slow)
   eco: 6 delay cells inserted, 0 taken out again
   eco: 238 nets rerouted
   eco: 2 antenna repair rounds
   eco: after the ECO, setup WNS -1.091 ns TNS -5.089 ns (slow), hold WNS -0.046 ns TNS -0.046 ns (fast), -0.110 ns (slow)
   final: setup WNS -1.091 ns TNS -5.089 ns (slow), hold WNS -0.046 ns TNS -0.046 ns (fast), -0.110 ns (slow), cell area 3492092 um2

The clock changes (cts-6) left no clock pin over 150 ps at the slow corner
before routing (worst 0.138 ns; 74 pins on the placement of place-10 with
the earlier tree), and the macro clock pins lead their capture flops by
0.393 to 0.527 ns. The ECO reads the routed parasitics with sign-off's
corner capacitance (1.12 at the slow corner, 0.88 at the fast one), so the
routed setup reads -1.370 ns where the nominal extraction of route-4 read
-0.008 ns. After the round, the delay cells took the six hold endpoints
left (four ``read_data_4`` flops and two macro write data inputs) to 0.062
ns or more, and two antenna rounds took the rerouted nets from 96 antenna
nets to none. The antenna rounds come after the delay cells, and their
reroutes left hold at -0.046 ns (fast) and -0.110 ns (slow).

The worst setup path (-1.091 ns, ``read_data_4[36]`` to
``u_coarse_fuse.lowpass_sum[54]``) starts 1.6 ns later than the mean
register clock: the clock gate ``_233466_`` of its bank stands below the
``u_mem_fused1`` macro and its subtree's root above it, so the gate's own
output drives 0.209 pF of routed wire round the macro (1.207 ns, 1.33 ns of
slew at the slow corner). The gate stood at (1296, 740) um after placement
and (1373, 801) um after the tree stage. A trial (cts-7, not taken into the
flow, stopped after its tree stage) that moves each clock gate with a load
over 100 um away to the mean of its loads, right after the tree is built,
moved none. A probe of the tree stage on place-15 then showed the step:
``clock_tree_synthesis`` itself moves the gate to (1373, 903) um, over
``u_mem_fused1``, where its two loads lie within 109 um, and the
legalisation that follows puts it on the macro's lower edge, 217 um and a
macro away from its subtree's root above.

Clock cells off the macros (cts-8 onward)
=========================================

The tree stage now moves every clock buffer and clock gate that the tree
builder places over a macro and its halo to the macro edge on the side of
its loads' mean, before legalisation (``doc/implementation.rst``, section
"Clocks and scan"). On place-15 it moved 406 clock cells (cts-8, 4 threads).
The run was stopped in its ECO at landing; its figures up to the ECO
round, against those of the same placement without the move:

.. code-block:: text

   cts-8:     setup WNS 0.102 ns (slow), hold WNS 0.049 ns (fast), 0.049 ns (slow), cell area 3469614 um2
   groute-14: overflow 3 (mouths 447 451 421 426 nets, none over), setup WNS -0.747 ns TNS -22.233 ns, hold WNS -0.201 ns TNS -14.389 ns (fast)
   route-7:   0 router violations, 12 antenna nets after one round
   eco-5:     routed, setup WNS -0.852 ns TNS -13.800 ns (slow), hold WNS -0.181 ns TNS -9.450 ns (fast), -0.481 ns (slow)
   eco-5:     2020 nets rerouted
   eco-5:     after repair, setup WNS -0.108 ns TNS -0.369 ns (slow), hold WNS -0.031 ns TNS -0.104 ns (fast), 0.034 ns (slow)

   groute-13: overflow 3, setup WNS -0.760 ns TNS -24.955 ns, hold WNS -0.572 ns TNS -45.534 ns (fast)
   eco-4:     routed, setup WNS -1.370 ns TNS -31.087 ns (slow), hold WNS -0.437 ns TNS -26.030 ns (fast), -1.159 ns (slow)
   eco-4:     after repair, setup WNS -1.094 ns TNS -5.094 ns (slow), hold WNS -0.017 ns TNS -0.017 ns (fast), -0.031 ns (slow)

In eco-5's second session, slew repair and 8 delay cells (hold at their
pins to 0.041 ns or more) were followed by a reroute of 242 nets with no
router violation, and by antenna rounds that took the rerouted nets from 71
antenna nets to 10 and then 1. The run was stopped in its third antenna
round at landing, before its final timing and before fill, so it has no
final database and no sign-off run.

The flow of the landed commit therefore includes the move; final-5 and
signoff-6 were made without it.

Next work
=========

- Finish the run with clock cells off the macros (eco-5 onward) and sign
  it off.
- Slew on long routed nets and on nets that the antenna rounds load with
  diodes: a further repair round after the antenna rounds, with delay cells
  for the hold endpoints that its reroute leaves.
- The placer's buffers on the channel members' nets (place-10).
