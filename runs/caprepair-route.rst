Trial caprepair-route: slew and capacitance repair on the fresh global route
============================================================================

Stage ``global_route`` of ``2f6466a`` repairs slew and capacitance again on its fresh route, with route repair's margins (10% on both), legalises only the changed cells and routes their nets incrementally. The trial ran the stage alone, as ``make global_route`` in a worktree of ``2f6466a`` whose build folder was copied from run ``regpage-repeat`` up to route repair (the earlier stages' inputs are the same), on the stage's four threads, from 04:42 to 05:34, beside CI.

The fresh route came out as in run ``regpage-repeat``, and the repair then changed 81 nets::

    Total          6152900       2877897           46.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1979389 um
    wns max -35.8
    [INFO RSZ-0034] Found 80 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 130 buffers in 81 nets.
    [INFO FLW-0130] Legalising the changed cells with 131684 cells held in place (5956 others, fixed cells included).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - before the repair
     - after it
   * - setup WNS, TNS
     - -35.8 ps, -1.58 ns
     - -35.8 ps, -1.58 ns
   * - hold WNS
     - +5.3 ps
     - +5.3 ps
   * - legalisation
     - 
     - 134 cells moved, 204.7 um in all, 27.5 um at most

The repair does not reach the two drivers that the clean sign-off of ``2557da9`` found over the 23.04 fF limit. On this route their nets are estimated at 11.6 fF (``u_front.u_store_check._68578_``, 58 um to its one load) and 18.3 fF (``u_back.u_staging._5178_``, 99 um), against 26.0 and 24.9 fF in that run's extraction, so at a 10% margin neither is a violation here. The first lies in the LSU band's south strip, where the detailed router of run ``regpage-pass`` left most of its markers, and the gap between 11.6 and 26.0 fF may come from detours there, which was not read. Neither was read after detailed routing, since no layout of the mended RTL was routed in detail on this machine. The capacitance item stays open in ``signoff/pending``.

The change stays in the flow for the 80 slew violations that it repairs on the fresh route, which nothing repaired before detailed routing.
