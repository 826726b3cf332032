run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,result
bench-1,4e27f72,bench,,,,,,,9 of 10 runs pass; core_reset loses a strip report
early-1,4e27f72,early,,,,,,,sdc fails: scan ports and shift mode without budgets
place-1,4e27f72,place,0.213,0.000,,,,3263367,placed; ideal clocks; RTL before the per-task read valid
bench-2,77f8705,bench,,,,,,,10 of 10 runs pass; row_cycles 2530
mutants-1,77f8705,mutants,,,,,,,pass with 6 survivors
early-2,8604176,early,,,,,,,sdc constrained exceptions pass (on the place-1 database)
place-2,77f8705,place,-0.219,-0.812,,,,3266497,placed; ideal clocks; 64249 cells; 4 failing endpoints in u_detail
bench-3,24bf5e5,bench,,,,,,,10 of 10 runs pass with the extremes case
mutants-2,24bf5e5,mutants,,,,,,,pass: 46 of 50 caught; 4 survivors not observable at the ports
cts-1,a8b7834,cts,0.127,0.000,0.016,,,3465205,on the place-1 database; hold at the fast corner; 0.74 ns skew
groute-1,a8b7834,groute,-0.845,-17.087,-0.344,10073,,,shortened variant (10 iterations); mouths 0 to 4; overflow over the macro columns
coverage-1,933e0d9,coverage,,,,,,,lines 99.3% branches 98.8% (2657 of 2675 lines; 1261 of 1276 branches)
place-3,1a2edf6,place,0.123,0.000,,,,3266566,placed; back gaps blocked; 78592 instances; floorplan check 0 misses
cts-2,1a2edf6,cts,0.112,0.000,0.048,,,3462423,"on place-3; clk skew 0.896 ns, insertion 3.71 to 4.61 ns; macro leads 0.49 to 0.61 ns"
groute-2,1a2edf6,groute,,,,,,,stopped after 70 min: the router dropped the clock nets' non-default rule one net at a time with ten extra iterations each
groute-3,7033e83,groute,,,,5524,,,quick variant (10 iterations) on cts-2; mouths P0 0 P1 25 P2 0 P3 17; 4028 on zero-capacity edges over the P1 and P3 macros
place-4,be3479a,place,0.044,0.000,,,,3266497,placed; channel middles and back gaps blocked; 78590 instances; floorplan check 0 misses
cts-3,be3479a,cts,0.101,0.000,0.042,,,3467139,"on place-4; clk skew 0.775 ns, insertion 3.63 to 4.41 ns"
groute-4,5606b70,groute,,,,2158,,,timing-driven 50 iterations on cts-3 (35 min); mouths P1 34 P3 37; stopped in antenna repair
groute-5,5606b70,groute,,,,787,,,quick variant (10 plain iterations) on cts-3; mouths P1 29 P3 28; overflow at the east ends of the P1 and P3 channels
groute-6,c88ff75,groute,,,,1492,,,region adjustments of 0.15 on Metal2/Metal3 under the hard blockages: Metal3 capacity fell (766248 to 750877) and overflow rose; reverted
groute-7,c6f2d49,groute,,,,787,,,plain 10 iterations on cts-3 as committed; mouths P1 29 P3 28; stopped in the first antenna round (rerouting 729 nets for over 10 minutes)
early-3,6ae874d,early,,,,,,,sdc constrained exceptions pass on place-4
groute-8,b51a187,groute,-0.459,-11.295,-0.566,787,,,plain 10 iterations on cts-3; mouths P1 29 P3 28; antennas counted only; GR-parasitic timing
route-1,b3ae82b,route,,,,,114,,20 iterations on 12 threads; 91 shorts 22 spacing 1 cut spacing at the west P1 mouth; one antenna round (516 diodes); 10 antenna nets left
final-1,6ae874d,final,-1.081,-8.318,-0.206,,114,3477622,ECO_ROUNDS=0; extracted (OpenRCX); worst path in_valid to a clock gate through a nand2_1 with 0.295 pF
scan-shift-1,600b20f,scan,,,,,,,final-1 netlist: 8 chains 17835 flops traced and shifted with no miss
signoff-1,600b20f,signoff,-1.526,,-0.243,,,,full run on final-1 (no ECO round); see runs/signoff.rst
route-2,4c12a0e,route,,,,,114,,route-1 repeated with route.spef written after the database (10 threads); same 114 violations at the west P1 mouth
eco-1,17148c4,eco,-0.841,-37.506,0.023,,7,,ECO round on route-2: repair_design (setup -1.081 to -0.346 ns) then setup and hold repair; 1607 nets rerouted; 7 shorts on Metal5 over the P1 macros
final-2,17148c4,final,-0.841,-37.506,0.023,,7,3485553,final database of eco-1; hold -0.021 ns at the slow corner
signoff-2,9b134c8,signoff,-1.490,,-0.005,,,,full run with --record on final-2; see runs/signoff.rst
groute-9,68086bd,groute,-3.824,-26.678,-0.738,38,,,190 um channels and channel rail feeds; mouths P0 0 P1 1 P2 0 P3 0 (329 548 355 466 nets); long nets between the P0 and P1 channel bands
route-3,68086bd,route,,,,,4,,on groute-9 (5 threads); 4 markers of one short of u_mem_plane0_b's macro clock net to VDD on Metal4; 15 antenna nets after one round
final-3,aedf2ce,final,-2.749,-83.636,-0.013,,1,3508117,ECO round on route-3 (routed setup -3.726 ns; after repair_design -0.654 ns); 4002 nets rerouted; 1 short
signoff-3,4a86ca6,signoff,,,,,,,--only ir clocks electrical on final-3: IR drop VDD 0.30% VSS 0.39% (pass); clock pin slew 507.6 ps on 93 pins; port skew 0.763 ns; 430 slew and 9 capacitance misses at the slow corner
place-5,4a86ca6,place,0.206,0.000,,,,3267252,uncommitted trial on 4a86ca6: channel bands as exclusive dbRegions filled by dbRegion addInst; global placement identical to that of groute-9 (no effect)
place-6,4a86ca6,place,,,,,,,uncommitted trial on 4a86ca6: the same bands filled through dbGroup (334 to 341 cells each); the placer honoured them and stopped with GPL-0307 (divergence)
place-7,d4930e7,place,-4.252,-277.662,,,,3295582,channel members fixed at mouth proxies with the bands blocked during global placement; placer's buffers discarded (-keep_resize_below_overflow 0); repair_design built sg13g2_buf_1 fanout trees in u_detail; stopped
place-8,d7a11a4,place,-0.146,-0.397,,,,3276790,channel members as in place-7 with the placer's buffers kept; 334 members a channel; ties grouped by macro; floorplan check 0 misses
cts-4,d7a11a4,cts,0.084,0.000,0.048,,,3468973,on place-8; clk skew 0.744 ns; macro leads 0.40 to 0.54 ns
groute-10,d7a11a4,groute,-0.671,-18.068,-0.910,3,,,on cts-4; mouths P0 0 P1 0 P2 0 P3 0 (446 450 422 429 nets); 304 antenna nets before repair
eco-2,d4930e7,eco,-2.420,-63.467,-0.030,,,,ECO round with antenna repair after the reroute on route-3 (final-3's route): 79 antenna nets after the reroute and 3 after one repair round; not used further
place-9,d7a11a4,place,-0.105,-0.128,,,,3276886,uncommitted trial on d7a11a4: place-8 with macro straps at an offset of 15 um (settings.tcl)
route-4,d7a11a4,route,,,,,0,,on groute-10 (8 threads); 0 router violations after one antenna round; 18 antenna nets left
eco-3,d7a11a4,eco,-0.662,-6.927,-0.047,,0,,"ECO round on route-4 (routed setup -0.008 ns, hold -0.286 ns fast); 1265 nets rerouted; antenna repair after the reroute (74 nets to 12); 0 router violations; flow's worst paths are scan_en to pclk clock gates, which sign-off holds constant"
final-4,d7a11a4,final,-0.662,-6.927,-0.047,,0,3483851,final database of eco-3
groute-11,d7a11a4,groute,-0.741,-18.670,-0.439,3,,,uncommitted trial: place-9 (macro straps at an offset of 15 um) after its clock tree; mouths 447 454 421 426 nets with no overflow
route-5,d7a11a4,route,,,,,0,,uncommitted trial on groute-11 (5 threads): 0 router violations after one antenna round; not taken further
drc-4,f5cb286,signoff,,,,,,,--only drc on final-3 with the extra rules: main deck and extra parts 1 2 5 no marker; parts 0 3 4 unfinished after 4 h (part 3 started late) and stopped
signoff-4,f1e5e96,signoff,-0.362,,-0.065,,0,,full run on final-4: SIGNOFF FAIL only on the stale pending rows of routing drc and lvs (each passed its check); see runs/signoff.rst
scan-shift-2,f1e5e96,scan,,,,,,,final-4 netlist: 8 chains 17835 flops traced and shifted with no miss; four-state run 680 checks pass; floorplan check on final.odb 0 misses
signoff-5,0e3e4f0,signoff,-0.362,,-0.065,,0,,full run with --record on final-4: SIGNOFF OPEN (24 pass; antenna slack clocks electrical goals open); see runs/signoff.rst
place-10,27d3277,place,-2.440,-265.751,,,,3304061,place-8's flow with scan_en given one pclk period toward pclk and macro straps at 15 um (8 threads); placer buffers left at the proxies: read_capture[56] of u_mem_plane3_b reached through place26142 2.3 mm away behind 8 repair buffers
cts-5,27d3277,cts,-1.139,-58.853,0.048,,,3525227,on place-10; 74 clock pins over 150 ps at the slow corner before routing (read capture flops on tree nets driven from up to 1.08 mm away; macro clock pins driven over up to 1.35 mm)
groute-12,27d3277,groute,-1.427,-44.924,-0.450,10970,,,on cts-5; mouths P0 29 P1 18 P2 36 P3 21 (603 599 588 584 nets); stopped in detailed route
cts-5b,55203e2,cts,-1.010,-50.976,0.048,,,3533509,trial on place-10 (4 threads): pin buffer at each macro clock pin (leads 0.343 to 0.527 ns) and 678 buffers beside far sinks; 2 clock pins over 150 ps at the slow corner before routing (74 in cts-5); an earlier trial with taps limited to 200 um gave leads down to -0.321 ns
place-11,0612696,place,,,,,,,"placer buffers on every net of a member or macro removed after the move (1847, wide fanout trees included): repair_design had not passed its first 6400 nets after 15 min; stopped"
place-12,31a01c9,place,,,,,,,placer buffers removed only between nets of at most 16 pins (1543): remove_buffers reported 20606 buffers removed in its first call and repair_design had not passed its first 6400 nets after 10 min; stopped
place-13,72c5cfd,place,,,,,,,the same 1543 buffers bypassed through odb: repair_design again did not pass its first 6400 nets in 6 min (the timer in ReduceToPi::reducePiDfs); stopped
place-14,3eb3fe1,place,,,,,,,"the 1847 placer buffers on member nets moved to the mean of their pins instead: repair_design again did not pass its first 6400 nets in 12 min (parasitic estimation of one net, memory unchanged); stopped; the flow went back to place-9's placement"
place-15,c297db9,place,-0.105,-0.128,,,,3276886,place-9's flow and settings on this machine (8 threads): the same figures as place-9
cts-6,c297db9,cts,0.104,0.000,0.050,,,3469595,on place-15: pin buffer at each macro clock pin (leads 0.393 to 0.527 ns) and 301 buffers beside far sinks; clk skew 0.808 ns (slow); no clock pin over 150 ps at the slow corner before routing (max 0.138 ns)
groute-13,c297db9,groute,-0.760,-24.955,-0.572,3,,,on cts-6; mouths P0 0 P1 0 P2 0 P3 0 (448 454 421 426 nets)
route-6,c297db9,route,,,,,0,,on groute-13 (8 threads): 0 router violations; one antenna round took 316 antenna nets to 13
eco-4,c297db9,eco,-1.091,-5.089,-0.046,,0,,two sessions on route-6 with corner capacitance 1.12 slow and 0.88 fast: routed setup -1.370 ns hold -0.437 ns fast -1.159 ns slow; round: 2378 nets rerouted to setup -1.094 ns hold -0.017 ns; finish: 22 slew buffers and 70 resized; 6 delay cells (hold to 0.062 ns or more); 238 nets rerouted; antennas 96 then 9 then 0 in two rounds; after it hold -0.046 ns fast and -0.110 ns slow; flow's worst setup path launched behind clock gate _233466_ (1.207 ns on its routed output net)
final-5,c297db9,final,-1.091,-5.089,-0.046,,0,3492092,final database of eco-4
cts-7,c297db9,cts,0.104,0.000,0.050,,,3469595,"uncommitted trial on c297db9 and place-15 (7 threads): clock gates with a load over 100 um away moved to the mean of their loads after the tree is built; none moved, the same figures as cts-6; stopped"
cts-8,fa192ec,cts,0.102,0.000,0.049,,,3469614,on place-15 (4 threads): 406 clock cells placed over macros by the tree builder moved to their loads' side before legalisation; 295 far-sink buffers
groute-14,fa192ec,groute,-0.747,-22.233,-0.201,3,,,on cts-8; mouths P0 0 P1 0 P2 0 P3 0 (447 451 421 426 nets)
route-7,fa192ec,route,,,,,0,,on groute-14 (4 threads): 0 router violations; 12 antenna nets after one round
eco-5,fa192ec,eco,-0.108,-0.369,-0.031,,0,,"on route-7 (4 threads): routed setup -0.852 ns hold -0.181 ns fast -0.481 ns slow; round: 2020 nets rerouted to setup -0.108 ns hold -0.031 ns fast 0.034 ns slow; finish: 8 delay cells, 242 nets rerouted with 0 router violations, antenna rounds 71 then 10 then 1 net; stopped in the third antenna round at landing (no final database)"
handoff-1,9e0a398,handoff,-1.091,,-0.046,,,,views of final-5 (copied) on 3 threads: every view written and read back with 0 misses in 16 min 56 s after a first attempt stopped in the flat read-back (STA-0100); model minus flat at slow: input setup +0.316 hold +0.223 ns; output setup -0.048 hold +0.045 ns; flat equals signoff-6 at every corner
handoff-2,98f955e,handoff,-1.091,,-0.046,,,,clean rerun of make handoff from an empty hand-off folder (3 threads): same views and figures; 0 misses; 6 min 34 s
ci-2,9e0a398,ci,,,,,,,steps of make ci timed one at a time on 4 threads: 1599 s in all (port buffers and repair_design after global placement 752 s)
ci-3,1a90955,ci,,,,,,,.ci/run on a clone with an empty HOME (4 threads): passed in 694 s; check beside the layout part stopped after global placement
synth-frame-1,4493079,synth,,,,,,9342255,first synthesis of the frame RTL (8 threads): 254441 cells without buffers and ties; 539048 with them; 67794 flip-flops; 14 min 30 s
ci-frame-1,c2cbfd6,ci,,,,,,,make ci on the frame RTL (4 threads): 1454 s; bench fails backpressure (a pass step after an idle frame) and mutants fail their baseline (a Yosys part-select with a negative base); floorplan check 2 misses (outline of the old RTL still frozen); 223234 instances after global placement
place-frame-1,bf3a126,place,,,,,,,full placement of synth-frame-1 (8 threads): timing and routability driven global placement held overflow at 0.21 for over 2000 iterations; repair_design on 306405 nets had not ended at landing
synth-frame-3,e6b6303,synth,,,,,,8175447,frame RTL after the level 2 and pass area passes (4 threads): 214904 cells without buffers and ties; 447198 with them; 58936 flip-flops
ci-frame-2,d229995,ci,,,,,,,make ci-layout on synth-frame-3 (4 threads): 1829 s; floorplan check 0 misses (core 4686.72 x 2929.50 um not frozen); early run passes sdc constrained exceptions; 222208 instances
bench-frame-1,2e998a7,bench,,,,,,,signoff --only design bench coverage mutants on the frame RTL: 10 runs pass; row_cycles 192; strip_gap_cycles 0; paused_row_cycles 192; lines 99.4% branches 99.3%; mutants 27 of 30 and 19 of 20
bench-eco-frame-1,2e998a7,bench,,,,,,,frame RTL with eco1 and with eco1 plus eco2 patches (Verilator directly): all 12 runs of each revision pass
eco1-1,54c4f0d,eco,,,,,0,,"ECO 1 on final-5 (6 threads): 130 cells added, 61 removed, 0 moved, 248 nets rerouted; structure, equiv, frozen and rtl pass; decision_wins 1.669 ns setup slack"
eco2-1,54c4f0d,eco,-1.097,-5.173,-0.045,,0,,"ECO 2 on eco1-1: 41 cells added, 2 removed, 0 moved, 118 nets rerouted; structure and frozen pass; equiv and rtl fail on u_control.u_apb.clip and read_data[2]"
ci-frame-3,809a185,ci,,,,,,,".ci/run on a fresh clone with an empty HOME (8 threads, one other 8-thread run beside it): passed in 2126 s; synthesis 712 s; global placement stage 991 s; check part (bench coverage mutants four-state) passes"
place-frame-2,6e930c8,place,,,,0.239,,,uncommitted trial on 6e930c8 (4 threads): placement neither timing nor routability driven diverged at overflow 0.178 and fell back to 0.239 (GPL-0998); repair_design on CI's placement of the same netlist made no progress on scan_en (59563 loads; its Steiner tree rebuilt after every buffer); stopped
place-frame-3,6e930c8,place,,,,0.227,,,uncommitted trial (4 threads): buffer trees on nets over 1000 loads; repair_design made no progress on its first 1000 nets in 15 min (each resized flop reloads the unbuilt clock net of 16848 sinks); stopped
place-frame-4,1b537e6,place,-15.845,-105169.503,,0.227,,7698504,make place on 4 threads: 16 min; flop sizes held during repair_design (4 min; 33134 buffers); 266102 instances; 14683 failing endpoints; floorplan check 0 misses
repair-frame-1,1b537e6,place,-4.835,-36689.9,,,,,repair_timing -setup on CI's placement of synth-frame-3 after the same repair (4 threads): -14.4 ns to -7.3 ns in 490 iterations (6 min) and -4.8 ns in 1300 (15 min); stopped
cts-frame-1,1b537e6,cts,,,,,,,on place-frame-4 (8 threads): stopped with an error; no read capture flop found behind u_fused.u_mem_f0 (repair buffers on its A_DOUT nets)
cts-frame-2,d43d1bb,cts,-18.819,-117792.7,,,,,on place-frame-4 (8 threads): tree built (clk latency 6.86 to 7.75 ns; skew 0.892 ns); setup repair had not ended its first 10 iterations in 7 min (buffer removal estimates); stopped
cts-frame-3,d43d1bb,cts,-18.819,-117792.7,,,,,uncommitted trial on d43d1bb: as cts-frame-2 without buffer removal: setup repair still in its first iterations after 10 min (required times of the whole design each step); stopped
gatesim-frame-1,d43d1bb,bench,,,,,,,signoff --only gatesim before a final netlist exists: all 40 runs (10 runs x 3 random starts and all ones) pass on synth.v of synth-frame-3 in about 8 min; the final part fails for want of final.odb
place-frame-5,059cef7,place,-15.845,-105169.859,,,,7683902,make place in the full pass (8 threads): clock nets behind clock gates no longer get a fanout tree; 265096 instances
cts-frame-4,059cef7,cts,-18.775,-116990.606,-0.025,,,8366066,on place-frame-5 (8 threads): no setup repair; clk latency 6.267 to 7.127 ns (mean 6.604); skew 0.860 ns; pclk skew 0.232 ns; macro leads 0.308 to 0.531 ns; 6878 hold buffers; hold -0.025 ns fast and 0.050 ns slow
eco1-2,4afa569,eco,-1.091,-5.089,-0.046,,0,,"ECO 1 on final-5 with the corrected patch stage (4 threads): netlist equal to eco1-1's; 130 cells added, 61 removed, 0 moved, 248 nets rerouted; structure, frozen, equiv and rtl pass"
eco2-2,4afa569,eco,-1.097,-5.170,-0.045,,0,,"ECO 2 on eco1-2 with constants taken only from tie cells and rare values copied (4 threads): 42 cells added, 2 removed, 0 moved, 124 nets rerouted; structure, frozen, equiv and rtl pass"
ci-frame-4,703eba9,ci,,,,,,,.ci/run in the working copy (6 threads; other jobs kept the load average at 2.3 to 20.4 on 15 cores): passed in 1377 s; synthesis 698 s; placement stage 400 s (VSS checked in a second session; constraint check 21 s against 322 s); floorplan check 15 s beside the early run 228 s; check part (bench coverage mutants four-state) passes
ci-frame-5,e25659c,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside an 8-thread detailed route and a 4-thread placement: passed in 24 min 7 s; bench coverage mutants four-state floorplan check and early run pass
repair-trial-a,d43d1bb,place,-11.354,-65490.3,,,,7801312,uncommitted trial on d43d1bb: repair again on the placed DEF of place-frame-4 (4 threads) with sg13g2_buf_1 dont_use and no detailed placement: 13579 failing endpoints against 16736; fanout chains stay as sg13g2_buf_2
repair-trial-b,d43d1bb,place,-10.577,-58476.3,,,,7933667,uncommitted trial on d43d1bb: the same with sg13g2_buf_4 trees on every net over 8 loads before repair_design: 11883 failing endpoints; no fanout violation left to the repair
place-trial-1,d43d1bb,place,-11.248,-66097.0,,,,7972965,uncommitted trial on d43d1bb: trees on every net over 8 loads and fused macro members in bands at their pin edges (4 threads): 11865 failing endpoints; 272427 instances; 825 s; no buffer on the F0 read data nets; floorplan check 0 misses
place-trial-2,d43d1bb,place,-10.898,-61200.9,,,,7972473,uncommitted trial on d43d1bb: as place-trial-1 with timing-driven global placement (flops held and nets over 1000 loads dont_touch in the placer; 3 reweights): 11886 failing endpoints; 2153 s; left out of the flow; repair_timing -setup -max_iterations 500 after it: -3.924 ns TNS -23355 ns 9463 failing in 1405 s (on place-trial-1: -4.388 ns TNS -22984 ns 9495 failing in 1446 s)
groute-frame-1,059cef7,groute,-18.638,-120988.614,-0.727,1122,,,on cts-frame-4 (8 threads): 2.5 min; all overflow over and above F1; channel mouths 336 to 359 nets with no overflow; 583 antenna nets
route-frame-1,059cef7,route,,,,,1398,,"on groute-frame-1 (8 threads): pin access 14 min and 20 iterations in 83 min; 108333 violations after the first; 697 left, all within F1's outline (576 Metal4 shorts, mostly against VDD and VSS); after its antenna round (diodes on 583 nets): 1398 violations, all within F1, 50 antenna nets; 1 h 58 min in all"
place-frame-6,31c940e,place,-11.247,-66046.176,,,,7884219,make place on 4 threads with the current stage (trees on every signal net over 8 loads but clock nets: 5149 nets and 30418 buffers; fused members in their bands): 11864 failing endpoints; 266313 instances; floorplan check 0 misses
ci-frame-6,31c940e,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside an 8-thread detailed route and a 4-thread placement (load 10 to 14): passed in 27 min 12 s; every check passes
groute-frame-2,ee778ab,groute,-18.638,-120988.614,-0.727,1122,,,uncommitted trial on cts-frame-4 (4 threads): Metal4 obstruction over F0 and F1 but 12 um at their pin edges; overflow unchanged at 1122
ci-landing-1,b17c1db,ci,,,,,,,.ci/run on a clean checkout of main with no other job on the machine (landing run): passed in 1337 s (22 min 17 s)
groute-probe-1,b17c1db,groute,,,,595,,,global route of place-frame-6 without the tree (3 threads): 329 of the overflowing edges over F1 at capacity 0; 325 nets found across F1
place-f1-r0,b17c1db,place,-9.915,-53955.968,,726,,7889358,F1 turned to R0 (pins south); groute probe overflow 726; not kept
place-frame-7,38f9653,place,-8.112,-9460.812,,,,8007203,RTL with registered slot decodes in every unit (synth 218454 cells; 60369 flops); 2622 failing endpoints (11864 before); floorplan check 0 misses
gds-frame-5,059cef7,eco,,,,,,,ECO stage on route-frame-1 (8 threads): hold repair added 2027 buffers and rerouted 9161 nets; detailed route violations 1527 -> 549 by iteration 14 then 659 at 17 to 20; stopped in the 21st of 64 iterations after about 2 h as not converging
place-frame-8,b0c4839,place,-6.526,-4997.412,,,,8065157,second RTL round (pass level 2 input sequencer); synth 223520 cells; 2246 failing endpoints
mutants-rtl-timing-1,b0c4839,mutants,,,,,,,reworked RTL: all draw 24 of 30 (26 needed) control 15 of 20; with the 72-row extremes strip (9d66f65) 25 of 30; main keeps the RTL of b17c1db
place-f1-north,38f9653,place,-10.214,-24766.302,,,,8595332,F1 at the north edge beside F0 (R0) with the reworked netlist; no net across F1 but 102 across P1b and P3b; groute probe stopped after 40 min; not kept
final-frame-1,b17c1db,final,-22.856,-158453.496,-0.569,,,8378438,final stage on route-frame-1's database without the ECO stage (scripts of 059cef7; 8 threads); GDS streamed; scan shift passes (58936 flops on 8 chains); floorplan check 0 misses
signoff-frame-1,b17c1db,signoff,,,,,,,full signoff run on final-frame-1 (-j 6) ended by the out-of-memory killer after 42 min; design bench structure placement equiv coverage crossings pass; size open; antenna fails (50 nets)
ci-frame-7,20d5749,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside a 4-thread signoff run: passed in 24 min 12 s; mutants all 27 of 30 control 19 of 20; four-state floorplan check and early run pass
cts-frame-5,b0c4839,cts,-7.491,-6800.365,-0.319,,,8784590,branch rtl-timing on place-frame-8 (6 threads): clk skew 0.918 ns over 60721 registers; hold repair left -0.319 ns fast
groute-frame-3,b0c4839,groute,-6.854,-7056.575,-2.770,5665,,,branch rtl-timing: overflow 5665 all over and around F1
signoff-frame-2,b17c1db,signoff,-22.856,,-0.758,,,,timing macros grid routing power ir rtl project groups on final-frame-1 (-j 4): grid passes; timing reports written for func slow typ fast and shift slow fast; ended with the session
groute-probe-2,b0c4839,groute,,,,2270,,,global route probe of place-frame-8 without the tree (3 threads): 1495 of the overflow on edges of capacity 0 over F1
groute-probe-3,b0c4839,groute,,,,5573,,,global route probe of cts-frame-5 (3 threads): overflow over and around F1
groute-probe-4,b0c4839,groute,,,,891,,,the probe of groute-probe-3 with TopMetal1 open to signals (3 threads): TopMetal1 at 4.8% use; a measure of the cause only since signals stay on Metal1 to Metal5
place-under-1,b0c4839,place,-8.557,-6926.293,,,,8139748,uncommitted trial: soft keep-out below F1 over its full width down to the core edge (4 threads); 2216 failing endpoints; the pass split into two halves; not kept
groute-probe-5,b0c4839,groute,,,,106,,,global route probe of place-under-1 (3 threads): 32 on edges of capacity 0
place-under-2,b0c4839,place,-7.054,-6340.321,,,,8107753,uncommitted trial: soft keep-out below F1 150 um short of each corner down to the core edge (3 threads); 2231 failing endpoints; taken into the flow
groute-probe-6,b0c4839,groute,,,,253,,,global route probe of place-under-2 (3 threads): 87 on edges of capacity 0
place-under-3,b0c4839,place,-13.138,-13453.659,,,,8950112,uncommitted trial: soft keep-out below F1 over its full width and 600 um deep (3 threads); global placement did not converge (5000 iterations; overflow about 0.23); 5447 failing endpoints; not kept
synth-frame-4,ba8c603,synth,,,,,,9008138,branch rtl-timing third RTL round (pass queue decisions and window fills; level 2 pick; level 1 look-ahead kept apart and lifting; input port; detail pack decodes) (5 threads): 229076 cells without buffers and ties; 477806 with them
place-frame-9,ba8c603,place,-5.689,-4643.782,,,,8247620,branch rtl-timing third RTL round with the keep-out below F1 (6 threads): 1782 failing endpoints; 287415 instances; floorplan check 0 misses
mutants-rtl-timing-2,ba8c603,mutants,,,,,,,third RTL round: bench and coverage pass; all draw 24 of 30 (26 needed) and control 18 of 20; survivors as in mutants-rtl-timing-1 plus one in the input unit's idle-slot pop
cts-frame-6,ba8c603,cts,-8.180,-5881.125,-0.242,,,8971994,branch rtl-timing on place-frame-9 (6 threads): clk skew 0.884 ns over 61787 registers with latency 6.663 to 7.547 ns
groute-frame-4,ba8c603,groute,-8.296,-5222.772,-1.058,2379,,,branch rtl-timing with the keep-out below F1 (6 threads): 1767 of the overflow on edges of capacity 0 over F1 from 123 nets (F1's captured read data to the pass and repair buffers on them)
ci-frame-8,166ec7f,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside sign-off runs and a DRC deck: passed in 1288 s; mutants all 27 of 30 control 19 of 20; floorplan check 0 misses with the keep-out below F1
mutants-rtl-timing-3,8fbbef1,mutants,,,,,,,third RTL round with the pass's in-place queue and the level 1 arithmetic: bench and coverage pass; all draw 24 of 30 and control 17 of 20; the command could not try the survivors for equivalence (yosys-abc assertion) or for unused differences (a loop or a net with two drivers in its model; Yosys's check of the RTL finds none)
place-frame-10,8fbbef1,place,-11.269,-18684.274,,,,9324107,"branch rtl-timing with the pass's in-place queue and the level 1 arithmetic (5 threads): global placement did not converge (5000 Nesterov iterations, overflow about 0.25, HPWL 7.8e7 um against 1.7e7 um at the snapshot of place-under-2) and left the units mixed over the die; 7676 failing endpoints, 336625 instances; figures not usable to judge the RTL"
place-d66-1,8fbbef1,place,-4.387,-832.382,,,,8226491,uncommitted trial on the netlist of place-frame-10 with a target density of 0.66 (4 threads): divergence detected at iteration 500 and that snapshot kept (overflow 0.174); 1364 failing endpoints; 283878 instances
signoff-frame-3,6d2bd01,signoff,-22.856,,-0.758,,58,,final-frame-1 checked group by group (-j 2 each; largest process 19.6 GB in drc): pass on parasitics corners exceptions constrained clocks sdc macros power ir mutants lock bench goals (strip_row_lane_cycles 384); fail on electrical drc rtl lvs (1 short); open on slack routing; record gives no figure when split; gatesim not finished
handoff-3,9c54e24,handoff,-22.856,,-0.758,,,,views of final-frame-1 (linked) on 2 threads: every view written and read back with 0 misses in 19 min 18 s (4.3 GB); model minus flat at slow: input setup +0.537 hold +0.325 ns; output setup -0.048 hold +0.039 ns; flat equals signoff-frame-3; input setup -1.773 ns slow and input hold -0.017 ns fast in flat timing
mutants-rtl-timing-4,4b545ea,mutants,,,,,,,the pass's time stamp compare made an automatic function (review row F14): the survivors' proofs now run and replaced 2 drawn mutants as equivalent; all draw 24 of 30 and control 18 of 20; bench and coverage pass
gpl-probe-1,8fbbef1,place,,,,,,,global placement alone stopped at overflow 0.25 (4 threads) with a density map in 50 um tiles: 3.2% of the cell area above a density of 0.60
place-frame-11,d22e978,place,-4.425,-854.897,,,,8228532,target density 0.66 and a stop at overflow 0.20 (iteration 489) (4 threads): 1421 failing endpoints; 283980 instances; synthesis 228496 cells without buffers and ties; floorplan check 0 misses
groute-probe-7,d22e978,groute,,,,1072,,,global route probe of place-frame-11 (3 threads): 784 on edges of capacity 0; 25 nets with guides across F1's interior
place-frame-12,f0b810c,place,-4.425,-842.883,,,,8217935,detour buffers round F1 on 217 nets (4 threads): 1419 failing endpoints; 283686 instances; floorplan check 0 misses
groute-probe-8,f0b810c,groute,,,,583,,,global route probe of place-frame-12 (3 threads): 364 on edges of capacity 0; 9 nets across F1's interior; most of the rest at F1's north-east corner
place-frame-13,45070f4,place,-4.665,-1007.472,,,,8218130,detour buffers in rows 15 um clear of F1 on 225 nets and strips of 30% density beside F1's ends (4 threads): 1608 failing endpoints; not kept
groute-probe-9,45070f4,groute,,,,688,,,global route probe of place-frame-13 (4 threads): 431 on edges of capacity 0; 12 nets across F1's interior; not kept
place-frame-14,7402d85,place,-5.394,-2159.053,,,,8258224,fourth RTL round without the pass: level 2 requests and lowpass ports; selector adders per entry; detail high sum; input by Shannon on in_valid and frame_work_next (4 threads): 1853 failing endpoints (1486 below -0.42 ns); synthesis 230356 cells without buffers and ties; floorplan check 0 misses
mutants-rtl-timing-5,7402d85,mutants,,,,,,,all draw 25 of 30 (2 others proved equivalent) control 19 of 20; bench and coverage pass; the ten bench runs took 47 s in all on the loaded machine
place-frame-15,ee6b1fb,place,-4.564,-521.781,,,,8207863,fourth round with the pass's plan load strobes go decisions from stored flags and finished queue as a ring (4 threads): 891 failing endpoints (531 below -0.42 ns); 282575 instances
place-frame-16,9922d25,place,-3.540,-482.791,,,,8206109,as place-frame-15 with the input sequencer back to its third-round form (4 threads): 698 failing endpoints; synthesis 228047 cells without buffers and ties
place-frame-17,abc0bfe,place,-3.495,-533.688,,,,8152028,as place-frame-16 with the pass's in-place words by word number and place_blocked per count of new words (4 threads): 507 failing endpoints (366 below -0.42 ns); 276756 instances; 181 nets round F1; synthesis 223203 cells without buffers and ties
groute-probe-10,abc0bfe,groute,,,,679,,,global route probe of place-frame-17 (3 threads): 380 on edges of capacity 0; most at F1's north-east corner
mutants-rtl-timing-6,abc0bfe,mutants,,,,,,,all draw 24 of 30 (2 others proved equivalent) control 16 of 20; the six survivors of d22e978 analysed as unable to change an output; bench and coverage pass; the ten bench runs took 55 s in all on the loaded machine
place-frame-18,937573e,place,-11.118,-66890.347,,,,7879471,main's RTL (synthesis 214904 cells without buffers and ties) with the placer's stop at 0.20 (iteration 484) density 0.66 and the detours round F1 on 134 nets (4 threads): 11853 failing endpoints against 11864 in place-frame-6; 266347 instances; floorplan check 0 misses
groute-probe-11,937573e,groute,,,,107,,,global route probe of place-frame-18 (4 threads): 39 on edges of capacity 0; against 595 for place-frame-6 without the keep-out and the detours (groute-probe-1)
ci-frame-9,fb11eb4,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside an ECO stage and a full placement: passed in 1618 s (over 25 min on the loaded machine); mutants all 27 of 30 control 19 of 20; floorplan check 0 misses
eco1-frame-1,9c54e24,eco,,,,,,,ECO 1 on final-frame-1 (6 threads): 104 changed registers; stopped after 34 min in the repair of the new nets (RSZ-3006 at a dont_touch changed register)
eco1-frame-2,8c3e2d7,eco,,,,,,,ECO 1 on final-frame-1 with the new nets' loads freed (6 threads): repair resized 7 and added 30 buffers; trial sizing with a full parasitic estimate per trial took about 12 min a register; stopped after 4 of 104 registers and 2 h
eco1-frame-3,35c2771,eco,,,,,,,ECO 1 on final-frame-1 with sizing by the resizer's repair of each endpoint (6 threads): segmentation fault at the third register after 64 min; new cells numbered up to 837 before repair; 44 gates swept
cts-frame-7,937573e,cts,-12.250,-72257.690,0.025,,,8571194,main's netlist on place-frame-18 (6 threads): clk skew 0.960 ns over 58856 registers with latency 6.038 to 6.998 ns; hold met at both corners after repair
groute-frame-5,937573e,groute,-11.743,-66209.484,-0.652,531,,,"main's netlist after the tree (6 threads): 246 of the overflow on edges of capacity 0, all within 250 um of F1; 6 nets across F1's interior; against 1122 for groute-frame-1"
cts-frame-8,abc0bfe,cts,-3.688,-1223.508,-0.351,,,8894831,branch rtl-timing fourth round on place-frame-17 (8 threads): clk skew 0.921 ns over 62583 registers with latency 6.076 to 6.997 ns
groute-frame-6,abc0bfe,groute,-3.864,-1012.616,-1.958,2126,,,"branch rtl-timing fourth round after the tree (8 threads): 1274 of the overflow on edges of capacity 0, all around F1"
ci-frame-10,1d66bc1,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) on an idle machine: passed in 1068 s; mutants all 27 of 30 control 19 of 20; floorplan check 0 misses
setup-trial-a,abc0bfe,place,-1.441,-5.5,,,,8156557,uncommitted trial on place-frame-17's database (2 threads): repair_timing -setup with flop sizes held took -3.495 ns to -0.690 ns (7 failing endpoints) in 7 min; legalisation then gave -1.441 ns and 34
setup-trial-b,abc0bfe,place,-1.354,-7.9,,,,8156945,uncommitted trial: a second round on setup-trial-a's database: -0.444 ns repaired and -1.354 ns (17 failing endpoints) after legalisation
setup-trial-c,abc0bfe,place,-1.284,,,,,,uncommitted trial: a third round on setup-trial-b's database: -0.412 ns repaired and the same after a fresh estimate; -1.284 ns after legalisation; the worst path's repaired side load was a chain of 40 rebuffer cells on one spot
setup-trial-d,abc0bfe,place,-0.041,,,,,,uncommitted trial on setup-trial-c's repaired database: 278 chained rebuffer cells removed (-0.562 ns); legalisation -0.563 ns; another round 0.000 ns; 20 chained cells removed and legalisation: -0.041 ns
place-ft-1,a56bc56,place,-2.700,-17.733,,,,8163149,place stage with two repair rounds but no chain removal and detours after the repair (181 nets before and 167 after) on the netlist of place-frame-17 (4 threads): 21 failing endpoints; legalisation took the first round from -0.884 to -1.926 ns
cts-ft-1,a56bc56,cts,-3.393,-545.904,-0.338,,,8906084,clock tree of place-ft-1 (4 threads): clk skew 0.879 ns over 62583 registers; 3 nets round F1 after hold repair
groute-ft-1,a56bc56,groute,-3.717,-529.381,-0.499,2188,,,global route of cts-ft-1 (4 threads): 1022 of the overflow on edges of capacity 0 inside F1 (against 1228) and 1028 north of F1's east end (against 777)
setup-trial-e,a56bc56,cts,,,,,,,uncommitted trial: repair_timing -setup on cts-ft-1's database with scan_en relaxed as in the ECO stages (3 threads): 496 failing endpoints and no iteration reported in 40 min; stopped
mutants-rtl-timing-7,400bf61,mutants,,,,,,,fifth RTL round (make check with 3 threads): bench and coverage pass (bench runs 64 s on a loaded machine); all draw 24 of 30 (2 proved equivalent) and control 16 of 20; survivors of all: input held_next in ready_next (new) and the five of mutants-rtl-timing-6 other than the input pop
mutants-rtl-timing-8,400bf61,mutants,,,,,,,the same RTL with the bench run pauses (source pauses after beats 2 and 9 of every plane row; 3 threads): all 25 of 30 and control 16 of 20; the input survivor caught; bench 50 s
eco1-frame-4,da2f254,eco,,,,,,,ECO 1 on final-frame-1's database with incremental trial sizing (7 of 104 registers below the 1.0 ns margin) and ECO_ROUTE_ITERATIONS=3 (6 threads): 568 nets rerouted with 677 violations left; segmentation fault in repair_antennas after 1 h 30 min
synth-frame-5,dcb8b17,synth,,,,,,8925038,fifth RTL round (one Yosys thread; 13 min 38 s): 233988 cells without buffers and ties and 487069 with them; 61994 flip-flops; two earlier syntheses of the round with several threads stopped in opt_clean after 70 and 11 min
place-frame-19,dcb8b17,place,-0.054,-0.054,,,,8288150,fifth RTL round with the setup repair rounds (5 threads; 14 min): 262 nets round F1 before and 33 after repair_design; first round 205 endpoints to +0.010 ns with 4 chained buffers removed; second round 14 endpoints to -0.072 ns; 1 failing endpoint (u_pass.fresh_move to kept_start_group); 292023 instances; floorplan check 0 misses
mutants-rtl-timing-9,ec23a62,mutants,,,,,,,make check on the fifth round with the bench run pauses (3 threads): bench 15 of 15 (65 s on a loaded machine) and coverage pass; all 25 of 30 (2 proved equivalent) and control 16 of 20; four-state run passes
cts-frame-9,dcb8b17,cts,-3.548,-471.532,-0.348,,,9022696,"clock tree of place-frame-19 (4 threads, beside other jobs): clk skew 1.012 ns over 61914 registers with latency 6.202 to 7.214 ns; 1210 buffers beside far sinks; 60 nets round F1 after the hold repair; the setup figure is scan_en into pclk registers (held constant in sign-off); in clk the worst is in_valid into clock-gate enables (-1.884 ns)"
groute-frame-7,dcb8b17,groute,-7.360,-571.689,-1.871,3981,,,"global route of cts-frame-9 (4 threads, beside other jobs): overflow 3981, 956 of it on edges of capacity 0 inside F1 and most of the rest north of F1 and at its north-east corner, where the detours of that end meet; clk worst u_level1.lead_turn to odd_select"
ci-frame-11,a7962bc,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside a clock tree and global route (4 threads) and an ECO stage (6 threads): passed in 1260 s; synthesis on one Yosys thread; mutants all 25 of 30 (open in signoff/pending) control 16 of 20; floorplan check 0 misses; four-state run passes
eco1-frame-5,da2f254,eco,-22.911,-159185.501,-0.569,,677,,ECO 1 on final-frame-1's database as eco1-frame-4 without the antenna round (6 threads): 568 nets rerouted with 677 router violations left (most of them the base's at F1); final views and GDS in 1 h 19 min at 24.4 GB
so-eco1-frame-5,da2f254,signoff,,,,,,,"signoff run signoff/edf_eco1.toml --only frozen,structure (2 threads) and --only equiv (3 threads) on eco1-frame-5: structure passes; equiv fails (90 of 58934 registers differ from the patched synthesis, 46 of them height_row bits); frozen open: cells_added 449 (goal 150), cells_removed 44, cells_moved 0 (goal 871), nets_rerouted 781, clock tree pins pin order outline and TopMetal1 unchanged; logic and placement list the 104 patched registers and 44 swept gates, which the except list of final-5 does not name"
place-frame-20,eec915d,place,0.024,0.000,,,,8287354,trial of the flow of e8fd5ea before the setup repair after the tree: place-frame-19's netlist with the clock gates' clock pins 1.2 ns early in the repair and the detour buffers in a fan (gap 12 um; 8 columns 6 um apart; at their pins' mean height within 150 um of F1) (6 threads): 262 nets round F1 before and 33 after repair_design; 0 failing endpoints with the gate lead counted
place-frame-21,eec915d,place,-0.023,-0.023,,,,8286005,trial of the flow of e8fd5ea before the setup repair after the tree: place-frame-20 with a wider fan (gap 20 um; 12 columns 8 um apart; within 300 um) (6 threads): 1 failing endpoint
cts-frame-10,eec915d,cts,-0.955,-147.220,-0.351,,,9021995,trial of the flow of e8fd5ea before the setup repair after the tree: clock tree of place-frame-20 with hold repair only and scan_en's crossing into pclk out of the flow's setup (6 threads): before repair -0.926 ns (TNS -108.733) against -3.546 ns (scan_en) and -1.884 ns (in_valid into clock gates) on cts-frame-9; clk skew 1.012 ns; port registers -0.333 to +0.380 ns from the mean (margin 0.120 ns to 0.5); 53 nets round F1 after the hold repair
cts-frame-11,eec915d,cts,-1.240,-153.736,-0.351,,,9020502,trial of the flow of e8fd5ea before the setup repair after the tree: clock tree of place-frame-21 as cts-frame-10 (6 threads)
groute-frame-8,eec915d,groute,-6.725,-283.678,-1.467,4144,,,trial of the flow of e8fd5ea before the setup repair after the tree: global route of cts-frame-10 (6 threads): 1413 of the overflow on edges of capacity 0 inside F1's outline and 1611 on horizontal edges north of it; most within 250 um of F1's north-east corner; worst path u_level1.lead_turn[1] to odd_select; nets of 0.78 pF round congestion at (1400-2000 um; 400-800 um)
groute-frame-9,eec915d,groute,-7.617,-315.433,-1.700,3737,,,trial of the flow of e8fd5ea before the setup repair after the tree: global route of cts-frame-11 (6 threads)
groute-frame-10,eec915d,groute,-6.725,-283.678,-1.467,4144,,,trial of the flow of e8fd5ea before the setup repair after the tree: groute-frame-8 with global route adjustments of 1.0 on Metal2 and Metal4 over every macro (5 threads): the same overflow and slack; since the router already gives those edges no capacity; not kept
repair-cts-1,eec915d,cts,-0.537,-3.044,-0.351,,,,trial of the flow of e8fd5ea before the setup repair after the tree: repair_timing -setup -max_passes 50 with flop sizes held on cts-frame-10's database (3 threads): -0.955 to -0.208 ns in 261 s (11 endpoints) and -0.537 ns (49 endpoints) after legalisation
cts-frame-12,e8fd5ea,cts,-0.606,-18.745,-0.351,,,9023409,clock tree of place-frame-20 with two setup repair rounds after the tree (76 and 1 chained buffers removed) (5 threads): port registers as cts-frame-10
groute-frame-11,e8fd5ea,groute,-9.181,-149.936,-1.753,4280,,,global route of cts-frame-12 (5 threads; with the region adjustments of groute-frame-10): 1419 of the overflow on edges of capacity 0 inside F1's outline and 1733 north of it; worst path as groute-frame-8 (nets of 0.73 and 0.94 pF)
groute-trial-1,475dc77,groute,,,,,,,global route of groute-frame-8's database with 40 congestion iterations in place of 10 (4 threads; beside a detailed route): 22 iterations in 35 minutes; stopped without a result
place-trial-hub,475dc77,place,,,,,,,place-frame-20 with an inclusive region for the fused unit's 1562 registers north of F1's east half (0.24 and 0.40 mm2; 4 threads): global placement diverged both times (GPL-0305); not kept
eco2-frame-1,da2f254,eco,,,,,,,ECO 2 on eco1-frame-5's database with ECO_ROUTE_ITERATIONS=3 and ECO_ANTENNA_ROUNDS=0 (3 threads; beside a detailed route; 2 h 5 min; 22.8 GB): 1 changed and 41 new registers (among them 37 of the pass that the patched synthesis names apart from the base); final views and GDS written; a first start was ended by the kernel's out-of-memory killer
so-eco2-frame-1,da2f254,signoff,,,,,,,signoff run signoff/edf_eco2.toml --only frozen;structure (2 threads) and --only equiv (3 threads) on eco2-frame-1: structure passes; frozen fails (cells_added 419; cells_removed 2; cells_moved 0; nets_rerouted 1003; logic 59 changes and clock tree 38 added flops beyond the except list of final-5; pins; pin order; outline and TopMetal1 unchanged); equiv fails (111 of 58955 registers differ: ECO 1's 90 and 21 of the pass's new registers; 22 final registers without a partner)
ci-frame-12,4ad01f6,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside a detailed route (8 threads) and two ECO sign-off checks: passed in 1209 s; mutants open at 25 of 30 (listed); floorplan check 0 misses; four-state run passes
groute-trial-2,9d96f8f,groute,-0.657,-30.623,-1.000,661,,,diagnostic global route of cts-frame-12 with TopMetal1 open to signals (4 threads; about 10 min); the specification keeps signals on Metal1 to Metal5; so this is no fix: no overflow left on edges of capacity 0 and 301 on horizontal edges north of F1; the overflow of groute-frame-11 is the vertical demand across F1
signoff-frame-4,a2af31f,signoff,,,,,,,signoff run signoff/edf.toml --only lock;design;bench;coverage;mutants;goals -j 3 from a checkout beside the repository (locked limits compared): lock; design; bench (15 runs; 51 s) and coverage (99.61% lines; 99.12% branches) pass; mutants open (25 of 30; 16 of 20 control); goals pass: bench_lanes 2 and strip_row_lane_cycles 384 (at most 384)
place-frame-22,e560f69,place,0.024,0.000,,,,8287354,place stage of the flow with the setup repair rounds in one procedure (3 threads): the same figures and instance count (291981) as place-frame-20
cts-frame-13,e560f69,cts,-0.606,-18.745,-0.351,,,9023409,clock tree of place-frame-22 (3 threads): the same figures as cts-frame-12
route-frame-2,e8fd5ea,route,,,,,915,,detailed route of groute-frame-11 (8 threads; beside other jobs): pin access 16 min; violations 142366 after iteration 0; 1057 after iteration 10 (1025 of them within 5 um of F1's outline; 936 shorts; 802 on Metal4) and 915 after iteration 15; 884 after iteration 18; stopped in its last iteration before the antenna round after 4 h 17 min without a database
ci-frame-13,464aac4,ci,,,,,,,.ci/run on a fresh clone with an empty HOME (6 threads) beside a detailed route (8 threads): passed in 1287 s with the flow of e560f69; mutants open at 25 of 30 (listed); floorplan check 0 misses; four-state run passes
eco1-patch-1,da2f254,eco,,,,,,,ECO 1's patch step alone (eco::patch and the sweep) on final-frame-1's database with the stage's procedure unchanged (2 threads; 20 min; 4.8 GB) and signoff run --only equiv on the patched unrouted database: 104 registers patched; 419 cells created; 44 swept; equiv fails on the same 90 registers as so-eco1-frame-5
eco1-patch-2,56ba19f,eco,,,,,,,as eco1-patch-1 with the new procedure (source nets taken over; cones copied to registers; ports and macro outputs by name) (2 threads; 27 min): 194 registers covered by two source nets (the fine and the coarse compare; cones of 137 and 156 cells); 301 cells created; 127 swept; net +174; equiv passes (155 s)
eco1-patch-3,56ba19f,eco,,,,,,,as eco1-patch-2 with the source nets switched off in a scratch override (2 threads; 28 min): 247 registers and 2 clock gate enables patched by copied cones; 1269 cells created; 679 swept; equiv passes (167 s)
place-frame-23,97a176d,place,0.016,0.000,,,,8262936,place stage with F0 and F1 side by side at the top of the hub (6 threads; 13 min 38 s; 5.3 GB): 290451 instances; floorplan check 1 miss: 6 of 334 cells at the fused macro pins beyond 100 um; all ties whose tied pins were grouped by name (farthest 322.1 um)
cts-frame-14,97a176d,cts,-0.081,-0.200,-0.262,,,9007763,clock tree of place-frame-23 (8 threads): -3.561 ns before the two repair rounds; skew 0.909 ns over 61914 registers; clk port registers -0.207 to +0.362 ns from the mean (margin 0.138 ns); pclk within 0.027 ns; macro leads 0.338 to 0.525 ns (F0 0.473; F1 0.419); hold -0.405 ns slow
groute-frame-12,97a176d,groute,-0.289,-1.849,-0.346,324,,,global route of cts-frame-14 (8 threads; tree and route 26 min 37 s; 18.6 GB): 324 overflow on 291 edges; none within the pair's face strip or at F0 and F1; 171 in the south band among the pass's cells (x 1930 to 2500 um; y 820 to 1150 um); 100 in the hub; 53 beside the plane columns; no channel mouth overflow; hold -0.719 ns slow
place-frame-24,33cb2f1,place,0.009,0.000,,,,8264034,place stage with the macro ties grouped along the pin edge (4 threads; 13 min 55 s): 290454 instances; floorplan check 0 misses (farthest cell at a fused macro pin 36.8 um)
eco1-frame-6,9730613,eco,-22.871,-158990.476,-0.569,,,,"ECO 1 on final-frame-1's database with the patch step of 56ba19f and ECO_ROUTE_ITERATIONS=3, ECO_ANTENNA_ROUNDS=0 (3 threads; RTL of da2f254; 1 h 52 min; 23.3 GB): two source nets taken over (cones of 137 and 156 cells), 194 registers changed, 127 gates swept, 366 nets rerouted; final views and GDS written"
so-eco1-frame-6,9730613,signoff,,,,,,,"signoff run signoff/edf_eco1.toml --only frozen,structure (2 threads) and --only equiv (3 threads) on eco1-frame-6: equiv passes (181 s); structure passes; frozen open on the except list of final-5 (logic 194 changes, placement 127 removed); cells_added 302, cells_removed 127, cells_moved 0, nets_rerouted 604"
so-eco1-frame-7,89752a7,signoff,,,,,,,"signoff run --only frozen on eco1-frame-6 with the except list generated from its log by scripts/frozen_except.py: every item passes (logic 194 and placement 127 changes allowed); the check then fails only on the pending row edf_eco1:frozen, which is removed"
route-frame-3,97a176d,route,,,,,0,,"detailed route of groute-frame-12 (10 threads; beside an ECO stage; 1 h 57 min; 21.7 GB): pin access 13 min; violations 125866 after iteration 0 then 20845; 17664; 275; 6; 6 and 0 after iteration 6 (first route 56 min); one antenna round (571 nets to 57) and its reroute 19608 to 0; 0 nets without wires; 0 router violations; 57 nets over the antenna ratio left"
final-frame-2,97a176d,final,-1.987,-382.132,-0.339,,,9019417,"final stage on route-frame-3's database without the ECO stage (10 threads; final and GDS 8 min 10 s; 7.9 GB): fill; extracted setup -1.987 ns slow on small gates driving routed wires (worst u_level1 backlog select to u_plane3.request_data_a[48] through sg13g2_a21oi_1 at 1.54 ns slew); hold -0.339 ns fast and -0.784 ns slow; GDS streamed"
eco2-frame-2,9730613,eco,,,,,,,"ECO 2 on eco1-frame-6's database with the patch step of 56ba19f (3 threads; beside the route and sign-off groups): ended by the out-of-memory killer after 1 h 5 min in its sizing rounds (9.9 GB), so no database; its log had matched the pass's registers that the patched synthesis names apart from the base"
ci-frame-14,d338d82,ci,,,,,,,".ci/run on a fresh clone with an empty HOME (6 threads) beside sign-off groups of signoff-frame-5: passed in 1348 s with the floorplan of the fused pair at the top of the hub; mutants open at 25 of 30 (listed); floorplan check 0 misses; four-state run passes"
