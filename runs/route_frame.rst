.. ============================================================================
.. route_frame.rst : record of the reworked netlist's tree and route
.. ============================================================================

==============================================
Clock tree and route of the reworked netlist
==============================================

.. sectnum::

Start
=====

The netlist is that of the fifth timing round (synth-frame-5, commit
dcb8b17, 233,988 cells without buffers and ties). Its placement met the
gate of -0.42 ns (place-frame-19, -0.054 ns), but after the tree three
things stood in the way of a detailed route (cts-frame-9, groute-frame-7):

* ``in_valid`` missed the enables of the input unit's clock gates by
  1.884 ns, because the gates' clock leads the registers' mean arrival,
  from which the port delays count, by about 1.1 ns;
* setup repair on the built tree made no progress in 40 minutes
  (setup-trial-e);
* global route overflowed by 3,981, almost all of it around F1.

Clock gates and the tree's setup repair
=======================================

``scan_en`` reaches the ``pclk`` registers and clock gates under the SDC's
crossing bound of one ``clk`` period. That bound counts from the port
delay, which after the tree holds the whole ``clk`` insertion delay, so
these paths stood at -3.548 ns and took the repair into the ``scan_en``
tree. Neither sign-off mode times ``scan_en``, and shift runs ``pclk`` at
40 ns, so the flow now leaves their setup out in every stage. One repair
round on the built tree then took 261 s (repair-cts-1):

.. code-block:: text

   rt: start WNS -0.955 TNS -144.924 violators 439
   rt: repair took 261 s
   rt: after repair WNS -0.208 TNS -0.894 violators 11
   rt: legalised WNS -0.537 TNS -3.044 violators 49 hold fast -0.351

The tree stage now runs two such rounds ahead of its hold repair, with the
flop sizes held and chained repair buffers removed, as the place stage
does. For the gates' enables the placement repair sees the gates' clock
pins 1.2 ns early and every register clock pin at 0 (a latency on a gate's
pin carries on to its registers otherwise). A trial run on
place-frame-19's database showed the ``in_valid`` path at +0.29 ns without
the lead and -0.81 ns with it, with 20 failing endpoints in all.

=============== =========================== ============ ============ ===========
Run             Change                      Setup (ns)   TNS (ns)     Hold (ns)
=============== =========================== ============ ============ ===========
place-frame-19  before                      -0.054       -0.054
place-frame-20  gate lead, detour fan       +0.024       0.000
cts-frame-9     before                      -3.548       -471.5       -0.348
cts-frame-10    scan_en setup left out      -0.955       -147.2       -0.351
cts-frame-12    and setup repair rounds     -0.606       -18.7        -0.351
=============== =========================== ============ ============ ===========

The tree record now gives the spread of the port registers. On
cts-frame-10 and -12 the 299 ``clk`` port registers stand 0.333 ns before
to 0.380 ns after the mean, 0.120 ns inside the limit of 0.5 ns, and the 28
``pclk`` port registers within 0.093 ns:

.. code-block:: text

   clk   registers  61914  latency min 6.202 mean 6.549 max 7.214  skew 1.012 ns (slow, late)
   clk   port registers  299  from the mean -0.333 to +0.380 ns, limit 0.500, margin 0.120 ns
   pclk  registers     80  latency min 1.839 mean 1.933 max 1.992  skew 0.153 ns (slow, late)
   pclk  port registers   28  from the mean -0.093 to +0.016 ns, limit 0.500, margin 0.407 ns

Overflow at F1
==============

None of the changes below lowered the overflow of global route.

================ ============================================= ========== ============
Run              Change                                        Overflow   Setup (ns)
================ ============================================= ========== ============
groute-frame-7   before (cts-frame-9)                          3,981      -7.360
groute-frame-8   detour buffers in a fan, 12 um clear of F1    4,144      -6.725
groute-frame-9   a wider fan, 20 um clear, within 300 um       3,737      -7.617
groute-frame-10  adjustment 1.0 on Metal2 and Metal4 over      4,144      -6.725
                 the macros
groute-frame-11  setup repair after the tree (cts-frame-12)    4,280      -9.181
================ ============================================= ========== ============

The earlier records placed F1 about 20 um too far west and south when they
summed the overflow by zone. With its real outline (2011.2, 1890.0 to
2795.68, 2081.34 um), groute-frame-8 has 1,413 of its overflow on edges of
capacity 0 inside F1 and 1,611 on horizontal edges north of it, almost all
within 250 um of F1's north-east corner. The router already gives the
edges over F1 no capacity, which is why the adjustment of groute-frame-10
changed nothing. It takes nets across the macro where the corner is full:
80 nets have guides more than 10 um inside F1's outline, most of them in its
eastern 200 um. The detoured nets of that end are mostly the fused unit's
request address and data on their way from its logic south-east of F1 to
the request registers at F1's pin edge, and level 2's detail registers,
which the placer put south of F1 beside their loads in the pass.

The slowest paths after global route are not at F1. ``u_level1.lead_turn``
and its fanout tree drive nets of 0.73 and 0.94 pF, whose guides wind
round a second crowded area at 1,400 to 2,000 um by 400 to 800 um (about
600 of the overflow).

Global route with 40 congestion iterations in place of 10 ran 22 of them
in 35 minutes on groute-frame-8's database and was stopped.

