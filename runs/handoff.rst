.. ============================================================================
.. handoff.rst : record of the hand-off runs on final-5 and final-frame-1
.. ============================================================================

=============================================
Hand-off views of final-5 (handoff-1, -2)
=============================================

Both runs made the hand-off views of the base revision's final database of
run final-5 (flow of commit c297db9) with ``make handoff THREADS=3``. The
final database, DEF, netlist, extraction and GDS were copied from the
routed reference build into a build folder of their own, without the stage
stamps, so the target used them as they stood and built no stage.

Views (handoff-1)
=================

The views session on ``final.odb`` took 17 s, and each corner's model
session 65 s (1.5 GB). The views are listed in the following table.

=============================== ============= =====================================
File                            Size          Note
=============================== ============= =====================================
``edf.gds``                     150,628,854 B copy of ``final.gds``
``edf.v``                       34,980,159 B  equals ``final.v`` byte for byte
``edf.lef``                     37,254 B      211 signal pins, ``VDD`` and ``VSS``
``edf_slow_1p08V_125C.lib``     144,075 B     247 timing groups
``edf_typ_1p20V_25C.lib``       144,073 B     247 timing groups
``edf_fast_1p32V_m40C.lib``     144,076 B     247 timing groups
``edf_CORNER.spef``             119,732,527 B ``*C_UNIT`` 1.12, 1.0 and 0.88 PF
``edf_func.sdc``                5,967 B
``edf_shift.sdc``               6,044 B
``edf_CORNER_clocks.tcl``       about 400 B   mean arrival of ``clk`` and ``pclk``
=============================== ============= =====================================

Apart from the date line, the slow and fast SPEFs equal the final stage's
own corner copies and the parasitics that sign-off extracted for signoff-6
at those corners. The typical SPEF differs from the nominal extraction,
which is sign-off's typical one, only in its unit line (``*C_UNIT 1.0 PF``).

``write_abstract_lef`` was tried both ways on ``final.odb``. By shape
(the default, 31 s, 1.2 MB) it obstructed only 9.3% of Metal5 over
``u_mem_plane0_a`` and left the rest of the macro's Metal5 tracks free to
the chip, while one TopMetal1 rectangle covered the whole block. With
``-bloat_occupied_layers`` (11 s) each of Metal1 to Metal5 and TopMetal1 is
one rectangle over the block, which the flow now writes:

.. code-block:: text

   OBS
     LAYER Metal1 ;
      RECT  5.135 0 3192.58 2010.96 ;
     ...
     LAYER TopMetal1 ;
      RECT  5.135 0 3192.58 2010.96 ;

Either way the supply pins are the 42 ``VDD`` and 42 ``VSS`` TopMetal1
straps (``USE POWER`` and ``USE GROUND``), under the TopMetal1
obstruction, and the pins carry no antenna values.

Read-back (handoff-1)
=====================

The first read-back stopped in the flat session of the slow corner:

.. code-block:: text

   [ERROR STA-0100] unsupported object type Port.
   Error: handoff_flat.tcl, 42 STA-0100

The check of unannotated drivers asked for the net of a port through
``get_nets -of_objects``, which takes no port. It now looks the port's net
up by name. The rerun passed every check in 16 min 56 s, of which about
10 min went to 952 warnings (STA-0101) from the same check on the clock
tree's dummy loads, whose outputs have no net. That case is now skipped,
and a flat session takes 50 s.

The read-back gave no miss. The abstract has the die's size, the 211 port
bits of the netlist, both edges in the order of the interface
specification, and its supply pins took a via at each of 1,386 crossings
per net with TopMetal2 straps in a chip grid trial. The GDS has one top
cell ``edf`` of the die's extent, 737,949 cell instances (the DEF's
component count) with 10 SRAMs, and no shape on TopMetal2 or TopVia2.
Every flat session found no loaded net without parasitics (982
unannotated drivers, all dummy clock loads or unread inputs), and each
model linked to the abstract with all 211 ports.

Flat timing of the hand-off netlist, LEF and SPEF equals sign-off's
figures of signoff-6 at every corner, as the following table shows (ns).

================= =========== ========== ================== ===================
Corner            Setup       Hold       ``clk`` arrival    ``pclk`` arrival
================= =========== ========== ================== ===================
slow (func)       -1.091      -0.110     3.568              1.179
typ (func)        2.532       -0.098     2.242              0.739
fast (func)       3.569       -0.046     1.512              0.490
slow (shift)      4.262       -0.110     3.568              1.179
================= =========== ========== ================== ===================

Model against flat
==================

In the first trial the chip-level constraints added the block's mean
arrival to each budget without derates. The model then read input setup
0.484 ns and input hold 0.392 ns better than flat timing at the slow
corner, and outputs 0.216 ns (setup) and 0.117 ns (hold) worse. Flat
timing reads the mean-arrival reference register late for setup and early
for hold, with the 5% derates. With the same reading in
``edf_top_example.sdc`` the comparison is that of the following table (ns,
worst port path of each kind).

