// Writeback engine: chooses the staging reads (passes) and orders the writeback beats.
// Two contexts hold the lane sectors of the oldest load that still has passes to issue and of the
// load after it, each sector with its slot and a pending or ready state, and returns are compared
// against both every cycle. A context loads a group from the lane map once the front has written
// it, taking the sectors that arrived earlier from the staging arrived bits, and also takes the
// front's partial writes lane by lane and a second group a cycle from the front's direct path.
// Each cycle one pass reads up to two ready sectors of the lowest group with work from two banks
// into that group's assembly register, and complete beats of the head instruction then go to the
// writeback port, lowest group first.
module dcu_writeback_engine
  import dcu_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int ADDR_WIDTH = 7,
  localparam int LOOKUPS = 2 * LANES_PER_GROUP
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic [1:0]                     return_valid,
  input  logic [2*SLOT_WIDTH-1:0]        return_slot,

  input  logic                           iq_group_valid,
  input  logic [INSTR_ID_WIDTH-1:0]      iq_group_id,
  input  logic [2:0]                     iq_group_index,

  input  logic                           lm_write_valid,
  input  logic [6:0]                     lm_write_addr,
  input  logic [LANES_PER_GROUP-1:0]     lm_write_lanes,
  input  logic                           lm_direct_valid,
  input  logic [6:0]                     lm_direct_addr,
  input  logic [PAIR_WIDTH-1:0]          lm_direct_pair,
  input  logic [LANES_PER_GROUP*6-1:0]   lm_direct_offset,
  input  logic [LANES_PER_GROUP-1:0]     lm_direct_live,

  output logic [INSTR_ID_WIDTH-1:0]      peek_id,
  output logic                           peek_take,
  input  logic                           peek_valid,
  input  logic                           peek_store,
  input  logic [2:0]                     peek_size,
  input  logic [GROUPS-1:0]              peek_groups,
  input  logic [GROUPS-1:0]              peek_written,

  output logic                           retire,
  input  logic [1:0]                     view_valid,
  input  logic [1:0][INSTR_ID_WIDTH-1:0] view_id,
  input  logic [1:0][TAG_WIDTH-1:0]      view_tag,
  input  logic [1:0]                     view_store,
  input  logic [1:0]                     view_final,
  input  logic [1:0][GROUPS-1:0]         view_beats,
  input  logic [1:0][GROUPS-1:0]         view_zero,
  input  logic [1:0][LANES-1:0]          view_fault,

  output logic                           lane_read_enable,
  output logic [6:0]                     lane_read_addr,
  output logic                           lane_capture_write,
  input  logic [LANES_PER_GROUP*32-1:0]  lane_read_data,

  output logic [LOOKUPS*SLOT_WIDTH-1:0]  lookup_slot,
  input  logic [LOOKUPS-1:0]             lookup_arrived,

  output logic [BANKS-1:0]               read_enable,
  output logic [BANKS*ADDR_WIDTH-1:0]    read_addr,

  output logic                           pass_valid,
  output logic [2:0]                     pass_group,
  output logic                           pass_first,
  output logic [BANKS-1:0]               pass_bank_x,
  output logic [BANKS-1:0]               pass_bank_y,
  output logic [2:0]                     pass_size,
  output logic [LANES_PER_GROUP*5-1:0]   pass_offset,
  output logic [LANES_PER_GROUP-1:0]     pass_first_served,
  output logic [LANES_PER_GROUP-1:0]     pass_first_from_y,
  output logic [LANES_PER_GROUP-1:0]     pass_second_served,
  output logic [LANES_PER_GROUP-1:0]     pass_second_from_y,

  output logic [GROUPS-1:0]              out_select,
  output logic                           beat_valid,
  output logic [TAG_WIDTH-1:0]           beat_tag,
  output logic [2:0]                     beat_group,
  output logic                           beat_last,
  output logic                           beat_store,
  output logic [LANES-1:0]               beat_fault,
  input  logic                           beat_loaded
);

  localparam int CONTEXTS = 2;
  localparam int ENTRIES = 2 * LANES;
  localparam int GROUP_ENTRIES = 2 * LANES_PER_GROUP;
  localparam int SAME_PAIRS = GROUP_ENTRIES * (GROUP_ENTRIES - 1) / 2;

  // Entry e of a context is sector e[0] (first or last) of lane e/2, so a
  // group's eight entries are contiguous.
  function automatic int pair_index(int low, int high);
    return low * (2 * GROUP_ENTRIES - low - 1) / 2 + high - low - 1;
  endfunction

  function automatic logic [7:0] lowest_one(logic [7:0] request);
    logic [7:0] grant;
    logic seen;
    grant = '0;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      grant[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
    return grant;
  endfunction

  function automatic logic [2:0] encode(logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{one_hot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // Context state
  logic [CONTEXTS-1:0]                                   context_valid_q;
  logic [CONTEXTS-1:0][INSTR_ID_WIDTH-1:0]               context_id_q;
  logic [CONTEXTS-1:0][2:0]                              context_size_q;
  logic [CONTEXTS-1:0][GROUPS-1:0]                       need_q;
  logic [CONTEXTS-1:0][GROUPS-1:0]                       written_q;
  logic [CONTEXTS-1:0][GROUPS-1:0]                       requested_q;
  logic [CONTEXTS-1:0][GROUPS-1:0]                       loaded_q;
  logic [CONTEXTS-1:0][GROUPS-1:0]                       started_q;
  logic [CONTEXTS-1:0][GROUPS-1:0]                       finished_q;
  logic [CONTEXTS-1:0][LANES-1:0]                        present_q;
  logic [CONTEXTS-1:0][ENTRIES-1:0]                      pending_q;
  logic [CONTEXTS-1:0][ENTRIES-1:0]                      ready_q;
  logic [CONTEXTS-1:0][ENTRIES-1:0][SLOT_WIDTH-1:0]      slot_q;
  logic [CONTEXTS-1:0][LANES-1:0][4:0]                   offset_q;
  logic [CONTEXTS-1:0][GROUPS-1:0][SAME_PAIRS-1:0]       same_q;
  logic                                                  current_q;
  logic [INSTR_ID_WIDTH-1:0]                             next_id_q;

  // Assembly register state
  logic [GROUPS-1:0]                       busy_q;
  logic [GROUPS-1:0]                       complete_q;
  logic [GROUPS-1:0][INSTR_ID_WIDTH-1:0]   owner_q;
  logic [2:0]                              complete_valid_q;
  logic [2:0][2:0]                         complete_group_q;

  // Beat state
  logic [GROUPS-1:0]  sent_q;
  logic               candidate_valid_q;
  logic [2:0]         candidate_group_q;
  logic               candidate_last_q;
  logic               candidate_zero_q;

  // Load pipeline
  logic               load1_valid_q;
  logic               load1_context_q;
  logic [2:0]         load1_group_q;
  logic               load2_valid_q;
  logic               load2_context_q;
  logic [2:0]         load2_group_q;
  logic [LANES_PER_GROUP-1:0] load2_lanes_q;

  // Return match
  function automatic logic returned(logic [SLOT_WIDTH-1:0] slot);
    return (return_valid[0] && slot == return_slot[SLOT_WIDTH-1:0])
        || (return_valid[1] && slot == return_slot[2*SLOT_WIDTH-1:SLOT_WIDTH]);
  endfunction

  // Current context
  // A context is done once every group it needs is loaded and no sector is
  // pending or ready. That shows in the cycle after its last pass, and the
  // passes of that cycle already come from the other context.
  logic [CONTEXTS-1:0]                    context_done;
  logic                                   selected;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_done
    assign context_done[c] = context_valid_q[c]
                             && (need_q[c] & ~loaded_q[c]) == '0
                             && (started_q[c] & ~finished_q[c]) == '0
                             && ready_q[c] == '0
                             && pending_q[c] == '0;
  end

  assign selected = current_q ^ context_done[current_q];

  // Pass choice within each group
  // Both contexts choose a pass from their own registers and the selected
  // choice is taken last, so that the done test behind the selection runs
  // beside the choice rather than ahead of it. Each bank offers its lowest
  // ready entry and the two lowest banks with an offer are read. An entry
  // rides with its bank's offer when it holds the same slot, so it is served
  // when its bank is read. A group completes only once all its lanes are
  // loaded. When the last lanes bring no sector, the group is closed as it
  // is loaded (below), and an empty pass carries the completion only if the
  // group's last sectors were read in that same cycle.
  logic [CONTEXTS-1:0][GROUPS-1:0]                            group_work;
  logic [CONTEXTS-1:0][GROUPS-1:0]                            group_completes;
  logic [CONTEXTS-1:0][GROUPS-1:0][BANKS-1:0]                 group_bank_x;
  logic [CONTEXTS-1:0][GROUPS-1:0][BANKS-1:0]                 group_bank_y;
  logic [CONTEXTS-1:0][GROUPS-1:0][BANKS-1:0][ADDR_WIDTH-1:0] group_offer_addr;
  logic [CONTEXTS-1:0][GROUPS-1:0][GROUP_ENTRIES-1:0]         group_served;
  logic [CONTEXTS-1:0][GROUPS-1:0][GROUP_ENTRIES-1:0]         group_from_y;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_choice
    for (genvar g = 0; g < GROUPS; g++) begin : g_choice
      localparam int FIRST = g * GROUP_ENTRIES;

      logic [BANKS-1:0][GROUP_ENTRIES-1:0]       offer;
      logic [GROUP_ENTRIES-1:0]                  offered;
      logic [GROUP_ENTRIES-1:0]                  riding;
      logic [GROUP_ENTRIES-1:0]                  served;
      logic [GROUP_ENTRIES-1:0]                  from_y;
      logic [BANKS-1:0]                          bank_work;
      logic [BANKS-1:0]                          pick_x;
      logic [BANKS-1:0]                          pick_y;
      logic [BANKS-1:0]                          picked;
      logic [BANKS-1:0][ADDR_WIDTH-1:0]          offer_addr;

      // The registers are read in place, with the bank and address cast out
      // of each slot. A named copy of a register would lend its name to the
      // register's flops in the netlist, where equivalence matches flops by name.
      always_comb begin
        offered = '0;
        for (int b = 0; b < BANKS; b++) begin
          logic [GROUP_ENTRIES-1:0] in_bank;
          for (int e = 0; e < GROUP_ENTRIES; e++) begin
            in_bank[e] = ready_q[c][FIRST + e] && 2'(slot_q[c][FIRST + e]) == 2'(b);
          end
          offer[b] = lowest_one(in_bank);
          offered = offered | offer[b];
          bank_work[b] = |in_bank;
        end

        pick_x = 4'(lowest_one({4'b0, bank_work}));
        pick_y = 4'(lowest_one({4'b0, bank_work & ~pick_x}));
        picked = pick_x | pick_y;

        for (int e = 0; e < GROUP_ENTRIES; e++) begin
          logic hit;
          hit = offered[e];
          for (int f = 0; f < GROUP_ENTRIES; f++) begin
            if (f < e) begin
              hit = hit | (offered[f] & same_q[c][g][pair_index(f, e)]);
            end else if (f > e) begin
              hit = hit | (offered[f] & same_q[c][g][pair_index(e, f)]);
            end
          end
          riding[e] = ready_q[c][FIRST + e] & hit;
          served[e] = riding[e] & picked[2'(slot_q[c][FIRST + e])];
          from_y[e] = riding[e] & pick_y[2'(slot_q[c][FIRST + e])];
        end

        // Each bank's address comes straight from its offer, which keeps
        // the bank choice off the path to the macro address pins.
        for (int b = 0; b < BANKS; b++) begin
          logic [GROUP_ENTRIES-1:0] bank_offer;
          bank_offer = offer[b];
          offer_addr[b] = '0;
          for (int e = 0; e < GROUP_ENTRIES; e++) begin
            offer_addr[b] = offer_addr[b] | ({ADDR_WIDTH{bank_offer[e]}} & ADDR_WIDTH'(slot_q[c][FIRST + e] >> 2));
          end
        end
      end

      // Every ready entry is served when each rides with its bank's offer and
      // no bank with work is left out of the pick.
      assign group_completes[c][g] = loaded_q[c][g]
                                     && pending_q[c][FIRST +: GROUP_ENTRIES] == '0
                                     && (ready_q[c][FIRST +: GROUP_ENTRIES] & ~riding) == '0
                                     && (bank_work & ~picked) == '0;
      assign group_work[c][g] = (ready_q[c][FIRST +: GROUP_ENTRIES] != '0
                                 || (loaded_q[c][g] && started_q[c][g] && !finished_q[c][g]
                                     && pending_q[c][FIRST +: GROUP_ENTRIES] == '0))
                                && (started_q[c][g] || !busy_q[g]);
      assign group_bank_x[c][g] = pick_x;
      assign group_bank_y[c][g] = pick_y;
      assign group_offer_addr[c][g] = offer_addr;
      assign group_served[c][g] = served;
      assign group_from_y[c][g] = from_y;
    end
  end

  // Pass across groups
  logic [CONTEXTS-1:0][GROUPS-1:0]             context_grant;
  logic [CONTEXTS-1:0]                         context_pass;
  logic [CONTEXTS-1:0][2:0]                    context_group;
  logic [CONTEXTS-1:0]                         context_first;
  logic [CONTEXTS-1:0][BANKS-1:0]              context_bank_x;
  logic [CONTEXTS-1:0][BANKS-1:0]              context_bank_y;
  logic [CONTEXTS-1:0][GROUP_ENTRIES-1:0]      context_served;
  logic [CONTEXTS-1:0][GROUP_ENTRIES-1:0]      context_from_y;
  logic [CONTEXTS-1:0]                         context_completes;
  logic [CONTEXTS-1:0][LANES_PER_GROUP*5-1:0]  context_offset;
  logic [CONTEXTS-1:0][BANKS*ADDR_WIDTH-1:0]   context_read_addr;
  logic [CONTEXTS-1:0][ENTRIES-1:0]            served_all;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_pass
    logic [GROUPS-1:0]                               work;
    logic [GROUPS-1:0]                               grant;
    logic [GROUPS-1:0]                               completes;
    logic [GROUPS-1:0][BANKS-1:0]                    bank_x;
    logic [GROUPS-1:0][BANKS-1:0]                    bank_y;
    logic [GROUPS-1:0][BANKS-1:0][ADDR_WIDTH-1:0]    group_addr;
    logic [GROUPS-1:0][GROUP_ENTRIES-1:0]            served;
    logic [GROUPS-1:0][GROUP_ENTRIES-1:0]            from_y;
    logic                                            granted_first;
    logic [BANKS-1:0]                                granted_bank_x;
    logic [BANKS-1:0]                                granted_bank_y;
    logic [GROUP_ENTRIES-1:0]                        granted_served;
    logic [GROUP_ENTRIES-1:0]                        granted_from_y;
    logic                                            granted_completes;
    logic [LANES_PER_GROUP*5-1:0]                    granted_offset;
    logic [BANKS*ADDR_WIDTH-1:0]                     granted_addr;
    logic [ENTRIES-1:0]                              served_grant;

    assign work = group_work[c];
    assign completes = group_completes[c];
    assign bank_x = group_bank_x[c];
    assign bank_y = group_bank_y[c];
    assign group_addr = group_offer_addr[c];
    assign served = group_served[c];
    assign from_y = group_from_y[c];

    always_comb begin
      grant = lowest_one(work);
      granted_first = 1'b0;
      granted_bank_x = '0;
      granted_bank_y = '0;
      granted_served = '0;
      granted_from_y = '0;
      granted_completes = 1'b0;
      granted_offset = '0;
      granted_addr = '0;
      for (int g = 0; g < GROUPS; g++) begin
        logic [BANKS-1:0][ADDR_WIDTH-1:0] offer_addr;
        offer_addr = group_addr[g];
        granted_first = granted_first | (grant[g] & ~started_q[c][g]);
        granted_bank_x = granted_bank_x | ({BANKS{grant[g]}} & bank_x[g]);
        granted_bank_y = granted_bank_y | ({BANKS{grant[g]}} & bank_y[g]);
        granted_served = granted_served | ({GROUP_ENTRIES{grant[g]}} & served[g]);
        granted_from_y = granted_from_y | ({GROUP_ENTRIES{grant[g]}} & from_y[g]);
        granted_completes = granted_completes | (grant[g] & completes[g]);
        for (int k = 0; k < LANES_PER_GROUP; k++) begin
          granted_offset[5*k +: 5] = granted_offset[5*k +: 5] | ({5{grant[g]}} & offset_q[c][LANES_PER_GROUP*g + k]);
        end
        for (int b = 0; b < BANKS; b++) begin
          granted_addr[b*ADDR_WIDTH +: ADDR_WIDTH] = granted_addr[b*ADDR_WIDTH +: ADDR_WIDTH]
                                                     | ({ADDR_WIDTH{grant[g]}} & offer_addr[b]);
        end
      end

      for (int e = 0; e < ENTRIES; e++) begin
        logic [GROUP_ENTRIES-1:0] group_served_entries;
        group_served_entries = served[e / GROUP_ENTRIES];
        served_grant[e] = grant[e / GROUP_ENTRIES] & group_served_entries[e % GROUP_ENTRIES];
      end
    end

    assign context_grant[c] = grant;
    assign context_pass[c] = |work;
    assign context_group[c] = encode(grant);
    assign context_first[c] = granted_first;
    assign context_bank_x[c] = granted_bank_x;
    assign context_bank_y[c] = granted_bank_y;
    assign context_served[c] = granted_served;
    assign context_from_y[c] = granted_from_y;
    assign context_completes[c] = granted_completes;
    assign context_offset[c] = granted_offset;
    assign context_read_addr[c] = granted_addr;
    assign served_all[c] = served_grant;
  end

  // Selected pass
  logic [GROUPS-1:0]              group_grant;
  logic [GROUPS-1:0]              current_started;
  logic [GROUP_ENTRIES-1:0]       chosen_served;
  logic [GROUP_ENTRIES-1:0]       chosen_from_y;
  logic                           chosen_completes;

  assign group_grant = context_grant[selected];
  assign current_started = started_q[selected];
  assign chosen_served = context_served[selected];
  assign chosen_from_y = context_from_y[selected];
  assign chosen_completes = context_completes[selected];

  assign pass_valid = context_pass[selected];
  assign pass_group = context_group[selected];
  assign pass_first = context_first[selected];
  assign pass_bank_x = context_bank_x[selected];
  assign pass_bank_y = context_bank_y[selected];
  assign pass_offset = context_offset[selected];
  assign read_addr = context_read_addr[selected];
  assign read_enable = pass_bank_x | pass_bank_y;
  assign pass_size = context_size_q[selected];

  for (genvar k = 0; k < LANES_PER_GROUP; k++) begin : g_pass_lane
    assign pass_first_served[k] = chosen_served[2*k];
    assign pass_first_from_y[k] = chosen_from_y[2*k];
    assign pass_second_served[k] = chosen_served[2*k + 1];
    assign pass_second_from_y[k] = chosen_from_y[2*k + 1];
  end

  // Context assignment
  // Stores and loads without an active lane need no context and are passed over.
  logic               assign_target;
  logic               assign_now;
  logic               peek_skip;
  logic [GROUPS-1:0]  group_event;
  logic [GROUPS-1:0]  assign_written;

  assign peek_id = next_id_q;
  assign assign_target = context_valid_q[current_q] ? ~current_q : current_q;
  assign peek_skip = peek_valid && (peek_store || peek_groups == '0);
  assign assign_now = peek_valid && !peek_skip && !context_valid_q[assign_target];
  assign peek_take = peek_skip || assign_now;
  assign group_event = iq_group_valid ? GROUPS'(1) << iq_group_index : '0;
  assign assign_written = peek_written | (iq_group_id == peek_id ? group_event : '0);

  // Context loader
  logic [CONTEXTS-1:0][GROUPS-1:0]  load_want;
  logic                             load_context;
  logic [GROUPS-1:0]                load_grant;
  logic                             load_request;
  logic [2:0]                       load_group;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      load_want[c] = context_valid_q[c] ? written_q[c] & need_q[c] & ~requested_q[c] : '0;
    end
    load_context = load_want[selected] != '0 ? selected : ~selected;
    load_grant = lowest_one(load_want[load_context]);
    load_request = |load_grant;
    load_group = encode(load_grant);
  end

  assign lane_read_enable = load_request;
  assign lane_read_addr = {context_id_q[load_context], load_group};

  // Group written for an instruction that holds a context
  // The lane map's read register takes the front's write in the same edge,
  // so the group is loaded one cycle after its write rather than three. A
  // read in flight to that register is displaced and issued again. Only a
  // full write counts as the group's load request.
  logic [INSTR_ID_WIDTH-1:0]  write_id;
  logic [2:0]                 write_group;
  logic                       write_full;
  logic [GROUPS-1:0]          write_event;
  logic [CONTEXTS-1:0]        snoop_hit;
  logic                       snoop;
  logic                       snoop_context;
  logic                       displaced;

  assign write_id = lm_write_addr[6:3];
  assign write_group = lm_write_addr[2:0];
  assign write_full = &lm_write_lanes;
  assign write_event = lm_write_valid && write_full ? GROUPS'(1) << write_group : '0;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [GROUPS-1:0] need;
      need = need_q[c];
      snoop_hit[c] = lm_write_valid
                     && ((context_valid_q[c] && context_id_q[c] == write_id && need[write_group])
                         || (assign_now && assign_target == c[0] && peek_id == write_id && peek_groups[write_group]));
    end
  end

  assign snoop = |snoop_hit;
  assign snoop_context = snoop_hit[1];
  assign displaced = snoop & load1_valid_q;
  assign lane_capture_write = snoop;

  always_ff @(posedge clk) begin
    if (reset) begin
      load1_valid_q <= 1'b0;
      load2_valid_q <= 1'b0;
    end else begin
      load1_valid_q <= load_request;
      load2_valid_q <= load1_valid_q | snoop;
    end
    load1_context_q <= load_context;
    load1_group_q <= load_group;
    load2_context_q <= snoop ? snoop_context : load1_context_q;
    load2_group_q <= snoop ? write_group : load1_group_q;
    load2_lanes_q <= snoop ? lm_write_lanes : '1;
  end

  // Group arriving from the lane map
  // Sectors that arrived before the group was loaded are found in the
  // arrived bits, and those written in this cycle by the return compare.
  lane_entry_t [LANES_PER_GROUP-1:0]              arriving_lane;
  logic [2:0]                                     arriving_size;
  logic [GROUP_ENTRIES-1:0][SLOT_WIDTH-1:0]       arriving_slot;
  logic [GROUP_ENTRIES-1:0]                       arriving_live;
  logic [GROUP_ENTRIES-1:0]                       arriving_pending;
  logic [GROUP_ENTRIES-1:0]                       arriving_ready;
  logic [SAME_PAIRS-1:0]                          arriving_same;

  // Every write of a group carries the lanes of its earlier writes again, so
  // slots, offsets and shared slots are rewritten whole, and only the sector
  // states of lanes that an earlier write brought are kept.
  logic [LANES-1:0]                               arriving_context_present;
  logic [LANES_PER_GROUP-1:0]                     arriving_new;
  logic [LANES_PER_GROUP-1:0]                     arriving_present;
  logic [GROUP_ENTRIES-1:0]                       arriving_entry_new;

  assign arriving_lane = lane_read_data;
  assign arriving_size = context_size_q[load2_context_q];
  assign arriving_context_present = present_q[load2_context_q];
  assign arriving_present = arriving_context_present[{load2_group_q, 2'b00} +: LANES_PER_GROUP];
  assign arriving_new = load2_lanes_q & ~arriving_present;

  for (genvar e = 0; e < GROUP_ENTRIES; e++) begin : g_arriving_new
    assign arriving_entry_new[e] = arriving_new[e / 2];
  end

  always_comb begin
    for (int k = 0; k < LANES_PER_GROUP; k++) begin
      logic live;
      logic crossing;
      live = arriving_lane[k].active & ~arriving_lane[k].fault;
      crossing = {1'b0, arriving_lane[k].offset} + {3'b0, arriving_size} >= 6'd32;
      arriving_slot[2*k] = arriving_lane[k].slot_first;
      arriving_slot[2*k + 1] = arriving_lane[k].slot_last;
      arriving_live[2*k] = live;
      arriving_live[2*k + 1] = live & crossing;
    end
  end

  always_comb begin
    for (int e = 0; e < GROUP_ENTRIES; e++) begin
      logic arrived;
      arrived = lookup_arrived[e] | returned(arriving_slot[e]);
      arriving_pending[e] = arriving_live[e] & ~arrived;
      arriving_ready[e] = arriving_live[e] & arrived;
    end

    for (int f = 0; f < GROUP_ENTRIES; f++) begin
      for (int e = f + 1; e < GROUP_ENTRIES; e++) begin
        arriving_same[pair_index(f, e)] = arriving_slot[f] == arriving_slot[e];
      end
    end
  end

  assign lookup_slot = arriving_slot;

  // Group closed by its final write
  // A final write whose new lanes are all faulted or inactive brings no sector. Once the group's
  // other sectors are served, it completes here, four cycles sooner than an empty pass would.
  // If a pass of the group is still in the crossbar, the completion rides with the youngest one,
  // so that the beat never leaves ahead of that pass's bytes.
  logic [1:0]          flight_q;
  logic [ENTRIES-1:0]  closing_context_pending;
  logic [ENTRIES-1:0]  closing_context_ready;
  logic [GROUPS-1:0]   closing_context_started;
  logic [GROUPS-1:0]   closing_context_finished;
  logic [GROUPS-1:0]   closing_group;
  logic                closing;
  logic [1:0]          closing_flight;
  logic                closing_now;
  logic [1:0]          closing_attach;

  assign closing_context_pending = pending_q[load2_context_q];
  assign closing_context_ready = ready_q[load2_context_q];
  assign closing_context_started = started_q[load2_context_q];
  assign closing_context_finished = finished_q[load2_context_q];
  assign closing_group = GROUPS'(1) << load2_group_q;
  assign closing = load2_valid_q
                   && &load2_lanes_q
                   && (arriving_live & arriving_entry_new) == '0
                   && (closing_context_started & ~closing_context_finished & closing_group) != '0
                   && closing_context_pending[{load2_group_q, 3'b000} +: GROUP_ENTRIES] == '0
                   && closing_context_ready[{load2_group_q, 3'b000} +: GROUP_ENTRIES] == '0;

  for (genvar k = 0; k < 2; k++) begin : g_closing_flight
    assign closing_flight[k] = flight_q[k] && complete_group_q[k] == load2_group_q;
  end

  assign closing_now = closing && closing_flight == '0;
  assign closing_attach[0] = closing && closing_flight[0];
  assign closing_attach[1] = closing && closing_flight[1] && !closing_flight[0];

  // Group from the direct path
  // The front sends it in the cycle after the chunk that served it, and we register it here. Its
  // slots are the two of one pair whose requests left two cycles ago at the earliest. The L1
  // answers a cycle after a request at the earliest, since both ports are registered and their
  // budgets leave no time for a path through it, so any return for those slots is in this cycle's
  // return registers or still to come, and the arrived bits are not needed.
  logic                                      direct_valid_q;
  logic [INSTR_ID_WIDTH-1:0]                 direct_id_q;
  logic [2:0]                                direct_group_q;
  logic [PAIR_WIDTH-1:0]                     direct_pair_q;
  logic [LANES_PER_GROUP*6-1:0]              direct_offset_q;
  logic [LANES_PER_GROUP-1:0]                direct_live_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_valid_q <= 1'b0;
    end else begin
      direct_valid_q <= lm_direct_valid;
    end
    direct_id_q <= lm_direct_addr[6:3];
    direct_group_q <= lm_direct_addr[2:0];
    direct_pair_q <= lm_direct_pair;
    direct_offset_q <= lm_direct_offset;
    direct_live_q <= lm_direct_live;
  end

  logic [CONTEXTS-1:0]                       direct_hit;
  logic [2:0]                                direct_size;
  logic [1:0]                                direct_arrived;
  logic [GROUP_ENTRIES-1:0]                  direct_odd;
  logic [GROUP_ENTRIES-1:0][SLOT_WIDTH-1:0]  direct_slot;
  logic [GROUP_ENTRIES-1:0]                  direct_pending;
  logic [GROUP_ENTRIES-1:0]                  direct_ready;
  logic [SAME_PAIRS-1:0]                     direct_same;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [GROUPS-1:0] need;
      need = need_q[c];
      direct_hit[c] = direct_valid_q && context_valid_q[c] && context_id_q[c] == direct_id_q && need[direct_group_q];
    end
    direct_size = context_size_q[direct_hit[1]];

    for (int b = 0; b < 2; b++) begin
      direct_arrived[b] = returned({direct_pair_q, b[0]});
    end

    for (int k = 0; k < LANES_PER_GROUP; k++) begin
      logic crossing;
      crossing = {1'b0, direct_offset_q[6*k +: 5]} + {3'b0, direct_size} >= 6'd32;
      direct_odd[2*k] = direct_offset_q[6*k + 5];
      direct_odd[2*k + 1] = direct_offset_q[6*k + 5] | crossing;
      direct_pending[2*k] = direct_live_q[k] & ~direct_arrived[direct_odd[2*k]];
      direct_ready[2*k] = direct_live_q[k] & direct_arrived[direct_odd[2*k]];
      direct_pending[2*k + 1] = direct_live_q[k] & crossing & ~direct_arrived[1];
      direct_ready[2*k + 1] = direct_live_q[k] & crossing & direct_arrived[1];
    end

    for (int e = 0; e < GROUP_ENTRIES; e++) begin
      direct_slot[e] = {direct_pair_q, direct_odd[e]};
    end
    for (int f = 0; f < GROUP_ENTRIES; f++) begin
      for (int e = f + 1; e < GROUP_ENTRIES; e++) begin
        direct_same[pair_index(f, e)] = direct_odd[f] == direct_odd[e];
      end
    end
  end

  // Context flags
  always_ff @(posedge clk) begin
    if (reset) begin
      current_q <= 1'b0;
      next_id_q <= '0;
      context_valid_q <= '0;
      need_q <= '0;
      written_q <= '0;
      requested_q <= '0;
      loaded_q <= '0;
      started_q <= '0;
      finished_q <= '0;
      present_q <= '0;
    end else begin
      current_q <= selected;
      if (peek_take) begin
        next_id_q <= next_id_q + 1'b1;
      end

      for (int c = 0; c < CONTEXTS; c++) begin
        logic [GROUPS-1:0] loaded;
        logic [LANES-1:0] present;
        logic [GROUPS-1:0] finished;
        if (assign_now && assign_target == c[0]) begin
          context_valid_q[c] <= 1'b1;
          need_q[c] <= peek_groups;
          written_q[c] <= assign_written;
          requested_q[c] <= snoop_hit[c] ? write_event : '0;
          loaded_q[c] <= '0;
          started_q[c] <= '0;
          finished_q[c] <= '0;
          present_q[c] <= '0;
        end else begin
          if (context_done[c] && current_q == c[0]) begin
            context_valid_q[c] <= 1'b0;
          end
          if (iq_group_id == context_id_q[c]) begin
            written_q[c] <= written_q[c] | group_event;
          end
          requested_q[c] <= (requested_q[c]
                             | (load_request && load_context == c[0] ? load_grant : '0)
                             | (snoop_hit[c] ? write_event : '0))
                            & ~(displaced && load1_context_q == c[0] ? GROUPS'(1) << load1_group_q : '0);
          loaded = loaded_q[c];
          present = present_q[c];
          for (int g = 0; g < GROUPS; g++) begin
            if (load2_valid_q && load2_context_q == c[0] && load2_group_q == 3'(g)) begin
              loaded[g] = &load2_lanes_q;
              present[LANES_PER_GROUP*g +: LANES_PER_GROUP] = load2_lanes_q;
            end else if (direct_hit[c] && direct_group_q == 3'(g)) begin
              loaded[g] = 1'b1;
              present[LANES_PER_GROUP*g +: LANES_PER_GROUP] = '1;
            end
          end
          loaded_q[c] <= loaded;
          present_q[c] <= present;
          finished = finished_q[c];
          if (selected == c[0]) begin
            started_q[c] <= started_q[c] | context_grant[c];
            if (context_completes[c]) begin
              finished = finished | context_grant[c];
            end
          end
          if (closing && load2_context_q == c[0]) begin
            finished = finished | closing_group;
          end
          finished_q[c] <= finished;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (assign_now && assign_target == c[0]) begin
        context_id_q[c] <= peek_id;
        context_size_q[c] <= peek_size;
      end
    end
  end

  // Sector states
  // A load takes one mux level on the served path, which is the longest in the engine.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_sector_state
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic from_lane_map;
        logic from_direct;
        from_lane_map = load2_valid_q && load2_context_q == c[0] && load2_group_q == 3'(e / GROUP_ENTRIES)
                        && arriving_entry_new[e % GROUP_ENTRIES];
        from_direct = direct_hit[c] && direct_group_q == 3'(e / GROUP_ENTRIES);
        if (reset) begin
          pending_q[c][e] <= 1'b0;
          ready_q[c][e] <= 1'b0;
        end else if (from_lane_map || from_direct) begin
          pending_q[c][e] <= from_lane_map ? arriving_pending[e % GROUP_ENTRIES] : direct_pending[e % GROUP_ENTRIES];
          ready_q[c][e] <= from_lane_map ? arriving_ready[e % GROUP_ENTRIES] : direct_ready[e % GROUP_ENTRIES];
        end else begin
          logic hit;
          logic served;
          hit = returned(slot_q[c][e]);
          served = selected == c[0] && served_all[c][e];
          pending_q[c][e] <= pending_q[c][e] & ~hit;
          ready_q[c][e] <= (ready_q[c][e] & ~served) | (pending_q[c][e] & hit);
        end
      end
    end
  end

  // Lane fields
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_lane_field
    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (load2_valid_q && load2_context_q == c[0] && load2_group_q == 3'(g)) begin
          same_q[c][g] <= arriving_same;
          for (int e = 0; e < GROUP_ENTRIES; e++) begin
            slot_q[c][g*GROUP_ENTRIES + e] <= arriving_slot[e];
          end
          for (int k = 0; k < LANES_PER_GROUP; k++) begin
            offset_q[c][g*LANES_PER_GROUP + k] <= arriving_lane[k].offset;
          end
        end else if (direct_hit[c] && direct_group_q == 3'(g)) begin
          same_q[c][g] <= direct_same;
          for (int e = 0; e < GROUP_ENTRIES; e++) begin
            slot_q[c][g*GROUP_ENTRIES + e] <= direct_slot[e];
          end
          for (int k = 0; k < LANES_PER_GROUP; k++) begin
            offset_q[c][g*LANES_PER_GROUP + k] <= direct_offset_q[6*k +: 5];
          end
        end
      end
    end
  end

  // Assembly registers
  // A group's first pass claims its register, the pass that serves its last
  // sector marks it complete when its bytes are written three cycles later,
  // and the register is free again once its beat has left.
  logic               booked;
  logic               booked_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= '0;
      complete_q <= '0;
      owner_q <= '0;
      complete_valid_q <= '0;
      flight_q <= '0;
    end else begin
      complete_valid_q <= {complete_valid_q[1] | closing_attach[1], complete_valid_q[0] | closing_attach[0], pass_valid & chosen_completes};
      flight_q <= {flight_q[0], pass_valid};
      for (int g = 0; g < GROUPS; g++) begin
        if (group_grant[g] && !current_started[g]) begin
          busy_q[g] <= 1'b1;
          owner_q[g] <= context_id_q[selected];
        end
        if (complete_valid_q[2] && complete_group_q[2] == 3'(g)) begin
          complete_q[g] <= 1'b1;
        end
        if (closing_now && load2_group_q == 3'(g)) begin
          complete_q[g] <= 1'b1;
        end
        if (booked && !candidate_zero_q && candidate_group_q == 3'(g)) begin
          busy_q[g] <= 1'b0;
          complete_q[g] <= 1'b0;
        end
      end
    end
    complete_group_q <= {complete_group_q[1:0], pass_group};
  end

  // Beat choice
  // The port register takes the candidate at an edge where it is empty or
  // its beat leaves, and we learn of it one cycle later. A beat is booked in
  // that cycle, so the candidate leaves out the booked group and, after an
  // instruction's last beat, reads the next instruction's view.
  logic [GROUPS-1:0]  sent_now;
  logic [GROUPS-1:0]  remaining;
  logic [GROUPS-1:0]  available;
  logic [GROUPS-1:0]  candidate;
  logic [GROUPS-1:0]  zero;
  logic               candidate_valid;
  logic               candidate_last;
  logic               view;

  assign booked = beat_loaded & candidate_valid_q;
  assign booked_last = booked & candidate_last_q;
  assign retire = booked_last;
  assign view = booked_last;

  always_comb begin
    if (booked_last) begin
      sent_now = '0;
    end else if (booked) begin
      sent_now = sent_q | (GROUPS'(1) << candidate_group_q);
    end else begin
      sent_now = sent_q;
    end
    remaining = view_beats[view] & ~sent_now;

    zero = view_zero[view];
    for (int g = 0; g < GROUPS; g++) begin
      logic owned;
      logic others;
      owned = complete_q[g] && owner_q[g] == view_id[view];
      others = (remaining & ~(GROUPS'(1) << g)) != '0;
      available[g] = view_valid[view] && remaining[g] && (zero[g] || owned) && (view_final[view] || others);
    end

    candidate = reset ? '0 : lowest_one(available);
    candidate_valid = |candidate;
    candidate_last = candidate_valid && view_final[view] && (remaining & (remaining - 1'b1)) == '0;
  end

  assign out_select = candidate & ~view_zero[view];
  assign beat_valid = candidate_valid;
  assign beat_tag = candidate_valid ? view_tag[view] : '0;
  assign beat_group = encode(candidate);
  assign beat_last = candidate_last;
  assign beat_store = candidate_valid & view_store[view];
  assign beat_fault = candidate_last ? view_fault[view] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q <= '0;
      candidate_valid_q <= 1'b0;
    end else begin
      sent_q <= sent_now;
      candidate_valid_q <= candidate_valid;
    end
    candidate_group_q <= encode(candidate);
    candidate_last_q <= candidate_last;
    candidate_zero_q <= |(candidate & view_zero[view]);
  end

endmodule
