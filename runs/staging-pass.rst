Run staging-pass: the mended RTL with the staging region
========================================================

Run ``staging-pass`` takes the mended RTL (synthesis of ``8c5c3d2``) through the flow of ``1f45699``, whose floorplan holds the staging logic and the L1 return port in a region over the staging buffer (trial D of ``runs/band-trial.rst``). It ran as ``make hold_repair`` and then ``make global_route`` in a worktree of its own on eight threads (route repair on six), with the synthesis copied from run ``band-pass`` (the same netlist, since no synthesis input changed), from 15:06.

Stages
------

================ ========== ======================================================================================
Stage            Ended      Result
================ ========== ======================================================================================
floorplan, pdn,  15:08      coalescer region 160.1 by 23.5 um at (43.2, 41.9), micro-TLB region 55.7 by 66.2 um
scan                        at (203.3, 41.9), staging region 128.5 by 62.0 um at (50.1, 99.5) with 16,798 cells
global_place     15:36      the placer's final routing overflow estimate 190.2 (``GPL-0041``); utilisation
                            outside the regions 69.0% (``GPL-0019``)
detail_place     15:41      -218.0 ps before repair and -3.9 ps after it (ideal clocks, SS); 57% of the core
clock_repair     15:53      -284.1 ps before repair and -33.6 ps after it (propagated clocks), from the coalescer's
                            served-head registers into the micro-TLB's stage (``out_new_lanes``)
hold_repair      15:59      worst hold slack -61.9 ps before repair and +0.2 ps after it (2,899 hold buffers),
                            setup -33.6 ps; 60% of the core
route_repair     stopped    its first global route, thirty rounds against overflow, took 2 h 02 min and left total
                            overflow 741 (M2 117, M4 230, M6 364) and -797.8 ps (TNS -977.1 ns); -492.0 ps after
                            the slew and capacitance repair (ended between 19:53 and 20:13); in setup repair when the session ended
================ ========== ======================================================================================

Against run ``band-pass`` (the floorplan without the staging region), detailed placement read -3.9 ps against -59.9 ps after repair, clock repair -33.6 ps against -91.3 ps, and route repair's first route left 741 tracks of overflow against 10,241, in 2 h 02 min against 2 h 12 min. Its timing did not follow: -797.8 ps against -861.7 ps.

The placed design checks of CI (``check-constraints``, ``check-floorplan`` with the three regions, ``channel-cut`` and ``flow-early``) passed on the run's ``global_place.odb``.

.. image:: images/staging_pass_placed.png
   :width: 100%

Run ``staging-pass`` after detailed placement, drawn by ``make layout-image``: staging logic (blue) in its region over the west half of the band between the macro rows and in the north row's channels, writeback engine (green) in the west column, crossbar (cyan) in the south row's channels and south-west of them, the south band, coalescer region (red) and micro-TLB region (purple) as in run ``band-pass``.

What the thirty rounds cost
---------------------------

The same first route on the run's ``hold_repair.odb``, in a session of our own with five rounds against overflow (SS, propagated clocks, two threads, 9 min), left total overflow 3,772 and read -331.5 ps (TNS -120.5 ns). With twenty-five rounds more, route repair's route (six threads) ended at 741 tracks but -797.8 ps and TNS -977.1 ns: the detours that clear the overflow lengthen the wires of the paths through the congested places. A route repair that starts from fewer rounds is a flow change that this run did not try.

Of the five-round route's overflow, 3,189 tracks are horizontal. They lie between x = 100 and 180 um below y = 100 um, on the coalescer's region, the south row's channels that hold the crossbar, and the middle of the LSU band (congestion report, 20 um bins, overflow summed)::

    y \ x   80   100   120   140   160   180   200
      80     1   219   124    81   265     0     0
      60     1   162   203   418   237     0     0
      40     0    80    69   270   110    42     9
      20     0    49    80   152    97    86   110
       0     0     8    49    97   109    12    96

Its worst path runs from the store check's cycle flag through a fan-out of 84 and three long wires (122, 232 and 157 ps) across the band to one of the check's read-only flags::

     83.2  500.9 v u_front.u_store_check.seen$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     54.6  591.4 v place29184/Y (BUFx24_ASAP7_75t_L)              fan-out 84
    122.3  713.6 v place29161/Y (BUFx16f_ASAP7_75t_SL)
    ...
    232.0 1111.6 v place20982/Y (BUFx3_ASAP7_75t_L)
    ...
    157.1 1568.2 ^ u_front.u_store_check._70890_/Y (AOI21x1_ASAP7_75t_L)
          1568.3   data arrival time
          -331.5   slack (VIOLATED)

The store check spreads across the whole 216 um of the band, since it works lane by lane, and its cycle flag and the micro-TLB's page fields reach every lane.

