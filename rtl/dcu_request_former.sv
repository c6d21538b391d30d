// Request former
//
// Each translated chunk decides the fault of the lanes it serves first, drops faulted lanes from
// its byte and lane masks and becomes one sector request entry with up to two requests. A load
// chunk with a request takes the next staging pair. The lane table collects every lane's slots,
// offset and fault until its group is complete, and the group writer sends one group per cycle to
// the lane map. A load group that the last chunk served whole is also sent straight to the
// writeback engine in a short form, so that two groups a cycle can reach it. We keep two
// instruction contexts so that the groups of one instruction can still be written while the
// chunks of the next one arrive.
module dcu_request_former
  import dcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // translated items
  input  logic                        item_valid,
  output logic                        item_ready,
  input  logic [9:0]                  item_index,
  input  logic [LANES-1:0]            item_head_lanes,
  input  logic [LANES-1:0]            item_tail_lanes,
  input  logic [LANES-1:0]            item_new_lanes,
  input  logic                        item_opens,
  input  logic                        item_closes,
  input  logic                        item_empty,
  input  logic [PAGE_WIDTH-1:0]       item_ppn,
  input  logic                        item_own_fault,
  input  logic                        item_own_writable,
  input  logic                        item_other_fault,
  input  logic                        item_other_writable,

  // descriptor in the split registers
  input  logic [LANES*6-1:0]          split_offset,
  input  logic [LANES-1:0]            split_crosses,
  input  logic [LANES-1:0]            split_needs,
  input  logic [LANES-1:0]            split_active,
  input  logic [2:0]                  split_size,
  input  logic                        split_store,
  input  logic [TAG_WIDTH-1:0]        split_tag,
  output logic                        descriptor_taken,

  // flush
  input  logic                        flush_apply,
  output logic                        marked,

  // request entries
  output logic                        entry_valid,
  input  logic                        entry_ready,
  output logic                        entry_even_valid,
  output logic                        entry_odd_valid,
  output logic [CHUNK_WIDTH-1:0]      entry_base,
  output logic [SECTOR_BYTES-1:0]     entry_even_mask,
  output logic [SECTOR_BYTES-1:0]     entry_odd_mask,
  output logic [LANES-1:0]            entry_even_lanes,
  output logic [LANES-1:0]            entry_odd_lanes,
  output logic [PAIR_WIDTH-1:0]       entry_slot,
  output logic                        entry_store,
  output logic                        entry_last,
  output logic [INSTR_ID_WIDTH-1:0]   entry_id,
  output logic                        entry_marked,

  // instruction queue
  input  logic                        iq_full,
  input  logic [INSTR_ID_WIDTH-1:0]   iq_tail_id,
  output logic                        iq_alloc_valid,
  output logic [TAG_WIDTH-1:0]        iq_alloc_tag,
  output logic                        iq_alloc_store,
  output logic [2:0]                  iq_alloc_size,
  output logic [LANES-1:0]            iq_alloc_active,
  output logic [PAIR_PTR_WIDTH-1:0]   iq_alloc_first_pair,
  output logic                        iq_group_valid,
  output logic [INSTR_ID_WIDTH-1:0]   iq_group_id,
  output logic [2:0]                  iq_group_index,
  output logic [LANES_PER_GROUP-1:0]  iq_group_fault,
  output logic                        iq_final_valid,
  output logic [INSTR_ID_WIDTH-1:0]   iq_final_id,
  output logic [PAIR_PTR_WIDTH-1:0]   iq_final_end_pair,

  // lane map
  output logic                        lm_write_valid,
  output logic [6:0]                  lm_write_addr,
  output logic [127:0]                lm_write_data,
  output logic [LANES_PER_GROUP-1:0]  lm_write_lanes,
  output logic                        lm_direct_valid,
  output logic [6:0]                  lm_direct_addr,
  output logic [PAIR_WIDTH-1:0]       lm_direct_pair,
  output logic [LANES_PER_GROUP*6-1:0] lm_direct_offset,
  output logic [LANES_PER_GROUP-1:0]  lm_direct_live,

  // staging pairs
  output logic                        pair_alloc_valid,
  output logic [PAIR_PTR_WIDTH-1:0]   pair_alloc_ptr,
  input  logic [PAIR_PTR_WIDTH-1:0]   pair_release_ptr,

  // status
  output logic                        idle
);

  localparam int OFFSET_WIDTH = 6;
  localparam int CHUNK_BYTES = 2 * SECTOR_BYTES;
  localparam int TAIL_BYTES = 7;

  // Stage register
  logic                  stage_valid;
  logic [9:0]            stage_index;
  logic [LANES-1:0]      stage_head;
  logic [LANES-1:0]      stage_tail;
  logic [LANES-1:0]      stage_new;
  logic                  stage_opens;
  logic                  stage_closes;
  logic                  stage_empty;
  logic [PAGE_WIDTH-1:0] stage_ppn;
  logic                  stage_own_fault;
  logic                  stage_own_writable;
  logic                  stage_other_fault;
  logic                  stage_other_writable;
  logic                  stage_marked;

  logic stage_load;
  logic advance;

  assign item_ready = ~stage_valid | advance;
  assign stage_load = item_valid & item_ready;
  assign descriptor_taken = stage_load & item_opens;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_marked <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~advance);
      stage_marked <= (stage_marked & ~stage_load) | flush_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_index <= item_index;
      stage_head <= item_head_lanes;
      stage_tail <= item_tail_lanes;
      stage_new <= item_new_lanes;
      stage_opens <= item_opens;
      stage_closes <= item_closes;
      stage_empty <= item_empty;
      stage_ppn <= item_ppn;
      stage_own_fault <= item_own_fault;
      stage_own_writable <= item_own_writable;
      stage_other_fault <= item_other_fault;
      stage_other_writable <= item_other_writable;
    end
  end

  // Descriptor of the instruction in the stage
  // The coalescer keeps the split registers until the first chunk of their instruction has
  // arrived here, so we copy the lane data from them at that moment.
  logic [OFFSET_WIDTH-1:0] desc_offset [LANES];
  logic [LANES-1:0]        desc_crosses;
  logic [LANES-1:0]        desc_needs;
  logic [LANES-1:0]        desc_active;
  logic [2:0]              desc_size;
  logic                    desc_store;
  logic [TAG_WIDTH-1:0]    desc_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_needs <= '0;
    end else if (descriptor_taken) begin
      desc_needs <= split_needs;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_taken) begin
      for (int j = 0; j < LANES; j++) begin
        desc_offset[j] <= split_offset[j*OFFSET_WIDTH +: OFFSET_WIDTH];
      end
      desc_crosses <= split_crosses;
      desc_active <= split_active;
      desc_size <= split_size;
      desc_store <= split_store;
      desc_tag <= split_tag;
    end
  end

  // Lane ends
  logic [OFFSET_WIDTH-1:0] desc_end [LANES];
  logic [LANES-1:0]        start_odd;
  logic [LANES-1:0]        end_odd;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      desc_end[j] = desc_offset[j] + OFFSET_WIDTH'(desc_size);
      start_odd[j] = desc_offset[j][OFFSET_WIDTH-1];
      end_odd[j] = desc_end[j][OFFSET_WIDTH-1];
    end
  end

  // Lane table
  logic [SLOT_WIDTH-1:0] slot_first [LANES];
  logic [SLOT_WIDTH-1:0] slot_last [LANES];
  logic [4:0]            lane_offset [LANES];
  logic [LANES-1:0]      lane_fault;
  logic [LANES-1:0]      done_head;
  logic [LANES-1:0]      done_tail;

  // Fault decision
  // A lane is decided at the first chunk that serves it, from both of its pages. A lane that
  // crosses the page boundary has its other page on the side of the boundary that this chunk
  // touches.
  logic             own_bad;
  logic             other_bad;
  logic             page_end;
  logic             page_start;
  logic [LANES-1:0] cross_page;
  logic [LANES-1:0] decided_fault;
  logic [LANES-1:0] fault;
  logic [LANES-1:0] take_head;
  logic [LANES-1:0] take_tail;

  assign own_bad = stage_own_fault | (desc_store & ~stage_own_writable);
  assign other_bad = stage_other_fault | (desc_store & ~stage_other_writable);
  assign page_end = &stage_index;
  assign page_start = ~|stage_index;
  assign cross_page = desc_crosses & ((stage_head & {LANES{page_end}}) | (stage_tail & {LANES{page_start}}));
  assign decided_fault = {LANES{own_bad}} | (cross_page & {LANES{other_bad}});
  assign fault = (stage_new & decided_fault) | (~stage_new & lane_fault);
  assign take_head = stage_head & ~fault;
  assign take_tail = stage_tail & ~fault;

  // Lane masks
  logic [LANES-1:0] even_lanes;
  logic [LANES-1:0] odd_lanes;

  assign even_lanes = (take_head & ~start_odd) | take_tail;
  assign odd_lanes = take_head & (start_odd | desc_crosses | end_odd);

  // Byte masks
  // Every lane of an instruction has the same length, so a byte is taken when a taken lane starts
  // at it or at most length minus one bytes below it. We mark where the taken lanes start, with
  // tail lanes starting up to seven bytes before the chunk, and widen the marks once by the length.
  localparam int TOP = CHUNK_BYTES + TAIL_BYTES - 1;

  logic [TOP:0]           starts;
  logic [TOP:1]           width_two;
  logic [TOP:TAIL_BYTES-4] width_four;
  logic [CHUNK_BYTES-1:0] chunk_mask;

  always_comb begin
    starts = '0;
    for (int j = 0; j < LANES; j++) begin
      logic [7:0] head_high;
      logic       tail_start;
      logic [7:0] low;

      head_high = {7'b0, take_head[j]} << desc_offset[j][5:3];
      tail_start = take_tail[j] & (&desc_offset[j][5:3]);
      low = 8'b1 << desc_offset[j][2:0];
      for (int p = 0; p < CHUNK_BYTES; p++) begin
        starts[p+TAIL_BYTES] = starts[p+TAIL_BYTES] | (head_high[p/8] & low[p%8]);
      end
      for (int p = 0; p < TAIL_BYTES; p++) begin
        starts[p] = starts[p] | (tail_start & low[p+1]);
      end
    end
  end

  assign width_two = starts[TOP:1] | starts[TOP-1:0];
  assign width_four = width_two[TOP:TAIL_BYTES-4] | width_two[TOP-2:TAIL_BYTES-6];

  always_comb begin
    case (desc_size)
      3'd0: chunk_mask = starts[TOP:TAIL_BYTES];
      3'd1: chunk_mask = width_two[TOP:TAIL_BYTES];
      3'd2: chunk_mask = width_two[TOP:TAIL_BYTES] | width_two[TOP-1:TAIL_BYTES-1];
      3'd3: chunk_mask = width_four[TOP:TAIL_BYTES];
      3'd4: chunk_mask = width_four[TOP:TAIL_BYTES] | width_four[TOP-1:TAIL_BYTES-1];
      3'd5: chunk_mask = width_four[TOP:TAIL_BYTES] | width_four[TOP-2:TAIL_BYTES-2];
      3'd6: chunk_mask = width_four[TOP:TAIL_BYTES] | width_four[TOP-3:TAIL_BYTES-3];
      default: chunk_mask = width_four[TOP:TAIL_BYTES] | width_four[TOP-4:TAIL_BYTES-4];
    endcase
  end

  // Requests
  logic even_valid;
  logic odd_valid;
  logic has_request;
  logic store_close;
  logic empty_close;
  logic use_pair;

  assign even_valid = |even_lanes;
  assign odd_valid = |odd_lanes;
  assign has_request = even_valid | odd_valid;
  assign store_close = desc_store & stage_closes;
  assign empty_close = store_close & ~has_request;
  assign use_pair = ~desc_store & has_request;

  // Instruction contexts
  logic                      cur_valid;
  logic                      cur_coalesced;
  logic [INSTR_ID_WIDTH-1:0] cur_id;
  logic                      cur_store;
  logic [LANES-1:0]          cur_active;
  logic [LANES-1:0]          cur_needs;
  logic [GROUPS-1:0]         cur_written;
  logic [PAIR_PTR_WIDTH-1:0] cur_end_pair;
  logic [GROUPS-1:0]         cur_direct;
  logic                      old_valid;
  logic [INSTR_ID_WIDTH-1:0] old_id;
  logic                      old_store;
  logic [LANES-1:0]          old_active;
  logic [LANES-1:0]          old_needs;
  logic [GROUPS-1:0]         old_written;
  logic [PAIR_PTR_WIDTH-1:0] old_end_pair;
  logic [GROUPS-1:0]         old_direct;

  // Stalls
  // A chunk of the newer instruction may not touch a lane group that the older one has not yet
  // written, because the lane table holds one entry per lane. The ring and queue checks do not
  // wait for the fault decision, to keep the stall off the request path.
  logic [PAIR_PTR_WIDTH-1:0] alloc_ptr;
  logic [GROUPS-1:0]         touched;
  logic [GROUPS-1:0]         blocking;
  logic                      alloc_block;
  logic                      conflict;
  logic                      ring_full;
  logic                      ring_block;
  logic                      queue_block;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      touched[g] = |(stage_head[g*LANES_PER_GROUP +: LANES_PER_GROUP] | stage_tail[g*LANES_PER_GROUP +: LANES_PER_GROUP]);
    end
  end

  assign alloc_block = stage_opens & (iq_full | iq_alloc_valid | (cur_valid & old_valid));
  assign blocking = stage_opens ? ({GROUPS{cur_valid}} & ~cur_written) : ({GROUPS{old_valid}} & ~old_written);
  assign conflict = |(touched & blocking);
  assign ring_full = (alloc_ptr[PAIR_WIDTH-1:0] == pair_release_ptr[PAIR_WIDTH-1:0]) & (alloc_ptr[PAIR_WIDTH] != pair_release_ptr[PAIR_WIDTH]);
  assign ring_block = ring_full & ~desc_store & ~stage_empty;
  assign queue_block = ~entry_ready & (desc_store | ~stage_empty);
  assign advance = stage_valid & ~(alloc_block | conflict | ring_block | queue_block);

  // Entry
  assign entry_valid = advance & (has_request | empty_close);
  assign entry_even_valid = even_valid | empty_close;
  assign entry_odd_valid = odd_valid;
  assign entry_base = empty_close ? '0 : {stage_ppn, stage_index};
  assign entry_even_mask = chunk_mask[SECTOR_BYTES-1:0];
  assign entry_odd_mask = chunk_mask[CHUNK_BYTES-1:SECTOR_BYTES];
  assign entry_even_lanes = even_lanes;
  assign entry_odd_lanes = odd_lanes;
  assign entry_slot = desc_store ? desc_tag : alloc_ptr[PAIR_WIDTH-1:0];
  assign entry_store = desc_store;
  assign entry_last = store_close;
  assign entry_id = stage_opens ? iq_tail_id : cur_id;
  assign entry_marked = stage_marked | flush_apply;

  // Pair ring
  logic [PAIR_PTR_WIDTH-1:0] alloc_ptr_next;

  assign alloc_ptr_next = alloc_ptr + PAIR_PTR_WIDTH'(advance & use_pair);

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      pair_alloc_valid <= 1'b0;
      pair_alloc_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_ptr_next;
      pair_alloc_valid <= advance & use_pair;
      pair_alloc_ptr <= alloc_ptr;
    end
  end

  // Group writer
  // The older context has every chunk behind it, so all its groups are ready. The newer one's
  // group is ready when each lane that has needs has been served in all of its chunks, or has
  // faulted in the first of them.
  // In a cycle with no ready group, a load group that has gained complete lanes since its last
  // write is written in part, with the complete lanes flagged. The engine then reads the sectors
  // of those lanes while the group waits for its other lanes, so that at most one or two passes
  // remain when the last sector arrives.
  logic [LANES-1:0]  lane_complete;
  logic [LANES-1:0]  lane_sent;
  logic [LANES-1:0]  lane_pending;
  logic [GROUPS-1:0] cur_ready;
  logic [GROUPS-1:0] cur_pending;
  logic              old_left;
  logic [GROUPS-1:0] ready_candidates;
  logic [GROUPS-1:0] partial_candidates;
  logic [GROUPS-1:0] candidates;
  logic              write;
  logic              write_old;
  logic              write_final;
  logic [2:0]        group;

  assign lane_complete = ~desc_needs | (done_head & (done_tail | ~desc_crosses)) | (lane_fault & (done_head | done_tail));
  assign lane_pending = desc_needs & lane_complete & ~lane_sent;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      cur_ready[g] = cur_coalesced | (&lane_complete[g*LANES_PER_GROUP +: LANES_PER_GROUP]);
      cur_pending[g] = |lane_pending[g*LANES_PER_GROUP +: LANES_PER_GROUP];
    end
  end

  // Groups that have gone straight to the engine are written to the lane map after the others.
  // The writer takes the lowest group and the direct path the highest, so that the two differ
  // whenever two groups are waiting, without one choice waiting for the other.
  logic [GROUPS-1:0] direct_grant;
  logic [GROUPS-1:0] delivered;
  logic [GROUPS-1:0] undelivered;

  assign old_left = old_valid & ~&old_written;
  assign ready_candidates = old_left ? ~old_written : ({GROUPS{cur_valid}} & cur_ready & ~cur_written);
  assign delivered = old_left ? old_direct : cur_direct;
  assign undelivered = ready_candidates & ~delivered;
  assign partial_candidates = {GROUPS{cur_valid & ~cur_coalesced & ~cur_store}} & cur_pending & ~cur_ready & ~cur_written;
  assign write_final = |ready_candidates;
  assign candidates = |undelivered ? undelivered : write_final ? ready_candidates : partial_candidates;
  assign write = |candidates;
  assign write_old = old_left;

  always_comb begin
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (candidates[g]) begin
        group = 3'(g);
      end
    end
  end

  // Last chunk
  // A group that is the only user of one of the chunk's sectors can be the only one waiting for
  // it, so the direct path takes it first.
  logic [LANES-1:0]      last_whole;
  logic [GROUPS-1:0]     last_solo;
  logic [PAIR_WIDTH-1:0] last_pair;
  logic [GROUPS-1:0]     even_users;
  logic [GROUPS-1:0]     odd_users;
  logic [GROUPS-1:0]     solo;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      even_users[g] = |even_lanes[g*LANES_PER_GROUP +: LANES_PER_GROUP];
      odd_users[g] = |odd_lanes[g*LANES_PER_GROUP +: LANES_PER_GROUP];
    end
  end

  assign solo = ((even_users & (even_users - 1'b1)) == '0 ? even_users : '0)
                | ((odd_users & (odd_users - 1'b1)) == '0 ? odd_users : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_whole <= '0;
      last_solo <= '0;
    end else begin
      last_whole <= {LANES{advance}} & stage_head & ~desc_crosses;
      last_solo <= {GROUPS{advance}} & solo;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_pair <= alloc_ptr[PAIR_WIDTH-1:0];
    end
  end

  // Direct path
  // Every live lane of the group was served whole by the last chunk, so its slots are the two of
  // that chunk's pair and its short form is the pair, each lane's chunk offset and its live bit.
  logic [LANES-1:0]          lane_settled;
  logic [GROUPS-1:0]         direct_candidates;
  logic [GROUPS-1:0]         direct_first;
  logic [2:0]                direct_group;

  assign lane_settled = last_whole | ~cur_needs | lane_fault;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      direct_candidates[g] = cur_valid & ~cur_store & cur_ready[g] & ~cur_written[g]
                             & (|last_whole[g*LANES_PER_GROUP +: LANES_PER_GROUP])
                             & (&lane_settled[g*LANES_PER_GROUP +: LANES_PER_GROUP]);
    end
  end

  assign direct_first = |(direct_candidates & last_solo) ? direct_candidates & last_solo : direct_candidates;

  always_comb begin
    direct_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (direct_first[g]) begin
        direct_group = 3'(g);
      end
    end
  end

  assign direct_grant = GROUPS'(|direct_candidates) << direct_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      lm_direct_valid <= 1'b0;
    end else begin
      lm_direct_valid <= |direct_candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (|direct_candidates) begin
      lm_direct_addr <= {cur_id, direct_group};
      lm_direct_pair <= last_pair;
      for (int k = 0; k < LANES_PER_GROUP; k++) begin
        lm_direct_offset[6*k +: 6] <= {slot_first[{direct_group, 2'(k)}][0], lane_offset[{direct_group, 2'(k)}]};
        lm_direct_live[k] <= cur_needs[{direct_group, 2'(k)}] & ~lane_fault[{direct_group, 2'(k)}];
      end
    end
  end

  // Group entries
  logic [INSTR_ID_WIDTH-1:0]  write_id;
  logic                       write_store;
  logic [LANES-1:0]           write_active;
  logic [LANES-1:0]           write_needs;
  lane_entry_t                group_entry [LANES_PER_GROUP];
  logic [LANES_PER_GROUP-1:0] group_fault;

  assign write_id = write_old ? old_id : cur_id;
  assign write_store = write_old ? old_store : cur_store;
  assign write_active = write_old ? old_active : cur_active;
  assign write_needs = write_old ? old_needs : cur_needs;

  lane_entry_t lane_entry [LANES];
  logic [LANES-1:0] lane_faulted;
  logic [LANES-1:0] lane_kept;

  assign lane_faulted = (write_active & ~write_needs) | (write_needs & lane_fault);
  assign lane_kept = write_needs & ~lane_fault;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_entry_t entry;

      entry = '0;
      entry.fault = lane_faulted[j];
      entry.active = write_active[j];
      if (lane_kept[j]) begin
        entry.offset = lane_offset[j];
        entry.slot_last = slot_last[j];
        entry.slot_first = slot_first[j];
      end
      lane_entry[j] = entry;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES_PER_GROUP; k++) begin
      group_entry[k] = lane_entry[{group, 2'(k)}];
      group_fault[k] = lane_faulted[{group, 2'(k)}];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iq_group_valid <= 1'b0;
      lm_write_valid <= 1'b0;
    end else begin
      iq_group_valid <= write & write_final;
      lm_write_valid <= write & ~write_store;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      iq_group_id <= write_id;
      iq_group_index <= group;
      iq_group_fault <= group_fault;
      lm_write_addr <= {write_id, group};
      lm_write_data <= {group_entry[3], group_entry[2], group_entry[1], group_entry[0]};
      lm_write_lanes <= write_final ? '1 : lane_complete[{group, 2'b00} +: LANES_PER_GROUP];
    end
  end

  // Lane table updates
  // A group's lanes are released to the next instruction only by its full write.
  // A faulted lane is complete at the first chunk that serves it, so its group can be written
  // before the lane's other chunk. That chunk must not mark the lane again, or the mark would
  // outlive the write and reach the next instruction.
  logic [LANES-1:0] cleared;
  logic [LANES-1:0] sent;
  logic [LANES-1:0] marking;

  assign marking = {LANES{advance}} & (stage_new | ~lane_fault);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      cleared[j] = write & write_final & (group == 3'(j / LANES_PER_GROUP));
      sent[j] = write & ~write_final & (group == 3'(j / LANES_PER_GROUP)) & lane_complete[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_head <= '0;
      done_tail <= '0;
      lane_sent <= '0;
    end else begin
      done_head <= (done_head & ~cleared) | (marking & stage_head);
      done_tail <= (done_tail & ~cleared) | (marking & stage_tail);
      lane_sent <= (lane_sent & ~cleared) | sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (advance & stage_head[j]) begin
        slot_first[j] <= {alloc_ptr[PAIR_WIDTH-1:0], start_odd[j]};
        lane_offset[j] <= desc_offset[j][4:0];
      end

      if (advance & stage_tail[j]) begin
        slot_last[j] <= {alloc_ptr[PAIR_WIDTH-1:0], 1'b0};
      end else if (advance & stage_head[j] & ~desc_crosses[j]) begin
        slot_last[j] <= {alloc_ptr[PAIR_WIDTH-1:0], end_odd[j]};
      end

      if (advance & stage_new[j]) begin
        lane_fault[j] <= decided_fault[j];
      end
    end
  end

  // Context updates
  logic              open_new;
  logic              old_final;
  logic              cur_final;
  logic              move;
  logic [GROUPS-1:0] write_bit;
  logic [GROUPS-1:0] cur_written_update;
  logic [GROUPS-1:0] old_written_update;

  assign open_new = advance & stage_opens;
  assign old_final = old_valid & (&old_written);
  assign cur_final = ~old_valid & cur_valid & cur_coalesced & (&cur_written);
  assign move = open_new & cur_valid & ~cur_final;
  assign write_bit = GROUPS'(write & write_final) << group;
  assign cur_written_update = cur_written | (write_old ? '0 : write_bit);
  assign old_written_update = old_written | (write_old ? write_bit : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid <= 1'b0;
      old_valid <= 1'b0;
    end else begin
      if (open_new) begin
        cur_valid <= 1'b1;
      end else if (cur_final) begin
        cur_valid <= 1'b0;
      end

      if (move) begin
        old_valid <= 1'b1;
      end else if (old_final) begin
        old_valid <= 1'b0;
      end
    end
  end

  // Groups without an active lane carry nothing, so they count as written from the start.
  logic [GROUPS-1:0] desc_idle_groups;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      desc_idle_groups[g] = ~|desc_active[g*LANES_PER_GROUP +: LANES_PER_GROUP];
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      cur_id <= iq_tail_id;
      cur_store <= desc_store;
      cur_active <= desc_active;
      cur_needs <= desc_needs;
      cur_written <= desc_idle_groups;
      cur_direct <= '0;
      cur_coalesced <= stage_closes;
    end else begin
      cur_written <= cur_written_update;
      cur_direct <= cur_direct | direct_grant;
      if (advance & stage_closes) begin
        cur_coalesced <= 1'b1;
      end
    end

    if (advance & stage_closes) begin
      cur_end_pair <= alloc_ptr_next;
    end

    if (move) begin
      old_id <= cur_id;
      old_store <= cur_store;
      old_active <= cur_active;
      old_needs <= cur_needs;
      old_written <= cur_written_update;
      old_direct <= cur_direct | direct_grant;
      old_end_pair <= cur_end_pair;
    end else begin
      old_written <= old_written_update;
    end
  end

  // Instruction queue
  always_ff @(posedge clk) begin
    if (reset) begin
      iq_alloc_valid <= 1'b0;
      iq_final_valid <= 1'b0;
    end else begin
      iq_alloc_valid <= open_new;
      iq_final_valid <= old_final | cur_final;
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      iq_alloc_tag <= desc_tag;
      iq_alloc_store <= desc_store;
      iq_alloc_size <= desc_size;
      iq_alloc_active <= desc_active;
      iq_alloc_first_pair <= alloc_ptr;
    end

    if (old_final | cur_final) begin
      iq_final_id <= old_final ? old_id : cur_id;
      iq_final_end_pair <= old_final ? old_end_pair : cur_end_pair;
    end
  end

  assign marked = stage_valid & stage_marked;
  assign idle = ~stage_valid & ~cur_valid & ~old_valid;

endmodule
