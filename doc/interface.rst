Daphnis-CU interface
====================

Daphnis-CU sits between the SM's address generators, the L1 data cache, the SM's shared TLB and the SM's control bus. This document gives what is seen at its ports and registers, in enough detail to build a bench from. Internal structure is in the implementation plan.

All data ports belong to the core clock ``clk``. Data ports are packed vectors with lane 0 (or channel 0) in the low bits. Every handshake is the usual valid and ready pair: a transfer happens on a rising edge of ``clk`` at which both are high, and a valid, once raised, holds its payload until the transfer.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ==========================================================
Port           Dir Width Meaning
============== === ===== ==========================================================
``clk``        in  1     Core clock, 943 ps or longer in functional mode
``rst_n``      in  1     Core reset, active low, asynchronous to both clocks
``pclk``       in  1     APB clock, 10 ns, asynchronous to ``clk``
``presetn``    in  1     APB reset, active low, asynchronous to both clocks
``scan_en``    in  1     Scan shift enable, 0 in functional mode
``scan_in``    in  17    Scan chain inputs (chains 0 to 15 on ``clk``, 16 on ``pclk``)
``scan_out``   out 17    Scan chain outputs, 0 in the RTL, driven by the chains after scan insertion
============== === ===== ==========================================================

LSU requests (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ==========================================================
Port                 Dir Width Meaning
==================== === ===== ==========================================================
``lsu_req_valid``    in  1     A warp instruction is offered
``lsu_req_ready``    out 1     The block takes it on this edge
``lsu_req_addr``     in  1536  Virtual byte address of lane i in bits [48i+47:48i]
``lsu_req_mask``     in  32    Active lanes
``lsu_req_size``     in  3     Access size in bytes minus one (0 to 7, every value legal)
``lsu_req_store``    in  1     1 for a store, 0 for a load
``lsu_req_tag``      in  8     Instruction tag, returned on writeback and, for a store, in the request slot field
==================== === ===== ==========================================================

Lane i of an instruction touches the bytes from ``addr_i`` to ``addr_i + size`` inclusive. No alignment is required. Addresses and sizes of inactive lanes are ignored.

L1 requests (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

Two request channels share one ready. Channel c uses bits ``[43c+42:43c]`` of the address, ``[32c+31:32c]`` of the byte and lane masks and ``[9c+8:9c]`` of the slot.

==================== === ===== ==========================================================
Port                 Dir Width Meaning
==================== === ===== ==========================================================
``l1_req_valid``     out 2     Channel c carries a request
``l1_req_ready``     in  1     The L1 takes every valid channel on this edge
``l1_req_addr``      out 86    Physical sector address, PA[47:5], per channel
``l1_req_mask``      out 64    Byte mask within the 32-byte sector, per channel
``l1_req_slot``      out 18    Staging slot (loads) or ``{1'b0, tag}`` (stores), per channel
``l1_req_store``     out 2     The request belongs to a store
``l1_req_lanes``     out 64    Lanes whose bytes the request takes, per channel
``l1_req_last``      out 2     Last request of a store
==================== === ===== ==========================================================

L1 returns (north edge)
~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ==========================================================
Port                 Dir Width Meaning
==================== === ===== ==========================================================
``l1_rsp_valid``     in  2     Channel c returns a sector
``l1_rsp_ready``     out 1     The block takes every valid channel on this edge
``l1_rsp_slot``      in  18    Slot of the request being answered, per channel
``l1_rsp_data``      in  512   Sector data, byte b of channel c in bits [256c+8b+7:256c+8b]
==================== === ===== ==========================================================

Writeback (south edge)
~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ==========================================================
Port                 Dir Width Meaning
==================== === ===== ==========================================================
``wb_valid``         out 1     A beat is offered
``wb_ready``         in  1     The SM takes it on this edge
``wb_tag``           out 8     Instruction tag
``wb_group``         out 3     Lane group g: the beat carries lanes 4g to 4g+3
``wb_last``          out 1     Last beat of the instruction
``wb_store``         out 1     The instruction is a store
``wb_data``          out 256   Lane 4g+k in bits [64k+63:64k]
``wb_fault``         out 32    Faulted lanes of the instruction, valid with ``wb_last``, 0 otherwise
==================== === ===== ==========================================================

Shared TLB (east edge)
~~~~~~~~~~~~~~~~~~~~~~

====================== === ===== ==========================================================
Port                   Dir Width Meaning
====================== === ===== ==========================================================
``tlb_miss_valid``     out 1     A translation is requested
``tlb_miss_ready``     in  1     The shared TLB takes it on this edge
``tlb_miss_vpn``       out 32    Virtual page number, VA[47:16]
``tlb_fill_valid``     in  1     A translation is returned (no ready: always taken)
``tlb_fill_vpn``       in  32    Page that the fill answers
``tlb_fill_ppn``       in  32    Physical page number, PA[47:16]
``tlb_fill_fault``     in  1     The page has no valid translation
``tlb_fill_writable``  in  1     Stores are allowed to the page
====================== === ===== ==========================================================

APB (east edge)
~~~~~~~~~~~~~~~

The APB slave follows AMBA APB (version 2.0 signalling with ``pready`` and ``pslverr``) on ``pclk``.

==================== === ===== ==========================================================
Port                 Dir Width Meaning
==================== === ===== ==========================================================
``apb_psel``         in  1     Select
``apb_penable``      in  1     Access phase
``apb_pwrite``       in  1     Write
``apb_paddr``        in  12    Byte address, bits [1:0] ignored
``apb_pwdata``       in  32    Write data
``apb_prdata``       out 32    Read data, valid while ``apb_pready`` is high in a read
``apb_pready``       out 1     The access ends on this edge
``apb_pslverr``      out 1     The access failed, valid while ``apb_pready`` is high
==================== === ===== ==========================================================

Loads
-----

A load returns, for every active lane, the ``size + 1`` bytes at its address, little-endian and zero-extended to 64 bits. Byte j of the access is bits [8j+7:8j] of the lane's data word. Inactive and faulted lanes return zero.

The block sends one writeback beat for each lane group that has an active lane. A load with no active lane sends a single beat for group 0. The beats of one instruction may leave in any group order, and ``wb_last`` marks the final one, which also carries ``wb_fault``. Instructions, loads and stores together, complete in the order in which they were accepted: every beat of one instruction leaves before the first beat of the next.

Example: a load of 8 bytes with every lane active and lane i at ``0x1000_0004 + 8i`` touches sectors ``0x1000_0000`` to ``0x1000_0100``, nine sectors in five aligned 64-byte chunks. It gives at most nine sector requests and eight beats, one for each group.

Stores
------

A store's data does not pass through the block. The block splits and translates it, removes the bytes of faulted lanes and sends one request for each sector that still has bytes to write. Each request carries ``l1_req_store``, the tag in the slot field, the byte mask and the lanes whose bytes it covers. The SM sends the L1 each lane's data together with the lane's address bits [5:0] and the size, and the L1 places lane i's byte j at sector byte ``(addr_i + j) mod 32`` of the sector that holds it, for every lane named in ``l1_req_lanes``. Where two active lanes of one store write the same byte, the higher-numbered lane's byte is written. The block does not enforce this, since it carries no data, and the integration notes give it as a rule for the L1.

Every store ends with exactly one request marked ``l1_req_last``. It is the last request of the store's final chunk. When that chunk has nothing left to write (for example because its lanes faulted, or because the store has no active lane), the block sends an empty request in its place, with empty byte and lane masks and address zero, on channel 0. The store then completes with one beat for group 0 with ``wb_store`` and ``wb_last`` high, zero data and its fault mask, once its last request has been accepted.

Requests
--------

Each active lane needs the sector of its first byte and, if different, the sector of its last byte, unless it has faulted before its first chunk (section Translation and faults). The block serves these needs in aligned 64-byte chunks, each giving up to two requests in one cycle. Channel 0 carries the chunk's even sector (address bit 5 clear) and channel 1 the odd sector. A request's byte mask is the union of the bytes that its lanes take from the sector, and it goes out only if that union is not empty.

A load request's slot names the staging slot that its return must use. Slots are given out in pairs, 2p for the even sector and 2p+1 for the odd one. The L1 returns each load request exactly once, in any order and on either channel, with the slot of the request.

A load keeps its slots until its last beat is offered on the writeback port. From the cycle after the first cycle in which that beat has ``wb_valid`` high, its slots can be given out again, even while ``wb_ready`` holds the beat back. By then every request of the load has been returned and read, and the beat waits in the port's output register, where no later return can change it. So the L1 never sees a slot in a new request before the return for its previous request has been taken, and the SM receives the held beat unchanged however long it holds ``wb_ready`` low.

Requests leave in program order: every request of one instruction leaves before the first request of the next, and within one cycle channel 0 comes before channel 1. The L1 must keep this order between requests to the same sector, so a load that follows a store to the same bytes sees the stored data. Two requests of one instruction never name the same sector.

Load requests have ``l1_req_last`` low. A load that has nothing to request (no active lane, or every active lane faulted) sends no request at all.

Chunk order and held translations
---------------------------------

A lane that crosses a chunk boundary has one need in each of two adjacent chunks. Its fault is decided once, at the first chunk that serves it, from the translations of both of its pages, and the block serves its other chunk immediately afterwards with the same translations. So a lane never gets some bytes and then a fault, and the slots of an instruction are never released while one of its requests is outstanding. The order is as follows.

1. With no chain in progress, the next chunk is the one that holds the lowest-numbered unserved need. Needs are numbered lane 0 first sector, lane 0 last sector, lane 1 first sector and so on.
2. Serving a chunk serves every need in it.
3. If a lane served by chunk C has an unserved need in C-1, the next chunk is C-1. If a lane served by C has an unserved need in C+1, then C+1 follows once the chain below C has ended.
4. A chunk reached by rule 3 is translated with the pages that the chain already holds. It looks up only a page that the chain does not hold yet, which happens when a lane served for the first time in this chunk crosses into the next page, and the chain then holds that page too until it ends.

Example: lane 0 at ``0x1_003F_FFFC`` (8 bytes) crosses from page ``0x1003F`` to page ``0x10040``. Lane 0's first chunk is translated with both pages and the next chunk, the first of page ``0x10040``, is served in the following cycle with the same translation of page ``0x10040``, even if a flush is written in between.

Translation and faults
----------------------

Pages are 64 KB, so the VPN is VA[47:16] and the PPN is PA[47:16]. A lane faults when any of its bytes lies on a page whose translation reports ``tlb_fill_fault``, when the instruction is a store and any of its pages is not writable, or when its last byte would lie beyond address ``0xFFFF_FFFF_FFFF``. A faulted lane gets no data and no bytes in any request, and its bit is set in ``wb_fault``, even when its other page translates. A lane whose last byte would lie beyond ``0xFFFF_FFFF_FFFF`` has no need: no chunk serves it and it looks up no page.

An active store lane is decided before any chunk when the micro-TLB holds one of its pages without write permission at the look-up below. A store stays at least two cycles in the input register. The page of each lane's first byte is looked up in the first of them (the cycle after the acceptance), and the next page of each lane whose bytes run into it in the cycle in which the store leaves, which is the last cycle before ``lsu_req_ready`` rises again (the second cycle after the acceptance when the block is idle). A lane found on such a page faults and has no need. So when every page of the store is held from the cycle after the acceptance on, no chunk of the store is left without bytes by a fault and the first request keeps its latency. Any other lane is decided at its first chunk as below. A fill taken at the edge that closes cycle f is written into the table at the edge that closes cycle f + 1 and is held from cycle f + 2. A flush applied at either of those edges drops it, as the Flush section describes. A flush clears the table at the edge at which it is applied, and a look-up in the cycle that this edge closes still sees the old table. A lane faulted by it stays faulted. A store with no need left sends only its empty last request.

Example: a store with lanes 0 to 5 each alone in a chunk of read-only page Q and lane 6 on writable page P, both held. Lanes 0 to 5 fault at the split, and the first request is lane 6's, 6 cycles after the acceptance.

The micro-TLB holds ``TLB_ENTRIES`` translations (8 as built) in flops and replaces them in round-robin order, from entry 0 after a core reset. A flush does not move that order. A miss sends the VPN on ``tlb_miss_*``. A miss is outstanding from the edge at which ``tlb_miss_ready`` takes it, and its fill may come at that edge or later. A fill before that edge matches no miss. Only one miss is outstanding at a time, and where both pages of a chunk miss, the chunk's own page is asked for first. A fill is used only if its VPN equals the outstanding miss. A fill with ``tlb_fill_fault`` is used by the waiting chunk and not kept. A fill that matches no outstanding miss (including one that arrives after a core reset) is dropped and counted in ``STRAY_FILLS``.

Flush
~~~~~

Writing 1 to ``CONTROL.FLUSH`` invalidates every micro-TLB entry. The flush is applied when the chunk at the translation stage is not part of a chain, so held translations are kept until their chain ends. If that chunk has already looked up, it drops its translations and looks up again, and an outstanding miss is marked stale, so that its fill is dropped (and not counted) and the miss is sent again. ``STATUS.FLUSH_DONE`` falls when the flush is written and rises once the L1 has accepted every request translated before the flush was applied, including those waiting in the block's output registers. A flush written while another is pending is merged with it.

Example: a chunk has hit on page A and waits for a miss on page A+1 when software remaps both pages and writes a flush. The chunk drops page A, the late fill for A+1 is dropped, and both pages are asked for again, so no request after ``FLUSH_DONE`` rises can use the old mapping.

Returns
-------

A return is written into its slot and, once every sector that a lane group needs has arrived, the group's beat follows. A return to a slot that is not allocated to a load in flight, or that has already been returned, is dropped and counted in ``STRAY_RETURNS``. A slot counts as allocated from the cycle its pair is given out until the cycle before its load's last beat is first offered, so a return to the unrequested half of a pair is written, never read and not counted while the load waits for data. A return taken in that first cycle of the last beat or later is stray until the slot is given out again. If both channels name the same slot in one cycle, channel 0 is taken and channel 1 is counted as stray.

``l1_rsp_ready`` is low in reset and in the cycle after an edge at which both channels were taken into the same staging bank (slot bits [1:0] equal), since each bank writes one sector per cycle. It is high otherwise.

The L1 never returns a sector in the cycle in which it accepted its request. The earliest return is taken at the edge after the one that took the request.

Timing
------

Cycle 0 is the cycle whose closing edge completes a transfer. Without contention, meaning that the instruction is the oldest in flight and no other beat, of this instruction or an older one, waits for the crossbar or the writeback port, the block meets the following figures. Another group of the same instruction that takes bytes from the same returned sector counts as such a beat, whether or not it is complete, since the crossbar serves one group a cycle.

============================================================ ========== ===================================
Figure                                                       Limit      Built
============================================================ ========== ===================================
Address accepted to first ``l1_req_valid`` high, TLB hit     at most 6  5 for a load, 6 for a store
Last needed sector accepted to its group's ``wb_valid``      at most 8  7, 8 on a bank clash or from a fill
Warp interval, coalesced 8-byte warps hitting the TLB        at most 8  8
============================================================ ========== ===================================

The address latency holds for an instruction accepted while the block holds no other instruction, and the TLB hit means that the micro-TLB holds every page of the instruction from the cycle after the acceptance until its first request, with no flush applied in between.

The return latency counts from the later of two cycles: the one in which the group's last needed sector is accepted, and the one in which the last fill is taken that the chunks serving the group's lanes wait for. A chunk is translated as a whole, and the faults of the lanes that it serves are decided once both of its pages are known, so the pages counted are those of every lane in those chunks, not only the group's own. For example, lane 3 of group 0 on a page with no translation and lane 8, first served in the same chunk, crossing into a page that misses after it: group 0 counts from the fill of lane 8's page. A wait for a fill is a wait for the shared TLB, which serves one miss at a time. A group whose lane waits for its translation (usually a faulting page, which the micro-TLB does not keep) cannot leave before that lane's fault is known, and its beat then follows 8 cycles after the fill, also when the lane crosses into the faulting page. It also reads 8 when a chained chunk serves the group's last lane one cycle after its other lanes.

The warp interval is measured over a sustained stream of misaligned, fully active, coalesced loads with ``wb_ready`` and ``l1_req_ready`` high and returns in order. The writeback port's one beat per cycle sets it.

Limits on what the block holds: 16 instructions in flight, 256 slot pairs, 8 chunk entries in the sector request queue and one outstanding TLB miss. ``lsu_req_ready`` falls while any of these is full and the pipeline backs up. Up to three more instructions wait in the pipeline ahead of the instruction table, so the block can accept 19 before one completes.

Resets
------

Each clock domain synchronises its own reset through two flops and uses it synchronously. A domain enters reset at the second rising edge of its clock at which its reset input is sampled low, and leaves it at the second rising edge at which the input is sampled high. With the input held low from before edge 1, the domain is in reset in the cycles after edges 2, 3 and so on, and with the input high again from before edge k, it is out of reset in the cycle after edge k+1. In reset no input is taken and nothing is offered, because every ready and every valid of the domain is low from the cycle in which the domain enters reset. Every other output is low from the cycle after that at the latest, until the domain leaves reset. ``apb_pready`` and ``apb_pslverr`` end an access in progress as stated below.

================ ============================================================= =====================================
Reset            What it clears                                                Minimum low time
================ ============================================================= =====================================
``rst_n``        Every instruction in flight, the micro-TLB, the sector        4 ``pclk`` cycles and 16 ``clk`` cycles
                 request queue, the outstanding miss, the registers and
                 counters
``presetn``      The APB slave and its half of the clock-domain handshake       4 ``pclk`` cycles and 4 ``clk`` cycles
================ ============================================================= =====================================

In functional mode both minimum lengths come to 40 ns.

A core reset alone drops every instruction in flight without a writeback beat. The L1 and the shared TLB must drop this block's outstanding requests on the same reset. A return or fill that arrives after the reset for an old request is dropped and counted while its slot is not given out again and no new miss asks for its page. Past that point the block cannot tell an old message from a new one, which is why the L1 and the shared TLB must drop the old requests. An APB access to a core register while the core is in reset, new or in any phase of the handshake, ends with ``apb_pslverr`` and read data zero. An access that starts less than three ``pclk`` cycles after the core domain leaves reset may still end with ``apb_pslverr``. An APB reset alone ends any access in progress without a response, leaves core traffic running and leaves the registers as they are. A write that was in progress may or may not take effect.

Registers
---------

The registers live in the core domain and are reached from APB through a four-phase handshake, so an access takes about eight ``pclk`` cycles. Reserved bits read zero and ignore writes. An access to an address not listed ends with ``apb_pslverr``, and so does a write to a read-only register (which then has no effect).

======= ================= ==== =========== ===============================================================
Address Name              Type Reset       Meaning
======= ================= ==== =========== ===============================================================
0x000   ``ID``            RO   0x4443_0001 Block identifier
0x004   ``CONTROL``       WO   0           Bit 0 ``FLUSH``: write 1 to flush the micro-TLB. Reads zero
0x008   ``STATUS``        RO   0x0000_0003 Bit 0 ``FLUSH_DONE``. Bit 1 ``IDLE``: no instruction in flight, where an instruction is in flight from the edge that accepts it and a last beat waiting on the writeback port no longer counts
0x00C   ``CONFIG``        RO   0x0000_0008 Bits [5:0] ``TLB_ENTRIES``
0x010   ``STRAY_FILLS``   RW   0           Fills that matched no miss, saturating at 0xFFFF. Any write clears
0x014   ``STRAY_RETURNS`` RW   0           Returns dropped as stray (section Returns), saturating at 0xFFFF. Any write clears
0x018   ``TLB_MISSES``    RO   0           Misses sent to the shared TLB, wrapping at 2^32
0x01C   ``WARPS``         RO   0           Instructions accepted, wrapping at 2^32
======= ================= ==== =========== ===============================================================

When several events meet in one cycle, a counter write wins over an increment in that cycle, and a flush written in the same cycle as a fill applies after the fill.
