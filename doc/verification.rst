Daphnis-CU verification
=======================

The top-level testbench drives Daphnis-CU through its ports only and checks every instruction against a reference model of the whole block. Both were written from the Daphnis-CU interface document. The sorting of final lane-map writes below also uses the return path of the implementation plan. So does the loads run's case of lanes 8 and 9 behind a held load, which takes the staging banks of slots from the plan and was aimed at a mutant that we understood by reading the writeback engine's RTL. The early store faults and the apb run's hand-over case take their rules from the interface, but we also read the RTL change that brought the early faults in, and the register block's RTL to see which core edge a read shows. The tlb run's sweep of read-only pages over the micro-TLB entries was aimed at a mutant of the store check whose lane and entry we found in the mutant check's netlist. The bench is built by Verilator (``--binary --timing``) and runs once for each entry of the test plan below. A run passes when its last line is ``BENCH PASS``. Any mismatch prints a line that starts with ``ERROR`` and the cycle, and the run then ends with ``BENCH FAIL``. With ``+verbose`` the bench also traces every instruction, request, return, miss, beat and early store fault.

Bench structure
---------------

The design stands once as ``dut`` in ``daphnis_cu_tb``. Around it, one model stands in for each neighbour of the block. Every model samples the ports in the middle of the core cycle, where it decides which transfers the next rising edge completes, and drives its inputs 0.1 ns after the edge. The core clock takes its period from ``+period_ns`` and ``pclk`` runs at 10 ns with its own phase.

========================== ============================================================================================
File                       Contents
========================== ============================================================================================
``model/dcu_reference.sv`` Reference model (package ``dcu_reference``): page table, memory image, instruction, the
                           expected outcome of one instruction and the contents of the micro-TLB
``tb/tb_common.sv``        Cycle count, error count, a seeded random generator, port bundles, ready patterns and the
                           built micro-TLB size and address-latency limit
``tb/tb_stimulus.sv``      Instruction builders and the page set of the random runs
``tb/tb_lsu_driver.sv``    LSU driver: offers instructions in order and holds each one until it is taken
``tb/tb_l1_model.sv``      L1 model: memory image, store placement, load returns in any order and on either channel
``tb/tb_tlb_model.sv``     Shared-TLB model: one fill for each miss after a delay, held fills, stray fills
``tb/tb_wb_sink.sv``       Writeback sink under a ready pattern
``tb/tb_scoreboard.sv``    Scoreboard: requests and beats against the reference model, early store faults, latency
``tb/tb_apb_master.sv``    APB master on ``pclk``, with a time-out and an abort on the APB reset
``tb/tb_port_checker.sv``  Protocol and reset checks that use no model
``tb/daphnis_cu_tb.sv``    Clocks, resets, the block, the models and the twelve runs
========================== ============================================================================================

The reference model takes an instruction (lane addresses, mask, size, store, tag), the page table and, for a store, the lanes that fault in the input register (its early faults). It gives the chunk order, every sector request with its physical sector address, byte mask and lane mask, the store's request marked last (empty when nothing is left to write), the fault mask, the beats that the instruction sends and the physical address of every byte of each lane that is not faulted. A lane with an early fault has no need, and neither has a lane whose last byte would lie beyond ``0xFFFF_FFFF_FFFF``. Both fault. No chunk serves such a lane, it looks up no page and takes no part in the chunk order, and a store's final chunk is the final one among the needs of the other lanes. For the return latency the model also gives the chunk at which each lane is served and the pages that each chunk looks up in the micro-TLB, following the interface's chunk order: the chunk's own page first, then a neighbour page that a lane served there for the first time crosses into, leaving out pages that the chunk's chain already holds. A store's effect on memory follows the placement rule of the interface, lane by lane in ascending order, so the higher lane wins where two lanes write one byte.

When the block takes an instruction, the scoreboard asks the model for its outcome, using the page table at that moment. A store is evaluated again with its early faults once it leaves the input register (section Micro-TLB contents). Its effect on the reference memory is applied when its beat is transferred, and a load's data is read from the reference memory when its first beat is transferred. Instructions complete in the order in which they were taken, requests leave in program order and the L1 keeps that order, so this is the memory that the L1 model read for the load's requests. At the end of each phase of a run the L1 model's memory must equal the reference memory.

The L1 model reads a load's sector when it takes the request and answers each request exactly once with its slot. It can answer in order at once, in random order after random delays, in directed pairs on chosen channels, or hold chosen sectors back until the test releases them. It places store data with the rule of the interface, from the lane mask, the lane's address bits [5:0] and the size, and checks that the bytes it places are exactly the request's byte mask. On a core reset it drops every outstanding request, as the integration notes require of the L1. The shared-TLB model looks each miss up in the page table when it takes the miss, so a fill that arrives after a remap carries the old mapping. It also drops its outstanding miss on a core reset, unless a test keeps the fill back to send it later as a stray.

Micro-TLB contents
------------------

