.. ============================================================================
.. implementation.rst : floorplan, power grid, clocking and flow of edf
.. ============================================================================

==========================================
Zakopane-EDF implementation
==========================================

.. sectnum::

The block ``edf`` is placed flat in IHP SG13G2 with its ten
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (784.48 x 191.34 um, 150,102 um2
each). Synthesis runs in OpenROAD-flow-scripts, and the stages from
floorplan to final are the block's own OpenROAD scripts in ``flow/``. Every
size below is derived by those scripts from the netlist and
``flow/settings.tcl``.

The figures are those of the frame netlist (synth-frame-3, 214,904 cells
without ABC's buffers and ties, 58,936 flip-flops), placed in run
place-frame-5 and given its clock tree in run cts-frame-4. Runs without
"frame" in their name were made on the previous, sequential RTL's netlist
(64,249 cells) and are cited where they gave a setting its reason. Runs named
here from placement on were made on the earlier floorplan, in which F0
and F1 stood in a centre column with F1 in slot 3, except place-frame-23
and -24, cts-frame-14, groute-frame-12, route-frame-3 and final-frame-2,
which were made on the present one.

Floorplan
=========

Outline
-------

The core area is the standard-cell area of the synthesised netlist plus the
macro area, divided by the starting utilisation of 46%. The cell area is
counted after the buffers that ABC inserts have been removed and the tie
cells have been grouped, because placement starts from that netlist. The
core has an aspect ratio of 1.6 with the long edge south. Its width is
rounded to the 0.48 um site and its height to the 3.78 um row. The die adds
9.60 um on the east and west sides and 11.34 um (three rows) on the north
and south sides.

The outline of the frame netlist is derived in the following table.

=========================== ======================
Item                        Value
=========================== ======================
Standard-cell area          4,814,314 um2
Macro area                  1,501,024 um2
Core area at 46%            13,728,997 um2
Core (width x height)       4686.72 x 2929.50 um
Core area as rounded        13,729,746 um2
Die (width x height)        4705.92 x 2952.18 um
Starting utilisation        46.0%
=========================== ======================

The outline is not frozen yet. It is fixed at RTL freeze, which follows a
full sign-off run of the frame netlist, and the frozen core and die then go
into ``flow/settings.tcl`` and the sign-off limits. Until then the floorplan check
``scripts/check_floorplan.tcl`` holds the starting utilisation to 46% +- 1%
and the aspect to 1.6, and prints the outline as a note.

Macros
------

The plane macros stand in two columns that hang from the core top, flush
with the west and east core edges. The fused macros F0 and F1 stand side by
side at the top of the hub between them, each in slot 0 of a column of its
own (``pair_west`` and ``pair_east``), and the pair is centred on the core.
Slots are counted from the top. Each macro is found by its master and named
by the wrapper that holds it (``u_macro`` inside the wrapper). The following
table gives each macro's column, slot and orientation.

==== ================== ========== ==== =========== ===================
Name Wrapper            Column     Slot Orientation Pin edge faces
==== ================== ========== ==== =========== ===================
P0a  u_plane0.u_mem_a   west       0    R0          channel P0 (south)
P0b  u_plane0.u_mem_b   west       1    MX          channel P0 (north)
P1a  u_plane1.u_mem_a   west       2    R0          channel P1 (south)
P1b  u_plane1.u_mem_b   west       3    MX          channel P1 (north)
P2a  u_plane2.u_mem_a   east       0    R0          channel P2 (south)
P2b  u_plane2.u_mem_b   east       1    MX          channel P2 (north)
P3a  u_plane3.u_mem_a   east       2    R0          channel P3 (south)
P3b  u_plane3.u_mem_b   east       3    MX          channel P3 (north)
F0   u_fused.u_mem_f0   pair_west  0    R0          hub (south)
F1   u_fused.u_mem_f1   pair_east  0    R0          hub (south)
==== ================== ========== ==== =========== ===================

The macro pins all lie on the edge that is south in R0, so R0 and MX keep the
Metal4 supply pins upright and turn each pin edge towards the logic. Each
plane pair faces across a channel, and the backs of the two pairs of a
column stand at least 40 um apart. Macro origins are snapped down to the row
grid from the top, so each channel and back gap grows by up to one row.

Both fused macros face the hub, and no logic stands north of either, so no
net has to cross one. F1 stands at least ``pair_gap`` (40 um) east of F0.
Its step from F0 is rounded up to the 0.48 um site, which gives a gap of
40.16 um. Between the pair and each plane column lies a pocket of the hub,
and the floorplan stage stops when a pocket would be narrower than 80 um.
On the reworked netlist (core 4788.00 x 2993.76 um) the floorplan stage
places the macros of slot 0 at the x positions in the following table, all
at y 2812.32 to 3003.66 um.

================ ============ ============ ============
Item             x from (um)  x to (um)    Width (um)
================ ============ ============ ============
West column      9.60         794.08       784.48
West pocket      794.08       1598.88      804.80
F0               1598.88      2383.36      784.48
Gap              2383.36      2423.52      40.16
F1               2423.52      3208.00      784.48
East pocket      3208.00      4012.80      804.80
East column      4012.80      4797.28      784.48
================ ============ ============ ============

The gap between F0 and F1 is open only to the south, and pdngen could not
place a TopMetal1 strap over it to feed the ``VDD`` rails there
(PDN-0179). The row pieces in the gap are therefore removed (51 on the
reworked netlist), and no cell can stand there.

Channels
--------

Every net between a channel's members (section "Placement") and the rest of
the design leaves through the channel's mouth on the horizontal signal
layers, Metal3 and Metal5. After the global-route adjustments of 0.50 and
0.15 these give 3.2 tracks per um of channel width at the 0.42 um pitch. A
channel is made wide enough for its mouth's nets to fill 75% of those
tracks, and at least 150 um wide, rounded up to a whole row. Channels side
by side take the width of the busier one, so the slots of the two plane
columns stay level. The floorplan stage counts the mouth nets and derives
the widths given in the following table.

======== ============ ================ ===============
Channel  Mouth nets   Width at 75%     Width set
======== ============ ================ ===============
P0       319          132.3 um         151.20 um
P1       320          132.7 um         151.20 um
P2       319          132.3 um         151.20 um
P3       319          132.3 um         151.20 um
======== ============ ================ ===============

Every channel is therefore held to the least width. After the snap to the
row grid the placed floorplan has channels of 152.64 um, back gaps of
43.02 um, a column height of 1113.66 um and a south band of 1814.40 um below
the columns (at least 300 um required). Note that the channels of the
previous RTL were 190 um wide, because at 150 um global route crossed its P1
and P3 mouths with 507 and 474 nets against room for about 480 and
overflowed there (groute-8). On the frame netlist with the fused pair at
the top of the hub, global route after the clock tree leaves no overflow
at any of the four mouths, with 335 to 355 nets through each
(groute-frame-12).

The rows are cut 2 um around every macro. IHP SG13G2 has no well-tap cell,
so no taps are placed. Each plane channel opens into the hub beside its
column. A partial placement blockage of 60 um by the channel height, at 30%
density, sits in front of every channel mouth, so that the about 320 nets
that leave a channel find room on Metal3 and Metal5.

The back gaps face no macro pin, and the macros block Metal1 to Metal4, so a
cell placed there reaches its channel only by a wire over a whole macro
height. A full placement blockage over each back gap keeps it for routing.
Without it, 91% of the global-route overflow of run groute-1 lay on the
vertical edges over the four macros beside the back gaps.

Each tie cell drives at most 8 pins, and the pins of one macro take ties of
their own, because a tie whose net ran from one SRAM to the next broke the
fast corner's slew limit at the BIST inputs (signoff-2).

Pins
----

The stream pins are on the south edge on Metal4, in the frame-buffer
controller's order of the interface specification (section "Pin order").
The floorplan stage reads that list from ``doc/interface.rst``. The 108 pins
stand 7.20 um apart (15 tracks) and are centred on the die, a span of
770.40 um.

The 103 north pins are on Metal4 in the order of the same section. All of
them stand in the west pocket beside the fused pair, centred in it, at the
widest multiple of the 0.48 um track up to 2.88 um that fits the pocket with
10 um clear at each end. In the pocket of 804.80 um this is 2.88 um, a span
of 293.76 um. No north pin stands over a macro or over the gap between F0
and F1, and ``pclk``, ``prst_n`` and the APB pins enter on one side of the
pair, so that none of their nets has to run past it.

Power grid
==========

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, and the block's ``VDD`` and ``VSS`` pins are the TopMetal1 straps.
TopMetal2 is left to the chip. The grid is given in the following table.

============== ========= ======== ======== =============================
Layer          Width     Pitch    Offset   Use
============== ========= ======== ======== =============================
Metal1         0.44 um   3.78 um  0        rails, one per row edge
Metal5         2.00 um   52.92 um 24.57 um core straps, outside channels
Metal5         2.00 um   40.00 um 15.00 um over every macro
TopMetal1      2.20 um   75.60 um 37.80 um straps and block pins
============== ========= ======== ======== =============================

The rails connect straight to the TopMetal1 straps. The Metal5 core straps
run in the middle of a row, 14 rows apart, because a strap laid over a rail
of the other net blocks every via of that rail. They are kept out of the
plane channels, whose buses leave on Metal5. Over each macro, Metal5 straps
cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and meet
the TopMetal1 straps. pdngen counts the macro straps' offset from the halo's
lower edge in every orientation. At an offset of 10 um that put a ``VDD``
strap 0.34 um from the top edge, which is the pin edge of the MX macros, and
the router's last short lay there (route-3 and final-3). The offset is
15 um, which keeps the straps 14 um or more from both edges (first routed
with no violation in runs place-9 and route-5).

The Metal5 obstructions that keep the core straps out of the channels also
keep pdngen from stacking vias from the channel rails up to TopMetal1, so
in the first grid the channel rows were fed only along their Metal1 rails
from the hub (sign-off run signoff-1: 5.11% drop on ``VDD`` at the far end
of the P3 channel). The power grid stage therefore repeats the hub's stack
(Via1 to TopVia1) at every second TopMetal1 strap of each net over every
rail inside a channel, which leaves at most about 150 um of rail between
two feeds and most of the channel's horizontal tracks free for its buses.
The frame floorplan takes 780 such feeds. Signals route on Metal2 to
Metal5, and Metal1 carries only cell pins.

Placement
=========

Channel members
---------------

Only a plane's macro interface belongs in its channel: the cells of its two
macro wrappers (``u_planeP.u_mem_a`` and ``u_mem_b``) and every cell on a
signal net of at most 16 pins to their macro pins, which are the request
registers and the read capture flops. These are the channel's members, 334
in each channel. They stand in a band of 40 um along each pin edge, and the
middle of the channel is blocked for the buses to its mouth.

The placer counts wire length straight across a macro column, which no
signal can cross below Metal5. Left to itself it filled the bands with logic
of other channels and of the hub, whose nets then left one channel by its
mouth and entered the next (groute-9). An exclusive region for each channel
stopped the placer with GPL-0307 (place-6), because it sized each region's
target density from the whole design's fixed area.

The placement stage therefore shows the placer each channel as its mouth.
While the other cells are placed, the members stand fixed in a square at a
proxy point 60 um into the hub beyond the channel's mouth, spaced at the
placement density of 0.60, so that the placer sees their area where it
lies. Placement blockages cover the bands meanwhile. The hub logic that
feeds a channel is then drawn to its mouth. After global placement the
blockages go, and each member moves to its band on its macro's side, at the
mean x of the macro pins that it serves, or of the members that it shares a
net with. On the previous RTL this removed the overflow at the mouths
(groute-10).

The fused macros have no channel. Their members (334) are found in the
same way from the wrappers ``u_fused.u_mem_f0`` and ``u_mem_f1``. While the
other cells are placed, they stand fixed in a band of 40 um below the pin
edge of their own macro, F0's members below F0 and F1's below F1. Each
member stands at the x of the pins that it serves, and each band is filled
row by row from the pin edge down. After global placement the members are
released to legalisation and repair like the other cells. Left free, the
fused interface went south with the synthesis logic, up to 2 mm from F0,
and each of the 64 read data nets of F0 needed a repair buffer
(place-frame-4, -0.51 ns on that path). With the band no such net has a
buffer (place-trial-1, +0.99 ns).

In the earlier floorplan F1 faced north from slot 3 of the centre column,
and a soft keep-out below it and detour buffers round its ends were meant
to keep nets from crossing it. The move of the pair to the top of the hub
replaced both, because the vertical demand across F1's 784 um had left
global-route overflow and detailed-route violations there (review row F11
and rows G1 to G11).

Global placement
----------------

Global placement is neither timing nor routability driven, and runs once at
a target density of 0.66, which leaves 11 points above the 55% that the
movable cells fill once the macros and blockages are taken off. On the frame netlist the routability mode held the
overflow at 0.21 for over 2,000 iterations, and the timing-driven mode runs
the electrical repair over about 223,000 nets inside the placer at every
timing step (place-frame-1). Without the timing-driven mode the placer adds
no buffers of its own (place-frame-4: final placement area +0.00%), so the
buffers that the previous RTL's placer left beside the proxies (place-10 to
place-14) no longer arise.

