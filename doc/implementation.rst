.. ============================================================================
.. implementation.rst : floorplan, power grid, clocking and flow of edf
.. ============================================================================

==========================================
Zakopane-EDF implementation
==========================================

.. sectnum::

The block ``edf`` is placed flat in IHP SG13G2 with its ten
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (784.48 x 191.34 um, 150,102 um2
each). Synthesis runs in OpenROAD-flow-scripts, and floorplan, scan, power
grid and placement are the block's own OpenROAD stages in ``flow/``. Every
size below is derived by those scripts from the netlist and
``flow/settings.tcl``, and the figures given are those of the current RTL.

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

The outline of the frozen netlist (runs place-2 and place-3) is derived in
the following table.

=========================== ==================
Item                        Value
=========================== ==================
Standard-cell area          1,405,585 um2
Macro area                  1,501,024 um2
Core area at 46%            6,318,715 um2
Core (width x height)       3179.52 x 1988.28 um
Die (width x height)        3198.72 x 2010.96 um
Starting utilisation        46.0%
=========================== ==================

The outline was fixed at RTL freeze (see the specification). The floorplan
check ``scripts/check_floorplan.tcl`` holds the starting utilisation to 46%
+- 1% and the core and die to the frozen figures.

Macros
------

The macros stand in three columns that hang from the core top. The two plane
columns are flush with the west and east core edges, and the fused column is
centred. Slots are counted from the top. The following table gives each
macro's slot and orientation.

================ ======== ==== =========== ===================
Instance         Column   Slot Orientation Pin edge faces
================ ======== ==== =========== ===================
u_mem_plane0_a   west     0    R0          channel P0 (south)
u_mem_plane0_b   west     1    MX          channel P0 (north)
u_mem_plane1_a   west     2    R0          channel P1 (south)
u_mem_plane1_b   west     3    MX          channel P1 (north)
u_mem_plane2_a   east     0    R0          channel P2 (south)
u_mem_plane2_b   east     1    MX          channel P2 (north)
u_mem_plane3_a   east     2    R0          channel P3 (south)
u_mem_plane3_b   east     3    MX          channel P3 (north)
u_mem_fused0     centre   0    R0          hub (south)
u_mem_fused1     centre   3    MX          hub (north)
================ ======== ==== =========== ===================

The macro pins all lie on the edge that is south in R0, so R0 and MX keep the
Metal4 supply pins upright and turn each pin edge towards the logic. Each
plane pair faces across a channel of at least 190 um, and the backs of the
two pairs of a column stand at least 40 um apart. Macro origins are snapped
down to the row grid from the top, so each gap grows by up to one row. The
current placement gives channels of 190.44 um, back gaps of 43.02 um, a
column height of 1189.26 um and a south band of 797.58 um below the columns.
The hub gaps between the plane columns and the fused column are 412.16 um
wide.

The channels were 150 um wide at first. With them, global route (run
groute-8) counted 507 and 474 nets across the P1 and P3 mouths against
room for about 480, with 29 and 28 units of overflow there, and the
detailed route's violations all lay at the P1 mouth. At 190 um the same
netlist gave 38 units of overflow over the whole core, 1 of them at a mouth
(groute-9).

The rows are cut 2 um around every macro. IHP SG13G2 has no well-tap cell,
so no taps are placed. Each plane channel opens into the hub gap beside it.
A partial placement blockage of 60 um by the channel height, at 30% density,
sits in front of every channel mouth, so that the about 290 nets that leave a
channel find room on Metal3 and Metal5.

The back gaps face no macro pin, and the macros block Metal1 to Metal4, so a
cell placed there reaches its channel only by a wire over a whole macro
height. A full placement blockage over each back gap keeps it for routing.
Without it, 91% of the global-route overflow of run groute-1 lay on the
vertical edges over the four macros beside the back gaps.

Channel members
---------------