A region for the fused unit's 1,562 registers north of F1's east half
made global placement diverge (GPL-0305) at 0.24 and 0.40 mm2
(place-trial-hub).

The cause was confirmed by a diagnostic global route of cts-frame-12's
database with TopMetal1 open to signals (groute-trial-2), which the
specification does not allow (signals on Metal1 to Metal5). With vertical
tracks over F1 the overflow fell from 4,280 to 661, none of it on edges of
capacity 0, and the setup slack from -9.181 to -0.657 ns. Within Metal2 to
Metal5, F1's 784 um give no vertical track, so every net between the
logic north and south of it must round one of its ends. Less of that
traffic needs a floorplan in which F1 has no logic on its far side. F0
and F1 side by side on the north edge is such a change of the plan; its
review is rows G1 to G11 of ``doc/design_review.rst``.

Detailed route (route-frame-2)
==============================

The route stage ran on groute-frame-11's database with 8 threads,
beside other jobs, from 20:16. Pin access took 16 minutes. The router's
violation counts after each iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 142366.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 25600.
   [INFO DRT-0199]   Number of violations = 23134.
   [INFO DRT-0199]   Number of violations = 1760.
   ...
   [INFO DRT-0199]   Number of violations = 1057.      (iteration 10)
   ...
   [INFO DRT-0199]   Number of violations = 915.       (iteration 15)
   [INFO DRT-0199]   Number of violations = 1104.
   [INFO DRT-0199]   Number of violations = 884.       (iteration 18)

The report that the router wrote after its tenth iteration
(``route_drc.rpt-10.rpt``) holds 1,057 markers: 936 shorts, 119 metal
spacing and 2 cut spacing faults, 802 of them on Metal4 and 203 on Metal5.
1,025 of them lie within 5 um of F1's outline and the other 32 within
200 um of it, so the rest of the die routes clean. The shorts are nets
that global route sent across F1, routed over the macro's Metal4 supply
pins, as in route-frame-1.

The late iterations took 10 to 20 minutes each, and the stage had not
reached its antenna round after 4 h 17 min, in its last (twentieth) iteration, when it was stopped. Its
database, the final stage, the GDS and the sign-off run of this netlist
were therefore not made.

Fused pair at the top of the hub (place-frame-23 to route-frame-3)
===================================================================

The reviewed change of rows G1 to G11 was built at commit 97a176d. F0 and
F1 stand side by side in slot 0 at the core top, both R0 with their pin
edges facing the hub, F1 40.16 um east of F0, with the rows between them
removed. The keep-out below F1 and the detour buffers are gone, and the 103
north pins stand in the pocket west of the pair. The netlist, the channels
and every other setting are those of groute-frame-11.

.. code-block:: text

   place: WNS 0.016 ns, TNS 0.000 ns, 0 failing endpoints, cell area 8262936 um2, 290451 instances
   cts: setup WNS -0.081 ns TNS -0.200 ns (slow), hold WNS -0.262 ns TNS -41.519 ns (fast), -0.405 ns (slow)
   groute: overflow 324, setup WNS -0.289 ns TNS -1.849 ns (slow), hold WNS -0.346 ns TNS -76.644 ns (fast)
   route: 1 antenna rounds, 0 nets without wires, 0 router violations

The following table compares the change with the centre-column floorplan
on the same netlist.

=========================== ================ ================
Figure                      Centre column    Pair at the top
=========================== ================ ================
Placed setup (ns)           +0.024           +0.016
Setup after the tree (ns)   -0.606           -0.081
Global route overflow       4,280            324
Setup at global route (ns)  -9.181           -0.289
Router violations, iter. 0  142,366          125,866
Router violations, iter. 3  1,760            275
Router violations at end    884 (stopped)    0
=========================== ================ ================

Runs: place-frame-20, cts-frame-12, groute-frame-11 and route-frame-2
against place-frame-23, cts-frame-14, groute-frame-12 and route-frame-3.

No global-route overflow lies at F0, F1 or in the strip along their pin
edges (x 1,550 to 3,260 um, y 2,650 to 2,812 um), where review row G1
expected it. The 324 units are spread over 291 edges, at most 3 on one:
171 in the south band among the pass's cells (x 1,930 to 2,500 um, y 820
to 1,150 um), 100 in the hub and 53 beside the plane columns. The four
channel mouths carry 335 to 355 nets each, with no overflow. Detailed
route was started with this small, spread overflow and closed it.

The placement check missed once (place-frame-23): six ties at the fused
macros stood up to 322 um from the pins that they hold, because the tied
pins were grouped by name (``A_BM[60]`` to ``A_BM[7]`` on one tie). The
ties are now grouped along the pin edge, and place-frame-24 (commit
33cb2f1) passes the check with the farthest cell 36.8 um from its pin.
The routed database of this section is that of 97a176d, with those six
ties.

Detailed route (route-frame-3)
==============================

The route stage ran on groute-frame-12's database with 10 threads, beside
an ECO stage of three threads. Pin access took 13 minutes and the first
route 56 minutes, with the violations after each iteration as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 125866.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 20845.
   [INFO DRT-0199]   Number of violations = 17664.
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6)