A store's pages are looked up twice while it is in the input register. The page of each lane's first byte is looked up in the cycle after the acceptance, and the next page of a lane whose bytes run into it in the cycle in which the store leaves, which the interface gives as the last one before ``lsu_req_ready`` rises again. A lane whose page the micro-TLB holds without write permission at that page's look-up faults in the input register. The scoreboard takes the first-byte pages from what the micro-TLB holds in the cycle after the acceptance and the next pages from what it holds in the leave cycle. A store for which ``lsu_req_ready`` rises less than three cycles after the acceptance, and so has spent fewer than two cycles in the input register, fails the run. A scratch copy of the store check, kept outside the repository, that let a store leave after one cycle failed the stores run on this check. The scoreboard follows the table from the ports:

* A miss taken by ``tlb_miss_ready`` is numbered from the core reset and is outstanding until a fill with its VPN arrives, at that edge or later.
* A fill that answers the outstanding miss without ``tlb_fill_fault`` is kept. Taken at the edge that closes cycle f, it is held from cycle f + 2.
* The table has ``TLB_ENTRIES`` entries (8 as built), replaced in round-robin order from entry 0 after a core reset, so it holds the newest eight fills kept since it was last cleared. A core reset clears it, and so does a flush at the edge at which it is applied.

The ports do not show the edge at which a flush is applied. After it, only the fills of misses sent later can be held, since the flush clears every entry and marks an outstanding miss stale. The model therefore describes a flush by the number of the first miss whose fill it leaves. From the start of the APB write of ``CONTROL.FLUSH`` until a later ``STATUS`` read shows ``FLUSH_DONE`` high, the flush may be pending, so both the table without it and the table after it, applied before any of the misses sent since the write, are possible. ``FLUSH_DONE`` rises only once the flush has been applied, so after that read only the misses sent while the flush was pending are in doubt, and the doubt ends once eight newer fills have been kept. The bench assumes that a write acts in the core before its APB access ends, as a four-phase handshake on the register path implies.

For a store whose look-ups fall while the table is in doubt, the scoreboard takes each possible table at the first look-up with each possible table at the second whose cut is not older, since a flush only clears. It evaluates the store once for each different set of early faults that these pairs give, and accepts any of them. Each request keeps only the outcomes whose next request it matches, the fault mask of the last beat picks among those left, and the store's effect on memory follows the outcome kept. Each run prints ``INFO stores leaving the input register`` with the number of stores decided, of those with early faults, of those with more than one outcome and of those that their requests told apart. It also prints ``INFO store look-ups`` with the number of stores, among those with one possible table at each look-up, whose early faults differ from what a look-up of both pages in the cycle after the acceptance would give, and from what one in the leave cycle would give. Loads are not affected, since a load lane never faults on a hit.

The tlb run builds this case. Page R is held without write permission when it is remapped as writable, and while the flush is written, a store with lane 0 on R and lane 1 on a writable held page is taken every 8 cycles. Until the flush is applied lane 0 faults in the input register, and after it R misses and lane 0 writes. The run fails unless some stores do each. In the sign-off run of the function checks on this bench 3 stores faulted lane 0 and 9 wrote it, and all 12 had two outcomes, told apart by their first request. No other store of the twelve runs had more than one outcome.

The tlb run also places a fill between the two look-ups of a store, in three rounds. A load waits for the fill of read-only page R while a store is taken whose lane 0 writes to writable page W = R - 1. The shared-TLB model sends the fill so that it is taken at the edge that takes the store (rounds 0 and 1) or at the next edge (round 2), and R is then held from the second or the third cycle after the acceptance. The first look-up therefore does not find R. In round 0 lane 1 lies on R and faults only at its chunk, which leaves the final chunk empty, so the store must send lane 0's request and then an empty request marked last. In rounds 1 and 2 lane 1 runs from W into R. The second look-up finds R, so lane 1 faults in the input register and lane 0's request must be marked last. Each round fails unless the fill is taken in the stated cycle, the bench's table holds R in the leave cycle but not in the cycle after the acceptance (nor, in round 2, in the cycle after that), and the bench expects these requests and fault mask 0x2. In the sign-off run of the function checks on this bench the store left the input register 3 cycles after its acceptance in rounds 0 and 1 and 4 cycles after it in round 2, held there behind the load. A scratch copy of the bench that looked up both pages in the cycle after the acceptance failed rounds 1 and 2 on a request of the round's store, one that looked up both in the leave cycle failed round 0, and one that looked up next pages in the second cycle after the acceptance failed round 2. So did scratch copies of the store check, kept outside the repository, that looked up both pages in the first cycle (rounds 1 and 2) or both in the leave cycle (round 0).

Last, the tlb run puts a read-only page in every entry of the micro-TLB. Loads fill the table twice with eight pages: read-only pages Q0 to Q6 and then writable page P, and then writable page P' and read-only pages Q7 to Q13. The second table starts one entry after the first in the round-robin order, so between them a read-only page stands in every entry, whichever entry the order starts from. The bench cannot see the entries, and it relies only on that order. For each read-only page Q and each lane j, one store has lane j on Q and another has it run into Q from the page below, which has no translation. Lane j must fault in the input register. For j from 1 to 31, lane 0 writes to the table's writable page, so lane j's chunk would be the final one, and a lane that faulted only at its chunk would add an empty request marked last after lane 0's request. Lane 0's chunk always comes first, so for j = 0 lane 1 writes instead, and the store goes into an idle block. There a lane 0 that faulted only at its chunk would add a cycle to the measured address latency, or a miss on the page below that leaves the latency unmeasured. Besides the scoreboard's checks of the requests and fault masks, the run fails unless the bench expects lane j of every store to fault in the input register, the 896 stores send no miss, and each store of lane 0 has its address latency measured and within 6 cycles.