The placement diverges near its end. In place-frame-4 the overflow reached
0.178 at iteration 490, and the placer then reported a divergence
(GPL-0324) and went back to its snapshot of iteration 473 at an overflow of
0.227. Detailed placement after the repair moves the cells by 3.5 um on
average (220.7 um at most) and adds 4% to the wire length, so the snapshot
is kept. The cause of the divergence is not known. Every later frame
placement diverged at an overflow of about 0.2 too, and two ran all 5,000
iterations without going back and left the units mixed over the die
(review row F13). The placer is therefore stopped at an overflow of 0.20,
and legalisation takes the rest (place-frame-11: iteration 489).

Electrical repair
-----------------

After the members are in their bands, the scan chains are stitched, the
ports are buffered and ``repair_design`` runs once. Two measures let it
finish on the frame netlist:

* Every signal net over 8 loads gets a buffer tree. Its loads are halved
  along the wider side of their box until groups of 8 remain, and a
  ``sg13g2_buf_4`` stands at the centre of each group, level by level up to
  the driver. ``repair_design`` then finds no fanout violation and mends
  slew, capacitance and long wires only. Its own fanout repair hung one
  buffer after another along a net's Steiner tree, up to six deep on a net
  of 48 loads, so that the worst paths spent 16 of 20 ns in chains of
  ``sg13g2_buf_1`` (place-frame-4). On ``scan_en`` (59,563 loads) it
  rebuilt the Steiner tree after every buffer and did not finish
  (place-frame-2). The trees first went only on nets over 1,000 loads
  (place-frame-4 and -5). On every net over 8 they took the worst slack of
  the same placement from -15.8 to -10.6 ns (repair-trial-b).
