.. ============================================================================
.. signoff.rst : record of the first full sign-off run
.. ============================================================================

===================================
First full sign-off run (signoff-1)
===================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran the sign-off command
on the final-1 database, netlist and GDS (flow of commit 600b20f, no ECO
round), then the project's own checks. The command read the pending list of
that commit, whose rows still described an unrouted design, so every check
that passed in substance also failed its ``pending/*`` item. The list has
since been rewritten from this run.

Checks
======

The following table gives each check's outcome in substance (ignoring the
stale ``pending/*`` items).

============ ======= ========================================================
Check        Outcome Figure or cause
============ ======= ========================================================
lock         pass
design       pass
bench        pass    10 runs
coverage     pass    100% lines and branches with 11 exclusions
mutants      pass
gatesim      pass    synthesised and final netlists, 3 random starts and ones
size         pass
equiv        pass    scan_en = 0, test_mode = 0
rtl          pass    8 of 58,857 points on 20,000 random cycles (see below)
structure    pass    9 constant outputs and 30 unread inputs listed
crossings    pass    synchronisers, qualified data, resets
placement    pass
macros       pass
grid         pass
power        pass    workload's steady rows
parasitics   pass
corners      pass
sdc          pass
constrained  pass
exceptions   pass
slack        open    setup -1.526 ns (slow, 133 endpoints); hold -0.243 ns
                     (slow), -0.191 ns (fast)
electrical   open    1,035 slew and 23 capacitance misses at the slow corner
clocks       open    port register skew 0.509 ns (limit 0.5); clock pin
                     slew 604 ps at typical on 100 read capture flops
antenna      open    10 nets, worst ratio 261.8
ir           open    VDD 5.11%, VSS 4.52% (limit 3%)
routing      open    19,307 min-area markers (patches dropped), 26 shorts and
                     spacing markers and 7 supply shorts at the west P1 mouth
lvs          open    1 short of VDD, VSS and a signal net at the P1 mouth
drc          running two of six parts of the extra rules ended with no marker;
                     the rest had not finished after 55 minutes
============ ======= ========================================================

Own checks
==========

``scripts/scan_shift.sh`` on ``final.v`` traced eight chains (2,537 flops
on chains 0 to 5, 2,533 on chain 6, 80 on chain 7 with ``pclk``, none
inverted, 7 synchroniser first stages, none at a chain end) and shifted a
PRBS23 sequence through each with no miss. ``scripts/check_floorplan.tcl``
on ``final.odb`` found no miss. The four-state run ran after the command.

Weaknesses
==========

The rtl check proved all but 8 compare points, which rest on 20,000 random
cycles, and ``u_input.head_entry`` (behind the merged ``strip_release``)
never changed in those cycles, so its next-state function is not covered by
that check. The bench exercises it on every strip.

Causes and next work
====================

Every routing, LVS and electrical miss traces back to the P1 and P3
channel mouths, which carry about 500 nets against room for about 480. The
timing misses are those of a routed database without its repair round. The
IR drop is highest at the east column, fed only over the grid's TopMetal1
pins.
