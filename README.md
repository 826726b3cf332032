# Zakopane-EDF

Zakopane-EDF is the extended-depth-of-field focus-stacking block of a
whole-slide scanner's image processor. It takes a z-stack of two to four focal
planes, arriving as strips 96 pixels wide, decomposes each plane with a
two-level dual-tree complex wavelet transform, keeps the plane of largest
activity at every coefficient position, smooths that choice with a 3x3
majority and a coarse agreement rule, and synthesises one fused strip and a
height map. It is one flat level `edf` in IHP SG13G2 with ten
`RM_IHPSG13_1P_512x64_c2_bm_bist` macros, clocked at 120 MHz, with an APB
slave at 50 MHz.

The design is **not signed off**, and its RTL is **not frozen**. The RTL
was rebuilt to a fixed frame of 192 cycles, in which every unit does one
strip row's share of its work at a steady rate (specification, section
Architecture). It meets the throughput in the bench, 192 cycles a
four-plane strip row at `LANES` = 2, bit-exact against the model, but it
synthesises to 232,690 cells against the specification's ceiling of 64,000.

Four RTL defects were mended in commit 84cce94 (`runs/rtl_mends.rst`): the
work decision now takes the buffer room after the cycle's transfers, the
strip count of reports gathered during an APB reset is 16 bits, the core
reset asserts at a `clk` edge through its synchroniser, so that `rst_n`
cannot tear a waiting report, and the configuration shadow's load enable
is a register that `prst_n` only clears. Each has a test that fails before
the mend, in the bench or in the four-state crossing run
`scripts/crossing.sh`. The core synchroniser samples `rst_n` as data now,
so `rst_n` has a `clk` input delay under its one-period bound.

The mended RTL has been laid out again from synthesis with the flow of
commit 702a54c, whose place stage keeps each fanout tree within one gap
of a macro column and whose second global route session repairs slew,
capacitance and setup on its own route before hold (synth-frame-8 to
final-frame-5, `runs/route_frame.rst`). It places with setup met
(place-frame-28: +0.011 ns) and reaches -0.674 ns after the clock tree,
with 9,934 hold buffers against 2,176 on the flow of d62c4a6
(cts-frame-18). Global route's repairs reach +0.029 ns on their own
estimate, but the legalisation and incremental route that follow each
repair detour a few rerouted nets round the congested tile, which leaves
-3.970 ns (TNS -17.282 ns) and 3,194 of overflow, none at the channel
mouths (groute-frame-18). Detailed
route then ends with no violation, and one antenna round leaves 33 nets
over the ratio (route-frame-7). The final database made from it without
the ECO stage reads -6.490 ns of setup (TNS -250.934 ns) on its extracted
parasitics, through the detoured net that global route had left, with
hold -0.090 ns fast and -0.173 ns slow and 3,604 pins over the slew
limit (final-frame-5). Its sign-off ran in part (so-final5-1): lock,
design, structure, equiv, placement, grid and macros pass, size and
antenna (33 nets) are open; slack and electrical had not completed when
this was written, and the other groups were not run. The last completed
sign-off of slack is still that of final-frame-4 (flow of 4af7c36,
-3.148 ns setup and -0.206 ns hold slow, 5,844 slew pins, 101 route
violations; signoff-frame-7, signoff-frame-8).

The ECO stage, which repairs on the routed parasitics, reached -1.463 ns
on final-frame-4 (flow of 4af7c36) on its own estimate, but its
incremental reroute of 10,208 nets stood at 63,019 violations after
three iterations and was stopped (eco-frame-2), so the final databases
are made without it. DRC,
LVS, the routing and RTL checks and the gate-level simulation ran only on
final-frame-2 (commit 97a176d), whose RTL predates the mends: there the
DRC deck found no marker, LVS no open, short or port fault
(decks-frame-1), and gate-level simulation of both netlists passed
(gatesim-frame-2).

![Routed layout by unit](runs/final_frame5.png)

*Final database of main's netlist (run final-frame-5): plane macros in the
west and east columns, fused macros F0 and F1 side by side at the top of
the hub, cells coloured by unit, and grey for the buffers and ties, which
carry no unit name. Fill is not drawn. Made by `scripts/layout_picture.py
--units` from `final.def`.*

