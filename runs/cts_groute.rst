.. ============================================================================
.. cts_groute.rst : record of the first clock tree and global route
.. ============================================================================

=============================================
Clock tree and global route (cts-1, groute-1)
=============================================

Both stages ran on the place-1 database, not on place-2, in a build folder of
their own.

Clock tree (cts-1)
==================

``flow/cts.tcl`` builds the tree with a fanout limit of 8, keeps the 282
clock gates, and drives each macro clock pin from its own buffer chosen to
lead the macro's read capture flops by about 0.5 ns. It then sets
``clock_tree_built``, reads the SDC again and repairs setup at the slow
corner and hold at the fast and slow corners. Nine of the ten macros lead
their capture flops by 0.48 to 0.53 ns, and ``u_mem_plane3_a`` by 0.62 ns.

.. code-block:: text

   u_mem_plane2_a   A_CLK 3.786  capture mean 4.315  lead 0.528 ns  sg13g2_buf_1
   clock gates 282, clock buffers added for fanout 9, largest clock fanout 8
   cts: before repair, setup WNS -0.968 ns TNS -11.130 ns (slow), hold WNS -0.402 ns TNS -155.168 ns (fast), -0.915 ns (slow)
   cts: setup WNS 0.127 ns TNS 0.000 ns (slow), hold WNS 0.016 ns TNS 0.000 ns (fast), 0.049 ns (slow), cell area 3465205 um2

The ``clk`` insertion delay is 3.71 to 4.45 ns (mean 4.10 ns) with 0.74 ns
skew over 17,737 registers, and ``pclk`` has 1.37 to 1.46 ns. Repair added
2,108 hold buffers, mostly on the SRAM address and data inputs. The tree is
deep (chains of up to 27 buffers, 1,675 ``sg13g2_buf_16``) because it
balances gated against ungated branches, which is the next thing to improve.

Global route (groute-1)
=======================

The full run of ``flow/groute.tcl`` (timing-driven, 50 iterations) had not
finished after 51 minutes on 4 threads and was not used. The figures below
come from a shortened variant of the same script (10 iterations, not
timing-driven), so they are preliminary.

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   region        edges   overflow     nets
   core           8186      10073        -
   P0                0          0      203
   P1                4          4      498
   P2                0          0      321
   P3                2          2      461
   groute: overflow 10073, setup WNS -0.845 ns TNS -17.087 ns (slow), hold WNS -0.344 ns TNS -33.667 ns (fast)

The channel mouths of finding R6 carry 203 to 498 nets with at most 4 edges
of overflow. 91% of the overflow lies on vertical edges of zero capacity over
the plane macro columns, caused by 367 nets that run over a whole macro
height: repair buffers, macro write data and address, and clock nets. The
cause is plane logic placed on the far side of its macros (in the back gap
or the other channel), not the width of the mouths. Placement blockages over
the back gaps and a region constraint for each plane's request registers are
the next step, judged at placement and global route before any detailed
routing.

Not run
=======

Antenna repair, detailed routing and everything after it.
