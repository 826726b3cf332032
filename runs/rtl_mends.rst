.. ============================================================================
.. rtl_mends.rst : record of the four RTL mends and their tests
.. ============================================================================

==========================================
RTL mends of the work decision and resets
==========================================

.. sectnum::

Defects
=======

Four defects were found in the RTL against the specification and the
interface. Each was mended at its cause in commit 84cce94, and each has a
test that fails on the RTL before that commit (7dacf2c) and passes after
it.

============================ ============================================ ==========================================
Defect                       Cause                                        Mend
============================ ============================================ ==========================================
Work decision one cycle late ``output_room`` and ``map_room`` registered  Flags registered from the counts after the
                             from the counts, so the decision of cycle    cycle's write and transfer
                             190 saw the buffers of cycle 189
``STRIPS`` stops at 16       4-bit gathered count held at 15, 4-bit       16-bit counts that wrap with ``STRIPS``,
                             held and report counts                       and ``gathered_any`` to send a wrapped
                                                                          count of 0
Torn report at ``rst_n``     ``strip_done`` cleared between edges while   Core reset asserted at a ``clk`` edge
                             the report sender, not cleared by ``rst_n``  through its synchroniser
                             alone, sampled it
Shadow load opened by        Combinational load enable, closed only by    Load enable is a register that ``prst_n``
``prst_n``                   ``request``, which the reset clears first    only clears
============================ ============================================ ==========================================

The reset change was worked through against the requirements before it
was built (``doc/design_review.rst``, rows R1 to R15). A first form that
gated the three handshake ports with the raw ``rst_n`` was dropped on its
findings R1 and R2.

Tests
=====

The room and strip-count cases run at the port level in the bench runs
``backpressure`` and ``apb_reset``. The bench was built from the current
files and run on both RTL versions with Verilator (bench-mends-1).

.. code-block:: text

   RTL of 7dacf2c, backpressure +seed=1
   BENCH FAIL room: fused row 7 presented in cycle 15 of frame F+39, expected in cycle 15 of frame F+38
   BENCH FAIL room: fused row 5 presented in cycle 15 of frame F+37, expected in frame F+36
   BENCH FAIL room: a frame idled although the buffers had room at the start of cycle 190
   RTL of 7dacf2c, apb_reset +seed=1
   BENCH FAIL apb: STRIPS is 16 after 65 reads, expected 17

A zero-delay simulation cannot show the two reset defects, so
``scripts/crossing.sh`` builds a four-state model of ``edf_control``. A
register that a reset changes between its clock edges reads X until its
next edge, and ``rst_n`` and ``prst_n`` are swept over every cycle of a
report and of a configuration transfer, with four seeds each
(crossing-1).

.. code-block:: text

   RTL of 7dacf2c
   at 4464.960 ns in the trial of rst_n in cycle 1 after one strip end
   CROSSING FAIL report request unknown
   core plane count xxx at 1348.013 ns
   at 1348.013 ns in the trial of prst_n at point 0 of pclk cycle 0 after PLANES 3, core holding 3
   CROSSING FAIL core plane count other than the one written
   RTL of 84cce94
   192 rst_n trials, 2 while a strip end was taken behind a waiting report
   CROSSING PASS

The bench's reset checks follow the new interface. A handshake port may
stay active until the core is cleared, and the run fails when one of them
is 1 at or after the third ``clk`` edge after ``rst_n`` fell. A strip whose
last beats were taken at the first edge after the fall or earlier must be
reported. With the limit moved to the first edge in a scratch copy,
``core_reset`` and ``reset_random`` fail as they should:

.. code-block:: text

   BENCH FAIL core reset at 63547.4 ns: in_ready 1, out_valid 0, map_valid 0 at clk edge 1 after rst_n fell

The ten runs simulate 4.82 ms and took 41.4 s in the command's bench
check beside the route, against 8.7 ms before their reset sweeps were
thinned to the instants that a status transfer spans and the room trials
and reset rounds were played back to back. The ECO revisions' lists (11
and 12 runs) pass on the patched RTL.

The strip-count case gathers 17 strips under ``prst_n``, so a second
report carries 16, past the old limit of 15. No run reaches bit 5 of the
gathered count or a ``STRIPS`` of 32, and the wrap of the 16-bit count to
0, which ``gathered_any`` covers, is argued from the RTL, not simulated.
The zero-delay simulation always clears the core at the second edge. The
third-edge case that the interface allows, when the synchroniser's first
flop resolves late, is accepted by the bench but never simulated.

Constraints
===========

The core synchroniser's first flop now samples ``rst_n`` as data. The
place stage's unconstrained-endpoint check stopped on its D pin
(place-frame-25), because OpenROAD's check counts a setup check whose
arrival has no clock as unconstrained, although the one-period
``set_max_delay`` from ``rst_n`` times it. ``rst_n`` now has an input delay
of 0 on ``clk``, so that its arrival is clocked, and the bound still sets
the requirement. The early sign-off of the power-grid database then passed
its sdc, constrained and exceptions checks, with ``rst_n`` and ``prst_n``
noted as timed by ``set_max_delay`` alone (early-pdn-1).
