Route-layers trial: where route repair lost its setup, and the resistance-aware route
=====================================================================================

Release 1.0's route repair read -64.1 ps after its setup repair and -150.6 ps once its incremental route had ended, and its fresh global routes had read 100 to 250 ps worse than placement in every run since ``map-pass``. This trial looked for the cause on release 1.0's own databases and tried three changes, each judged at the global route. All of them started from release 1.0's ``hold_repair.odb`` (commit ``155c9f1``, whose flow up to that stage equals ``b9a2ef8``'s), in worktrees of ``b9a2ef8`` with the changes named below. Slack is at SS in the functional mode, read by the flow's own sessions on global-route parasitics; TNS is in ns.

Causes found
------------

**Every cell moved after routing.** ``detailed_placement`` gives each cell the orientation of its row. On ``hold_repair.odb`` it turned back all 44,496 cells that ``optimize_mirroring`` had flipped (counted by a session that compared orientations before and after), and in route repair the mirroring after it flipped 44,913 again. The incremental route that closed route repair therefore routed nearly every net again, on top of the repairs.

**Critical nets on resistive layers.** With the mirroring taken out and only the new and resized cells legalised (trial A below), the incremental route routed only the nets of the changed cells and read worse still, -295.0 ps. Its worst path runs inside the writeback engine, with three long nets of 170 to 210 ps each::

     3   40.4   26.9   30.8  556.7 v place17614/Y (BUFx5_ASAP7_75t_SL)
     3    3.0   36.5  203.0  759.6 v u_back.u_engine._25542_/Y (AND5x2_ASAP7_75t_SL)
     1   41.4   17.0   55.8  947.9 v wire26068/Y (BUFx16f_ASAP7_75t_L)
     1    0.9   28.6  172.3 1120.2 v u_back.u_engine._39772_/Y (AO221x1_ASAP7_75t_SL)
     2   35.8   44.5   30.2 1300.8 ^ place9759/Y (BUFx6f_ASAP7_75t_L)
     4    7.9   44.7  210.3 1511.1 ^ clone26612/Y (BUFx4_ASAP7_75t_L)
                            -295.0   slack (VIOLATED)

About 40 fF of wire on each is some 200 um. The platform's layer figures give M2 46, M3 36, M4 20 and M6 12 ohm/um, so such a net on M2 or M3 carries three to four times the resistance it would have on M6 or M7. A plain fresh route of the same placement read -257.0 ps where the placement itself read -41.1 ps. The router's ``-resistance_aware`` option moves the critical nets to the upper layers, and with it the same placement read -23.7 ps.

**Clock trunks on M4 and M5.** Release 1.0's global route put 189.8 um of M5 and 47.3 um of M4 on the trunk ``clknet_4_7__leaf_clk``, and ``clknet_3_0_0_clk`` had no guide above M5, although the clock layer range is M6 to M7. Trial A, whose incremental route left the clock nets alone, kept the same guides, so they come from the first route of route repair. In release 1.0's sign-off, the net below ``clkbuf_4_7__f_clk`` took 65.7 ps of wire delay and reached the leaf buffer with 224.8 ps of slew (read at TT on the final database and its SPEF), and it clocks the L1 return port's registers that led the port-skew misses (``return_data[295]`` at 484.0 ps against a mean of 382.4 ps). Over all trunks, the guides below M6 came to 232.1 um on M4 and 364.4 um on M5 in trial A's route and 229.3 and 261.2 um in its plain fresh route (where ``clknet_3_0_0_clk`` again stayed on M4 and M5), against 120.8 um on each of M1 to M3, which are the pin stacks. In the resistance-aware routes they came to 123.3 and 130.7 um (trial A) and 125.0 and 128.4 um (trial B): the pin stacks and little else.

Trials
------

========================================== =========================== ============================== =====================================
Step                                       Release 1.0 (as it ran)     Trial A                        Trial B
========================================== =========================== ============================== =====================================
Route repair, corners and threads          SS, 8 threads               SS, 8 threads                  SS and FF, 6 threads
First route of route repair                -236.3 ps, TNS -101.4       the same                       -293.7 ps, TNS -149.1
After slew repair                          -182.6 ps                   the same                       -155.8 ps
After setup repair                         -64.1 ps, TNS -14.8         the same                       -57.5 ps, TNS -5.3
Hold repair (SS / FF before, after)        none                        none                           -51.8 / -62.0 ps, then +6.3 / +5.0 ps
Legalisation                               every cell, then mirroring  changed cells only             changed cells only
Incremental route at the stage's end       -150.6 ps, TNS -22.3        -295.0 ps, TNS -54.8           -216.3 ps, TNS -29.3
Plain fresh route (4 threads)              not run                     -257.0 ps, TNS -105.0          not run
Resistance-aware fresh route (4 threads)   not run                     -23.7 ps, TNS -0.6             -16.5 ps, TNS -0.3
Hold at SS on that route                   -68.8 ps (incremental)      -3.4 ps                        +6.7 ps
Overflow on that route                     0 (first route only)        0                              0
Route time                                 12.9 min (first route)      16.7 min                       17.1 min
========================================== =========================== ============================== =====================================

Trial A is commit ``b9a2ef8``'s route repair with ``detailed_placement`` and ``optimize_mirroring`` after the repairs replaced by a legalisation that holds every cell that the repairs left as it was (``flow/legalize_procs.tcl``: 113,760 cells held). Trial B adds the hold repair of the route-hold trial (both corners loaded, ``repair_timing -hold -hold_margin 5 -max_buffer_percent 5``) after the setup repair (113,210 cells held). The fresh routes ran the flow's routing settings (layer reserves, clock layers, pin access) on the placement that each trial's route repair wrote. The two-corner session reads the same first route 57 ps worse than the one-corner session, as the route-hold trial found; its cause is not found.

Hold at FF on the fresh routes was not read, since the stage's session loads the slow corner only; trial B's repair had left +5.0 ps at FF on its own route.

What the flow takes
-------------------

Trial B with the resistance-aware route is the best reading at the global route: -16.5 ps against the gate of about -47 ps for detailed routing, no hold miss at SS and no overflow. The flow takes it as it ran: stage ``route_repair`` is trial B's script, pinned to six threads, and stage ``global_route`` now routes the repaired placement afresh with ``-resistance_aware``, pinned to four threads, since a route repeats exactly only at a fixed thread count. The incremental route that ends route repair stays, because the repairs read its parasitics, but its guides are no longer what detailed routing follows.

The run that took this database through detailed routing and sign-off is recorded in ``resaware-pass.rst``.
