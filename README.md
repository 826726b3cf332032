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
the ECO stage) and a sign-off run that the machine's memory ended part way
(`runs/signoff_frame.rst`). It misses setup by 11.2 ns at placement. A
rework that registers every unit's slot decodes ahead brought that to
6.5 ns; it lives on branch `rtl-timing` and is not on main, because its
mutant draw catches 25 of 30 against the 26 required
(`runs/timing_rtl.rst`).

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
(place-frame-6). The timing rework's figures come from branch
`rtl-timing` (place-frame-7 and place-frame-8, commits 38f9653 and
b0c4839). The layout figures of the previous, sequential RTL (commit
77f8705, routed database final-5, sign-off run signoff-6) are kept in
`runs/signoff.rst` and `runs/route.rst`. The hand-off views and both ECO
scripts were rehearsed on that routed database. Every run is listed in
`runs/runs.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass; the same 10 runs from three random starts and from all ones pass on the synthesised netlist | bench-frame-1, gatesim-frame-1 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 192 cycles (`row_cycles`); 192 with 12-cycle source pauses and a consumer ready 120 of 192 cycles; strip gap 0 | bench-frame-1 | met in the bench; no sign-off run |
| LANES | 2 to 4 | 2 | bench-frame-1 | met |
| Coverage | 90% of lines and branches | 99.44% and 99.34%, no exclusion | bench-frame-1 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 on main; 25 of 30, 15 of 20 on branch `rtl-timing` | ci-frame-7, mutants-rtl-timing-1 | met on main; the branch misses |
| Schedule | one access per macro and cycle, 5-cycle held path, overwrite window | `model/schedule.py`: 57 cases, 61 flow cases, eleven planted faults fail | `make check` | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 214,904 (58,936 flip-flops) | synth-frame-3 | open (3.4 times the ceiling) |
| Outline | 46% utilisation, 1.6:1, frozen at RTL freeze | core 4686.72 x 2929.50 um, die 4705.92 x 2952.18 um, derived, not frozen | place-frame-5 | open (no freeze) |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses; 58,936 of 58,936 scan flops in 8 chains | place-frame-4, ci-frame-5 | met |
| Constraints | `signoff run --early` | sdc, constrained, exceptions pass | ci-frame-5 | met |
| Placed setup, slow corner | -0.42 ns at the placed trial | -11.247 ns (11,864 failing endpoints) on main's RTL; -6.526 ns (2,246) with the timing rework of branch `rtl-timing` | place-frame-6, place-frame-8 | open |
| Clock tree | port register skew under 0.5 ns | clk insertion 6.27 to 7.13 ns, skew 0.860 ns over all registers; macro leads 0.31 to 0.53 ns | cts-frame-4 | port skew not yet measured |
| Global and detailed route | no overflow, no violation | global route overflow 1,122 over and above F1; detailed route 697 violations after 20 iterations and 1,398 after its antenna round, all inside F1's outline (mostly Metal4 shorts); about 300 nets cross F1, where the router has no vertical capacity (review row F11) | groute-frame-1, route-frame-1, groute-probe-1 | open |
| Timing, IR, DRC, LVS, antennas | as locked | final database without the ECO stage: setup -22.856 ns, hold -0.569 ns (flow's report); sign-off run ended by lack of memory after design, bench, structure, placement, equiv, coverage and crossings passed, size open and antenna failed (50 nets); a second run passed grid and wrote setup -22.856 ns (func, slow) and hold -0.758 ns before the session ended; scan shift and floorplan check pass | final-frame-1, signoff-frame-1, signoff-frame-2 | open |
| ECO 1 and ECO 2 | at most 150 cells, 1% moved, equivalent, signed off | rehearsed on final-5: ECO 1 130 cells added, 0 moved; ECO 2 42 added, 0 moved; structure, frozen, equiv and rtl pass for both; both patched frame revisions pass their 12 bench runs | eco1-2, eco2-2, bench-eco-frame-1 | open (no full sign-off run) |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | every view written and read back; model within 0.32 ns of flat timing | handoff-2 (final-5) | met on the previous RTL |
| CI time | under 25 minutes | 22 min 17 s for the landing run of b17c1db with no other job on the machine; 24 min 12 s on a fresh clone of 20d5749 beside a sign-off run | ci-landing-1, ci-frame-7 | met |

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
  frame count (`rtl/edf_frame_timer.v` there) or from the frame bus, and
  splits its wide selects, with an assertion against the old expression
  for every new register and no port moved by a cycle. Placed, that RTL
  misses by 6.5 ns with 2,246 failing endpoints against 11,864. What is
  left: the pass's paths from `frame_work_next` and `kept_drop`, a
  register that synthesis shares between level 1 and level 2 (row F12),
  and the input sequencer's path from `in_valid` (`runs/timing_rtl.rst`).
* Mutants of the rework. The branch's draw catches 25 of 30 against 26.
  The five survivors sit in logic that no run reaches (queue entries
  beyond the schedule's largest occupancy, a slot class that requests
  never leave, a carry bit that moves every plane's activity alike), so
  the branch is not merged until the bar is met with the bench as it
  stands or with a better one.
* Routing (row F11). The router gives F1 no vertical capacity, and about
  300 nets between the pass to the south and F1's north pin edge cross
  it, where detailed route shorts them against the SRAM's supply pins. F1
  in R0, detour buffers beside it and F1 beside F0 were tried and were
  worse (`runs/place_trials.rst`). The branch's netlist overflows on 5,665
  edges there after its clock tree (groute-frame-3), so this comes before
  any further detailed route.
* Size. 214,904 cells and 58,936 flip-flops against 64,000 cells and a
  register budget of about 40,600 (rows `edf:size` and `cell_count`). The
  exact latencies leave the pass and level 2 with filters that are busy in
  a small part of the frame (review row F1).
* Full pass. The clock tree stage and the ECO round repair hold only,
  because setup repair did not end its first iterations on the built tree.
  The ECO stage's detailed route did not converge at F1 and was stopped,
  so the first GDS comes from the routed database directly. A full
  sign-off run of it needs more memory than the 47 GB of this machine at
  six parallel checks; DRC, LVS, timing, power and IR of the frame RTL have
  no sign-off figure yet. The ECO stages and the hand-off have not run on
  its database, and the ECO configurations still name final-5's gates in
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
