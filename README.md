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
flow runs from RTL to GDS. The full sign-off run signoff-6 on final-5 ends
`SIGNOFF OPEN`: routing, DRC, LVS, IR drop, antennas and the clock checks
pass, and setup, hold, electrical limits, throughput and cell count are
open, each listed in `signoff/pending` with its figure.

![Routed layout](runs/route.png)

*Routed layout (run final-5, 190 um channels, channel members): plane
macros in the west and east columns, fused macros F0 (top) and F1 in the
centre column, the blocked channel middles and back gaps, and logic with
fill in the hub and the south band. Made by `scripts/layout_picture.py` from
the final DEF.*

## Targets and results

The RTL is that of commit 77f8705 (frozen). The figures below come from
final-5, made on 8 threads by the flow of commit c297db9 (place-9's
placement, macro straps at 15 um, pin buffers at the macro clock pins and
buffers beside far clock sinks, the two-session ECO with sign-off's corner
capacitance, delay cells and antenna rounds): place-15, cts-6, groute-13,
route-6 and eco-4, recorded by signoff-6 (`runs/signoff.rst`,
`runs/signoff.csv`). Later commits change documents, records, the pending
list and the layout picture's script comment, and commit fa192ec changes the
clock tree stage: clock cells that the tree builder places over a macro move
to the macro edge on their loads' side before legalisation. On the same
placement that took routed setup from -1.370 ns to -0.852 ns, and after the
ECO round from -1.094 ns to -0.108 ns (hold -0.031 ns fast), eco-5 against
eco-4, flow figures with sign-off's corner capacitance, which equalled
sign-off's on final-5. That run was stopped at landing in the antenna rounds of its ECO, with no final database. It is not signed off
(`runs/route.rst`). `make signoff` now rebuilds with
the move. The bench and coverage figures come from commit 4569e4f
and later. Every run is listed in `runs/runs.csv`, and the records in
`runs/` give the causes.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function against the model | bit-exact | 10 of 10 bench runs pass; gatesim passes on both netlists | bench-4, signoff-6 | met |
| Coverage | 90% of lines and branches | 100% and 100% (11 unreachable points excluded with reasons; 99.55% and 99.14% without) | coverage-2 | met |
| Throughput, four-plane strip row | 384 / LANES = 192 cycles | 2,530 cycles | signoff-6 | open |
| LANES | 2 to 4 | 2 | bench-4 | met |
| Standard cells | 32,000 planned, 64,000 ceiling | 64,249 | place-4 | open (0.4% over the ceiling) |
| Outline (frozen) | 46% utilisation, 1.6:1 | core 3179.52 x 1988.28 um, die 3198.72 x 2010.96 um, 45.98% | place-15 | met |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 0 misses | place-15, final-5 | met |
| Global route | no overflow | 3 units over the core, none at the four mouths (448, 454, 421, 426 nets) | groute-13 | open (3 units) |
| Detailed route and ECO | no violation | 0 router violations; routing check passes | route-6, eco-4, signoff-6 | met |
| Setup, slow corner, extracted | 0 ns | -1.091 ns, 22 endpoints (5.088 ns in all); the flow's figure after eco-4 is the same | signoff-6 | open |
| Hold, all corners | 0 ns | -0.110 ns slow, -0.098 ns typical, -0.046 ns fast, one endpoint (read_data_4[9]) | signoff-6 | open |
| Slew and capacitance | SDC and Liberty limits | 67 slew misses at the slow corner (worst 1.798 ns), 2 at typical; u_mem_fused1 A_DOUT[4] and [5] 65.7 and 74.9 fF against 64 | signoff-6 | open |
| Clock pin slew, port skew | 150 ps at typical, 0.5 ns | 136.9 ps; port register skew 0.480 ns | signoff-6 | met |
| Static IR drop | 3% | VSS 0.29% (3.5 mV), VDD 0.21% | signoff-6 | met |
| Antennas | kit's ratios | no net over | signoff-6 | met |
| LVS, DRC | clean | LVS passes; DRC main deck passes (extra rules left out, as at release) | signoff-6 | met |
| Scan shift, final netlist | every chain | 8 chains, 17,835 flops | signoff-6 | met |
| Logic checks | signoff | equiv, rtl, structure, crossings, gatesim, mutants pass | signoff-6 | met |

## Closed and open

Closed: specification and interface (`doc/`), bit-exact reference model
(`model/`), the review table (`doc/design_review.rst`), RTL of every unit at
full size and its freeze, the self-checking testbench (ten runs), coverage,
the mutation check, constraints for the `func` and `shift` modes, and the
own OpenROAD stages from floorplan to GDS with eight scan chains and a
two-session ECO on the routed database. Since final-5 the clock pin slew
(136.9 ps against 150) and the antennas pass, and the flow's timing after
the ECO equals sign-off's (the ECO reads the routed parasitics with
sign-off's corner capacitance).

Open, each in `signoff/pending` with its figure: the throughput target (the
tasks of a strip run one after another, about 13 times too slow); the cell
count, 0.4% over the ceiling; setup (-1.091 ns, from one bank launched
late behind the clock gate `_233466_`, which the tree stage left on the far
side of `u_mem_fused1` from its subtree; the flow now moves such clock
cells, run eco-5 above, not yet signed off); hold (-0.110 ns on one endpoint
that the antenna rounds' reroute left); 67 slew misses on long routed nets
and diode-loaded nets and two macro output loads. The kit's DRC
extra rules are left out, as a release run leaves them out for a block of
this size: two of their six parts had not ended after 3 h on final-2 and
after 4 h on final-3 and were stopped; the other four found no marker on
final-2.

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
every result to GDS and runs outside CI: about three hours to GDS on 8
threads (place-8 to final-4), then the command: 60 minutes in signoff-4
(`-j 10`), with the DRC extra rules left out.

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
