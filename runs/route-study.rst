Route study: where the fresh global route loses setup, and two fixes
=====================================================================

This record reads run ``map-pass``'s databases again to find why the fresh global route gives back the repair made on the first route, and tries four changes on them, each judged at global routing. It also tries the ECO stage on a routed database for the first time. Every trial ran on this machine from copies of run ``map-pass``'s build folder (RTL of ``d195242``, scripts of ``bcd812f``), with the scripts of commit ``2b29861`` unless a row says otherwise, on two to four threads beside the run of the next record. Slack is at SS in the functional mode.

Where the fresh route loses
---------------------------

Run ``map-pass``'s fresh global-route database was read with its global-route parasitics (written as SPEF by the ECO trial of run ``map-pass``) and the flow's constraints and exceptions: -312.4 ps, TNS -279.5 ns, 2,876 failing endpoints of 20,243. Of the 2,090 endpoints below -50 ps, 1,143 are register-file pins in the staging buffer, 217 flops of the writeback engine, 192 of the micro-TLB, 127 of the coalescer, 117 of the L1 request port, 59 other flops and 235 clock-gate enables. The failing register-file pins are write data (1,024, worst -311.8 ps, mean -132.8 ps), read address (125, worst -312.4 ps), write address (112), write enable (16) and read enable (14).

The register files' outputs have 250 to 587 ps of slack, and their clocks arrive between 508 and 613 ps against a mean of 519.6 ps at the 18,214 flops, so the misses lie in the paths into the macros, not in their clocks. The two worst paths carry slews far over the 320 ps limit on long wires:

.. code-block:: text

     5   31.8  412.7  216.2  796.7 ^ u_back.u_engine.loaded_q[7]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1   44.3  578.7  196.0 1270.3 ^ u_back.u_engine._29724_/Y (AO21x1_ASAP7_75t_L)
               708.8  150.9 1421.1 ^ u_back.u_engine._29740_/B (AND5x1_ASAP7_75t_L)
                            -312.4   slack (VIOLATED)   (to raddr_in[2] of g_bank[0].g_word[2])

     3   46.2   60.8   38.9  694.2 v place15317/Y (BUFx5_ASAP7_75t_L)
               419.3  139.6  833.8 v u_back.u_staging._1029_/C (OA211x2_ASAP7_75t_SL)
     1   57.9  315.7   72.5 1476.5 ^ u_back.u_staging._4220_/Y (AO21x2_ASAP7_75t_SL)
               555.9  239.2 1715.7 ^ u_back.u_staging.g_bank[0].g_word[1].u_ram.u_macro/wdata_in[19] (fakeregfile_128x64)
                            -311.8   slack (VIOLATED)

The second net runs from the AO21x2 at (129.7, 139.9) um to the macro's pin at (73.9, 140.0) um, a half-perimeter of 56.0 um across the north macro row. Its guides in the first route of route repair came to about 143 um, and in the fresh route to about 392 um: down the channel to y = 50 um and back. Over all nets, the guide length (each guide box counted as its length less one gcell) grew only 2%, from 2,073,166 um to 2,115,658 um against a half-perimeter total of 1,090,049 um, but the nets whose guides exceed three times their half-perimeter plus 20 um grew from 1,193 to 1,477, and their excess from 106,886 um to 138,297 um. The 15 nets that grew most grew by 207 to 383 um each, among them staging write data, register-file read data and return data. The fresh route thus loses setup on a small number of long detours that the repair had not seen.

Trials judged at global routing
-------------------------------

Each trial took run ``map-pass``'s ``route_repair.odb`` (the first round's repaired placement) and routed it afresh with ``flow/global_route.tcl`` or a copy of it, unless the row says otherwise.

=============================================== ============ ============ ============ ==========
Fresh global route of the repaired placement     WNS          TNS          Overflow     Route time
=============================================== ============ ============ ============ ==========
Run ``map-pass`` as it ran                       -321.2 ps    -306.1 ns    203          38 min
``-critical_nets_percentage 10``                 -321.2 ps    -306.1 ns    203          29 min
``-critical_nets_percentage 30``                 -404.2 ps    -343.0 ns    197          29 min
Relief-region reserve on M2 only (``d354b39``)   -300.2 ps    -224.0 ns    169          33 min
Second round of route repair (``508cf45``)       -217.3 ps    -164.5 ns    163          32 min
=============================================== ============ ============ ============ ==========