One antenna round followed: ``repair_antennas`` took 571 nets to 57, and
the reroute after it went from 19,608 to 0 violations in five iterations.
The stage took 1 h 57 min and 21.7 GB. 57 nets remain over the antenna
ratio (``route_antennas.rpt``), for the ECO stage's antenna rounds.


ECO stage on route-frame-3 (eco-frame-1, stopped)
=================================================

The ECO stage of commit ad876fd (setup repair added to both sessions, and
the clock buffer step of the second) ran on route-frame-3's database with
14 threads and ``ECO_ANTENNA_ROUNDS=2``. Its first session gave:

.. code-block:: text

   eco: routed, setup WNS -1.987 ns TNS -382.132 ns (slow), hold WNS -0.339 ns TNS -77.097 ns (fast), -0.784 ns (slow)
   eco: after repair_design, setup WNS -1.518 ns TNS -295.753 ns (slow), hold WNS -0.339 ns TNS -77.168 ns (fast), -0.784 ns (slow)
   eco: repair round, after setup repair, setup WNS -1.066 ns TNS -13.492 ns (slow), hold WNS -0.339 ns TNS -77.168 ns (fast), -0.784 ns (slow)
   [INFO RSZ-0032] Inserted 1736 hold buffers.
   eco: 12759 nets rerouted

These figures read the route stage's extraction for unchanged nets and no
wire at all for the nets that the repair changed (``EST-0027``: no
estimated parasitics), so they are the repair's own estimate. Setup
repair upsized 1,581 cells and inserted no buffer: every rebuffering
attempt failed (``RSZ-0075``), and 72 endpoints were left, the worst
``u_plane0.request_data_a[31]`` behind a level 1 backlog select. Hold
repair estimated +0.030 ns after its 1,736 buffers. Legalisation moved
the 5,750 new and resized cells by 0.2 um on average and 124.4 um at
most.

The reroute of the 12,759 nets did not converge. Its violations after
each iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 123038.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 36276.
   [INFO DRT-0199]   Number of violations = 31219.
   [INFO DRT-0199]   Number of violations = 16553.     (iteration 3: 7,792 Metal2 shorts, 3,356 Metal2 spacing)
   15,076 at 90% of iteration 4

Each iteration took 18 to 29 minutes at up to 26.0 GB, so the 20
iterations and the second session could not end within the session, and
the run was stopped after 2 h 42 min, without a database. The machine was
given to the DRC and LVS decks of final-frame-2 instead.

Before the run, the second session's clock buffer step was tried alone on
route-frame-3 with its extracted parasitics (clock-slew-trial-1). Every
register and macro clock pin read under 0.18 ns of slew at the slow
corner but ``u_pass.extract_select[0][7]``, at 0.299 ns, whose tree net
``clknet_9_117_0_clk_regs`` is driven by an ``sg13g2_buf_8`` that also
drives five tree buffers over 450 um. With that driver an
``sg13g2_buf_16`` the pin read 0.155 ns.

The ECO sessions ran their incremental global route without the route
stage's layer list and capacity adjustments (0.65 on Metal2, 0.50 on
Metal3), which a new session does not keep, so the reroute's guides used
the full Metal2 capacity that the route stage leaves for pin access.
That is the likely cause of the Metal2 shorts, but it is not shown: the
route stage's own antenna reroute, in a session without the adjustments
either, went from 19,608 violations to 0. The ECO sessions now set both
before ``global_route -start_incremental`` (``eco_start_incremental`` in
``flow/eco_lib.tcl``, commit 2bee8ac). The next ECO run shows whether its
first iterations fall faster.

Layout of the mended RTL (place-frame-26 to route-frame-4)
==========================================================

The RTL of commit 84cce94 was laid out again from synthesis
(synth-frame-6: 232,690 cells) with the flow of commit cc7b68a, on 12
threads. Two stages stopped on the way and were mended.

* The place stage stopped on its unconstrained-endpoint check
  (place-frame-25). The core reset synchroniser's first flop now samples
  ``rst_n`` on its D pin, and OpenROAD counts a setup check whose arrival
  has no clock as unconstrained, although the one-period bound from
  ``rst_n`` times it. ``rst_n`` got an input delay of 0 on ``clk`` (commit
  3987b0b), and the stage then met setup (place-frame-26: +0.020 ns).
* The clock tree stage's setup repair printed no progress line for 37
  minutes (cts-frame-15). Every stack sample of the process lay in the slew
  estimate of the buffer removal move, which walks the timing graph for
  each candidate. Without that move (commit cc7b68a) the two rounds took
  -3.851 ns to -0.356 ns in about 8 minutes (cts-frame-16).

Global route then left 1,182 of overflow, against 324 for the RTL before
the mends (groute-frame-12), and setup fell to -4.343 ns:

.. code-block:: text

   groute: overflow 1182, setup WNS -4.343 ns TNS -37.618 ns (slow), hold WNS -0.551 ns TNS -102.796 ns (fast), -0.923 ns (slow)

   region        edges   overflow     nets
   core            954       1182        -
   P0                0          0      336

Of the overflow, 617 lies in one 400 um window south of F1 (x 2800 to
3200 um, y 2000 to 2400 um), none at the channel mouths. The worst setup
paths end at clock gate enables. Each is driven by a single-strength gate
(``sg13g2_nor3_1``, ``sg13g2_nor2_1``) over a routed wire of up to
0.285 pF, at a slew of 5.5 ns, to a clock gate placed 467 um from its
enable logic:

