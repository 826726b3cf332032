.. ============================================================================
.. design_review.rst : review findings of the edf plan and their cover
.. ============================================================================

==========================================
Zakopane-EDF design review
==========================================

.. sectnum::

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding that could be shown with a
failing case is listed below with its severity, the fix and the test or run
that covers it. The implementation later departed from the plan's overlapped
pipeline, and the findings on that change are listed in their own section.

Findings on the plan
====================

The following table gives the findings on the plan and their cover. Bench
runs are named by their ``+test`` argument in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At 2 lanes a plane's arrival window of 48 cycles needs 140 to 200 macro accesses against 96 slots, so a strip row takes about 280 cycles.
     - Arriving rows are stored first, the engine runs one row behind. Superseded by the sequential task order (N1).
     - Assertion in ``edf`` that no macro gets two accesses in a cycle; ``workload`` prints ``row_cycles`` (open, N1).
   * - R2
     - high
     - Ten-tap level 2 filters make a fused fine row wait 9 to 10 fine rows, about 1,230 words against 1,024.
     - Six-tap Q-shift filters; fused fine values are turned into detail rows at once. Memory map in the specification.
     - ``model/schedule.py`` plays every ring for H = 8 to 200; the memory map in the specification; ``workload`` (64 rows) against the model.
   * - R3
     - medium
     - A four-plane strip followed at once by a two-plane strip is finished with the new plane count.
     - The plane count is captured at the first beat and carried with the strip.
     - ``backtoback`` (4, 2 and 3 planes) against the model.
   * - R4
     - medium
     - A toggle-based status crossing reports a strip that never ended after a reset of one side.
     - Four-phase handshake. The report is cleared only by both resets.
     - ``core_reset`` and ``apb_reset``: each reset alone swept over a status transfer, strip count and ``LAST`` checked.
   * - R5
     - medium
     - ``prst_n`` during a configuration transfer hands the core reset values.
     - Shadow loads only after the acknowledge is seen low.
     - ``apb_reset``: ``prst_n`` swept over a configuration transfer; ``reset_random``.
   * - R6
     - medium
     - A 100 um channel mouth has about 281 tracks for about 290 nets.
     - Channels without Metal5 straps, 150 um at first and 190 um since groute-9.
     - Global route records ``runs/cts_groute.rst`` and ``runs/route.rst``, runs in ``runs/runs.csv``. With 150 um channels (groute-8) the P1 and P3 mouths carried 507 and 474 nets with 29 and 28 units of overflow, and the router's violations lay at the P1 mouth (route-1: 114; eco-1: 7 shorts over the P1 macros). With 190 um channels (groute-9) the four mouths carry 329, 548, 355 and 466 nets with 1 unit of overflow among them, and route-3 ended with 4 markers of one short (mouth capacity met). The channel bands took logic of other channels, whose nets detoured round the mouths (final-3: setup -2.749 ns). Since place-8 the placer sees each channel as its mouth, and each band holds only its channel's members (``doc/implementation.rst``, section "Channel members"): groute-10 gives 446, 450, 422 and 429 nets at the four mouths with no overflow there, 3 units over the core, and setup -0.671 ns at global route. On this machine groute-13 (place-15, the same placement as place-9) gives 448, 454, 421 and 426 nets with no overflow at the mouths and 3 units over the core, and route-6 ends with no router violation. Where the placer's own buffers on the members' nets stay at the proxies, the mouths overflow again (groute-12: 10,970 units after place-10).

Second review of the resets and crossings
=========================================

Three further cases were found on the crossings. Each is listed with its
outcome on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - C1
     - medium
     - A status request still high when ``prst_n`` ends is never taken, so a strip end is lost.
     - Fixed: the APB side leaves reset with its acknowledge low and takes a request seen high as an event.
     - ``apb_reset`` run: report pending across ``prst_n`` is reported.
   * - C2
     - medium
     - After ``rst_n`` alone a strip starts before the configuration is fetched again and runs with the reset value.
     - Fixed: ``in_ready`` stays 0 until the configuration has arrived.
     - ``core_reset`` run: a two-plane strip right after ``rst_n``.
   * - C3
     - medium
     - ``prst_n`` clears the request that protects the shadow, which then loads reset values during a core capture.
     - Fixed: the shadow reloads only after the acknowledge is seen low for two ``pclk`` cycles after reset.
     - ``apb_reset`` and ``reset_random``.

Findings on the implementation
==============================

The implementation runs the tasks of a strip one after another on one memory
bus, in place of the overlapped engine of the plan. The following table gives
the findings on that change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - N1
     - high
     - Sequential tasks take far more than 192 cycles per four-plane strip row.
     - Open. Listed in ``signoff/pending`` with the measured figure.
     - ``workload`` figure ``row_cycles``.
   * - N2
     - medium
     - The plan's fused pair estimate (870 words) has no slot for the coarse window of the level 2 synthesis.
     - The memory map uses F1 for 21 detail rows and F0 for a six-row coarse window.
     - ``model/schedule.py``.
   * - N3
     - medium
     - The 5-cycle bound from a held read to its write into a fused macro does not apply to the task order.
     - Open as stated. A held value is read and used within one ``T2`` task, and the fine ring slot is kept until the task ends.
     - Ring assertions in the RTL; ``oneplane`` run.
   * - N4
     - low
     - The level 2 filters do not reconstruct exactly at strip edges.
     - Accepted and stated in the specification (about 12 pixels).
     - Model figures in the specification.
