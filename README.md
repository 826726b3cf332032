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
synthesises to 214,904 cells against the specification's ceiling of 64,000.
Its first pass reached a GDS (final stage on the routed database, without
the ECO stage), and its sign-off run has now been taken check by check
(`runs/signoff_frame.rst`). It misses setup by 11.2 ns at placement. A
rework that registers every unit's slot decodes ahead, in three rounds,
brought that to 5.7 ns; it lives on branch `rtl-timing` and is not on main,
because its mutant draw catches 24 of 30 against the 26 required
(`runs/timing_rtl.rst`). A keep-out below the fused macro F1 is in the
flow of main; it cut the nets that cross F1, but not all of them
(`runs/place_trials.rst`).

![Placed layout by unit](runs/place.png)

*Placement of the frame netlist by the current placement stage (run
place-frame-6): plane macros in the west and east columns, fused macros F0
and F1 in the centre, cells coloured by unit, and grey for the buffers and
ties, which carry no unit name. Made by `scripts/layout_picture.py --units`
from a DEF of `place.odb`.*

## Targets and results

The RTL of main is that of commit b17c1db, and its bench, coverage and
mutant figures come from commit 2e998a7 (run bench-frame-1), whose RTL is
unchanged since, and from the CI runs. The synthesis comes from commit
e6b6303 (synth-frame-3). The layout pass ran with the scripts of commit
059cef7 (place-frame-5 to route-frame-1, final-frame-1, signoff-frame-1),
and the current placement stage of commit 31c940e on the same netlist
(place-frame-6). The sign-off figures of that final database come from
signoff-frame-3, run check by check from commit 6d2bd01. The timing
rework's figures come from branch `rtl-timing` (place-frame-7 to
place-frame-9, cts-frame-6 and groute-frame-4, commits 38f9653, b0c4839
and ba8c603), with the keep-out below F1 of commit 166ec7f in the last. The layout figures of the previous, sequential RTL (commit
77f8705, routed database final-5, sign-off run signoff-6) are kept in
`runs/signoff.rst` and `runs/route.rst`. The hand-off views and both ECO
scripts were rehearsed on that routed database. Every run is listed in
`runs/runs.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass; the same 10 runs from three random starts and from all ones pass on the synthesised netlist | bench-frame-1, gatesim-frame-1 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 192 cycles (`row_cycles`); 192 with 12-cycle source pauses and a consumer ready 120 of 192 cycles; strip gap 0; the sign-off goal `strip_row_lane_cycles` reads 384 with `LANES` = 2 | bench-frame-1, signoff-frame-3 | met |
| LANES | 2 to 4 | 2 | bench-frame-1 | met |
| Coverage | 90% of lines and branches | 99.44% and 99.34%, no exclusion | bench-frame-1 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 on main; 24 of 30, 18 of 20 on branch `rtl-timing` | ci-frame-8, mutants-rtl-timing-2 | met on main; the branch misses |
| Schedule | one access per macro and cycle, 5-cycle held path, overwrite window | `model/schedule.py`: 57 cases, 61 flow cases, eleven planted faults fail | `make check` | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 214,904 (58,936 flip-flops) | synth-frame-3 | open (3.4 times the ceiling) |
| Outline | 46% utilisation, 1.6:1, frozen at RTL freeze | core 4686.72 x 2929.50 um, die 4705.92 x 2952.18 um, derived, not frozen | place-frame-5 | open (no freeze) |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses, the keep-out below F1 included; 58,936 of 58,936 scan flops in 8 chains | ci-frame-8 | met |
| Constraints | `signoff run --early` | sdc, constrained, exceptions pass | ci-frame-5 | met |
| Placed setup, slow corner | -0.42 ns at the placed trial | -11.247 ns (11,864 failing endpoints) on main's RTL; -5.689 ns (1,782) with the timing rework of branch `rtl-timing`, and -4.387 ns (1,364) for its latest commit in a trial at a placement density of 0.66 | place-frame-6, place-frame-9, place-d66-1 | open |
| Clock tree | port register skew under 0.5 ns | clk port registers within 0.322 ns of their mean (slow), pclk 0.055 ns; insertion 6.27 to 7.13 ns, skew 0.860 ns over all registers; macro leads 0.31 to 0.53 ns | signoff-frame-3, cts-frame-4 | met |
| Global and detailed route | no overflow, no violation | main's RTL: global route overflow 1,122 over and above F1; detailed route 1,398 violations after its antenna round, all inside F1's outline; sign-off finds 744 router violations and 47 shorts there (review row F11). With the keep-out below F1, the branch's global route overflows by 2,379 (1,767 over F1) against 5,665 | groute-frame-1, route-frame-1, signoff-frame-3, groute-frame-4 | open |
| Timing, IR, DRC, LVS, antennas | as locked | final database without the ECO stage, sign-off check by check: design, bench, structure, placement, equiv, coverage, crossings, grid, macros, parasitics, corners, clocks, sdc, constrained, exceptions, power (345.5 mW) and IR (0.33%) pass; slack open (setup -22.856 ns func slow, hold -0.758 ns), electrical fails (6,322 slew pins), routing open (744 violations at F1), antenna fails (50 nets), size open; DRC fails (58 markers, all at F1); the RTL check proves every output equal but 340 registers' next states differ; mutants 27 of 30 and goals (strip_row_lane_cycles 384) pass; LVS fails (one short of VDD, VSS and a signal at F1; 1,700,403 instances compared); gate-level simulation passed 40 of 40 runs on the synthesised netlist and 26 of 40 on the final one before the session's end, without a verdict | signoff-frame-1, signoff-frame-3 | open |
| ECO 1 and ECO 2 | at most 150 cells, 1% moved, equivalent, signed off | rehearsed on final-5: ECO 1 130 cells added, 0 moved; ECO 2 42 added, 0 moved; structure, frozen, equiv and rtl pass for both; both patched frame revisions pass their 12 bench runs | eco1-2, eco2-2, bench-eco-frame-1 | open (no full sign-off run) |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | every view written and read back; model within 0.32 ns of flat timing | handoff-2 (final-5) | met on the previous RTL |
| CI time | under 25 minutes | 22 min 17 s for the landing run of b17c1db with no other job on the machine; 21 min 28 s on a fresh clone of 166ec7f beside sign-off runs | ci-landing-1, ci-frame-8 | met |

## Closed and open

Closed: the specification of the frame (slot tables of every macro, memory
map, 5-cycle held path, register budget, strip gap and latency) with its
cycle-by-cycle check `model/schedule.py`; two reviews of it
(`doc/design_review.rst`, rows S1 to S5 and V1 to V9) and the findings on
its RTL (F1 to F12); the RTL of every unit to that schedule, with unit
benches in `tb/unit/` (the level 2 and output benches were fixed, review
row F10); the bench, coverage and mutants, and the gate-level simulation
of the synthesised netlist; both late changes as patches in `eco/` with
their bench cases, and the ECO stage scripts, which give equivalent
revisions on the routed database of the previous RTL; the hand-off views
and `doc/integration.rst`; CI through global placement, 22 min 17 s on its
landing run.

Open, in `signoff/pending` or below:

* Timing (review row F8). Main's RTL misses setup by 11.2 ns at
  placement. On branch `rtl-timing` every unit takes its slot decodes one
  or two cycles ahead into registers, from a copy of the free-running
  frame count or from the frame bus, splits its wide selects, and in a
  third round takes the pass's queue decisions, level 2's pick, the input
  port and the detail unit's decodes to registers, with an assertion
  against the old expression for every new register and no port moved by
  a cycle. Placed, that RTL misses by 5.7 ns with 1,782 failing endpoints
  against 11,864; the pass's in-place and finished queues after the step
  start were most of what was left, and the clock tree adds 0.88 ns of
  skew. The latest commit of the branch (8fbbef1) misses by 4.4 ns in a
  placement trial at a density of 0.66; at the flow's 0.60 its global
  placement did not converge (review row F13, `runs/timing_rtl.rst`).
* Mutants of the rework. The branch's draw catches 24 of 30 against 26.
  The survivors sit in logic that no run reaches (queue entries beyond
  the schedule's largest occupancy, a slot class that requests never
  leave, a carry bit that moves every plane's activity alike) and in two
  new terms of the rework that have not been analysed, so the branch is
  not merged until the bar is met with the bench as it stands or with a
  better one. The mutants check runs only the top-level bench, so unit
  bench cases do not count towards it.
* Routing (row F11). The router gives F1 no vertical capacity. F1 is
  written from the hub and read by the pass to the south, so some of its
  nets must round its corners. A soft keep-out below F1 is now in the
  flow and in the floorplan check: on the branch's netlist it cut the
  placed overflow from 2,270 to 253, but after the clock tree 1,767 of
  2,379 still lie over F1, from 123 nets, among them F1's captured read
  data (`runs/place_trials.rst`). F1 in R0, detour buffers, F1 beside F0
  and wider or shallower keep-outs were worse.
* Size. 214,904 cells and 58,936 flip-flops against 64,000 cells and a
  register budget of about 40,600 (rows `edf:size` and `cell_count`). The
  exact latencies leave the pass and level 2 with filters that are busy in
  a small part of the frame (review row F1).
* Full pass. The clock tree stage and the ECO round repair hold only,
  because setup repair did not end its first iterations on the built tree.
  The ECO stage's detailed route did not converge at F1 and was stopped,
  so the first GDS comes from the routed database directly. Its sign-off
  run was taken check by check to stay within the machine's 47 GB
  (`runs/signoff_frame.rst`). Slack, electrical, routing, antenna, DRC
  and LVS miss there, and the routing, DRC and LVS misses all lie at F1's
  shorts. The RTL check leaves 340 registers unproved although every
  output is proved, and size is open. The ECO stages and the hand-off have not run on its
  database, and the ECO configurations still name final-5's gates in
  their frozen exceptions.
* RTL freeze. It follows once timing is met, the layout is routed and a
  full sign-off run is recorded. The outline is then fixed in
  `flow/settings.tcl`, whose frozen figures the floorplan check holds.

## Use

| Command | What it does |
|---|---|
| `make check` | schedule check, `signoff run --only lock,design,bench,coverage,mutants`, four-state run |
| `make place` | synthesis, floorplan, scan, power grid, full placement and the floorplan check |
| `make global-place` | the same, stopped after global placement and the scan chains |
| `make ci` | the test command of CI: `make check` beside `make global-place`, then the floorplan check beside `signoff run --early` on the globally placed database |
| `make gds` | clock tree, global and detailed route, ECO repair, fill, final views and GDS |
| `make eco1`, `make eco2` | the two late changes as ECO stages on the routed database of the revision before (`flow/eco1.tcl`, `flow/eco2.tcl`), with the patched RTL of `eco/` |
| `make handoff` | GDS, netlist, abstract LEF, Liberty and SPEF per corner, SDC per mode, each read back (`BUILD=build/edf_eco2` for the ECO revision) |
| `make signoff` | everything above, the full `signoff run`, the scan-shift simulation, the four-state run, the floorplan check on the final database, and the sign-off runs of both ECO revisions |

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). Its landing run took 22 min 17 s on six threads with no other job on
the machine (`runs/ci.rst`), and synthesis is about half of that. `make signoff` rebuilds
every result to GDS and runs outside CI. For the frame RTL on 8 threads,
placement took 13 minutes, the clock tree 17, global route 12 and detailed
route 98 before its antenna round (`runs/place_frame.rst`).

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
| `scripts/` | floorplan check, scan-shift check, four-state run, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, implementation, integration, design review |
| `runs/` | runs table, run records, layout pictures |
