Daphnis-CU design review
========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the specification and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case. The plan was then fixed. A second review of the fixed plan found four more cases (S1 to S4 below).

Each row gives the failing case in short, its severity, the fix or the reason for none, and the test or run that shows the fix. Bench runs are named as in the test plan (``+test=NAME``). A test marked planned is written into the test plan but not yet seen to pass, and it is marked covered only once its run passes.

Plan review, serious findings
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - An aligned 8-byte load in which group g needs slot g. Slot 0 returns at cycle 40 and slots 1 to 7 from cycle 0. With groups sent in ascending order, group 1 reaches ``wb_valid`` at cycle 47 against the limit of 8.
     - serious
     - Complete beats of the oldest instruction leave in any group order. Instructions still complete in order, and waiting behind an older instruction is contention.
     - loads (covered, passes)
   * - R2
     - An 8-byte load with lane i at 0x101C + 32i. Group 0 needs slots 0 to 4, and slots 1 and 3 return last, together. Four whole-group passes after that put ``wb_valid`` at cycle 9.
     - serious
     - Single-sector passes into a per-group assembly register under byte enables, so early sectors are used while the group waits. At most one pass (two on a bank clash) remains after the last sector.
     - loads (covered, passes)
   * - R3
     - A store with lane 0 at 0x1_0000_0100 and lane 1 at 0x2_0000_0100. Both requests have byte mask 0 to 7 and the same tag, and nothing tells the L1 which lane goes where or when the store is finished.
     - serious
     - Each request carries ``l1_req_lanes`` and a store's final request carries ``l1_req_last``.
     - stores (covered, passes)
   * - R4
     - A store to a page without write permission, a store with an empty mask, or a store whose lanes all fault sends no request and never completes, and in-order completion then stops the block. A load group whose lanes all fault has the same problem.
     - serious
     - Every store ends with exactly one request marked last, empty if nothing is left to write. A group with nothing to read completes without a pass.
     - stores, faults (covered, passes)
   * - R5
     - A chunk waits with a hit on VPN A and a miss outstanding on A+1. Software remaps both pages and flushes. The late fill for A+1 carries the old mapping, and the chunk uses both old pages after the flush has completed.
     - serious
     - A flush drops the waiting chunk's translations and marks the outstanding fill stale, so the miss is sent again. ``FLUSH_DONE`` waits as tightened by S3.
     - tlb (covered, passes)
   * - R6
     - The L1 holds a slow request for slot 0. A core reset restarts allocation at pair 0, the first new warp takes slot 0, and the old return lands in it.
     - serious
     - The integration notes require the L1 and the shared TLB to drop this block's outstanding requests on the same reset. As a second guard, returns to slots that are not allocated are dropped and counted in ``STRAY_RETURNS``. That guard cannot catch a return that comes after its slot is given out again, so the rule for the L1 is binding.
     - reset_core (covered, passes)
   * - R7
     - A miss for VPN A is outstanding when the core resets. The next chunk misses on B, and the fill for A is used for B.
     - serious
     - The fill returns its VPN on ``tlb_fill_vpn``, and a fill that matches no outstanding miss is dropped and counted in ``STRAY_FILLS``.
     - tlb, reset_core (covered, passes)
   * - R8
     - The coalescer loop spread along the 190 um of LSU pins. About 18 gate stages (720 ps at SS), 103 ps in the flop and about 150 ps of wire across 2 x 95 um, against 915 ps.
     - serious
     - The loop is one cluster about 30 um across above the middle of the split unit, with SLVT cells where needed.
     - placed timing of the loop at SS with ideal clocks: -6.7 ps after repair in run trial-place, met (WNS 0.0 over the whole block) in run place-d8995c9 (covered at placement); sign-off ``slack`` of run resaware-pass (RTL before the mends): -76.8 ps at SS, worst on the loop's paths into the micro-TLB (fails, open). The mended RTL has no sign-off run
   * - R9
     - Macro power counted twice. Sign-off takes each macro's power from its Liberty (1.345 pJ a clock edge, 5.7 mW with both clocks free-running) and adds ``macro_mw`` on top, so a flat 4 mW put the 18 macros at about 175 mW.
     - serious
     - Macro clocks are gated on their enables in the wrapper, and ``macro_mw`` is the remainder that brings a staging macro to 4 mW, read from the workload's per-instance power.
     - sign-off ``power`` and ``ir`` of run resaware-pass: 113.6 mW in the workload at TT, 1.07% static IR drop on the worse rail (covered, pass). No run record gives the per-macro figures

