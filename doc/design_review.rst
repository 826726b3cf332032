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

==== ======== ====================================== ==================================== ===================================
ID   Severity Failing case                           Fix                                  Covered by
==== ======== ====================================== ==================================== ===================================
R1   high     At 2 lanes a plane's arrival window    Arriving rows are stored first, the  Assertion in ``edf`` that no macro
              of 48 cycles needs 140 to 200 macro    engine runs one row behind.          gets two accesses in a cycle;
              accesses against 96 slots, so a strip  Superseded by the sequential task    ``workload`` prints
              row takes about 280 cycles.            order of section 2 (N1).             ``row_cycles`` (open, N1).
R2   high     Ten-tap level 2 filters make a fused   Six-tap Q-shift filters; fused fine  ``model/schedule.py`` plays every
              fine row wait 9 to 10 fine rows, about values are turned into detail rows   ring for H = 8 to 200; the memory
              1,230 words against 1,024.             at once. Memory map in the           map in the specification;
                                                     specification.                       ``workload`` (64 rows) against the
                                                                                          model.
R3   medium   A four-plane strip followed at once   The plane count is captured at the   ``backtoback`` (4, 2 and 3 planes)
              by a two-plane strip is finished with  first beat and carried with the      against the model.
              the new plane count.                   strip.
R4   medium   A toggle-based status crossing        Four-phase handshake; the report is  ``reset_status`` runs: each reset
              reports a strip that never ended       cleared only by both resets.         alone at every cycle of a status
              after a reset of one side.                                                  transfer, strip count checked.
R5   medium   ``prst_n`` during a configuration      Shadow loads only after the          ``reset_config`` runs: ``prst_n``
              transfer hands the core reset values.  acknowledge is seen low.             at every cycle of a configuration
                                                                                          transfer.
R6   medium   A 100 um channel mouth has about 281   150 um channels without Metal5       Global route record in ``runs/``
              tracks for about 290 nets.             straps.                              (not run yet).
==== ======== ====================================== ==================================== ===================================

Second review of the resets and crossings
=========================================

Three further cases were found on the crossings. Each is listed with its
outcome on the design as built.

==== ======== ====================================== ==================================== ===================================
ID   Severity Failing case                           Outcome                              Covered by
==== ======== ====================================== ==================================== ===================================
C1   medium   A status request still high when      Fixed: the APB side leaves reset     ``apb_reset`` run: report pending
              ``prst_n`` ends is never taken, so     with its acknowledge low and takes   across ``prst_n`` is reported.
              a strip end is lost.                   a request seen high as an event.
C2   medium   After ``rst_n`` alone a strip starts   Fixed: ``in_ready`` stays 0 until    ``core_reset`` run: a two-plane
              before the configuration is fetched    the configuration has arrived.       strip right after ``rst_n``.
              again and runs with the reset value.
C3   medium   ``prst_n`` clears the request that     Fixed: the shadow reloads only after ``reset_config`` runs.
              protects the shadow, which then loads  the acknowledge is seen low for two
              reset values during a core capture.    ``pclk`` cycles after reset.
==== ======== ====================================== ==================================== ===================================

Findings on the implementation
==============================

The implementation runs the tasks of a strip one after another on one memory
bus, in place of the overlapped engine of the plan. The following table gives
the findings on that change.

==== ======== ====================================== ==================================== ===================================
ID   Severity Failing case                           Outcome                              Covered by
==== ======== ====================================== ==================================== ===================================
N1   high     Sequential tasks take far more than    Open. Listed in ``signoff/pending``  ``workload`` figure ``row_cycles``.
              192 cycles per four-plane strip row.   with the measured figure.
N2   medium   The plan's fused pair estimate (870    The memory map uses F1 for 21        ``model/schedule.py``.
              words) has no slot for the coarse      detail rows and F0 for a six-row
              window of the level 2 synthesis.       coarse window.
N3   medium   The 5-cycle bound from a held read to  Open as stated. A held value is      Ring assertions in the RTL;
              its write into a fused macro does not  read and used within one ``T2``      ``oneplane`` run.
              apply to the task order.               task, and the fine ring slot is
                                                     kept until the task ends.
N4   low      The level 2 filters do not            Accepted and stated in the           Model figures in the
              reconstruct exactly at strip edges.    specification (about 12 pixels).     specification.
==== ======== ====================================== ==================================== ===================================
