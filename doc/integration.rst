.. ============================================================================
.. integration.rst : hand-off views and chip integration of edf
.. ============================================================================

==========================================
Zakopane-EDF integration
==========================================

.. sectnum::

The block ``edf`` is delivered to the chip as a hard macro of 4801.92 x
3012.66 um in IHP SG13G2, three copies to an image processor, one per colour
channel. Its signals route on Metal2 to Metal5 and its power grid uses
Metal5 and TopMetal1, so TopMetal2 over the block belongs to the chip. The
base revision and the ECO revision are handed off with the same set of
views, each made from the final database of its own build.

Hand-off views
==============

``make handoff`` writes the views of the final database in the build folder
that ``BUILD`` names into that folder's ``handoff`` directory. The base
revision's views come from ``make handoff``, and the ECO revision's from
``make eco2`` followed by ``make handoff BUILD=build/edf_eco2``. The target
uses the final database, DEF, netlist, extraction and GDS as they stand and
builds the flow only when the final GDS is missing (or always, with
``HANDOFF_REBUILD=1``). The files are listed in the following table.

=========================== =================================================
File                        Content
=========================== =================================================
``edf.gds``                 layout, top cell ``edf``, the flow's final GDS
``edf.v``                   netlist without supply connections
``edf.lef``                 abstract: outline, pins, supply pins, obstructions
``edf_CORNER.lib``          timing model of the functional mode, one per corner
``edf_CORNER.spef``         extracted parasitics of the netlist, one per corner
``edf_CORNER_clocks.tcl``   mean clock arrival at the block's registers
``edf_func.sdc``            the block's functional mode constraints
``edf_shift.sdc``           the block's scan shift mode constraints
``edf_top_example.sdc``     chip-level constraints around one timing model
``handoff_check.txt``       results of the read-back below
=========================== =================================================

The three corners and the views behind them are given in the following
table. The SRAM has no view at -40 C, so its -55 C view stands in at the
fast corner, as in the block's own flow and sign-off. The extraction of the
final stage is nominal, and each corner's SPEF scales its capacitance as
sign-off does.

=================== ================================ ================== ===========
Corner              Standard cells                   SRAM view          Capacitance
=================== ================================ ================== ===========
slow_1p08V_125C     sg13g2_stdcell_slow_1p08V_125C   slow_1p08V_125C    1.12
typ_1p20V_25C       sg13g2_stdcell_typ_1p20V_25C     typ_1p20V_25C      1.00
fast_1p32V_m40C     sg13g2_stdcell_fast_1p32V_m40C   fast_1p32V_m55C    0.88
=================== ================================ ================== ===========

Each timing model is written in an OpenROAD session that has only its own
corner loaded. With several corners in one session, the fast view takes the
slow clock-to-output and hides hold misses at the chip.

Each mode's constraint file stands alone, with the shared constraints
written in place of the line that sources them. Their port delays call
``at_mean_arrival`` of the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which the files source. Without the helper, the
same budgets are set with ``-clock`` alone and the mean arrival given under
"Clocks and resets", plus the delay of the chip's driver into the clock
pin, added to each delay.

The same target reads every view back in a fresh session and writes
``handoff_check.txt``. The abstract is read with the kit's technology LEF,
its pins are held to the netlist's ports and to the pin order under "Pins",
and a chip grid trial joins its supply pins. The GDS is read by KLayout and
held to the final DEF. The netlist, LEF and SPEF of each corner are timed
flat with the mode's constraint file. Each model is linked to the abstract
in a chip top and timed with ``edf_top_example.sdc``.

Pins
====

The stream pins are on the south edge in the frame-buffer controller's
order, which is given in the interface specification (Zakopane-EDF
interface, section "Pin order") and is not repeated here. The order was
written against the controller's list, west to east, so that the
controller's pins face the block's in the same sequence and no stream wire
crosses another. The rule is that each outgoing data bit stands next to the
incoming bit of the same index: ``in_data[i]`` is followed by
``out_data[i]`` for ``i`` from 0 to 39, between the input controls on the
west and the output and map controls on the east. The floorplan stage reads
the list from the interface specification, and the read-back holds the
abstract's pins to it.

The pin geometry is given in the following table. Every signal pin is a
0.20 x 1.00 um Metal4 shape at the die edge.

====== ===== ======== ================================================
Edge   Pins  Pitch    Extent (left edge of the first and last pin)
====== ===== ======== ================================================
south  108   7.20 um  2015.42 um (``in_valid``) to 2785.82 um
                      (``map_eos``)
