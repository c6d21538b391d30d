Run regpage-repeat: 2557da9 again from an empty folder, to read the items of its sign-off
==========================================================================================

``make signoff`` on a clean checkout of ``2557da9`` (RTL of ``208b350``, flow of ``51c4a2c``, as run ``regpage-pass``) went through sign-off on two other machines and failed on items that ``signoff/pending`` did not hold: three DRC rules on the south edge among the LSU pins and three more not named, capacitance on 6 pins and output setup at ``lsu_req_ready`` (rows marked "clean run of 2557da9" in ``signoff/pending``). Their database and logs are not on this machine. Run ``regpage-repeat`` builds the same commit here, as ``make detail_route`` in a worktree of ``2557da9`` from an empty build folder on the flow's pinned thread counts, synthesis starting at 16:40, so that the cells, nets and places of those items can be read on databases of the same flow.

Stages
------

======================= ============ ========== ==========================================================
Stage                   Ended        Minutes    Threads and company
======================= ============ ========== ==========================================================
synthesis               16:48:59     9          beside two bench runs (4 and 3 threads)
floorplan to scan       16:52:26     3.5
global_place            17:20:32     28
detail_place            17:27:58     7.5
scan_stitch             17:28:32     0.5
clock_tree              17:31:34     3
clock_repair            17:37:33     6          beside CI (a clean clone's synthesis and function checks)
hold_repair             17:42:03     4.5        beside CI
route_repair            18:39:22     57         6 threads, beside CI's global placement (8 threads) to 18:09
global_route            19:33:43     54         4 threads, alone
detail_route            (stopped)    166        14 threads, alone; started 19:34, stopped at 22:20
======================= ============ ========== ==========================================================

The stages up to the global route repeat run ``regpage-pass`` to the tenth of a picosecond: route repair's first route -202.4 ps (TNS -45.86 ns), route repair -77.0 ps (TNS -19.05 ns, hold -2.8 ps at FF), and the fresh global route -35.8 ps (TNS -1.58 ns), hold +5.3 ps at SS and no overflow (46.77% of the routing resource used, 1,979,389 um of wire).

.. figure:: images/regpage_repeat_route.png

   Cells of run ``regpage-repeat`` on its global-route database, as in the README's picture: the store check (pink) in the LSU band's east half, the input register (orange) along the LSU pins, the crossbar (cyan) in the band's west half, the coalescer loop (red) and the micro-TLB (purple) in their regions. Drawn by ``make layout-image`` with ``LAYOUT_ODB`` set to that database.

Readings of the sign-off items
------------------------------

A scratch probe (not in the tree) loaded the route-repair database with the flow's stage setup and placement parasitics, without the corners' derates, and printed the places and paths below.

- Capacitance. Both over-limit drivers of the clean run are AOI21x1 cells with one load and a Liberty limit of 23.04 fF. ``u_front.u_store_check._68578_`` at (87.80, 20.79) um drives ``u_front.u_store_check._68897_/B`` at (146.23, 21.33) um, 58 um east along the band's south strip, with 10.2 fF of wire in the estimate (11.3 fF with the pin); the clean run read 26.0 fF routed. ``u_back.u_staging._5178_`` at (110.05, 125.55) um drives the placement buffer ``place13050`` at (195.75, 112.32) um, 99 um away over the staging region, with 17.1 fF of wire (18.3 fF); the clean run read 24.92 fF. Route repair repairs capacitance with a margin of 10% on its first route's estimates, and no stage repairs it after the fresh global route.
- Output setup. The core reset synchroniser ``u_core_reset`` sits at the west edge, ``stage2_q`` at (1.67, 39.96) um, and ``lsu_req_ready`` leaves at (43.34, 0.00) um. The path from ``stage2_q``'s QN runs through four placement buffers (one wire of them 63.8 ps, slew 198 ps at its end) to the input register's ready gate ``u_front.u_input._82938_`` (NOR2x2), then a BUFx24 and the port's output buffer over a wire of 49.3 ps: -16.7 ps in this estimate. ``tlb_miss_valid``, which the reset also gates, read -16.1 ps and ``l1_rsp_ready`` +30.8 ps.
- DRC. The markers of the clean run lie at (130 to 164, 4 to 13) um and one at (50.05, 131.72) um. The first group is in the south strip that held 45% of the markers of run ``regpage-pass``'s second round of detailed routing. The south pins are M5 shapes of 0.024 by 0.2 um at y = 0 to 0.2 um, so the markers are 4 to 12 um inside the core, among the input register's and the store check's cells, not on the pins.

Detailed routing
----------------

Detailed routing repeated run ``regpage-pass``'s marker counts exactly after rounds 0 to 3 (181,459 / 128,712 / 132,568 / 99,839), with peak memory 27.5 GB, so the router on 14 threads repeated itself on this placement. Round 4 had run 28 minutes without ending when the stage was stopped. The stage was stopped at 22:20, before its ninth round, so that the working session could end: at about 20 to 30 minutes a round, rounds 0 to 8 need about three and a half hours, and a run from an empty folder reaches the routed database about 6 h 30 min after its start. The clean run of ``2557da9`` made elsewhere went through all nine rounds; what its router left after round 8 is covered there by the routing rows of ``signoff/pending``, and its count was not given.

What was not done
-----------------

No sign-off run read a layout of this run. The DRC deck's three further rules of the clean run are still not known here, and no fix of any item was tried: each stays a row of ``signoff/pending``.
