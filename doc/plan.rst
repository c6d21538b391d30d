Daphnis-CU implementation plan
==============================

Daphnis-CU is the load-store coalescer of one streaming multiprocessor (SM) in a data-center GPU with 132 SMs. It takes warp loads and stores from the SM's address generators, finds the 32-byte sectors that every active lane touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through a micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are held in SRAM staging banks, and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. Stores are split, translated and fault-masked in the same way, but their data goes from the SM to the L1 without passing through the block.

The block is built flat on ASAP7 at a core clock of 943 ps (1.06 GHz), with 18 ``fakeregfile_128x64`` macros. The specification estimated about 49,000 placed instances, and placement corrected that to about 113,000 (see Units). The RTL is SystemVerilog. Synthesis runs in OpenROAD-flow-scripts, and our own Tcl stages take the design from floorplan to GDS. The top module and the sign-off level are both called ``daphnis_cu``.

What is seen at the ports and registers is specified in the Daphnis-CU interface document, and we do not repeat it here. This plan says how the block is built and where it sits on the die. The findings of the plan's review and their fixes are kept in the Daphnis-CU design review.

Targets
-------

The pipeline depths in the last column are those of the design. Measured values come from the bench's ``FIGURE`` lines and from sign-off, and are recorded with the run that made them.

========================================== ======================== =============================================
Target                                     Limit                    Design
========================================== ======================== =============================================
Core clock period (``core_clk``)           943 ps                   every cycle at about 18 gate levels
Setup and hold corner                      SS, 0.63 V, 100 C, 5%    hold also at FF
                                           OCV
SLVT cells                                 at most 28%              only where a path needs it, mainly the loop
Static IR drop                             2% per rail              M8 and M9 mesh, supply pins on M9
Address latency                            6 cycles                 5 cycles for a load, 6 for a store
Return latency                             8 cycles                 7 cycles, 8 on a bank clash
Warp interval (coalesced, TLB hits)        8 cycles                 8 cycles, set by the writeback port
Routed-database rule report                clean                    reserved M7 tracks, clock trunk layers,
                                                                    padding
========================================== ======================== =============================================

The bench prints ``FIGURE warp_interval_cycles``, ``FIGURE address_latency_cycles`` and ``FIGURE return_latency_cycles``. Sign-off holds them as ``bench_warp_interval_cycles``, ``bench_max_address_latency_cycles`` and ``bench_max_return_latency_cycles`` against the locked limits in ``signoff/daphnis_cu.limits.toml``.

Load path
---------

A warp carries 32 lanes, each with a 48-bit virtual address, and one size of 1 to 8 bytes. A lane needs the sector of its first byte and, if different, the sector of its last byte, so a warp has at most 64 sector needs. The coalescer serves these needs one aligned 64-byte chunk per cycle, and a chunk gives up to two requests (channel 0 for the even sector, channel 1 for the odd one).

The table follows one load through an idle block with a micro-TLB hit. Cycle 0 is the cycle whose closing edge completes the LSU transfer.

===== ===================== ===================================================================================
Cycle Unit                  Work
===== ===================== ===================================================================================
0     LSU port              ``lsu_req_valid`` and ``lsu_req_ready`` are high, and the warp is captured into the
                            1,581-bit input register at the south edge
1     split unit            each lane's first and last sector, chunk and page crossing, byte offset and overflow
                            past the 48-bit space are found and registered. A store stays one more cycle in
                            the input register first (see below)
2     coalescer             the chunk with the lowest-numbered unserved need (or the next chunk of a chain) is
                            chosen and every need in it is marked served
3     micro-TLB             port 0 translates the chunk's page, and port 1 the neighbouring page when a lane in
                            the chunk crosses into it
4     request former        the fault of every lane first served here is decided, faulted bytes are removed,
                            byte and lane masks are formed and a slot pair is given out. With the sector
                            request queue empty, the result goes straight into the L1 request port register
5     L1 request port       ``l1_req_valid`` is high
===== ===================== ===================================================================================

So the first request of a load leaves 5 cycles after acceptance, one inside the specification's limit of 6. The bypass around the sector request queue is what saves the sixth cycle, and a store spends it on the check described below. When the queue already holds older chunks, the new chunk waits behind them, which counts as contention.

The loop's chunk and lane masks go straight into the micro-TLB's stage registers in cycle 2, and the stage's lookup decides in cycle 3 whether the chunk goes on. With the micro-TLB in the east column, the path from the loop into the stage registers missed by 275 ps on a global route, because the loop is held in its cluster on the split unit's band, so the micro-TLB is placed against the loop's cluster (see Floorplan). An output register at the loop would cost the sixth cycle, which the store check below needs.

Needs are numbered lane 0 first sector, lane 0 last sector, lane 1 first sector and so on. The coalescer loop (priority encode over 64 needs, 64:1 chunk select of 42 bits, broadcast to 64 comparators, served-mask update and the chain decision) must close in one cycle. A misaligned warp of 8-byte lanes touches 9 sectors in 5 chunks, and a two-cycle loop would need 10 cycles for it, which is more than the warp interval of 8.