Only a plane's macro interface belongs in its channel: the cells of its two
macro wrappers (``u_mem_planeP_a`` and ``_b``), the top's registers of those
two macros (``macro_*[k]``) and every cell on a signal net of at most 16
pins to their macro pins. These are the channel's members, 334 in each
channel. They stand in a band of 40 um along each pin edge, and the middle
of the channel is blocked for the buses to its mouth.

The placer counts wire length straight across a macro column, which no
signal can cross below Metal5. Left to itself it filled the bands with logic
of other channels and of the hub, whose nets then left one channel by its
mouth and entered the next (groute-9: a 0.31 pF data net from the P0 to the
P1 channel and a 0.38 pF clock-gate net; global-route setup -3.824 ns). An
exclusive region for each channel stopped the placer with GPL-0307 (run
place-6: it sized each region's target density from the whole design's
fixed area and gave it -0.05).

The placement stage therefore shows the placer each channel as its mouth.
While the other cells are placed, the members stand fixed at a proxy point
60 um into the hub beyond the channel's mouth, and placement blockages
cover the bands. The hub logic that feeds a channel is then drawn to its
mouth. After global placement the blockages go, and each member moves to
its band on its macro's side, at the mean x of the macro pins that it
serves, or of the members that it shares a net with. Port buffers,
electrical repair and detailed placement follow. With this the same netlist
gave global-route setup -0.671 ns, 3 units of overflow over the core and
none at the mouths, which carry 446, 450, 422 and 429 nets (groute-10).
Keeping the placer's own buffers mattered: discarding them
(``-keep_resize_below_overflow 0``) left the electrical repair to build
fanout trees of ``sg13g2_buf_1`` that no placer iteration spread, and the
placed setup was -4.252 ns (run place-7).

The placer's own buffers on the members' nets, however, stay where the
placer put them, beside the proxy in the hub. With the same flow and one
more constraint (the ``scan_en`` bound below, in every stage), run place-10
reached a read capture flop of ``u_mem_plane3_b``, 21 um from its macro
pin, through one of them 2.3 mm away behind a chain of repair buffers
(-2.440 ns), and its global route overflowed by 10,970 (groute-12).
Removing those buffers (runs place-11 to place-13) or moving them between
their pins (place-14) left the electrical repair after scan insertion on
nets that it did not finish in 10 to 15 minutes, so the flow keeps
place-9's placement and the buffers stay an open weakness of the method.

Each tie cell drives at most 8 pins, and the pins of one macro take ties of
their own: a tie whose net ran from one SRAM to the next broke the fast
corner's slew limit at the BIST inputs (signoff-2).

Pins
----

The stream pins are on the south edge on Metal4, in the frame-buffer
controller's order of the interface specification (section "Pin order").
The floorplan stage reads that list from ``doc/interface.rst``. The 108 pins
stand 7.20 um apart (15 tracks) and are centred on the die, a span of
770.40 um.

The 103 north pins are on Metal4 in the order of the same section. The first
52 stand in the west gap beside ``u_mem_fused0`` and the other 51 in the east
gap, at the widest multiple of the 0.48 um track up to 2.88 um that fits a
gap, centred in it.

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

The rails connect straight to the TopMetal1 straps. The Metal5 core straps run in the middle of a row,
14 rows apart, because a strap laid over a rail of the other net blocks
every via of that rail. They are kept out of the plane channels, whose buses
leave on Metal5. Over each macro, Metal5 straps cross the macro's Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and meet the TopMetal1 straps.
pdngen counts the macro straps' offset from the halo's lower edge in every
orientation. At an offset of 10 um that put a ``VDD`` strap 0.34 um from the
top edge, which is the pin edge of the MX macros; the router's last short
lay there, on the clock net of ``u_mem_plane0_b`` against that strap
(route-3 and final-3), as did, by their place, the Metal5 shorts over the
P1 macros of final-2. The offset is 15 um, which keeps the straps 14 um or
more from both edges (first routed with no violation in runs place-9 and
route-5).

