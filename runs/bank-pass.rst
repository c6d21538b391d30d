Bank pass: the staging write select by bank, routed in detail, with the routed ECO
==================================================================================

Run ``bank-pass`` took commit ``9035ff6`` from synthesis to the global route of route repair (``make global_route``, eight threads), and the flow of ``8a81b00`` from there through detailed routing, the new ECO stages and fill to GDS. It is the first detailed route of the design after the freeze changes of ``236608d`` and ``0680bcd``. The global route missed the gate of about -47 ps for detailed routing, as every run since ``region-pass`` has. It was routed anyway, because the routing, clock, hold and ECO classes can only be judged on a routed database of the current design, and the hand-off views need one.

``9035ff6`` lets each staging bank take its write address and data by the channel's bank alone, and keeps the stray check's 512-to-1 lookup of arrived bits on the write enables only. In trial ``cluster16-trial`` that lookup led into bank 3's write data at -165.5 ps.

Global route
------------

Setup at SS in the functional mode from each stage's log, and hold at SS after route repair. The trial ``cluster-bank-trial`` is the same commit with the clusters of 16 registers within 30 um of ``cluster16-trial`` (from detailed placement on, off the main line).

================================== ====================== ====================== ======================
Stage                              tlb-pass               bank-pass              cluster-bank-trial
================================== ====================== ====================== ======================
Synthesised cells                  104,328                105,211                105,211
Utilization at the floorplan       45.90%                 45.87%                 45.87%
Detailed placement, after repair   0.0 ps                 0.0 ps                 0.0 ps
Clock repair                       -30.6 ps               -14.8 ps               -19.2 ps
First route of route repair        -289.1 ps, TNS -200.2  -236.3 ps, TNS -101.4  -303.5 ps, TNS -205.0
After repair on that route         -95.3 ps, TNS -18.7    -64.1 ps, TNS -14.8    -111.7 ps, TNS -90.7
Incremental route, setup           -120.5 ps, TNS -49.4   -150.6 ps, TNS -21.7   -180.6 ps, TNS -91.2
Incremental route, hold            -36.9 ps               -68.8 ps               -80.2 ps
Overflow (first route)             0                      0                      0
Design area after route repair     22,114 um2             22,109 um2             22,241 um2
================================== ====================== ====================== ======================

TNS is in ns. The smaller clusters lost again, so they stay off the main line. ``bank-pass`` took a third of ``tlb-pass``'s TNS off at its global route, but its worst path is 30 ps worse, and hold is 32 ps worse.

Worst setup slack by the unit of the endpoint (probe script on the global-route database):

=================== ============== ==============
Endpoint unit       tlb-pass       bank-pass
=================== ============== ==============
coalescer           -93.9 ps       -80.6 ps
micro-TLB           -120.5 ps      -97.1 ps
request former      -38.4 ps       -17.4 ps
split unit          -40.4 ps       -29.0 ps
writeback engine    -102.6 ps      -128.6 ps
crossbar            -24.9 ps       -103.3 ps
staging             -28.0 ps       -150.6 ps
output ports        -34.2 ps       30.7 ps
=================== ============== ==============

The front is better and the stray check is gone from the worst paths. The return path now leads, with the writeback engine's pass choice into the staging read address registers and into the engine's own completion flags. On both paths the launching clock reaches the engine's flops through the slower half of the tree, 70 ps after the capturing clock::

      57.9  347.6 ^ clkbuf_leaf_39_clk/Y (BUFx8_ASAP7_75t_L)        launch, 13 loads
      55.5  403.1 ^ clkbuf_cluster_139/Y (BUFx4f_ASAP7_75t_L)
      83.8  495.0 ^ u_back.u_engine.pending_q[111]$_SDFF_PP0_/QN
     129.8 1327.0 v wire26060/Y (BUFx12f_ASAP7_75t_SL)
      46.5 1282.5 ^ clkbuf_cluster_74/Y (BUFx4f_ASAP7_75t_L)         capture, 332.5 ps after the edge
              -150.6   slack (VIOLATED)

The layout picture shows why the engine's paths are long: its cells (green) fill the band between the macro rows from the lane-map macros on the west edge to the micro-TLB's column, so the pass choice crosses about 200 um to reach the four banks' read registers.

.. image:: images/bank_pass.png
   :width: 100%

Clock on the global route, by the clock study's probe script at SS and TT: 68 of 19,264 clock pins over 60 ps at TT (6,228 at SS), the worst 217.7 ps at ``clkbuf_leaf_33_clk/A``, whose driver ``clkbuf_4_7__f_clk`` has 163.6 um of its 344.4 um of guides on M5; 57 of 2,443 port registers beyond 47.2 ps of their mean at SS (mean 386.0 ps, worst +85.7 ps at ``u_back.u_l1_return.return_data[294]``). In ``cluster-bank-trial`` 35 pins were over 60 ps at TT and 140 port registers beyond 47.2 ps.

Detailed routing
----------------

