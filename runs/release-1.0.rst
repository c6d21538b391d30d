Release 1.0: make signoff from an empty build folder
=====================================================

Release 1.0 is ``make signoff`` at commit ``155c9f1``, run on a fresh clone of that commit with a build folder that was empty at the start, followed by ``make views`` on its final database. The commit carries the RTL of ``9035ff6`` and the flow of ``8a81b00`` up to the ECO, so the run builds the design of run ``bank-pass`` again from nothing. ``155c9f1`` takes the final database from stage ``eco`` and leaves the routed ECO (``eco_route``) out of the chain, because on ``bank-pass`` that stage took 62 minutes and kept ``eco.odb`` anyway. It also runs sign-off on 12 cores with the reset check, scan shift and rule report beside it.

The block is not signed off. The whole sign-off run ended with ``SIGNOFF OPEN``: every check that failed is on the list of open items, and ``make signoff`` failed on the project's rule report (clock trunk wire below M6). The run took 5 h 39 min from the empty folder to the verdict.

Where the time goes
-------------------

Each stage's end is the time of its database, and ``make views`` ran beside the sign-off run once that had started.

=================== ========== ========
Stage               Ended      Minutes
=================== ========== ========
synthesis           03:04:45   8.0
floorplan           03:05:08   0.4
pdn                 03:08:02   2.9
scan                03:08:18   0.3
global_place        03:38:53   30.6
detail_place        03:43:50   5.0
scan_stitch         03:44:25   0.6
clock_tree          03:46:53   2.5
clock_repair        03:55:41   8.8
hold_repair         04:00:26   4.8
route_repair        04:46:55   46.5
global_route        04:48:15   1.3
detail_route        06:27:46   99.5
eco                 06:39:29   11.7
final               06:40:55   1.4
gds                 06:42:05   1.2
sign-off run        08:35:31   113.4
design figures      08:36:01   0.5
=================== ========== ========

The run started at 02:56:43 on 2026-12-27. The flow took 3 h 45 min. A whole sign-off run of ``bank-pass``'s final database on seven cores ran beside it until 04:50 (``SIGNOFF OPEN``), and trial ``route-hold-trial`` on six threads from 03:42 to 05:23, at the lowest priority from 04:50. The detailed route took 99.5 minutes against 65 in ``bank-pass``, and its first 35 minutes ran beside the trial. ``make views`` ran from 06:43 to 07:08, beside the sign-off run.

Flow
----

Synthesis through the global route repeated ``bank-pass`` exactly: every stage database up to ``hold_repair.odb`` has the same size, the synthesised netlist is the same file, and the global route read the same figures (setup -150.6 ps, TNS -21.7 ns, hold -68.8 ps at SS, no overflow). The route-repair database differs by 12 bytes. Detailed routing did not repeat on 14 threads, although its input read the same:

================================ ========================== ==========================
Figure                           bank-pass                  release 1.0
================================ ========================== ==========================
Markers after rounds 0 / 1 / 2   76,862 / 25,547 / 23,793   76,613 / 25,823 / 22,502
Markers after rounds 3 / 8       5,527 / 775                5,484 / 825
Routed, extracted: setup         -216.2 ps, TNS -91.2       -215.1 ps, TNS -86.8
After ``eco``: setup             -187.8 ps, TNS -54.2       -184.3 ps, TNS -49.3
After ``eco``: hold at SS / FF   -95.9 / -95.8 ps           -94.4 / -94.9 ps
After ``eco``: slew violations   372                        349
Cells swapped to SLVT            2,349 (20.37%)             2,645 (20.61%)
================================ ========================== ==========================

The ECO figures are its own extraction, in session. Of the 825 markers, 380 are end-of-line keep-out markers, 238 shorts, 92 end-of-line spacing, 83 metal spacing and 32 cut spacing. Detailed routing peaked at 24.0 GB.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/daphnis_cu.toml -j 12 --record`` from 06:42. Its two port audits (one a mode) started at 07:05, ran side by side for 76 minutes and held the clocks, sdc, constrained and exceptions checks back, and the routing check ran its last tiles after them. The verdict:

.. code-block:: text

    SIGNOFF OPEN daphnis_cu (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every check that failed is listed in ``signoff/pending``, which the release commit carried with the figures of run ``bank-pass``. The failing items and the figures of this run:

.. code-block:: text

    fail setup/func/SS: -0.18432 ns (at least 0), u_back.u_engine.pending_q[111]$_SDFF_PP0_/QN to u_back.u_staging.read_addr_q[24]$_DFF_P_/D; 1351 of 38025 endpoints miss, by 49.43 ns in all
    fail hold/func/SS: -0.084475 ns (at least 0), u_back.u_staging.arrived_q[440]$_SDFFE_PP0P_/QN to u_back.u_staging.arrived_q[433]$_SDFFE_PP0P_/SI; 112 of 38019 endpoints miss, by 3.635 ns in all
    fail hold/func/TT: -0.084494 ns (at least 0), l1_rsp_data[262] to u_back.u_l1_return.return_data[262]$_DFF_P_/D; 264 of 38019 endpoints miss, by 6.601 ns in all
    fail hold/func/FF: -0.087563 ns (at least 0), u_back.u_l1_return.return_data[319]$_DFF_P_/QN to u_back.u_staging.g_bank[1].g_word[0].u_ram.u_macro/wdata_in[63]; 712 of 38019 endpoints miss, by 10.62 ns in all
    fail slew/func/SS: 324 pins over; worst u_back.u_staging._5917_/A 0.4732 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.10161 ns (at most 0.04715), u_back.u_l1_return.return_data[295]$_DFF_P_/CLK at 0.484, mean 0.3824; 57 of 2815 port registers over
    fail slew/func/TT: 117.18 ps (at most 60), u_front.u_split.offset[38]$_DFF_P_/CLK; 54 of 17764 pins over
    fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (235.83, 84.54) in daphnis_cu, ...; stock blocks have none
    fail shorts: 115 shorts: VDD to _74030_ to _74033_ to _74103_, VSS to net17139 to u_front.chunk_head[80], net14149 to net22800, ...
    fail shorts: 230 shorts: _52889_ to net14171 on M2 at 87.732 117.369 um, _52886_ to clknet_cluster_97 on M2 at 87.957 117.261 um, ... (827 router markers in 20 rules)

The shift mode reads the same hold and slew items as the functional mode.

================================ ========================== ==========================
Figure                           bank-pass (by group)       release 1.0 (whole run)
================================ ========================== ==========================
Setup at SS, worst / endpoints   -187.8 ps / 1,350          -184.3 ps / 1,351
Setup at SS, total               -54.39 ns                  -49.43 ns
Hold at SS / TT / FF             -82.1 / -84.4 / -86.2 ps   -84.5 / -84.5 / -87.6 ps
Hold endpoints at FF             772                        712
Slew over 320 ps, SS / TT / FF   345 / 122 / 119 pins       324 / 107 / 105 pins
Clock-pin slew at TT             113.2 ps on 59 pins        117.2 ps on 54 pins
Port-register skew at SS         102.1 ps on 57             101.6 ps on 57
Router markers / shorts          776 / 216                  827 / 230
DRC deck (92 of 459 windows)     27 markers in 5 rules      21 markers in 3 rules
LVS shorts                       94                         115
Workload power at TT             113.4 mW                   113.4 mW
IR drop, worse rail              1.07%                      1.07%
================================ ========================== ==========================

The two runs differ only through detailed routing. Size, structure, placement, grid, macros, power, ir, equiv, crossings, gatesim, rtl, bench, coverage, mutants, parasitics, corners, sdc, constrained, exceptions and goals pass. Antenna, frozen, rebuilt, levels and record do not apply. ``runs/signoff.csv`` holds this run's recorded figures.

Own checks and views
--------------------

``make signoff`` ran the reset check, scan shift and rule report beside the sign-off run, and the design figures after it. ``make views`` started a minute after the sign-off run and took 25 minutes:

.. code-block:: text

    RESET CHECK PASS: 369 core and 32 APB samples, no control output unknown
    SCAN SHIFT PASS 17 chains, 17764 scan flops, 4492 shift cycles
    clock_trunks       FAIL 220 trunk shapes below M6 beyond a 1.0 um pin stub, such as clknet_leaf_35_clk M5 segment of 2.544 um at (80.496, 118.224)
    clock        nets       M1       M2       M3       M4       M5       M6       M7
    trunk          40      0.0      8.7     28.4    138.8    237.3   1381.1   1403.1
    slvt_share                                21.64 %      at most 28     PASS
    DESIGN FIGURES PASS
    ABSTRACT CHECK PASS
    reserved_tracks  PASS 1016 of 1016 reserved M7 tracks open for a wire of 0.032 um and 0.032 um spacing
    keepout          PASS 0 obstructions or pins below M8 in the 32.508 um square at (227.556, 130.032)

The rule report's other eight items pass. It fails on the same item as in ``bank-pass`` (264 shapes there). ``make views`` wrote every view (GDS, both netlists, the SDC of each mode, the LEF abstract, timing models and SPEF at SS, TT and FF, and the rule report) and then failed, as it is written to, on the rule report. The abstract's planted cases (``tests/cases/abstract/run``) caught all six bad abstracts and passed the built one. The timing models are again nominal against the block's own port timing with OCV, by up to 33 ps on the late clock-to-output at SS::

    corner interface figure                           model   nominal  with OCV model-OCV
    SS     l1_rsp    setup (ps)                       -5.64     -5.64     23.65    -29.29
    SS     l1_rsp    hold (ps)                       399.85    399.85    427.61    -27.75
    SS     wb        clock to output, late (ps)      844.78    836.03    877.83    -33.05

.. image:: images/release_1_0.png
   :width: 100%

What was not run
----------------

The release bars (``signoff run --release``) were not applied, since the verdict is not ``SIGNOFF PASS``. The routed ECO (``make eco_route``) is outside the chain and did not run. The DRC deck ran on the 92 of 459 windows that sign-off draws. The timing models are compared with the block's own port timing only, not with a top level. The bench case of finding T1 that reads 7 cycles (``482dd02``) came after the release commit, so this run's bench figures do not include it.