* The loads of a tree are grouped within their region, which is the hub
  or one gap of a macro column (a channel, the back gap between two planes
  or the band at the core edge). Where the top level still has loads in
  two gaps of a column, each gap but the driver's takes one more buffer at
  its mouth, 10 um into the hub. A net across two gaps could only be routed
  over the macros between them, whose Metal4 carries the SRAM's supply
  pins: one such net, ``fanout_tree_net_16400``, kept 71 of the 101 detailed
  route violations of route-frame-5. On the global placement of ci-frame-20
  the grouping took the tree nets across two gaps from 13 to none, for 184
  more tree buffers (33,968).
* The flip-flop sizes are held during the repair. A resized flop changes
  the load on the ``clk`` net, which has no tree yet and 16,848 sinks, so
  every sink's slew and every register's arrival were computed again after
  each step, and the repair made no progress on its first 1,000 nets in 15
  minutes (place-frame-3). With the sizes held it takes 4 minutes.

Setup repair
------------

Two rounds of ``repair_timing -setup`` follow, with the flop sizes held
and a legalisation between them. The repair strings chains of buffers on
the side loads of a critical net, all on one spot, which cost nothing
until legalisation spreads them: on the netlist of place-frame-17 each of
three rounds ended between -0.69 and -0.41 ns and lost 0.75 to 0.9 ns in
legalisation, with a chain of 40 buffers on the worst path. Every repair
buffer that drives another or is driven by one is therefore removed after
each round (278 after the first). Legalisation then cost nothing, and a
further round ended at -0.041 ns (setup-trial-a to -d,
``runs/place_trials.rst``).

