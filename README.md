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
the ECO stage), and its sign-off run was taken check by check
(`runs/signoff_frame.rst`). Main's RTL misses setup by 11.1 ns at
placement. A rework that registers the units' decisions ahead, in four
rounds, brought that to 3.5 ns; it lives on branch `rtl-timing` and is not
on main, because its mutant draw catches 24 of 30 against the 26 required.
No better test caught any of its six survivors, and by analysis none can
change an output, three of them shown by simulation counters only
(`runs/timing_rtl.rst`, review row F15). The placement stage of main now stops the placer where
it diverged, and gives the nets that would cross the fused macro F1 a
detour round its end; on main's netlist the global route probe fell from
595 to 107 (`runs/place_trials.rst`).

![Placed layout by unit](runs/place.png)

*Placement of main's netlist by the current placement stage (run
place-frame-18): plane macros in the west and east columns, fused macros F0
and F1 in the centre with the keep-out below F1, cells coloured by unit,
and grey for the buffers and ties, which carry no unit name. Made by
`scripts/layout_picture.py --units` from a DEF of `place.odb`.*

## Targets and results

The RTL of main is that of commit b17c1db, and its bench, coverage and
mutant figures come from commit 2e998a7 (run bench-frame-1), whose RTL is
unchanged since, and from the CI runs (ci-frame-10 on 1d66bc1). The
synthesis comes from commit e6b6303 (synth-frame-3). The layout pass ran
with the scripts of commit 059cef7 (place-frame-5 to route-frame-1,
final-frame-1, signoff-frame-1), and the current placement stage of commit
937573e on the same netlist (place-frame-18, groute-probe-11). The sign-off
figures of that final database come from signoff-frame-3, run check by
check from commit 6d2bd01, and its hand-off views from handoff-3 (commit
9c54e24). The clock tree and global route of main's netlist with the
current placement stage are cts-frame-7 and groute-frame-5. The timing
rework's figures come from branch `rtl-timing` (place-frame-7 to
place-frame-17 and cts-frame-8, groute-frame-6; the last at commit
abc0bfe). The layout
figures of the previous, sequential RTL (commit 77f8705, routed database
final-5, sign-off run signoff-6) are kept in `runs/signoff.rst` and
`runs/route.rst`; both ECO scripts were rehearsed on that routed database.
Every run is listed in `runs/runs.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass; the same 10 runs from three random starts and from all ones pass on the synthesised netlist | bench-frame-1, gatesim-frame-1 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 192 cycles (`row_cycles`); 192 with 12-cycle source pauses and a consumer ready 120 of 192 cycles; strip gap 0; the sign-off goal `strip_row_lane_cycles` reads 384 with `LANES` = 2 | bench-frame-1, signoff-frame-3 | met |
| LANES | 2 to 4 | 2 | bench-frame-1 | met |
| Coverage | 90% of lines and branches | 99.44% and 99.34%, no exclusion | bench-frame-1 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 on main; 24 of 30, 16 of 20 on branch `rtl-timing` | ci-frame-10, mutants-rtl-timing-6 | met on main; the branch misses |
| Schedule | one access per macro and cycle, 5-cycle held path, overwrite window | `model/schedule.py`: 57 cases, 61 flow cases, eleven planted faults fail | `make check` | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 214,904 (58,936 flip-flops) | synth-frame-3 | open (3.4 times the ceiling) |
| Outline | 46% utilisation, 1.6:1, frozen at RTL freeze | core 4686.72 x 2929.50 um, die 4705.92 x 2952.18 um, derived, not frozen | place-frame-5 | open (no freeze) |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses, the keep-out below F1 included; 58,936 of 58,936 scan flops in 8 chains | ci-frame-10, place-frame-18 | met |
| Constraints | `signoff run --early` | sdc, constrained, exceptions pass | ci-frame-9 | met |
| Placed setup, slow corner | -0.42 ns at the placed trial | -11.118 ns (11,853 failing endpoints) on main's RTL; -3.495 ns (507, 366 below the gate) with the fourth round of the timing rework on branch `rtl-timing`, -3.688 ns after its clock tree | place-frame-18, place-frame-17, cts-frame-8 | open |
| Clock tree | port register skew under 0.5 ns | clk port registers within 0.322 ns of their mean (slow), pclk 0.055 ns; insertion 6.27 to 7.13 ns, skew 0.860 ns over all registers; macro leads 0.31 to 0.53 ns | signoff-frame-3, cts-frame-4 | met |
| Global and detailed route | no overflow, no violation | main's first pass: global route overflow 1,122 over and above F1; detailed route 1,398 violations after its antenna round, all inside F1's outline; sign-off finds 744 router violations and 47 shorts there (review row F11). With the keep-out and the detours, main's netlist overflows by 107 (39 at capacity 0) in the probe of the placement, against 595 before, and by 531 after the clock tree, against 1,122; the branch's netlist by 679 and 2,126, all around F1 | groute-frame-1, route-frame-1, signoff-frame-3, groute-probe-11, groute-frame-5, groute-probe-10, groute-frame-6 | open |
| Timing, IR, DRC, LVS, antennas | as locked | final database without the ECO stage, sign-off check by check: design, bench, structure, placement, equiv, coverage, crossings, grid, macros, parasitics, corners, clocks, sdc, constrained, exceptions, power (345.5 mW) and IR (0.33%) pass; slack open (setup -22.856 ns func slow, hold -0.758 ns), electrical fails (6,322 slew pins), routing open (744 violations at F1), antenna fails (50 nets), size open; DRC fails (58 markers, all at F1); the RTL check proves every output equal but 340 registers' next states differ; mutants 27 of 30 and goals (strip_row_lane_cycles 384) pass; LVS fails (one short of VDD, VSS and a signal at F1; 1,700,403 instances compared); gate-level simulation passed 40 of 40 runs on the synthesised netlist and 26 of 40 on the final one before the session's end, without a verdict | signoff-frame-1, signoff-frame-3 | open |
| ECO 1 and ECO 2 | at most 150 cells, 1% moved, equivalent, signed off | rehearsed on final-5: ECO 1 130 cells added, 0 moved; ECO 2 42 added, 0 moved; structure, frozen, equiv and rtl pass for both; both patched frame revisions pass their 12 bench runs. On the frame database ECO 1 changes 104 registers of the selector and numbers about 840 new cells before repair; none of its three runs reached the detailed route (`runs/eco_revisions.rst`) | eco1-2, eco2-2, bench-eco-frame-1, eco1-frame-1 to -3 | open (no full sign-off run) |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | every view of the frame database written and read back with no miss; the model reads input setup 0.537 ns and input hold 0.325 ns better than flat timing at the slow corner; the frame database itself misses input setup in flat timing | handoff-3 | views met; timing open |
| CI time | under 25 minutes | 17 min 48 s on a fresh clone of 1d66bc1 on an idle machine; 26 min 58 s on fb11eb4 beside an ECO stage and a placement | ci-frame-10, ci-frame-9 | met on an idle machine |

## Closed and open

Closed: the specification of the frame (slot tables of every macro, memory
map, 5-cycle held path, register budget, strip gap and latency) with its
cycle-by-cycle check `model/schedule.py`; two reviews of it
(`doc/design_review.rst`, rows S1 to S5 and V1 to V9) and the findings on
its RTL (F1 to F15); the RTL of every unit to that schedule, with unit
benches in `tb/unit/`; the bench, coverage and mutants, and the gate-level
simulation of the synthesised netlist; both late changes as patches in
`eco/` with their bench cases, and the ECO stage scripts, which give
equivalent revisions on the routed database of the previous RTL; the
hand-off views, read back on the frame database too, and
`doc/integration.rst`; CI through global placement.

Open, in `signoff/pending` or below:

* Timing (review row F8). Main's RTL misses setup by 11.1 ns at
  placement. On branch `rtl-timing` four rounds took the units' slot
  decodes, queue decisions and wide selects to registers a cycle or two
  ahead, with an assertion against the old expression for every new
  register and no port moved by a cycle. Placed, that RTL misses by
  3.5 ns with 507 failing endpoints against 11,853, 366 of them below the
  gate. The frame counter's fanout into the pass and input units, the
  pass's take and `wait_count` paths remain, and the clock tree adds
  about 0.9 ns of skew (`runs/timing_rtl.rst`).
* Mutants of the rework (row F15). The branch's draw catches 24 of 30
  against 26. None of its six survivors could be caught by a better test,
  and worked through the RTL and the model none can change an output: a
  carry bit that two 10-bit magnitudes cannot reach together, a pop and a
  slot class that the schedule makes redundant, and three terms of the
  pass that need a queue occupancy or spacing the schedule never reaches.
  The command proved two others equivalent but left these undecided. So
  the branch is not merged. Its ten bench runs also take 55 s in all on a
  loaded machine, over the 40 s that the command asks of a bench.
* Routing (row F11). F1 leaves no vertical track below Metal5, and its
  partners lie on both sides of it. The keep-out below F1 and the new
  detour buffers at its ends brought the global route probe of main's
  placed netlist from 595 to 107, and its global route after the clock
  tree from 1,122 to 531. On the branch's netlist the same stages leave
  2,126 after the tree. What is left lies at F1's ends and pin edge. No
  detailed route has been run with them.
* Placer (row F13). The placer diverged at an overflow of about 0.2 on
  every frame netlist, for a cause not found. It is now stopped there at a
  density of 0.66, and legalisation takes the rest.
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
  output is proved, and size is open.
* ECO revisions on the frame database (row F16). The hand-off views are
  written and read back. ECO 1 changes the next state of 104 registers of
  the selector, since both compares feed its best-value queues straight,
  and its new cells are numbered up to 837 before repair, against a goal
  of 150. Its first run stopped in the repair of the new nets (fixed), the
  second in trial sizing that takes about 12 minutes a register there, and
  the third, with the resizer's repair of each endpoint, ended in a
  segmentation fault; the stage keeps the trial sizing. ECO 2, the
  revisions' sign-off and their frozen exceptions for the frame database
  are still to come (`runs/eco_revisions.rst`).
* CI time. 17 min 48 s on an idle machine, but 26 min 58 s beside an ECO
  stage and a placement.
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
it). Its last rehearsal took 17 min 48 s on six threads with no other job
on the machine, and 26 min 58 s beside other jobs (`runs/ci.rst`);
synthesis is about half of that. `make signoff` rebuilds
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
