.. ============================================================================
.. frame.rst : record of the frame engine's first runs
.. ============================================================================

==========================================
Frame engine: RTL, bench and CI layout
==========================================

.. sectnum::

Cause and change
================

The sequential RTL of commit 77f8705 measured 2,530 cycles per four-plane
strip row against 192 (workload run of signoff-6), because the tasks of a
strip ran one after another. The engine was rebuilt to the fixed frame of
192 cycles in the specification (section Architecture), with
``model/schedule.py`` checking the slot tables before the RTL was written.
Every unit was written against the schedule's access trace and the model's
intermediate arrays, then joined under the top-level bench.

Bench
=====

Run bench-frame-1 (``signoff run signoff/edf.toml --only
design,bench,coverage,mutants``) gives the following lines.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 501 s
      all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught

The figures before and after are given in the following table.

=============================== ================ ===================
Figure                          signoff-6        bench-frame-1
=============================== ================ ===================
row_cycles (four planes)        2,530            192
strip_gap_cycles                15,976           0
paused_row_cycles               not measured     192
lines / branches covered        99.55 / 99.14 %  99.44 / 99.34 %
=============================== ================ ===================

Three faults were found on the way and fixed (review rows F4 to F6 in
``doc/design_review.rst``). A pass step that follows an idle frame skipped
the clear of its step flags, so under heavy back-pressure a pixel word was
never written (ci-frame-1, ``backpressure``: mismatch at beat 190). A mean
group could open before the pass had taken the group in its slot. A
variable part-select came out of Yosys as a select with a negative base,
which Verilator 5.046 evaluates wrongly, so the mutation check's baseline
failed. Surviving mutants 5 and 13 were answered by a 264-row strip in the
extremes case and a map consumer held off for six frames. Mutant 10 (bit 13
of the fine activity sum) is held to be unreachable by a model search, not
by a proof.

Synthesis and CI layout
=======================

The syntheses are compared in the following table.

=================================== ================ ================
Figure                              synth-frame-1    synth-frame-3
=================================== ================ ================
cells without buffers and ties      254,441          214,904
cells with ABC's buffers            539,048          447,198
flip-flops                          67,794           58,936
area with the ten macros (um2)      9,342,255        8,175,447
=================================== ================ ================

The ceiling of 64,000 cells and the register budget of about 40,600
flip-flops are both missed (rows ``edf:size`` and ``cell_count`` of
``signoff/pending``). The excess is in the pass and level 2, whose filters
are not shared in time (specification, section Size).

CI's layout part on synth-frame-3 (run ci-frame-2, 4 threads, machine
shared) took 1,829 s from synthesis to the early run. Its global placement
is neither timing nor routability driven, since CI judges no slack. The
floorplan check passes with the outline not yet frozen (core 4686.72 x
2929.50 um at 46%), and the early run passes ``sdc``, ``constrained`` and
``exceptions``.

.. code-block:: text

   global_place: WNS -1160.307 ns, TNS -45730212.134 ns, cell area 7170240 um2, 222208 instances
   note  outline not frozen: core 4686.72 x 2929.5 um, die 4705.92 x 2952.18 um
   check_floorplan: 0 misses
   PASS  exceptions   3 of 3 items passed, 183 s
   PASS  constrained  19 of 19 items passed, 184 s
   PASS  sdc          21 of 21 items passed, 185 s

The slack printed there is not a figure: ``scan_en`` and the other wide nets
are not buffered before repair. The layout picture ``runs/place.png`` shows a
later full placement of the same kind (place-frame-19): the plane macros and F0 stand at
the north half of the die, and the pass and detail synthesis fill the south
half, while the plane memory units sit between F0 and the east column
rather than beside their own macros.

Not run or not ended
====================

* The full placement of synth-frame-1 (place-frame-1, timing and
  routability driven) held its overflow at 0.21 for over 2,000 iterations
  and had not ended ``repair_design`` on 306,405 nets at landing. Its causes
  and the placement that followed are in ``runs/place_frame.rst``.
* Gate-level simulation of the synthesised netlist passes all 40 runs of
  the sign-off command's gate simulation (gatesim-frame-1); the final
  netlist does not exist yet.
