.. ============================================================================
.. signoff.rst : record of the full sign-off runs
.. ============================================================================

=====================
Full sign-off runs
=====================

signoff-6 (recorded, on final-5)
================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 10"`` ran the sign-off
command on the final-5 database, netlist and GDS (flow of commit c297db9 on
8 threads: place-15, cts-6 with pin buffers at the macro clock pins and
buffers beside far clock sinks, groute-13, route-6, and the two-session
ECO eco-4), with the pending list of commit 2ecbf5d. It then ran the
project's own checks. ``runs/signoff.csv`` holds its recorded figures. A
partial run (``--only clocks,antenna,slack,electrical``) on the same files
came first, and the pending list was written from it.

============ ======= ========================================================
Check        Outcome Figure or cause
============ ======= ========================================================
routing      pass    0 router violations, 0 opens, 0 shorts; 7.77 m of wire,
                     735,192 vias
drc          pass    main deck, 590 KLayout rules, no marker; GDS equals the
                     database
lvs          pass    737,949 instances, 87,861 nets and 213 ports compared
                     (SRAMs at their pins, as the kit's black boxes)
ir           pass    VSS 0.29% (3.5 mV), VDD 0.21% (2.57 mV)
antenna      pass    no net over the kit's ratios
clocks       pass    clock pin slew 136.9 ps at typical (limit 150 ps); port
                     register skew 0.480 ns (limit 0.5)
slack        open    setup -1.091 ns (func, slow; 22 of 36,710 endpoints,
                     5.088 ns in all; worst read_data_4[36] to
                     u_coarse_fuse.lowpass_sum[54]); hold -0.110 ns slow,
                     -0.098 ns typical, -0.046 ns fast (one endpoint,
                     read_select_3[6] to read_data_4[9]), the same in shift
electrical   open    slow corner: 67 slew misses (worst 1.798 ns at
                     place19222/A against 1 ns), typical: 2;
                     u_mem_fused1 A_DOUT[5] 74.9 fF and A_DOUT[4] 65.7 fF
                     against 64 fF; the fast corner passes
goals        open    strip_row_lane_cycles 5,060 against 384
============ ======= ========================================================

The other checks (lock, design, size, bench, structure, crossings, equiv,
placement, coverage, grid, parasitics, corners, macros, power, constrained,
exceptions, sdc, mutants, gatesim, rtl) pass. Verdict: ``SIGNOFF OPEN`` (26
passed; open: slack, electrical, goals, each on its pending row; ``record``
wrote 18 figures). The run took 37 minutes on 10 cores. Own checks after
it, on final-5: ``scripts/scan_shift.sh`` on ``final.v`` traced the eight
chains (17,835 scan flops, chain 7 with 80 flops on ``pclk``) and shifted
through each with no miss (SCAN SHIFT PASS); ``scripts/four_state.sh``
passed (FOUR STATE PASS); ``scripts/check_floorplan.tcl`` on ``final.odb``
found no miss.

Against signoff-5 (final-4), the clock pin slew (281.2 ps on 20 pins) and
the antennas (12 nets) now pass, hold fell from four endpoints to one and
slew misses from 134 to 67, and setup is worse: -1.091 ns against -0.362 ns.
The flow's own figures after eco-4 equal sign-off's to the picosecond
(setup -1.091 ns, hold -0.046 ns fast and -0.110 ns slow), since the ECO
and final stages now read the extraction with sign-off's corner
capacitance; on final-4 the flow read -0.008 ns of setup where sign-off
read -0.362 ns.

Causes and next work (final-5)
==============================

- Setup: the worst 22 endpoints lie behind paths launched by the
  ``read_data_4`` bank, whose clock gate ``_233466_`` the tree builder
  placed over ``u_mem_fused1`` and legalisation put on the macro's lower
  edge, while the gate's subtree root stands above it. The gate's own
  output then drives 0.209 pF of routed wire (1.207 ns, 1.33 ns of slew),
  and the bank's clock arrives 1.6 ns after the mean. The tree builder
  itself had placed the gate over the macro. The flow of commit fa192ec
  moves such clock cells to their loads' side (406 on place-15); its run
  routed at -0.852 ns against -1.370 ns and was stopped in its ECO at
  landing, not signed off (``runs/route.rst``).
- Hold: ``read_data_4[9]``, left by the antenna rounds' reroute after the
  delay cells; a delay-cell pass after the antenna rounds.
- Electrical: 67 slew misses on long routed nets and on nets that the
  antenna rounds load with diodes, and the two ``u_mem_fused1`` read data
  outputs; a repair pass after the antenna rounds.

signoff-5 (recorded, on final-4)
================================

``signoff run signoff/edf.toml --record -j 8`` ran on the final-4
database, netlist and GDS (flow of commit d7a11a4: channel members placed
through their mouths, ties grouped by macro, route-4 and one ECO round with
antenna repair), with the pending list and configuration of commit 0e3e4f0
(DRC extra rules left out, as at a release). ``runs/signoff.csv`` holds its
recorded figures.

============ ======= ========================================================
Check        Outcome Figure or cause
============ ======= ========================================================
routing      pass    0 router violations; 7.75 m of wire, 732,401 vias
drc          pass    main deck, 590 KLayout rules, no marker; GDS equals the
                     database
lvs          pass    (SRAMs compared at their pins, as the kit's black boxes)
ir           pass    VDD 0.16%, VSS 0.18% (2.2 mV)
slack        open    setup -0.362 ns (func, slow; 12 of 36,710 endpoints,
                     1.984 ns in all; worst read_data_4[36] to
                     u_coarse_fuse.lowpass_sum[54]); hold -0.065 ns (fast,
                     4 endpoints, macro_write_data[1][10] to
                     u_mem_plane0_b A_DIN[10])
electrical   open    slow corner: 134 slew misses (worst 1.728 ns at
                     macro_write_data[6][41]/D against 1 ns); u_mem_plane2_b
                     A_CLK 0.559 ns at typical and 0.407 ns fast;
                     u_mem_fused1 A_DOUT[3] and [5] loads 71.5 fF against
                     64 fF
clocks       open    clock pin slew 281.2 ps at typical on 20 pins (limit
                     150 ps); port register skew 0.215 ns (limit 0.5) passes
antenna      open    12 nets (worst ratio 764.7 at place26219/A on Metal3)
goals        open    strip_row_lane_cycles 5,060 against 384
============ ======= ========================================================

The other checks (lock, design, size, bench, structure, crossings, equiv,
placement, coverage, grid, parasitics, corners, exceptions, constrained,
sdc, macros, power, mutants, gatesim, rtl) pass. Verdict: ``SIGNOFF OPEN``
(24 passed; open: antenna, slack, clocks, electrical, goals, each on its
pending row; ``record`` wrote 18 figures). The run took 71 minutes on 8
cores, beside the end of signoff-4.

signoff-4 (on final-4, stale pending rows)
==========================================

The same command on the same files, started first with the pending list of
commit f1e5e96, ended ``SIGNOFF FAIL`` after 60 minutes: routing, drc and
lvs found nothing to fail, and each then failed on its pending row, left
from final-2 ("nothing fails under the pending row: remove the row"). All
other outcomes equal those of signoff-5. The rows were removed before
signoff-5. Own checks after it, on final-4: ``scripts/scan_shift.sh`` on ``final.v``
traced the eight chains (2,537 flops on chains 0 to 5, 2,533 on chain 6, 80
on chain 7 with ``pclk``) and shifted through each with no miss (SCAN SHIFT
PASS); ``scripts/four_state.sh`` checked 680 control outputs (FOUR STATE
PASS); ``scripts/check_floorplan.tcl`` on ``final.odb`` found no miss.

Causes and next work (final-4)
==============================

- Setup: 12 endpoints in ``u_coarse_fuse`` and the macro read paths. The
  flow's own worst paths after the ECO round ran from ``scan_en`` to the
  ``pclk`` clock gates' ``SCE`` pins, which sign-off holds constant, so the
  round's setup repair spent itself on them: the flow's ``scan_en`` budget
  needs to follow the shift mode, not the crossing bound.
- Hold: the four write-data inputs of ``u_mem_plane0_b`` need a delay cell
  each after routing (``insert_buffer -load_pins``, as a scripted ECO).
- Clock pin slew: the macro clock taps of ``u_mem_plane2_a`` and
  ``_b`` are fed from tree nets whose drivers stand up to 1 mm from the
  macro (the tap buffer of ``u_mem_plane2_a`` at (2972, 775) um for a macro
  at y = 1806 um). Tap candidates need to be limited to nets within reach of
  the macro pin.
- Antennas: a second repair round, or diodes at the tie nets to macro BIST
  inputs, whose Metal3 runs are long.
- Macro straps: the offset of 10 um puts a ``VDD`` strap 0.34 um from the
  MX macros' pin edge. An offset of 15 um (run place-9) also routed with no
  violation (route-5), so it can go into the flow with the next full run.
- The DRC extra rules: parts 0 and 4 ran over 4 h on final-3 (drc-4) and
  were stopped.

signoff-2 (recorded)
====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the sign-off command
on the final-2 database, netlist and GDS: the floorplan with 150 um
channels, route-2 and one ECO round (eco-1: slew and capacitance repair,
then setup and hold repair, 1,607 nets rerouted), flow of commit 17148c4,
pending list of commit 9b134c8. It then ran the project's own checks.
``runs/signoff.csv`` holds its recorded figures.

============ ======= ========================================================
Check        Outcome Figure or cause
============ ======= ========================================================
lock         pass
design       pass
bench        pass
coverage     pass
mutants      pass
gatesim      pass    synthesised and final netlists
size         pass
equiv        pass
rtl          pass    8 of 58,857 points on 20,000 random cycles
structure    pass
crossings    pass
placement    pass
macros       pass
grid         pass
power        pass
parasitics   pass
corners      pass
sdc          pass
constrained  pass
exceptions   pass
slack        open    setup -1.490 ns (func, slow; 20 of 36,710 endpoints,
                     5.69 ns in all; worst u_coarse_fuse.mem_address[0] to
                     macro_address[0][0]); hold -0.0045 ns (fast, one
                     endpoint at u_mem_plane1_b A_DIN[45])
electrical   open    slow corner: 407 slew misses (worst 3.82 ns against
                     1 ns) and 19 capacitance misses (worst 606 fF against
                     300); fast corner: 108 slew misses (macro BIST inputs
                     on long tie nets, 1.31 ns against 0.38)
clocks       open    port register skew 0.516 ns (3 of 187, limit 0.5);
                     clock pin slew 626.5 ps at typical on 106 pins (limit
                     150 ps), read capture and port registers
antenna      open    43 nets (worst ratio 345.5): the ECO round's reroute
                     has no antenna repair
ir           open    VDD 5.20%, VSS 4.51% at the far end of the P3 channel
routing      open    7 shorts on Metal5 over the P1 macros
lvs          open    1 short of VDD, VSS and net19381
drc          open    main deck and extra-rule parts 1, 2, 3 and 5 ended
                     with no marker; parts 0 and 4 were stopped unfinished
                     after 3 h 11 min to land the work, so drc has no
                     verdict on this GDS
============ ======= ========================================================

Verdict: ``SIGNOFF OPEN`` (20 checks pass; routing, antenna, ir, drc, lvs,
slack, clocks, electrical and goals open, each on its pending row;
``record`` wrote 18 figures). The run took 3 h 35 min, of which DRC took
3 h 11 min.

Own checks after the command: ``scripts/scan_shift.sh`` on ``final.v``
traced the eight chains (2,537 flops on chains 0 to 5, 2,533 on chain 6, 80
on chain 7 with ``pclk``) and shifted through each with no miss (SCAN SHIFT
PASS); ``scripts/four_state.sh`` checked 680 control outputs (FOUR STATE
PASS); ``scripts/check_floorplan.tcl`` on ``final.odb`` found no miss.

signoff-3 (partial, on final-3)
===============================

The flow as landed (190 um channels, rail feeds inside the channels,
macro clock taps at the tapped net's driver) gave final-3: route-3 with 4
router markers of one short, then the ECO round (4,002 nets rerouted, one
short left). ``signoff run --only ir,clocks,electrical`` on it read:

- ir: VDD 0.30%, VSS 0.39% (pass; the channel rows are fed by the new
  stacks).
- clocks: clock pin slew 507.6 ps at typical on 93 pins; port register
  skew 0.763 ns at the slow corner (10 of 186).
- electrical: 430 slew and 9 capacitance misses at the slow corner; the
  largest load is a clock gate's output net of 417 fF.

The flow report of final-3 gives setup -2.749 ns (slow) and hold -0.013 ns
(fast). Its worst paths run between cells that the placer put in the bands
of different channels: it counts wire length straight across a macro
column, which no signal can cross below Metal5, so the routes go out of one
mouth and into the other (groute-9: a 0.31 pF data net from the P0 to the
P1 channel, a 0.38 pF clock-gate output net and a 2.7 ns late clock at
macro_write_data[6]).

Causes and next work
====================

- Keep unrelated logic out of the channel bands. Exclusive regions filled
  through ``dbRegion addInst`` changed nothing (place-5); filled through
  ``dbGroup`` the placer honoured them and diverged (place-6, GPL-0307).
  Next: regions with their own density, or the band cells placed and fixed
  first.
- The ECO round needs antenna repair after its reroute, and a second round
  for the slew misses on rerouted nets.
- Clock pin slew at 150 ps at typical needs the leaf nets of the read
  capture and port registers kept short after routing.