The Metal5 obstructions that keep the core straps out of the channels also
keep pdngen from stacking vias from the channel rails up to TopMetal1, so
in the first grid the channel rows were fed only along their Metal1 rails
from the hub (sign-off run signoff-1: 5.11% drop on ``VDD`` at the far end
of the P3 channel). The power grid stage therefore repeats the hub's stack
(Via1 to TopVia1) at every second TopMetal1 strap of each net over every
rail inside a channel, which leaves at most about 150 um of rail between
two feeds and most of the channel's horizontal tracks free for its buses.
Signals route on Metal2 to Metal5, and Metal1 carries only cell pins.

Clocks and scan
===============

The core clock ``clk`` (8.333 ns) and the APB clock ``pclk`` (20 ns) are
asynchronous. In the shift mode both run at 40 ns with ``scan_en`` and
``test_mode`` at 1. Each mode has its own constraint file in
``constraints/``, and both share ``edf_common.sdc``. Port delays count from
the mean clock arrival at the port registers.

Every register bank is clocked through an ``sg13g2_slgcp_1`` clock gate.
Synthesis inserts a gate for each enable of four flops or more, and the scan
stage connects the test enable of every gate to ``scan_en``. All flops are
replaced by their scan versions before the power grid is built. After global
placement they are stitched into eight chains without mixing clocks. Chains
0 to 6 shift on ``clk`` and chain 7, which holds every ``pclk`` flop, on
``pclk``. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

The macro clock pins are taken off the tree before it is built. Each gets a
pin buffer beside it, fed by a tap buffer from a tree net near its read
capture flops, sized and chosen so that the pin leads the mean arrival at
those flops by about 0.5 ns at the slow corner. The tap buffer stands at
the tapped net's driver, so that the tree net gains no stub: standing at
the macro pin, one buffer had hung a stub of up to 300 um on a leaf net,
and signoff-1 read 604 ps of clock slew at the 100 capture flops on such
nets. Driving the wire to the macro pin itself, the tap buffer left 0.559
ns at typical on ``u_mem_plane2_b`` ``A_CLK`` from about 1 mm away
(signoff-5), hence the pin buffer, which takes that wire at its input.

The tree builder hangs some sinks on upper tree nets whose drivers stand
far off across the macro columns: in cts-5 a read capture flop of
``u_mem_plane2_a`` sat on a net driven from 1.08 mm away (0.564 ns of
clock slew at the slow corner before routing, 74 clock pins over 150 ps).
After the fanout split, each register or clock gate more than 150 um from
its net's driver gets a buffer beside it, shared by up to 8 such sinks
within 60 um of each other. On the placement of place-10 that left 2 clock
pins over 150 ps at the slow corner, against 74 (trial cts-5b), and on
place-15 none (cts-6, worst 0.138 ns before routing).

The tree builder places some clock buffers and clock gates over a macro,
and legalisation then puts each on the nearer macro edge, which may be the
far side from its loads. In eco-4 the clock gate of the ``read_data_4``
bank sat below ``u_mem_fused1`` and its subtree's root above it: its own
output drove 0.209 pF of routed wire round the macro (1.207 ns at the slow
corner), and the bank's paths missed setup by up to 1.091 ns (signoff-6).
Right after the tree is built, each clock cell over a macro and its halo
therefore moves to the macro edge on the side of its loads' mean (406 cells
on place-15, run cts-8; routed setup -0.852 ns against -1.370 ns without
the move, eco-5 against eco-4).

The flow times the functional mode with ``scan_en`` free, so that the shift
paths and the scan-enable tree are timed and repaired as well. Toward the
``pclk`` clock gates its paths would fall under the crossing bound of one
``clk`` period without clock latency. Neither sign-off mode times
``scan_en``, which both hold constant, and shift runs ``pclk`` at 40 ns, so
the ECO and final stages give these paths one ``pclk`` period
(``relax_scan_enable`` in ``flow/eco_lib.tcl``): in run eco-3 the ECO
round's setup repair had spent itself on them (-0.662 ns). The stages up to
routing keep the crossing bound, since place-10 showed that the placement
shifts with it.

