Daphnis-CU integration notes
============================

Daphnis-CU is delivered as a hardened block for the SM's top level, one copy in each SM. It sits between the SM's address generators, the L1 data cache, the SM's shared TLB and the SM's APB control bus. These notes give what the SM and its neighbours must do for the block to work, where its pins, keep-out and supplies lie, and how to read the views. The ports and registers themselves are specified in the Daphnis-CU interface, and the floorplan and its sizes in the Daphnis-CU implementation plan.

Each measured figure below names the run that made it. The latest sign-off figures are those of run ``bank-pass``, on the RTL of commit ``9035ff6``. Release 1.0 (``make signoff`` at commit ``155c9f1`` from an empty build folder) built that design again. Its stages up to the global route came out the same, its detailed route differs a little, and the views are built from its final database. Figures that name runs ``verdict-pass`` and ``patch-pass`` come from the RTL of ``d195242``. The block is not signed off, so the measured figures will change with a later release.

Rules for the L1
----------------

The L1 must handle requests to the same sector in the order in which the block sends them, with channel 0 ahead of channel 1 within one cycle. A load that follows a store to the same bytes then sees the stored data.

Every load request must be answered exactly once, with the slot that the request carried. Returns may come in any order and on either channel. ``l1_rsp_ready`` is low for one cycle after an edge at which both channels were taken into the same staging bank, and the L1 must hold its returns while it is low.

Store data does not pass through the block. The SM sends the L1 each active lane's store data together with the tag, the lane's address bits [5:0] and the access size. For every lane named in a request's ``l1_req_lanes``, the L1 places the lane's byte j at sector byte ``(addr[5:0] + j) mod 32`` of that request's sector. A lane touches at most two sectors, and they are adjacent, so the bytes that belong to a request are those for which bit 5 of ``addr[5:0] + j`` equals the sector's address bit 5 (0 on channel 0, 1 on channel 1). Where two lanes of one store write the same byte, the higher-numbered lane's byte is written. The block cannot enforce this rule because it carries no data.

Example: lane 3 of a store has address bits [5:0] = 0x1C and size 7 (8 bytes). Bytes 0 to 3 go to sector bytes 28 to 31 of the channel 0 request, and bytes 4 to 7 to sector bytes 0 to 3 of the channel 1 request. If lane 5 of the same store also writes byte 30 of the channel 0 sector, lane 5's byte is kept there.