A lane that crosses a chunk boundary has one need in each of two adjacent chunks. Its fault is decided once, from the translations of both of its pages, and its other chunk is served immediately afterwards with the same translations. The exact order and the way a flush waits for the end of such a chain are given in the Daphnis-CU interface, sections "Chunk order and held translations" and "Flush". This keeps a lane from getting some bytes and then a fault, and keeps an instruction's slots from being freed while one of its requests is outstanding.

On a micro-TLB miss the chunk waits in cycle 3 and the coalescer stalls behind it. The micro-TLB takes the next chunk into a skid register and offers the loop a ready that comes from that register, so the stall reaches the loop from a flop. Only one miss is outstanding on the shared-TLB port, and a fill is used only when its VPN matches that miss. A lane faults when either of its pages has no translation, when a store meets a page without write permission, or when its last byte would pass the top of the 48-bit space. Its bytes then leave every byte mask, and a sector with no bytes left is not requested.

A chunk whose lanes all fault sends nothing but still takes its cycle in the loop, so a store with k such chunks ahead of its first chunk with bytes would send its first request in cycle 5 + k. On a micro-TLB hit the only fault is a store to a page without write permission, and the store check catches it before the coalescer. A store stays at least two cycles in the input register. In cycle 1 the check compares each lane's own page with every entry, and in the cycle in which the store leaves (cycle 2 in an idle block) the page that the lane's bytes run into, as the entry's page minus one, so one array of 256 compares of 32 bits (at 8 entries) serves both cycles. The check tells the micro-TLB a cycle ahead which of the two pages it needs, and the micro-TLB registers that page for each entry, so the 256 page bits reach the lanes from flops and the check's cycle flag drives no lane. A store lane on a page held without write permission is faulted in the split unit and gets no needs, like a lane that overflows. The coalescer then never chooses a chunk that a fault on a hit would leave empty, and the store's first request leaves in cycle 6. A lane whose page is not held goes the normal way and is decided at its first chunk. Both pages in one cycle would need 512 compares, which took 4,150 um2 of cells in the flow's synthesis (56.1% of the frozen core), and would leave the cycle for the loop's output register. The two-cycle check halves the array.

Stores go through the same stages. Their requests carry ``l1_req_store``, the instruction's tag in the slot field and the lanes whose bytes each sector takes. Every store ends with exactly one request marked ``l1_req_last``, with an empty byte mask when the last chunk has nothing left to write, and the store completes with one writeback beat once the L1 has accepted that request.

Return path
-----------

The L1 returns up to two sectors per cycle, each with the slot it was given. A slot pair p holds slots 2p and 2p+1, and slot s lives in bank s mod 4 at address s div 4. The writeback engine holds the lane entries of the oldest instruction and of the next one in flops, with a state for each lane sector (pending, arrived, served). Every returning slot is compared against both contexts.

A pass serves one group of four lanes. It reads up to two arrived, unserved sectors of the group from two different banks, and the crossbar writes every byte that the group's lanes take from them into the group's assembly register under byte enables. There are eight assembly registers, one for each group, and they double as the output queue. A beat is complete when every sector of its lanes has been served, and complete beats of the oldest instruction leave lowest group first. A group whose lanes are all faulted or inactive completes without a pass.

The table counts from the cycle in which a group's last needed sector is accepted on the L1 return port.

===== ===================== ===================================================================================
Cycle Unit                  Work
===== ===================== ===================================================================================
0     L1 return port        the sector is captured in the port register next to the north pins
1     staging               the sector is written into its bank and its arrived bit is set. The slot compare
                            against both engine contexts is registered
2     writeback engine      the pass is chosen and registered, in each bank's read address register and in
                            the crossbar's pass register
3     staging               the read address registers drive the macros' read address and read clock gate
4     crossbar              read data is registered after the 4:1 bank select
5     crossbar              word select, byte rotate, zero extension and fault masking into the group's
                            assembly register
6     output select         the complete beat is chosen and written into the writeback port register
7     writeback port        ``wb_valid`` is high
===== ===================== ===================================================================================

So a beat leaves 7 cycles after its last sector. The writeback port register is a stage of its own because the assembly registers sit between the two macro rows in the north half, while the writeback pins are at the west end of the south edge. The 8:1 output select of 256 bits and a wire of about 180 um (Manhattan, on the floorplan below) do not fit into cycle 5 together with the rotate.

The pass is registered before it reaches the macros. The pass choice reads the engine's state of 128 lane sectors, and on a global route its path into the macros' read address and clock gate enables and into the crossbar's clock gates missed by 279 ps, since the 16 macros spread over the full width of the staging block. The registers split that path into the pass choice and a cycle of wire to the macros, and the placer puts each one where the two halves balance, which is nearer the engine for the far banks. The cycle that the read address registers take is won back in the crossbar, where word select and byte rotate share cycle 5. Both are AND-OR levels on registered selects, eight inputs each, so the stage is about six gate levels with the byte enables.