Detailed routing ran rounds 0 to 8 on 14 threads in 65 minutes, with a peak of 24.1 GB, and left 775 markers, against 2,475 in run ``patch-pass``:

====== ========== ==========
Round  bank-pass  patch-pass
====== ========== ==========
0      76,862     74,808
1      25,547     26,467
2      23,793     24,264
3      5,527      6,836
8      775        2,475
====== ========== ==========

Of the 775, 339 are end-of-line keep-out markers, 229 shorts, 79 end-of-line spacing, 78 metal spacing, 41 cut spacing and 9 cut shorts. 389 lie in one 20 um square at x = 220 to 240 um, y = 80 to 100 um, east of the macro rows where the writeback engine's east lobe meets the request former's column, and about 370 at the coalescer region's west edge (x = 80 to 130 um, y = 20 to 110 um), where run ``patch-pass`` had most of its markers too.

ECO
---

The chain's new ECO ran for the first time (``8a81b00``). Stage ``eco`` read the extraction of the routed database and swapped cells to SLVT with no parasitics source, so its figures in session are the extracted ones. Stage ``eco_route`` then sized cells, repaired slew and hold with at most 2% new buffers, routed the changes incrementally and extracted the result. Its detailed routing stopped once in round 2 with ``DRT-1231`` (no access point on ``u_back.u_l1_return.return_data[320]``'s scan enable pin) and started again from pin access, as the stage provides, so it took 61 minutes. Figures at SS in the functional mode, hold also at FF, from ``reports/eco_figures.txt`` and the stage logs:

================================ ==================== ==================== ======================
Figure                           routed, extracted    after ``eco``        routed ``eco_route``
================================ ==================== ==================== ======================
Setup, worst                     -216.2 ps            -187.8 ps            -233.7 ps
Setup, total                     -91.2 ns             -54.2 ns             -67.9 ns
Hold at SS, worst / total        -95.9 ps / -6.3 ns   -95.9 ps / -6.3 ns   -15.5 ps / -1.3 ns
Hold at FF, worst / total        -95.8 ps / -20.5 ns  -95.8 ps / -20.5 ns  -22.9 ps / -11.2 ns
Slew / capacitance violations    397 / 0              372 / 0              290 / 3
Detailed-route markers           775                  775                  3,072
================================ ==================== ==================== ======================

``eco`` swapped 2,349 cells (SLVT share 20.37%) and took 37.0 ns off the total. The routed ECO repaired most of the hold misses, but its incremental route left 3,072 markers after round 8 and detours that cost 46 ps of setup, so the stage kept ``eco.odb``::

    [WARNING FLW-0161] The routed ECO is worse in 4 figures (setup_slow_worst -233.7 against -187.8,
    setup_slow_total -67869.6 against -54209.3, capacitance 3 against 0, markers 3072 against 775),
    so eco_route.odb is a copy of eco.odb.

The incremental route read 16,713 and 3,183 markers after rounds 0 and 1 of its first attempt. The second attempt read 19,314, 5,795 and 5,056 after rounds 0 to 2, and its rounds 3 to 8 brought them only from 3,944 to 3,072, where the full route's went from 5,527 to 775. Why the incremental rounds converge so much more slowly than the full route's was not found.

Own checks and sign-off
-----------------------

On the final database (``make rule-report``, ``make scan-shift``, ``make design-figures`` with the bench figures of the CI run at ``8a81b00``, whose RTL is that of ``9035ff6``):

.. code-block:: text

    clock_trunks       FAIL 264 trunk shapes below M6 beyond a 1.0 um pin stub, such as clknet_leaf_34_clk M5 segment of 0.044 um at (110.688, 121.348)
    clock        nets       M1       M2       M3       M4       M5       M6       M7
    trunk          40      0.0      8.9     29.2    136.8    242.8   1381.3   1399.7
    SCAN SHIFT PASS 17 chains, 17764 scan flops, 4492 shift cycles
    slvt_share                                21.39 %      at most 28     PASS
    DESIGN FIGURES PASS

The rule report's other eight items pass. Each of its eight planted faults, applied to a copy of this database, failed the report on its own item. The clock-trunk fault only raised that item's count from 264 to 265, since the item already fails here. The design figures stopped at first with ``FLW-0338``, because the locked limits now hold a die-area goal that the script looked up in the bench logs. The script now reports layout goals from the database (``920b95d``). The SLVT fault stopped with ``ODB-0368`` on a clock gate that the ECO marks dont_touch, so it now skips those cells, and it failed the check at 29.70%.

Sign-off ran on the final database in four groups side by side, each ``signoff run signoff/daphnis_cu.toml -j 4 --only GROUP`` with its own output folder: ``routing,antenna,drc,lvs`` (40 minutes), ``slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions`` (79 minutes, most of it the port audits of the two modes side by side), ``power,ir,placement,macros,grid,structure,size,goals`` (22 minutes) and then ``equiv,crossings,gatesim`` (14 minutes). No whole run was made, so there is no verdict and no ``--record``. The goals check measured the die area (42,270.8 um2 against 42,271) and failed on the three bench goals, because the bench was not in the group.

