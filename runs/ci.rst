.. ============================================================================
.. ci.rst : record of the continuous-integration rehearsal
.. ============================================================================

==========================================
CI rehearsal
==========================================

``.ci/run`` was run on a fresh clone of commit ec8fe6a with an empty
``HOME``, a cleared environment and ``THREADS=4``, beside another placement
run. It passed in 26 minutes 13 seconds:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 54 s
   FOUR STATE PASS
   place: WNS -0.219 ns, TNS -0.812 ns, cell area 3266497 um2, 78665 instances
   check_floorplan: 0 misses
   PASS  exceptions   3 of 3 items passed, 101 s
   PASS  constrained  19 of 19 items passed, 101 s
   PASS  sdc          21 of 21 items passed, 101 s

The placed figures equal those of place-2 on 8 threads. The lock group is not
applicable in the clone, which has no locked folder beside it. The mutation
check joined ``make check`` after this rehearsal. It ran on its own as
mutants-1 in 331 s, so CI now takes about 32 minutes.

After the mutation check and the ``extremes`` case were added, ``make check``
was run again on a fresh clone with an empty ``HOME``. It passed: design 14
of 14, bench 14 of 14 (40 s), mutants 2 of 2 (317 s), four-state run passed.
The layout part of CI was not run again, because no input of the flow changed.