.. code-block:: text

     1    0.285    5.467    4.072   16.834 ^ _816614_/Y (sg13g2_nor3_1)
                   5.494    0.337   17.171 ^ _829344_/GATE (sg13g2_slgcp_1)
                                    -4.343   slack (VIOLATED)

No repair runs between the clock tree and detailed route, so these
drivers reach the routed database as they are. Detailed route was started
nonetheless, so that the mended RTL would have a routed database in the
time left. The overflow and the enables are the next work at global
route: a repair of slew and capacitance on the global route's parasitics,
and the density of the window south of F1.

Detailed route (route-frame-4) took 2 h 2 min on 12 threads and up to
22.8 GB. Its violations fell from 129,773 after the first iteration to
365 after the fourth, where route-frame-3 had 275, and then stood between
69 and 104 until the 20th. The antenna round took 540 nets to 28, and its
reroute ended at 91:

.. code-block:: text

   route: 1 antenna rounds, 0 nets without wires, 91 router violations

     36  srcs: net:fanout_tree_net_16400 net:VDD
     22  srcs: net:fanout_tree_net_16400 net:VSS
     15  srcs: net:clknet_9_511_0_clk_regs net:VDD
      9  srcs: net:clknet_9_511_0_clk_regs net:VSS
      6  srcs: net:clknet_9_511_0_clk_regs inst:u_plane3.u_mem_b.u_macro
      3  srcs: net:fanout_tree_net_16400 inst:u_plane3.u_mem_a.u_macro

All 91 are Metal4 shorts and spacing faults (two on Metal5) of those two
nets at x 4706 um, over plane 3's macros in the east column. Two nets are
a task for the ECO stage's reroute, which was not run.

The final stage ran on route-frame-4's database without the ECO stage
(final-frame-3, 12 threads, 10 minutes), as for final-frame-2:

