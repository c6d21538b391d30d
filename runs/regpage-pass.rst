Run regpage-pass: the mended RTL with registered compare pages
==============================================================

Run ``regpage-pass`` takes the RTL of ``208b350`` through the flow of ``51c4a2c``, whose floorplan is run ``staging-pass``'s. In ``208b350`` the micro-TLB registers, for each entry, the page that the store check compares in the next cycle, so the check's cycle flag no longer drives a page mux in every lane and one page field (256 nets) leaves the micro-TLB's region from flops instead of two (512 nets). The run was made in a worktree of its own whose files had the content of ``208b350`` in ``rtl/`` and of ``51c4a2c`` everywhere else (the commits in between change only documents and run records), as ``make hold_repair`` and then ``make signoff``, on the flow's pinned thread counts, from an empty build folder, synthesis starting at 14:59.

Two trials of the floorplan ran beside it from the same start, each as ``make hold_repair`` in a worktree and build folder of its own, and were judged with it on the same first route (below). Neither is in the flow.

- Trial S: the RTL of ``8c5c3d2`` (as run ``staging-pass``) with the split unit in the coalescer's region. The band holds the input register and the store check alone, sized for 55% of its area (about 23 um), and the coalescer's region takes its members' area times 1.13 over 0.6 plus 1,400 um2, the global placer's own count and its charge of fixed cells (``GPL-0017``).
- Trial RS: the RTL of ``208b350`` with trial S's floorplan.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Store check
     - Cells
     - Store check
     - Micro-TLB
     - Floorplan utilisation
   * - ``8c5c3d2``
     - page chosen in the check by its cycle flag
     - 121,462
     - 16,768 cells, 2,054.9 um2
     - 5,793 cells, 816.4 um2
     - 50.99%
   * - ``208b350``
     - page registered in the micro-TLB
     - 117,571
     - 12,039 cells, 1,481.2 um2
     - 6,863 cells, 990.7 um2
     - 49.84%

Unit cells and areas are counted by instance name on each floorplan database (standard cells only). The flow's synthesis log gives the totals.

Placement and the first route
-----------------------------

Each was judged on the first route of route repair: the stage's own commands up to its first global route, five rounds against overflow, on the build's ``hold_repair.odb``, in a session that wrote no database (four threads, about 25 minutes). For ``regpage-pass`` the stage's own log gives the same figures. Run ``staging-pass``'s figures are from its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - run staging-pass
     - trial S
     - run regpage-pass
     - trial RS
   * - global placer's overflow estimate
     - 190.2
     - 242.1
     - 132.7
     - 167.3
   * - detailed placement after repair (ps)
     - -3.9
     - -97.2
     - -11.1
     - -50.9
   * - clock repair (ps)
     - -33.6
     - -121.0
     - -65.4
     - -100.2
   * - hold repair: setup, hold (ps)
     - -33.6, +0.2
     - -121.0, +2.0
     - -65.4, -0.4
     - -100.2, -1.5
   * - first route: total overflow (tracks)
     - 3,772
     - not routed
     - 152
     - 505
   * - first route: WNS (ps), TNS (ns)
     - -331.5, -120.5
     - not routed
     - -202.4, -45.9
     - -260.2, -156.4

Trial S was stopped after its hold repair: it was the worst of the three at every step of the placement, and the first route of ``regpage-pass`` had already shown that the RTL change alone takes the overflow from the band. Why the split unit in the coalescer's region costs timing was not read further. Detailed placement's worst paths ran from the L1 return port's slot registers into the staging macros (trial S) and from the coalescer's served-head registers into the micro-TLB's stage (trial RS). Trial RS's first route left its overflow over the north-west of the staging buffer (below), so the floorplan of trial S stays out of the flow.