Timing-driven routing, which lets the worst nets go first in the congestion rounds, gave the same route at 10% and a worse one at 30%, so it is not used.

Every global route of the flow since the writeback relief region got its extra reserve has printed GRT-0114 (``Underflow in reduce: cap, reducedCap: 0, 65535``) 29 times, and the router's resource table has read 3,165,802 derated M3 resources against 1,676,885 before derating (-88.79% of reduction). Starting the route with the layer reserves alone, with the region reserve on M2 alone and with it on M3 alone showed the wrap only with M3: 29 gcell edges on M3 were taken below zero and read as 65,535 tracks. With the reserve on M2 alone, M3 reads 1,275,344 derated resources and no edge wraps. Commit ``d354b39`` keeps the region reserve to M2. On a second placement the change read worse: the first route of route repair in run ``repair2-pass`` (``make global_route`` at ``508cf45`` from global placement, with run ``clean-pass``'s stages up to scan reused, and the same placement as run ``clean-pass`` up to hold repair) read -507.6 ps (TNS -638.3 ns) and an overflow of 166, where run ``clean-pass``'s first route with the M3 reserve read -387.0 ps (TNS -418.9 ns) and 168. In the same run, the route of the first round's repaired placement that opens stage ``route_repair_2`` read -257.3 ps (TNS -252.4 ns) with an overflow of 198, where run ``clean-pass``'s fresh route of its nearly equal placement (-201.6 ps against -200.7 ps after the first round) read -405.1 ps (TNS -327.2 ns) with 170. So the timing effect of the change is not settled by these trials, though the router's capacities are now true. Routes of the same placement also differ by about 100 ps after small changes (-285.0 ps in run ``map-pass`` against -387.0 ps in run ``clean-pass`` on the same placement, with the grid's M7 straps the only difference), so one trial at global routing is weak evidence. Its effect on the detailed router's markers in the writeback band, which the reserve was made for, has not been judged.

The second round ran ``flow/route_repair.tcl`` on run ``map-pass``'s global-route database (the first round's placement): its route read -321.2 ps as the fresh route had, slew repair inserted 267 buffers on 146 nets (-253.1 ps), setup repair inserted 237 buffers and resized 2,648 cells, 2,214 of them by threshold swap (-181.4 ps, TNS -136.7 ns), and the fresh route of its placement read -217.3 ps. Design area grew from 22,232 to 22,331 um2. Commit ``508cf45`` makes this round the stage ``route_repair_2``, between ``route_repair`` and ``global_route``. It ran with the region reserve on M2 and M3, so the two changes have not yet been tried together.

A wall of buffers at the coalescer region's edges
-------------------------------------------------

On run ``map-pass``'s global-route database, a strip 2 um wide just outside the coalescer region's west edge (x = 115.7 to 117.7 um, over the region's height) holds 344 buffers and 51.8 um2 of cells, where a strip of the same size 8 um further west holds 30 buffers among 425 cells. The strip along the east edge holds 275 buffers. 297 of the west strip's cells are ``place*`` buffers that ``repair_design`` in ``flow/global_place.tcl`` inserts right after global placement, while the region still stands. The trial of dropping the region before that repair (a worktree of ``2b29861`` with the drop moved from ``flow/detail_place.tcl`` to ``flow/global_place.tcl``) gave the same 297 buffers in the strip and the same figures as the run of the next record at every stage to clock repair (-356.9 ps and -21.4 ps at detailed placement, -36.7 ps after clock repair), so the region does not place them there, and the trial was stopped and not kept. Where the repair puts these buffers, and whether they feed the overflow at the west edge, is still open.

ECO stage on a routed database
------------------------------

A routed database was made from run ``map-pass``'s global-route database by detailed routing bounded at rounds 0 and 1 (four threads, 79 minutes, 25,528 markers left), and ``flow/eco.tcl`` of ``2b29861`` ran on it with four threads:

============================================= ======================
ECO step, four threads                        Figure
============================================= ======================
Extraction                                    150 s
After extraction                              -397.5 ps, TNS -514.1 ns, hold TNS -18.8 ns, 673 slew and 2 capacitance violations, 144 unannotated drivers
Clock-slew sizing                             54 drivers sized up
Slew repair                                   144 buffers on 252 nets, 25 cells resized: -331.0 ps, 226 slew violations
Setup repair (sizing and swaps, 60 rounds)    3,000 cells resized (538 up, 2,462 threshold swaps), 394 pin swaps: -167.7 ps on Steiner estimates of the changed nets
Hold repair, two passes                       333 and 17 buffers
Legalization, wire removal                    2,418 cells new, resized or moved; wires of 3,396 of 5,349 nets removed
Detailed routing, round 0                     2,356,394 markers after 30% of the round, 29 GB on four threads
============================================= ======================

The round was stopped there, since it would have taken the machine's memory. A second trial set aside the guides of the 110,833 nets that keep their wires before detailed routing, so that the router read 184,189 guides in place of 1,438,680 and assigned tracks to 77,860 vertical wires in place of 627,638. It reached 2,359,302 markers after 30% of round 0 at 30 GB all the same and was stopped too, so the change was not kept. The router's own code runs rounds 0 to 2 of a design with wires in its incremental mode, which leaves nets with wires alone, so the markers do not come from rerouting the old nets. Their cause is not found. This routed database was itself far from clean, and the trial says nothing yet of a database after 20 rounds. For comparison, the flow scripts' own ``gcd`` design on ASAP7 (routed clean by the platform's flow on two threads) was read back and routed again for rounds 0 to 2 without any change: the router reported 4 markers after round 0 and still 4 after round 2. Since rounds 0 to 2 leave nets with wires alone, markers between old wires are not repaired before round 3, and the ECO stage, bounded at rounds 0 to 2, cannot repair them. Until the stage has routed once without this, the ECO stage is an open item, and a run must be watched when it reaches the stage's detailed routing.

