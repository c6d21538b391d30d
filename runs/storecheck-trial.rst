Store-check trial: the RTL mends of the instruction table, STATUS.IDLE and the store faults, laid out
=====================================================================================================

Three defects were mended in the RTL: the writeback engine could give a second context to an instruction-table entry that it had already taken, ``STATUS.IDLE`` read 1 in the cycle after an acceptance, and a store's first request left 5 + k cycles after acceptance when k leading chunks lost every byte to faults on micro-TLB hits. The first two mends are a few flops each. The third needs the faults of a store's lanes before the coalescer chooses its chunks, and so a compare of every lane's pages with every micro-TLB entry (the store check, plan section "Load path"). This record gives what that compare costs in synthesis and in the floorplan, the form that was kept, and how far its layout went in this run.

Synthesis of the store check
----------------------------

Each synthesis is the flow's stage ``synth`` at the commit named, in a worktree of its own. Cells and area are Yosys's statistics of the whole netlist (macros included in the area), and utilisation is the floorplan's ``FLW-0010`` figure over the frozen core.

============ ============================================ ========= ============ ============ ===============================================
Commit       Store check                                  Cells     Area (um2)   Utilisation  Floorplan
============ ============================================ ========= ============ ============ ===============================================
``9035ff6``  none (release 1.0's RTL, resaware-pass)      105,193   not read     45.87%       as planned
``732a0c8``  both pages in one cycle, 512 compares,       142,989   23,390.9     56.80%       coalescer region 399.1 by 10.6 um, outside the
             speed mapping, loop output register                                          die (``FLW-0019``)
``1821795``  the same in a module of its own, the flow's  140,756   23,206.4     about 56%    not run
             area script
``ec3124c``  two cycles, 256 compares, the flow's area    131,993   21,841.9     53.05%       as planned (regions placed normally)
             script (check 27,144 cells, 2,912.6 um2)
``babd556``  the same, ABC's own script without a delay   124,190   20,953.8     50.91%       as planned
             target (check 19,341 cells, 2,024.5 um2)
``8c5c3d2``  the same, each entry's page minus one kept   121,462   20,989.6     50.99%       as planned
             in the micro-TLB (check 16,768 cells,
             2,054.9 um2)
============ ============================================ ========= ============ ============ ===============================================

The one-cycle array could not stay: the floorplan sizes the split unit's band from the unit's cells, the array made the band so tall that the coalescer's region no longer fitted under the staging macros, and 56.8% of the frozen core is ten points above the 46% that the outline was sized for. The kit's small XOR cells (``XOR2xp5``, ``XNOR2xp5``) are not used by the flow, so a compare of 32 bits maps to about 32 larger XOR or NAND-built cells. Spreading the compares over a store's two cycles in the input register halves the array, and costs the cycle that an output register at the coalescer would have needed, so a store's first request leaves in cycle 6 and a load's in cycle 5.

Mapped without a delay target, ``babd556``'s check left detailed placement at -361.9 ps after repair (ideal clocks, SS), every worst path from the check's cycle flag through a 32-bit decrement of an entry's page into the split registers::

     57.8   57.8 v u_front.u_store_check.seen$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     85.1  169.3 v u_front.u_store_check._59151_/Y (OR5x1_ASAP7_75t_L)
     49.6  218.9 v u_front.u_store_check._59154_/Y (OR5x1_ASAP7_75t_SL)
     50.2  269.1 v u_front.u_store_check._59157_/Y (OR5x1_ASAP7_75t_SL)
     68.7  337.8 v u_front.u_store_check._59161_/Y (OR5x2_ASAP7_75t_SL)
     70.4  408.1 v u_front.u_store_check._59165_/Y (OR5x1_ASAP7_75t_L)
    ...
          1253.0   data arrival time
          -361.9   slack (VIOLATED)

The decrement is done once, when a fill is written, since ``8c5c3d2``. Global placement of ``babd556`` also left seven timing-driven buffers inside the keep-out, which the floorplan check's ``keepout_empty`` caught; the stage now moves such cells to the keep-out's edge (``e1c3f4d``).

Layout of ``8c5c3d2``
---------------------

Run ``storecheck-trial`` took ``8c5c3d2`` from an empty build folder through the flow of that commit (global placement as at ``8c5c3d2``, without the keep-out step of ``e1c3f4d``, which moved no cell on the same netlist). The stages, started at 00:33:52:

================ ========== ======================================================================================
Stage            Ended      Result
================ ========== ======================================================================================
synthesis        00:38:54   121,462 cells
floorplan, pdn   00:41:08   50.99% of the frozen core; coalescer region 81.1 by 46.3 um at (110.1, 19.0), micro-TLB
                            region 57.4 by 64.2 um beside it
global_place     01:07:38   the placer's final weighted congestion 1.16 (it could not reach its target), 58% of
                            the core after its repair
detail_place     01:18:06   -413.2 ps before repair and -40.3 ps after it (ideal clocks, SS), from the split
                            registers through the coalescer loop into the micro-TLB's stage
clock_tree       01:33:43   with its repair, -829.6 ps before and -71.7 ps after (propagated clocks)
hold_repair      01:38:49
route_repair     stopped    its first global route was still in its 30 rounds against overflow, in round 23,
                            when it was stopped at 03:33 to free the machine for the trial below
================ ========== ======================================================================================

A session of our own on ``hold_repair.odb`` ran the first global route of route repair with 5 rounds against overflow instead of 30 (single corner, four threads, beside the run), to see where the overflow lies:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              924607        676034           73.12%             9 /  1 / 29792
    M3             1275252        875627           68.66%             2 /  8 / 1062
    M4             1181762        848672           71.81%            11 /  1 / 45438
    M5             1107965        602688           54.40%             1 /  5 / 723
    M6              989402        624051           63.07%             8 /  1 / 20958
    M7              675572        195384           28.92%             1 /  7 / 556
    Total          6154560       3822456           62.11%            32 / 23 / 98529
    wns max -454.8
    tns max -244937.4

Release 1.0's first route of route repair had no overflow. Binned in squares of 20 um, the overflow fills one column: each square from x = 100 to 120 um holds 2,556 to 3,282 of the 42,063 overflowing tracks of the congestion report, from the south edge to the north, and the next columns hold under 1,300 each. The picture shows why. The placer put the store check (pink) in the south-west quarter, where it pushed the crossbar (cyan) north, while the micro-TLB (purple) that holds the entries' pages is held east of the coalescer's region (red). Each of the 512 page bits of the entries fans out to all 32 lanes' compares, and the lanes' pages come from the input register along the whole south edge, so all of these nets cross the column just west of the loop's region.

.. image:: images/storecheck_trial.png
   :width: 100%

Placed cells of ``hold_repair.odb``, drawn by ``make layout-image`` with the store check in pink.

What follows
------------

The store check needs a place of its own in the floorplan. A trial floorplan held it in an inclusive region along the band of the split unit under the LSU pins (x = 43.2 to 213.0 um, 34.1 um high, under the loop's region and west of the micro-TLB's), and counted its cells in the band's height, so that each entry's pages run along the band to the lanes. The floorplan then flattened the coalescer's region to 124.8 by 30.1 um (``FLW-0019``), where the loop is no longer the cluster that design review finding R8 asks for, and the split unit's cells moved out of the band to the west and north. The trial was judged at detailed placement and at a first route of that database, against the same route of the run's own detailed placement (both without the clock tree, single corner, 5 rounds against overflow, sessions of our own):

=========================================== ====================== ==========================
Figure                                      storecheck-trial       store check in the band
=========================================== ====================== ==========================
Global placement, final weighted congestion 1.16                   1.30
Detailed placement, before and after repair -413.2 / -40.3 ps      -23.5 / 0.0 ps
First route, total overflow                 83,597                 52,367
Of it on M2 / M4 / M6                       24,540 / 39,618 /      12,953 / 22,212 / 13,012
                                            17,950
First route, WNS / TNS                      -533.6 ps / -149.5 ns  -423.4 ps / -126.7 ns
Overflowing tracks in x = 100 to 120 um     26,003 of 40,877       12,228 of 30,208
=========================================== ====================== ==========================

The band placement helps the timing at placement and removes more than a third of the overflow, but the route still overflows far beyond what detailed routing can take, and 40% of the overflowing tracks still lie in the column at x = 100 to 120 um, under the middle pair of the staging macros. The trial's floorplan change is not part of the flow. Detailed routing, the ECO and sign-off of the mended RTL have not run, and sign-off figures in the README remain those of run ``resaware-pass`` on the RTL before the mends.

CI (``bash .ci/run`` with an empty HOME) passed on a clean clone of ``9318cde`` in 37 minutes 45 seconds, beside this run: the function checks, synthesis to global placement of the same netlist and the placed-design checks (floorplan, channel cuts, early sign-off). The clone has no lock folder beside it, so sign-off's ``lock`` check read N/A there.