A clock gate stands upstream in the tree, so its clock arrives earlier
than that of the registers behind it, while the port delays count from the
registers' mean arrival. After the tree of place-frame-19 the gates' clock
pins led that mean by about 1.1 ns, and ``in_valid`` missed the enables of
the input unit's gates by 1.884 ns (cts-frame-9). During the placement
repair the gates' clock pins therefore carry an ideal latency of -1.2 ns,
and the register clock pins a latency of 0, since a latency set on a gate's
pin carries on to the registers behind it. With that lead counted,
place-frame-20 ends at +0.024 ns, and the tree stage then starts from
-0.926 ns with no gate enable among its worst paths (cts-frame-10).

Clock nets, the gated ones behind clock gates included, are left to the
tree builder, and a net whose loads are clock pins counts as one. In
place-frame-4 the test looked at the clock ports alone, so the gated clock
of the ``u_detail.tag7_valid`` clock gate (7,038 flops) got a tree of 1,006
buffers. In place-frame-5 the trees went on ``scan_en`` (8,511 buffers) and
the core reset (382).

The selector ``u_select`` is padded by whole sites until its padding would
hold 150 spare cells of its own mean width, for the first late change
(3 sites on each of its 2,623 cells).

Results
-------

Run place-frame-4 (``make place``, 4 threads) placed the frame netlist in
16 minutes, and place-frame-5, the placement stage of the full pass on 8
threads, gives the figures in the following table. Timing is at the slow
corner with placement parasitics and ideal clocks.

=================================== =============================
Figure                              place-frame-5
=================================== =============================
Channel members                     334 in each channel
Wide-net tree buffers               8,893
Port buffers (input, output)        76, 92
Repair buffers                      33,827 on 8,785 nets
Cells resized by the repair         1,940
Instances                           265,096
Cell area                           7,683,902 um2
Setup WNS                           -15.845 ns
Setup TNS                           -105,169.859 ns
Floorplan check                     0 misses
=================================== =============================

The current stage, with trees on every signal net over 8 loads and the
fused members in their bands, gives the figures of run place-frame-6 (4
threads) in the following table.

=================================== =============================
Figure                              place-frame-6
=================================== =============================
Tree buffers                        30,418 on 5,149 nets
Port buffers (input, output)        36, 92
Repair buffers                      13,559 on 4,854 nets
Cells resized by the repair         1,563
Instances                           266,313
Cell area                           7,884,219 um2
Setup WNS                           -11.247 ns
Setup TNS                           -66,046.176 ns
Failing endpoints                   11,864
Floorplan check                     0 misses
=================================== =============================