An assembly register takes the next instruction's first pass only once the beat that it holds has left, so a pass for a group whose register still holds the oldest instruction's beat waits. At full rate the next instruction reaches that group a few cycles after the beat has gone, so the wait costs no throughput.

Each bank writes one sector per cycle. When both channels return into one bank in the same cycle (slot bits [1:0] equal), channel 1 is written one cycle later from a hold register, and ``l1_rsp_ready`` is low in the next cycle. The hold register therefore never holds more than one sector, and no sector is delayed by more than one cycle. The worst case without contention is 8 cycles, which is the specification's limit.

The two sectors of one lane are always in different banks. A lane that crosses a sector boundary inside a chunk uses slots 2p and 2p+1 (banks 0 and 1, or 2 and 3). A lane that crosses into the next chunk has its first sector in an odd slot and its second in an even slot. So one pass can always read both.

The next instruction's context is loaded from the lane map while the oldest one writes back, and passes for the next instruction start as soon as the oldest has issued its last pass. At full rate a warp of 8 groups takes 8 passes and 8 beats, one a cycle, which sets the warp interval of 8. The latency limits hold without contention. A beat waiting behind an older instruction, or behind another beat for the writeback port, is contention.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 26 40 10

   * - Unit
     - RTL modules
     - Main contents
     - Cells
   * - input register
     - ``dcu_input_reg``
     - 1,581-bit warp register with a registered ready
     - 1,700
   * - split unit
     - ``dcu_split``
     - 32 lane decoders, sector and page crossing for each lane
     - 6,000
   * - store check
     - ``dcu_store_check``
     - 256 compares of a lane's page with a micro-TLB entry, shared by a store's two cycles in the input register
     - 12,000 (added after the freeze, as synthesised)
   * - coalescer
     - ``dcu_coalescer``
     - leading-chunk loop, 64 comparators, byte-mask and lane-mask OR planes
     - 11,500
   * - micro-TLB
     - ``dcu_micro_tlb``
     - ``TLB_ENTRIES`` entries in flops, two lookup ports, miss port, flush
     - 3,000 at 16
   * - request former and sector request queue
     - ``dcu_request_former``, ``dcu_sector_queue``, ``dcu_l1_request_port``
     - fault masking, slot allocation, 8 chunk entries, L1 request port register
     - 4,500
   * - instruction queue
     - ``dcu_instr_queue``
     - 16 entries of tag, size, store, active and fault masks, slot range, written and done bits
     - 2,500
   * - staging buffer
     - ``dcu_l1_return_port``, ``dcu_staging``
     - 16 macros in 4 banks, return port register, write hold registers, 512 arrived bits
     - 4,500
   * - lane map
     - ``dcu_lane_map``
     - 2 macros, group writer and reader
     - 1,500
   * - writeback engine
     - ``dcu_writeback_engine``
     - two instruction contexts, return comparators, pass selection
     - 7,000
   * - byte crossbar and assembly
     - ``dcu_crossbar``, ``dcu_writeback_port``
     - bank select, word select, byte rotate, zero extension, fault masking, 8 assembly registers, output select, writeback port register
     - 11,000
   * - control registers
     - ``dcu_csr``, ``dcu_apb_slave``
     - APB slave, core-side registers, clock-domain handshake
     - 1,500

The units add up to 54,700 cells before scan, the clock tree and repair. We carry a repair allowance of about 6,600 cells. About 2,900 are hold buffers on the 1,440 macro inputs that switch (64 data bits, two 7-bit addresses and two enables on each of the 18 macros), where about 50 ps of hold takes two delay cells each. About 3,200 are hold buffers on scan shift paths, and about 500 are clock tree buffers. The write masks are left out of the count because every write covers whole 64-bit words.

``TLB_ENTRIES`` (8 to 32, planned 16) is the sizing parameter. It moved the count by about 190 cells an entry when it was chosen, and leaves throughput unchanged. After the first synthesis and placement it is set by

    TLB_ENTRIES = 16 + (49,000 - N16) / 190, kept within 8 to 32

