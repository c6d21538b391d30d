TLB pass: registered staging reads, the micro-TLB beside the loop, and two trials of the front, to the global route
===================================================================================================================

These three runs took the RTL changes after run ``region-pass`` from synthesis to the global route of route repair, side by side on eight threads each (``make global_route`` in worktrees of the named commits). None was routed in detail, so no sign-off figure comes from them. They decided how the two worst path groups of run ``region-pass`` are cut, and they showed what limits the global route now: the coalescer loop, the writeback engine's pass choice and clock skew.

Run ``region-pass``'s first global route of route repair failed by 274.6 ps from the split registers through the coalescer loop into the micro-TLB's stage registers, and by 279.3 ps from the writeback engine's pass choice into the crossbar's clock-gate enables and the staging macros' read ports. Commit ``236608d`` put an output register after the loop, registered the pass in each staging bank and in a new pass register of the crossbar (the crossbar's word select and byte rotate now share one stage, so the return latency stays at 7 cycles, 8 on a bank clash), and left the four port modules without clock gates.

Runs
----

``outreg-trial`` is ``236608d``. ``splitreg-trial`` is ``4f703c8``, which also held the split registers that the loop reads in the loop's region; it was stopped after clock repair because detailed placement had already decided it. The review of ``236608d`` then found that the output register lets a store whose first chunk loses every byte to a fault on a micro-TLB hit send its first request in cycle 7 (finding T1 of the design review), so ``1d22e55`` took the register out again and held the micro-TLB in a region against the loop's region. ``tlb-pass`` is ``0680bcd``, that change with the split registers out of the loop's region again and the micro-TLB region reaching from the core's south edge to the loop region's top (54.3 by 64.2 um). A first attempt of the TLB region at 40% of its area stopped in global placement with ``GPL-0301 Utilization 114.286 % exceeds 100%``, since the placer charges every region with about 1,400 um2 of fixed cells (``5fa1230``).

Stages
------

Setup at SS in the functional mode, from each stage's log, and hold at SS after route repair.

================================== ====================== ====================== ====================== ======================
Stage                              region-pass            outreg-trial           splitreg-trial         tlb-pass
================================== ====================== ====================== ====================== ======================
Synthesised cells                  105,609                104,647                104,647                104,328
Detailed placement, after repair   -103.8 ps              0.0 ps                 -144.1 ps              0.0 ps
Clock repair                       -86.6 ps               -22.3 ps               not run                -30.6 ps
First route of route repair        -279.3 ps, TNS -181.9  -237.5 ps, TNS -121.4  not run                -289.1 ps, TNS -200.2
After repair on that route         -150.1 ps, TNS -57.2   -115.7 ps, TNS -13.3   not run                -95.3 ps, TNS -18.7
Incremental route, setup           -208.3 ps, TNS -76.4   -122.5 ps, TNS -21.0   not run                -120.5 ps, TNS -49.4
Incremental route, hold            -66.2 ps               -10.1 ps               not run                -36.9 ps
Overflow (first route)             0                      0                      not run                0
Design area after route repair     22,365 um2             22,124 um2             not run                22,114 um2
================================== ====================== ====================== ====================== ======================

TNS is in ns. Run ``outreg-trial`` took 95 minutes from synthesis to the global route with the other runs beside it: synthesis 6, floorplan to scan swap 3, global placement 25, detailed placement 3, the tree and clock repair 9, hold repair 4, route repair 43 and the global-route stage 1.

Worst paths by unit
-------------------

