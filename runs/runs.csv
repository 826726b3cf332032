run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,result
bench-1,4e27f72,bench,,,,,,,9 of 10 runs pass; core_reset loses a strip report
early-1,4e27f72,early,,,,,,,sdc fails: scan ports and shift mode without budgets
place-1,4e27f72,place,0.213,0.000,,,,3263367,placed; ideal clocks; RTL before the per-task read valid
bench-2,77f8705,bench,,,,,,,10 of 10 runs pass; row_cycles 2530
mutants-1,77f8705,mutants,,,,,,,pass with 6 survivors
early-2,8604176,early,,,,,,,sdc constrained exceptions pass (on the place-1 database)
place-2,77f8705,place,-0.219,-0.812,,,,3266497,placed; ideal clocks; 64249 cells; 4 failing endpoints in u_detail
bench-3,this commit,bench,,,,,,,10 of 10 runs pass with the extremes case
mutants-2,this commit,mutants,,,,,,,pass: 46 of 50 caught; 4 survivors not observable at the ports
cts-1,this commit,cts,0.127,0.000,0.016,,,3465205,on the place-1 database; hold at the fast corner; 0.74 ns skew
groute-1,this commit,groute,-0.845,-17.087,-0.344,10073,,,shortened variant (10 iterations); mouths 0 to 4; overflow over the macro columns