What route repair makes of such a route
---------------------------------------

A look-ahead on trial C's placement (``runs/band-trial.rst``, its own build folder, seven threads, the route repair script of ``38a9678``) reached further into route repair before it was stopped with its session. Its first route, thirty rounds in 2 h 12 min, left total overflow 7,934 and -739.0 ps (TNS -298.0 ns). The slew and capacitance repair after it read -540.9 ps and the setup repair -407.2 ps (TNS -179.2 ns), with the split unit's needs registers worst, where the gate for detailed routing is about -47 ps. Route repair does not recover a route of that kind.

Trial r5: route repair on a five-round first route
--------------------------------------------------

Trial ``r5`` ran the route repair script of ``1f45699`` with five rounds against overflow in its first route instead of thirty, on a copy of the run's ``hold_repair.odb``, on six threads, in a build folder of its own (the script change is not in the flow). It took 1 h 16 min, against more than 2 h 20 min for the run's route repair, which had not ended at the stop.

=================================== ===================== =====================
After                               r5: five rounds       staging-pass: thirty
=================================== ===================== =====================
First route                         -331.5 ps, 3,772      -797.8 ps, 741
Slew and capacitance repair         -442.2 ps             -492.0 ps
Setup repair                        -211.4 ps (TNS -83.8  not reached at the
                                    ns)                   stop
Hold repair, SS / FF                +14.9 / +5.0 ps       not reached
Incremental route that ends the     -259.2 ps (TNS -76.9  not reached
stage                               ns), hold +3.2 ps at
                                    FF, still congested
                                    (``GRT-0115``)
=================================== ===================== =====================

Fewer rounds leave route repair a better route to repair, but -259.2 ps is still far from the gate of about -47 ps for detailed routing, and the incremental route ends with overflow. Neither route repair makes the mended RTL's placement routable within the gate; the store check's wires across the band and the overflow on the coalescer's region have to be dealt with in the placement or the design first.

Run route5-pass: stage global_route after the five-round route repair
-----------------------------------------------------------------------

The flow took the five-round first route from ``51c4a2c``. Run ``route5-pass`` then ran stage ``global_route`` (four threads, the script of ``51c4a2c``) on trial ``r5``'s ``route_repair.odb``, in a build folder seeded with the stage databases of run ``staging-pass``. The route repair script of ``r5`` has the same content as that of ``51c4a2c``, but ``make`` did not run it in this folder. The stage took 1 h 50 min, most of it in the last of its thirty rounds against overflow, and ended as follows (stage log)::

    placement parasitics      wns -78.7 ps
    global route, 30 rounds   total overflow 780 (GRT-0115)
    global-route parasitics   wns -727.4 ps, tns -850.1 ns, hold tns -172.6 ps

The fresh resistance-aware route loses what route repair won for the same reason as route repair's own thirty-round route: the detours that clear the overflow run through the congested places, and the paths there lengthen. ``make`` went on to stage ``detail_route``, and the run was stopped in it, because a route at -727.4 ps with overflow left is far outside the gate of about -47 ps and the detailed router would spend its 90 minutes on the overflow. No detailed-route figure was read.

Where the congested wires come from
-----------------------------------

The share of each unit in the route guides of the congested window (x = 100 to 180 um, y = 0 to 100 um) was measured on a five-round global route of the run's ``hold_repair.odb``, with each repair buffer counted to the unit that drives its net. The measuring scripts are not in the flow and were not kept.

============== ================ ==============
Unit           Horizontal guide Vertical guide
               length           length
============== ================ ==============
Store check    36.0%            31.4%
Input register 20.8%            23.2%
Coalescer      16.7%            13.4%
Crossbar       9.6%             8.3%
Split unit     6.4%             9.6%
Staging logic  4.0%             not read
============== ================ ==============

The store check's share is 137.9k um of horizontal guide, of which about 95k um run through the repair buffers of its broadcast nets (the eight entries' pages and its cycle flag, each to all 32 lanes). The fill of each place (cell area over the area left free by the macros) shows where those cells went:

============================== ================= ===============
Place                          Global placement  Hold repair
============================== ================= ===============
Coalescer region               30.0%             31.6%
Micro-TLB region               25.2%             27.4%
Staging region                 30.6%             31.9%
LSU band under the regions     66.3%             72.3%
Whole core                     50.5%             54.1%
============================== ================= ===============

The regions hold about 13,170 um2 of free area at 31% while the band under them, with the input register, split unit and store check and the repair buffers of their nets, is at 72%. The regions cannot simply shrink, because the global placer charges each one with 1,366.5 um2 of fixed-cell area whatever its size (``GPL-0017``), so a region at the placement density of 0.6 needs about 1.13 times its members' area over 0.6, plus that charge.
