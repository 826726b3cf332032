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
The flow has placed it only as CI does (global placement). No clock tree,
routing or full sign-off run exists for it yet.

![Placed layout by unit](runs/place.png)

*Global placement of the frame RTL (run ci-frame-1, CI's placement, neither
timing nor routability driven): plane macros in the west and east columns,
fused macros F0 and F1 in the centre, cells coloured by unit. Made by
`scripts/layout_picture.py --units` from a DEF of `global_place.odb`.*

## Targets and results

The RTL figures come from commit 2e998a7 (run bench-frame-1) and the
syntheses from commit e6b6303, whose RTL equals it (synth-frame-3,
ci-frame-2). The layout figures of the previous, sequential RTL (commit
77f8705, routed database final-5, sign-off run signoff-6) are kept in
`runs/signoff.rst` and `runs/route.rst`. The hand-off views and both ECO
scripts were rehearsed on that routed database, because the frame RTL has
none yet. Every run is listed in `runs/runs.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass | bench-frame-1 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 192 cycles (`row_cycles`); 192 with 12-cycle source pauses and a consumer ready 120 of 192 cycles; strip gap 0 | bench-frame-1 | met |
| LANES | 2 to 4 | 2 | bench-frame-1 | met |
| Coverage | 90% of lines and branches | 99.44% and 99.34%, no exclusion | bench-frame-1 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | bench-frame-1 | met |
| Schedule | one access per macro and cycle, 5-cycle held path, overwrite window | `model/schedule.py`: 57 cases, 61 flow cases, ten planted faults fail | `make check` | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 214,904 (58,936 flip-flops) | synth-frame-3 | open (3.4 times the ceiling) |
| Outline | 46% utilisation, 1.6:1, frozen at RTL freeze | core 4686.72 x 2929.50 um, die 4705.92 x 2952.18 um, derived, not frozen | ci-frame-2 | open (no freeze) |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses on the global placement | ci-frame-2 | met |
| Constraints | `signoff run --early` | sdc, constrained, exceptions pass | ci-frame-2 | met |
| Placed setup, slow corner | -0.42 ns at the placed trial | not measured: the full placement had not ended | place-frame-1 | open |
| Clock tree, routing, timing, IR, DRC, LVS | as locked | not run on the frame RTL | | open |
| ECO 1 and ECO 2 | at most 150 cells, 1% moved, equivalent, signed off | rehearsed on final-5: ECO 1 130 cells added, 0 moved, equivalent; ECO 2 41 added, 0 moved, equivalence fails on the clip flag's copied cone; both patched frame revisions pass their 12 bench runs | eco1-1, eco2-1, bench-eco-frame-1 | open |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | every view written and read back; model within 0.32 ns of flat timing | handoff-2 (final-5) | met on the previous RTL |
| CI time | under 25 minutes | 22 min 57 s on 6 threads, beside other jobs (35 min 26 s before, ci-frame-3) | ci-frame-4 | met |

## Closed and open

Closed: the specification of the frame (slot tables of every macro, memory
map, 5-cycle held path, register budget, strip gap and latency) with its
cycle-by-cycle check `model/schedule.py`, two reviews of it
(`doc/design_review.rst`, rows S1 to S5 and V1 to V9) and the findings on
its RTL (F1 to F7); the RTL of every unit to that schedule, with unit
benches in `tb/unit/` against the schedule's access trace and the model;
the bench with the throughput, pause, back-pressure, height and
one-plane cases; coverage and mutants; both late changes as patches in
`eco/` with their bench cases, which pass on the frame RTL in both
revisions (bench-eco-frame-1); the ECO stage scripts and their sign-off
configurations; the hand-off views and `doc/integration.rst`; CI through
global placement.

Open, in `signoff/pending` or below:

* Size. 214,904 cells and 58,936 flip-flops against 64,000 cells and a
  register budget of about 40,600. The exact latencies of the schedule
  leave the pass and level 2 with filters that are busy in a small part of
  the frame. Sharing them needs a revised latency table checked by
  `model/schedule.py` first (specification, section Size). The
  specification's ceiling of 64,000 was set before the frame schedule
  existed and is below the frame's own register budget.
* Layout. The full placement of the first netlist did not converge in the
  time it had (place-frame-1), so the placed-slack gate, the clock tree,
  routing, the ECOs on the frame's database and the full sign-off run are
  still to come. `make signoff` will build them.
* RTL freeze. It follows once the size is settled, the layout is routed and
  a full sign-off run is recorded. The outline is then fixed in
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
it). It took 23 minutes on six threads for the frame RTL, beside other
jobs (`runs/ci.rst`), and synthesis is half of that. `make signoff` rebuilds every result to GDS and runs
outside CI. For the sequential RTL it took about three hours to GDS on 8
threads and 60 minutes for the command. The frame RTL is about three times
larger, and its full placement had not ended in the time it had
(place-frame-1).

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