The overflow of each first route in its congestion report, summed in 20 um bins (the report counts fewer tracks than the router's total)::

    regpage-pass (44 in the report)          trial RS (423 in the report)
    y \ x   40   60   80  100  140  160      y \ x   40   60   80  100  120  140  160
     140     0    4    0    8    0    0       140    73   62   22   16    0    0    0
     120     2   15    4    5    0    0       120    49   86   10   19    0    0    0
     100     0    0    0    0    0    2       100     0   10    5   27    1    0    1
      60     0    0    0    0    0    2        60     0    0    0    0    9    0    2
      40     0    0    0    0    2    0        20     0    0    0    2    1    0    0

In ``regpage-pass`` what overflow is left lies over the staging buffer's west half, on the staging macros' read data and write data, and none on the LSU band or the coalescer's region, where run ``staging-pass``'s five-round route left 3,189 horizontal tracks. Its worst path on the first route no longer starts in the store check: it runs from the L1 return port's slot register ``u_back.u_l1_return.return_slot[10]`` through a fan-out of 40 into the write port of a staging macro of bank 1 (-202.4 ps).

.. image:: images/regpage_pass_placed.png
   :width: 100%

Run ``regpage-pass`` after detailed placement, drawn by ``make layout-image``: staging logic (blue) in its region over the staging buffer, writeback engine (green) in the west column, crossbar (cyan) in the south-west of the band and the south row's channels, the coalescer loop (red) in its region and the micro-TLB (purple) in its region east of it, the split unit (salmon) across the band under them, the store check (pink) in the band's east half under the micro-TLB, the input register (orange) along the LSU pins, the rest of the back end (light blue) in the south-west corner and the rest of the front end (lilac) in the north-east.

Stages
------

================ ========== ======================================================================================
Stage            Ended      Result
================ ========== ======================================================================================
synthesis        15:04      117,571 cells
floorplan, pdn,  15:08      coalescer region 127.7 by 28.5 um at (43.2, 36.8), micro-TLB region 88.1 by 50.6 um at
scan                        (170.9, 36.8), staging region as in run staging-pass
global_place     15:34      the placer's final overflow estimate 132.7 (``GPL-0041``)
detail_place     15:40      -219.6 ps before repair and -11.1 ps after it (ideal clocks), from the split unit's
                            need registers into the coalescer's served-head registers
clock_repair     15:46      -609.6 ps before repair and -65.4 ps after it (propagated clocks), from the request
                            former's lane-fault registers into a clock gate of the former
hold_repair      15:50      worst hold -67.6 ps before repair and -0.4 ps at FF after it (2,214 and 833 hold
                            buffers), setup -65.4 ps
route_repair     16:44      first route -202.4 ps at overflow 152; -143.8 ps after the slew repair, -85.5 ps after
                            the setup repair, hold -5.8 ps (SS) and -11.1 ps (FF) before the hold repair; after the
                            closing incremental route -77.0 ps (TNS -19.1 ns), hold +7.7 ps at SS and -2.8 ps at
                            FF, still congested (``GRT-0115``). 44 minutes on six threads
global_route     17:23      the resistance-aware route afresh on the repaired placement, thirty rounds against
                            overflow: no overflow, -35.8 ps (TNS -1.6 ns), hold +5.3 ps, within the gate of about
                            -47 ps for detailed routing. 39 minutes on four threads
detail_route     stopped    after round 3 of 8 at 18:48, 85 minutes in: markers 181,459 / 128,712 / 132,568 /
                            99,839 after rounds 0 to 3, against 78,149 / 28,113 / 26,604 / 8,050 in run
                            resaware-pass; no database written
================ ========== ======================================================================================

The worst path on the global route is a gating check: from the writeback engine's ``peek_id[0]`` through the instruction queue's entry select into the enable of one of the lane map's clock gates (``u_back.u_lane_map.clock_gate_4_clone_1``), with the launching clock 400.6 ps and the gate's clock 275.7 ps after the source, so the gate's early clock costs about 125 ps of the cycle::

     400.6  400.6   clock network delay (propagated)
      99.9  500.5 ^ u_back.u_engine.peek_id[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      ...
      52.5 1184.1 ^ u_back.u_lane_map._15436_/Y (NAND2x2_ASAP7_75t_SL)
     275.7 1218.7   clock network delay (propagated)
           1149.5   data required time
            -35.8   slack (VIOLATED)

Detailed routing
----------------

The detailed router did not converge. After round 3 it still had 99,839 markers, twelve times run ``resaware-pass``'s at the same round, and the rounds were growing slower (19, 20, 17 and 27 minutes on 14 threads), so the six rounds left would have taken about two hours and ended with tens of thousands of markers, far beyond anything the ECO or sign-off could use. The run was stopped there (``make signoff`` with it), and no detailed-route, ECO, GDS or sign-off figure was made. Round 3's markers by kind and layer (stage log)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   3083      0   2925      0    443      0    155      0
    EOL                  0   3558      0   2960      0   2333      0    796      0    261      0     36
    Metal Spacing       18   2425      0   3802      0   1600      0    709      0    324      0     36
    Short                0  12365    919   6753    171   6502    209   1471     64   1679     30     61
    eolKeepOut           0  14130      0   9912      0  13967      0   4337      0   1544      0    111

The markers lie on every layer from M2 to M6, mostly shorts and end-of-line keep-outs, which is what a router leaves where more pins and wires ask for a place than the tracks hold, although the global route reported no overflow. The global route's capacity does not see the pin density. The fill of the global-route database in 20 um bins (cell area over the area that the macros leave free, in per cent; rows from the north edge, columns from the west edge)::

    y \ x    0   20   40   60   80  100  120  140  160  180  200  220  240
     140    59   63   64   81   88   73   39   50   28   77   76   18    0
     120    61   65   61   56   61   41    8    6    6   75   69   32   22
     100    61   64   50   45   44   20    4    2    6   71   74   61   60
      80    59   61   54   56   56   44   50   45   49   40   53   62   52
      60    65   67   40   43   50   47   49   44   59   26   15   20   12
      40    66   69   15   39   32   34   33   34   20   29   40   39   32
      20    64   68   65   73   73   72   63   62   61   63   65   64   59
       0    67   72   83   83   81   80   64   65   67   70   71   71   69

The whole core is at 58%, but the LSU band (y = 0 to 37 um) is at 60 to 83% along its whole length, with 8,800 to 12,700 pins in each 20 um bin, while the bins at y = 40 um, inside the coalescer's and the micro-TLB's regions above it, are at 15 to 40% with 2,300 to 7,100 pins. By unit, the band's south half at x = 40 to 100 um holds about 200 um2 of crossbar cells in each bin beside about 55 um2 of the input register, and at x = 140 to 220 um about 145 um2 of the store check beside 65 um2 of the input register; the band's north half holds the split unit. The crossbar has no place of its own since the staging region (``1f45699``) took the band between the macro rows that the floorplan sizes for it, so the placer put it in the south row's channels and in the LSU band's west half, beside the writeback pins. The staging region's north edge (x = 60 to 100 um, y = 140 um) is at 81 to 88%.

Where the markers lie was mapped afterwards: rounds 0 and 1 of the same detailed route on the run's ``global_route.odb``, in a session of their own that wrote no database (14 threads, 45 minutes, the stage's script with ``-droute_end_iter 1``), gave the same counts (181,459 and 128,712), and the router's report of round 1 holds 50,384 marker entries. Summed in the same bins::

    y \ x    0   20   40   60   80  100   120   140   160   180   200   220   240
     140    71  184  171 3898 4582  185    27     7     4    29    53    12     0
     120    27  130  411 1533 1895  291    14     3    17    60    53   315   126
     100    38  227   89  256  395   63     2     1    52   360    93   453   168
      80    41  159  184   78   93   41   223    69   140   221   109    77    27
      60    87   85   40   32   78   49   101    97    63    19    14     6    10
      40    73   78    8  121  184  230   503   405    76    23    57    33     9
      20    91  118   85   71  127  237  1342  1020   628   607   550   295   142
       0    82  141  331  380  381  840  5882  3865  3077  2463  3290  2467  1611

22,655 entries (45%) lie in the band's south 20 um east of x = 120 um, along the LSU pins, and 11,911 (24%) in the staging region's north-west channels (x = 60 to 100 um, y = 120 to 160 um); the crossbar's part of the band (x = 40 to 100 um) holds few. Each of the eastern band bins holds about 143 um2 of the store check, 62 um2 of the input register and 28 um2 of hold buffers, with 11,300 to 12,700 pins, the most of any bins in the core; the staging region's bins hold 127 to 163 um2 of the staging logic and up to 28 um2 of the L1 return port at 73 to 88% fill. Of all entries, 31% lie on M2, 25% on M3, 17% on M4 and 16% on the vias V3 and V4.

So the router fails where the store check's compare cells sit with the input register's flops under the LSU pins, whose pins are denser than anywhere else, and over the staging region's north-west channels, while the two regions on the band hold half of their area empty: the placer keeps other cells out of a region, and each region is sized for the global placer's fixed charge of about 1,400 um2 (``GPL-0017``). The marker map and the fill are measured; that the pin density causes the markers is a reading of the two.
