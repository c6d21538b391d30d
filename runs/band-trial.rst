Band trial: where the store check goes in the floorplan
=======================================================

Run ``storecheck-trial`` left the store check where the placer put it, in the south-west quarter, and its first global route of route repair overflowed by 98,529 tracks. The check compares every lane's page with the pages of the micro-TLB's eight entries, so its natural place is the band along the LSU pins, lane by lane beside the input register and the split unit, with the entries' 256 page bits running along the band. That band was sized for the input register and the split unit alone, and it has no room for another 2,091 um2 of cells. This record gives three trial floorplans that make room, and the one that was kept (``38a9678``).

How the trials ran
------------------

Each trial took the synthesis of ``8c5c3d2`` (run ``storecheck-trial``'s netlist) through the floorplan, power grid, scan, global and detailed placement of the flow at ``2ce2b3b``, with a trial floorplan script, in a worktree and build folder of its own, on seven threads, two trials side by side. All three make room the same way: the band along the LSU pins is as tall as the input register, the split unit and the store check need (40.3 um, at the placement density of 0.6 and with the placer's region charge below), the coalescer's region stands on the band from its west end, as tall as the gap up to the south macro row (157.0 by 23.9 um at (43.2, 41.4)), and the micro-TLB's region is east of it, from the band up (58.8 by 62.7 um). They differ in how the band is held:

- A: one region for the split unit and the store check, over the whole band.
- B: a region for the store check alone, at the bottom of the band (215.8 by 22.5 um), with the split unit free.
- C: no region in the band.

The global placer charges every region with 1,366.5 um2 of the core's fixed cells (``GPL-0017``, "Fixed instances area") and stops when that takes a region over 100% (``GPL-0301``). The first form of A and B, with the band sized without that charge, stopped there at 119.5%, which is why the trials' band is 40.3 um rather than 34.

Each detailed placement that ended was judged by a first global route of the kind that route repair runs, in a session of our own with five rounds against overflow instead of thirty (no clock tree, SS, four threads), as in run ``storecheck-trial``.

Results
-------

=========================================== =================== ================== ================== ==================
Figure                                      storecheck-trial    A: band region     B: check region    C: band free
=========================================== =================== ================== ================== ==================
Global placement, utilisation of the band   no band region      56.3% (top 71.7%)  72.6% (top 66.6%)  no band region
region and of the rest (``GPL-0019``)                                                                 
Global placement, final routing overflow    71.4                347.7              2,312.6            135.5
estimate (``GPL-0041``)
Detailed placement, before / after repair   -413.2 / -40.3 ps   did not end        -268.8 / -49.6 ps  -329.2 / -32.7 ps
First route, total overflow                 83,597              not run            17,937             8,614
Of it on M2 / M4 / M6                       24,540 / 39,618 /   not run            2,385 / 5,340 /    1,204 / 4,116 /
                                            17,950                                 4,029              3,152
Of it on M3 / M5 / M7 (vertical)            597 / 508 / 384     not run            3,403 / 1,839 /    51 / 52 / 39
                                                                                   941
First route, wire demand (tracks)           3,617,928           not run            3,280,577          3,197,006
First route, WNS / TNS                      -533.6 ps /         not run            -563.8 ps /        -444.3 ps /
                                            -149.5 ns                              -72.6 ns           -50.4 ns
=========================================== =================== ================== ================== ==================

Trial A's global placement went through five rounds of routability inflation, with the band region at a target density of 0.87, and its detailed placement had not legalised after 58 minutes on one thread, against 11 minutes in run ``storecheck-trial``, so it was stopped.

Trial B held the store check where it was meant to be, but the input register then sat on top of the check's region, 22 um from the pins, and every lane's address bits ran down through the check to it and back up to the split unit. The overflow of its route in the band is vertical (``warp_addr`` and its buffers, 4,595 and 43,404 entries of the congestion report between x = 120 and 260 um below y = 40 um), and its vertical layers carry four times C's overflow.

