Trials storecheck-room: room for the store check under the LSU pins
===================================================================

In run ``regpage-pass`` the detailed router did not converge on the mended RTL's placement, and 45% of its markers lay in the LSU band's south 20 um east of x = 120 um, where the store check's compare cells sit with the input register's flops under the LSU pins. These four trials try two ways of giving the check room, judged at global placement, detailed placement and, for the best of them, on the first route of route repair, against run ``regpage-pass`` (whose figures run ``regpage-repeat`` repeated exactly). None of them is in the flow.

Every trial ran as ``make`` in a worktree of ``9782c65`` with its own build folder, whose synthesis was copied from run ``regpage-repeat`` (the synthesis inputs are the same), on the flow's pinned thread counts, two trials side by side.

- Trial A: the store check joins the micro-TLB's region, and the band is sized for the input register and the split unit alone at 50%. The region takes two and a half times the two units' cell area.
- Trial B: as trial A, with the band at 40%.
- Trial C: the floorplan of ``9782c65`` with one site of placement padding on each side of every store check cell (``set_placement_padding -instances`` in every stage that places cells), and the band sized with that padding.
- Trial D: as trial C, with the band sized as in ``9782c65``.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Band height (um)
     - Coalescer region (um)
     - Micro-TLB region (um)
   * - regpage-pass
     - 35.7
     - 127.7 by 28.5
     - 88.1 by 50.6, micro-TLB only
   * - trial A
     - 21.4
     - 84.9 by 42.9
     - 130.9 by 50.9, with the store check
   * - trial B
     - 26.7
     - 97.0 by 37.5
     - 118.8 by 56.1, with the store check
   * - trial C
     - 38.4
     - 140.8 by 25.9
     - 75.1 by 59.4, micro-TLB only
   * - trial D
     - 35.7
     - 127.7 by 28.5
     - 88.1 by 50.6, micro-TLB only

The global placer read the region with the store check at 57.8% and the coalescer region at 53.9% (``GPL-0019``), and placed both.

Results
-------

Pins are counted in 20 um bins of the global placement by a probe script that was not kept, for the bins of the band's south row east of x = 120 um. Slack is at SS in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - regpage-pass
     - trial A
     - trial B
     - trial C
     - trial D
   * - placer's overflow estimate (``GPL-0041``)
     - 132.7
     - 215.1
     - 140.2
     - 108.3
     - 132.7
   * - pins in a south-row bin east of x = 120 um
     - 10,300 to 11,400
     - 9,100 to 9,800
     - 8,400 to 9,200
     - 10,100 to 11,300
     - as regpage-pass
   * - detailed placement before and after repair
     - -219.6, -11.1
     - -450.5, -142.0
     - -412.0, -101.5
     - -213.8, -7.6
     - -219.6, -12.1
   * - clock repair before and after repair
     - -609.6, -65.4
     - -506.6, -125.8
     - -574.9, -122.3
     - not run
     - not run
   * - hold repair: setup, hold TNS (ns)
     - -65.4, -0.8
     - -125.8, -0.7
     - -122.3, -3.1
     - not run
     - not run
   * - first route: overflow, WNS, TNS (ns)
     - 152, -202.4, -45.9
     - not run
     - 3,450, -306.5, -202.6
     - not run
     - not run
   * - first route: wire, resource used
     - 1,959,982 um, 46.86%
     - not run
     - 2,347,082 um, 56.83%
     - not run
     - not run

The store check in the micro-TLB's region (trials A and B) takes its pins off the south strip, but it costs timing and wire everywhere else. In trial B the micro-TLB settled in the region's north-east, toward its east pins, and the store check filled the south-west next to the loop, so the worst path after detailed placement runs from the split unit's need registers through the loop into the micro-TLB's stage registers (``u_front.u_tlb.out_new_lanes[9]``) over 72 and 88 ps wires. The crossbar, which sat in the band's west half, spread along the whole south edge into the room that the check left, far from its writeback pins. The first route of trial B overflowed on 3,450 tracks (1,434 on M4, 1,113 on M6 and 671 on M2), against 152, with 20% more wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              923650        629264           68.13%             3 /  0 / 671
    M4             1181762        724828           61.33%             5 /  0 / 1434
    M6              989402        553275           55.92%             4 /  0 / 1113
    Total          6153603       3496964           56.83%            15 /  8 / 3450

Trial B was stopped in route repair's setup repair (-275.9 ps after its slew repair), and trial A after hold repair, since it was worse than trial B at every step before.

.. figure:: images/room_b_placed.png

   Trial B after detailed placement, drawn by ``make layout-image``: the store check (pink) in the south-west of the shared region next to the loop (red), the micro-TLB (purple) in its north-east, and the crossbar (cyan) along the south edge.

The padding of trials C and D did nothing measurable. Trial D's global placement gave the overflow estimate of run ``regpage-pass`` to the fourth decimal, because the global placer does not read ``set_placement_padding``, and its detailed placement moved cells 78,161 um in all against 77,542 um without the padding, with the fill and pin counts of every bin within 0.5% of that run's. The padding was registered for all 12,039 cells (a probe session read them back by name). A likely reason, not checked cell by cell, is that at the band's 60 to 72% fill the global placement already leaves two sites or more between most neighbouring store check cells, whose mean width is about 8 sites, so the padding asks for little movement and adds no area where the pins crowd. Trial C differs from ``regpage-pass`` only by its taller band and flatter loop region, and its south row kept its pin counts. Both were stopped after detailed placement.

What was not tried
------------------

No trial reached detailed routing, so none of them shows whether the router converges in the south strip. A store check region of its own between the band and the micro-TLB, and a place for the crossbar off the band, were not tried.
