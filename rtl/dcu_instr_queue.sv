// Instruction queue: 16 instructions in flight, allocated and retired in order.
// The front allocates an entry per instruction and reports its groups, its end pair and, for a store,
// the acceptance of its last request. The writeback engine reads one entry to give it a context, and
// reads the head and the entry after it through registered views to order the beats. Retiring a load
// moves the release pointer of the pair ring to the load's end pair.
module dcu_instr_queue
  import dcu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  output logic                       iq_full,
  output logic [INSTR_ID_WIDTH-1:0]  iq_tail_id,
  output logic                       iq_empty,
  input  logic                       iq_alloc_valid,
  input  logic [TAG_WIDTH-1:0]       iq_alloc_tag,
  input  logic                       iq_alloc_store,
  input  logic [2:0]                 iq_alloc_size,
  input  logic [LANES-1:0]           iq_alloc_active,
  input  logic                       iq_group_valid,
  input  logic [INSTR_ID_WIDTH-1:0]  iq_group_id,
  input  logic [2:0]                 iq_group_index,
  input  logic [3:0]                 iq_group_fault,
  input  logic [3:0]                 iq_group_live,
  input  logic                       iq_final_valid,
  input  logic [INSTR_ID_WIDTH-1:0]  iq_final_id,
  input  logic [PAIR_PTR_WIDTH-1:0]  iq_final_end_pair,
  input  logic                       iq_store_done_valid,
  input  logic [INSTR_ID_WIDTH-1:0]  iq_store_done_id,
  output logic [PAIR_PTR_WIDTH-1:0]  pair_release_ptr,

  input  logic [INSTR_ID_WIDTH-1:0]  peek_id,
  input  logic                       peek_take,
  output logic                       peek_valid,
  output logic                       peek_store,
  output logic [2:0]                 peek_size,
  output logic [GROUPS-1:0]          peek_groups,
  output logic [GROUPS-1:0]          peek_written,

  input  logic                       retire,
  output logic [1:0]                 view_valid,
  output logic [1:0][INSTR_ID_WIDTH-1:0] view_id,
  output logic [1:0][TAG_WIDTH-1:0]  view_tag,
  output logic [1:0]                 view_store,
  output logic [1:0]                 view_final,
  output logic [1:0][GROUPS-1:0]     view_beats,
  output logic [1:0][GROUPS-1:0]     view_zero,
  output logic [1:0][LANES-1:0]      view_fault
);

  logic [INSTR_ENTRIES-1:0]                      valid_q;
  logic [INSTR_ENTRIES-1:0]                      taken_q;
  logic [INSTR_ENTRIES-1:0][TAG_WIDTH-1:0]       tag_q;
  logic [INSTR_ENTRIES-1:0]                      store_q;
  logic [INSTR_ENTRIES-1:0][2:0]                 size_q;
  logic [INSTR_ENTRIES-1:0][GROUPS-1:0]          groups_q;
  logic [INSTR_ENTRIES-1:0][LANES-1:0]           fault_q;
  logic [INSTR_ENTRIES-1:0][PAIR_PTR_WIDTH-1:0]  end_pair_q;
  logic [INSTR_ENTRIES-1:0][GROUPS-1:0]          written_q;
  logic [INSTR_ENTRIES-1:0][GROUPS-1:0]          zero_q;
  logic [INSTR_ENTRIES-1:0]                      final_q;

  logic [INSTR_ID_WIDTH-1:0]  head_q;
  logic [INSTR_ID_WIDTH-1:0]  tail_q;
  logic [INSTR_ID_WIDTH:0]    count_q;

  logic [GROUPS-1:0]                    alloc_groups;
  logic [INSTR_ENTRIES-1:0][GROUPS-1:0] beats;

  // Pointers and occupancy
  assign iq_tail_id = tail_q;
  assign iq_full = count_q[INSTR_ID_WIDTH];
  assign iq_empty = count_q == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      pair_release_ptr <= '0;
    end else begin
      if (iq_alloc_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (retire) begin
        head_q <= head_q + 1'b1;
      end
      if (iq_alloc_valid && !retire) begin
        count_q <= count_q + 1'b1;
      end else if (retire && !iq_alloc_valid) begin
        count_q <= count_q - 1'b1;
      end
      if (retire && !store_q[head_q]) begin
        pair_release_ptr <= end_pair_q[head_q];
      end
    end
  end

  // Groups with an active lane
  // A load with no active lane still sends one beat, for group 0, and so does a store.
  for (genvar g = 0; g < GROUPS; g++) begin : g_alloc_group
    assign alloc_groups[g] = |iq_alloc_active[4*g +: 4];
  end

  for (genvar i = 0; i < INSTR_ENTRIES; i++) begin : g_beats
    assign beats[i] = (store_q[i] || groups_q[i] == '0) ? GROUPS'(1) : groups_q[i];
  end

  // Entries
  // A load group whose active lanes all fault has a beat of zeros and no
  // pass. Its live lanes come from the lane-map entries written with it.
  for (genvar i = 0; i < INSTR_ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
      end else if (iq_alloc_valid && tail_q == INSTR_ID_WIDTH'(i)) begin
        valid_q[i] <= 1'b1;
      end else if (retire && head_q == INSTR_ID_WIDTH'(i)) begin
        valid_q[i] <= 1'b0;
      end

      if (reset) begin
        taken_q[i] <= 1'b0;
      end else if (iq_alloc_valid && tail_q == INSTR_ID_WIDTH'(i)) begin
        taken_q[i] <= 1'b0;
      end else if (peek_take && peek_id == INSTR_ID_WIDTH'(i)) begin
        taken_q[i] <= 1'b1;
      end

      if (iq_alloc_valid && tail_q == INSTR_ID_WIDTH'(i)) begin
        tag_q[i] <= iq_alloc_tag;
        store_q[i] <= iq_alloc_store;
        size_q[i] <= iq_alloc_size;
        groups_q[i] <= alloc_groups;
        fault_q[i] <= '0;
        written_q[i] <= '0;
        zero_q[i] <= (!iq_alloc_store && iq_alloc_active == '0) ? GROUPS'(1) : '0;
        final_q[i] <= 1'b0;
      end else begin
        // Constant selects for each group, so that every tool reads the write alike
        for (int g = 0; g < GROUPS; g++) begin
          if (iq_group_valid && iq_group_id == INSTR_ID_WIDTH'(i) && iq_group_index == 3'(g)) begin
            written_q[i][g] <= 1'b1;
            fault_q[i][4*g +: 4] <= iq_group_fault;
            if (!store_q[i] && groups_q[i][g] && iq_group_live == '0) begin
              zero_q[i][g] <= 1'b1;
            end
          end
        end
        if (iq_store_done_valid && iq_store_done_id == INSTR_ID_WIDTH'(i)) begin
          zero_q[i][0] <= 1'b1;
        end
        if (iq_final_valid && iq_final_id == INSTR_ID_WIDTH'(i)) begin
          final_q[i] <= 1'b1;
          end_pair_q[i] <= iq_final_end_pair;
        end
      end
    end
  end

  // Context read
  // The engine takes each entry once. An entry it has taken stays closed to it until the entry is
  // allocated again, so that its pointer waits there instead of wrapping onto an older entry.
  assign peek_valid = valid_q[peek_id] & ~taken_q[peek_id];
  assign peek_store = store_q[peek_id];
  assign peek_size = size_q[peek_id];
  assign peek_groups = groups_q[peek_id];
  assign peek_written = written_q[peek_id];

  // Head views
  // View 0 shows the head after this edge's retire and view 1 the entry
  // after it, both one cycle old, so that the engine can move from one
  // instruction's last beat to the next instruction's first without a gap.
  // The final flag also takes the front's report of this edge, which brings
  // it level with the fault bits of the last group written.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      logic [INSTR_ID_WIDTH-1:0] index;
      index = head_q + INSTR_ID_WIDTH'(retire) + INSTR_ID_WIDTH'(v);
      if (reset) begin
        view_valid[v] <= 1'b0;
      end else begin
        view_valid[v] <= valid_q[index];
      end
      view_id[v] <= index;
      view_tag[v] <= tag_q[index];
      view_store[v] <= store_q[index];
      view_final[v] <= final_q[index] | (iq_final_valid && iq_final_id == index);
      view_beats[v] <= beats[index];
      view_zero[v] <= zero_q[index];
      view_fault[v] <= fault_q[index];
    end
  end

endmodule