.. image:: images/band_trial_b.png
   :width: 100%

Trial B after detailed placement: store check (pink) in its region at the bottom, input register (orange) in a thin line on it, split unit (salmon) above, then the coalescer's region (red) and the micro-TLB's (purple).

Trial C left the band free, and the placer put the input register along the pins, the store check above it across the band and the split unit in a thin band under the loop, which is the order that the wires ask for. Its route overflowed a tenth as much as run ``storecheck-trial``'s, with 12% less wire, and its vertical layers are clear. The worst path of that route runs from the store check's cycle flag through the entries' page select into the split registers, with wires of 216 to 265 ps that the overflow detours::

     71.2   71.2 v u_front.u_store_check.seen$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    225.6  331.8 v place30445/Y (BUFx6f_ASAP7_75t_SL)
    216.8  607.3 v u_front.u_store_check._61464_/Y (AND2x2_ASAP7_75t_L)
    265.2  994.7 v u_front.u_store_check._71066_/Y (AO222x2_ASAP7_75t_L)
    ...
          1332.5   data arrival time
          -444.3   slack (VIOLATED)

.. image:: images/band_trial_c.png
   :width: 100%

Trial C after detailed placement: input register (orange) along the pins, store check (pink) across the band, split unit (salmon) under the coalescer's region (red), micro-TLB (purple) east of it.

What is left of the overflow
----------------------------

Of C's 8,715 overflowing tracks in the congestion report, 4,945 lie in the column from x = 100 to 120 um, from y = 40 um to the north edge, and 2,266 between x = 120 and 160 um from y = 60 to 100 um. Both are horizontal, under the middle pairs of the staging macros, and their nets are the staging macros' read data and the L1 return data (``u_back.u_staging...read_data``, ``u_back.return_data``) with their buffers. The macros leave only M6 for horizontal wires over them, and this column is where the read data of the east banks crosses to the crossbar in the south-west. The column is in every trial, with the store check anywhere. The layer adjustments of stage ``route_repair`` were set against the same crossing on release 1.0's placement, where three rounds left 1,204 tracks and thirteen none, so a route with thirty rounds may clear it, and the route repair of trial C and of the main run will tell.

The kept floorplan
------------------

``38a9678`` takes C. It sizes the band for 50% of its area rather than adding the region charge, which no region in the band pays, so the band is 40.8 um and the coalescer's region 160.1 by 23.5 um at (43.2, 41.9), with the micro-TLB's 55.7 by 66.2 um at (203.3, 41.9). The coalescer's region is more than twice as wide as it is tall (``FLW-0019``), as it was in the band trial of run ``storecheck-trial``, and its worst path after detailed placement and repair in trial C runs from the split registers through the loop into the micro-TLB's stage registers (``out_new_lanes``) at -32.7 ps. Trials A and B are not in the flow.

Run band-pass
-------------

Run ``band-pass`` is ``make hold_repair`` and then ``make route_repair`` in the main worktree at ``38a9678``, on eight threads (route repair on six), with the synthesis of ``8c5c3d2`` (the same netlist, since no synthesis input changed). The placed design checks of CI (``check-constraints``, ``check-floorplan``, ``channel-cut`` and ``flow-early``) passed on its ``global_place.odb``, with the cells and macros at 51.12% of the core.

================ ========== ======================================================================================
Stage            Ended      Result
================ ========== ======================================================================================
floorplan, pdn   08:50      coalescer region 160.1 by 23.5 um at (43.2, 41.9), micro-TLB region 55.7 by 66.2 um
global_place     09:16      the placer's final routing overflow estimate 96.6 (``GPL-0041``), 57% of the core
                            after its repair
detail_place     09:42      -285.6 ps before repair and -59.9 ps after it (ideal clocks, SS), from the split
                            registers through the coalescer loop into the micro-TLB's stage
