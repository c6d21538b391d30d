Clean pass: ``make signoff`` from a clean checkout, first part
================================================================

This run is ``make signoff SIGNOFF_THREADS=8``, started at 19:07 UTC, on a worktree of commit ``2b29861`` whose build folder started empty (a link to an empty cache folder), on eight flow threads. It is the first run with the power grid of ``f2c39ee``, the clock-driver sizing of ``3f4ca75`` and the ECO stage of ``3d7c151`` together, and the first ``make signoff`` of this RTL (``d195242`` with the array mapping of ``3a0ab2a``). The working session closed while the run was in round 14 of detailed routing, so this record gives the stages that finished. The stage databases stay in the run's build folder, so ``make signoff`` at the same commit continues from the last finished stage.

Stages
------

=============================================== ================= =================
SS, placement parasitics unless stated           map-pass          clean-pass
=============================================== ================= =================
Synthesised cells                                105,609           105,609
Utilization at the floorplan                     46.29%            46.29%
Detailed placement, before and after repair      -356.9, -21.4 ps  -356.9, -21.4 ps
After the tree, before repair                    -543.4 ps         -543.4 ps
Clock drivers sized up for clock-pin slew        0                 16
After clock repair                               -36.7 ps          -36.7 ps (TNS -0.76 ns)
Hold buffers, hold after repair                  2,733, +0.8 ps    2,609, +2.1 ps
Design area after hold repair                    22,085 um2        22,073 um2
Route repair, first route                        -285.0 ps         -387.0 ps (TNS -418.9 ns)
First route's overflow                           0                 168 (M6 163, M2 5)
After slew repair                                -210.8 ps         -304.0 ps (469 buffers on 258 nets)
After setup repair                               -147.7 ps         -201.6 ps (TNS -94.6 ns)
Fresh global route                               -321.2 ps         -405.1 ps (TNS -327.2 ns)
Fresh route's overflow                           203               170 (M6 169, M2 1)
Design area after route repair                   22,232 um2        22,222 um2
=============================================== ================= =================

Synthesis, floorplan, placement and the tree repeated run ``map-pass`` exactly, which is as expected at eight threads: the grid of ``f2c39ee`` changes only metal above the rows. The clock-driver sizing of ``3f4ca75`` acted as in its trial (15 and then 1 driver), and hold repair then needed 1,580 and 1,029 buffers. Synthesis took 5 minutes, the stages from floorplan to hold repair 50 minutes, route repair 88 minutes (its global route 30) and the fresh route 35 minutes.

The first route of route repair differed from run ``map-pass``'s with the same placement and layer settings apart from the grid's M7 straps (675,572 derated M7 resources against 675,992): it ended with an overflow of 168 on M6 and read 102 ps worse. The repairs after it then ended 54 ps worse, and the fresh route of the repaired placement read -405.1 ps. Both routes printed the 29 GRT-0114 warnings of the M3 region reserve that the route study found. The worst path on the fresh route has the shape seen before, a cell of the staging buffer driving a register file's write data over a long wire:

.. code-block:: text

     1   67.3  359.4   60.9 1447.3 ^ u_back.u_staging._5320_/Y (AO21x2_ASAP7_75t_SL)
               741.5  325.1 1772.4 ^ u_back.u_staging.g_bank[0].g_word[3].u_ram.u_macro/wdata_in[41] (fakeregfile_128x64)
                      468.3 1411.3   clock network delay (propagated)
                            -405.1   slack (VIOLATED)

Detailed routing
----------------

Detailed routing started on that route with its bound of 20 rounds:

======= ============ =========
Round   Markers      Time
======= ============ =========
0       75,284       19 min
1       26,541       17 min
2       25,250       14 min
3       7,114        9 min
4       4,644        4 min
5       3,864        4 min
6       3,238        3 min
7       2,990        3 min
8       2,664        4 min
9       2,308        6 min
10      1,615        8 min
11      1,488        11 min
12      1,117        14 min
13      965          20 min
======= ============ =========

The late rounds grew slower again, from 3 minutes for round 6 to 20 minutes for round 13, where run ``tree-pass``'s late rounds took about 4 minutes each. Round 14 was running when the working session closed, so the rounds after it, the ECO stage, the stream and the sign-off run had not run.

What was not run or not checked
-------------------------------

No GDS and no sign-off figure of this run exist yet. The ECO stage's detailed routing reached 2.36 million markers in round 0 in the trial of the route study on a far dirtier database; a watch process stops the stage in this run if its markers pass 500,000 or free memory falls under 5 GB, so that the other run on the machine is not taken down.

.. image:: images/clean_pass.png
   :width: 100%

Placement of run ``clean-pass`` after the fresh global route, drawn by ``make layout-image LAYOUT_ODB=<run's build folder>/flow/global_route.odb LAYOUT_IMAGE=runs/images/clean_pass.png``. It is the placement of run ``map-pass``, which this run repeated up to hold repair; the route repair's buffers (grey) differ.
