Route-hold trial: hold repair on the global route
=================================================

Hold misses survive to sign-off (-86.2 ps at FF on 772 endpoints in run ``bank-pass``), because the flow repairs hold only on placement parasitics (stage ``hold_repair``) and the routed ECO that repaired it was not kept. The global route of ``bank-pass`` already read -68.8 ps of hold at SS. This trial repaired hold inside route repair, on the first route's parasitics, so that the incremental route would carry the buffers into detailed routing.

The trial ran the route repair script from ``bank-pass``'s ``hold_repair.odb`` (the same database as release 1.0's) with two changes: both corners loaded, as in stage ``hold_repair``, and ``repair_timing -hold -hold_margin 5 -max_buffer_percent 5`` with the kit's hold buffers freed, after the setup repair and before the incremental route ends. It then ran stage ``global_route`` to read the result. It ran on six threads beside release 1.0, and from 04:50 at the lowest priority beside that run's detailed route, so its first route and its times are not those of the chain.

================================== ====================== ======================
Figure (SS unless named)           bank-pass, release 1.0 route-hold-trial
================================== ====================== ======================
First route of route repair        -236.3 ps, TNS -101.4  -293.7 ps, TNS -149.1
After setup repair on that route   -64.1 ps, TNS -14.8    -57.5 ps, TNS -5.3
Hold before hold repair, SS / FF   not read               -51.8 / -62.0 ps
Hold buffers                       none                   935
Incremental route, setup           -150.6 ps, TNS -21.7   -299.4 ps, TNS -20.0
Incremental route, hold at SS      -68.8 ps               10.7 ps
Incremental route, hold at FF      not read               -7.3 ps (in session)
Design area after route repair     22,109 um2             22,295 um2
================================== ====================== ======================

TNS is in ns. The hold repair took 19 minutes at the lowest priority. It took hold at SS from -68.8 ps to +10.7 ps and at FF to -7.3 ps, for 935 buffers (0.4% of the area). The setup repair with both corners loaded also ended better than the chain's (-57.5 against -64.1 ps), on a first route that was 57 ps worse.

The incremental route that places the buffers and moves their neighbours then took the worst setup path from -57.5 to -299.4 ps. The worst paths start at the writeback engine's pending flags and cross long detours::

     4   41.9  126.0   41.9  606.4 v place16500/Y (BUFx3_ASAP7_75t_L)
     3    3.3   36.1  241.0  847.4 v u_back.u_engine._25537_/Y (OA22x2_ASAP7_75t_L)
     9   10.1   55.6  182.9 1144.5 ^ place13328/Y (BUFx3_ASAP7_75t_L)
     1    2.2   95.1  147.0 1509.2 ^ u_back.u_engine._32902_/Y (AOI21x1_ASAP7_75t_SL)
                            -299.4   slack (VIOLATED)

So the trial stays off the main line. Total negative slack is no worse than the chain's, and the loss sits on a few engine nets whose routes the incremental route moved, which is the same weakness that the routed ECO showed after detailed routing. Hold repair on the routed wire lengths works. What remains is to keep the setup paths it touches in place, either by repairing hold after the incremental route with a setup guard and routing only the new buffers, or by keeping the engine compact so that its nets have no room to detour.