clock_repair     09:54      -797.4 ps before repair and -91.3 ps after it (propagated clocks), on the same path
hold_repair      10:02      worst hold slack +0.4 ps at SS, setup -91.3 ps; 60% of the core
route_repair     stopped    its first global route (thirty rounds against overflow) took 2 h 12 min and left
                            total overflow 10,241 (M2 1,471, M4 2,919, M6 5,708) and -861.7 ps (TNS -727.4 ns);
                            the run ended with the working session in the repair after it
================ ========== ======================================================================================

.. image:: images/band_pass_placed.png
   :width: 100%

Run ``band-pass`` after detailed placement, drawn by ``make layout-image``. The south band is as in trial C. The back end has moved since release 1.0: the writeback engine (green) fills the band between the macro rows, the staging buffer's own cells (blue) sit in the north-west corner (in trial C, 8,271 of them there, against 5,063 in the rest of the north part above y = 95 um), and the crossbar (cyan) in the south-west and in the channels of the south row, where release 1.0 had the staging cells in the band and the engine west and east of them.

Trial D: a region for the staging buffer
----------------------------------------

Trial D is the floorplan of ``38a9678`` with one more region, for the staging logic and the L1 return port (``u_back.u_staging`` and ``u_back.u_l1_return``, 16,798 cells, the macros left out), over the staging buffer's width from the top of the south macro row to the top of the core (128.5 by 62.0 um at (50.1, 99.5)). It ran as trials A to C did, from the same synthesis, on seven threads, and its first route as C's, with five rounds against overflow.

=========================================== ================== ==================
Figure                                      C: band free       D: staging region
=========================================== ================== ==================
Global placement, utilisation outside the   57.3%              69.0%
regions (``GPL-0019``)
Detailed placement, before / after repair   -329.2 / -32.7 ps  -218.0 / -3.9 ps
First route, total overflow                 8,614              1,667
Of it on M2 / M4 / M6                       1,204 / 4,116 /    250 / 681 / 542
                                            3,152
Of it on M3 / M5 / M7 (vertical)            51 / 52 / 39       99 / 57 / 38
First route, wire demand (tracks)           3,197,006          3,173,636
First route, WNS / TNS                      -444.3 ps /        -241.7 ps /
                                            -50.4 ns           -72.0 ns
=========================================== ================== ==================

The column under the middle macro pairs is gone: between x = 100 and 120 um, over the core's whole height, the congestion report holds 306 overflowing tracks against C's 4,945. What is left lies mostly between x = 120 and 180 um below y = 100 um, on the coalescer's region and the channels of the south macro row, where the crossbar now sits. The worst path of the route runs from the L1 return port's slot register through its fan-out buffers to a staging bank's write clock gate, with one wire of 414 ps after a buffer of the placement's repair.

.. image:: images/band_trial_d.png
   :width: 100%

Trial D after detailed placement: the staging logic (blue) over the west half of its region and in the channels of the north row, the writeback engine (green) in the west column beside the lane-map macros, the crossbar (cyan) in the south row's channels and south-west of them. The global placer keeps cells that are not the region's members out of it, so the east half of the band between the macro rows stays empty.

The flow takes trial D's floorplan, and run ``staging-pass`` takes it from the floorplan on.

Trial E: the crossbar in the staging region
-------------------------------------------

Trial E is the floorplan of ``1f45699`` with the crossbar (``u_back.u_crossbar``) added to the staging region's members, 29,984 cells in all, so that the bank select, the crossbar and the assembly registers would fill the band between the macro rows as the plan has them. It ran ``make detail_place`` on eight threads in a worktree of its own. Global placement put the region at 67.9% (``GPL-0019``) and ended with a routing overflow estimate of 220.7 (``GPL-0041``), against 190.2 in run ``staging-pass``, and detailed placement failed (``DPL-0036``) on 163 cells that it could not legalise: the L1 return port's data registers, the input buffers of the L1 return pins and assembly registers of the crossbar. Trial E is not in the flow.
