// Scoreboard that checks requests and writeback beats against the reference model and measures latency
package tb_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import dcu_reference::*;
  import tb_common::*;

  // One instruction between acceptance and its last beat
  class Record;
    int unsigned seq;
    Instruction instruction;
    Expectation outcome;
    Expectation choices [$];
    bit [31:0] early_faults [$];
    bit data_read;
    int unsigned accept_cycle;
    int unsigned leave_cycle;
    int first_cuts [$];
    bit [31:0] first_lanes [$];
    int unsigned head_cycle;
    bit is_head;
    int next_request;
    bit first_request_seen;
    int unsigned first_request_cycle;
    bit address_clean;
    bit [7:0] beats_seen;
    int unsigned beat_cycle [GROUPS];
    int beats;
    bit last_offered;
    int unsigned last_offer_cycle;
    sector_t sector_of_slot [int unsigned];
    int unsigned arrival [sector_t];
    int unsigned slots [$];
    int next_lookup;
    int lookup_fill [$];
    bit translation_known;

    function new(int unsigned number, Instruction offered, Expectation expected, int unsigned now);
      seq = number;
      instruction = offered;
      outcome = expected;
      choices.push_back(expected);
      early_faults.push_back('0);
      data_read = 1'b0;
      accept_cycle = now;
      leave_cycle = 0;
      head_cycle = 0;
      is_head = 1'b0;
      next_request = 0;
      first_request_seen = 1'b0;
      first_request_cycle = 0;
      address_clean = 1'b0;
      beats_seen = '0;
      foreach (beat_cycle[g])
        beat_cycle[g] = 0;
      beats = 0;
      last_offered = 1'b0;
      last_offer_cycle = 0;
      next_lookup = 0;
      foreach (outcome.lookups[k])
        lookup_fill.push_back(-1);
      translation_known = 1'b1;
    endfunction

    function bit requests_done();
      return next_request >= outcome.requests.size();
    endfunction

    // Outcomes of a store whose early faults the bench cannot tell apart, one for each set of lanes
    function void set_choices(Expectation outcomes [$], bit [31:0] faults [$]);
      choices = outcomes;
      early_faults = faults;
      outcome = choices[0];
      next_lookup = 0;
      lookup_fill.delete();
      foreach (outcome.lookups[k])
        lookup_fill.push_back(-1);
    endfunction

    // Keep the outcomes whose next request is the one seen, if any is
    function void narrow(bit channel, sector_t sector, bit [31:0] byte_mask, bit [31:0] lanes, bit last);
      Expectation kept [$];
      bit [31:0] kept_faults [$];
      if (choices.size() < 2)
        return;
      foreach (choices[k]) begin
        request_t next;
        if (next_request >= choices[k].requests.size())
          continue;
        next = choices[k].requests[next_request];
        if (next.channel == channel && next.sector == sector && next.byte_mask == byte_mask && next.lanes == lanes
            && next.last == last) begin
          kept.push_back(choices[k]);
          kept_faults.push_back(early_faults[k]);
        end
      end
      if (kept.size() > 0 && kept.size() < choices.size()) begin
        int lookups_done;
        lookups_done = next_lookup;
        set_choices(kept, kept_faults);
        next_lookup = lookups_done < outcome.lookups.size() ? lookups_done : outcome.lookups.size();
      end
    endfunction

    // Keep the outcome whose fault mask the last beat carries, if any does
    function void narrow_fault(bit [31:0] fault);
      foreach (choices[k])
        if (choices[k].fault == fault) begin
          outcome = choices[k];
          choices = '{choices[k]};
          early_faults = '{early_faults[k]};
          return;
        end
    endfunction

    // Last fill that the chunks serving the group's lanes wait for, or -1. A lane is served once the
    // chunks of its chain from the chain's first chunk up to the lane's own first chunk have been
    // translated, and a chunk is translated as a whole, so every page that those chunks look up
    // counts, also the pages of other groups' lanes
    function int translation_cycle(int group);
      int latest;
      latest = -1;
      for (int i = 4 * group; i < 4 * group + 4; i++) begin
        int position;
        int start;
        position = outcome.lane_position[i];
        if (!instruction.mask[i] || position < 0)
          continue;
        start = outcome.chain_start[position];
        foreach (outcome.lookups[k])
          if (outcome.lookups[k].chunk_position >= start && outcome.lookups[k].chunk_position <= position
              && lookup_fill[k] > latest)
            latest = lookup_fill[k];
      end
      return latest;
    endfunction

    // Fill that decides the fault of the lanes that complete the group last, when every one of
    // them faults and so brings no sector, or -1. A lane is complete after the last of its chunks,
    // and a faulted lane after its first, where its fault is decided
    function int closing_fill(int group);
      int done [4];
      int final_position;
      int latest;
      final_position = -1;
      for (int i = 4 * group; i < 4 * group + 4; i++) begin
        chunk_t last_chunk;
        done[i % 4] = -1;
        if (!instruction.mask[i])
          continue;
        done[i % 4] = outcome.lane_position[i];
        last_chunk = chunk_t'((instruction.addr[i] + 48'(instruction.size)) >> 6);
        if (!outcome.fault[i])
          foreach (outcome.chunk_order[position])
            if (outcome.chunk_order[position] == last_chunk && position > done[i % 4])
              done[i % 4] = position;
        if (done[i % 4] > final_position)
          final_position = done[i % 4];
      end
      if (final_position < 0)
        return -1;

      latest = -1;
      for (int i = 4 * group; i < 4 * group + 4; i++) begin
        if (!instruction.mask[i] || done[i % 4] != final_position)
          continue;
        if (!outcome.fault[i])
          return -1;
        foreach (outcome.lookups[k]) begin
          lookup_t lookup;
          lookup = outcome.lookups[k];
          if (lookup.chunk_position < outcome.chain_start[final_position] || lookup.chunk_position > final_position
              || lookup_fill[k] < 0)
            continue;
          foreach (outcome.lane_pages[i][p])
            if (outcome.lane_pages[i][p] == lookup.vpn && lookup_fill[k] > latest)
              latest = lookup_fill[k];
        end
      end
      return latest;
    endfunction
  endclass

  typedef struct {
    int unsigned cycle;
    int unsigned seq;
    sector_t sector;
  } return_event_t;

  typedef struct {
    int unsigned seq;
    int group;
    int latency;
    int unsigned start;
    bit from_fill;
  } return_sample_t;

  class Scoreboard extends Monitor;
    PageTable pages;
    Memory memory;
    MicroTlbContents contents;
    Record leaving;
    Record inflight [$];
    Record slot_owner [int unsigned];
    int unsigned next_seq;
    int unsigned accepted;
    int unsigned completed;
    int unsigned requests_checked;

    // latency figures
    int address_worst;
    int address_samples;
    int return_worst;
    int return_samples;
    bit wb_ready_low_seen;
    int unsigned wb_ready_low_cycle;
    bit beat_seen;
    int unsigned last_beat_cycle;
    return_event_t recent_returns [$];
    return_sample_t return_log [$];
    int return_from_fill;
    int return_unknown;
    int fill_waits;
    int fill_waits_contended;

    // which chunk each miss belongs to
    bit translation_blind;
    Record miss_record;
    int miss_index;
    int unsigned unmatched_misses;

    // completions, for the workload figure
    bit log_completions;
    int unsigned completion_cycles [$];

    // slots named again while the load that held them waits with its last beat offered, and the
    // cycle of the first of them since a test cleared it
    int unsigned slots_taken_over;
    int unsigned taken_over_cycle;

    // beats of groups whose final lane-map write brings no sector, and those of them that meet a
    // pass of the group in the crossbar or the read of its last sectors
    int unsigned closed_groups;
    int unsigned closed_in_flight;
    int unsigned closed_with_read;

    // stores decided as they leave the input register, and those that tell the look-ups apart
    int unsigned stores_decided;
    int unsigned stores_early_faults;
    int unsigned stores_two_outcomes;
    int unsigned stores_narrowed;
    int unsigned stores_apart_from_first;
    int unsigned stores_apart_from_leave;

    function new(PageTable page_table, Memory image);
      super.new();
      pages = page_table;
      memory = image;
      contents = new(TLB_ENTRIES_BUILT);
      leaving = null;
      stores_decided = 0;
      stores_early_faults = 0;
      stores_two_outcomes = 0;
      stores_narrowed = 0;
      stores_apart_from_first = 0;
      stores_apart_from_leave = 0;
      next_seq = 0;
      accepted = 0;
      completed = 0;
      requests_checked = 0;
      address_worst = -1;
      address_samples = 0;
      return_worst = -1;
      return_samples = 0;
      return_from_fill = 0;
      return_unknown = 0;
      fill_waits = 0;
      fill_waits_contended = 0;
      translation_blind = 1'b0;
      miss_record = null;
      miss_index = -1;
      unmatched_misses = 0;
      wb_ready_low_seen = 1'b0;
      wb_ready_low_cycle = 0;
      beat_seen = 1'b0;
      last_beat_cycle = 0;
      log_completions = 1'b0;
      slots_taken_over = 0;
      taken_over_cycle = 0;
      closed_groups = 0;
      closed_in_flight = 0;
      closed_with_read = 0;
    endfunction

    function bit idle();
      return inflight.size() == 0;
    endfunction

    function Record newest();
      if (inflight.size() == 0)
        return null;
      return inflight[$];
    endfunction

    // LSU transfer. A store's early faults are decided once it leaves the input register, and its
    // effect on memory is applied when it completes. Instructions complete in order, so a load reads
    // the memory left by every older store and by no younger one
    virtual function void accept(Instruction instruction, int unsigned now);
      Record entry;
      Expectation outcome;
      outcome = evaluate(instruction, pages);
      entry = new(next_seq, instruction, outcome, now);
      if (instruction.store)
        leaving = entry;
      next_seq++;
      entry.address_clean = inflight.size() == 0;
      if (inflight.size() == 0) begin
        entry.is_head = 1'b1;
        entry.head_cycle = now;
        translation_blind = 1'b0;
      end
      inflight.push_back(entry);
      accepted++;
      trace($sformatf("accept #%0d %s, %0d requests, fault %08h", entry.seq, instruction.describe(),
                      outcome.requests.size(), outcome.fault));
    endfunction

    // Recompute an instruction that has sent nothing yet, with the page table it will now see
    function void reevaluate(Record entry, PageTable table_now);
      Expectation outcomes [$];
      if (entry.next_request != 0)
        fail($sformatf("instruction #%0d re-evaluated after its first request", entry.seq));
      foreach (entry.early_faults[k])
        outcomes.push_back(evaluate(entry.instruction, table_now, entry.early_faults[k]));
      entry.set_choices(outcomes, entry.early_faults);
    endfunction

    // lsu_req_ready in each cycle. A store stays at least two cycles in the input register. The
    // page of each lane's first byte is looked up in the first of them, and the page that a lane's
    // bytes run into in the cycle in which the store leaves, the last one before lsu_req_ready rises
    // again. A lane found on a page that the micro-TLB then holds without write permission faults
    // there. Every cut that a pending flush allows gives one table at each look-up, and a flush
    // only clears, so the second look-up never sees an older cut than the first. Each different
    // set of lanes from such a pair is kept as an outcome that the store may follow
    virtual function void input_ready(int unsigned now, bit ready);
      int unsigned first_cycle;
      bit [31:0] faults [$];
      int second_cuts [$];
      Expectation outcomes [$];
      if (leaving == null || now <= leaving.accept_cycle)
        return;
      first_cycle = leaving.accept_cycle + 1;

      // first look-up
      if (now == first_cycle) begin
        contents.cuts(now, leaving.first_cuts);
        foreach (leaving.first_cuts[k])
          leaving.first_lanes.push_back(contents.read_only_lanes(leaving.instruction, leaving.first_cuts[k], now, 1'b0));
      end
      if (!ready)
        return;

      // second look-up, in the leave cycle
      leaving.leave_cycle = now - 1;
      if (leaving.leave_cycle < first_cycle + 1)
        fail($sformatf("store #%0d: lsu_req_ready high %0d cycles after the acceptance, so the store spent fewer than two cycles in the input register",
                       leaving.seq, now - leaving.accept_cycle));
      contents.cuts(leaving.leave_cycle, second_cuts);
      foreach (leaving.first_cuts[f])
        foreach (second_cuts[k]) begin
          bit [31:0] lanes;
          bit known;
          if (second_cuts[k] < leaving.first_cuts[f])
            continue;
          lanes = leaving.first_lanes[f] | contents.read_only_lanes(leaving.instruction, second_cuts[k], leaving.leave_cycle, 1'b1);
          known = 1'b0;
          foreach (faults[n])
            if (faults[n] == lanes)
              known = 1'b1;
          if (!known)
            faults.push_back(lanes);
        end
      if (faults.size() == 0) begin
        fail($sformatf("store #%0d: no pair of micro-TLB tables for its two look-ups", leaving.seq));
        faults.push_back('0);
      end

      // stores with one table at each look-up whose faults differ from those of both pages looked
      // up in the first cycle, or in the leave cycle
      if (leaving.first_cuts.size() == 1 && second_cuts.size() == 1) begin
        if (faults[0] != (leaving.first_lanes[0] | contents.read_only_lanes(leaving.instruction, leaving.first_cuts[0], first_cycle, 1'b1)))
          stores_apart_from_first++;
        if (faults[0] != (contents.read_only_lanes(leaving.instruction, second_cuts[0], leaving.leave_cycle, 1'b0)
                          | contents.read_only_lanes(leaving.instruction, second_cuts[0], leaving.leave_cycle, 1'b1)))
          stores_apart_from_leave++;
      end

      foreach (faults[k])
        outcomes.push_back(evaluate(leaving.instruction, pages, faults[k]));
      leaving.set_choices(outcomes, faults);
      stores_decided++;
      if (faults.size() > 1)
        stores_two_outcomes++;
      else if (faults[0] != 0)
        stores_early_faults++;
      trace($sformatf("store #%0d looks up first pages in cycle %0d and next pages in cycle %0d, early faults%s",
                      leaving.seq, first_cycle, leaving.leave_cycle, faults.size() > 1 ? " of one of several cuts:" : ""));
      foreach (faults[k])
        trace($sformatf("  %08h", faults[k]));
      leaving = null;
    endfunction

    // A miss spoils the address latency of instructions still waiting. It is also matched to the
    // first lookup of its page that the chunks still to translate make, in program order
    virtual function void miss_sent(page_t vpn);
      contents.miss_taken(vpn);
      foreach (inflight[i])
        if (!inflight[i].first_request_seen)
          inflight[i].address_clean = 1'b0;

      miss_record = null;
      if (translation_blind) begin
        forget_translations();
        return;
      end
      foreach (inflight[i]) begin
        Record entry;
        entry = inflight[i];
        for (int k = entry.next_lookup; k < entry.outcome.lookups.size(); k++) begin
          if (entry.outcome.lookups[k].vpn != vpn)
            continue;
          for (int j = 0; j < i; j++)
            inflight[j].next_lookup = inflight[j].outcome.lookups.size();
          entry.next_lookup = k + 1;
          miss_record = entry;
          miss_index = k;
          return;
        end
      end
      unmatched_misses++;
      trace($sformatf("miss for VPN %08h matches no lookup still to come", vpn));
      forget_translations();
    endfunction

    virtual function void fill_taken(page_t vpn, bit fault, bit writable, bit answers_miss, int unsigned now);
      contents.fill_taken(vpn, fault, writable, now);
      if (answers_miss && translation_blind)
        forget_translations();
      if (!answers_miss || miss_record == null)
        return;
      if (miss_record.outcome.lookups[miss_index].vpn == vpn)
        miss_record.lookup_fill[miss_index] = int'(now);
      miss_record = null;
    endfunction

    // After a flush a chunk may drop its pages and a fill may be stale, so a miss or fill seen
    // before the block has emptied leaves every instruction in flight unmeasured
    virtual function void flush_written();
      translation_blind = 1'b1;
      contents.flush_written();
    endfunction

    // STATUS read with FLUSH_DONE high after a flush was written, so every flush written has been applied
    function void flush_done_seen();
      contents.flush_done_seen();
    endfunction

    function void forget_translations();
      foreach (inflight[i])
        inflight[i].translation_known = 1'b0;
      miss_record = null;
    endfunction

    virtual function void request_stalled();
      foreach (inflight[i])
        if (!inflight[i].first_request_seen)
          inflight[i].address_clean = 1'b0;
    endfunction

    virtual function void wb_ready_low(int unsigned now);
      wb_ready_low_seen = 1'b1;
      wb_ready_low_cycle = now;
    endfunction

    function Record request_owner();
      foreach (inflight[i])
        if (!inflight[i].requests_done())
          return inflight[i];
      return null;
    endfunction

    // L1 request transfer, both channels
    virtual function void check_requests(int unsigned now, core_outputs_t outputs);
      Record channel_owner [2];
      int channel_position [2];
      Record entry;

      for (int c = 0; c < 2; c++) begin
        request_t expected;
        sector_t sector;
        bit [31:0] byte_mask;
        bit [31:0] lanes;
        int unsigned slot;
        bit store;
        bit last;
        string seen;

        channel_owner[c] = null;
        channel_position[c] = -1;
        if (!outputs.l1_req_valid[c])
          continue;
        sector = outputs.l1_req_addr[43*c +: 43];
        byte_mask = outputs.l1_req_mask[32*c +: 32];
        lanes = outputs.l1_req_lanes[32*c +: 32];
        slot = 32'(outputs.l1_req_slot[9*c +: 9]);
        store = outputs.l1_req_store[c];
        last = outputs.l1_req_last[c];
        seen = $sformatf("channel %0d sector %011h mask %08h lanes %08h slot %0d store %0d last %0d",
                         c, sector, byte_mask, lanes, slot, store, last);
        requests_checked++;

        entry = request_owner();
        if (entry == null) begin
          fail($sformatf("L1 request with no instruction expecting one: %s", seen));
          continue;
        end
        if (entry.choices.size() > 1) begin
          int outcomes_before;
          outcomes_before = entry.choices.size();
          entry.narrow(c[0], sector, byte_mask, lanes, last);
          if (entry.choices.size() < outcomes_before)
            trace($sformatf("store #%0d follows %0d of its %0d outcomes", entry.seq, entry.choices.size(), outcomes_before));
          if (entry.choices.size() == 1)
            stores_narrowed++;
        end
        expected = entry.outcome.requests[entry.next_request];
        channel_owner[c] = entry;
        channel_position[c] = expected.chunk_position;

        if (expected.channel != c[0] || expected.sector != sector || expected.byte_mask != byte_mask
            || expected.lanes != lanes || store != entry.instruction.store || expected.last != last)
          fail($sformatf("request %0d of #%0d (%s): got %s, expected channel %0d sector %011h mask %08h lanes %08h last %0d",
                         entry.next_request, entry.seq, entry.instruction.describe(), seen, expected.channel,
                         expected.sector, expected.byte_mask, expected.lanes, expected.last));

        if (store) begin
          if (slot != 32'(entry.instruction.tag))
            fail($sformatf("store request of #%0d carries slot %0d, expected the tag %0d", entry.seq, slot, entry.instruction.tag));
        end else begin
          if (slot % 2 != c)
            fail($sformatf("load request on channel %0d with slot %0d", c, slot));
          // a load holds its slots up to the first cycle in which its last beat is offered
          if (slot_owner.exists(slot)) begin
            Record holder;
            holder = slot_owner[slot];
            if (holder == entry || !holder.last_offered || now <= holder.last_offer_cycle)
              fail($sformatf("slot %0d given to #%0d while #%0d still holds it", slot, entry.seq, holder.seq));
            else begin
              slots_taken_over++;
              if (taken_over_cycle == 0)
                taken_over_cycle = now;
              trace($sformatf("slot %0d passes from #%0d, whose last beat was first offered in cycle %0d, to #%0d",
                              slot, holder.seq, holder.last_offer_cycle, entry.seq));
            end
          end
          slot_owner[slot] = entry;
          entry.sector_of_slot[slot] = sector;
          entry.slots.push_back(slot);
        end

        // a request shows that its chunk and every chunk before it have been translated
        foreach (inflight[i]) begin
          if (inflight[i] == entry)
            break;
          inflight[i].next_lookup = inflight[i].outcome.lookups.size();
        end
        while (entry.next_lookup < entry.outcome.lookups.size()
               && entry.outcome.lookups[entry.next_lookup].chunk_position <= expected.chunk_position)
          entry.next_lookup++;

        if (!entry.first_request_seen) begin
          entry.first_request_seen = 1'b1;
          entry.first_request_cycle = now;
          if (entry.address_clean) begin
            int latency;
            latency = int'(now - entry.accept_cycle);
            address_samples++;
            if (latency > address_worst)
              address_worst = latency;
            trace($sformatf("address latency of #%0d: %0d", entry.seq, latency));
            if (latency > ADDRESS_LATENCY_LIMIT)
              fail($sformatf("address latency of #%0d (%s): first request %0d cycles after acceptance, over the specification's limit of %0d",
                             entry.seq, entry.instruction.describe(), latency, ADDRESS_LATENCY_LIMIT));
          end
        end
        entry.next_request++;
      end

      // one chunk per cycle, and both requests of a chunk in the same cycle
      if (channel_owner[0] != null && channel_owner[1] != null) begin
        if (channel_owner[0] != channel_owner[1] || channel_position[0] != channel_position[1])
          fail("the two channels carry requests of different chunks in one cycle");
        else if (outputs.l1_req_store[0] == 1'b0
                 && outputs.l1_req_slot[17:9] != (outputs.l1_req_slot[8:0] | 9'd1))
          fail($sformatf("slots %0d and %0d of one chunk are not one pair", outputs.l1_req_slot[8:0], outputs.l1_req_slot[17:9]));
      end
      for (int c = 0; c < 2; c++) begin
        entry = channel_owner[c];
        if (entry != null && !entry.requests_done()
            && entry.outcome.requests[entry.next_request].chunk_position == channel_position[c])
          fail($sformatf("the requests of one chunk of #%0d leave in different cycles", entry.seq));
      end
    endfunction

    // L1 return transfer of a slot that the L1 model answers as a real request
    virtual function void sector_returned(int unsigned slot, int unsigned now);
      Record entry;
      sector_t sector;
      return_event_t event_;
      if (!slot_owner.exists(slot)) begin
        fail($sformatf("the L1 model answered slot %0d that no load holds", slot));
        return;
      end
      entry = slot_owner[slot];
      sector = entry.sector_of_slot[slot];
      if (!entry.arrival.exists(sector))
        entry.arrival[sector] = now;
      event_.cycle = now;
      event_.seq = entry.seq;
      event_.sector = sector;
      recent_returns.push_back(event_);
      while (recent_returns.size() > 0 && recent_returns[0].cycle + 64 < now)
        void'(recent_returns.pop_front());
    endfunction

    // A beat on the port, transferred or not. The first cycle in which the head instruction's
    // final beat is offered frees its slots from the next cycle on
    virtual function void beat_offered(int unsigned now, core_outputs_t outputs);
      Record entry;
      if (inflight.size() == 0)
        return;
      entry = inflight[0];
      if (entry.last_offered || outputs.wb_tag != entry.instruction.tag || entry.beats + 1 != entry.outcome.beat_count())
        return;
      entry.last_offered = 1'b1;
      entry.last_offer_cycle = now;
      trace($sformatf("last beat of #%0d offered", entry.seq));
    endfunction

    // Writeback transfer
    virtual function void beat(int unsigned now, core_outputs_t outputs);
      Record entry;
      int group;
      bit expect_last;
      bit [255:0] expected_data;
      sector_t needed [$];

      if (inflight.size() == 0) begin
        fail($sformatf("writeback beat with nothing in flight: tag %0d group %0d", outputs.wb_tag, outputs.wb_group));
        return;
      end
      entry = inflight[0];
      group = int'(outputs.wb_group);
      trace($sformatf("beat #%0d group %0d last %0d", entry.seq, group, outputs.wb_last));

      if (outputs.wb_tag != entry.instruction.tag || outputs.wb_store != entry.instruction.store)
        fail($sformatf("beat tag %0d store %0d, expected #%0d %s", outputs.wb_tag, outputs.wb_store, entry.seq, entry.instruction.describe()));
      if (entry.instruction.store && entry.choices.size() > 1 && outputs.wb_last)
        entry.narrow_fault(outputs.wb_fault);
      if (!entry.instruction.store && !entry.data_read) begin
        entry.outcome.read_data(memory, entry.instruction.size);
        entry.data_read = 1'b1;
      end
      if (!entry.outcome.groups[group])
        fail($sformatf("beat for group %0d of #%0d, which expects groups %02h", group, entry.seq, entry.outcome.groups));
      else if (entry.beats_seen[group])
        fail($sformatf("second beat for group %0d of #%0d", group, entry.seq));

      for (int k = 0; k < 4; k++)
        expected_data[64*k +: 64] = entry.outcome.data[4*group + k];
      if (outputs.wb_data != expected_data)
        for (int k = 0; k < 4; k++)
          if (outputs.wb_data[64*k +: 64] != expected_data[64*k +: 64])
            fail($sformatf("lane %0d of #%0d (%s): data %016h, expected %016h", 4*group + k, entry.seq,
                           entry.instruction.describe(), outputs.wb_data[64*k +: 64], expected_data[64*k +: 64]));

      // a beat may only follow its own sectors and, for a store, the store's last request
      needed = entry.outcome.group_sectors[group];
      if (!entry.instruction.store) begin
        foreach (needed[n])
          if (!entry.arrival.exists(needed[n]) || entry.arrival[needed[n]] >= now)
            fail($sformatf("group %0d of #%0d written back before sector %011h returned", group, entry.seq, needed[n]));
      end else if (!entry.requests_done()) begin
        fail($sformatf("store #%0d written back before its last request was accepted", entry.seq));
      end

      entry.beats_seen[group] = 1'b1;
      entry.beat_cycle[group] = now;
      entry.beats++;
      expect_last = entry.beats >= entry.outcome.beat_count();
      if (outputs.wb_last != expect_last)
        fail($sformatf("beat %0d of %0d of #%0d has wb_last %0d", entry.beats, entry.outcome.beat_count(), entry.seq, outputs.wb_last));
      if (outputs.wb_last && outputs.wb_fault != entry.outcome.fault)
        fail($sformatf("fault mask %08h of #%0d (%s), expected %08h", outputs.wb_fault, entry.seq,
                       entry.instruction.describe(), entry.outcome.fault));

      if (!entry.instruction.store && needed.size() > 0)
        classify_closing(entry, group, measure_return(entry, group, now));

      beat_seen = 1'b1;
      last_beat_cycle = now;
      if (expect_last)
        complete(entry, now);
    endfunction

    // Return latency of a beat, kept only when nothing else could have held it up. It counts from
    // the later of the group's last sector and the last fill that the chunks serving its lanes wait for
    function bit measure_return(Record entry, int group, int unsigned now);
      int unsigned last_arrival;
      int unsigned start;
      int fill;
      bit clean;
      sector_t needed [$];
      needed = entry.outcome.group_sectors[group];
      last_arrival = 0;
      foreach (needed[n])
        if (entry.arrival.exists(needed[n]) && entry.arrival[needed[n]] > last_arrival)
          last_arrival = entry.arrival[needed[n]];
      start = last_arrival;
      fill = entry.translation_cycle(group);
      if (fill > int'(start))
        start = int'(fill);

      clean = entry.is_head && entry.head_cycle <= start;
      if (wb_ready_low_seen && wb_ready_low_cycle >= start)
        clean = 1'b0;
      if (beat_seen && last_beat_cycle >= start)
        clean = 1'b0;
      foreach (recent_returns[r]) begin
        return_event_t event_;
        event_ = recent_returns[r];
        if (event_.cycle + 3 < start || event_.cycle >= now)
          continue;
        if (event_.seq != entry.seq || !sector_only_for(entry, group, event_.sector, start))
          clean = 1'b0;
      end
      if (clean && !entry.translation_known) begin
        return_unknown++;
        clean = 1'b0;
      end else if (entry.translation_known && fill > int'(last_arrival)) begin
        fill_waits++;
        if (!clean)
          fill_waits_contended++;
      end
      if (clean) begin
        int latency;
        return_sample_t sample;
        latency = int'(now - start);
        sample.seq = entry.seq;
        sample.group = group;
        sample.latency = latency;
        sample.start = start;
        sample.from_fill = start != last_arrival;
        return_log.push_back(sample);
        return_samples++;
        if (sample.from_fill)
          return_from_fill++;
        if (latency > return_worst)
          return_worst = latency;
        if (sample.from_fill)
          trace($sformatf("return latency of #%0d group %0d: %0d from the fill", entry.seq, group, latency));
        else
          trace($sformatf("return latency of #%0d group %0d: %0d", entry.seq, group, latency));
      end
      return clean;
    endfunction

    // A group whose final lanes all fault on a fill brings no sector with its final lane-map write.
    // The beat follows 8 cycles after that fill, and it leaves the assembly register 2 cycles before
    // wb_valid, so the write closes the group 6 cycles after the fill. A sector taken in cycle r is
    // read in r + 2 and crosses the crossbar in r + 3 and r + 4, as the return path of the
    // implementation plan gives it. So a last sector taken 2 or 3 cycles after the fill has its pass
    // in the crossbar when the write closes the group, and one taken 4 cycles after the fill is read
    // in the cycle of the write. The bench cannot see the passes, so it sorts beats by these offsets,
    // and only beats without contention, whose timing nothing else has moved
    function void classify_closing(Record entry, int group, bit uncontended);
      int fill;
      int last_arrival;
      int offset;
      sector_t needed [$];
      if (!entry.translation_known)
        return;
      fill = entry.closing_fill(group);
      if (fill < 0)
        return;
      needed = entry.outcome.group_sectors[group];
      last_arrival = -1;
      foreach (needed[n])
        if (entry.arrival.exists(needed[n]) && int'(entry.arrival[needed[n]]) > last_arrival)
          last_arrival = int'(entry.arrival[needed[n]]);
      if (last_arrival < 0)
        return;
      offset = last_arrival - fill;
      closed_groups++;
      if (uncontended && (offset == 2 || offset == 3))
        closed_in_flight++;
      else if (uncontended && offset == 4)
        closed_with_read++;
      trace($sformatf("group %0d of #%0d is closed by a faulted final lane, last sector %0d cycles after its fill",
                      group, entry.seq, offset));
    endfunction

    // True when the sector feeds this group and no other group still waiting at that cycle
    function bit sector_only_for(Record entry, int group, sector_t sector, int unsigned at);
      bit mine;
      mine = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        bit uses;
        uses = 1'b0;
        foreach (entry.outcome.group_sectors[g][n])
          if (entry.outcome.group_sectors[g][n] == sector)
            uses = 1'b1;
        if (g == group)
          mine = uses;
        else if (uses && !(entry.beats_seen[g] && entry.beat_cycle[g] < at))
          return 1'b0;
      end
      return mine;
    endfunction

    function void complete(Record entry, int unsigned now);
      if (!entry.requests_done())
        fail($sformatf("#%0d completed with %0d of its %0d requests sent", entry.seq, entry.next_request,
                       entry.outcome.requests.size()));
      foreach (entry.slots[s])
        if (slot_owner.exists(entry.slots[s]) && slot_owner[entry.slots[s]] == entry)
          slot_owner.delete(entry.slots[s]);
      apply_store(entry.instruction, entry.outcome, memory);
      void'(inflight.pop_front());
      completed++;
      if (log_completions) begin
        completion_cycles.push_back(now);
      end
      if (inflight.size() > 0) begin
        inflight[0].is_head = 1'b1;
        inflight[0].head_cycle = now + 1;
      end
    endfunction

    // Core reset: everything in flight is dropped without a beat
    function void core_reset(Memory image_now);
      if (inflight.size() > 0)
        trace($sformatf("core reset drops %0d instructions", inflight.size()));
      inflight.delete();
      leaving = null;
      contents.reset();
      slot_owner.delete();
      recent_returns.delete();
      translation_blind = 1'b0;
      miss_record = null;
      memory = image_now.copy();
      accepted = 0;
      beat_seen = 1'b0;
    endfunction
  endclass

endpackage