Incremental routing of the repairs
----------------------------------

Stage ``route_repair`` routed afresh after its repairs because an incremental route had stopped with GRT-0228 (an edge usage of 65,535) in run ``full-pass``. The M3 reserve that wrapped gcell edges to 65,535 tracks is gone since ``d354b39``, so the incremental route was tried again, on run ``verdict-pass``'s hold-repaired database with the scripts of ``4da8b6c`` on six threads: the same first route, ``global_route -start_incremental`` before slew repair, the same repairs, legalization, and ``global_route -end_incremental``.

=============================================== ================================ ================================
Route repair of one hold-repaired database       Fresh route (run verdict-pass)   Incremental route (trial)
=============================================== ================================ ================================
First route                                      -507.6 ps                        -507.6 ps
After slew repair                                -314.7 ps                        -314.7 ps
After setup repair                               -200.7 ps, TNS -147.6 ns         -200.9 ps, TNS -159.3 ns
Whole route of the repaired placement            -257.3 ps, TNS -252.4 ns         -205.6 ps, TNS -134.1 ns
Time of that route                               43 min (whole stage)             139 s
Slew and capacitance violations on that route    not read                         30 and 1
Nets with route guides                           every net                        every net (119,005)
=============================================== ================================ ================================

The incremental route keeps what the repair gained, so commit ``50945b1`` makes it the chain's: route repair ends with the incremental route, and stage ``global_route`` reads its guides (a test read -205.6 ps from the trial's database in two minutes) and stops with FLW-0122 if a net has none. Detailed routing has not yet run on such a route.

The trial's route also reads hold at SS: -154.1 ps (TNS -8.86 ns), at the input port register ``u_back.u_l1_return.return_data[231]``, whose clock arrives at 629.3 ps against 406.7 ps at the registers that set the port's budget. Its clock passes a leaf buffer with 146.6 ps of delay and a cloned clock gate (``clock_gate_2_clone_10``) that drives 22 flops over 41.8 fF, and arrives with a slew of 252.8 ps. On that route 908 clock pins are over 75 ps of slew at SS and 60 over 120 ps (worst 395.7 ps at ``u_back.u_crossbar.sector_y_q[249]``), where clock repair had left none over 75 ps on placement parasitics. A second trial on two threads, with both corners loaded, sized up 59 clock drivers on the first route (853 clock pins over 75 ps before, 19 after, hold -85.5 to -44.5 ps), and then stopped in slew repair with EST-0104 (inconsistent parasitics state). The sizing ran after the incremental route had started; a repeat with ``estimate_parasitics -global_routing`` right after the sizing (one thread, 21 pins over 75 ps after 59 drivers sized) stopped with EST-0104 at that estimate. Clock-driver sizing on global-route parasitics is therefore the next change to the route repair, before the incremental route starts.

The coalescer region on the split unit's band
---------------------------------------------

