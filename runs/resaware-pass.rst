Run resaware-pass: route repair with hold repair and a resistance-aware route, to sign-off
==========================================================================================

This run takes trial B of the route-layers trial (``runs/route-layers-trial.rst``) through detailed routing, the ECO and a whole sign-off run. Its design is release 1.0's (RTL of ``9035ff6``): the stages up to ``hold_repair`` are release 1.0's own databases, copied, and every later stage ran with the flow of commit ``b8fbf5f``, in a worktree of that commit whose build folder started from those copies. Route repair ran on six threads and the global route on four, as trial sessions whose commands are those of the committed stages (the stage scripts' header comments were written after the sessions ran; the stamps were set by hand for that reason). Detailed routing, the ECO, the final database, GDS and sign-off ran as ``make signoff`` in that worktree, so the sign-off run is recorded with ``--record`` in ``runs/signoff.csv``.

The block is not signed off. The whole sign-off run ended with ``SIGNOFF OPEN``, as release 1.0's did, but with setup at -76.8 ps against -184.3 ps, hold at -17.3 ps against -87.6 ps, and port-register skew now passing. Routing, the DRC deck and LVS got worse: the resistance-aware route left 2,008 markers where release 1.0's left 825.


.. image:: images/resaware_pass.png
   :alt: Cells of the final database of run resaware-pass

The placement is release 1.0's up to hold repair, so the picture matches release 1.0's: staging macros in two rows, the writeback engine (green) in the band between them, the crossbar (cyan) in the south-west, the coalescer loop (red) in its region, the micro-TLB (purple) beside it, and the rest of the front end (lilac) in the north-east and east. Drawn by ``make layout-image`` from ``final.odb``.

Where the time goes
-------------------

======================= ============ ========== ==========================================================
Stage                   Ended        Minutes    Threads and company
======================= ============ ========== ==========================================================
synthesis to hold       04:00:26     (release)  release 1.0's databases, 63.7 minutes in that run
route_repair            10:48        79         6 threads, beside trial A (8 threads) and two 4-thread routes
global_route            11:21:52     32.5       4 threads, beside trial A's detailed route (11 threads)
detail_route            12:51:23     87.7       14 threads, alone
eco                     13:10:32     8.5        8 threads, started at 13:02
final                   13:11:29     1.0
gds                     13:12:30     1.0
sign-off run            14:55        103        12 cores, the reset check, scan shift and rule report beside it
======================= ============ ========== ==========================================================

Route repair took 79 minutes against 46.5 in release 1.0: its repairs read both corners, the hold repair took its share, and it shared the machine. The global route stage now routes the whole design with pin access, where release 1.0's stage only read the guides (1.3 minutes), so a run from an empty folder is about an hour longer than release 1.0's in these two stages.

Flow, against release 1.0
-------------------------

================================== ============================ ============================
Figure (SS unless named)           release 1.0                  resaware-pass
================================== ============================ ============================
Global route: setup                -150.6 ps, TNS -22.3 ns      -16.5 ps, TNS -0.3 ns
Global route: hold at SS           -68.8 ps                     +6.7 ps
Global route: overflow             0 (first route)              0
Markers after rounds 0 / 1 / 2     76,613 / 25,823 / 22,502     78,149 / 28,113 / 26,604
Markers after rounds 3 / 8         5,484 / 825                  8,050 / 2,008
Routed, extracted: setup           -215.1 ps, TNS -86.8 ns      -93.7 ps, TNS -19.9 ns
Routed, extracted: hold SS / FF    -94.4 / -94.9 ps             -22.5 / -19.8 ps
After ``eco``: setup               -184.3 ps, TNS -49.3 ns      -76.8 ps, TNS -5.6 ns
After ``eco``: slew violations     349                          499
Cells swapped to SLVT by ``eco``   2,645 (20.61%)               1,346 (19.66%)
Detailed routing peak memory       24.0 GB                      24.4 GB
================================== ============================ ============================

The ECO figures are its own extraction, in session. Detailed routing lost 77 ps against the global route (-16.5 to -93.7 ps) and left 2,008 markers after round 8 against 825: 806 end-of-line keep-out markers, 644 shorts, 211 metal spacing, 207 end-of-line spacing, 108 cut spacing and 24 cut shorts, with 722 on M2, 394 on M3, 384 on M6 and 313 on M4. Of them, 720 lie in one 20 um square (x = 220 to 240 um, y = 80 to 100 um) inside the request former (``u_front.u_former``), whose AO32 and AO33 cells sit densely around select nets of 9 to 17 sinks; release 1.0 had 393 there. The next places are the writeback band under the middle pair of the north macro row (x = 100 to 140 um, y = 80 to 120 um, 582 against 80) and the coalescer region's west edge (x = 100 to 140 um, y = 20 to 80 um, 441 against 204).

Sign-off
--------

``make signoff`` ran ``signoff run signoff/daphnis_cu.toml -j 12 --record`` from 13:12:30 to 14:55. The two port audits again took most of it (the clocks, sdc, constrained and exceptions checks ended at 5,331 s), and the routing check ended at 5,960 s. The verdict:

.. code-block:: text

    SIGNOFF OPEN daphnis_cu (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, record

Goals is open from ``482dd02`` on (the T1 store's 7 cycles), which release 1.0 predates. The failing items:

.. code-block:: text

    fail setup/func/SS -0.076803 ns (at least 0), u_front.u_coalescer.served_head[6]$_SDFFE_PP0P_/QN to u_front.u_tlb.out_new_lanes[9]$_DFF_P_/D; 326 of 38025 endpoints miss, by 5.61 ns in all
    fail hold/func/SS -0.017269 ns (at least 0), scan_in[14] to u_back.u_staging.arrived_q[291]$_SDFFE_PP0P_/SI; 1 of 38019 endpoints miss, by 0.01727 ns in all
    fail hold/func/TT -0.014993 ns (at least 0), scan_in[14] to u_back.u_staging.arrived_q[291]$_SDFFE_PP0P_/SI; 1 of 38019 endpoints miss, by 0.01499 ns in all
    fail hold/func/FF -0.015764 ns (at least 0), scan_in[14] to u_back.u_staging.arrived_q[291]$_SDFFE_PP0P_/SI; 53 of 38019 endpoints miss, by 0.2738 ns in all
    fail slew/func/TT 66.206 ps (at most 60), u_back.u_crossbar.sector_x_q[225]$_DFF_P_/CLK; 11 of 17764 pins over
    fail slew/func/SS 488 pins over; worst u_back.u_staging._5739_/A1 0.5943 ns (at most 0.32), u_back.u_staging._14335_/A 0.559 ns (at most 0.32)
    fail slew/func/TT 209 pins over; worst u_back.u_staging._5739_/A1 0.5197 ns (at most 0.32), u_back.u_staging._14335_/A 0.5121 ns (at most 0.32)
    fail slew/func/FF 176 pins over; worst u_back.u_staging._14335_/A 0.4915 ns (at most 0.32), u_back.u_staging._14269_/B1 0.4893 ns (at most 0.32)
    fail shorts 600 shorts: net26403 to u_back.u_staging.g_bank[3].g_word[0].u_ram.read_data[21] on M2 at 87.930 60.561 um, ... (2,015 router markers in 32 rules)
    fail shorts 208 shorts: VDD to _03457_ to _13414_ to _17617_, VSS to _70873_ to net15694 to net15991, ... (LVS)
    fail rule/M4.S.2 52 of 'Min. horizontal spacing between M4 : 40nm' at (234.93, 85.12) in daphnis_cu, ...; stock blocks have none (81 markers in 9 rules)
    fail bench_max_address_latency_cycles 7 (at most 6)

The shift mode fails the same hold, slew and clock-slew items with the same figures. Against release 1.0:

============================== ===================================== =================================
Sign-off figure                release 1.0                           resaware-pass
============================== ===================================== =================================
Setup, func SS                 -184.3 ps, 1,351 endpoints, -49.43 ns -76.8 ps, 326 endpoints, -5.61 ns
Setup, TT / FF                 met / met                             +110.2 / +169.8 ps
Hold SS / TT / FF              -84.5 / -84.5 / -87.6 ps              -17.3 / -15.0 / -15.8 ps
Hold endpoints at FF           712, -10.62 ns                        53, -0.27 ns
Slew over 320 ps, SS / TT / FF 324 / 107 / 105 pins                  488 / 209 / 176 pins
Clock-pin slew at TT           117.2 ps on 54 pins                   66.2 ps on 11 pins
Port-register skew at SS       101.6 ps (fails)                      41.5 ps (passes, at most 47.2)
Router check                   827 markers, 230 shorts               2,015 markers, 600 shorts
DRC deck                       21 in 3 rules                         81 in 9 rules
LVS                            115 shorts                            208 shorts
Power, TT workload             113.4 mW                              113.6 mW
Static IR drop                 1.07%                                 1.07%
============================== ===================================== =================================

The failing hold endpoints are the scan input ``scan_in[14]`` into ``u_back.u_staging.arrived_q[291]`` (all corners) and, at FF, 39 of the L1 return port's registers behind their input ports (``l1_rsp_slot``, ``l1_rsp_data``, about -10 ps), seven in the lane map, five in the staging buffer and two in the engine.

Own checks
----------

The reset check passed (369 core and 32 APB samples), scan shift passed through all 17 chains (17,764 scan flops, 4,492 shift cycles), and the design figures passed (SLVT 20.62%, 24,453 of 118,570 standard cells; frozen outline 260.064 x 162.540 um). The rule report failed on clock trunks only, with fewer shapes than release 1.0:

.. code-block:: text

    clock_trunks       FAIL 131 trunk shapes below M6 beyond a 1.0 um pin stub, such as clknet_leaf_84_clk M5 segment of 2.064 um at (166.992, 42.960); clknet_leaf_84_clk M5 segment of 0.256 um at (160.848, 36.740) away from its pins; clknet_leaf_84_clk M5 via of 0.030 um at (160.848, 36.981) away from its pins; and 128 more

    clock        nets       M1       M2       M3       M4       M5       M6       M7
    trunk          40      0.0      6.8     21.8     51.8     33.6   1435.8   1244.8

Release 1.0 had 220 shapes with 138.8 um of trunk wire on M4 and 237.3 um on M5. The global route now keeps the trunks on M6 and M7 (route-layers trial); what is left below M6 is the detailed router's jogs at and near the trunks' pins. The hand-off views were not built from this run: ``make views`` was not run, and the views of release 1.0 stand.

What is left, and its causes
----------------------------

- **Setup**, -76.8 ps at SS. The global route read -16.5 ps and the extraction of the detailed route -93.7 ps, so detailed routing lost 77 ps, where release 1.0's lost 65 ps (-150.6 to -215.1 ps). The worst paths now run from the coalescer loop into the micro-TLB (``served_head`` and ``chunk_head`` into ``out_new_lanes``), about 25 cells deep, with the launching clock 56 ps after the capturing one (379.9 against 323.9 ps in the ECO's session); the writeback engine's paths, which led release 1.0, are no longer among the worst.
- **Hold**, -17.3 ps on one scan input and about -10 ps at FF on the L1 return port's inputs. The hold repair in route repair fixed the rest; the chain's ECO swaps thresholds only and repairs no hold.
- **Slew**, 488 pins at SS. The worst are small drivers (BUFx2, AND2x2, INVx1 of the staging buffer and the L1 return port) on nets of about 60 um across the north macro row. Slew was repaired on the first route of route repair, with a margin of 10 ps, and not after the resistance-aware route, which changes the layers of the critical nets only.
- **Clock-pin slew**, 66.2 ps on 11 pins behind one crossbar leaf, against 117.2 ps on 54 pins.
- **Routing, DRC and LVS**. The resistance-aware route fills M6 more (384 markers on M6 against 4), and the request former's 20 um square holds 720 markers. A lower placement density over the request former, as the writeback relief region has, is the fix that these markers point to; it has not been tried.
- **Clock trunks**: 131 shapes below M6, the detailed router's jogs.
- **Run time**: route repair and the new global route stage make a run from an empty folder about an hour longer than release 1.0's 5 h 39 min.
