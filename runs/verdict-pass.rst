Verdict pass: ``make signoff`` from an empty build folder to GDS and its sign-off verdict
=========================================================================================

This run is ``make signoff SIGNOFF_THREADS=14`` on a worktree of commit ``4da8b6c`` whose build folder started empty, on a machine that held no earlier build. Synthesis to hold repair ran first under ``make hold_repair`` at ``ab9c3f1``, whose inputs to those stages are byte for byte those of ``4da8b6c``, so the stage stamps matched and ``make signoff`` went on from hold repair without redoing them. Commit ``4da8b6c`` takes the second round of route repair out of the chain, bounds detailed routing on 14 threads, and makes the ECO stage swap cells to SLVT only, because with the flow of ``ab9c3f1`` a run from an empty folder would not fit a working session. The RTL is that of ``d195242`` with the array mapping of ``3a0ab2a``.

Stages
------

=============================================== ================= ==========================
SS, placement parasitics unless stated           clean-pass        verdict-pass
=============================================== ================= ==========================
Synthesised cells                                105,609           105,609
After clock repair                               -36.7 ps          -36.7 ps
Design area after hold repair                    22,073 um2        22,073 um2
Route repair, first route                        -387.0 ps         -507.6 ps (TNS -638.3 ns)
After slew repair                                -304.0 ps         -314.7 ps (463 buffers)
After setup repair                               -201.6 ps         -200.7 ps (TNS -147.6 ns)
Fresh global route                               -405.1 ps         -257.3 ps (TNS -252.4 ns)
Fresh route's overflow                           170               198 (M6 192)
Design area after route repair                   22,222 um2        22,209 um2
=============================================== ================= ==========================

Synthesis and the stages to hold repair repeated run ``clean-pass`` exactly (50 minutes from floorplan to hold repair). The first route of route repair read -507.6 ps, as in run ``repair2-pass``, since both carry the M2-only relief reserve of ``d354b39``, and the repairs after it ended as in that run. The fresh route of the repaired placement read -257.3 ps with an overflow of 198, the same figures as the route that opened run ``repair2-pass``'s second round on the same placement. By stage database times, synthesis took 5 minutes, floorplan to hold repair 47, route repair 101, the fresh route stage 43, detailed routing 73 (pin access included), the ECO 6, and fill with the stream 6.

The overflow lies in horizontal gcell edges along x = 117.4 um, from y = 2 to 26 um, which is the coalescer region's west edge, and the nets over capacity there are the coalescer's chunk head and tail buses:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:net10145 ... net:u_front.chunk_head\[324\] ... net:u_front.chunk_tail\[278\] ...
     comment: capacity:30 usage:31 overflow:1
     bbox = (117.4200, 19.3800) - (117.9900, 19.9500) on Layer -

Detailed routing
----------------

Detailed routing ran rounds 0 to 8 (``-droute_end_iter 8`` gives nine rounds, one more than the comment of ``4da8b6c`` says) on 14 threads in 67 minutes after pin access, with a peak of 24.0 GB:

======= ============ =========
Round   Markers      Time
======= ============ =========
0       74,448       13.5 min
1       25,551       13.3 min
2       25,022       12.5 min
3       6,776        8.0 min
4       4,488        4.1 min
5       3,524        3.2 min
6       3,173        3.5 min
7       2,795        3.1 min
8       2,387        5.6 min
======= ============ =========

Of the 2,387 markers left, 2,353 lie in one box at x = 104 to 126 um and y = 0 to 60 um, around the same region edge and the LSU request ports on the south edge. By type they are end-of-line keep-outs 960, shorts 804, end-of-line spacing 228, metal spacing 225, cut spacing 116 and cut shorts 45, and by layer M2 931, M4 630, M3 563, V3 74 and M5 66.

ECO
---

The ECO stage extracted the routed wires and swapped cells to SLVT on those parasitics:

=============================================== ============================ ============================
SS and FF, extracted                             Before the swaps             After the swaps
=============================================== ============================ ============================
Setup WNS, TNS                                   -350.9 ps, -450.7 ns         -351.0 ps, -359.4 ns
Hold WNS, TNS                                    -69.1 ps, -6.24 ns           -69.1 ps, -6.24 ns
Pins over their slew limit                       602                          597
SLVT cells                                       22,754 of 121,537            25,588 (21.05%)
=============================================== ============================ ============================

