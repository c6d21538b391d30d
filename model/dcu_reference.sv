// Reference model of Daphnis-CU: requests, load data, faults and store effects of one instruction, and the micro-TLB's contents
package dcu_reference;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 32;
  localparam int GROUPS = 8;

  typedef bit [47:0] address_t;
  typedef bit [42:0] sector_t;
  typedef bit [41:0] chunk_t;
  typedef bit [31:0] page_t;

  typedef struct packed {
    bit valid;
    bit writable;
    page_t ppn;
  } translation_t;

  typedef struct {
    int chunk_position;
    bit channel;
    sector_t sector;
    bit [31:0] byte_mask;
    bit [31:0] lanes;
    bit last;
  } request_t;

  // A page that a chunk looks up in the micro-TLB, because a lane served first in it needs the page
  // and the chunk's chain does not hold it yet
  typedef struct {
    int chunk_position;
    page_t vpn;
  } lookup_t;

  // Page table of the shared TLB
  class PageTable;
    translation_t entries [page_t];

    function void map(page_t vpn, page_t ppn, bit writable);
      translation_t entry;
      entry.valid = 1'b1;
      entry.writable = writable;
      entry.ppn = ppn;
      entries[vpn] = entry;
    endfunction

    function void unmap(page_t vpn);
      if (entries.exists(vpn))
        entries.delete(vpn);
    endfunction

    function translation_t lookup(page_t vpn);
      translation_t entry;
      entry = '0;
      if (entries.exists(vpn))
        entry = entries[vpn];
      return entry;
    endfunction
  endclass

  // Physical memory, with a fixed pattern where nothing was written
  class Memory;
    bit [7:0] written [address_t];

    static function bit [7:0] background(address_t address);
      bit [63:0] mixed;
      mixed = {16'h0, address} * 64'h9E37_79B9_7F4A_7C15;
      return mixed[47:40] ^ mixed[31:24] ^ 8'h5A;
    endfunction

    function bit [7:0] read(address_t address);
      if (written.exists(address))
        return written[address];
      return background(address);
    endfunction

    function void write(address_t address, bit [7:0] value);
      written[address] = value;
    endfunction

    function bit [255:0] read_sector(sector_t sector);
      bit [255:0] data;
      for (int b = 0; b < 32; b++)
        data[8*b +: 8] = read({sector, 5'(b)});
      return data;
    endfunction

    function Memory copy();
      Memory other;
      other = new();
      other.written = written;
      return other;
    endfunction

    // Number of bytes that differ, over every byte written in either image
    function int compare(Memory other, output address_t first_difference);
      int differences;
      differences = 0;
      first_difference = '0;
      foreach (written[address]) begin
        if (read(address) != other.read(address)) begin
          if (differences == 0)
            first_difference = address;
          differences++;
        end
      end
      foreach (other.written[address]) begin
        if (!written.exists(address) && read(address) != other.read(address)) begin
          if (differences == 0)
            first_difference = address;
          differences++;
        end
      end
      return differences;
    endfunction
  endclass

  // One warp instruction as the SM offers it, with the store data that the SM sends the L1
  class Instruction;
    address_t addr [LANES];
    bit [31:0] mask;
    bit [2:0] size;
    bit store;
    bit [7:0] tag;
    bit [63:0] data [LANES];

    function new();
      foreach (addr[i]) begin
        addr[i] = '0;
        data[i] = '0;
      end
      mask = '0;
      size = '0;
      store = 1'b0;
      tag = '0;
    endfunction

    function Instruction copy();
      Instruction other;
      other = new();
      other.addr = addr;
      other.mask = mask;
      other.size = size;
      other.store = store;
      other.tag = tag;
      other.data = data;
      return other;
    endfunction

    function string describe();
      string text;
      int first_lane;
      first_lane = -1;
      for (int i = LANES - 1; i >= 0; i--)
        if (mask[i])
          first_lane = i;
      text = $sformatf("%s tag %0d size %0d mask %08h", store ? "store" : "load", tag, size + 1, mask);
      if (first_lane >= 0)
        text = {text, $sformatf(" lane%0d %012h", first_lane, addr[first_lane])};
      return text;
    endfunction
  endclass

  // What the block must do with one instruction
  class Expectation;
    bit [63:0] data [LANES];
    bit [31:0] fault;
    bit [7:0] groups;
    chunk_t chunk_order [$];
    request_t requests [$];
    sector_t group_sectors [GROUPS][$];
    lookup_t lookups [$];
    int chain_start [$];
    int lane_position [LANES];
    page_t lane_pages [LANES][$];
    bit [31:0] live;
    address_t lane_bytes [LANES][8];

    function new();
      foreach (data[i]) begin
        data[i] = '0;
        lane_position[i] = -1;
      end
      fault = '0;
      groups = '0;
      live = '0;
    endfunction

    function int beat_count();
      return $countones(groups);
    endfunction

    // Load data from the memory image as it stands when the load reads it
    function void read_data(Memory memory, bit [2:0] size);
      foreach (data[i]) begin
        data[i] = '0;
        if (live[i])
          for (int j = 0; j <= int'(size); j++)
            data[i][8*j +: 8] = memory.read(lane_bytes[i][j]);
      end
    endfunction
  endclass

  // One sector need of a lane, kept in the order lane 0 first sector, lane 0 last sector, lane 1 and so on
  typedef struct {
    int lane;
    chunk_t chunk;
  } need_t;

  function automatic bit lane_overflows(address_t first, bit [2:0] size);
    bit [48:0] last;
    last = {1'b0, first} + 49'(size);
    return last[48];
  endfunction

  function automatic address_t translate(PageTable pages, address_t virtual_address);
    translation_t entry;
    entry = pages.lookup(virtual_address[47:16]);
    return {entry.ppn, virtual_address[15:0]};
  endfunction

  function automatic bit lane_faults(PageTable pages, address_t first, bit [2:0] size, bit store);
    address_t last;
    translation_t first_page;
    translation_t last_page;
    if (lane_overflows(first, size))
      return 1'b1;
    last = first + 48'(size);
    first_page = pages.lookup(first[47:16]);
    last_page = pages.lookup(last[47:16]);
    if (!first_page.valid || !last_page.valid)
      return 1'b1;
    if (store && (!first_page.writable || !last_page.writable))
      return 1'b1;
    return 1'b0;
  endfunction

  // Chunk order, from the lowest unserved need through the chain below it and then the chain above it
  function automatic void order_chunks(ref need_t needs [$], ref chunk_t order [$], ref int chain_start [$]);
    bit served [];
    int remaining;
    served = new[needs.size()];
    foreach (served[n])
      served[n] = 1'b0;
    remaining = needs.size();
    order.delete();
    chain_start.delete();

    while (remaining > 0) begin
      int head;
      int start;
      chunk_t low;
      chunk_t high;
      head = -1;
      foreach (needs[n])
        if (!served[n] && head < 0)
          head = n;
      low = needs[head].chunk;
      high = low;
      start = order.size();
      serve_chunk(needs, served, remaining, order, low);

      while (chain_continues(needs, served, low, 1'b0)) begin
        low = low - 1;
        serve_chunk(needs, served, remaining, order, low);
      end

      while (chain_continues(needs, served, high, 1'b1)) begin
        high = high + 1;
        serve_chunk(needs, served, remaining, order, high);
      end

      while (chain_start.size() < order.size())
        chain_start.push_back(start);
    end
  endfunction

  function automatic void serve_chunk(ref need_t needs [$], ref bit served [], ref int remaining,
                                      ref chunk_t order [$], input chunk_t chunk);
    order.push_back(chunk);
    foreach (needs[n]) begin
      if (!served[n] && needs[n].chunk == chunk) begin
        served[n] = 1'b1;
        remaining--;
      end
    end
  endfunction

  // True when a lane with a need in this chunk has an unserved need in the next chunk up or down
  function automatic bit chain_continues(ref need_t needs [$], ref bit served [], input chunk_t chunk, input bit upward);
    chunk_t neighbour;
    neighbour = upward ? chunk + 1 : chunk - 1;
    foreach (needs[n]) begin
      if (needs[n].chunk != chunk)
        continue;
      foreach (needs[m])
        if (needs[m].lane == needs[n].lane && !served[m] && needs[m].chunk == neighbour)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit holds_page(page_t list [$], page_t vpn);
    foreach (list[k])
      if (list[k] == vpn)
        return 1'b1;
    return 1'b0;
  endfunction

  // Pages that each chunk looks up, in the order of the chunks and with the chunk's own page first
  function automatic void find_lookups(Expectation outcome);
    page_t held [$];
    outcome.lookups.delete();
    foreach (outcome.chunk_order[position]) begin
      page_t own;
      page_t wanted [$];
      wanted.delete();
      if (outcome.chain_start[position] == position)
        held.delete();
      own = outcome.chunk_order[position][41:10];
      for (int i = 0; i < LANES; i++)
        if (outcome.lane_position[i] == position)
          foreach (outcome.lane_pages[i][k])
            if (!holds_page(wanted, outcome.lane_pages[i][k]))
              wanted.push_back(outcome.lane_pages[i][k]);
      if (holds_page(wanted, own)) begin
        wanted = wanted.find() with (item != own);
        wanted.push_front(own);
      end
      foreach (wanted[k]) begin
        lookup_t lookup;
        if (holds_page(held, wanted[k]))
          continue;
        lookup.chunk_position = position;
        lookup.vpn = wanted[k];
        outcome.lookups.push_back(lookup);
        held.push_back(wanted[k]);
      end
    end
  endfunction

  // A store lane in early_fault was found in the input register on a page that the micro-TLB held
  // without write permission. It faults there and has no need, like a lane whose last byte would
  // lie beyond the top of the 48-bit space
  function automatic Expectation evaluate(Instruction instruction, PageTable pages, bit [31:0] early_fault = '0);
    Expectation outcome;
    need_t needs [$];
    bit [31:0] live;

    outcome = new();

    // lanes, faults and needs
    for (int i = 0; i < LANES; i++) begin
      address_t first;
      address_t last;
      need_t need;
      if (!instruction.mask[i])
        continue;
      first = instruction.addr[i];
      last = first + 48'(instruction.size);
      if ((instruction.store && early_fault[i]) || lane_overflows(first, instruction.size)) begin
        outcome.fault[i] = 1'b1;
        continue;
      end
      if (lane_faults(pages, first, instruction.size, instruction.store))
        outcome.fault[i] = 1'b1;
      need.lane = i;
      need.chunk = first[47:6];
      needs.push_back(need);
      outcome.lane_pages[i].push_back(first[47:16]);
      if (last[47:5] != first[47:5]) begin
        need.chunk = last[47:6];
        needs.push_back(need);
      end
      if (last[47:16] != first[47:16])
        outcome.lane_pages[i].push_back(last[47:16]);
    end
    live = instruction.mask & ~outcome.fault;
    outcome.live = live;

    order_chunks(needs, outcome.chunk_order, outcome.chain_start);

    // a lane is served, and its fault decided, at the first chunk that holds one of its needs
    foreach (outcome.chunk_order[position])
      foreach (needs[n])
        if (needs[n].chunk == outcome.chunk_order[position] && outcome.lane_position[needs[n].lane] < 0)
          outcome.lane_position[needs[n].lane] = position;
    find_lookups(outcome);

    // requests, chunk by chunk
    foreach (outcome.chunk_order[position]) begin
      chunk_t chunk;
      chunk = outcome.chunk_order[position];
      for (int channel = 0; channel < 2; channel++) begin
        sector_t sector;
        request_t request;
        sector = {chunk, channel[0]};
        request.chunk_position = position;
        request.channel = channel[0];
        request.byte_mask = '0;
        request.lanes = '0;
        request.last = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          if (!live[i])
            continue;
          for (int j = 0; j <= int'(instruction.size); j++) begin
            address_t byte_address;
            byte_address = instruction.addr[i] + 48'(j);
            if (byte_address[47:5] == sector) begin
              request.byte_mask[byte_address[4:0]] = 1'b1;
              request.lanes[i] = 1'b1;
            end
          end
        end
        request.sector = sector_t'(translate(pages, {sector, 5'b0}) >> 5);
        if (request.byte_mask != 0)
          outcome.requests.push_back(request);
      end
    end

    // a store ends with one request marked last, empty when its final chunk has nothing to write
    if (instruction.store) begin
      int final_position;
      final_position = outcome.chunk_order.size() - 1;
      if (outcome.requests.size() > 0 && outcome.requests[$].chunk_position == final_position) begin
        outcome.requests[$].last = 1'b1;
      end else begin
        request_t empty;
        empty.chunk_position = final_position + 1;
        empty.channel = 1'b0;
        empty.sector = '0;
        empty.byte_mask = '0;
        empty.lanes = '0;
        empty.last = 1'b1;
        outcome.requests.push_back(empty);
      end
    end

    // physical bytes of each live lane and the sectors each group waits for
    for (int i = 0; i < LANES; i++) begin
      if (!live[i])
        continue;
      for (int j = 0; j <= int'(instruction.size); j++) begin
        address_t physical;
        bit seen;
        physical = translate(pages, instruction.addr[i] + 48'(j));
        outcome.lane_bytes[i][j] = physical;
        seen = 1'b0;
        foreach (outcome.group_sectors[i/4][k])
          if (outcome.group_sectors[i/4][k] == physical[47:5])
            seen = 1'b1;
        if (!seen)
          outcome.group_sectors[i/4].push_back(physical[47:5]);
      end
    end

    // writeback beats
    if (instruction.store) begin
      outcome.groups = 8'h01;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        outcome.groups[g] = |instruction.mask[4*g +: 4];
      if (instruction.mask == 0)
        outcome.groups = 8'h01;
    end
    return outcome;
  endfunction

  // Store effect on memory: lanes in ascending order, so the highest lane wins on an overlap
  function automatic void apply_store(Instruction instruction, Expectation outcome, Memory memory);
    if (!instruction.store)
      return;
    for (int i = 0; i < LANES; i++) begin
      if (!outcome.live[i])
        continue;
      for (int j = 0; j <= int'(instruction.size); j++)
        memory.write(outcome.lane_bytes[i][j], instruction.data[i][8*j +: 8]);
    end
  endfunction

  // One translation that the micro-TLB keeps, with the cycle of its fill and the number of its miss
  typedef struct {
    page_t vpn;
    bit writable;
    int unsigned fill_cycle;
    int miss_number;
  } held_fill_t;

  // Translations that the micro-TLB holds, followed from the miss and fill ports. The table holds the
  // newest TLB_ENTRIES kept fills, each from two cycles after its fill. A flush is described by the
  // number of the first miss whose fill it leaves (its cut). The ports do not show when a flush is
  // applied, so from the write until FLUSH_DONE is read high again every cut from the first miss after
  // the write on is possible, and so is the cut of the table before it. After that read the cut lies
  // among the misses sent while the flush was pending
  class MicroTlbContents;
    int entries;
    held_fill_t kept [$];
    int misses;
    bit outstanding;
    page_t outstanding_vpn;
    int outstanding_number;
    int cut_low;
    int cut_high;
    bit flush_pending;
    int pending_from;

    function new(int table_entries);
      entries = table_entries;
      reset();
    endfunction

    function void reset();
      kept.delete();
      misses = 0;
      outstanding = 1'b0;
      outstanding_vpn = '0;
      outstanding_number = 0;
      cut_low = 0;
      cut_high = 0;
      flush_pending = 1'b0;
      pending_from = 0;
    endfunction

    function void miss_taken(page_t vpn);
      outstanding = 1'b1;
      outstanding_vpn = vpn;
      outstanding_number = misses;
      misses++;
    endfunction

    function void fill_taken(page_t vpn, bit fault, bit writable, int unsigned now);
      held_fill_t fill;
      if (!outstanding || vpn != outstanding_vpn)
        return;
      outstanding = 1'b0;
      if (fault)
        return;
      fill.vpn = vpn;
      fill.writable = writable;
      fill.fill_cycle = now;
      fill.miss_number = outstanding_number;
      kept.push_back(fill);
      if (kept.size() > 4 * entries + 64)
        void'(kept.pop_front());
    endfunction

    function void flush_written();
      if (!flush_pending)
        pending_from = misses;
      flush_pending = 1'b1;
    endfunction

    function void flush_done_seen();
      if (!flush_pending)
        return;
      cut_low = pending_from;
      cut_high = misses;
      flush_pending = 1'b0;
    endfunction

    function bit ambiguous();
      return flush_pending || cut_low != cut_high;
    endfunction

    // Pages held in cycle now after the given cut, newest first
    function void held(int cut, int unsigned now, ref held_fill_t pages [$]);
      pages.delete();
      for (int k = kept.size() - 1; k >= 0 && pages.size() < entries; k--)
        if (kept[k].miss_number >= cut && kept[k].fill_cycle + 2 <= now)
          pages.push_back(kept[k]);
    endfunction

    // Every cut that the ports allow in cycle now. When the newest TLB_ENTRIES fills held at the
    // highest settled cut all come from misses after it, the settled cuts give one table from then on
    function void cuts(int unsigned now, ref int options [$]);
      held_fill_t pages [$];
      options.delete();
      held(cut_low, now, pages);
      if (pages.size() == entries && pages[entries - 1].miss_number >= cut_high)
        cut_low = cut_high;
      for (int cut = cut_low; cut <= cut_high; cut++)
        options.push_back(cut);
      if (flush_pending)
        for (int cut = pending_from; cut <= misses; cut++)
          if (cut > cut_high)
            options.push_back(cut);
    endfunction

    // Active lanes of a store whose first-byte page, or with next_page the next page that its bytes
    // run into, is held without write permission in cycle now
    function bit [31:0] read_only_lanes(Instruction instruction, int cut, int unsigned now, bit next_page);
      held_fill_t pages [$];
      bit [31:0] lanes;
      held(cut, now, pages);
      lanes = '0;
      for (int i = 0; i < LANES; i++) begin
        address_t first;
        address_t last;
        page_t page;
        if (!instruction.mask[i] || lane_overflows(instruction.addr[i], instruction.size))
          continue;
        first = instruction.addr[i];
        last = first + 48'(instruction.size);
        if (next_page && last[47:16] == first[47:16])
          continue;
        page = next_page ? last[47:16] : first[47:16];
        foreach (pages[k])
          if (!pages[k].writable && pages[k].vpn == page)
            lanes[i] = 1'b1;
      end
      return lanes;
    endfunction
  endclass

endpackage