north  103   2.88 um  1048.22 um (``scan_in[0]``) to 1341.98 um
                      (``scan_out[7]``)
====== ===== ======== ================================================

Clocks and resets
=================

The chip supplies two asynchronous clocks. Their periods, the mean clock
arrival at the block's registers and the load of each clock pin are given
in the following table. The arrival is counted from an ideal edge at the
block's clock pin (``edf_CORNER_clocks.tcl``), and the load includes the
wire from the north-edge pin to the root of the block's tree.

====== ========= ========= ================================ =================
Port   Function  Shift     Mean arrival slow / typ / fast   Pin load (slow)
====== ========= ========= ================================ =================
clk    8.333 ns  40 ns     6.850 / 4.349 / 2.981 ns         153 fF
pclk   20.0 ns   40 ns     0.728 / 0.473 / 0.330 ns         97 fF
====== ========= ========= ================================ =================

The port budgets of the interface specification (section "Port timing")
count from that mean arrival. The chip's registers on the block's ports
must therefore be clocked that long after the block's clock pin, and the
chip's clock tree is balanced to it. The budgets assume an ``sg13g2_buf_4``
at every input, the clock pins included, so a stronger clock driver is
advisable. The arrivals and loads are those of the final database of run
final-frame-4 (handoff-4).

The resets ``rst_n`` and ``prst_n`` are active low and asynchronous.
``prst_n`` asserts at once and is released through a two-flop
synchroniser of ``pclk``. ``rst_n`` is taken through a two-flop
synchroniser of ``clk`` for both edges, so the core is cleared at the
second or third ``clk`` edge after it falls. Both clocks must run while
either reset is low. The minimum low
times of the interface specification (section "Clocks and resets") are
given in the following table.

================= ========================================
Reset             Minimum low time
================= ========================================
``rst_n`` alone   4 ``clk`` periods (33.3 ns)
``prst_n`` alone  4 ``pclk`` periods (80 ns)
both together     4 ``pclk`` periods (80 ns)
================= ========================================

In functional operation the chip holds ``scan_en`` and ``test_mode`` at 0.
The block's constraints bound each reset from its port to the synchroniser
by one period of its own clock.

Power
=====

Supply pins
-----------

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps, 63 of each,
2.20 um wide at a pitch of 75.60 um. The first ``VSS`` strap starts at
46.30 um and the first ``VDD`` strap at 84.10 um from the west edge. The
``VDD`` straps run from 11.12 um to 3001.54 um above the south edge (20 of
them to 3001.95 um), and the ``VSS`` straps from 10.71 um to 3001.54 um.
The chip joins them from TopMetal2 with a macro grid that has only
``add_pdn_connect -layers {TopMetal1 TopMetal2}``. In the read-back trial,
TopMetal2 straps 5 um wide at a pitch of 60 um got a via at every one of
their crossings with the block's pins, 3,087 on ``VDD`` and 3,150 on
``VSS`` (handoff-4).

IR drop
-------

The specification's limit is 3% of the supply per rail from the chip's
supply to the block's cells, and the drops of the two levels add. The block
was measured in sign-off run signoff-frame-6, on the final database of run
final-frame-3, with each TopMetal1 strap held at the supply over its whole
length, and dropped 0.35% on ``VDD`` (4.2 mV) and 0.17% on ``VSS``
(1.98 mV) at 1.2 V. The block takes 0.4% of each rail, its larger figure
rounded up. The shares are given in the following table.

======================================== ========= =========
Level                                    VDD       VSS
======================================== ========= =========
block, measured (signoff-frame-6)        0.35%     0.17%
block, share                             0.4%      0.4%
chip, from its supply to the block pins  2.6%      2.6%
total                                    3.0%      3.0%
======================================== ========= =========

The chip must keep its own drop to every point of the block's TopMetal1
straps within 2.6% of each rail (31.2 mV at 1.2 V). That includes the drop
along the straps between the chip's TopMetal2 crossings, since the block's
figure was taken with the straps as ideal sources. The drop of the
handed-off database, final-frame-4, has not been measured; it has the same
grid and about 0.6% more cell area. A revision whose own drop exceeds 0.4%
changes the split.

Timing model
============

Use
---