.. code-block:: text

   final: setup WNS -4.279 ns TNS -794.664 ns (slow), hold WNS -0.342 ns TNS -78.272 ns (fast), -0.770 ns (slow), cell area 9019121 um2

     1    0.293    4.358    3.262   17.702 ^ _445703_/Y (sg13g2_o21ai_1)
                   4.382    0.283   17.985 ^ wire406/A (sg13g2_buf_4)
                   0.219    0.005   19.028 ^ u_pass.pass_push_data_b[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -4.279   slack (VIOLATED)

Hold is as on final-frame-2 (-0.339 ns fast, -0.784 ns slow), but setup is
2.3 ns worse. The worst paths end at a routed wire of about 0.29 pF behind
a single-strength gate, the same fault as the clock gate enables at
global route. Setup, hold, slew and antennas are the ECO stage's work,
whose reroute did not converge on final-frame-2's database (eco-frame-1).

Repair at global route (groute-frame-14 to route-frame-5)
=========================================================

Global route now repairs on its own parasitics before detailed route
(commits 4bd9f1f to 4af7c36), on cts-frame-16's database and 12 threads.
Slew and capacitance repair found 470 slew, 6 capacitance and 2 fanout
violations and mended them with 231 resized cells and 494 buffers. Setup
repair with the flop sizes held then took the slow corner close to zero:

.. code-block:: text

   groute: before repair, setup WNS -4.343 ns TNS -37.618 ns (slow), hold WNS -0.551 ns TNS -102.796 ns (fast), -0.923 ns (slow)
   groute: after repair_design, setup WNS -1.100 ns TNS -16.797 ns (slow), hold WNS -0.551 ns TNS -103.901 ns (fast), -0.923 ns (slow)
   groute: after setup repair, setup WNS -0.056 ns TNS -0.156 ns (slow), hold WNS -0.551 ns TNS -103.901 ns (fast), -0.923 ns (slow)

Hold repair on the same parasitics did not get far. Every stack sample of
the process lay in ``GlobalRouter::updateDirtyRoutes`` under
``RepairHold::makeHoldDelay``: each delay cell reroutes its nets, and each
incremental route walks the whole grid. A breakpoint count gave 44 cells
in 90 s against 2,118 endpoints, and the run was stopped after 61 minutes
(groute-frame-14). The first start also carried a Metal4 obstruction over
each macro, meant to keep the two nets of route-frame-4's shorts off the
macros; its overflow was 1,182, the same as without it, so the router
already counts no Metal4 over the macros, and the obstruction was taken
out. With the estimate written as SPEF and read back, the resizer still
rerouted after each cell (groute-frame-15, stopped after its database
after setup repair had been kept).

Global route now runs in two sessions. The second routes the repaired
netlist afresh, writes the estimate as SPEF and reads it over a placement
estimate, so that the new nets are costed from placement. Hold repair
then took 528 delay cells and a few minutes (groute-frame-16, second
session alone on groute-frame-15's kept database):

.. code-block:: text

   groute: repaired netlist, setup WNS -0.224 ns TNS -1.673 ns (slow), hold WNS -0.886 ns TNS -130.283 ns (fast), -1.113 ns (slow)
   [INFO RSZ-0032] Inserted 528 hold buffers.
   groute: overflow 1676, setup WNS -1.223 ns TNS -5.457 ns (slow), hold WNS 0.005 ns TNS 0.000 ns (fast), 0.121 ns (slow)

The new route of the repaired netlist lengthens some wires again. The
worst path now starts at a level 2 detail register that drives 0.506 pF
at 3.18 ns of slew:

.. code-block:: text

     2    0.506    3.183    2.277    9.513 ^ u_level2.detail[136]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
                   3.185    0.075    9.588 ^ fanout_tree_21295/A (sg13g2_buf_4)
     6    0.337    1.748    1.505   12.345 v _530516_/Y (sg13g2_inv_1)
                                    -1.223   slack (VIOLATED)

Overflow rose from 1,182 to 1,676. In tiles of 200 um, 575 of it lies in
x 3000 to 3200 um, y 2200 to 2400 um, and 1,168 in that tile and its five
worst neighbours, about 500 um south of F1's east end, none at the
channel mouths:

.. code-block:: text

   x 3000-3200 y 2200-2400 overflow 575
   x 3000-3200 y 2400-2600 overflow 188
   x 2800-3000 y 2200-2400 overflow 183
   x 3200-3400 y 2200-2400 overflow 94

That tile holds only 1,544 cells, 1,330 of them buffers and gates without
a unit name, 125 of level 2's bank 1 and 55 of plane 3's queue b. The
demand is through traffic between the east plane column, level 2 and the
pair, so a lower density in the tile alone is unlikely to cure it; the
placement of the units whose nets cross it is the next thing to change. The mean positions of the named cells (registers keep their unit's name
in the flat netlist) show where that traffic comes from. Each plane's
write queues stand in the hub, far from their own macros, and two of
plane 0's and plane 1's, whose macros lie in the west column at x 400 um,
stand east of the die's centre:

.. code-block:: text

   unit                cells   mean x    mean y   (um)
   u_plane0.u_queue_a    616   3486.1    2628.5   macros at x 406
   u_plane1.u_queue_a    463   3221.1    2221.5   macros at x 402
   u_plane3.u_queue_b    616   2752.3    2310.1   macros at x 4390
   u_plane2.u_queue_b    539   2991.1    2631.2   macros at x 4397
   u_level2.banks[1]     376   3161.3    2292.7

The wide write data of each queue therefore runs up to 3 mm to its
channel members at the macro, across the paths of the other planes. The
check of the queues' nets that follows (Write queue traffic) shows that
moving them would not remove this traffic. Tiles over plane 2's and plane 3's macros at
x 4600 to 4800 um carry 94 more, the nets that cross the east column.
Detailed route was started from this database with 14 threads, since a
placement change costs the place, clock tree and global route stages
again (about 95 minutes).

Detailed route (route-frame-5) took 2 h 32 min on 14 threads, its
extraction for the ECO stage included, and up to 23.9 GB. Its violations fell from 130,523 after the first iteration to
643 after the fourth and stood between 69 and 99 to the 21st. The antenna
round took 571 nets to 32, and its reroute ended at 101:

.. code-block:: text

   route: 1 antenna rounds, 0 nets without wires, 101 router violations

     40  srcs: net:fanout_tree_net_16400 net:VDD
     25  srcs: net:fanout_tree_net_16400 net:VSS
     24  srcs: net:clknet_9_511_0_clk_regs net:VSS
      6  srcs: net:fanout_tree_net_16400 inst:u_plane2.u_mem_b.u_macro
      6  srcs: net:clknet_9_511_0_clk_regs inst:u_plane3.u_mem_b.u_macro

They are the same two nets as in route-frame-4, at the same place. Each
joins pins in plane 2's channel (y about 2,660 to 2,800 um) to pins in
plane 3's (y about 2,080 to 2,220 um) near the east edge: the clock net
from a tree buffer at (4739, 2083) um to leaf buffers at y 2,223, 2,661
and 2,801 um, and the fanout net from a buffer at (4416, 2691) um to
buffers at y 2,192 and 2,771 um. Between them stand P3a and P2b, whose
Metal4 carries the SRAM's supply pins, and the way round through the hub
is about 1.2 mm longer, so global route takes the overflow over the
macros and detailed route cannot clear it. Neither the clock tree builder
nor the place stage's buffer trees keep a net's loads within one channel.
Splitting each net at the hub side of the column, or grouping the buffer
tree's and the tree builder's loads by channel, removes the crossing; it
was not done in this run.

Write queue traffic
===================

Each write queue takes two 73-bit words a cycle, one from level 1 and one
from level 2, and gives one 73-bit head word to its plane's request
registers (``rtl/edf_plane_memory.v``). The placer therefore puts a queue
beside its producers in the hub, and a queue placed beside its macros
would carry 146 bits, not 73, over the same distance. The queues stay
where they are.

The nets over the worst tile were then counted on groute-frame-16's
database (``groute.odb``, an OpenROAD script outside the flow): nets of 2
to 40 pins whose pin box meets x 3,000 to 3,200 um and y 2,200 to
2,400 um and is over 600 um long, each counted by the unit of its driver
and of its last named load (a flop keeps its unit's name; a gate or
buffer is shown as ``-``):

.. code-block:: text

   long nets over the tile: 398
      209  - -> -
       74  - -> u_level2
       34  - -> u_fused
       30  u_level2 -> -
       21  - -> u_fused.u_mem_f1
       10  u_plane3.u_queue_b -> -
        5  - -> u_level2.u_activity
        4  - -> u_plane1.u_queue_a

Only 14 of the 398 long nets end at a write queue. The named ones run
mostly to level 2 and to the fused pair at F1, so the tile is a crossing of
level 2's and the pair's traffic, not of the planes'. The gates between
the named ends were not traced further, and no placement change was
tried.

ECO stage on route-frame-5 (eco-frame-2, stopped)
=================================================

The ECO stage of e7f4528 ran on route-frame-5's database in a copy of the
build folder with 10 threads, ``ECO_ROUNDS=0`` and
``ECO_ANTENNA_ROUNDS=1``, so that only its second session ran. It repaired
on the route stage's extraction:

.. code-block:: text

   eco: repaired and rerouted, setup WNS -3.148 ns TNS -523.839 ns (slow), hold WNS -0.069 ns TNS -5.467 ns (fast), -0.206 ns (slow)
   eco: clock pin u_pass.extract_select[1][22]$_DFF_PN0_/CLK at 0.326 ns, driver clkbuf_9_113_0_clk_regs now sg13g2_buf_16 (0.141 ns)
   [INFO RSZ-0034] Found 2282 slew violations.
   [INFO RSZ-0038] Inserted 1118 buffers in 2087 nets.
   eco: after repair_design, setup WNS -2.833 ns TNS -407.162 ns (slow), ...
   eco: finish, after setup repair, setup WNS -1.463 ns TNS -10.515 ns (slow), ...
   eco: 372 delay cells inserted, 0 taken out again
   eco: 10208 nets rerouted

Setup repair upsized 2,586 cells and left 81 endpoints on its own
estimate, the worst ``u_pass.pass_push_data_b[27]``. The incremental global
route of the 10,208 nets then took about 70 minutes. A breakpoint on the
maze router showed it in its 50th congestion iteration after an hour:
the grid's overflow of 1,676 lies in nets that it does not reroute, so its
iterations never end early. Detailed route fell slowly, and Metal2 shorts
stayed the largest part, as in eco-frame-1, although the sessions now
carry the route stage's layer adjustments:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 179867.    (iteration 0, 36 min; Metal2 52,565 shorts, Metal3 57,042)
   [INFO DRT-0199]   Number of violations = 69576.     (iteration 1, 24 min)
   [INFO DRT-0199]   Number of violations = 63019.     (iteration 2, 20 min; Metal2 36,416 shorts and 13,614 spacing)
   56,321 at 40% of iteration 3

The full route of the same placement (route-frame-5) had fallen to 643
after its fourth iteration. At this rate the 20 iterations, the antenna
round and the final stage could not end within the session, so the run
was stopped after 3 h 20 min at up to 23.9 GB, without a database. Which
cells the Metal2 shorts lie at was not found, since the router writes its
report only at the end.

Routed and estimated capacitance
================================

The wire capacitance of each net in final-frame-4's slow SPEF (the
extraction with the slow corner's factor of 1.12) was compared with the
slow estimate that global route wrote for the same placement
(``groute_estimate_slow.spef``, groute-frame-16), over the 258,431 nets
that both name alike:

.. code-block:: text

   total cap 4098.9 pF vs 5016.9 pF, ratio 1.224
   nets over 20 fF in the first: 65380; median ratio 1.115; 90th 2.134; 99th 2.837
     _107340_: 121.2 fF -> 692.8 fF
     fanout_tree_net_21301: 190.0 fF -> 758.7 fF

The median net reads its estimate times the slow corner's factor: the
kit's layer values match the extraction, but every estimate before
extraction left the factor out, so placement, the clock tree and global
route all repaired against 12% less wire capacitance than sign-off sees.
The stages now set the kit's values for each corner with the factor
(``corner_wire_rc``, ``flow/load.tcl``). A tenth of the nets are more
than twice as long as estimated, the detours round the congested tiles,
and those drive the worst paths; the factor does not mend them.

Corner capacitance in every stage (place-frame-27 to groute-frame-17)
======================================================================

The build folder was lost with the machine, so the flow of d62c4a6 ran
again from synthesis, whose netlist came out as in synth-frame-6. Every
stage now estimates wires with the slow corner's capacitance scaled by
1.12 and the fast one's by 0.88, as sign-off extracts them. The following
table compares the stages with the run before the change.

=================================== ================= =================
Figure                              flow of 4af7c36   flow of d62c4a6
=================================== ================= =================
place, setup before repair (ns)     not recorded      -1.929
place, setup (ns)                   +0.020            +0.013
place, instances                    288,801           291,069
clock tree, setup before repair     -3.851            -4.748
clock tree, setup (ns)              -0.356            -0.703
clock tree, hold fast / slow (ns)   not recorded      -0.229 / -0.541
global route, first overflow        1,182             1,922
global route, setup repaired (ns)   -0.056            -0.529
new route, hold repaired, setup     -1.223            -1.273
new route, hold fast / slow (ns)    +0.005 / +0.121   +0.026 / +0.087
new route, overflow                 1,676             2,800
=================================== ================= =================

The larger capacitance shows at every stage, and the repair at global
route no longer ends near zero. As before, the new route of the repaired
netlist loses most of what the first session gained. Its worst path runs
through a single-strength inverter that the new route left on a long wire:

.. code-block:: text

   7    0.591    3.662    2.367   12.056 ^ _530504_/Y (sg13g2_inv_1)
                                    -1.273   slack (VIOLATED)

The second session repairs hold only, so such nets keep their slew. It
now repairs slew, capacitance and setup on its own route before hold
(``flow/groute_hold.tcl``), which has not run yet. The overflow of 2,800
lies on 1,929 edges, none at the channel mouths, most of them between
x 2,800 and 3,400 um and y 2,000 and 2,600 um, the tile crossed by level
2's and the fused pair's traffic (Write queue traffic). Detailed route
was started on this database, as route-frame-5 had been at 1,676.

Trees across the macro columns (tree-trial-1)
=============================================

Both nets that kept route-frame-5's violations join two gaps of the east
column: ``fanout_tree_net_16400``, a net of the place stage's fanout trees
between plane 3's channel and plane 2's, and
``clknet_9_511_0_clk_regs`` of the clock tree. A probe of the place
stage's trees on the global placement of ci-frame-20 counted 13 tree nets
with loads in two gaps of a column (among them ``fanout_tree_net_16400``
again) and two scan nets. On cts-frame-17's database 17 clock nets did,
``clknet_9_511_0_clk_regs`` among them, and three macro tap nets.

The trees now group loads within their gap, and a top level that still
spans two gaps reaches each gap but the driver's through a buffer at its
mouth. On the same global placement this left no tree net across two
gaps, for 184 more tree buffers. The clock tree stage got the same rule
for clock nets after its far-sink buffers, and its macro tap buffers were
put at the mouth of the pin's gap where the tapped net's driver stood in
another gap. With both, the place and clock tree stages ran in a scratch
folder on 6 threads (tree-trial-1):

=================================== ================= =================
Figure                              cts-frame-17      tree-trial-1
=================================== ================= =================
place, setup (ns)                   +0.013            +0.011
tree buffers                        33,784            33,973
clock mouth buffers                 none              16
clock tree, setup (ns)              -0.703            -0.674
hold buffers                        2,176             9,925
hold fast / slow (ns)               -0.229 / -0.541   -0.598 / -1.368
=================================== ================= =================

The hold repair of the trial ended at plane 2's macro input
``u_plane2.u_mem_b.u_macro/A_DIN[63]``, so the mouth buffers most likely
moved the macros' clocks. Which of the clock rules did it was not
separated. The first global route of the trial's database (the first
session of ``flow/groute.tcl`` up to its route, in a probe) gave an
overflow of 2,247 against 1,922 on cts-frame-17, and still found 12 nets
across two gaps of a column:

.. code-block:: text

   probe: cross clknet_9_511_0_clk_regs CLOCK east:3 east:1 pins 5
   probe: cross clknet_9_494_0_clk_regs CLOCK east:3 east:0 pins 6
   probe: cross net17247 SIGNAL east:3 east:0 pins 4
   probe: 12 nets join two gaps of a column

Eight of them are clock nets, so the later steps of the clock tree stage
make such nets again after the rule has run, and none is a tree net of
the place stage. The place stage's rule is kept in the flow
(``flow/place.tcl``, ``flow/load.tcl``), and the clock rules were left
out. The clock nets and the few signal nets across gaps are still open.

Detailed route of groute-frame-17 (route-frame-6, not completed)
================================================================

Detailed route started on groute-frame-17's database with 14 threads, at
2,800 of overflow, beside the tree trial, an ECO check and a CI
rehearsal at nice 5, and reached up to 20.2 GB. Pin access took 30
minutes, against 12 in route-frame-5, while the trial still ran beside
it. The iterations that completed before the runs ended:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 133888.      (iteration 0, 40 min)
   [INFO DRT-0199]   Number of violations = 24315.       (iteration 1, 48 min)
   Short                0   4874      0    889   2603      2   4454
   Metal Spacing        0  10261      0    246    728      0    235

route-frame-5 had 130,523 violations after its first iteration. After
the second, Metal2 spacing and shorts on Metal2, Metal4 and Metal5 were
the largest parts. The third iteration was running when the runs ended.
The stage had not reached its
antenna round, so this flow has no routed database, no final database
and no sign-off. The next run starts from the place stage, whose trees
and second global route session have changed since.

The flow of 702a54c from synthesis (place-frame-28 to final-frame-5)
=====================================================================

The build folder was lost with the machine again, so the flow of commit
702a54c ran from synthesis: the place stage's fanout trees kept within
one gap of a macro column, and the second global route session's repair
of slew, capacitance and setup on its own route, neither laid out
before. Synthesis gave the netlist of synth-frame-7 again
(synth-frame-8), and both ECO patches applied to it (eco-synth-frame-3).
Every stage ran alone on 14 threads, the detailed route on 15.

=================================== ================= =================
Figure                              flow of d62c4a6   flow of 702a54c
=================================== ================= =================
place, setup (ns)                   +0.013            +0.011
tree buffers                        33,784            33,973
clock tree, setup (ns)              -0.703            -0.674
hold buffers at the clock tree      2,176             9,934
clock tree, hold fast / slow (ns)   -0.229 / -0.541   -0.224 / -0.568
global route, first overflow        1,922             2,293
global route, setup repaired (ns)   -0.529            -3.468
new route, overflow                 2,800             3,194
new route, setup (ns)               -1.273            -3.970
new route, hold fast / slow (ns)    +0.026 / +0.087   -0.019 / +0.123
detailed route, violations          not completed     0 (33 antenna nets)
final, setup (ns), extracted        none              -6.490
=================================== ================= =================

The clock tree stage gave 9,934 hold buffers, as the tree trial had
(tree-trial-1: 9,925), against 2,176 in cts-frame-17; the clock mouth
rule of that trial is not in the flow, so the place stage's tree rule,
the one change between the two runs before the clock tree, is the
likely cause, by a way not found. Of the loads that the hold cells
drive, 4,645 are scan inputs, 4,032 flop data inputs and 640 macro data
inputs. The macro data inputs need about 1 ns after the clock at the
slow corner (library hold time 0.95 to 0.98 ns), and plane 2's macros
are clocked about 0.35 ns later than those of planes 0, 1 and 3 (7.76
against 7.21 to 7.44 ns at ``A_CLK``, read on the database at the slow
corner with a placement estimate).

Both global route sessions end worse than their repairs: the setup
repair of the first reached -0.747 ns on its estimate, and -3.468 ns
after the legalisation of its cells and the incremental route. The
second session's repair on its new route reached +0.029 ns, and its hold
repair's legalisation and incremental route left -3.970 ns (TNS
-17.282 ns) on a few paths whose rerouted nets detour round the
congested tile:

