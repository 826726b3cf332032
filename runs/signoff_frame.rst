.. ============================================================================
.. signoff_frame.rst : record of the first GDS and sign-off of the frame RTL
.. ============================================================================

==========================================
GDS and sign-off of the frame RTL
==========================================

.. sectnum::

Pass
====

The frame RTL of commit b17c1db, which is the RTL of main, went through the
flow of commit 059cef7 from placement to detailed route in place-frame-5,
cts-frame-4, groute-frame-1 and route-frame-1 (``runs/place_frame.rst``).
The ECO stage then ran on ``route.odb`` with 8 threads (gds-frame-5). Its
hold repair added 2,027 buffers and rerouted 9,161 nets, but the detailed
route's violations, all at F1, stayed between 549 and 700 from the tenth
iteration on. The stage was stopped in the 21st of its 64 iterations after
about two hours, and both ECO routes now end after 20 iterations, as the
route stage does.

To reach a GDS and a sign-off run, the final stage (``flow/final.tcl``:
fill, final views, extraction, timing) ran on ``route.odb`` directly, in
place of the ECO stage's database (final-frame-1), and the GDS was
streamed by the Makefile's recipe. The hold repair of the ECO stage is
therefore missing from this database.

.. code-block:: text

   final: setup WNS -22.856 ns TNS -158453.496 ns (slow), hold WNS -0.569 ns TNS -90.936 ns (fast), -0.758 ns (slow), cell area 8378438 um2

The setup figure is that of a clock tree stage without setup repair
(review row F8) on extracted parasitics, against -15.845 ns at placement.

Sign-off
========

``signoff run signoff/edf.toml -j 6`` on this database (signoff-frame-1,
from a checkout of b17c1db whose ``build/`` held the final views) was
ended by the kernel's out-of-memory killer after 42 minutes, with the
command's own process at 31.8 GB and a KLayout DRC process at 18.6 GB on
the machine's 47 GB. The checks that had ended by then:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 78 s
   OPEN  size         1 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 202 s
   FAIL  antenna      0 of 1 items passed, 472 s
           fail nets: 50 nets break an antenna rule: fanout_tree_net_8881 on Metal3 at fanout_tree_8796/A (ratio 450.43, at most 200.00), ...
   PASS  placement    3 of 3 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 804 s
   PASS  coverage     3 of 3 items passed, 816 s
   PASS  crossings    6 of 6 items passed, 1355 s

The run was made from a checkout outside the repository's usual place, so
the locked limits were not compared (``lock`` N/A). The antenna nets are
those that route-frame-1 left after its antenna round.

The project's own checks on the same database:

* ``scripts/scan_shift.sh build/edf/final.v``: 58,936 flops on 8 chains,
  0 misses, ``SCAN SHIFT PASS``;
* ``scripts/check_floorplan.tcl`` on ``final.odb``: 0 misses.

The four-state run reads the RTL, which is that of every CI run of main.

Second run
==========

A second run with 4 parallel checks and only the timing, macro, grid,
routing, power, IR, RTL and project groups (signoff-frame-2) had, after
65 minutes, ended one check and written the timing reports of five of its
six mode and corner runs. The session ended before the run did, so these
figures come from its reports, not from its verdicts:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 882 s

============ ============== ============ ============
Mode         Corner         Setup (ns)   Hold (ns)
============ ============== ============ ============
func         slow 1.08 V    -22.856      -0.758
func         typical 1.2 V  -9.660       -0.658
func         fast 1.32 V    -2.514       -0.569
shift        slow 1.08 V    +3.366       -0.758
shift        fast 1.32 V    +6.433       -0.569
============ ============== ============ ============

They agree with the final stage's own report. The hold misses are those
that the ECO stage's hold repair would have mended.

Not run
=======

The ECO stage's hold repair, the DRC and LVS decks, gate-level simulation,
mutants, routing, power and IR of a full run on this database did not end
in the session. A full run of this design needs its checks spread so that
the command's own process (31.8 GB) and a DRC deck (18.6 GB) do not run at
once on the machine's 47 GB.