In run ``verdict-pass`` the coalescer region reached 12.9 um down into the split unit's band (warning FLW-0014), since the floorplan let it move down when the room under the staging buffer was short. The split cells then sat beside the region, and the chunk head and tail buses entered it across its west edge, where the first route of route repair left its overflow. The same first route of run ``verdict-pass``'s detailed-placement database, before scan stitching and the tree, left no overflow, so the edge overflows only once the tree, the chains and the repairs are in.

The trial stood the region on the band (``loop_y0`` at the band's top) in a worktree of ``34f62e2``, ran floorplan to hold repair on four threads from run ``verdict-pass``'s synthesis, and then the route repair's first route (its script up to ``global_route`` and the estimate after it) on two threads:

=============================================== ================================ ================================
SS, functional mode                              Run verdict-pass, eight threads   Region on the band (trial)
=============================================== ================================ ================================
Coalescer region                                 65.8 x 56.5 um at (117.7, 6.1)   85.2 x 43.7 um at (108.0, 19.0)
Detailed placement, after setup repair           -21.4 ps                         -103.8 ps
After clock repair                               -36.7 ps                         -86.6 ps
Hold after hold repair                           2.1 ps                           1.7 ps
First route of route repair                      -507.6 ps, TNS -638.3 ns         -279.3 ps, TNS -181.9 ns
Its overflow                                     166 (M6 153)                     0
Its wire length                                  1,580,963 um                     1,552,644 um
Floorplan, ``check-floorplan``, ``channel-cut``  pass                             pass
=============================================== ================================ ================================

The wider region costs placement timing, but the first route, which the repairs start from, gains 228 ps and has no overflow. Its worst paths run from the writeback engine's ``need_q`` to the crossbar's clock-gate enables (-279.3 ps) and from the coalescer's ``served_head`` to the micro-TLB (-274.6 ps). Commit ``f9de1cb`` makes the change. Run ``verdict-pass``'s figures are from eight threads and the trial's from four and two, so they differ by thread count as well. No whole run has used it yet.

.. image:: images/region_trial.png
   :width: 100%

The trial's hold-repaired database, drawn by ``make layout-image``: the coalescer (red) stands on the split unit's band (pink) and spans 85 um, where run ``verdict-pass``'s region reached down into the band (picture of ``runs/patch-pass.rst``).

Patches lost in the ECO stage
-----------------------------

Sign-off's routing check reads the wires back from the final database and runs the router's checker in strips. In run ``verdict-pass``'s sign-off run it counted 10,000 Min Area markers in each strip (the checker stops counting there), 8,618 of them on M2 in the first strip, and thousands of corner-spacing markers on M2 and M3, although detailed routing had left 2,387 markers. ``flow/eco.tcl`` had written its database after ``extract_parasitics``, which rewrites the routed wires without the router's patches: the DEF of that ``eco.odb`` holds 1,027 ``RECT`` statements, where the database that ``flow/eco_apply.tcl`` writes from the same 2,834 swaps holds 241,030, with the same extracted figures (-351.0 ps, TNS -359.4 ns). Commit ``34f62e2`` chooses the swaps in one session and makes them on the routed database in another. The DRC deck's 22,772 V1.M2.EN.2 markers, spread over every window, are enclosures of V1 by M2, which is what those patches give; whether they go away is read in run ``patch-pass``.

The ECO trial above also extracted before it routed, so its router started from wires without their patches. A copy of ``flow/eco_reroute.tcl`` that reads run ``patch-pass``'s SPEF (extracted by its ECO stage in another session) in place of extracting ran on that run's routed database with six threads:

============================================= ======================
Rerouting ECO, patches kept, six threads      Figure
============================================= ======================
Read from the SPEF                            -288.1 ps, TNS -266.8 ns, hold -177.3 ps, 326 slew violations
Clock-slew sizing                             49 drivers sized up
Slew repair                                   104 buffers on 146 nets: 65 slew violations
Setup repair (sizing and swaps, 60 rounds)    2,515 cells resized (440 up, 2,075 threshold swaps), 441 pin swaps: -143.8 ps on Steiner estimates of the changed nets
Hold repair, two passes                       770 and 576 buffers: -37.0 ps, TNS -0.21 ns on those estimates
Legalization, wire removal                    1,975 cells new, resized or moved; wires of 2,877 of 4,472 nets removed
Detailed routing, rounds 0 to 2               68,429, 21,146 and 17,442 markers, 49 minutes, about 26 GB
Extracted after the ECO                       -476.8 ps, TNS -340.9 ns, hold -132.7 ps, TNS -30.98 ns, 345 slew and 25 capacitance violations
============================================= ======================

With the patches kept the router no longer counts millions of markers, so the patches explain the earlier trial's count. The ECO still routes its changed nets far longer than the estimates that chose them: setup went from -288.1 ps to -476.8 ps and hold TNS from -23.1 ns to -31.0 ns, and 17,442 markers are left. It is not yet an ECO that the chain can use, and the trial's script was not kept.

Route repair with the region on the band
----------------------------------------

``make global_route`` ran on a worktree of ``f9de1cb`` at eight threads, from run ``verdict-pass``'s synthesis (run ``region-pass``, stopped after the global-route stage). Its stages repeated the trial above exactly to the first route of route repair, and its route repair then read:

=============================================== ================================ ================================
SS, functional mode, global-route parasitics     Run patch-pass                   Run region-pass (f9de1cb)
=============================================== ================================ ================================
First route                                      -507.6 ps, overflow 166          -279.3 ps, overflow 0
After slew repair                                -314.7 ps                        -274.6 ps
After setup repair                               -200.9 ps, TNS -159.3 ns         -150.1 ps, TNS -57.2 ns
Incremental route of the repaired placement      -205.6 ps, TNS -134.1 ns         -208.3 ps, TNS -76.4 ns
Hold on it                                       -154.1 ps, TNS -8.86 ns          -66.2 ps, TNS -1.09 ns
Clock pins over 75 ps of slew, over 120 ps       908, 60                          989, 7
Worst clock-pin slew                             395.7 ps (crossbar flop)         273.1 ps (L1 return clock gate)
=============================================== ================================ ================================

The clock-pin figures come from a probe that reads each stage's ``global_route.odb`` with global-route parasitics. The region gains little at the worst path after repair but halves TNS, takes hold from -154.1 ps to -66.2 ps and leaves 7 clock pins over 120 ps where there were 60. Nearly a thousand clock pins are still over 75 ps on the route, so the clock wires of the incremental route are still the next item. Detailed routing has not run on this route.

ECO on extracted parasitics
---------------------------

A trial ECO session on run ``patch-pass``'s routed database (four threads, scripts outside the repository) asked three things of the installed OpenROAD. Incremental global routing deletes the wires of every net that a change touches, a threshold swap included: of 5,768 wires it deleted in one trial, 1,969 were on nets whose pins had not changed. Detailed routing on a database with wires keeps them, routes only unwired nets in rounds 0 to 2 and repairs markers from round 3, but it redoes pin access for every cell (12.5 minutes) and builds its workers over the whole die. Its round 0 grew from 3.6 GB to 21 GB by 80% of the die, as the chain's own detailed routing does on 14 threads, and was stopped there both times, so a resizing and buffering ECO has no extracted figures yet. In session, before routing, that repair read setup -288.0 ps (TNS -150.7 ns), hold -37.1 ps at SS and -44.0 ps at FF and 61 slew violations, from 3,105 swaps, 836 resized cells and 960 new cells.

A session that starts with no parasitics source keeps the extracted parasitics of every net, so the figures of its swaps match the extraction to 0.1 ps, where ``flow/eco.tcl`` estimates swapped nets on Steiner trees (TNS -133.4 ns in session, -210.1 ns once extracted). Swaps chosen that way, with any swap taken back that speeds a path already failing hold, read setup -288.0 ps and TNS -196.1 ns after extraction, against -288.1 ps and -266.8 ns before, with hold unchanged at -177.3 ps (SS) and -160.2 ps (FF), 312 slew violations where there were 326, and every wire and patch kept (9.6 minutes, 5.8 GB). Neither script is in the chain yet.

What was not run or not checked
-------------------------------

Every trial was judged at global routing or earlier, on run ``map-pass``'s placement; none of the two commits has yet run in a whole flow, and their effect after detailed routing and extraction is not known. The detour figures count guide boxes, not routed wire. The markers of the ECO trial were not read, since the router writes its marker report only at the end of a round.

.. image:: images/map_pass.png
   :width: 100%

Placement of run ``map-pass`` after the fresh global route (the picture of that record). The grey columns along the west and east edges of the coalescer region (red) are the buffers counted above; the register-file macros are the dark boxes in two rows, and the write-data detour described above runs from the north row down the channel at x = 76 to 113 um.
