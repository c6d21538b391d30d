First full pass: the frozen RTL from synthesis to sign-off
==========================================================

This run took the RTL of commit ``41cc289``, the first that Icarus elaborates and the one at which the RTL is frozen, from synthesis into detailed routing with the scripts of commit ``32df45c``. It is the first run with timing repair after the clock tree, hold repair and a global route with no overflow. It was meant to give every sign-off check a figure, and it did not get that far: detailed routing ended with 675 violations, and fill, the stream and sign-off had not run when this record was last written.

Synthesis and floorplan
-----------------------

Synthesis gave 105,031 cells, 13,979.0 um2 of cells and 5,056.1 um2 of macros, so the floorplan made a die of 260.064 x 162.540 um at 46.02%. These are the frozen outline's figures in the implementation plan.

Global placement diverged
-------------------------

The first placement of this netlist did not converge. The coalescer's region settled at iteration 365, and the rest of the block then spread its wirelength from 0.96 m to 16 m and stayed at an overflow of 0.27 until the placer's last iteration:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -6.564458e-09
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5061. Placement may have failed to converge.
   Design area 52140 um^2 126% utilization.

The timing-driven placer was chasing ``scan_en``, whose net to the 18,197 scan flops is not yet buffered at that point. On the scan-inserted netlist the worst setup slack is -64.3 ns with the enable free and +94.8 ps with it at 0. Global placement now holds ``scan_en`` at 0, as detailed placement already did, and the next placement converged at iteration 390 with a wirelength of 1.13 m.

Why timing repair was slow
--------------------------

Run ``first-pass`` put the slow repair down to the port delays that refer to register pins. That was wrong. On the first-pass database after the tree, with the slow corner loaded, the time an iteration of ``repair_timing -setup`` takes follows OpenSTA's clock reconvergence pessimism removal (CRPR), not the form of the port delays. The virtual clock was a trial that gave each clock a twin whose ideal latency was the mean arrival.

=================================== ============================ =======================
CRPR                                Ports count from             Time an iteration
=================================== ============================ =======================
on                                  the reference pins           1.4 s a move (first-pass)
on                                  a virtual clock at the mean  2.8 s (60 iterations)
off                                 a virtual clock at the mean  0.20 s (740 iterations)
off                                 the reference pins           0.15 s (590 iterations)
=================================== ============================ =======================

The reference pins stay, and the virtual clocks were dropped.

With CRPR off, setup reads worse by the derates on the part of each clock path that launch and capture share, so ``flow/clock_repair.tcl`` and ``flow/global_route.tcl`` repair setup with it off and err on the safe side. For hold the same pessimism would fail nearly every short path, so ``flow/hold_repair.tcl`` repairs hold at both corners with the derates taken off as well, to a margin of 20 ps. On the first-pass database it found 20,029 endpoints, inserted 18,156 buffers (8.3% of the area) in 8 minutes and left -8.6 ps of hold with derates and CRPR back on. Most of the endpoints are scan inputs, whose paths from the previous flop on the chain have no logic to absorb the skew between them.

Global routing
--------------

On the first-pass database the overflow lies in one column, x = 104 to 123 um, the middle macro pair of both staging rows, from the bottom of the die to the top. The register files block M1 to M4, so horizontal routes over them have M6 only, with a capacity of 6 a gcell. The nets there are the L1 return data (``u_back.return_data``) on its way from its registers in the macro channels to the write ports of the macros on the other side of the pair, and the staging read data on its way west to the crossbar.

Each line below is a three-round route of that database with the trunks' double-spacing rule taken off, since with it the router spent hours taking the rule off a few trunks at a time. The layer reserves were then lowered where the overflow was.

=========================================== =========== ====== ====== ======
Reserves on M2, M3, M4, M5, M6, M7          Overflow    M2     M4     M6
=========================================== =========== ====== ====== ======
0.25 on every layer                         13,232      2,335  7,885  2,750
0.25, 0.25, 0.15, 0.15, 0.05, 0.10          4,261       538    2,297  1,342
the same, fifteen rounds                    731         95     119    439
0.20, 0.20, 0.05, 0.10, 0.00, 0.10          1,204       104    334    692
=========================================== =========== ====== ====== ======

The last line's reserves are the flow's, and the clock tree is now built without the double-spacing rule.

Placement, clock tree and repair
--------------------------------

Detailed placement ended at -1.3 ps with ideal clocks. The tree put the core registers between 475 and 650 ps at SS, most of them (17,286 of 18,144) between 500 and 575 ps. Setup then read -214.3 ps, and repair at SS brought it to -139.7 ps. Hold repair at SS and FF found 19,241 endpoints, inserted 1,988 buffers and left -51.2 ps, read without derates.

