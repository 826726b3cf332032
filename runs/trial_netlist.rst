.. ============================================================================
.. trial_netlist.rst : record of the trial netlist runs
.. ============================================================================

==========================================
Trial netlist runs
==========================================

Bench: a report lost after a core reset (bench-1, bench-2)
==========================================================

The first run of the top-level bench under the sign-off command passed 9 of
its 10 runs. The core reset run failed:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 38 s
           fail run/test=core_reset,seed=1: BENCH FAIL apb: STRIPS is 1 after 65 reads, expected 2

The run resets the core at swept offsets after a strip's last beat and
accepts a lost report only within 8 cycles of that beat, as the interface
document defines the strip end by the last beat. The sequencer waited for the
output rows of the strip's tail and reported the strip about 10 cycles after
the last beat, so a reset in that gap lost a strip that had ended. The
sequencer now goes to the strip end straight after output row ``H-1``, and
the report follows the last beat by about 2 cycles. In bench-2 all ten runs
pass (45 s for all runs, build included) and the workload run gives
``row_cycles`` 2,530.

Mutants (mutants-1, mutants-2)
==============================

The mutation check passed in mutants-1 (331 s) with six survivors. Two of
them were answered with a new case, ``extremes`` (six strips of 8 rows, run
after ``oneplane``): a strip whose activities are not single-peaked over the
planes, which catches ``decision_wins`` stuck at 1 in the best bank, and
strips of black and white 2 x 2 blocks, whose lowpass synthesis reaches the
12-bit saturation in every lane and catches the inverted saturation
constant. mutants-2 caught 46 of 50 mutants (308 s). The four survivors left
cannot be seen at the ports, for the reasons in the following table, so they
stand as listed weaknesses of the bench.

=========================== ============================================== =============================================
Place                       Mutant                                         Why no port shows it
=========================== ============================================== =============================================
edf_output.v line 380       ``next_detail`` stuck at 1 in the read tag     the tag valid bit rises with every own read
edf_coarse_fuse.v line 477  ``issue_high`` not reset                       copied from a reset flop on every clock
edf_level1.v line 117       ``start`` inverted in the row counter          differs only in the cycle after a start
edf_level2.v line 357       idle test stuck at 1 at the task start         the sequencer starts a task only when idle
=========================== ============================================== =============================================

Constraints (early-1, early-2)
==============================

The early sign-off run on the first placed database failed its ``sdc``
group, because the scan ports and every port in ``shift`` mode had no budget
and no port had a driver or load in the configuration:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail driver/func: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 75 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

The interface document now states the drivers, loads and the scan and
shift-mode budgets, and ``signoff/edf.toml`` gives them. In early-2 the
``sdc`` (21 of 21), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3)
groups pass. The resets are bounded by ``set_max_delay`` alone, as noted by
the run.

First placement (place-1)
=========================

The first placement of the full design met setup at the slow corner with
ideal clocks, placement parasitics, scan flops, clock gates, 5% derates and
0.25 ns uncertainty:

.. code-block:: text

   place: WNS 0.213 ns, TNS 0.000 ns, cell area 3263367 um2, 78380 instances

The five worst ``clk`` paths are given in the following table. All lie in the
datapaths of the output and detail tasks.

======= ============================================ ===========================================
Slack   Start                                        End
======= ============================================ ===========================================
0.213   ``u_output.beat_slice[0]``                   ``u_output.beat_lowpass3[14]``
0.399   ``u_output.beat_slice[1]``                   ``u_output.beat_lowpass3[12]``
0.409   ``u_output.product_select[5]``               ``u_output.lanes[2].u_lane.product[20]``
0.420   ``u_output.beat_slice[1]``                   ``u_output.beat_lowpass3[15]``
0.445   ``u_detail.stage5_control[8]``               ``u_detail.lower_even_total[21]``
======= ============================================ ===========================================

The routability-driven global placement estimated routing overflow in 22% of
its tiles (``GPL-0042 Number of overflowed tiles: 27584 (22.35%)``), so the
channel mouths of finding R6 are still to be judged at global route. place-1
ran on the RTL before the read-valid change of the top and is superseded by
place-2.

Placement of the current RTL (place-2)
======================================

place-2 ran ``make place`` on 8 threads on the RTL with the per-task read
valid of the top and the earlier strip report (64,249 cells at synthesis).
Setup at the slow corner misses by 0.219 ns on four endpoints, all in the
column sum of the detail task, within the 5% of the period allowed for a
placed trial netlist:

.. code-block:: text

   place: WNS -0.219 ns, TNS -0.812 ns, cell area 3266497 um2, 78665 instances
   -0.219 u_detail.stage5_control[8] -> u_detail.lower_even_total[21]
   -0.219 u_detail.stage5_control[8] -> u_detail.lower_odd_total[21]
   -0.187 u_detail.stage5_control[8] -> u_detail.lower_even_total[19]
   -0.187 u_detail.stage5_control[8] -> u_detail.lower_odd_total[19]

The path is 7.93 ns of logic from one control flop through a tap select to a
22-bit total, and the next step is to register the tap select before the
sum. The floorplan check passed with 0 misses (utilisation 45.98%, core
3179.52 x 1988.28 um, aspect 1.599, 17,835 scan flops in eight chains).

======== ======== ======== ============ ==========
Run      WNS (ns) TNS (ns) Cells        Instances
======== ======== ======== ============ ==========
place-1  +0.213   0.000    64,106       78,380
place-2  -0.219   -0.812   64,249       78,665
======== ======== ======== ============ ==========

Not run
=======

Clock tree, global and detailed routing, the fast corner, IR drop, DRC, LVS
and gate-level simulation have not been run.