Each model is read with the kit's standard-cell Liberty of the same corner,
one corner per session, and its ports carry the names of the netlist. The
model was written from the functional constraints without their driving
cells, so every arc starts from an ideal edge at the block's pin and the
chip's own driver counts once. Its arcs are the block's port paths: setup
and hold from each input to the clock that captures it, clock-to-output for
each output, and the minimum and maximum insertion delay of each clock.
``edf_top_example.sdc`` expresses the port budgets of the interface
specification at the chip. Each chip register on a block port is clocked
at the mean arrival given under "Clocks and resets" after the block's clock
pin, read late for setup and early for hold with the block's 5% derates.
The arrival is set from the corner's ``edf_CORNER_clocks.tcl`` before the
file is read.

Against flat timing
-------------------

The model's slack in that top was compared with flat timing of the same
database (netlist and SPEF of the same corner, the block's own constraint
file) on the base revision's final database of run final-frame-4 (run
handoff-4). The comparison is given in the following table in ns, model
over flat, for the worst port path of each kind.

================= ================ ================ ================ ================
Corner            Input setup      Input hold       Output setup     Output hold
================= ================ ================ ================ ================
slow_1p08V_125C   0.354 / -0.205   0.316 / 0.151    1.919 / 1.967    0.288 / 0.248
typ_1p20V_25C     2.149 / 1.803    0.178 / 0.056    3.004 / 3.035    0.164 / 0.140
fast_1p32V_m40C   3.162 / 2.931    0.090 / -0.006   3.574 / 3.594    0.092 / 0.076
================= ================ ================ ================ ================

On inputs the model is optimistic by up to 0.56 ns for setup and 0.17 ns for
hold at the slow corner, and flat timing of this database misses input
setup at the slow corner and input hold at the fast one. ``write_timing_model`` sets the derates aside, so a
setup or hold arc holds the block's internal clock and data delays without
the 5% that flat timing adds to each, and the chip's derates do not reach a
check arc. On outputs the model is within 0.05 ns, because the chip's derate
applies to the clock-to-output arc as a whole. The chip must leave the
input difference of this table as margin on the block's inputs at each
corner, or time the block's ports flat with ``edf.v`` and the corner's SPEF.

The model's arcs and the flat figures above are timed on the kit's own
Liberty views of the SRAM, which are abstract models of the macro. Figures
that rest on them are estimates.

What the model leaves out
-------------------------

- The scan shift mode. The model holds ``scan_en`` and ``test_mode`` at 0,
  so they and ``scan_in[6:0]`` carry no arcs. ``scan_in[7]`` keeps setup
  and hold to ``pclk``, as in flat timing of the functional mode. Shift
  timing at the chip uses ``edf_shift.sdc`` with the netlist and SPEF.
- Paths inside the block, between its registers and across its two clock
  domains. Their slack is the block's sign-off figure, not the model's.
- A separate early clock-to-output. Each output arc holds the longest path
  to its output without derate, and the chip's early derate scales it for
  hold.
- The resets' removal. ``rst_n`` and ``prst_n`` have a recovery arc only,
  which already subtracts the block's clock latency, so the chip's bound of
  one period from the port reads that latency (6.77 ns on the worst reset
  path at the slow corner, handoff-4) more slack than flat timing does.
- Unread and constant ports. ``apb_paddr[1:0]`` and ``apb_pwdata[31:4]``
  are not read, and ``apb_prdata`` bits 19, 20, 21, 23, 25, 27, 28, 29 and
  31 are always 0, so these carry no arcs.
- Supply pins. ``VDD`` and ``VSS`` appear as inputs without arcs, not as
  supply pins, and the model holds no power data.
- Electrical limits. Pin capacitance is given, but no maximum transition or
  capacitance.

Abstract
========

Every layer that the block uses (Metal1 to Metal5 and TopMetal1) is
obstructed over one rectangle from 6.575 um to 4792.465 um in x and over
the full height, which covers the macros, the grid and the pins. TopMetal2
carries nothing, and the GDS has no shape on TopMetal2 or TopVia2.

What the abstract leaves out:

- Antenna data. The pins carry no gate or diffusion area, so the chip's
  antenna check does not see the gates behind the block's pins. The chip
  places an ``sg13g2_antennanp`` beside each pin that it drives into the
  block and beside each gate that the block drives.
- The 6.6 um strip on the west edge and the 9.5 um strip on the east edge
  inside the outline, where the block has no shape on any layer, carry no
  obstruction.
- The supply pins lie under the TopMetal1 obstruction. pdngen joins them,
  as the trial showed, and a tool that treats an obstructed pin as blocked
  needs the obstruction cut around them.