=================================== ========== =========== ============== =============
Stage (SS, placement parasitics)    Setup WNS  Setup TNS   Hold WNS       Cell area
=================================== ========== =========== ============== =============
Detailed placement, ideal clocks    -1.3 ps    -1.3 ps     not timed      21,107 um2
Clock tree                          -214.3 ps  -153.7 ns   -159.2 ps      not read
Setup repair                        -139.7 ps  -46.9 ns    not read       22,415 um2
Hold repair (no derates)            -57.6 ps   not read    -51.2 ps       24,225 um2
=================================== ========== =========== ============== =============

The worst setup paths after repair are skew, not logic. The path below launches at 613.7 ps and is captured at 400.2 ps, so it loses 213 ps to the tree, while its logic takes 837 ps of the 915 ps that the period leaves after uncertainty:

.. code-block:: text

   Startpoint: u_back.u_engine.started_q[3]$_SDFFE_PP0P_
   Endpoint: u_back.u_crossbar.bank_first_from_y_q[2]$_DFF_P_
    613.7  613.7   clock network delay (propagated)
   1450.3          data arrival time
    400.2 1343.2   clock network delay (propagated)
   -137.8          slack (VIOLATED)

The clock-gate enables lose the same way, since each gate sits about 200 ps above its registers. Three trial trees on the same placement, read the same way, moved the bulk of the registers earlier by about 75 ps and shortened the late tail, but did not narrow the bulk's spread of about 100 ps.

=================================================== ====================== ==================
Tree                                                Bulk of the registers  Registers past 575 ps
=================================================== ====================== ==================
The flow's (clusters by default, balanced levels)   500 to 575 ps          648
Levels not balanced                                 425 to 525 ps          6
Clusters of 16 within 40 um, with or without        425 to 525 ps          3
balanced levels
=================================================== ====================== ==================

The flow's global route of this run's database converged in 13 rounds with no overflow left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              933006        486031           52.09%             0 /  0 /  0
   M4             1181446        453088           38.35%             0 /  0 /  0
   M6              989402        287824           29.09%             0 /  0 /  0
   Total          6163083       2162745           35.09%             0 /  0 /  0

Setup on global-route parasitics read -303.6 ps (TNS -226.7 ns), against -139.7 ps on placement parasitics after repair. Setup repair at that point took the worst slack from -242.8 to -174.3 ps (CRPR off) in 27 minutes, but the incremental route that follows such a repair then stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (273, 75) usage=65535 limit=3300

A usage of 65535 is the router's edge counter wrapping below zero in incremental mode, so the stage now routes only, and the repair after routing waits for a stage that repairs and then routes afresh.

Detailed routing
----------------

Detailed routing on eight threads needed 21 GB and about 16 minutes a round at first, three minutes in rounds 5 to 8 and about ten from round 10 on:

============ ============
Round        Violations
============ ============
0            76,018
1            28,307
2            25,513
3            8,028
5            3,998
8            2,632
10           1,312
12           938
13           784
14           763
15           740
16           675
============ ============

A second detailed route of the same global route, bounded at rounds 0 to 16 by commit ``c25cb32``, repeated these counts exactly at eight threads. Its rounds from 12 on took 25 to 30 minutes each, with the machine's load below five, so one or two workers in the writeback band set the pace. Detailed routing ended after round 16 with 675 violations, 669 of them in the same box (end-of-line keep-outs 278, shorts 220, metal spacing 76, end-of-line spacing 68; M2 337, M4 173, M3 125), and no antenna violation (the kit's technology file has no antenna rules). The fill that followed stopped with DPL-0050, since only LVT fillers were named, and was run again with SLVT fillers added (commit ``aaa93cc``), which placed 549,293 fillers and wrote the final database. Sign-off's ``placement``, ``macros`` and ``grid`` checks pass on it. The rule report fails on one item, clock trunks below M6:

.. code-block:: text

   clock        nets       M1       M2       M3       M4       M5       M6       M7
   trunk        1170      0.0    337.7    827.3    971.0   1084.8   8875.8   6951.4
   clock_trunks       FAIL    1635 shapes

Both routing stages set M6 to M7 for clock nets before they route, and the trunks still have these shapes lower down. The cause has not been found yet.

After round 10 the markers were mostly end-of-line keep-outs (606), shorts (375), end-of-line spacing (138) and metal spacing (135), on M2 (663), M4 (290) and M3 (249). Nearly all lie in the writeback band between the macro rows, next to the middle macro pair (x = 100 to 140 um, y = 100 to 140 um, 1,103 of the 1,312), where the engine's cells, the tree's leaves and the hold buffers are densest. The next placement needs less density there.

What was not run
----------------

When this record was written, detailed routing had ended with 675 violations and fill had run, but the stream, the views, ``make signoff``, the IR drop with ``power.macro_mw`` and the scan shift on the final netlist had not run. No figure here comes from extracted parasitics, and the sign-off timing of this design is not known.

.. image:: images/full_pass.png
   :width: 100%

The picture is drawn by ``make layout-image LAYOUT_ODB=build/flow/global_route.odb LAYOUT_IMAGE=runs/images/full_pass.png``.

The final database of this run, fill left out of the picture:

.. image:: images/full_pass_routed.png
   :width: 100%