.. code-block:: text

   1    0.333    4.948    3.673   17.299 ^ _445501_/Y (sg13g2_o21ai_1)
                 4.978    0.333   17.632 ^ wire446/A (sg13g2_buf_4)
                                    -3.970   slack (VIOLATED)

The overflow of 3,194 lies as before: 2,672 of it within x 2,800 to
3,400 um and y 2,000 to 2,600 um. The nets that the congestion report
names over its cells were classed by the span of their pins (a probe on
``groute.odb``): 83% of their appearances are nets under 400 um, 31%
nets driven by ``repair_design``'s long-wire buffers, and 22% the place
stage's tree nets. Traced back through buffers to their sources, no
pair of units dominates: ``scan_en``'s tree into level 2, the planes and
the input unit, the fused read capture into the pass's detail store, and
level 2's detail bits are the largest, each a few per cent. The tile is
a crossing of most units' traffic, not one bus.

Detailed route (route-frame-7) ran alone on 15 threads and took 3 h
12 min with the extraction for the ECO stage, at up to 24.4 GB. Unlike
route-frame-5 and -6, it converged to no violation, and its antenna
round's reroute did too:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 135083.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 24636.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 1259.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.          (iteration 11)
   [INFO DRT-0199]   Number of violations = 20519.      (antenna reroute, iteration 0)
   [INFO DRT-0199]   Number of violations = 0.          (antenna reroute, iteration 8)
   route: 1 antenna rounds, 0 nets without wires, 0 router violations