The setup miss lies mostly in the RTL. Almost every failing path starts
at the frame counter registers and runs through a slot decode into a wide
select, and on the worst paths most of the delay is in fanout trees of
``sg13g2_buf_1`` that the repair builds for the fanout limit of 8. The
placement also leaves the units of planes 0 and 1 near the east column, away
from their macros, and the fused unit in the south, so the read data of F0
needs buffers on its way to its capture flops.

Clocks and scan
===============

The core clock ``clk`` (8.333 ns) and the APB clock ``pclk`` (20 ns) are
asynchronous. In the shift mode both run at 40 ns with ``scan_en`` and
``test_mode`` at 1. Each mode has its own constraint file in
``constraints/``, and both share ``edf_common.sdc``. Port delays count from
the mean clock arrival at the port registers.

Every register bank is clocked through an ``sg13g2_slgcp_1`` clock gate.
Synthesis inserts a gate for each enable of four flops or more (627 gates in
the frame netlist), and the scan stage connects the test enable of every
gate to ``scan_en``. All flops are replaced by their scan versions before
the power grid is built. After global placement they are stitched into
eight chains without mixing clocks. Chains 0 to 6 shift on ``clk`` and hold
8,408 flops each, and chain 7, which holds the 80 ``pclk`` flops, shifts on
``pclk``. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

Clock tree
----------

The tree is built with leaf clusters of up to 8 sinks within 60 um, so that
no clock net drives more than the kit's fanout limit of 8, and the clock
gates keep their own subtrees. The tree of run cts-frame-4 gives the
figures in the following table, at the slow corner with placement
parasitics.

================================= ===================== =====================
Figure                            ``clk``               ``pclk``
================================= ===================== =====================
Registers                         58,856                80
Insertion delay min (ns)          6.267                 1.678
Insertion delay mean (ns)         6.604                 1.835
Insertion delay max (ns)          7.127                 1.910
Skew (ns)                         0.860                 0.232
================================= ===================== =====================

The ``clk`` insertion delay is 79% of the clock period, because the tree
spans a die of 4.7 by 3.0 mm. The tree has 627 clock gates, its largest
clock fanout is 8, and no net needed a split for the fanout limit.

The port budgets count from the mean register arrival, and sign-off allows
a register on a port path at most 0.5 ns from that mean in a design with
macros. The tree record gives the spread of these registers, found as the
ends of the timed paths from the functional inputs and the starts of those
to the functional outputs, and the stage warns when one stands within
0.1 ns of the limit. The tree of the reworked netlist puts its 299 ``clk``
port registers 0.333 ns before to 0.380 ns after the mean, a margin of
0.120 ns, and its 28 ``pclk`` port registers within 0.1 ns
(cts-frame-12).

After the tree the constraints are read again, and two rounds of
``repair_timing -setup`` run as at placement, with the flop sizes held and
chained repair buffers removed after each, ahead of the hold repair. On
the reworked netlist they took the slack from -0.926 ns (TNS -108.7 ns)
to -0.606 ns (TNS -18.7 ns) at the end of the stage (cts-frame-12). One
round on the database of cts-frame-10 took 261 s (repair-cts-1).

Macro clocks
------------

The macro clock pins are taken off the tree before it is built. Each gets a
pin buffer beside it, fed by a tap buffer from a tree net near its read
capture flops, sized and chosen so that the pin leads the mean arrival at
those flops by 0.5 ns at the slow corner. A macro more than 0.05 ns off
that lead after legalisation is searched once more. The search for the
capture flops follows the ``A_DOUT`` nets through buffers, because the
repair may put buffers between a macro and capture flops that stand far
from it (the read data of F0 in place-frame-4).

The tap buffer stands at the tapped net's driver, so that the tree net gains
no stub. Standing at the macro pin, one buffer had hung a stub of up to
300 um on a leaf net, and signoff-1 read 604 ps of clock slew at the 100
capture flops on such nets. Driving the wire to the macro pin itself, the
tap buffer left 0.559 ns at typical on a macro clock pin about 1 mm away
(signoff-5), hence the pin buffer, which takes that wire at its input.

The leads of cts-frame-4 are given in the following table (slow corner,
placement parasitics).

======== ============= ============= =========== ============
Macro    A_CLK (ns)    Capture (ns)  Lead (ns)   Tap buffer
======== ============= ============= =========== ============
P0a      6.277         6.736         0.459       buf_8
P0b      6.215         6.730         0.516       buf_8
P1a      6.112         6.635         0.523       buf_8
P1b      6.155         6.687         0.531       buf_8
P2a      6.725         7.078         0.353       buf_8
P2b      6.530         7.026         0.496       buf_8
P3a      6.253         6.771         0.518       buf_8
P3b      6.192         6.714         0.523       buf_8
F0       6.173         6.481         0.308       buf_8
F1       6.011         6.482         0.471       buf_4
======== ============= ============= =========== ============

