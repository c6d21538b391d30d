run,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC count,cell area (um2),placed cells,record
trial-place,working tree of 03:31 (between 7117804 and 6638bdb),detailed placement and setup repair,-7.1,-0.066,not run,not routed,not run,15797,107351,trial-place.rst
place-d8995c9,d8995c9,detailed placement and setup repair,0.0,0.0,not run,not routed,not run,16297,112580,trial-place.rst
first-pass,90284a3 (RTL of d8995c9),global routing not converged; no timing repair after the tree,-132.5,-49.6,not repaired,not finished,not run,17145,117125,first-pass.rst
full-pass,32df45c (RTL of 41cc289; detailed routing bounded by c25cb32),detailed routing ended (rounds 0 to 16); fill and sign-off not run; setup repaired on placement parasitics only,-303.6,-226.7,-51.2 (no derates),0,675 after round 16 (bounded),18999,134800,full-pass.rst
relief-pass,64d98e9 (RTL of 41cc289),global routing after setup repair on global-route parasitics,-354.0,-204.2,-43.0 (with derates),0,not routed,24423 (design area),not read,relief-pass.rst
tree-pass,7520d17 (RTL of 1b4cfe0); sign-off at 09ee45e,GDS and whole sign-off; detailed routing bounded at 12 rounds,-621.8 (sign-off),-679.2 (sign-off),-89.3 (sign-off; FF),0,179 after round 12; 19 deck markers,17168 (sign-off),118512 (sign-off),tree-pass.rst
freeze-pass,6ac0c82 (RTL of d195242),global routing; detailed routing stopped after round 1 for the synthesis change,-164.1 (global route),-109.1 (global route),0.0 (hold repair),0,29484 after round 1 (stopped),22159 (design area after hold repair),not read,freeze-pass.rst
map-pass,bcd812f (RTL of d195242 with the array mapping of 3a0ab2a),global routing; detailed routing stopped in round 1 (overflow and setup),-321.2 (global route),-306.1 (global route),-97.3 (global route; 0.8 after hold repair),203 in 11 gcells,36020 at the stop in round 1,22232 (design area after route repair),not read,map-pass.rst
grid-study,f2c39ee (grid variants on the placement of map-pass),static drop model (psm) only; no stage after the grid rerun,not run,not run,not run,not routed,not run,not changed,not changed,grid-study.rst
route-study,2b29861 to 508cf45 (trials on the placement and global-route database of map-pass),fresh global routes of the first round's repaired placement; ECO on a database routed for two rounds (stopped in round 0),-217.3 (global route; second round of route repair); -300.2 with the relief reserve on M2 only,-164.5 (global route; second round),not read,163 (second round); 169 (M2 only),25528 after round 1 of the trial database; 2359302 after 30% of the ECO's round 0 (stopped),22331 (design area after the second round),not read,route-study.rst
clean-pass,2b29861 (make signoff from an empty build folder),detailed routing round 14 of 20 at the session's close (ECO; stream and sign-off not run),-405.1 (global route),-327.2 (global route),2.1 (hold repair),170,965 after round 13,22222 (design area after route repair),not read,clean-pass.rst
repair2-pass,508cf45 (stages to scan of clean-pass reused),second round of route repair at the session's close,-257.3 (route of the first round's placement); -200.7 after the first round,-252.4 (same route),not read,198,not routed,22209 (design area after the first round),not read,route-study.rst
verdict-pass,4da8b6c (make signoff from an empty build folder; stages to hold repair run at ab9c3f1 with equal inputs),GDS; sign-off run not ended at the session's close (port audit of the functional mode); detailed routing rounds 0 to 8; ECO swaps to SLVT only,-351.0 (extracted after the ECO),-359.4 (extracted after the ECO),-69.1 (extracted after the ECO),198,2387 after round 8 (bounded),22209 (design area after route repair),121537 (before fill),verdict-pass.rst
route-inc,4da8b6c (trial on the hold-repaired database of verdict-pass),incremental route of the route repair's changes (basis of 50945b1),-205.6 (global route),-134.1 (global route),-154.1 (SS; global route),166 (first route),not routed,22214 (design area),not read,route-study.rst
patch-pass,c944a3b to detailed routing; ECO and fill at 34f62e2 (stages to hold repair reused from verdict-pass with equal inputs),GDS; sign-off checks by group (routing DRC LVS; timing; power IR); detailed routing rounds 0 to 8; ECO swaps to SLVT only,-288.0 (sign-off; extracted),-209.8 (sign-off),-188.9 (sign-off SS),166 (first route); congestion left on the incremental route,2475 after round 8 (bounded); 2489 at the routing check; 73 at the DRC deck,22214 (design area after the ECO),121562 (before fill),patch-pass.rst
region-trial,worktree of 34f62e2 with the region of f9de1cb (floorplan to hold repair on four threads),first global route of route repair on the hold-repaired database,-279.3 (first route),-181.9 (first route),-53.8 (first route; SS),0 (first route),not routed,22246 (design area after hold repair),not read,route-study.rst
region-pass,f9de1cb (make global_route; synthesis reused from verdict-pass),global route (incremental route of route repair); stopped there,-208.3 (global route),-76.4 (global route),-66.2 (global route; SS),0 (first route),not routed,22365 (design area after route repair),not read,route-study.rst
outreg-trial,236608d (make global_route from synthesis; eight threads),global route (incremental route of route repair); stopped there,-122.5 (global route),-21.0 (global route),-10.1 (global route; SS),0 (first route),not routed,22124 (design area after route repair),not read,tlb-pass.rst
splitreg-trial,4f703c8 (make global_route; synthesis of 236608d),clock repair; stopped there,-144.1 (detailed placement after repair),not read,not read,not routed,not routed,not read,not read,tlb-pass.rst
tlb-pass,0680bcd (make global_route; synthesis reused from the RTL of 1d22e55),global route (incremental route of route repair); stopped there,-120.5 (global route),-49.4 (global route),-36.9 (global route; SS),0 (first route),not routed,22114 (design area after route repair),not read,tlb-pass.rst
sizeend-trial,tlb-pass with clock drivers sized on the route after route repair (off the main line; from hold_repair.odb),global route (second incremental route); stopped there,-176.5 (global route),-75.7 (global route),-41.8 (global route; SS),0 (first route),not routed,not read,not read,tlb-pass.rst
cluster16-trial,tlb-pass with clusters of 16 registers in 30 um (off the main line; from scan_stitch.odb),global route (incremental route of route repair); stopped there,-165.5 (global route),-87.8 (global route),-57.0 (global route; SS),0 (first route),not routed,22272 (design area after route repair),not read,tlb-pass.rst
cluster-bank-trial,9035ff6 with clusters of 16 registers in 30 um (off the main line; from detailed placement of bank-pass),global route (incremental route of route repair); stopped there,-180.6 (global route),-91.2 (global route),-80.2 (global route; SS),0 (first route),not routed,22241 (design area after route repair),not read,bank-pass.rst
bank-pass,9035ff6 to the global route (make global_route from synthesis; eight threads); flow of 8a81b00 from detailed routing to GDS (make gds),GDS; sign-off by group (no whole run),-187.8 (sign-off; -150.6 on the global route),-54.39 (sign-off),-86.2 (sign-off; FF),0 (first route),776 router markers and 216 shorts; DRC deck 27 in 92 of 459 windows; LVS 94 shorts,16884,117109,bank-pass.rst
route-hold-trial,bank-pass's hold_repair.odb with hold repair on the first route of route repair (off the main line; six threads),global route (incremental route of route repair); stopped there,-299.4 (global route),-20.0 (global route),10.7 (global route; SS),0 (first route),not routed,22295 (design area after route repair),not read,route-hold-trial.rst
release-1.0,155c9f1 (make signoff on a fresh clone from an empty build folder; RTL of 9035ff6; 5 h 39 min),GDS; whole sign-off run (SIGNOFF OPEN); views,-184.3 (sign-off; -150.6 on the global route),-49.43 (sign-off),-87.6 (sign-off; FF),0 (first route),827 router markers and 230 shorts; DRC deck 21 in 92 of 459 windows; LVS 115 shorts,16884,117109,release-1.0.rst
route-layers-trial,release 1.0's hold_repair.odb (155c9f1) with trial B's route repair (six threads) and a resistance-aware fresh global route (four threads); flow committed with this row,global route (fresh; resistance-aware),-16.5 (global route),-0.32 (global route),6.7 (global route; SS),0,not routed,22295 (design area after route repair),not read,route-layers-trial.rst
resaware-pass,b8fbf5f from route repair (route repair six threads and global route four threads as trial sessions; make signoff from detailed routing on); release 1.0's databases to hold repair (RTL of 9035ff6),GDS; whole sign-off run (SIGNOFF OPEN),-76.8 (sign-off; -16.5 on the global route),-5.61 (sign-off),-17.3 (sign-off; SS; -15.8 at FF),0,"2,015 router markers and 600 shorts; DRC deck 81 in 9 rules; LVS 208 shorts",17069,118570,resaware-pass.rst
storecheck-trial,8c5c3d2 (mended RTL with the store check) from an empty build folder; route repair not ended,hold repair; a separate first route of route repair with 5 rounds against overflow,-454.8 (that route; -40.3 after detailed placement and its repair with ideal clocks),-244.9 (that route),not read,98529 (that route),not routed,15933.5 (synthesised cells; 50.99% of the frozen core with the macros),not read,storecheck-trial.rst
storecheck-band-trial,8c5c3d2 with a trial floorplan that holds the store check in a region along the split unit's band (not committed),detailed placement; a separate first route with 5 rounds against overflow and no clock tree,-423.4 (that route; 0.0 after detailed placement and its repair; -533.6 for storecheck-trial's detailed placement on the same route),-126.7 (that route),not read,52367 (that route; 83597 for storecheck-trial's detailed placement),not routed,15933.5 (synthesised cells),not read,storecheck-trial.rst
band-trial-a,8c5c3d2's synthesis with a trial floorplan (one region for split unit and store check over the LSU band; not committed; seven threads),global placement; detailed placement stopped after 58 minutes without legalising,not read,not read,not read,not routed (placer's estimate 347.7),not routed,not read,not read,band-trial.rst
band-trial-b,8c5c3d2's synthesis with a trial floorplan (store-check region at the bottom of the LSU band; not committed; seven threads),detailed placement; a separate first route with 5 rounds against overflow and no clock tree,-563.8 (that route; -49.6 after detailed placement and its repair),-72.6 (that route),not read,17937 (that route),not routed,not read,not read,band-trial.rst
band-trial-c,8c5c3d2's synthesis with a trial floorplan (LSU band left free; the form kept in 38a9678; seven threads),detailed placement; a separate first route with 5 rounds against overflow and no clock tree,-444.3 (that route; -32.7 after detailed placement and its repair),-50.4 (that route),not read,8614 (that route),not routed,not read,not read,band-trial.rst
band-pass,38a9678 (make hold_repair then make route_repair; synthesis of 8c5c3d2 reused),route repair stopped at the session's end after its first global route,-861.7 (first route of route repair; -91.3 after clock repair),-727.4 (that route),+0.4 (hold repair; SS),10241 (first route of route repair),not routed,not read,not read,band-trial.rst
band-trial-d,8c5c3d2's synthesis with the floorplan of 38a9678 and a staging region (the form that the flow takes; seven threads),detailed placement; a separate first route with 5 rounds against overflow and no clock tree,-241.7 (that route; -3.9 after detailed placement and its repair),-72.0 (that route),not read,1667 (that route),not routed,not read,not read,band-trial.rst
band-trial-e,1f45699 with the crossbar added to the staging region (not committed; eight threads),global placement; detailed placement failed on 163 cells (DPL-0036),not read,not read,not read,not routed (placer's estimate 220.7),not routed,not read,not read,band-trial.rst
staging-pass,1f45699 (make hold_repair then make global_route; synthesis of 8c5c3d2 reused),route repair stopped with the session in its setup repair,-492.0 (after route repair's slew repair; -797.8 on its first route; -33.6 after clock repair),-977.1 (first route of route repair),+0.2 (hold repair; SS),741 (first route of route repair),not routed,not read,not read,staging-pass.rst
staging-pass-r5,1f45699's route repair with five rounds in its first route (not in the flow) on staging-pass's hold_repair.odb; six threads,route repair,-259.2 (after route repair; -211.4 after its setup repair),-76.9,+3.2 (FF; +14.9 at SS),congested (GRT-0115; not counted),not routed,not read,not read,staging-pass.rst
route5-pass,"51c4a2c flow, stage global_route only, on trial r5's route_repair.odb in a folder seeded from staging-pass; four threads",global route; stopped in detailed routing,-727.4 (global route; -78.7 on placement parasitics),-850.1,TNS -172.6 ps (global route),780 (GRT-0115),not routed,not read,not read,staging-pass.rst
regpage-pass,208b350's RTL with the flow of 51c4a2c (make hold_repair then make signoff from an empty build folder; pinned thread counts),"detailed routing, stopped after round 3 of 8 (make signoff stopped with it)",-35.8 (global route; -77.0 after route repair; -202.4 on its first route),-1.6 (global route),+5.3 (global route; SS),0 (global route; 152 on route repair's first route),"99,839 detailed-route markers after round 3 (not a deck count)",not read,not read,regpage-pass.rst
regpage-trial-s,8c5c3d2's RTL with the split unit in the coalescer's region and the band at 55% (not committed; eight threads),hold repair,-121.0 (hold repair; -97.2 after detailed placement),not read,+2.0 (hold repair),not routed (placer's estimate 242.1),not routed,not read,not read,regpage-pass.rst
regpage-trial-rs,208b350's RTL with trial S's floorplan (not committed; eight threads),hold repair and route repair's first route in a session of its own,-260.2 (first route; -100.2 after hold repair),-156.4 (first route),-1.5 (hold repair; FF),505 (first route),not routed,not read,not read,regpage-pass.rst
regpage-repeat,"2557da9 (RTL of 208b350, flow of 51c4a2c; make detail_route from an empty build folder; pinned thread counts)","detailed routing, stopped after round 3 of 8 to end the session",-35.8 (global route; -77.0 after route repair; -202.4 on its first route),-1.58 (global route),+5.3 (global route; SS),0 (global route),"99,839 detailed-route markers after round 3 (not a deck count)",not read,not read,regpage-repeat.rst
storecheck-room-a,"9782c65 with the store check in the micro-TLB's region and the band at 50% of the input register and split unit (not committed; synthesis of run regpage-repeat)",hold repair,-125.8 (hold repair; -142.0 after detailed placement),-57.4 (clock repair),TNS -0.7 ns (hold repair),not routed (placer's estimate 215.1),not routed,not read,not read,storecheck-room.rst
storecheck-room-b,"as trial A with the band at 40% (not committed)",route repair stopped in its setup repair,-306.5 (first route of route repair; -122.3 after hold repair),-202.6 (that route),TNS -3.1 ns (hold repair),3450 (that route; 152 in run regpage-pass),not routed,not read,not read,storecheck-room.rst
storecheck-room-c,"9782c65 with one site of padding on each side of every store check cell, the band sized with it (not committed)",detailed placement,-7.6 (detailed placement after repair),not read,not read,not routed (placer's estimate 108.3),not routed,not read,not read,storecheck-room.rst
storecheck-room-d,"9782c65 with one site of padding on each side of every store check cell (not committed)",detailed placement,-12.1 (detailed placement after repair; -11.1 in run regpage-pass),not read,not read,not routed (placer's estimate 132.7 as in run regpage-pass),not routed,not read,not read,storecheck-room.rst
caprepair-route,"2f6466a, stage global_route alone on run regpage-repeat's route-repair database; four threads",global route with its slew and capacitance repair,-35.8 (global route after the repair; the same before it),-1.58 (the same),+5.3 (SS),0,not routed,not read,not read,caprepair-route.rst