================= ========== ======= ======= ==========
Corner            Path       Model   Flat    Difference
================= ========== ======= ======= ==========
slow_1p08V_125C   in setup   1.365   1.049   0.316
slow_1p08V_125C   in hold    0.524   0.301   0.223
slow_1p08V_125C   out setup  2.889   2.937   -0.048
slow_1p08V_125C   out hold   0.444   0.399   0.045
typ_1p20V_25C     in setup   2.877   2.687   0.190
typ_1p20V_25C     in hold    0.287   0.146   0.141
typ_1p20V_25C     out setup  3.590   3.621   -0.031
typ_1p20V_25C     out hold   0.262   0.230   0.032
fast_1p32V_m40C   in setup   3.692   3.569   0.123
fast_1p32V_m40C   in hold    0.154   0.059   0.095
fast_1p32V_m40C   out setup  3.985   4.005   -0.020
fast_1p32V_m40C   out hold   0.157   0.136   0.021
================= ========== ======= ======= ==========

The input difference remains because ``write_timing_model`` sets the
derates aside, so a check arc holds the block's clock and data delays
without the 5% that flat timing adds, and the chip's derates do not reach
check arcs. The worst input path at the slow corner is ``in_valid`` into the
clock gate ``_233443_``: flat timing reads 2.99 ns of data path against a
capture clock of 3.010 ns after early derate, and a launch reference of
3.746 ns after late derate. The reset recovery arcs read 3.35 ns (slow)
more slack in the model, which already subtracts the clock latency from
the bound of one period. The integration document gives the input
differences as margin for the chip.

Without its driving cell the clock ports reach the registers 0.20 ns
(``clk``) and 0.37 ns (``pclk``) earlier at the slow corner: 3.366 and
0.810 ns in the model sessions against 3.568 and 1.179 ns flat. The clock
pins load their driver with 107 fF and 253 fF.

Clean rerun (handoff-2)
=======================

With the final scripts, ``make handoff`` from an empty hand-off folder took
6 min 34 s on 3 threads and gave the same views, byte sizes and figures,
with no miss. A second call did nothing.

Checks on bad inputs
====================

Each read-back was run once on a damaged view, in a scratch folder, and
failed as follows.

================================================= =========================================
Damaged view                                      Outcome
================================================= =========================================
LEF: ``in_data[0]`` and ``out_data[0]`` swapped,  2 misses (south order, ``VDD`` joined by
``VDD`` cut to one 0.88 um stub                   0 vias), exit 1
DEF header with one more component and a die      2 misses (extent, instance count),
0.42 um taller                                    exit 1
Liberty without pin ``in_valid``                  error "lacks 1 of the 211 ports", exit 1
SPEF without every 100th net (868 nets)           unannotated 868, make rule fails
================================================= =========================================

Frame database (handoff-3)
==========================

``make handoff THREADS=2`` ran unchanged on the final database of run
final-frame-1 (the frame RTL of b17c1db, without the ECO stage), from a
checkout of commit 9c54e24 whose build folder held links to that run's
final files. It took 19 min 18 s, with 4.3 GB at most, and gave no miss in
the read-back:

.. code-block:: text

   pass  size 4705.92 x 2952.18 um equals the final die 4705.92 x 2952.18 um
   pass  211 signal pins, the 211 port bits of the netlist
   pass  VDD joined from TopMetal2: 2928 vias at 2928 strap crossings
   pass  VSS joined from TopMetal2: 3038 vias at 3038 strap crossings
   pass  1700403 cell instances, the 1700403 components of the final DEF
   pass  netlist equals final.v

Each Liberty view has 247 timing arcs. The comparison of model and flat
timing is given in the following table (ns, worst port path of each kind).

================= ========== ======= ======= ==========
Corner            Path       Model   Flat    Difference
================= ========== ======= ======= ==========
slow_1p08V_125C   in setup   -1.236  -1.773  0.537
slow_1p08V_125C   in hold    0.430   0.105   0.325
slow_1p08V_125C   out setup  0.796   0.844   -0.048
slow_1p08V_125C   out hold   0.442   0.403   0.039
typ_1p20V_25C     in setup   1.374   1.048   0.326
typ_1p20V_25C     in hold    0.239   0.031   0.208
typ_1p20V_25C     out setup  2.201   2.232   -0.031
typ_1p20V_25C     out hold   0.264   0.233   0.031
fast_1p32V_m40C   in setup   2.863   2.653   0.210
fast_1p32V_m40C   in hold    0.126   -0.017  0.143
fast_1p32V_m40C   out setup  3.028   3.048   -0.020
fast_1p32V_m40C   out hold   0.156   0.137   0.019
================= ========== ======= ======= ==========

The differences have the same sign and cause as on final-5, and are larger
at the inputs (0.537 ns against 0.316 ns in setup at the slow corner),
because the frame database's clock arrives later (mean ``clk`` arrival
5.956 ns at the slow corner against 3.568 ns) and the model leaves the 5%
derate off a longer clock path. The flat figures of the internal paths
(setup -22.856 ns and hold -0.758 ns at the slow corner) equal sign-off's
of signoff-frame-3. The frame database misses its input setup at the slow
corner and its input hold at the fast one in flat timing, so this model
is not fit for release. It serves as a rehearsal of the views only.

Not run
=======

The hand-off of the ECO revisions (``make handoff BUILD=build/edf_eco2``)
was not run. No chip was routed against the
abstract: the trial only joins the supply pins, and whether a chip router
reaches the signal pins under the obstruction was not tried. The scan
shift mode has no model and was read back at the slow corner only.