Eight macros lead by 0.459 to 0.531 ns, within 0.05 ns of the target. P2a
leads by 0.353 ns and F0 by only 0.308 ns, which is outside the tolerance
after the second search.

Clock cells
-----------

The tree builder hangs some sinks on upper tree nets whose drivers stand
far off across the macro columns: in cts-5 a read capture flop sat on a net
driven from 1.08 mm away (0.564 ns of clock slew at the slow corner before
routing). After the fanout split, each register or clock gate more than
150 um from its net's driver gets a ``sg13g2_buf_4`` beside it, shared by up
to 8 such sinks within 60 um of each other. cts-frame-4 added 1,291 of
them.

The tree builder also places some clock buffers and clock gates over a
macro, and legalisation then puts each on the nearer macro edge, which may
be the far side from its loads. In eco-4 a clock gate legalised below F1
drove 0.209 pF of routed wire round the macro to its subtree above it
(1.207 ns at the slow corner), and its bank missed setup by up to 1.091 ns
(signoff-6). Right after the tree is built, each clock cell over a macro and
its halo therefore moves to the macro edge on the side of its loads' mean
(405 cells in cts-frame-4). On the previous RTL the move took routed setup
from -1.370 ns to -0.852 ns (eco-4 against eco-5).

Scan enable
-----------

The flow times the functional mode with ``scan_en`` free, so that the shift
paths and the scan-enable tree are timed and repaired as well. Toward the
``pclk`` registers and clock gates its paths fall under the crossing bound
of one ``clk`` period, which counts from the port delay and so held the
whole ``clk`` insertion delay (-3.548 ns after the tree of cts-frame-9).
Setup repair spent itself on that tree, in the ECO round of eco-3 and
after the tree in setup-trial-e, where it made no progress in 40 minutes.
Neither sign-off mode times ``scan_en``, which both hold constant, and
shift runs ``pclk`` at 40 ns, so every flow stage leaves the setup of these
paths out and keeps their hold (``read_constraints`` in ``flow/load.tcl``).

Flow
====

The stages and their work are listed in the following table. Each stage
saves its database in the build folder (``build/edf`` by default), and
``make`` reruns a stage when the content of its inputs changes.

=========== ======================== =============================================
Target      Script                   Work
=========== ======================== =============================================
synth       ``flow/synth.tcl``       flat Yosys synthesis with clock gates, register
                                     names kept, cell count in ``synth_figures.txt``
floorplan   ``flow/floorplan.tcl``   ABC buffers removed, ties grouped by macro,
                                     channel widths, outline, tracks, macros, rows,
                                     blockages, pins
scan        ``flow/scan.tcl``        scan flops, clock-gate test enables
pdn         ``flow/pdn.tcl``         power grid, rail feeds in the channels,
                                     grid check
place       ``flow/place.tcl``       selector padding, channel members at their
                                     mouth proxies, global placement, members
                                     to their bands, scan chains, buffer trees
                                     on wide nets, port buffers, repair with
                                     flop sizes held, two setup repair rounds
                                     with chained repair buffers removed,
                                     detailed placement, checks, timing report
cts         ``flow/cts.tcl``         clock tree, fanout split, clock cells off
                                     macros, buffers beside far sinks, macro
                                     clocks ahead of their capture flops, SDC
                                     read again, two setup repair rounds,
                                     hold repair
groute      ``flow/groute.tcl``      diodes at macro pins, global route, slew,
                                     capacitance and setup repair on its
                                     parasitics
            ``flow/groute_hold.tcl`` then, in a second session, a new global
                                     route, slew, setup and hold repair on
                                     its estimate,
                                     channel mouth overflow, antenna count
route       ``flow/route.tcl``       detailed route, antenna repair rounds
eco         ``flow/eco.tcl``,        routed parasitics, one round of slew and
            ``flow/eco_round.tcl``   capacitance repair, setup repair by sizing
                                     and buffering, hold repair and reroute
                                     when either corner misses
            ``flow/eco_finish.tcl``  then, in a second session on the
                                     extracted result, a larger tree buffer
                                     at each clock pin over 0.25 ns of slew,
                                     slew and setup repair, a delay cell at
                                     each hold endpoint left, reroute and up
                                     to three antenna rounds
final       ``flow/final.tcl``       fill cells without decap, final database,
                                     DEF and netlist, extracted timing
gds         ``Makefile``             GDS streamed by KLayout from the final DEF
=========== ======================== =============================================