The 2,834 swaps took 92 seconds and gained 91 ns of TNS but nothing at the worst path, which runs from the split unit through the coalescer into the micro-TLB and meets a capture clock 105 ps earlier than its launch clock:

.. code-block:: text

                      504.6  504.6   clock network delay (propagated)
     2    2.7   46.0   82.5  587.0 ^ u_front.u_split.crosses[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.3   31.9  176.8  809.7 v u_front.u_coalescer._78925_/Y (AO33x2_ASAP7_75t_SL)
     5   38.0  102.3  124.1 1262.0 ^ u_front.u_coalescer._81220_/Y (INVx13_ASAP7_75t_SL)
                11.6    0.1 1664.5 ^ u_front.u_tlb.out_new_lanes[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      399.5 1342.5   clock network delay (propagated)
                            -351.0   slack (VIOLATED)

The stage's check that every cell keeps its footprint was seen to fail once on a bad input: a copy of the stage on the hold-repaired database that also allowed sizing stopped with FLW-0120 on 38 resized cells.

Sign-off
--------

``signoff run signoff/daphnis_cu.toml -j 14 --record`` started on the final database and GDS at 06:03 UTC. When the working session closed at 08:11 it had not ended, so there is no verdict line, no ``report.json`` and no record in ``runs/signoff.csv`` from this run. It ran the port audit of the two modes one after the other on one thread each: the shift mode's took 66 minutes (06:50 to 07:56), and the functional mode's was 15 minutes in. Run ``tree-pass``'s whole sign-off run took about 85 minutes. The checks that had printed their result by then:

=============== ======= ==========================================================
Check           Verdict Result
=============== ======= ==========================================================
rebuilt         N/A     no [[rebuilt]] view is listed
lock            PASS    2 of 2 items passed, 0 s
frozen          N/A     the configuration freezes nothing
size            PASS    2 of 2 items passed, 49 s
antenna         N/A     the kit has no antenna rules
structure       PASS    7 of 7 items passed, 84 s
design          PASS    14 of 14 items passed, 100 s
bench           PASS    16 of 16 items passed, 121 s
coverage        PASS    3 of 3 items passed, 121 s
placement       PASS    4 of 4 items passed, 170 s
equiv           PASS    6 of 6 items passed, 242 s
mutants         PASS    2 of 2 items passed, 471 s
rtl             FAIL    6 of 7 items passed, 513 s
gatesim         PASS    24 of 24 items passed, 560 s
crossings       PASS    8 of 8 items passed, 746 s
drc             OPEN    2 of 16 items passed, 863 s
grid            PASS    7 of 7 items passed, 1954 s
lvs             OPEN    5 of 7 items passed, 2375 s
macros          PASS    7 of 7 items passed, 2382 s
electrical      OPEN    7 of 13 items passed, 2776 s
parasitics      PASS    3 of 3 items passed, 2776 s
slack           OPEN    28 of 36 items passed, 2782 s
corners         PASS    11 of 11 items passed, 2782 s
=============== ======= ==========================================================

Not finished at the close: ``routing``, ``power``, ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record``. The routing check had run three of its tiles.

The worst setup path at SS is the one that the ECO read. Hold misses lie on scan hops between units, the worst from ``u_back.u_engine.direct_offset_q[7]`` to the scan input of ``u_front.u_former.lm_direct_offset[20]``. The slew misses are worst on staging-buffer gates (1.249 ns at ``u_back.u_staging._4811_/A``). Route repair repairs slew on its first route only, and the fresh route and detailed routing come after it. The ``rtl`` check failed only because its pending row had nothing left under it: with the array mapping of ``3a0ab2a`` the final netlist now matches the RTL, and the row is removed.

The DRC deck ran on 92 of the die's 459 windows. Beside the router's markers it found the database's wires missing from the GDS at 10 places on M2, and 22,772 V1.M2.EN.2 markers spread over every window (372 in the 10 um square at x = 140 um, y = 0 um, the most in one square), which run ``tree-pass`` did not show; their cause is not found. The swaps to SLVT do not explain them, since the kit's LVT and SLVT abstracts differ only in their implant layers.

Sign-off run to its verdict
---------------------------

The sign-off run was started again in the next working session, as ``make signoff SIGNOFF_THREADS=7`` on the same worktree of ``4da8b6c`` and the same build folder. Every flow stage was up to date, so make ran only the sign-off run and the own checks. It took 2 hours 48 minutes and ended with a verdict:

.. code-block:: text

   OPEN  routing      4 of 44 items passed, 10052 s
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  ir           2 of 3 items passed, 9224 s
           fail pending/*: nothing fails under the pending row daphnis_cu:ir: remove the row
   SIGNOFF FAIL daphnis_cu (not signed off): 21 passed; failed: rtl, ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Its 18 figures are in ``runs/signoff.csv`` (``--record``). The checks that had not ended in the first session gave:

=============== ======= ==========================================================
Check           Verdict Result
=============== ======= ==========================================================
power           PASS    115.4 mW in the workload at TT (74.6 mW of it in the macros, with ``power.macro_mw``)
sdc             PASS    21 of 21 items
constrained     PASS    19 of 19 items
exceptions      PASS    3 of 3 items
clocks          OPEN    slew 80.7 ps at TT on 32 of 18,196 clock pins (at most 60), worst ``u_back.u_staging.arrived_q[151]``; port skew 54.6 ps at SS on 23 of 2,812 port registers (at most 47.2)
ir              FAIL    1.06% on VDD (7.4 mV) and 1.01% on VSS (at most 2%), worst at a staging macro; fails only on its pending row, which had nothing left under it
routing         OPEN    66,745 markers, 729 shorts, no open net of 119,042
levels          N/A     no macro is a hardened block
goals           PASS    3 of 3 items
faults          PASS    1 of 1 items
record          N/A     18 figures written
=============== ======= ==========================================================

The routing check reads the wires back from the final database and runs the router's checker on them. Of its 66,745 markers, 39,465 are Min Area (30,535 on M2) and 24,865 corner spacing (14,970 on M3), spread over the whole die, against 2,387 markers that detailed routing left. The check's note gives the cause: the ECO stage wrote its database after ``extract_parasitics``, which rewrote the wires without the router's patches. The route study's section on it gives the count of patches before and after, and commit ``34f62e2`` makes the swaps on the routed database in a session of its own. The DRC deck's V1.M2.EN.2 markers are plausibly the same patches missing from the GDS. The IR-drop check passes with the grid of ``f2c39ee``, so its pending row is removed. The ``rtl`` check failed again only on its stale pending row, which ``c944a3b`` has already removed.

The run's wall time was spent on one tool run at a time: sign-off sizes each OpenROAD run's memory at 22 times the database and its own at 60 times, and this final database was 452 MB (96 MB of it parasitics from the extraction, and about 137 MB the fill cells), so no two runs fitted the machine's 47 GB together. The port audits took 54 minutes for the shift mode and about an hour for the functional mode.

Own checks
----------

``make -k own-checks`` on the final database, run beside the sign-off run with the same inputs:

=============================== ======= =====================================================
Check                           Verdict Figures
=============================== ======= =====================================================
Four-state reset (Icarus)       PASS    369 core and 32 APB samples, no control output unknown
Scan shift                      PASS    17 chains, 18,196 scan flops, 4,600 shift cycles
Rule report                     FAIL    clock_trunks: 59 trunk shapes below M6; eight items pass
Design figures                  PASS    SLVT 22.11% (25,588 of 115,720), utilization 53.28%
=============================== ======= =====================================================

The clock trunks carry 6.4 um on M2, 26.3 um on M3, 40.8 um on M4 and 25.5 um on M5, against 1,365.6 um on M6 and 1,822.1 um on M7, for example an M3 segment of 1.35 um on ``clknet_leaf_28_clk`` at (54.3, 119.6) um.

What was not run or not checked
-------------------------------

The sign-off run did not end within the first working session, and was run again to its verdict in the next one on the same build folder. Detailed routing stopped at its bound of round 8, so the routing, DRC and LVS figures are those of an unfinished route. The ECO repaired no slew, clock slew or hold. The hand-off views (``make views``) were not written from this run. The DRC deck ran on a sample of windows, as sign-off draws it.

.. image:: images/verdict_pass.png
   :width: 100%

Final database of run ``verdict-pass``, drawn by ``make layout-image LAYOUT_ODB=<run's build folder>/flow/final.odb LAYOUT_IMAGE=runs/images/verdict_pass.png``. The routing markers and the overflow lie at the coalescer region's (red) west edge, from the south edge up to y = 60 um.
