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
flow runs from RTL to GDS, but the routed run is the first one, and it
misses several targets. Every miss is listed in `signoff/pending` with its
figure.

![Routed layout](runs/route.png)

*Routed layout (run final-1): plane macros in the west and east columns,
fused macros F0 (top) and F1 in the centre column, the blocked channel
middles and back gaps, and logic with fill in the hub and the south band.*

## Targets and results

The RTL is that of commit 77f8705 (frozen). The routed figures come from
the flow of commit 600b20f (runs place-4, cts-3, groute-8, route-1,
final-1) and the sign-off run signoff-1 on it; the bench and coverage
figures from commit 4569e4f and later. Every run is listed in
`runs/runs.csv`, and the records in `runs/` give the causes.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass | bench-4 | met |
| Coverage | 90% of lines and branches | 100% and 100% (11 unreachable points excluded with reasons; 99.55% and 99.14% without) | coverage-2 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 2,530 cycles | bench-4 | open |
| LANES | 2 to 4 | 2 | bench-4 | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 64,249 | place-4 | open (0.4% over the ceiling) |
| Outline (frozen) | 46% utilisation, 1.6:1 | core 3179.52 x 1988.28 um, die 3198.72 x 2010.96 um, 45.98% | place-4 | met |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses | place-4 | met |
| Placed timing, slow corner | 8.333 ns | WNS +0.044 ns | place-4 | met |
| Clock tree | fanout 8, macros 0.5 ns early | setup +0.101 ns, hold +0.042 ns after repair; clk skew 0.775 ns | cts-3 | met at the tree |
| Global route | no overflow | 787 (mouths P1 29, P3 28) | groute-7 | open |
| Detailed route | no violation | 114 (at the P1 mouth), 10 antenna nets | route-1 | open |
| Setup, slow corner, extracted | 0 ns | WNS -1.526 ns, 133 endpoints | signoff-1 | open (no ECO round yet) |
| Hold, fast and slow corners | 0 ns | -0.191 ns fast, -0.243 ns slow | signoff-1 | open (no ECO round yet) |
| Static IR drop | 3% | VDD 5.11%, VSS 4.52% | signoff-1 | open |
| Scan shift, final netlist | every chain | 8 chains, 17,835 flops, no miss | final-1 | met |
| Logic checks | signoff | equiv, structure, crossings, gatesim pass | signoff-1 | met |

## Closed and open

Closed: specification and interface (`doc/`), bit-exact reference model
(`model/`), the review table (`doc/design_review.rst`), RTL of every unit at
full size and its freeze, the self-checking testbench (ten runs), coverage,
the mutation check, constraints for the `func` and `shift` modes, and the
own OpenROAD stages from floorplan to GDS with eight scan chains.

Open, each in `signoff/pending` with its figure: the throughput target (the
tasks of a strip run one after another, about 13 times too slow); the cell
count, 0.4% over the ceiling; global-route overflow at the P1 and P3 channel
mouths and the 114 router violations there; setup, hold, slew and
capacitance on the routed database, which has had no ECO round yet; clock
pin slew behind the macro taps and port register skew; IR drop at the east
column; and the two late changes. The first full sign-off run
(signoff-1: `make signoff SIGNOFF_FLAGS=--record` on the final-1 database)
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, parasitics, corners,
sdc, constrained and exceptions in substance; its report and the open
checks are summarised in `runs/signoff.rst`. The ECO stage of that run
extracted before writing its database, which dropped the router's patch
wires (19,307 min-area markers); the flow now keeps them, and the next run
will show it.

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
every result to GDS and runs outside CI (about four hours).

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
