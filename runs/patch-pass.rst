Patch pass: the incremental route and the ECO that keeps the router's patches, to GDS and the layout and timing checks
======================================================================================================================

This run is the first to GDS with commit ``50945b1`` (the route repair's changes routed incrementally) and commit ``34f62e2`` (the ECO's swaps made on the routed database, which keeps the router's patches). Its build folder took the stages from synthesis to hold repair from run ``verdict-pass``'s, whose inputs are byte for byte those of the later commits, so the stage stamps matched. ``make detail_route`` ran on a worktree of ``c944a3b`` (route repair, the global-route stage and detailed routing), and ``make gds`` on the same worktree checked out at ``34f62e2`` (ECO, fill and stream); the commits between change no input of the earlier stages. The first ``make gds`` stopped on a missing log folder of the platform's stream step, which this build folder lacked since it had not run the flow scripts' synthesis; the folder was made by hand and ``make gds`` run again, and commit ``ea0c400`` makes it in the flow. The RTL is that of ``d195242`` with the array mapping of ``3a0ab2a``.

There was no whole sign-off run, because a working session could not hold one after the flow. Three runs of ``signoff run signoff/daphnis_cu.toml -j 4 --only`` ran side by side (the routing group took 24 minutes, the DRC deck 29, power and IR drop 15, and the timing group 70, most of it the port audits of the two modes, which ran side by side) on the final database and GDS, each with its own output folder: ``routing,drc,lvs``, ``slack,electrical,clocks,parasitics,corners`` and ``power,ir``.

Stages
------

================================== ================================ ===============================================
SS, functional mode                Run verdict-pass                 Run patch-pass
================================== ================================ ===============================================
Route repair, first route          -507.6 ps, overflow 166          -507.6 ps, overflow 166
After slew repair                  -314.7 ps (463 buffers)          -314.7 ps (463 buffers)
After setup repair                 -200.7 ps, TNS -147.6 ns         -200.9 ps, TNS -159.3 ns
Route of the repaired placement    fresh: -257.3 ps, TNS -252.4 ns  incremental: -205.6 ps, TNS -134.1 ns
Its overflow and time              198, 43 min                      congestion left (GRT-0115)
Hold on that route                 not read                         -154.1 ps, TNS -8.86 ns
Detailed routing, rounds 0 to 8    2,387 markers, 67 min            2,475 markers, 59 min
Extracted, before the ECO's swaps  -350.9 ps, TNS -450.7 ns         -288.1 ps, TNS -266.8 ns
Swaps to SLVT                      2,834                            2,828
Extracted, ECO database            -351.0 ps, TNS -359.4 ns         -288.0 ps, TNS -210.1 ns
Hold, ECO database                 -69.1 ps, TNS -6.24 ns           -177.3 ps, TNS -23.09 ns
Slew and capacitance violations    597 and 0                        326 and 1
Final database                     452.5 MB                         318.7 MB
================================== ================================ ===============================================

By the stage logs, route repair took 84 minutes, the global-route stage 1.3 minutes (it reads the guides), detailed routing 64 minutes on 14 threads (59 for its rounds), the ECO 9.5 minutes in its two sessions and fill 1 minute. The incremental route ends with GRT-0115 (routing finished with congestion) and prints no overflow figure. Detailed routing ran:

======= ============ =========
Round   Markers      Time
======= ============ =========
0       74,808       11.4 min
1       26,467       12.7 min
2       24,264       11.5 min
3       6,836        7.7 min
4       4,280        4.3 min
5       3,616        3.0 min
6       3,099        2.6 min
7       2,843        2.8 min
8       2,475        3.3 min
======= ============ =========

Of the 2,475 markers, 2,423 lie in the same box as in run ``verdict-pass`` (x = 104 to 126 um, y = 0 to 60 um), the coalescer region's west edge: end-of-line keep-outs 1,023, shorts 825, metal spacing 238, end-of-line spacing 233, cut spacing 114 and cut shorts 37; by layer M2 1,005, M4 637 and M3 586.

The ECO chose its 2,828 swaps in 5.7 minutes and ``flow/eco_apply.tcl`` made them on the routed database in 3.8 minutes, extraction included. The final stage removed 1,416,803 route guides. The final DEF holds 241,502 ``RECT`` statements, the router's patches among them, where run ``verdict-pass``'s held 1,027.

Sign-off checks
---------------

=============== ======= ==========================================================
Check           Verdict Result
=============== ======= ==========================================================
routing         OPEN    2,489 markers and 781 shorts, no open net; no Min Area or corner-spacing marker (run verdict-pass: 66,745 and 729)
drc             OPEN    73 markers in 5 rules in the 92 sampled windows: M4.S.2 46, M4.AUX.3 12, M4.S.1 12, M5.S.2 2, V4.S.1-2-3 1; no database wire missing from the GDS (run verdict-pass: 27,386 in 14 rules, V1.M2.EN.2 22,772 among them, and 10 wires missing)
lvs             OPEN    206 shorts (run verdict-pass: 240), every database wire in the GDS
slack           OPEN    setup func SS -288.0 ps (2,413 of 38,909 endpoints, TNS -209.8 ns), TT -33.2 ps (24); output setup -38.9 ps at ``lsu_req_ready``; hold -188.9 ps at SS (248 endpoints), -179.5 ps at TT (656) and -172.3 ps at FF (1,238, TNS -29.53 ns) in both modes
electrical      OPEN    slew over 320 ps on 295 pins at SS, 118 at TT and 147 at FF (run verdict-pass: 577, 206, 192), worst 881 ps at ``u_back.u_staging._3440_/D``; one pin over its capacitance (57.6 fF against 46.1 fF, ``u_back.u_staging._3439_/Y``)
parasitics      PASS    3 of 3 items
corners         PASS    11 of 11 items
clocks          OPEN    slew 360.4 ps at TT on 99 of 18,196 clock pins (at most 60), worst ``u_back.u_crossbar.sector_y_q[249]``; port skew 188.6 ps at SS on 103 of 2,812 port registers (at most 47.2), worst ``u_back.u_l1_return.return_data[232]`` at 614.8 ps against a mean of 426.2 ps (run verdict-pass: 80.7 ps on 32 pins, 54.6 ps on 23 registers)
power           PASS    115.4 mW in the workload at TT (74.6 mW in the macros)
ir              FAIL    1.06% on VDD (7.4 mV) and 1.01% on VSS (at most 2%); fails only on the pending row of the worktree's commit, which had nothing left under it
=============== ======= ==========================================================

With the patches kept, the routing check reads what detailed routing left: 2,489 markers, nearly all at the coalescer region's west edge, where the first route's overflow lies. The DRC deck's V1.M2.EN.2, M2.S.6 and M3.S.6 markers and the ten M2 wires missing from the GDS are gone, so they came from the missing patches. What is left at the deck (M4 and M5 spacing, M4 bends) lies at x = 115 to 121 um, y = 39 to 47 um, in the same place, with 12 M4.S.1 markers at (201.2, 76.7) um.

The incremental route gained setup after extraction as it did at global routing: -288.0 ps against -351.0 ps, TNS -209.8 ns against -359.2 ns, and half the slew misses. Hold got worse, from -69.1 ps to -188.9 ps at SS. The worst hold path is the one that the route-study trial read on the incremental route: the input port register ``u_back.u_l1_return.return_data[231]``, whose clock passes a cloned clock gate and arrives late against the registers that set the port's budget, so that the input's minimum delay no longer covers it. Of the 244 endpoints with negative hold slack at SS in the functional mode in sign-off's timing facts (``sta.tsv``; the check counts 248), 136 are inputs into the L1 return port's registers, 53 other paths into the staging buffer, 33 scan inputs and 22 others; 1,238 endpoints miss at FF. The clocks check shows the same: port-register skew of 188.6 ps and clock slew of 360.4 ps at TT, at ``u_back.u_crossbar.sector_y_q[249]``, the pin that the route-study trial read at 395.7 ps on the incremental route. The incremental route keeps the first route's clock wires, which the fresh route of run ``verdict-pass`` routed anew; that difference is the likely cause, but it has not been checked net by net. So the incremental route gains setup and loses the clock tree, and the chain needs both: clock wires routed afresh, or clock drivers sized on the first route before the incremental route starts.

What was not run or not checked
-------------------------------

No whole sign-off run ran on this layout, so the function, logic, project and constraint checks (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults``, ``record``) have no result from it, there is no verdict line and ``runs/signoff.csv`` keeps run ``verdict-pass``'s figures. The own checks did not run on this final database. Detailed routing stopped at its bound of round 8. The ECO repaired no slew, clock slew or hold. The hand-off views were not written.

.. image:: images/patch_pass.png
   :width: 100%

Final database of run ``patch-pass``, drawn by ``make layout-image LAYOUT_ODB=<run's build folder>/flow/final.odb LAYOUT_IMAGE=runs/images/patch_pass.png``. The placement is run ``verdict-pass``'s up to hold repair; the routing markers lie at the coalescer region's (red) west edge, from the south edge up to y = 60 um.
