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

The design is **not signed off**. The RTL is frozen (commit 77f8705) and the
flow runs from RTL to GDS. The recorded full sign-off run (signoff-2) ends
`SIGNOFF OPEN`: every failing check is listed in `signoff/pending` with its
figure.

![Routed layout](runs/route.png)

*Routed layout (run final-3, 190 um channels): plane macros in the west and
east columns, fused macros F0 (top) and F1 in the centre column, the blocked
channel middles and back gaps, and logic with fill in the hub and the south
band. Made by `scripts/layout_picture.py` from the final DEF.*

## Targets and results

The RTL is that of commit 77f8705 (frozen). Two routed databases exist:

- final-2: 150 um channels, route-2 and one ECO round (flow of commit
  17148c4). The recorded full sign-off run signoff-2 (commit 9b134c8,
  `runs/signoff.rst`, `runs/signoff.csv`) ran on it.
- final-3: the flow as it stands (190 um channels, rail feeds inside the
  channels, macro clock taps at the tapped net's driver; commit aedf2ce),
  with ir, clocks and electrical checked (signoff-3).

The bench and coverage figures come from commit 4569e4f and later. Every
run is listed in `runs/runs.csv`, and the records in `runs/` give the causes.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass; gatesim passes on both netlists | bench-4, signoff-2 | met |
| Coverage | 90% of lines and branches | 100% and 100% (11 unreachable points excluded with reasons; 99.55% and 99.14% without) | coverage-2 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 2,530 cycles | signoff-2 | open |
| LANES | 2 to 4 | 2 | bench-4 | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 64,249 | place-4 | open (0.4% over the ceiling) |
| Outline (frozen) | 46% utilisation, 1.6:1 | core 3179.52 x 1988.28 um, die 3198.72 x 2010.96 um, 45.98% | place-4 | met |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses | final-2, groute-9 | met |
| Global route | no overflow | 787 at 150 um channels; 38 at 190 um (1 at a mouth) | groute-8, groute-9 | open |
| Detailed route and ECO | no violation | final-2: 7 shorts over the P1 macros; final-3: 1 short | eco-1, final-3 | open |
| Setup, slow corner, extracted | 0 ns | final-2: -1.490 ns, 20 endpoints; final-3 flow report: -2.749 ns | signoff-2, final-3 | open |
| Hold, fast and slow corners | 0 ns | -0.0045 ns fast, one endpoint | signoff-2 | open |
| Clock pin slew, port skew | 150 ps at typical, 0.5 ns | final-2: 626.5 ps on 106 pins, 0.516 ns; final-3: 507.6 ps on 93 pins, 0.763 ns | signoff-2, signoff-3 | open |
| Static IR drop | 3% | final-2: VDD 5.20%, VSS 4.51%; final-3: VDD 0.30%, VSS 0.39% | signoff-2, signoff-3 | met on final-3 |
| LVS, DRC | clean | final-2: 1 short; DRC main deck and four of six extra-rule parts clean, two parts stopped unfinished | signoff-2 | open |
| Scan shift, final netlist | every chain | 8 chains, 17,835 flops | signoff-2 | met |
| Logic checks | signoff | equiv, rtl, structure, crossings, gatesim pass | signoff-2 | met |

## Closed and open

Closed: specification and interface (`doc/`), bit-exact reference model
(`model/`), the review table (`doc/design_review.rst`), RTL of every unit at
full size and its freeze, the self-checking testbench (ten runs), coverage,
the mutation check, constraints for the `func` and `shift` modes, and the
own OpenROAD stages from floorplan to GDS with eight scan chains and an ECO
round on the routed database. The recorded run signoff-2 passed lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, parasitics, corners, sdc,
constrained and exceptions. The channel rail feeds closed the IR drop
(final-3).

Open, each in `signoff/pending` with its figure: the throughput target (the
tasks of a strip run one after another, about 13 times too slow); the cell
count, 0.4% over the ceiling; setup, slew and capacitance on the routed
database, where the channel bands take logic of other channels whose nets
detour round the mouths (fences were tried in place-5 and place-6 and are
not in the flow); clock pin slew and port register skew; 43 antenna nets
after the ECO round's reroute, which has no antenna repair; the router's
shorts and the LVS short; DRC, whose extra-rule parts 0 and 4 had not ended
after 3 h 11 min and were stopped; and the two late changes.

## Use

| Command | What it does |
|---|---|
| `make check` | schedule check, `signoff run --only lock,design,bench,coverage,mutants`, four-state run |
| `make place` | synthesis, floorplan, scan, power grid, placement and the floorplan check |
| `make ci` | the test command of CI: `make check`, `make place`, `signoff run --early` |
| `make gds` | clock tree, global and detailed route, ECO repair, fill, final views and GDS |
| `make signoff` | everything above, the full `signoff run`, then the scan-shift simulation, the four-state run and the floorplan check on the final database |

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). It takes about 40 minutes on eight threads. `make signoff` rebuilds
every result to GDS and runs outside CI: about three hours to GDS and, in
signoff-2, 3 h 35 min for the command, most of it in the DRC extra rules.

Tools needed: the `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
(`PDK_ROOT`), Python 3 with NumPy, and jq. `build/` holds every generated
file.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `edf` |
| `tb/` | top-level testbench, four-state bench, scan-shift bench |
| `model/` | reference model, case generator, task schedule check |
| `tests/cases/` | bench cases generated by `model/make_cases.py` |
| `constraints/` | SDC per mode |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | floorplan check, scan-shift check, four-state run, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, implementation, design review |
| `runs/` | runs table, run records, layout pictures |