Setup is repaired at placement and, in two rounds, after the clock tree.
On the branch netlist after the tree (cts-ft-1) the repair reported no
iteration in 40 minutes (setup-trial-e), because it worked on the setup of
``scan_en`` into ``pclk``, which neither sign-off mode times and which the
flow now leaves out. One round then took 261 s (repair-cts-1). On CI's placement after the same electrical repair, 490 iterations of
``repair_timing -setup`` took the worst slack from -14.4 ns to -7.3 ns in 6
minutes and 1,300 iterations to -4.8 ns in 15 minutes (repair-frame-1). On
the built tree the repair did not end its first ten iterations in 7 minutes
(cts-frame-2), nor in 10 minutes without buffer removal (cts-frame-3).
Hold is repaired as before, and cts-frame-4 inserted 6,878 hold buffers
for -0.025 ns of hold at the fast corner and 0.050 ns at the slow one.
Global route runs in two sessions. The first routes the clock tree
stage's database and repairs slew, capacitance and then setup on the
global route's parasitics, with the flop sizes held and without buffer
removal, and each repair ends with a legalisation whose moved nets an
incremental route takes again. The placement estimate misses the routed
detours: on the mended RTL the clock tree stage ended at -0.356 ns, and
the same database read -4.343 ns after global route, on clock gate
enables that single-strength gates drive over 0.2 to 0.3 pF of routed
wire (groute-frame-13). The repair took it to -0.056 ns (groute-frame-15).
The second session routes the repaired netlist afresh and repairs hold.
On global route parasitics the resizer reroutes the whole grid after
every delay cell, about 2 s a cell at this size, and it still does so
with the estimate read back as SPEF (groute-frame-14 and -15, both
stopped). The session therefore writes the estimate as SPEF and reads it
back over a placement estimate, so that new nets are costed from
placement. On the repaired netlist 528 delay cells took hold from -0.886
to +0.005 ns at the fast corner and from -1.113 to +0.121 ns at the slow
one, while the new route left setup at -1.223 ns on a few paths whose
drivers it gave longer wires (groute-frame-16).
With the corners' wire capacitance in the estimates, the same happened
at -1.273 ns, worst through an ``sg13g2_inv_1`` that the new route left on
0.591 pF (groute-frame-17). The second session therefore repairs slew,
capacitance and setup on its own route, inside the incremental route and
ahead of hold, with the first session's setup repair (``repair_setup``
in ``flow/groute_lib.tcl``). On its first run that repair reached
+0.029 ns on its own estimate, but the legalisation and incremental
route after the hold repair detoured a few rerouted nets round the
congested tile and left -3.970 ns (groute-frame-18).

The ECO round's and the finish's detailed routes end after 20 iterations,
as the route stage's does. On the frame netlist their violations lay at F1
and stopped falling after the tenth iteration (gds-frame-5), and the first
GDS of the frame RTL was made from the routed database without the ECO
stage (final-frame-1, ``runs/signoff_frame.rst``).

The last run of each stage on each netlist is given in the following table.
The mended netlist is main's RTL, that of the fifth timing round with the
mends of commit 84cce94 (``runs/rtl_mends.rst``). The reworked netlist is
that of the fifth timing round (commit dcb8b17) before the mends, and its
full pass runs on the floorplan with the fused pair at the top of the hub
(commit 97a176d). The clock tree and route runs of the frame netlist
before the timing work were made on place-frame-5, the placement of commit
059cef7. Every figure in this document from an ECO or sign-off run comes
from the previous RTL's runs, whose last database is final-5, unless it
names a frame run.

================== ==================== ==================== ==================== =======================
Stages             Mended netlist       Reworked netlist     Frame netlist        Previous RTL
================== ==================== ==================== ==================== =======================
place, current     place-frame-28       place-frame-24       place-frame-18       place-15
place, full pass   place-frame-28       place-frame-23       place-frame-5        place-15
cts                cts-frame-18         cts-frame-14         cts-frame-4          cts-6
groute             groute-frame-18      groute-frame-12      groute-frame-1       groute-13
route              route-frame-7        route-frame-3        route-frame-1        route-6
eco                eco-frame-2 **       eco-frame-1 stopped  gds-frame-5 stopped  eco-4
final              final-frame-5        final-frame-2        final-frame-1        final-5
================== ==================== ==================== ==================== =======================

In the mended netlist's column the stages are those of the flow of
702a54c, and eco-frame-2 (**), on route-frame-5 of the flow of 4af7c36,
was stopped in its reroute. The final databases of the mended netlist
(final-frame-3 to -5) and of
the reworked netlist were made from the routed database without the ECO
stage, so that their sign-off runs could start
(``runs/route_frame.rst``). The ECO stage on it (eco-frame-1) was stopped
in its first reroute, whose violations fell only to 15,076 in four
iterations, before the ECO sessions took over the route stage's layer
adjustments. On the centre-column floorplan its detailed
route was stopped with 884 violations at F1 (route-frame-2).