where N16 is the placed instance count at 16 entries (sign-off's ``placed_cells``, which leaves out fill, decap and taps). On the estimates above, N16 = 54,700 + 6,600 = 61,300, which gives 16 - 65 and so the lower end of 8 entries. That saves about 1,500 cells and still leaves the block about 22% above the specification's 49,000. If the first placement confirms this, the specification's planned size is corrected to the measured count. We do not pad or cut the design to reach a number. Note that ``CONFIG.TLB_ENTRIES`` reports the parameter, so its reset value in the Daphnis-CU interface follows the choice.

The first synthesis confirmed it, and by a wider margin than estimated. The first netlist, at 16 entries, had 105,616 cells, and a later one at 8 entries (with some RTL fixes in between) had 100,215. The micro-TLB synthesised alone costs about 245 cells an entry, so the parameter can take back only about 2,000 cells. ``TLB_ENTRIES`` is therefore 8. Since the store check compares every lane's page with every entry (Load path), an entry costs more than that, as given under RTL freeze. The trial placement with setup repair gave 107,351 placed instances (run trial-place), and the frozen RTL of the first landing, with the return-latency change, 105,691 synthesised cells and 112,580 placed instances (run place-d8995c9). The specification's planned size is corrected accordingly, from about 49,000 to about 113,000 placed instances. The unit estimates above are kept as they were planned, and the units that grew most are the writeback engine (16,000 cells), the staging write path with its arrived bits (15,000), the request former (14,500) and the crossbar (14,000).

Separately, sign-off's size check holds the synthesised netlist to 1.5 times the locked planned count of 98,000 cells, which the corrected size passes.

Memories
--------

All 18 macros are ``fakeregfile_128x64``. Each has one read port on ``rclk``, one write port on ``wclk`` with a bit mask, a size of 8.36 x 33.6 um and every pin on one long edge on M4. The macros are reached only through the ``dcu_sram_128x64`` wrapper. The kit's simulation model has the wrong ports, so the project has its own model of the macro.

=========== ====== ===================================================================================
Memory      Macros Organisation
=========== ====== ===================================================================================
staging     16     4 banks of 4 macros, each bank 256 bits (one sector) wide. Slot s (0 to 511) is in
                   bank s mod 4 at address s div 4
lane map    2      address {instruction, group} (4 and 3 bits). Macro 0 holds lanes 4g and 4g+1, macro 1
                   lanes 4g+2 and 4g+3, 32 bits a lane
=========== ====== ===================================================================================

Slot pairs are given out from a ring of 256 in issue order and freed in order when an instruction's last beat leaves. An instruction needs at most 64 pairs (every lane crossing a chunk boundary), so the oldest instruction can always finish. The coalescer stalls when no pair or no instruction entry is free. A lane-map entry holds the lane's two slots, its byte offset, its active bit and its fault bit. A group is written once all four of its lanes are served, and a group with no active lane is never written, because the instruction queue takes it as written from the start. The lane map takes one group a cycle, which is too slow for a dense chunk that finishes eight groups at once, so two more paths feed the writeback engine. In a cycle with no whole group to write, the former writes the lanes of a group that are already finished, and the engine merges them lane by lane. And one whole group a cycle goes from the former straight into the engine's context in a short form (pair, offsets and live lanes, 44 wires registered at both ends), preferring a group that is the only user of one of the chunk's sectors. With the lane-map writer that brings two groups a cycle into the engine. The direct path relies on the L1 never answering a request in the cycle in which it accepted it.

Both clocks of every macro come from ``clk`` through a clock gate on the port's enable, inside the wrapper, because the macro's Liberty charges 1.345 pJ for every clock edge. Read data appears in the cycle after the read and holds until the next one, so gating the read clock changes nothing that the logic sees.

Clocks, resets and modes
------------------------

======== ========================= ========================= =================
Mode     ``core_clk`` on ``clk``   ``apb_clk`` on ``pclk``   Case analysis
======== ========================= ========================= =================
func     943 ps                    10 ns, asynchronous       ``scan_en`` = 0
shift    10 ns                     10 ns                     ``scan_en`` = 1
======== ========================= ========================= =================

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every mode. We close setup and hold at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV on cells and nets and 10% on the macros, which have only a typical view. Port delays are written with ``at_mean_arrival`` from sign-off's SDC procedures, so they count from the mean clock arrival at the port registers.

================= ======= =========== ==========================================
Interface         Edge    Budget      Left inside the block at 943 ps
================= ======= =========== ==========================================
LSU requests      south   425 ps      490 ps
writeback         south   375 ps      540 ps
L1 requests       north   470 ps      445 ps
L1 returns        north   470 ps      445 ps
shared TLB        east    500 ps      415 ps
APB               east    4 ns        about 6 ns of the 10 ns ``pclk`` period
================= ======= =========== ==========================================

The inside figure is 943 ps less the budget and the 28 ps of uncertainty. A path straight through the block from an LSU input to a writeback output would have 943 - 425 - 375 - 28 = 115 ps, so we register every input and every output within a few microns of its pin, and every ready is driven from a flop gated only by the domain's reset.

Every control register lives in the core domain. The APB domain holds only the bus interface and a four-phase request and acknowledge handshake, with two-flop synchronisers on request and acknowledge and data qualified by them. Each crossing has a ``set_max_delay -ignore_clock_latency`` bound and a hold false path, each with its reason written above it, and there is no blanket exception.

Both resets are synchronised inside their own domain and used synchronously, because ASAP7 scan flops have no asynchronous reset. The core reset is also synchronised into the APB domain, so that an APB access during a core reset ends with ``apb_pslverr``. What each reset clears and its minimum length are in the Daphnis-CU interface, section "Resets".

Full scan uses 16 chains in the core domain and one in the APB domain, stitched by location after placement. Flops are swapped to ``SDFHx*`` by an odb script because ``scan_replace`` fails on ASAP7, and no chain ends on a synchroniser's first stage. Clock gates are ``ICGx*`` cells behind the ``dcu_clock_gate`` wrapper, with the test enable on ``scan_en``. They are inserted by Yosys ``clockgate`` in the synthesis script and by hand in the macro wrappers. The port modules (input register, L1 request and return ports, writeback port) get no gates, and their registers hold through a multiplexer instead. A gate, and the copies that the tree makes of it, would put its own delay on those registers' clocks, and sign-off holds every port register within 5% of the period of the mean arrival. The flow's SDC leaves ``scan_en`` free so that shift paths through the clock gates get hold repair, and the sign-off modes set it by case analysis.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle with its long edges north and south, sized for 46% utilisation (cell and macro area over the core). The figure is low because the crossbar is wire-bound. The first estimate is 9,300 um2 of cells after scan and 5,056 um2 of macros (18 x 8.36 x 33.6 um), so the core is (9,300 + 5,056) / 0.46 = 31,210 um2.

We keep a margin of 1 um between core and die on every side. The die height h then follows from (1.6 h - 2)(h - 2) = 31,210, which gives h = 141.3 um and a die width of 226.1 um. The core is 224.1 x 139.3 um (516 rows of 0.27 um). The sizes in this section follow from the cell area, and the first synthesis replaces them all through the table "Figures from the first synthesis" at the end of this plan.

The process and thermal monitor keep-out is a square at the north-east corner of the die, one fifth of the die height on a side (141.3 / 5 = 28.3 um, so 799 um2). It gets a placement blockage and M1 to M7 routing blockages. It takes 2.6% of the core, so the utilisation over the core outside the keep-out is 47.2%.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The data flow runs from the LSU pins in the south up through the split unit, the coalescer and the east column to the L1 request pins in the north, and back from the L1 return pins through the staging macros and the crossbar to the writeback pins in the south-west.

- Staging block, north centre. Banks 0 and 1 form a row flush with the north edge, and banks 2 and 3 a second row below. Each bank is two mirrored pairs of macros whose pin edges face a channel, and the channel holds the macros' read and write registers. The L1 return pins are above this block. The staging logic and the L1 return port are held in a placement region over the block's width, from the top of the south row to the north edge. Left free, the placer put them in the north-west corner and the writeback engine between the rows, and the macros' read data then crossed the middle pairs on M6, the only horizontal layer over the macros (run band-pass).
- Crossbar: the bank select, the crossbar and the eight assembly registers. The global placer keeps cells that are not a region's members out of a region, so with the staging region over the band between the macro rows they sit in the south row's channels and west of it.
- West column. The two lane-map macros, the writeback engine, the output select and the writeback port register, with the writeback pins at the west end of the south edge.
- South band. The input register, the split unit and the store check along the edge under the LSU pins, which take the rest of the south edge. All three work lane by lane, so they share the band and are left free in it. The band is sized for 50% of its area (about 36 um at the synthesis of ``208b350``), because every lane's address bits cross it from the pins. The coalescer loop (64 chunk registers, served mask, encoder, comparators) is one cluster, held in a placement region that stands on the band, from its west end to the micro-TLB and up to the staging buffer. The region has three times the loop's cell area, so with the store check in the band it is flat (127.7 by 28.5 um at the synthesis of ``208b350``), and the chunk buses from the split unit enter it across its south edge.
- Micro-TLB, in a region of its own against the loop region's east edge, standing on the band, so that the loop's chunk and lane masks reach its stage registers in the same cycle (see Load path).
- East column, below the keep-out. The request former, the sector request queue and L1 request port (next to the L1 request pins) and the instruction queue, with the TLB and APB pins on the east edge.
- West edge. ``clk``, ``rst_n`` and the scan ports.

Channels and bands
~~~~~~~~~~~~~~~~~~

The tap step leaves a row shorter than 14 um without a tap, and cells in it would lie too far from one. So every gap next to a macro is either zero or at least 14 um wide. Macros of neighbouring pairs stand back to back with no gap, the first row is flush with the north edge, and each pin channel is 14 um wide. A channel faces two pin edges of 210 signal pins each, at a pin pitch of 0.144 um (three M4 tracks).

The staging block is then 4 x (2 x 8.36 + 14) = 122.9 um wide. West of the keep-out the north edge has 226.1 - 28.3 = 197.8 um, so 74.9 um remain for the west column and for the part of the east column that reaches under the L1 request pins.

The crossbar band holds about 11,000 cells. At the block's average of 0.15 um2 a cell (9,300 um2 over about 61,300 cells) and 50% local density over the 122.9 um width, that is 11,000 x 0.15 / 0.5 / 122.9 = 27 um. The staging block is then 2 x 33.6 + 27 = 94 um tall, which leaves about 45 um for the south band.

Before routing, a short script applies the cut and density bounds of the reference document "Minimum channel width" (section "Bounds") to the crossbar band and the macro channels. It counts the nets that must cross each cut against the tracks left after the M7 reservation.

Pins
~~~~

North and south pins are placed on M5 and east and west pins on M4, both at a track pitch of 0.048 um. We want at least two tracks from pin to pin.

========= ======================================= ====== ========== ================================
Edge      Interfaces                              Pins   Length     Pitch
========= ======================================= ====== ========== ================================
north     L1 requests, last 45 um before the      239    45 um      0.188 um, 3.9 tracks
          keep-out
north     L1 returns, over the staging macros     533    152.8 um   0.287 um, 6.0 tracks
south     writeback (west end) and LSU            1,885  226.1 um   0.120 um, 2.5 tracks
east      shared TLB and APB, below the keep-out  184    113.0 um   0.614 um, 12.8 tracks
west      clocks, core reset, scan                37     141.3 um   3.8 um
========= ======================================= ====== ========== ================================

The LSU interface has 1,582 pins (1,581 inputs and the ready) and the writeback interface 303. Spread at the same pitch, the writeback pins take about 36 um at the west end of the south edge and the LSU pins about 190 um. The south edge is the tightest at 2.5 tracks. The east edge count takes in ``pclk`` and ``presetn`` with the APB ports.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The specification's rules are applied by a script to the installed kit at build time, and they only tighten it. Every fourth M7 track is covered by a routing blockage across the die and is left for the SM's own routes over the block. Clock nets above the leaf buffers are routed on M6 and M7 only. Every cell with six or more signal pins gets one site of placement padding on each side. Signals use M1 to M7.

Power grid
----------

The grid has M1 and M2 followpins, M5 and M6 straps, and an M8 and M9 mesh. Its via stacks land on unreserved M7 tracks, and the connections above M6 are made with a ``-cut_pitch`` to keep the via spacing legal. The macros' M4 supply pins are strapped by M5. The block's supply pins (``VDD`` and ``VSS``) are on M9, and the block is analysed with them as its feed points.

Each M8 strap (0.48 um) lies over one M6 strap of its own net, every 5.4 um, so that the current from M8 reaches M6 through a straight V7 and V6 stack. In the first grid the M8 straps ran every 21.6 um in the gaps between M6 pairs, and the current ran up to 10 um along the single-track M7 straps (12.5 ohm/um) to reach M6. A static drop model on the placement of run ``map-pass`` (psm, with the specification's macro power and cell power at the workload's 85 mW) put 17 of its 22 mV there, 3.15% in all, against 3.33% from sign-off on run ``tree-pass``. With M8 over M6 and the M9 pitch halved to 10.8 um (24 straps a net) the model reads 1.02% on VDD and 0.97% on VSS, and no signal track is lost, since M8 and M9 carry no signals. The M7 straps are centred on their track, which gives back one of the two tracks that each strap blocked before.

Static IR drop is held to 2% per rail. At the typical supply of 0.7 V that is 14 mV. With the specification's figures of 4 mW for each staging macro and 2 mW for each lane-map macro, the macros alone draw 68 mW, or about 97 mA, before the logic is counted.

Sign-off takes each macro's power from its Liberty at the workload's activity and adds ``power.macro_mw`` on top. With both clocks free-running, a macro would draw 4 edges (both edges of both clocks) x 1.345 pJ x 1.06 GHz = 5.7 mW from the Liberty alone, and a flat 4 mW on top would put the 18 macros at about 175 mW. So the macro clocks are gated, and ``macro_mw`` is set to what brings a staging macro up to 4 mW (never below zero), read from the workload's per-instance power. As an estimate, a warp of the workload writes 9 sectors and reads about 16 (two a pass) in its 8 cycles, spread over four banks, and each access clocks the four macros of its bank once. That gives (9 + 16) / (4 x 8) x 2 edges x 1.345 pJ x 1.06 GHz = 2.2 mW a macro and a ``macro_mw`` of about 1.8 mW. The lane-map macros share the master and are analysed at the same figure, which overstates them by at most 2 mW each.

Critical paths
--------------

The usable period is 943 - 28 = 915 ps at SS.

Coalescer loop
    About 18 gate stages (720 ps at SS), 103 ps in the flop and, if the loop were spread along the 190 um of LSU pins, about 150 ps of buffered wire to cross 2 x 95 um. That is 973 ps before the 5% derate and about 1,020 ps with it, roughly 100 ps short. Clustered about 30 um across, the wire falls to about 150 x 30 / 190 = 24 ps, and (720 + 24) x 1.05 + 103 = 884 ps leaves about 30 ps. Loop cells are mapped to SLVT where they need it.

Staging read
    Macro clock to output is 218 ps typical, 240 ps with the 10% derate of a typical-only view. A 4:1 bank select of about two gate stages and up to 100 um of buffered wire add about 160 ps, so the read path ends near 400 ps and has several hundred picoseconds of slack. The read data registers sit in the macro channels.

Return comparators
    Two slot tags against 128 lane sectors (two contexts of 32 lanes and two sectors each), feeding pass selection. The compare is registered in cycle 1 before the pass is chosen in cycle 2.

Macro inputs
    Every macro input needs about 50 ps of hold at every corner. Clocking the macros slightly early after the tree is built saves most of the hold buffers. The cost falls on the paths into the macros, which start at registers in the pin channel and have slack to give, and the read path gains the same amount.

Port paths
    Every port is registered close to its pin, and the port registers stay within the clock skew that sign-off allows around the mean arrival. The budgets are in the table under "Clocks, resets and modes".

Figures from the first synthesis
--------------------------------

This table is the single place for the sizes that follow from the cell area. The plan column holds the first estimate, and the last two columns hold the figures of the first synthesis and placement of the real RTL with the run that made them. The numbers in the sections above are read from here.

.. list-table::
   :header-rows: 1
   :widths: 26 34 16 14 10

   * - Figure
     - Derivation
     - Plan estimate
     - First synthesis
     - Run
   * - Cell area after scan
     - synthesised area with flops swapped to scan flops
     - 9,300 um2
     - 14,821 um2 (13,505 + 1,316 for scan)
     - trial-place
   * - Macro area
     - 18 x 8.36 x 33.6 um
     - 5,056 um2
     - 5,056 um2
     - trial-place
   * - Core area
     - (cell area + macro area) / 0.46
     - 31,210 um2
     - 40,396 um2
     - trial-place
   * - Die
     - 1.6:1 with 1 um core margin, (1.6 h - 2)(h - 2) = core area
     - 226.1 x 141.3 um
     - 257.04 x 160.65 um
     - trial-place
   * - Core
     - die less the margin, height in whole rows of 0.27 um
     - 224.1 x 139.3 um
     - 254.88 x 158.49 um
     - trial-place
   * - Keep-out side
     - die height / 5
     - 28.3 um
     - 32.13 um
     - trial-place
   * - Utilisation outside the keep-out
     - (cell area + macro area) / (core area - keep-out area)
     - 47.2%
     - 45.9% at the floorplan, before scan
     - trial-place
   * - North edge west of the keep-out
     - die width - keep-out side
     - 197.8 um
     - 224.9 um
     - trial-place
   * - L1 return pin pitch
     - (north edge west of the keep-out - 45 um) / 533
     - 0.287 um
     - 0.338 um
     - trial-place
   * - South pin pitch
     - die width / 1,885
     - 0.120 um
     - 0.136 um
     - trial-place
   * - East pin pitch
     - (die height - keep-out side) / 184
     - 0.614 um
     - 0.698 um
     - trial-place
   * - Crossbar band height
     - crossbar cells x mean cell area / 0.5 / 122.9 um
     - 27 um
     - 31.05 um
     - trial-place
   * - Cells before scan, tree and repair
     - sum of the unit estimates
     - 54,700
     - 100,215 (synthesis)
     - trial-place
   * - Flops
     - count after synthesis, and chain length as flops / 16 in the core domain
     - not estimated
     - 18,045, so about 1,120 a chain
     - trial-place
   * - Repair allowance
     - hold buffers on macro inputs and shift paths, tree buffers
     - 6,600
     - not measured before the clock tree
     - trial-place
   * - Placed instances at 16 entries (N16)
     - sign-off ``placed_cells`` after the first placement
     - 61,300
     - 105,616 synthesised at 16 entries, 107,351 placed at 8
     - trial-place
   * - ``TLB_ENTRIES``
     - 16 + (49,000 - N16) / 190, within 8 to 32
     - 8
     - 8
     - trial-place
   * - SLVT share
     - SLVT cells over all cells, at most 28%
     - not estimated
     - 15.8% after placement and repair
     - trial-place

RTL freeze
----------

The RTL is frozen at commit ``41cc289``. From there on an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.

The frozen RTL fixes the outline. Its synthesis (run ``full-pass``) gives 13,979.0 um2 of cells and 5,056.1 um2 of macros. The floorplan sizes the core on the synthesised cells, before the scan flop swap adds 1,326.6 um2. At 46% utilisation that asks for a core of 41,381 um2, and with the 1.6:1 ratio, the 1.08 um core margin and whole rows the floorplan makes the figures below.

============================ ===============================
Figure                       Frozen outline
============================ ===============================
Die                          260.064 x 162.540 um, 42,270.8 um2
Core                         257.904 x 160.380 um, 41,362.6 um2
Cells as synthesised         13,979.0 um2
Macros                       5,056.1 um2
Utilisation over the core    46.02%
============================ ===============================

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``1b4cfe0``
     - A group whose final lane-map write brings no sector is closed by that write, without an empty pass through the crossbar
     - The bench's latency run failed the return-latency goal at 13 cycles against 8 (review finding B2)
   * - ``d195242``
     - The writeback engine chooses each context's pass from that context's own registers and selects the result last, instead of selecting the context's registers first
     - Run ``tree-pass``: the worst setup path after detailed placement was -100.2 ps, 22 stages from the engine's ``pending_q`` through the pass choice to the staging macros' read address
   * - ``236608d``
     - The coalescer emits each chunk through an output register in its cluster (address latency 6 cycles). Withdrawn in the next change, because a warp whose first chunk loses every byte to a fault on a micro-TLB hit then sends its first request in cycle 7 (review finding T1); the micro-TLB is placed against the loop instead
     - Run ``region-pass``: -274.6 ps on the first global route of route repair, from the split registers through the coalescer into the micro-TLB's stage registers
   * - ``236608d``
     - The pass is registered in each bank's read register and in the crossbar's pass register before it drives a macro or a clock gate, and the crossbar's word select and byte rotate share one stage (return latency unchanged)
     - Run ``region-pass``: -279.3 ps on the same route, from the engine's pass choice into the crossbar's clock-gate enables and the staging macros' read ports
   * - ``236608d``
     - Synthesis inserts no clock gates in the four port modules (a flow change, the RTL is the same)
     - Run ``patch-pass``: port-register skew of 188.6 ps at sign-off, with the L1 return port's capture registers clocked through cloned gates
   * - ``1d22e55``
     - The coalescer's output register of ``236608d`` is taken out again, and the micro-TLB is held in a region beside the loop (with ``0680bcd``, a floorplan change)
     - Review finding T1, and run ``region-pass``'s -274.6 ps into the micro-TLB's stage registers
   * - ``9035ff6``
     - The staging banks select write address and data by each channel's bank alone, and only the write enables wait for the stray check
     - Trial ``cluster16-trial``: -165.5 ps on the global route from ``return_slot[0]`` through the stray check's arrived-bit lookup into the write data of bank 3's macros
   * - ``8252c57``
     - The instruction queue marks an entry taken when the writeback engine steps over it or gives it a context, and shows it to the engine again only after its next allocation
     - A load after fifteen stores was written back with the head load's context: the engine's pointer wrapped onto the head load, whose last beat still waited, and gave it a second context
   * - ``8252c57``
     - ``STATUS.IDLE`` is also low while the input register's acceptance flag is high
     - ``STATUS`` read 0x3 in the cycle after an acceptance, because the front's idle flag is a cycle old
   * - ``8252c57``, ``ec3124c``
     - A store lane on a page that the micro-TLB holds without write permission is faulted in the split unit and has no need. The store check (``dcu_store_check``) compares the lanes' pages with the entries over the store's two cycles in the input register (Load path)
     - A store whose first k lanes each lay alone in a chunk of a read-only page sent its first request 5 + k cycles after acceptance (review finding T1 was the case k = 2)
   * - ``208b350``
     - The micro-TLB registers, for each entry, the page that the store check compares in the next cycle (the entry's page or the page below it), told a cycle ahead by the check; the compares see the same pages in every cycle as before
     - Run ``staging-pass``: -331.5 ps on a five-round first route of route repair, from the check's cycle flag through the page muxes of every lane across the LSU band, and overflow 3,772 tracks where the check's broadcast nets had the largest share of the route guides

The change is about 60 lines in three modules. Synthesis of commit ``1b4cfe0`` gives 105,387 cells (356 more) and 13,992.2 um2 of cells, and the floorplan keeps the die of 260.064 x 162.540 um at 46.05%.

The engine change gives 104,203 cells and 13,934.8 um2 of cells, which at 46% would have asked for a die 0.4 um smaller. The floorplan has held the frozen outline as fixed figures since commit ``7994c4f``, so the die stays at 260.064 x 162.540 um and the cells and macros fill 45.91% of the core. At four threads this RTL placed with no setup violation after repair (ideal clocks, SS), against -100.2 ps before, and the engine's read-address path kept 5.1 ps in 18 stages. Commit ``3a0ab2a`` changes synthesis, not the RTL, so that flops keep the RTL's names. It maps arrays to registers word by word, which gives this RTL 105,609 cells and 14,090.3 um2 of cells, filling 46.29% of the frozen core.

The store check is the largest change since the freeze. Synthesis of ``208b350`` gives 117,571 cells, of which the store check takes 12,039 cells and 1,481.2 um2, and the micro-TLB 6,863 cells with its second page field and the registered compare pages (512 flops), and the floorplan reads 49.84% of the frozen core. With the check, a micro-TLB entry costs about 2,350 cells, so the planned 16 entries would come to about 136,000 cells, inside sign-off's 147,000 (1.5 times the planned 98,000), and 21 would not. The one-cycle check of both pages, mapped like the rest of the block, had given 142,989 cells and 56.8% of the core, and the floorplan could no longer place the coalescer's region on the split unit's band.