Checks
------

The following are checked in every run.

============================== =========================================================================================
Check                          What is compared
============================== =========================================================================================
Requests                       Each L1 request against the model's next request of the oldest instruction that still
                               has requests: channel, physical sector, byte mask, lane mask, store and last bits, the
                               tag in the slot field of a store, an even slot on channel 0 and an odd one on channel 1,
                               one pair for the two requests of a chunk, and both requests of a chunk in one cycle
Early store faults             The requests, fault mask and memory effect of each store with the lanes that the
                               micro-TLB contents give as faulting at its two look-ups in the input register
Slots                          A slot named in a load request stays with its load up to the first cycle in which the
                               load's last beat is offered, and a new request may name it from the next cycle on, also
                               while ``wb_ready`` holds that beat back. No slot is requested twice before it has been
                               answered
Beats                          Instruction order, tag, store bit, group, one beat per expected group, the data of the
                               four lanes, ``wb_last`` on the final beat only, ``wb_fault`` on that beat, and a load's
                               beat only after every sector of its group has returned (a store's after its last request)
Address latency                Every address latency that the scoreboard measures (section Timing figures) at most
                               6 cycles, the specification's limit
Memory                         L1 model's memory against the reference memory at the end of each phase
Registers                      ``WARPS``, ``TLB_MISSES``, ``STRAY_FILLS``, ``STRAY_RETURNS`` and ``STATUS`` against the
                               bench's own counts at the end of each run
Handshakes                     A valid holds its payload until its transfer on the L1 request, writeback and miss ports
``wb_fault``                   Zero in every cycle that does not carry a last beat
``l1_rsp_ready``               Low exactly in the cycle after an edge at which both channels were taken into one bank,
                               judged from the first cycle out of reset, in which it is high
Resets                         Every core output low in the core reset window, every APB output low in the APB reset
                               window, so no port takes a transfer in reset
TLB port                       No miss while an earlier miss still waits for its fill
============================== =========================================================================================

The reset windows follow the interface: a domain is in reset from the second rising edge after its reset input is sampled low until the second rising edge after it is sampled high. The bench tracks both windows with its own two-flop model of each synchroniser, and it changes ``rst_n`` and ``presetn`` away from every clock edge, so that a zero-delay netlist sees no race.

Timing figures
--------------

Three figures are measured, each only where its conditions hold.

``warp_interval_cycles`` comes from the workload run. After one warm-up load has put the page into the micro-TLB, 250 misaligned 8-byte loads with all lanes active (lane i at ``base + 256w + 4 + 8i``) are offered back to back, with ``wb_ready`` and ``l1_req_ready`` high and the L1 model answering in order in the cycle after each request. The figure is the spacing of the warps' last beats, (cycle of the last warp's last beat minus cycle of the first warp's last beat) / 249. The run also prints ``workload_start_ns`` and ``workload_end_ns``, the times of the first measured warp's acceptance and of the end of the stream, which bound the window for power.

``address_latency_cycles`` is the worst, over instructions taken while nothing was in flight, of the cycle of the first ``l1_req_valid`` minus the cycle of the LSU transfer. An instruction is dropped from the figure when a TLB miss is sent or ``l1_req_ready`` is low before its first request. Every latency measured this way must be at most 6 cycles, the specification's limit, or the run fails with an ``ERROR`` line that names the instruction. A scratch copy of the bench with the limit set to 4 failed the latency and workload runs at their first measured instructions, which read 5 cycles. On an RTL in which a store lane on a read-only held page faults only at its first chunk, the latency run failed the two-empty-chunk store below at 7 cycles and the stores with k read-only lanes ahead at 5 + k cycles for k from 2 to 6 (36 cycles for 31 lanes).

The latency run holds three sets of stores into an idle block against that limit, each with every page held in the micro-TLB. Each case fails unless no page misses, exactly the stated lanes fault in the input register and have no need, and its address latency is measured and is at most 6 cycles.

* The store of finding T1 whose first chunk holds only lane 0, on a page held as readable but not writable, while lanes 1 to 31 lie in the next chunks of a writable page.
* A store whose lane 0 crosses from a writable page into one held as readable but not writable and is alone in both of its chunks, while lanes 1 to 31 lie in the first four chunks of the next page, which is writable. It must send eight requests from four chunks, none for lane 0, with only the odd sector of the final chunk marked last.
* Stores whose lanes 0 to k-1 each lie alone in a chunk of read-only page Q while lane k writes to writable page P, for k from 1 to 6, and one with lanes 0 to 30 on Q and lane 31 on P. Each must send a single request, lane k's, marked last.

All of them read 6 cycles, as do the two stores among the eight other shapes of the run, whose six loads read 5 (sign-off run of the function checks on this bench). The tlb run's 28 stores of lane 0 on a read-only page in an idle block (section Micro-TLB contents) also read 6.

``return_latency_cycles`` is the worst, over beats without contention, of the cycle of ``wb_valid`` minus the group's start cycle. As the interface defines it, the start is the later of two cycles: the one in which the group's last needed sector was taken on the return port, and the one in which the last fill was taken that the chunks serving the group's lanes wait for. The scoreboard places each miss at the first lookup of its page that a chunk still to be translated makes, in program order, and a request of a chunk shows that every lookup up to that chunk is done. A chunk is translated as a whole and decides the faults of its lanes once both of its pages are known. So a lane waits for every fill that its chain took from the chain's first chunk up to the chunk that serves the lane first, also for a page that only another lane of those chunks uses.

A beat counts only when its instruction was already the oldest in flight at the start, ``wb_ready`` stayed high, no other beat was transferred in between, and no sector needed by another group was returned from three cycles before the start until the beat. This is stricter than the interface's definition of contention. The figure may leave out a beat that would qualify, but it does not count one that another beat could have held up. A beat is also left out when the bench cannot tell which fills its lanes used. That happens for every instruction in flight when a miss matches no predicted lookup, and when a miss or a fill follows a flush before the block has emptied, because a chunk may then drop its pages and ask again. Each run prints how many beats were measured, how many of them counted from a fill and how many were left out this way. In the sign-off run of the function checks on this bench no beat was left out this way. Every miss matched a predicted lookup except one in the tlb run, where a store of the remap case misses on R while its first outcome, in which lane 0 has faulted, is still open. Seeds 1 to 30 of the random run, run by hand on the same bench, all passed with every miss matched.

A beat that the contention rules leave out is not counted anywhere in that line. So each run also prints ``INFO return latency from a fill`` with the number of beats whose start was a fill that came after the group's last sector, and how many of those the contention rules left out. In the sign-off run of the function checks on this bench, the latency run had 12 such beats and none was left out. The runs ``reset_core`` and ``reset_apb`` had one each and ``reset_both`` had two, and the contention rules left all four out. The random run (seed 7) had none. In seeds 1 to 30 of the random run, run by hand on this bench, the worst return latency was 8 cycles, 24 beats waited for a fill after their last sector and the contention rules left out 21 of them, so 3 were measured from a fill. Only fills that answer a miss matched to a predicted lookup can start a beat. A miss is matched to the first lookup of its page that is still to come, and only a request moves that point on. So if a chunk hits on a page and a later chunk of the same instruction misses on it again (an entry replaced in the meantime) with no request between them, the fill is given to the earlier lookup, and the beat counts from its last sector. No run builds that case.

In the latency run, a group whose lane waits for a faulting page's fill writes back 8 cycles after the fill, also when the lane crosses into that page, so the run prints ``return_latency_cycles 8``. The run holds each directed beat that waits for a fill against the specification's limit of 8 cycles from that fill. In each of those loads the group waits for the load's last fill, and the run fails when such a beat is not measured, counts from another cycle than that fill, or leaves later. A scratch copy of the bench with that limit set to 7 failed all six of those beats at 8 cycles (the two fault fill rounds and the last page fill shapes 0 to 3).

Cycle numbers are those of the cycle in which a condition is sampled high, so a latency is the difference of two such cycles. The bench holds every measured address latency and the directed return-latency beats against the specification's limits, and sign-off holds the printed figures against the same limits.

Final lane-map writes
---------------------

A group whose last lanes to be served all fault on a fill gets a final lane-map write that brings no sector, and the block then closes the group with that write. Two timings of this are hard to reach. The write can meet a pass of the same group that is still in the crossbar, and it can arrive in the cycle in which the group's last sectors are read. The bench cannot see passes, so it sorts such beats by the offset of the group's last sector from that fill, as seen at the ports. The beat follows 8 cycles after the fill and leaves the assembly register 2 cycles before ``wb_valid``, so the write closes the group 6 cycles after the fill. In the return path of the implementation plan, a sector taken in cycle r is read in r + 2 and crosses the crossbar in r + 3 and r + 4. A last sector taken 2 or 3 cycles after the fill therefore still has its pass in the crossbar at the write, and one taken 4 cycles after the fill is read in the cycle of the write. Only beats that count for the return latency are sorted, since contention moves both timings.

Each run prints ``INFO final lane-map writes`` with the number of such beats and of the two timings. The latency run builds them on purpose and fails unless it reaches 6 of the first and 3 of the second. In the sign-off run of the function checks on this bench it printed 33 beats, 6 and 3, and the 27 directed beats read return latencies of 7 or 8 cycles. Every such beat goes through the Beats check like any other.

Test plan
---------

Findings R1 to R9 and m1 to m7 are those of the plan review, S1 to S4 those of the second review, B1 to B3 those of the bench, and T1 that of the review of the changes after the freeze, all in the Daphnis-CU design review.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - What it checks
     - Findings
   * - ``+test=workload``
     - The sustained stream of coalesced misaligned 8-byte loads that hit the micro-TLB, with no back-pressure. Prints the three figures and the power window. Fails if any warp after the warm-up misses in the micro-TLB.
     - warp interval target
   * - ``+test=latency``
     - Address latency of eight shapes of load and store into an idle block, and of the stores whose lanes on read-only held pages fault in the input register: the two stores of T1 and the stores with 1 to 6 and 31 lanes alone in chunks of a read-only page ahead of one lane on a writable page (section Timing figures). Return latency of one lane group at a time. The case of lanes 0 to 3 each crossing a different chunk boundary, with the first sectors returned two by two and then the second sectors, each pair on both channels into one bank. The last two sectors of one group returned together into one bank. Group 6 taking the odd sectors of four chunks in a row, two of them in bank 3, with both bank-3 sectors returned together after the other two and, in a second load, before them. Group 0 with lane 3 on a page that has no translation (its chunk last, the fill 24 cycles after the miss), and again with lane 3 crossing into such a page, so that lanes 0 to 2 have returned before the fault is known. The run fails unless those two beats are measured from the fill and leave at most 8 cycles after it. Group 0 again waits for a fill after lanes 0 to 2 have returned, in four shapes. In shape 0 lane 3 crosses from a page with no translation into a mapped page that misses after it, so the beat counts from the fill of the lane's last page. In shape 1 lanes 1 and 3 lie on one page with no translation in two chains, and lane 3's chunk must miss on it again because a faulting fill is not kept. Shape 2 repeats shape 1 in a new load, which must miss twice again. In shape 3 lane 3 lies in the last chunk of a page with no translation, and lane 8, first served in the same chunk, crosses into a mapped page that misses after lane 3's page, so group 0 counts from the fill of lane 8's page. Each shape fails unless its misses are as stated and group 0 is measured from the load's last fill and leaves at most 8 cycles after it. All four read 8 cycles. Then 27 loads in which group 0 is closed by a final lane that faults on a fill while the other lanes' last sectors are held back and returned at each offset from 2 cycles before the fill to 6 cycles after it, in three shapes: lane 3 on a page with no translation, lane 3 crossing into such a page, and lane 2 inactive with the last sectors of lanes 0 and 1 returned together. The run fails unless the final write meets a pass in the crossbar 6 times and the read of the last sectors 3 times, as counted above.
     - S4, B2, B3, T1, address latency behind read-only lanes
   * - ``+test=loads``
     - Sector 0 of an aligned load held back 40 cycles: groups 1 to 7 must be written back first. The same load with its sectors released one by one, for each group's latency. Lane i at 0x101C + 32i with the sectors in slots 1 and 3 returned last, together. Lanes 0 and 31 in one chunk and the rest scattered, with a fast L1. Every size from 1 to 8 bytes at misaligned addresses across sectors, chunks and a page boundary. 40 random loads in random return order. A chain that goes down and then up from one head. Lanes 8 and 9 each crossing a chunk boundary, so that their second parts lie in two slots of one staging bank, behind an older load whose only sector is held back, so that all four sectors have arrived by group 2's first pass. The release moves by a cycle over four cases, in two rounds one load apart, so that the loads change contexts between the rounds if the engine hands contexts out in turn. The run fails unless the two slots are in one bank and all four sectors have returned before the release. A load with no active lane. A second return of a slot already returned, and one slot named on both channels in one cycle, both counted in ``STRAY_RETURNS``.
     - R1, R2, m2
   * - ``+test=stores``
     - Lane 0 at 0x1_0000_0100 and lane 1 at 0x2_0000_0100, with the L1 model placing the data from the lane mask. A store to a read-only page, a store with an empty mask, a store with every lane faulted, and a store with lane 0 on a writable page and lane 1 on the read-only page, which the micro-TLB then holds, so that lane 1 faults in the input register and lane 0's request is marked last. Each ends with exactly one request marked last. Two stores that differ only in lane order, which must leave different bytes in memory. Eleven overlapping lanes, where the higher lane wins. Loads right behind stores to the same sectors. Random stores of every size under a stalling L1, a quarter of their lanes on the read-only page.
     - R3, R4, S2
   * - ``+test=faults``
     - A fault on the second page of a crossing lane, and on its first page, for loads and stores, with the other lanes of the chunk still served. A crossing store onto a read-only page. One lane group entirely on a missing page. A load whose lanes all fault (no request, one beat for each group with an active lane). Lanes that end on the last byte of the 48-bit space and lanes that pass it. After a flush that leaves only page P held, three cases have lanes past the top. A store whose only active lane passes it must send only its empty last request. A store with lane 0 on P and lane 1 past the top must mark lane 0's request last. A load with lanes 0 and 6 past the top, beside lanes on P and one that crosses into the top chunk, must start with lane 1's chunk on P and return zero data in lanes 0 and 6. Each case fails unless the bench expects exactly the lanes past the top to fault, with no chunk and no page, and unless the stores send no miss and the load sends one, on the top page. A reference model that gave such a lane a need in its first chunk failed all three cases (the second because the block marked lane 0's request last), and so did a scratch copy of the split unit, kept outside the repository, that gave the lane that need. A fill with a fault is not kept, so each chunk misses again, and a later mapping of the page is used.
     - R4
   * - ``+test=tlb``
     - Miss order when both pages of a chunk miss, from a chunk at the end of a page and from a chunk at the start of one, and a miss on the neighbour page alone. A flush and a remap while a chunk holds page A and waits for A+1: the stale fill is dropped without being counted, both pages are asked for again and no request uses the old mapping. S1 as a two-chunk lane and as a 33-chunk chain that the L1 stalls mid-way, with the neighbour page unmapped and flushed. A chain that enters a page its head never looked up. ``FLUSH_DONE`` low while a store translated before a flush waits at the port. Stores taken while a flush is written after a remap from read-only to writable, a fill between a store's two look-ups in three rounds, and stores with a lane on a read-only page held in every micro-TLB entry, at every lane position and on its first-byte page or its next page (section Micro-TLB contents). A fill for a miss made before a core reset, arriving while the next miss is outstanding. Stray fills, merged flushes and round-robin replacement over ``CONFIG.TLB_ENTRIES`` pages.
     - R5, R7, S1, S3, early store faults under a flush, the two look-ups of a store, store check mutant
   * - ``+test=queues``
     - Every return held until the instruction queue is full, then until 256 slot pairs are in use. The sector request queue full behind an L1 that takes nothing. Writeback stalls of 100 to 300 cycles under random traffic. All of these at once under random back-pressure. Then the ring full again, behind two loads whose lanes all fault and with writeback stopped: the oldest load's first sector returns, then a copy of it with other data, then two returns to the unrequested half of that pair, and ``STRAY_RETURNS`` must count the copy and the second of the two. Then the ring full behind an oldest load of eight pairs with both beats complete, writeback stopped and a younger load waiting for a pair. The first beat leaves, and ``wb_ready`` is low again in the first cycle of the last beat. Two copies of the load's first return, one on each half of its first pair, are taken in that cycle and must be counted as strays, and a new request must name a slot of that load while its last beat is still held. Then 256 rounds with the ring full, held so by loads of 17 single-sector chunks on even sectors in one load and odd ones in the next, in which each oldest load's first pair is the next pair to be given out. Each round returns the oldest load's first sector with a copy, on channel 1 in the same cycle or alone a few cycles later, then the unrequested half of that pair twice, and then the load's other sectors. The copy and the second return to the unrequested half must be counted in ``STRAY_RETURNS``. The ring moves on by 17 pairs a round, and the run fails unless both slots of every one of the 256 pairs have been returned twice this way. Last, the instruction table reuse case in three shapes. Load A of 32 one-byte lanes in one sector (lane i at P:0x1000 + i, P held) holds its first beat on the port with ``wb_ready`` low, while stores S1 to S15 of lane 0 (4 bytes at P:0x2000 + 0x100i) are taken and send their requests, and then load B with lanes 15, 24 and 31 of 6 bytes at P:0x80FC, P:0x82E1 and P:0x80BF is taken while the table holds A and the 15 stores. After 300 cycles ``wb_ready`` rises, and every instruction must complete, B with its own bytes in lanes 15, 24 and 31 and zero elsewhere. The second shape holds A's return in the L1 instead of its beat, and the third takes 16 stores, the last of them waiting ahead of the table with B.
     - queue limits, instruction table reuse
   * - ``+test=apb``
     - Reset values of every register, address bits [1:0] ignored, unmapped addresses and writes to read-only registers ending with ``apb_pslverr`` and changing nothing, ``WARPS`` and ``TLB_MISSES`` following the traffic, ``STATUS.IDLE`` low with a load in flight, ``STATUS.IDLE`` at a hand-over (below), ``STRAY_RETURNS`` and ``STRAY_FILLS`` counting and cleared by any write, a flush with nothing in flight, and ``STRAY_RETURNS`` saturating at 0xFFFF.
     - register map, ``STATUS.IDLE`` at a hand-over
   * - ``+test=reset_core``
     - A long core reset in mid-traffic with the LSU still offering, and an APB read and write inside it ending with ``apb_pslverr`` and zero data. A slow L1 return dropped across a reset of minimum length and a stray to the old slot after it, counted. An LSU request in the first cycle after the reset ends, and one held valid through the reset. A core reset of minimum length starting in each of twelve cycles of an APB access. A minimum-length reset in mid-traffic, followed by the reset values.
     - R6, R7, m1, m3
   * - ``+test=reset_apb``
     - An APB reset of minimum length starting in each of twelve cycles of a read and of a write, with random core traffic running throughout. An APB read in the first cycle after each APB reset ends. The registers and the traffic are checked afterwards.
     - m1
   * - ``+test=reset_both``
     - Six rounds, each from a fresh seed: random traffic and often an APB access in progress, then a core reset, an APB reset or both, all at their minimum length and at a random point. Traffic, memory and registers are checked after each round.
     - m1, m3
   * - ``+test=random +seed=N``
     - 160 random loads and stores over 20 pages (adjacent pairs, a missing neighbour, a read-only page, the top page), with random back-pressure on every port, random return order and stray fills.
     - general

STATUS at a hand-over
~~~~~~~~~~~~~~~~~~~~~

A read of ``STATUS`` shows the block as it stands after one core edge, and the hand-over case places that edge on a chosen cycle. The clocks start at fixed times and never stop, so the bench knows every edge in advance. It starts each read only at a pclk edge whose next 16 pclk edges all keep the widest distance from the clk edges that the two periods allow (77 ps with a 943 ps core clock), and only within half that distance of the best phase. The clk edges then fall in the same places among the pclk edges of every such read, so each read shows the block after the edge that closes the same cycle, counted from its first pclk edge. The bench finds that count from the interface's rule that a last beat waiting on the writeback port no longer counts. With load A alone in flight, a read reads ``IDLE`` high when the cycle is the first in which A offers its last beat and low when it is the cycle before, and a binary search over the release of A's return gives 11 cycles.

In the case itself, instruction A (a one-lane load or store on a held page) offers its only beat in the same cycle in which instruction B is taken. A load A is released by the return of its sector and a store A by the acceptance of its request, at a lead measured on the same shape just before. B stays in flight, its sector held back or its request kept waiting. The read shows the block after the edge that takes B, after each of the next two edges, and after the edge before, and must read 0x1 (``IDLE`` low, ``FLUSH_DONE`` high) every time. The four pairings of load and store run, and so does B into an idle block, where the read after the edge before B must read 0x3. The case fails when A's last beat is not first offered in the cycle of B's acceptance. On an RTL whose idle flag lags the acceptance by a cycle, all six pairings read 0x3 after the edge that takes B.

What the bench leaves out
-------------------------

Some behaviour of the interface is not reached or not checked by these runs.

* A counter write and an increment in the same cycle, and a flush written in the same cycle as a fill. Only the hand-over case places an APB access on a chosen core cycle, and it only reads.
* ``STRAY_FILLS`` saturation, which needs 65,535 fills at one a cycle, and the wrap of ``WARPS`` and ``TLB_MISSES`` at 2\ :sup:`32`.
* The edge at which a flush is applied. While it is in doubt, a store's early faults may follow any of the tables described in section Micro-TLB contents, so a block that applied a pending flush at any edge of that time passes.
* The cycle in which a store leaves the input register is taken from ``lsu_req_ready`` as the interface gives it. Only the tlb run's fill between the look-ups places a fill next to it, in stores held there 3 and 4 cycles, and no case places an eviction or a flush there. Round 2 of that case tells the leave cycle from the second cycle after the acceptance, but no case tells it from a third cycle before a later leave.
* The order of replacement in the micro-TLB under fills with a fault. The bench takes such a fill to leave the order alone, and only the tlb run's replacement case, whose fills are all kept, checks the order directly.
* The order of beats within one instruction, which the interface leaves free. The bench checks only that each expected group leaves once and that the final beat carries ``wb_last``.
* When ``lsu_req_ready`` falls. The bench checks that the block stalls with its queues full and loses nothing, and it prints how many instructions were taken.
* An APB access in the first cycle after a core reset. The core reset reaches the APB side through its own synchroniser, and the interface does not say when such an access may first succeed, so the bench waits six ``pclk`` cycles.
* The scan ports. ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is not read.
* X propagation, since Verilator simulates two states.
* The time from the fill to the beat of a group whose active lanes all fault. Such a group has no needed sector, so the interface gives it no return latency, and the bench checks only its beat.
* The cycle in which a freed pair is given out again, outside one case. The Slots check sees a pair only when a request names it, and a request can leave after its pair is given out. So a block that gave a pair out in the first cycle of the last beat would pass that check unless the request left in the same cycle. Only the queues run's case of the held last beat pins that cycle, with returns taken in it that must be strays. In the block as built, the first request that names a freed slot leaves 2 cycles after the last beat is first offered (sign-off run of the function checks on this bench).
* Passes in the crossbar. The two timings of a final lane-map write are sorted by port offsets taken from the implementation plan, so the counts show that the stimulus reached those offsets, not that the block did what the plan says. The latency run builds them only for group 0 of loads with one group and lane 3 served last, and not for a group whose beat is not the last of its instruction or one that waits behind another.
* The fill from which a final lane-map write is sorted. The bench takes it from the closing lanes' own pages, while the block decides their fault once every page of their chunk is known. Where that chunk also looks up a page for another lane, a beat in the random runs may be sorted by the wrong offset. The chunks of the latency run's 27 directed loads look up no other page.
* A second pass over a sector that two lanes of one group share. It moves the group's beat by a cycle and changes no data. The bench compares no beat with a fixed latency, so such a change shows only where it lifts the return-latency figure that sign-off holds against its limit.
* The order in which the former's direct path into the writeback engine picks among several finished groups. No directed case depends on it, so a mutant there may survive.

Mutants
-------

The sign-off mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control logic (sign-off run of the function checks on this bench). Among them, the tlb run catches a mutant of the store check (below).

Five cases are aimed at mutants of particular nets.

* ``rtl/dcu_staging.sv``, the arrived-bit clear with ``pair_alloc_valid`` stuck at 1. The check's netlist gives each arrived bit its own clear, and such a mutant on one slot clears that bit in every cycle in which its pair is the next pair to be given out. For a pair in use that happens only while all 256 pairs are in use and the pair is the first pair of the oldest load that holds slots. A second return to the slot in that time is then written and not counted in ``STRAY_RETURNS``, and if it comes before the engine reads the first one, its data reaches the beat. The queues run's sweep returns both halves of every pair twice with the pair first and the ring full. Scratch builds with the clear of one slot forced on in this way failed the queues run with ``STRAY_RETURNS`` one short, for slots 355, 354, 0 and 511, and for slot 0 the copy taken in the same cycle also gave wrong data in lane 0 of that load.
* A down-going chain whose crossing lanes are 17 and 31 (loads run).
* A stray counter that must count again straight after the write that cleared it (apb run).
* The shared-slot flag of group 2 in the writeback engine, which tells whether entries 1 and 3 of the group, the second sectors of lanes 8 and 9, use one staging slot. An inversion on the flag's hold path flips it in every cycle in which the group is not loaded from the lane map, and a pass that finds both sectors ready while the flag is wrong takes lane 9's second part from lane 8's sector when the two are different slots of one bank. The loads run's case of lanes 8 and 9 behind a held load catches it with wrong data for lane 9, and a scratch build with the same inversion in the other context failed the other round in the same way. Where the two second parts share one sector, a wrong flag only adds a pass, and no check of the bench sees the beat that leaves a cycle later.
* ``rtl/dcu_store_check.sv``, the lane compare's ``wanted`` term stuck at 0 in its AND with ``entry_read_only[e]``. The check's netlist gives each lane and entry its own AND. On the RTL of ``8c5c3d2`` the mutant drawn kept lane 13 from finding entry 4 at either look-up, so lane 13 on a read-only page in that entry faults only at its chunk. Only the tlb run's read-only pages in every entry (section Micro-TLB contents) put a read-only page in entry 4 under lane 13. That run catches the mutant at the store with lane 13 on page Q2, which stands in entry 4 in that run, and the store sends lane 0's request unmarked and then an empty request marked last. The mutant check of the RTL of ``208b350`` drew the same term, and the tlb run caught it again; which lane and entry that draw took was not read.

One check of the port checker is aimed at a mutant of the reset values. ``rtl/dcu_l1_return_port.sv`` with ``clash_q`` set to 1 in reset instead of 0 holds ``l1_rsp_ready`` low in the first cycle out of reset and behaves as before from the next. The interface makes ``l1_rsp_ready`` high in that cycle, since no bank clash can be taken at an edge in reset, so the ``l1_rsp_ready`` check judges it from the first cycle out of reset. A scratch copy of the RTL with this mutant failed all 12 bench runs on that check at the first cycle out of the first reset (cycle 94), and the unchanged RTL passes all 12 (sign-off bench runs on this bench). Scratch copies with either bit of ``captured_q`` set in reset failed all 12 runs too, on ``STRAY_RETURNS`` one above the bench's count.

Coverage
--------

Over the twelve runs, sign-off's coverage check reaches 100% of the RTL's lines (1,239 of 1,239) and of its branches (427 of 427), with no exclusion (sign-off run of the function checks on this bench). It runs in the test command, ``make function``.

Checks beside the bench
-----------------------

Three checks of our own stand beside the bench and sign-off. ``make signoff`` runs them after the sign-off run, and each has a planted fault that it was seen to fail on.

The planted faults of these checks, of the design figures and of the constraint, floorplan and channel-cut checks that CI runs are kept in ``tests/cases/``, in a folder named after the check. Sign-off's ``faults`` check plants the reset check's fault in every whole run. The others are applied by hand: the two constraint patches to a copy of the checkout, the netlist fault to a copy of a netlist, and the database faults to a copy of a build folder, since they write the stage database in place. Piling only the crossbar's cells into channel 2.0 no longer failed the channel-cut check on the global placement of ``9035ff6`` (its crossing nets rose from 1,151 to 2,210, which still fit its 2,740 tracks), so the fault now piles every cell of the return path there. The check then fails with 10,609 nets against 2,740 tracks.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Planted fault
   * - ``make reset-check``
     - A four-state simulation in Icarus Verilog from an all-X start. After both resets at their minimum length, no valid, ready, error or one-bit handshake output may be unknown, data buses are checked while their valid is high, and every output must be 0 in reset.
     - ``tests/cases/reset_check/unreset_warp_valid.patch``
   * - ``make scan-shift``
     - Traces every chain of a netlist from ``scan_out`` back to ``scan_in``, then shifts random data, zeros and ones through all 17 chains at once in Verilator, with ``scan_en`` at 1 and both clocks at 10 ns, and checks each chain's length and inversion.
     - ``tests/cases/scan_shift/scan_chain.py`` (swapped scan inputs, a tied scan input, a tied scan enable)
   * - ``make rule-report``
     - The routed database's rules: nothing on the reserved M7 tracks, no clock trunk below M6, padding beside every padded cell, the keep-out empty, every net routed.
     - ``tests/cases/rule_report/track_wire.tcl`` and the other database faults there

Icarus rejects a select into an outer dimension of a multi-dimensional packed array by a loop variable when another select follows it. ``dcu_instr_queue``, ``dcu_writeback_engine`` and ``dcu_crossbar`` were written that way, so those sites now use generate loops and local copies. Each rewritten module was proved equivalent to the one before with Yosys's equivalence passes, and the bench and the mutant check gave the same results on both. On this RTL the check passes (369 core and 32 APB samples) and fails on its planted fault. The check covers one case, both resets together from an all-X start with idle inputs.

The scan shift simulation is zero-delay and two-state, so shift-mode hold is left to sign-off's timing in the shift mode. It passed on the stitched netlist and on a netlist written after the clock tree, and has not been run on a routed netlist. The rule report has been run on the placed and clock-tree databases only, where its routing items fail as not routed, and its faults on those databases and on a small routed crop.