Global route of the frame netlist (groute-frame-1) left 1,122 edges of
overflow in the core, none at the channel mouths (336 to 359 nets each),
with setup WNS -18.638 ns and hold WNS -0.727 ns at the fast corner. All of
the overflow lies over and above F1, which then stood in the middle of the
die between level 1, level 2 and the selection in the north and the pass
and the detail unit in the south. Detailed route (route-frame-1) left 697
violations after 20 iterations and 1,398 after its antenna round, every one
within F1's outline, mostly Metal4 shorts against the macro's supply pins
(``runs/place_frame.rst``).

The ECO stage works on the routed database in two sessions. The first
reads the route stage's extracted parasitics and, when either corner
misses, runs one round: slew and capacitance repair, setup repair, hold
repair, legalisation of the new and resized cells with every other cell
locked, and a reroute of the nets whose cells changed. Setup repair may
only size cells and add buffers, with the flop sizes held: the reroute
takes only the nets of new and resized cells, so a pin swap, a cloned
gate or a removed buffer would leave old wires on pins that changed nets.
Before setup repair was added, the extracted database of the reworked
netlist missed setup by 1.987 ns at the slow corner, through
single-strength gates that drive routed wires at slews of 0.9 to 1.5 ns
(final-frame-2). It writes
``eco_repair.odb`` and extracts it. The second session reads that
extraction, so that it judges the routed state rather than the first
round's estimate (eco-3 ended at -0.047 ns of hold on four macro write
data inputs that its repair had passed). It gives a clock tree buffer that drives a register or macro clock pin
over 0.25 ns of slew at the slow corner the next larger size, since
sign-off holds clock pins to 150 ps at the typical corner, which the flow
does not load: the one pin over that limit in signoff-frame-5 read
0.299 ns at the slow corner, and every other clock pin under 0.18 ns
(route-frame-3). It repairs slew, capacitance and setup
again and gives each data pin still under 10 ps of hold slack at either
corner a delay cell in front of it (``insert_buffer -load_pins``), the
smallest of ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that reaches 30 ps
without breaking setup at that pin. A delay cell that leaves less slack
than before is taken out again, since its sharp edge can raise the flop's
hold time. The session then reroutes and repeats antenna repair and
reroute up to three times (``ECO_ANTENNA_ROUNDS``), because one round left
12 antenna nets (signoff-5).

The kit's extraction rules and layer values are nominal, and the sign-off
timer scales wire capacitance by 1.12 at the slow corner (max RC) and by
0.88 at the fast corner (min RC). The ECO and final stages read each
extracted SPEF as two copies with those capacitance units, one for each
corner, so that their slack is read as sign-off reads it. Every stage sets
the kit's layer and wire values again for each corner with the same factor
(``corner_wire_rc`` in ``flow/load.tcl``), so that the estimates of
placement, clock tree and global route see the same capacitance. Before
that change the routed capacitance of final-frame-4 exceeded the global
route's estimate by 11.5% on the median net of over 20 fF, the factor
itself, and by more than a factor of 2.1 on a tenth of them, the detours
(``runs/route_frame.rst``). The flows of d62c4a6 and 702a54c ran with
the change (place-frame-27 and place-frame-28 onwards).

``make place`` stops on an endpoint without a constraint, on a constraint
that matches nothing, on a macro that overlaps another, leaves the core or
is off the manufacturing grid, and on a supply net that
``check_power_grid`` finds open. It then runs ``scripts/check_floorplan.tcl``
on the placed database, which holds it to the settings above and checks the
scan chains. For the fused pair the check requires the following:

* F0 and F1 stand side by side at the core top, with a gap of at least
  ``pair_gap`` (40 um) and less than 41 um between them, and no row in the
  gap.
* Every cell on a signal net of a fused macro pin, the clock pins excepted,
  stands within ``pair_member_reach`` (100 um) of the nearest such pin that
  it serves, counted along x and y from the pin to the cell's outline.
* The north pins all lie on one side of the pair, and none stands over F0,
  F1 or the gap.

The SRAM views give ``A_DOUT`` a maximum capacitance of 6.4e-14 in a library
whose unit is 1 pF, which stops electrical repair. The flow reads a copy in
its build folder in which that limit is 0.064 pF, the end of the pin's load
table.

Sign-off
========

The block is one flat level, so the flat timing of the final database at the
slow and fast corners, with extracted parasitics, is its sign-off timing.
There is no timing model of a partition in the loop. ``make signoff`` runs
the sign-off command on the final database, netlist and GDS, and then the
project's own checks of what the command does not measure:
``scripts/scan_shift.sh`` (chain trace and shift simulation of the final
netlist), ``scripts/four_state.sh`` (no unknown control output after reset)
and ``scripts/check_floorplan.tcl`` on the final database (utilisation,
outline, frozen once set, macro slots and orientation, the fused pair and
the reach of its interface cells, pin sides and order, routing layers, scan
chains).

The SRAM timing views are those of the kit at the slow and fast corners. Any
figure that depends on the SRAM's internal behaviour (access time, power)
rests on the kit's abstract model and is an estimate.