.. code-block:: text

    fail setup/func/SS: -0.18776 ns (at least 0), u_front.u_split.needs[6]$_SDFFE_PP0P_/QN to u_front.u_tlb.out_new_lanes[7]$_DFF_P_/D; 1350 of 38025 endpoints miss, by 54.39 ns in all
    fail hold/func/FF: -0.086193 ns (at least 0), u_back.u_l1_return.return_data[319]$_DFF_P_/QN to u_back.u_staging.g_bank[1].g_word[0].u_ram.u_macro/wdata_in[63]; 772 of 38019 endpoints miss, by 11.02 ns in all
    fail slew/func/SS: 345 pins over; worst u_back.u_staging._5917_/A 0.4614 ns (at most 0.32)
    fail shorts: 216 shorts: _01248_ to _01312_ on M2 at 87.282 55.971 um, ...
    fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (237.16, 85.50) in daphnis_cu, ...
    fail shorts: 94 shorts: VDD to _53641_, VSS to _44762_ to _50494_, _50163_ to net15160, ...
    PASS  ir           2 of 2 items passed, 986 s
    PASS  gatesim      24 of 24 items passed, 584 s

==================================== ========================== ==========================
Figure                               patch-pass (RTL d195242)   bank-pass
==================================== ========================== ==========================
Setup at SS, worst / endpoints       -288.0 ps / 2,413          -187.8 ps / 1,350
Setup at SS, total                   -209.8 ns                  -54.39 ns
Setup at TT                          -33.2 ps                   met
Hold at SS / TT / FF                 -188.9 / -179.5 / -172.3   -82.1 / -84.4 / -86.2 ps
Slew over 320 ps at SS / TT / FF     295 / 118 / 147 pins       345 / 122 / 119 pins
Capacitance                          1 pin                      none
Router markers / shorts              2,489 / 781                776 / 216
DRC deck markers (92 windows)        73 in 5 rules              27 in 5 rules
LVS shorts                           206                        94
Clock trunk shapes below M6          59 (verdict-pass)          264
Clock slew at TT, pins over 60 ps     360.4 ps, 99 pins          113.2 ps, 59 pins
Port skew at SS                      188.6 ps, 103 registers    102.1 ps, 57 registers
Power / IR drop                      115.4 mW / 1.06%           113.4 mW / 1.07%
==================================== ========================== ==========================

The router's markers, the DRC deck's markers and the LVS shorts sit at the two places named above. The extraction of the routed database read -216.2 ps, 65.6 ps worse than the global route, and the swaps brought it to -187.8 ps. The worst setup path at sign-off runs through the loop into the micro-TLB, where on the global route it was the engine's pass choice; a breakdown by unit after extraction was not read. The worst hold paths end at the L1 return port's input registers (TT), a staging macro's write data (FF) and a scan input between arrived bits (SS), and nothing repairs hold after routing while the routed ECO is not kept. The clock trunks have 264 shapes below M6, against 59 in run ``verdict-pass``, with 136.8 um of trunk wire on M4 and 242.8 um on M5.

Views
-----

``make views`` ran on the final database (``-o`` on the final database and GDS, so that nothing before it was rebuilt) and wrote every view. It ended with an error, as it must, because the rule report beside the views fails on the clock trunks. The abstract's read-back check passed::

    reserved_tracks  PASS 1016 of 1016 reserved M7 tracks open for a wire of 0.032 um and 0.032 um spacing
    keepout          PASS 0 obstructions or pins below M8 in the 32.508 um square at (227.556, 130.032)
    signal_pins      PASS 0 of 2878 signal pins off their planned edge or layer
    pin_access       PASS 0 pin shapes under an obstruction on their own layer
    supply_pins      PASS 24 VDD and 24 VSS shapes, 0 faults

``tests/cases/abstract/run`` then passed the built abstract and saw each of its six planted bad abstracts fail (``7 passed, 0 failed``). The timing models agree with the block's nominal port timing, and the block with its 5% derates needs up to 31.9 ps more setup (``lsu_*`` at SS) and 27.8 ps more hold (``l1_rsp_*`` at SS) than the models give. The models' single clock-to-output time is up to 294.0 ps later than the block's earliest output change (``l1_rsp_ready`` at SS). The integration notes give both.

Decisions and what was not checked
----------------------------------

The staging write select by bank (``9035ff6``) stays. The smaller clusters stay off the main line. The ECO stages stay in the chain, since the stage keeps its input whenever the routed result is worse, but the routed result is kept only once its incremental detailed route converges as the full route does. Setup on the global route did not reach the gate after four attempts, and the remaining causes are structural: the engine's placement and the tree's balance between its halves. The next run holds the engine compact around the bank channels.

Not checked: a whole sign-off run, the bench on this commit inside a sign-off run (its figures come from the CI run at ``8a81b00``), and the clock figures before sign-off's own. The global-route and unit figures come from probe scripts outside the flow.