Plan review, minor findings
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - m1
     - A ready flop holds its old value in the first cycle of reset, so a handshake could complete while the logic behind it is in reset.
     - minor
     - Every ready is gated by the domain's internal reset.
     - reset_core, reset_apb, reset_both (covered, passes)
   * - m2
     - A group's lane-map entry is written after its sectors have returned (lanes 0 and 31 in one chunk, the rest scattered, fast L1).
     - minor
     - The engine loads a group only once its written bit is set, and takes the state of sectors that arrived earlier from the arrived bits.
     - loads (covered, passes)
   * - m3
     - An APB access to a core register during a core reset never gets an acknowledge and hangs the bus.
     - minor
     - The core reset is synchronised into the APB domain, and the access ends with ``apb_pslverr`` in any phase of the handshake.
     - reset_core, reset_both (covered, passes)
   * - m4
     - Shift mode holds ``scan_en`` at 1, so the flow sees no clock through the clock gates and leaves shift paths without hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes set it by case analysis.
     - sign-off ``slack`` of run resaware-pass: the shift mode fails hold with the same figures as the func mode, -17.3 ps at SS on the scan input ``scan_in[14]`` (open)
   * - m5
     - Repair adds cells that the unit estimates leave out (about 2,900 hold buffers on macro inputs, 3,200 on shift paths and 500 in the clock tree).
     - minor
     - The plan carries a repair allowance of about 6,600 cells, and the size is compared after the first placement.
     - first placement: 107,351 placed cells in run trial-place and 112,580 in run place-d8995c9, against the planned 61,300 with repair (covered)
   * - m6
     - The keep-out was sized from the core height, while the specification sizes it from the block (die) height.
     - minor
     - The keep-out is one fifth of the die height.
     - floorplan check in CI (covered, passes)
   * - m7
     - The first draft had a wrong L1 pin count and a wrong sentence on combined port budgets.
     - minor
     - Corrected in the plan (772 L1 pins, 239 for requests and 533 for returns). A document error needs no test of its own, and the pin sides are held by the floorplan check.
     - floorplan check in CI (covered, passes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Lane 0 crosses from page P to page P+1. Its first chunk sends a request that the L1 holds back. Software unmaps P+1 and writes a flush before the next chunk, which is translated afresh and faults lane 0 after its first sector was requested. The instruction can then complete and free its slots while that request is outstanding, and a later load gets wrong data.
     - serious
     - Fixed by the chunk order with held translations (Daphnis-CU interface, sections "Chunk order and held translations" and "Flush"). A lane's fault is decided once, at its first chunk, from both of its pages, the other chunk follows at once with the same translations, and a flush is applied only outside such a chain.
     - tlb (covered, passes), ``make model``, passing with the rule and failing without it (covered)
   * - S2
     - Two lanes of one store with overlapping bytes, or a lane that crosses a sector. The L1 has the byte and lane masks but not where each lane's bytes go in the sector, nor which lane wins on an overlap.
     - serious
     - Fixed in the specification. The SM sends each lane's address bits [5:0] and size with the store data, the L1 places lane i's byte j at sector byte (addr_i + j) mod 32, and the higher-numbered lane wins on an overlap. The block carries no data and cannot enforce this, so the integration notes give it as a rule for the L1.
     - stores, with the bench's L1 model placing the data (covered, passes)
   * - S3
     - A flush is written while a store request translated before it waits in the L1 request port register with ``l1_req_ready`` low. ``FLUSH_DONE`` rose once the sector request queue was empty, so software could remap while a request with the old translation was still waiting.
     - serious
     - ``FLUSH_DONE`` rises only once the L1 has accepted every request translated before the flush, including those in the port registers.
     - tlb (covered, passes), ``make model``, passing with the rule and failing without it (covered)
   * - S4
     - The plan counted 6 cycles of return latency, but the writeback port register makes it 7. One load with lanes 0 to 3 each crossing a different chunk boundary, slots in banks 1 and 2 only, and returns 1+5, 9+13, 2+6, 10+14 in consecutive cycles. With ``l1_rsp_ready`` always high, each bank's write queue grows to two sectors and the last beat passes the limit of 8.
     - serious
     - The count is 7. After an edge at which both channels were taken into one bank, ``l1_rsp_ready`` is low for one cycle, so the write queue never delays a sector by more than one cycle, and the worst case is 8.
     - latency (covered, passes, 8 cycles)


Findings of the bench
---------------------

These came from the bench runs, not from a review of the plan. The change that fixed the first one alters the return path's structure, and it has not had a review of its own yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - B1
     - A load with only lane 0 active. Its one sector returns a cycle after the request, but its beat leaves 11 cycles later, because the last beat waited for lane-map writes of the seven groups with no active lane. A dense chunk (32 one-byte lanes) finishes eight groups at once against one lane-map write a cycle, which gave 14.
     - serious
     - Groups with no active lane count as written from the start, finished lanes of a group are written early, and one whole group a cycle goes straight into the writeback engine (implementation plan, Memories).
     - latency, loads, faults (covered, passes, at most 8). Dense chunks were measured only in a scratch copy of the bench, at 7
   * - B2
     - A lane of a group waits for its translation (a faulting page, which the micro-TLB does not keep, misses again) when the group's last sector arrives. The beat cannot leave before the lane's fault is known, and up to 23 cycles were seen in seed sweeps of the bench.
     - serious
     - The interface counts the latency from the later of the last sector and the last fill of the group's pages. Measured that way, the beat left 12 cycles after the fill, and 13 when the lane crosses into the faulting page. A faulted lane now counts as complete at its first chunk, the engine closes a group whose final write brings no sector instead of sending an empty pass through the crossbar, and the instruction queue takes the final flag of the same edge. Both cases read 8.
     - latency (covered, passes at 8)
   * - B3
     - Lane 3 of group 0 lies in the last chunk of a page with no translation, and lane 8 of group 2, first served in the same chunk, crosses into a mapped page that misses after lane 3's page. Group 0 leaves 8 cycles after the second fill, 35 cycles after the fill of lane 3's page, which the interface then counted from.
     - serious
     - The interface now counts from the last fill that the chunks serving the group's lanes wait for. The design translates a chunk as a whole and decides its lanes' faults once both of its pages are known, and the wait is for the shared TLB, which serves one miss at a time. Deciding each lane as soon as its own pages are known would need the request former to split a chunk's masks by page, which was not taken up.
     - latency, last page fill shape 3 (covered, passes at 8)

Review of the changes after the freeze
--------------------------------------

Commit ``236608d`` changed the architecture after the freeze: an output register at the coalescer, the registered pass with the staging reads one cycle after it and the crossbar's last two stages merged, and port modules without clock gates. The plan was then read again by a reviewer who had no part in the change and who had only the specification and the changed plan. The review ran no tool. Its figures are estimates from the plan's own numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - A store whose first chunk holds only lane 0, on a page that the micro-TLB holds as read-only, while lanes 1 to 31 hit a writable page in the next chunks. The first chunk loses every byte to the fault and sends no request, so with the coalescer's output register the first request left in cycle 7.
     - serious
     - A store lane on a page that the micro-TLB holds without write permission is faulted in the split unit and has no need, so no chunk of a store is left empty by a fault on a hit (``8252c57``, ``ec3124c``). The case reads 6 cycles, and so does a lane that crosses from a writable page into a read-only one, alone in both of its chunks, which read 7 before.
     - latency, read-only first chunk and two empty chunks: 6 cycles in the sign-off run of the function checks (covered, passes)
   * - T2
     - The pass registers were said to sit in the macro channels. The path from the pass choice would then still cross the staging block's full width in one cycle.
     - serious
     - The plan no longer places them. Each register splits the path into the pass choice and a cycle of wire, and the placer puts it where the two halves balance.
     - global routes of runs outreg-trial and tlb-pass: the paths into the pass registers read -122.5 ps and -24.9 ps, so where the placer puts the registers decides it (open)
   * - T3
     - The shared-TLB port's miss register (``tlb_miss_vpn``, loaded on an enable) lies in the micro-TLB module, which still gets clock gates, so one port keeps a gated register.
     - serious
     - Open. The fill registers load every cycle and have no gate. The miss register's gate is on its 32 flops, and sign-off's port skew figure will show whether it matters.
     - sign-off ``clocks`` of run resaware-pass: port-register skew 41.5 ps against 47.2 ps (covered, passes); the mended RTL has no sign-off run
   * - T4
     - The next instruction's pass for group g could overwrite assembly register g before the oldest instruction's beat g has left.
     - serious in the plan, not in the design
     - The writeback engine already holds such a pass until the beat has been taken by the port register (a busy flag for each assembly register). The plan now says so.
     - loads, workload (covered, passes)
   * - T5
     - A store whose last chunk has every lane faulted sends no request marked ``l1_req_last`` and never completes.
     - serious in the plan, not in the design
     - The design sends an empty last request in that case (finding R4). The plan now says so.
     - stores, faults (covered, passes)
   * - T6
     - The plan did not say how a micro-TLB miss stalls the loop at full rate, and used "read register" for two different registers.
     - minor
     - The plan names the skid register whose ready the loop sees, and calls the new registers read address registers.
     - none needed (document)
   * - T7
     - The output register carried only the crossing flags, while the request former also reads split registers after the next warp may have loaded.
     - minor
     - Void once the output register is taken out. The former copies the split registers when it takes an instruction's first chunk, before the coalescer may load the next warp.
     - none needed
   * - T8
     - The change had no synthesis or placement figures in the plan, and the port multiplexers were estimated to add about 2,650 cells.
     - minor
     - Synthesis of ``236608d`` gives 104,647 cells, 962 fewer than before, because the merged crossbar stage drops 512 window flops and the port registers lose their gates. Run tlb-pass, on the RTL that takes the coalescer's output register out again, has 104,328 synthesised cells at 45.90% of the frozen core.
     - synthesis (covered)
   * - T9
     - The frozen outline's core of 41,339 um2 should be 41,381 um2 (13,979.0 + 5,056.1 um2 at 46%).
     - minor
     - Corrected.
     - none needed (document)

Review of the store fault in the split unit
-------------------------------------------

Commit ``8252c57`` changed the architecture again: a store lane on a page that the micro-TLB holds without write permission is faulted in the split unit and has no need. The review below read that change as a one-cycle check of both pages of every lane, and commit ``ec3124c`` then spread the check over the store's two cycles in the input register, which the findings' fixes follow. The changed plan and interface were read by a reviewer who had no part in the change and who had only the specification, the plan and the interface. The review ran no tool, and its figures are estimates from the documents' own numbers. It found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - U1
     - An older instruction waits on a miss for write-protected page Q when a store with lanes 0 to 5 alone in chunks of Q and lane 6 on a held page is accepted. The store's look-up does not find Q, the fill arrives one cycle later, and the six chunks on Q each hit and come out empty, so the first request leaves in cycle 11.
     - minor
     - The store was not accepted into an idle block, so the limit does not apply. The interface now states the conditions of the address latency: an instruction accepted while the block holds no other instruction, with every page held when it leaves the input register.
     - none needed (document)
   * - U2
     - With a compare array of 512 compares an entry costs about 3,000 cells, so the planned 16 entries would take the synthesised count past sign-off's 1.5 times 98,000 cells.
     - minor
     - ``TLB_ENTRIES`` stays 8, and the two-cycle check halves the array. The plan gives the measured cost under RTL freeze.
     - sign-off ``size``
   * - U3
     - The plan kept the loop's output register out because a first chunk emptied by a fault on a hit would then send its first request in cycle 7, while the change says that no such chunk is chosen.
     - minor
     - The output register stays out, since the two-cycle store check (``ec3124c``) takes the cycle that it would need. A load's first request leaves in cycle 5 and a store's in cycle 6.
     - latency: 5 cycles for every load and 6 for every store in the sign-off run of the function checks (covered, passes)
   * - U4
     - The interface left open whether a fill written at the edge where a flush is applied survives it, whether a lane faulted at the split stays faulted after a later flush, which lanes are looked up, what a store with no need left sends, and when an instruction counts as in flight for ``STATUS.IDLE``.
     - minor
     - The interface now says that such a fill is cleared, that the fault stays, that only active lanes are looked up, that such a store sends only its empty last request, and that an instruction is in flight from the edge that accepts it.
     - none needed (document)

The two-cycle check of ``ec3124c`` was read again in the same way, by another reviewer with only the specification, the plan, the interface and this table. It found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - U5
     - A store leaves the input register with every page held, and a flush is applied at the next edge. Its first chunk misses, and ``l1_req_valid`` rises in cycle 8, although the interface called the store a hit.
     - minor
     - The interface now defines the hit for the address latency as every page held from the cycle after the acceptance until the first request, with no flush applied in between.
     - none needed (document)
   * - U6
     - A fill for read-only page Q becomes held in the cycle after the store's own-page look-up, while an older load waits on that miss. Lane 0 alone in a chunk of Q is not faulted early, and its chunk comes out empty, against the interface's claim.
     - minor
     - The claim now holds only for pages held from the cycle after the acceptance. The store was not accepted into an idle block, so the latency limit does not apply.
     - tlb, the two look-ups of a store told apart by a fill between them (covered, passes)
   * - U7
     - The plan gave no area for the check as built and still said 5 cycles for the address latency, and placed the next-page look-up in cycle 2 while the interface placed it in the leaving cycle.
     - minor
     - The plan gives the synthesised cells and area of the check, the units table has a row for it, and the latency and the look-up cycles read as in the interface.
     - none needed (document)
   * - U8
     - The interface said a fill is held from cycle f + 2 unless a flush is applied at the edge that writes it, while the Flush section says the outstanding miss is marked stale. Read one way, a fill taken at the edge where a flush is applied would survive the flush.
     - minor
     - The interface now says that a flush applied at the edge that takes the fill or at the next one drops it.
     - tlb (a flush while a chunk waits for its fill, covered, passes); a flush at the fill's own edge is not tested