Worst setup slack at SS on each global route, by the unit of the endpoint (a probe script that reads the stage database as the global-route stage does and asks for the worst path into each unit's flops):

=================== ============== ==============
Endpoint unit       outreg-trial   tlb-pass
=================== ============== ==============
coalescer           -36.7 ps       -93.9 ps
micro-TLB           -41.6 ps       -120.5 ps
request former      -27.6 ps       -38.4 ps
split unit          92.5 ps        -40.4 ps
writeback engine    -89.6 ps       -102.6 ps
crossbar            -122.5 ps      -24.9 ps
staging             -117.7 ps      -28.0 ps
instruction queue   -33.4 ps       19.4 ps
output ports        -19.7 ps       -34.2 ps
=================== ============== ==============

The output register after the loop is what kept the front in run ``outreg-trial``. In run ``tlb-pass`` the loop drives the micro-TLB's stage registers again, and the worst path runs from ``served_head`` through the pick and the compares into ``u_front.u_tlb.out_new_lanes[6]``. Its data path is about 930 ps, and the launching clock arrives 103 ps after the capturing one::

      99.5  451.3 ^ clkbuf_leaf_92_clk/Y (BUFx8_ASAP7_75t_L)        launch, 13 loads, 33.8 fF
      44.1  495.3 ^ clkbuf_cluster_80/Y (BUFx4f_ASAP7_75t_L)
                  497.5 ^ u_front.u_coalescer.served_head[1]$_SDFFE_PP0P_/CLK
      48.0 1290.2 ^ clkbuf_leaf_84_clk/Y (BUFx8_ASAP7_75t_L)        capture, 9 loads, 24.5 fF
      45.7 1335.9 ^ u_front.u_tlb.clock_gate_315_clone_2/GCLK (ICGx4_ASAP7_75t_L)
              -120.5   slack (VIOLATED)

The loop's own endpoints read -93.9 ps, with the same kind of late launch. In run ``outreg-trial`` the writeback engine's pass choice into the new pass registers led, -122.5 ps, where the flops of the engine and of the crossbar hang on different halves of the tree from its first buffer. The 5% derate on about 400 ps of clock before the cluster buffers costs about 40 ps there::

      75.8  474.5 v u_back.u_engine.loaded_q[10]$_SDFFE_PP0P_/QN    clock at 398.7 ps
     150.7  781.0 v u_back.u_engine._24375_/Y (OR4x2_ASAP7_75t_SL)   35.2 fF of wire before it
      99.5 1376.2 ^ u_back.u_engine._42956_/Y (AOI21x1_ASAP7_75t_SL)
                  u_back.u_crossbar.pass_offset_q[19]$_DFF_P_/D     clock at 355.9 ps
              -122.5   slack (VIOLATED)

The path runs from ``loaded_q`` through a reduction into a net with a tree of three buffers and then into the last select before the register. By its shape we take it to be the engine's done test and the context select behind it (``selected`` in ``dcu_writeback_engine.sv``), which reaches every bit of the pass, but the netlist's names do not show that. Paths of the same start into the engine's own registers read -89.6 and -102.6 ps. In run ``tlb-pass`` the pass registers landed nearer the engine and read -24.9 and -28.0 ps, so the registered pass is not the limit.

Clock
-----

Clock-pin slew and port-register skew on the global routes, read by the clock study's probe script (not part of the flow) at SS and TT:

====================================== ================= =================
Figure                                 outreg-trial      tlb-pass
====================================== ================= =================
Clock pins over 60 ps at TT            66 of 19,464      85 of 19,346
Clock pins over 60 ps at SS            6,462             6,354
Clock pins over 120 ps at SS           0                 11
Port registers beyond 47.2 ps, SS      not read          0 of 2,443 (worst +38.0 ps)
====================================== ================= =================

Port registers without clock gates stay within the skew limit on this route; in run ``patch-pass`` sign-off read 188.6 ps on the incremental route, with the L1 return port's capture registers behind cloned gates. Clock-pin slew at TT is far better than run ``patch-pass``'s 360.4 ps at sign-off, but 85 pins are still over 60 ps, the worst at the tree's root wire (122.1 ps at ``clkbuf_0_clk/A``) and behind cloned gates of 24 flops such as ``u_front.u_split.clock_gate_313_clone_64`` (115.6 ps, 95.2 um of guides mostly on M2 and M3).

Clock trials
------------

Two trials then ran from run ``tlb-pass``'s databases, each from the stage that it changed, on commits that stay off the main line.

``sizeend-trial`` sized the clock drivers on the incremental route's parasitics after the route repair's repairs, four rounds of the flow's clock-slew sizing to 60 ps at SS, and routed the sized drivers in a second incremental route (490 drivers). ``cluster16-trial`` rebuilt the tree with clusters of at most 16 registers within 30 um in place of 24 within 40 um (1,088 gate copies and 226 cluster buffers, against 722 and 150).

====================================== ================= ================= =================
Global route after route repair        tlb-pass          sizeend-trial     cluster16-trial
====================================== ================= ================= =================
Setup at SS                            -120.5 ps         -176.5 ps         -165.5 ps
TNS                                    -49.4 ns          -75.7 ns          -87.8 ns
Hold at SS                             -36.9 ps          -41.8 ps          -57.0 ps
Clock pins over 60 ps at TT            85                60                11
Clock pins over 60 ps at SS            6,354             280               1,141
Clock pins over 120 ps at SS           11                27                0
====================================== ================= ================= =================

Neither goes into the chain. Sizing on the route clears most of the slew at SS, but the second route costs 56 ps of setup and leaves 27 pins over 120 ps. The smaller clusters bring the clock nearly within its limit at TT, and the first route of their route repair read -211.5 ps against -289.1 ps, but the incremental route gave back 63 ps of the repair (-102.5 ps before it, -165.5 ps after). Its worst path runs from the L1 return port's ``return_slot[0]`` through the staging buffer's stray check, whose arrived-bit lookup is a 512-to-1 select, into the write data of bank 3's macros (-165.5 ps). The write data and address need only the bank of each channel, since both channels never name one bank in a cycle, so the stray check can be kept to the write enables. The loop into the micro-TLB read -136.5 ps and the writeback engine -67.7 ps in that trial.

Decisions and what was not checked
----------------------------------

The registered pass and staging reads stay (``236608d``). The loop's output register stays out, for finding T1, until the address path has a cycle to give; the micro-TLB stays beside the loop (``1d22e55``, ``0680bcd``), and the split registers stay outside the loop's region. The next items are the launch skew on the loop's and the engine's paths (the tree's leaf nets and the derate on its unshared part), the engine's done test ahead of the context select, a cycle for the loop's output register elsewhere in the address path, the stray check off the staging write data, and the smaller clusters once the incremental route keeps what the repair gained.

No run was routed in detail, and none has sign-off, power, IR or DRC figures. The hold figures are the route repair's at SS only. The clock and unit figures come from probe scripts outside the flow and were read once.