Every store ends with exactly one request marked ``l1_req_last``. The L1 can free the store's data once it has accepted that request. When nothing is left to write (the lanes faulted, or the store has no active lane), the last request is empty, with address zero and empty byte and lane masks, and the L1 must accept it and write nothing. A store's requests carry ``{1'b0, tag}`` in the slot field. So that the L1 can find a store's data by its tag, the SM must not give a store's tag to another store until the first one's writeback beat has left the block.

Rules for the shared TLB
------------------------

The block has at most one miss outstanding. The shared TLB answers it with one fill that repeats the miss's VPN on ``tlb_fill_vpn``. The fill port has no ready, so the block takes every fill. A fill whose VPN does not match the outstanding miss is dropped and counted in ``STRAY_FILLS``, which software can read to see a wrong answer.

Core reset
----------

A core reset (``rst_n``) alone drops every instruction in flight without a writeback beat. The L1 and the shared TLB must drop this block's outstanding requests on the same reset. No return or fill for a request made before the reset may reach the block after the reset has ended, because slot allocation restarts at pair 0 and a late return would land in a new load's slot. The block drops and counts returns to slots that are not allocated and fills that match no miss, but this guard cannot catch a return that arrives after its slot has been given out again.

An APB reset (``presetn``) alone leaves core traffic running. An APB access to a core register while the core is in reset ends with ``apb_pslverr``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 40

   * - Port
     - Connection
     - Edge
     - Note
   * - ``clk``
     - the SM's core clock
     - west
     - 943 ps or longer in functional mode, 10 ns in shift mode
   * - ``pclk``
     - the SM's APB clock, asynchronous to ``clk``
     - east
     - 10 ns in both modes
   * - ``rst_n``
     - the SM's core reset, active low
     - west
     - low for at least 40 ns (16 ``clk`` and 4 ``pclk`` cycles)
   * - ``presetn``
     - the SM's APB reset, active low
     - east
     - low for at least 40 ns (4 ``pclk`` and 4 ``clk`` cycles)

The minimum lengths are counted in cycles of both clocks, so in shift mode, at 10 ns, ``rst_n`` must stay low for 160 ns. Both resets may be asserted and released at any time. Each clock domain synchronises its own reset through two flops and uses it synchronously, so both clocks must run while a reset is low for the minimum length to take effect. Outside a reset, ``pclk`` may stop, and core traffic runs on without it. The exact timing of entry to and exit from reset is in the Daphnis-CU interface, section "Resets".

The constraints bound the wire from each reset pin to the first flop of its synchroniser by one core period (943 ps) and check no hold on it. The SM may therefore drive both resets without regard to either clock.

The block is timed in two modes, and each sets ``scan_en`` by case analysis.

====== ============= ================================= =================
Mode   ``clk``       ``pclk``                          Case analysis
====== ============= ================================= =================
func   943 ps or     10 ns, asynchronous to ``clk``    ``scan_en`` = 0
       longer
shift  10 ns         10 ns, asynchronous to ``clk``    ``scan_en`` = 1
====== ============= ================================= =================

Both modes carry 28 ps of setup and 8 ps of hold uncertainty on every clock, 5% on-chip variation on cells and nets, and 10% on the register files. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. In the shift mode the functional ports keep their functional budgets, since their paths still end on flops.

Scan and test
-------------

The block has full scan with 17 chains, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i. ``scan_en`` selects shift on every chain and also drives the test enable of every clock gate inside the block, including those on the macro clocks, so the SM drives no other test pin. ``scan_en`` must be 0 in functional mode.

========= ========= ================================================ =============== ===============
Chains    Clock     Ports                                            Budget, func    Budget, shift
========= ========= ================================================ =============== ===============
0 to 15   ``clk``   ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to   470 ps          5 ns
                    ``[15]``
16        ``pclk``  ``scan_in[16]``, ``scan_out[16]``                5 ns            5 ns
========= ========= ================================================ =============== ===============

The specification gives scan no budget, so each scan port gets half of its clock's period in each mode. Neither mode times a change of ``scan_en``, because both hold it constant. The implementation constraints leave it free so that shift paths get hold repair (Daphnis-CU implementation plan, section "Clocks, resets and modes"), but no sign-off figure covers a change on it. The SM should therefore switch it as a static test signal, with both clocks stopped.

The kit's scan flops have only an inverted output, so a chain may invert the data that passes through it. The order and polarity of each chain are read from the delivered netlist. No chain ends on a synchroniser's first stage. The final netlist of run ``bank-pass`` has 17,764 scan flops, and the project's scan-shift simulation passed through all 17 chains on it.

Placement in the SM
-------------------

The block is 260.064 um from west to east and 162.540 um from south to north, the outline fixed at the RTL freeze (Daphnis-CU implementation plan, section "RTL freeze"). Each interface has its own stretch of one edge, and its pins are spread evenly over the routing tracks of their layer in bit order. Each pin is 24 nm wide along the edge and reaches 0.2 um into the block.

.. list-table:: Pin map
   :header-rows: 1
   :widths: 8 17 10 7 7 8 11 32

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layer
     - Clock
     - Budget, func
     - Mean clock arrival at the port registers
   * - north
     - L1 returns
     - ``l1_rsp_*``
     - 533
     - M5
     - ``clk``
     - 470 ps
     - 381.9 ps at SS, run ``bank-pass``
   * - north
     - L1 requests
     - ``l1_req_*``
     - 239
     - M5
     - ``clk``
     - 470 ps
     - 381.9 ps at SS, run ``bank-pass``
   * - south
     - writeback
     - ``wb_*``
     - 303
     - M5
     - ``clk``
     - 375 ps
     - 381.9 ps at SS, run ``bank-pass``
   * - south
     - LSU requests
     - ``lsu_req_*``
     - 1,582
     - M5
     - ``clk``
     - 425 ps
     - 381.9 ps at SS, run ``bank-pass``
   * - east
     - shared TLB
     - ``tlb_*``
     - 101
     - M4
     - ``clk``
     - 500 ps
     - 381.9 ps at SS, run ``bank-pass``
   * - east
     - APB
     - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - M4
     - ``pclk``
     - 4 ns
     - not measured in any run
   * - west
     - clock, core reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 37
     - M4
     - ``clk`` and ``pclk``
     - scan ports 470 ps on ``clk``, 5 ns on ``pclk``
     - 381.9 ps at SS for ``clk``, run ``bank-pass``. ``pclk`` not measured

On the north edge the L1 returns lie over the staging macros, and the L1 requests take the last 45 um before the keep-out and end 2 um short of it. On the south edge the writeback pins take the west end, and the LSU pins the rest, with each lane's 48 address bits followed by its mask bit. On the east edge the APB pins, with ``pclk`` and ``presetn``, take the south end, and the shared TLB's pins lie above them up to 2 um below the keep-out. On the west edge the pins lie below the lane-map macros, chain by chain, with ``scan_en``, ``clk`` and ``rst_n`` between chains 7 and 8. The pitch on each edge follows from its pin count and length as the Daphnis-CU implementation plan derives it in section "Pins", and the exact positions are read from the LEF.

The SM's wiring should reach each interface from its own edge, because every port is registered within a few microns of its pin.

Keep-out
~~~~~~~~

The north-east corner of the block is kept free for the SM's process and thermal monitor. The keep-out is a square with a side of one fifth of the block's height, 32.508 um. It reaches from x = 227.556 um to the east edge and from y = 130.032 um to the north edge. The block places no cells in it and has no wire or supply shape on M1 to M7 inside it. Its standard-cell rows end 2.16 um short of the keep-out, and no pin lies on the stretches of edge that it bounds. On the final database of run ``verdict-pass`` the rule report found no cell inside it and no route on M1 to M7.

Reserved M7 tracks and supply layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One M7 track in four is reserved across the whole block for the SM's own routes. M7 runs north to south on the kit's tracks, which start at x = 0.016 um with a pitch of 64 nm. The reserved tracks are the first of them and every fourth after it, at x = 0.016 um + k x 0.256 um, over the full height of the die. Each carries a routing blockage of the wire's width (32 nm) in the block's database, so the block's router leaves it free and the tracks beside it usable. The block's own M7 supply straps each sit on the middle one of the three free tracks between two reserved tracks. On the final database of run ``verdict-pass`` the rule report found no signal wire and no supply shape on a reserved track.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh only. Its supply pins are on M9.

Timing at the boundary
----------------------

Every input and output is registered next to its pin, and no path runs through the block from an input to an output. Every ready is driven from a flop. The port budgets in the pin map are the delays outside the block, the SM's logic and wire on the far side of the pin. The constraints write each port delay with the mean arrival of the port's clock at the block's port registers as its reference, so the SM's side of a path counts from a clock edge that reaches those registers at the mean arrival, not from the edge at the ``clk`` pin. Minimum delays are zero on every port.

The latest measured mean arrival of ``clk`` at the port registers is 381.9 ps after the ``clk`` pin at SS (296.4 ps at TT, 248.4 ps at FF), from sign-off's clock check of run ``bank-pass``. The mean will change with the final run. No run has recorded the mean arrival of ``pclk``.

=============================== ======= ================ ==========================================
Interface                       Budget  Clock period     Left inside the block
=============================== ======= ================ ==========================================
``lsu_*``                       425 ps  943 ps           490 ps
``wb_*``                        375 ps  943 ps           540 ps
``l1_*`` (requests, returns)    470 ps  943 ps           445 ps
``tlb_*``                       500 ps  943 ps           415 ps
``apb_*``                       4 ns    10 ns            about 6 ns
=============================== ======= ================ ==========================================

The inside figure is the period less the budget and the 28 ps of setup uncertainty (Daphnis-CU implementation plan, section "Clocks, resets and modes"). The block is timed with a ``BUFx2_ASAP7_75t_L`` driving every input, the clock and reset pins among them, and 4 fF on every output.

Sign-off holds every port register within 5% of the period (47.2 ps) of the mean arrival. Run ``bank-pass`` read a port-register skew of 102.1 ps at SS, with 57 of 2,815 port registers beyond the limit, the worst an L1 return register (``u_back.u_l1_return.return_data[270]`` at 484.0 ps). The port modules have had no clock gates since commit ``236608d``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run north to south over the core. Each strap is 1.6 um wide with 1.6 um between a ``VDD`` and a ``VSS`` strap, and each net has a strap every 10.8 um, 24 in all (run ``grid-study``). Below them, M8 straps of 0.48 um run west to east, one over each M6 strap of the same net, every 5.4 um. The SM must connect to every M9 strap of both nets, because the block's drop is analysed with each of them held at the supply.

The specification's limit on static IR drop is 2% per rail. The drops of the block and of the SM's grid add, so the limit is shared between the two levels.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 10 22 34 34

   * - Rail
     - Specification's limit
     - The block's own drop, from its M9 pins
     - Left for the SM, up to the block's M9 pins
   * - ``VDD``
     - 2% (14 mV at 0.7 V)
     - 1.07% (7.49 mV), run ``bank-pass``
     - 0.93% (about 6.5 mV)
   * - ``VSS``
     - 2% (14 mV at 0.7 V)
     - 1.02% (7.12 mV), run ``bank-pass``
     - 0.98% (about 6.9 mV)

The block's drop is sign-off's static figure, worst at a staging macro. It rests on the macro power below, and the share left for the SM will be given again with the final run.

The register files' power is taken from the specification's estimates, 4 mW for each staging macro and 2 mW for each lane-map macro, which is 68 mW for the 18 macros. Sign-off takes each macro's power from its Liberty at the workload's activity and adds one fixed figure to every register-file instance (``power.macro_mw``). The figure is 1.70 mW, the remainder that brings the least loaded staging macro to 4 mW, since the Liberty gives the staging macros 2.30 to 2.47 mW in the workload (run ``tree-pass``). The setting takes one figure for each macro cell, so the lane-map macros, at 2.96 mW from the Liberty, stand at 4.66 mW against the specification's 2 mW and are overstated. With this setting the block draws 113.4 mW in the workload at TT, 74.7 mW of it in the macros (run ``bank-pass``). The IR drop above is taken with the same power.

Estimates from the register file's model
----------------------------------------

The register file ``fakeregfile_128x64`` has only a typical Liberty view. Timing at SS and FF uses that view with a derate of 10% in place of the 5% on the cells, and power uses its typical figures. Every figure that rests on it is an estimate. These are the timing of paths into and out of the macros at SS and FF, the block's power and its IR drop, and with them the share of the drop left for the SM.

Views
-----

``make views`` builds the hand-off views from the final database, after ``make gds``, into ``build/flow/views/``. It reads the abstract back and checks it, and compares each corner's timing model with the block's own port timing. The views of run ``bank-pass``'s final database were built this way, and the figures below come from them. ``make views`` ends with an error there, because the rule report beside the views fails on the clock trunk layers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the full layout, top cell ``daphnis_cu``, streamed through the platform's layer map
   * - netlist
     - ``daphnis_cu.v``, flat Verilog of kit cells and ``fakeregfile_128x64`` macros with scan stitched, without supply pins
   * - netlist with supply pins
     - ``daphnis_cu.pg.v``, the same netlist with its ``VDD`` and ``VSS`` connections
   * - SDC
     - one file for each mode, func and shift, with the clocks, case analysis and port budgets above. They state what the block is timed against, and the SM writes its own. The functional SDC sources ``daphnis_cu.flow.sdc`` beside it, and the port delays refer to register clock pins inside the block
   * - LEF
     - ``daphnis_cu.lef``, the abstract for the SM's floorplan and router. It obstructs the outline on M1 to M7 except the keep-out, each reserved M7 track with one spacing on either side, and each pin with the spacing that its width needs. The supply pins are the M9 straps
   * - Liberty
     - ``daphnis_cu.SS.lib``, ``daphnis_cu.TT.lib`` and ``daphnis_cu.FF.lib``, timing models of the block at each corner, each written with that corner alone loaded and without the constraints' driving cell on the inputs
   * - SPEF
     - parasitics of the routed block at each corner, for a flat analysis of the SM
   * - rule report
     - ``daphnis_cu.rule_report.txt``, the routed-database report on the reserved M7 tracks, the clock trunk layers, cell padding, placement, routing and the keep-out

The reserved tracks are every fourth track of the kit's M7 grid, starting 0.016 um inside the block's west edge, so the SM places the block at an x that is a multiple of the M7 pitch (0.064 um). On the abstract of run ``bank-pass`` the read-back check found all 1,016 reserved tracks open, no obstruction or pin below M8 in the keep-out, all 2,878 signal pins on their planned edge and layer, no pin under an obstruction on its own layer, and 24 supply pin shapes of each net on M9.

The timing models are nominal, because the model writer leaves out the 5% on-chip variation with which the block is closed. On run ``bank-pass`` at SS, the block's own setup requirement at its inputs was up to 32 ps larger than the model's (``lsu_*``) and its hold requirement up to 28 ps larger (``l1_rsp_*``), so the SM adds that margin at the block's inputs or times the boundary flat. Each output carries one clock-to-output time, the late one, and the block's earliest output change came up to 294 ps sooner (``l1_rsp_ready`` at SS), so hold at the SM's registers behind the block's outputs must be checked flat with the netlist and SPEF. One set of models serves both modes. Their scan arcs hold in shift mode, and ``scan_en`` has no arc in either mode. A model written with ``scan_en`` held at 1 lost the scan arcs of most chains, because the timer passes no clock edge through a clock gate whose test enable is held at 1, so no shift-mode model is delivered.

The SDC files take the reference pin of each port delay from sign-off's SDC procedures (``at_mean_arrival``), so a timer that reads them needs those procedures loaded. A gate-level simulation needs models of the kit's cells and the project's own model of the register file, since the kit's has the wrong ports (Daphnis-CU implementation plan, section "Memories"). A flat analysis reads the netlist, links it and reads the SPEF with ``-path`` set to the block's instance, and shows the block's paths together with the SM's own.

The last rule report, on the final database of run ``bank-pass``, fails on the clock trunk layers, with 264 trunk shapes below M6, and passes its other eight items.