The 101 violations of route-frame-5 lay on two nets that joined plane 2's
and plane 3's channels across the macros between them. With the place
stage's trees kept within one gap, no tree net of that stage joins two
gaps; the clock nets across two gaps were not counted on this database. The one antenna round took the nets over the ratio from 517 to 33
(``route_antennas.rpt``).

The final stage ran on the routed database without the ECO stage
(final-frame-5). On the extracted parasitics it reads setup -6.490 ns
(TNS -250.934 ns) at the slow corner and hold -0.090 ns fast and
-0.173 ns slow, with 3,604 pins over the slew limit in the flow's check
(5,843 on final-frame-4). The worst path is the one that global route
had left at -3.970 ns, whose detoured net now reaches 6.36 ns of slew:

.. code-block:: text

   _445501_/Y                              1.00    6.36   -5.36 (VIOLATED)
   wire446/A                               1.00    6.41   -5.41 (VIOLATED)
                                    -6.490   slack (VIOLATED)

The next worst endpoints stand at -2.408 and -2.388 ns. Against
final-frame-4 (-3.148 ns, TNS -523.839 ns) the worst slack is worse and
the total is half. The repair after the incremental routes of global
route leaves such nets detoured, and the ECO stage, which would repair
them on the routed parasitics, did not converge in its reroute before
(eco-frame-2), so it was not run.

Sign-off of final-frame-5 ran group by group from main's checkout, each
group with its own output folder (so-final5-1):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   OPEN  size         1 of 2 items passed, 101 s
   PASS  structure    7 of 7 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 216 s
   ERROR goals        0 of 2 items passed, 0 s
   OPEN  antenna      0 of 1 items passed, 531 s
   PASS  placement    3 of 3 items passed, 524 s
   PASS  grid         7 of 7 items passed, 892 s
   PASS  macros       7 of 7 items passed, 903 s

The goals group stopped on an error because its two figures come from
the bench group, which this split left out; on the same RTL it passed
beside the bench in signoff-frame-7. The antenna check finds the 33
nets that the route stage's one antenna round left, worst ``_089850_``
on Metal3 at ``u_select.transport[0][47]`` at a ratio of 337.39 against
200. The parasitics, corners, slack and electrical groups had not
completed when this record was written; the remaining groups
(bench, coverage, mutants, crossings, power, IR, clocks, the constraint
group, routing, gate-level simulation, the RTL check and the decks) were
not run on this database. Neither ECO revision has run on it.