## Targets and results

The RTL of main is that of commit 84cce94 (the fifth timing round with
the four mends of `runs/rtl_mends.rst`), with the bench of commit 042407c.
Its synthesis figures come from synth-frame-6 and synth-frame-7 (the
same netlist), its bench, coverage and mutant figures from ci-frame-18
(commit 39ed643), and synth-frame-8 gave the same netlist again. The
newest layout is final-frame-5, made by the flow of commit 702a54c
(place-frame-28, cts-frame-18, groute-frame-18, route-frame-7,
`runs/route_frame.rst`), whose sign-off ran in part (so-final5-1). The
complete sign-off figures are those of final-frame-4, made by the flow of
commit 4af7c36 (place-frame-26 to route-frame-5) and checked group by
group in signoff-frame-7 and signoff-frame-8 with the locked limits
compared (`runs/signoff_frame.rst`). The DRC, LVS and
gate-level figures are those of final-frame-2, the RTL before the mends
(flow of commit 97a176d; signoff-frame-5, decks-frame-1 and
gatesim-frame-2). The ECO revisions were rehearsed on the
routed database of the frame RTL before the timing work (final-frame-1,
eco1-frame-6, `runs/eco_revisions.rst`); the layout figures of the earlier
sequential RTL (final-5, signoff-6) are kept in `runs/signoff.rst` and
`runs/route.rst`. Every run is listed in `runs/runs.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass on the mended RTL, with the room and strip-count cases that fail on the RTL before the mends; before the mends the same runs from three random starts and from all ones passed on the synthesised netlist and on final-frame-2's final netlist | bench-mends-1, ci-frame-18, gatesim-frame-2 | met on the RTL; gate-level runs not repeated on the mended RTL |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 192 cycles (`row_cycles`); 192 with 12-cycle source pauses and a consumer ready 120 of 192 cycles; strip gap 0; the sign-off goal `strip_row_lane_cycles` reads 384 with `LANES` = 2 and passes | mutants-rtl-timing-9, ci-frame-11, project-frame-1 | met |
| LANES | 2 to 4 | 2 | mutants-rtl-timing-9 | met |
| Coverage | 90% of lines and branches | 99.62% and 99.13%, no exclusion | ci-frame-18 | met |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 and 16 of 20 on the mended RTL, with the same five survivors as before the mends; 27 of 30 and 19 of 20 for the RTL before the timing work | ci-frame-18, mutants-rtl-timing-9 | open (listed, review row F15) |
| Schedule | one access per macro and cycle, 5-cycle held path, overwrite window | `model/schedule.py`: 57 cases, 61 flow cases, eleven planted faults fail | `make check` | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 232,690 (62,019 flip-flops); 214,904 before the timing work | synth-frame-6, synth-frame-3 | open (3.6 times the ceiling) |
| Outline | 46% utilisation, 1.6:1, frozen at RTL freeze | core 4782.72 x 2989.98 um, die 4801.92 x 3012.66 um, derived from the synthesised area, not frozen | signoff-frame-6 | open (no freeze) |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses on place-frame-28's and on final-frame-4's database, with 62,019 of 62,019 scan flops in 8 chains; the scan-shift run passes on final-frame-4's netlist | place-frame-28, scan-shift-frame-4, place-frame-24 | met |
| Constraints | `signoff run --early` | sdc, constrained, exceptions pass with `rst_n` on a `clk` input delay | early-pdn-1, ci-frame-18 | met |
| Placed setup, slow corner | -0.42 ns at the placed trial | +0.011 ns (0 failing endpoints) with the fanout trees kept within one gap of a macro column; +0.013 ns before that; +0.016 ns before the mends | place-frame-28, place-frame-27, place-frame-23 | met |
| Clock tree | port register skew under 0.5 ns | final-frame-4: clk port registers within 0.413 ns of their mean at the slow corner (0.233 typical, 0.148 fast), pclk 0.042 ns; skew 1.295 ns over all registers; one clock pin, `u_pass.extract_select[1][22]`, at 168.99 ps slew against 150 ps at the typical corner in both modes | signoff-frame-8 | open (one clock slew pin) |
| Global and detailed route | no overflow, no violation | flow of 702a54c: global route 2,293 before repair and 3,194 after the new route of the repaired netlist, 2,672 of it within x 2,800 to 3,400 um and y 2,000 to 2,600 um, none at the mouths (groute-frame-18); detailed route 0 violations after 11 iterations and after the antenna round's reroute, 33 nets over the antenna ratio (route-frame-7, so-final5-1). Flow of 4af7c36: 101 violations on two nets that join plane 2's and plane 3's channels across the macros, 32 antenna nets (route-frame-5) | groute-frame-18, route-frame-7, groute-frame-16, route-frame-5 | open (overflow, antennas) |
| Timing, IR, DRC, LVS, antennas | as locked | final-frame-5 (flow of 702a54c, without the ECO stage): setup -6.490 ns slow and hold -0.090 ns fast, -0.173 ns slow on the final stage's extraction, 3,604 slew pins; in sign-off lock, design, structure, equiv, placement, grid and macros pass, size and antenna (33 nets) open, the slack group (parasitics, corners, slack, electrical) not completed and the rest not run (so-final5-1). Sign-off of final-frame-4 (mended RTL, flow of 4af7c36, without the ECO stage), group by group: lock, design, bench, coverage, goals, structure, equiv, crossings, placement, grid, macros, power, parasitics and corners pass; slack open (setup -3.148 ns func slow with 1,032 endpoints, typical and fast met; hold -0.206 ns slow, -0.106 ns typical and -0.069 ns fast, 145 to 249 endpoints each); electrical open (5,844 slew pins at the slow corner, 9 capacitance pins); antenna open (32 nets); size open; sdc, constrained and exceptions pass (261,742 timed endpoints, 12 exceptions) and clocks is open on one slew pin (signoff-frame-8); the IR check has not completed. On final-frame-3 sign-off read setup -4.279 ns and hold -0.769 ns slow, IR 0.35% (signoff-frame-6). On final-frame-2 (RTL before the mends) DRC passed its 590 rules with no marker and LVS compared 1,715,277 instances with no open, short or port fault (decks-frame-1), and gate-level simulation passed (gatesim-frame-2). The scan-shift run passes on final-frame-4's netlist, and the four-state and crossing runs pass | final-frame-5, so-final5-1, signoff-frame-7, signoff-frame-8, scan-shift-frame-4, signoff-frame-6, decks-frame-1, gatesim-frame-2 | open |
| ECO 1 and ECO 2 | at most 150 cells, 1% moved, equivalent, signed off | rehearsed on final-5 (sequential RTL): ECO 1 130 cells added, ECO 2 42, none moved, both equivalent and signed off on frozen, structure, equiv and rtl. On the frame database ECO 1 with the patch step that takes the change over at its source passes equivalence and, with the except list generated from its log, every frozen item, with 302 cells added, 127 removed and none moved (eco1-frame-6); the two compares as synthesised are 293 cells, so the goal of 150 is missed. ECO 2 on that revision was ended by the out-of-memory killer (eco2-frame-2); the older ECO 2 (eco2-frame-1) added 419 cells and was not equivalent. Both patches apply to the mended RTL and its patched syntheses are built (eco-synth-frame-2, eco-synth-frame-3). On final-frame-4, ECO 1's patch step alone (no reroute) adds 1,585 cells, 430 of them repair buffers, and leaves 73 of 62,059 registers not equivalent to the patched synthesis (eco1-patch-4, so-eco1-patch-4), from three faults of the patch step, now mended: the patch step alone on place-frame-27's database passes equivalence and every frozen item, with 484 cells added, and ECO 2's patch step on it proves every equivalence item and passes crossings, with 4,015 cells added, `held_clip` taken by the qualified entry of the held status words (eco1-patch-5, so-eco1-patch-5, so-eco1-patch-6, eco2-patch-2, so-eco2-patch-2, so-eco2-patch-3; crossings also passed on final-frame-4, so-eco2-patch-1). Neither ECO has run its whole stage on a routed database of the reworked RTL | eco-synth-frame-2, eco1-patch-5, so-eco1-patch-5, so-eco1-patch-6, eco2-patch-2, so-eco2-patch-2, so-eco2-patch-3, eco1-patch-4, so-eco1-patch-4, eco2-patch-1, so-eco2-patch-1, eco1-2, eco2-2, eco1-frame-6, so-eco1-frame-6, so-eco1-frame-7, eco2-frame-1, eco2-frame-2 | open (cell goal; both to run whole on a routed base) |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | views of final-frame-4 written and read back; the model reads input setup 0.559 ns and input hold 0.165 ns better than flat timing at the slow corner, and flat timing misses input setup by 0.205 ns there; `doc/integration.rst` now gives this database's outline, pins, clock arrivals and loads, straps and model comparison | handoff-4 | open (the block misses timing) |
| CI time | 20 minutes | 46 min 12 s for 45f18bf beside a detailed route; 43 min 27 s for d62c4a6 beside three syntheses and a place stage; 27 min 9 s for ef351d9 on a fresh clone with an empty HOME beside a global route; 27 min 50 s for 39ed643 beside a detailed route; 24 min 12 s for 7dacf2c with the machine otherwise nearly idle, of which synthesis on one Yosys thread takes 14 min 31 s | ci-frame-21, ci-frame-20, ci-frame-19, ci-frame-18, ci-frame-17 | open (`ci_time`) |

## Closed and open

Closed: the specification of the frame (slot tables of every macro, memory
map, 5-cycle held path, register budget, strip gap and latency) with its
cycle-by-cycle check `model/schedule.py`; two reviews of it
(`doc/design_review.rst`, rows S1 to S5 and V1 to V9), the findings on its
RTL (F1 to F22), the review of the reset change for the crossings (R1 to
R15, all settled but R3, which `signoff/pending` lists) and the review of
the floorplan change (G1 to G11, all
settled but the IR drop of G8, which the sign-off IR check covers); the
RTL of every unit to that schedule, with unit benches in `tb/unit/`; the
bench and coverage; the four RTL mends of commit 84cce94, each with a
test that fails before it (`runs/rtl_mends.rst`); the placement gate of -0.42 ns (place-frame-23); the
throughput goal `strip_row_lane_cycles` at 384 with `LANES` = 2 in a
sign-off run (signoff-frame-4); routing of the reworked RTL with no
violation (route-frame-3) and its first GDS (final-frame-2); both late
changes as patches in `eco/` with their bench cases, and the ECO stage
scripts, which give equivalent revisions on the routed database of the
sequential RTL and, for ECO 1, on that of the frame RTL; the hand-off
views, read back on the frame database too; CI through global placement.

Open, in `signoff/pending` or below:

* Layout of the mended RTL. With the flow of 702a54c the detailed route
  ends with no violation and one antenna round leaves 33 nets over the
  ratio (route-frame-7), and the place stage's trees keep each net
  within one gap of a macro column. Global route still overflows by
  3,194, 2,672 of it between x 2,800 and 3,400 um and y 2,000 and
  2,600 um, where most units' traffic crosses: of the nets over the
  overflowed cells, 83% of the appearances are nets under 400 um, and no
  pair of units stands out (groute-frame-18, `runs/route_frame.rst`). No
  placement change was tried for it. The clock tree stage now gives
  9,934 hold buffers against 2,176 on the flow of d62c4a6, for a cause
  not found (cts-frame-18). Clock nets across two gaps of a column were
  not counted on this layout (17 on cts-frame-17).
* Timing of the routed database (rows F8 and F17). final-frame-5 (flow
  of 702a54c, without the ECO stage) reads -6.490 ns of setup at the slow
  corner on its own extraction, through a net that the incremental route
  after global route's repair detoured, and hold -0.090 ns fast and
  -0.173 ns slow, with 3,604 slew pins (final-frame-5); sign-off's slack
  group had not completed on it. final-frame-4, made without the ECO stage, misses setup by 3.148 ns at
  the slow corner (1,032 endpoints), with 5,844 pins over the slew limit,
  and hold by 0.206 ns slow and 0.069 ns fast (signoff-frame-7). Its
  routed capacitance was 1.224 times the global route's estimate over all
  nets (median 1.115, a tenth of the nets over 2.1 times), partly the slow
  corner's factor of 1.12, which the estimates now include. The ECO
  stage's repair on the routed parasitics reached -1.463 ns on its
  estimate, but its incremental reroute of 10,208 nets did not converge
  (63,019 violations after three iterations, eco-frame-2), as on
  final-frame-2's database (eco-frame-1).
* Mutants (row F15). The draw of the reworked RTL catches 25 of 30
  against 26, and 16 of 20 in control logic. No better test caught the
  five survivors, and worked through the RTL and the model none can
  change an output: a carry bit that two 10-bit magnitudes cannot reach
  together, a slot class that the schedule makes redundant, and three
  terms of the pass that need a queue occupancy or spacing the schedule
  never reaches, these three shown by simulation counters only. The miss
  is listed in `signoff/pending`, and neither the design nor the draw was
  changed for it. The ten bench runs take 41 s in all (bench-mends-1),
  over the 40 s that the command asks of a bench, because the reset runs
  play one strip for each reset instant of their sweeps.
* Sign-off checks not run on final-frame-4 (signoff-frame-7,
  signoff-frame-8): the gate-level simulation, the RTL check, the routing
  check, the IR check (started, not completed) and the DRC and LVS decks,
  for want of time, and the record check, which has no verdict
  when the groups run apart. Mutants ran in CI on the same RTL
  (ci-frame-18). On final-frame-2, before the mends, DRC and LVS passed
  (decks-frame-1) and so did the gate-level simulation (gatesim-frame-2),
  while the RTL check and the routing check's rule item were ended by the
  out-of-memory killer or stopped (signoff-frame-5, rtl-frame-1).
* Placer (row F13). The placer diverged at an overflow of about 0.2 on
  every frame netlist, for a cause not found. It is stopped there at a
  density of 0.66, and legalisation takes the rest.
* Size. 233,988 cells and 61,994 flip-flops against 64,000 cells and a
  register budget of about 40,600 (rows `edf:size` and `cell_count`). The
  exact latencies leave the pass and level 2 with filters that are busy in
  a small part of the frame (review row F1), and the timing work added
  registered copies.
* ECO revisions (row F16). ECO 1 now takes the change over at the
  compare nets and copies cones down to registers found by name. On the
  frame database it passes equivalence and every frozen item, with the
  except list written from its log by `scripts/frozen_except.py`, but adds
  302 cells against the goal of 150, because the two compares as
  synthesised are 293 cells and feed the best-value queues straight
  (eco1-frame-6). On final-frame-4 the patch step alone added 1,585 cells
  and left 73 registers not equivalent (eco1-patch-4). Three faults of the
  patch step caused it: the register merge took database registers that
  their namesakes already held, numbered registers kept output net names
  that paired them wrongly in the check, and the new
  `u_pass.row_window[125]` joined the wrong clock gate. With them mended,
  the patch step alone on place-frame-27's database passes equivalence,
  with 484 cells added (eco1-patch-5, so-eco1-patch-5), and every frozen
  item passes with the except list written from its log (so-eco1-patch-6).
  ECO 2's patch step on that result proves every equivalence item and
  passes crossings, but adds 4,015 cells, most of them the clip flag's
  saturation test and plan compare copied down to registers
  (eco2-patch-2, so-eco2-patch-2, so-eco2-patch-3). ECO 2 on
  the frame revision was ended by the out-of-memory killer (eco2-frame-2),
  so its configuration keeps final-5's except list until a finished log
  gives the generated one. Neither ECO has run its whole stage on a routed
  database of the reworked RTL: final-frame-5, the first routed base of
  the mended RTL with no route violation, was finished too late for them
  to run before this record. Both patches apply to the mended RTL, whose patched
  syntheses are built (eco-synth-frame-2, eco-synth-frame-3). The ECO stage scripts
  (`flow/eco1.tcl`, `flow/eco2.tcl` and `flow/eco_patch.tcl`) last ran
  whole at commit 9730613 (eco1-frame-6) and stay in the tree, outside
  CI; the mended patch step is that of commit 2dee27c. The crossings check
  of ECO 2, whose configuration lists `held_clip` with the other held
  status words, passes on its patch step on final-frame-4
  (so-eco2-patch-1, 171 crossings), not yet on a rerouted revision
  (`runs/eco_revisions.rst`).
* Integration notes. `doc/integration.rst` now gives the outline, pins,
  clock arrivals and loads, straps and the model's comparison with flat
  timing of final-frame-4 (handoff-4), the database that is handed off.
  Its IR split rests on final-frame-3's drop, 0.35% on `VDD`
  (signoff-frame-6), and gives the block 0.4% and the chip 2.6%, since the
  IR check of final-frame-4 did not complete. The block still misses
  timing, so these views are not the signed-off hand-off.
* CI time (`ci_time`). The aim is 20 minutes. A fresh clone of 7dacf2c
  took 24 min 12 s with the machine otherwise nearly idle (ci-frame-17),
  one of 39ed643 27 min 50 s beside a detailed route (ci-frame-18), and
  one of ef351d9 27 min 9 s beside a global route (ci-frame-19), and
  those of d62c4a6 and 45f18bf 43 min 27 s and 46 min 12 s beside
  syntheses, a place stage and a detailed route (ci-frame-20,
  ci-frame-21). Synthesis on one Yosys thread takes 14.5 minutes of it
  on an idle machine, and global
  placement and the early sign-off follow it one after the other
  (`runs/ci.rst`).
* Repeated code. `duplicates` finds 162 pairs of places in the reworked
  RTL that share six or more lines, most of them of the same shape only,
  among them 44 lines common to the word backlog and the write queue.
  They have not been factored out.
* RTL freeze. It follows once timing is met after routing and a full
  sign-off run of the routed database is recorded with its misses. The
  outline is then fixed in `flow/settings.tcl`, whose frozen figures the
  floorplan check holds.

## Use

| Command | What it does |
|---|---|
| `make check` | schedule check, `signoff run --only lock,design,bench,coverage,mutants`, four-state run, four-state crossing run (`scripts/crossing.sh`) |
| `make place` | synthesis, floorplan, scan, power grid, full placement and the floorplan check |
| `make global-place` | the same, stopped after global placement and the scan chains |
| `make ci` | the test command of CI: `make check` beside `make global-place`, then the floorplan check beside `signoff run --early` on the globally placed database |
| `make gds` | clock tree, global and detailed route, ECO repair, fill, final views and GDS |
| `make eco1`, `make eco2` | the two late changes as ECO stages on the routed database of the revision before (`flow/eco1.tcl`, `flow/eco2.tcl`), with the patched RTL of `eco/`; a new base database needs the frozen except list written again from the stage's log (`python3 scripts/frozen_except.py eco1 RUN build/edf_eco1/eco.log > signoff/edf_eco1.frozen.toml`) |
| `make handoff` | GDS, netlist, abstract LEF, Liberty and SPEF per corner, SDC per mode, each read back (`BUILD=build/edf_eco2` for the ECO revision) |
| `make signoff` | everything above, the full `signoff run`, the scan-shift simulation, the four-state and crossing runs, the floorplan check on the final database, and the sign-off runs of both ECO revisions |

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). It aims at 20 minutes and takes about 24 on six threads with the
machine otherwise idle (ci-frame-17, `runs/ci.rst`), of which synthesis,
on one Yosys thread, is about 14.5 minutes. `make signoff` rebuilds
every result to GDS and runs outside CI. For the mended RTL with the
flow of 702a54c, synthesis took 15 minutes on one thread beside the two
ECO syntheses and each later stage ran alone: the floorplan to placement stages 24, the clock
tree 23 and both global route sessions 66 on 14 threads, detailed route
3 h 12 min on 15 threads with its antenna round and extraction, and the
final stage and GDS 14 minutes (synth-frame-8 to final-frame-5,
`runs/route_frame.rst`), about 5 h 35 min from an empty build folder.
Each sign-off group
holds about 14.5 GB in the command's own process, so the full run needs
the machine's 47 GB for about two groups at a time.

Tools needed: the `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
(`PDK_ROOT`), Python 3 with NumPy, and jq. `build/` holds every generated
file.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `edf` |
| `eco/` | RTL patches of the two late changes |
| `tb/` | top-level testbench, four-state bench, scan-shift bench, unit benches (`tb/unit/`) |
| `model/` | reference model, case generator, frame schedule check |
| `tests/cases/` | bench cases generated by `model/make_cases.py` |
| `constraints/` | SDC per mode |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | floorplan check, scan-shift check, four-state run, layout picture, ECO except lists |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, implementation, integration, design review |
| `runs/` | runs table, run records, layout pictures |