Flow
====

The stages and their results are listed in the following table. Each stage
saves its database in the build folder (``build/edf`` by default), and
``make`` reruns a stage when the content of its inputs changes.

=========== ======================== =============================================
Target      Script                   Work
=========== ======================== =============================================
synth       ``flow/synth.tcl``       flat Yosys synthesis with clock gates, register
                                     names kept, cell count in ``synth_figures.txt``
floorplan   ``flow/floorplan.tcl``   ABC buffers removed, ties grouped by macro, outline,
                                     tracks, macros, rows, blockages, pins
scan        ``flow/scan.tcl``        scan flops, clock-gate test enables
pdn         ``flow/pdn.tcl``         power grid, grid check
place       ``flow/place.tcl``       selector padding, channel members at their
                                     mouth proxies, global placement, members
                                     to their bands, scan
                                     chains, port buffers, repair, detailed
                                     placement, checks, timing report
cts         ``flow/cts.tcl``         clock tree, clock cells off macros,
                                     buffers beside far sinks,
                                     macro clocks ahead of their capture
                                     flops, SDC read again, setup and hold
                                     repair
groute      ``flow/groute.tcl``      diodes at macro pins, global route, channel
                                     mouth overflow, antenna count
route       ``flow/route.tcl``       detailed route, antenna repair rounds
eco         ``flow/eco.tcl``,        routed parasitics, one round of slew and
            ``flow/eco_round.tcl``   capacitance repair, setup and hold repair
                                     and reroute when either corner misses;
            ``flow/eco_finish.tcl``  then, in a second session on the
                                     extracted result, slew repair, a delay
                                     cell at each hold endpoint left, reroute
                                     and up to three antenna rounds
final       ``flow/final.tcl``       fill cells without decap, final database,
                                     DEF and netlist, extracted timing
gds         ``Makefile``             GDS streamed by KLayout from the final DEF
=========== ======================== =============================================

The ECO stage works on the routed database in two sessions. The first
reads the route stage's extracted parasitics and, when either corner
misses, runs one round: slew and capacitance repair, setup repair, hold
repair, legalisation of the new and resized cells with every other cell
locked, and a reroute of the nets whose cells changed. It writes
``eco_repair.odb`` and extracts it. The second session reads that
extraction, so that it judges the routed state rather than the first
round's estimate (eco-3 ended at -0.047 ns of hold on four macro write
data inputs that its repair had passed). It repairs slew and capacitance
again, gives each data pin still under 10 ps of hold slack at either corner
a delay cell in front of it (``insert_buffer -load_pins``, the smallest of
``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that reaches 30 ps without breaking
setup at that pin; one that leaves less slack than before, since its sharp
edge can raise the flop's hold time, is taken out again), reroutes, and
repeats antenna repair and reroute up to three times (signoff-5: 12 antenna
nets after one round).

The kit's extraction rules are nominal, and the sign-off timer scales their
capacitance by 1.12 at the slow corner (max RC) and by 0.88 at the fast
corner (min RC). The ECO and final stages read each extracted SPEF as two
copies with those capacitance units, one for each corner, so that their
slack is read as sign-off reads it.

The selector ``u_select`` is padded by whole sites until its padding would
hold 150 spare cells of its own mean width, for the first late change.

``make place`` stops on an endpoint without a constraint, on a constraint
that matches nothing, on a macro that overlaps another, leaves the core or
is off the manufacturing grid, and on a supply net that
``check_power_grid`` finds open. It then runs ``scripts/check_floorplan.tcl``
on the placed database, which holds it to the settings above and checks the
scan chains.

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
frozen outline, macro slots and orientation, pin sides and order, routing
layers, scan chains).

The SRAM timing views are those of the kit at the slow and fast corners. Any
figure that depends on the SRAM's internal behaviour (access time, power)
rests on the kit's abstract model and is an estimate.
