// Address path: input register to L1 request port
module dcu_front
  import dcu_pkg::*;
#(
  parameter int TLB_ENTRIES = 16
) (
  input  logic                        clk,
  input  logic                        reset,

  // LSU requests
  input  logic                        lsu_req_valid,
  output logic                        lsu_req_ready,
  input  logic [LANES*VA_WIDTH-1:0]   lsu_req_addr,
  input  logic [LANES-1:0]            lsu_req_mask,
  input  logic [2:0]                  lsu_req_size,
  input  logic                        lsu_req_store,
  input  logic [TAG_WIDTH-1:0]        lsu_req_tag,

  // L1 requests
  output logic [1:0]                  l1_req_valid,
  input  logic                        l1_req_ready,
  output logic [2*SECTOR_WIDTH-1:0]   l1_req_addr,
  output logic [2*SECTOR_BYTES-1:0]   l1_req_mask,
  output logic [2*SLOT_WIDTH-1:0]     l1_req_slot,
  output logic [1:0]                  l1_req_store,
  output logic [2*LANES-1:0]          l1_req_lanes,
  output logic [1:0]                  l1_req_last,

  // shared TLB
  output logic                        tlb_miss_valid,
  input  logic                        tlb_miss_ready,
  output logic [PAGE_WIDTH-1:0]       tlb_miss_vpn,
  input  logic                        tlb_fill_valid,
  input  logic [PAGE_WIDTH-1:0]       tlb_fill_vpn,
  input  logic [PAGE_WIDTH-1:0]       tlb_fill_ppn,
  input  logic                        tlb_fill_fault,
  input  logic                        tlb_fill_writable,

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
  output logic                        iq_store_done_valid,
  output logic [INSTR_ID_WIDTH-1:0]   iq_store_done_id,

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
  output logic [PAIR_PTR_WIDTH-1:0]   pair_alloc_ptr,
  output logic                        pair_alloc_valid,
  input  logic [PAIR_PTR_WIDTH-1:0]   pair_release_ptr,

  // control registers
  input  logic                        flush_request,
  output logic                        flush_done,
  output logic                        stray_fill,
  output logic                        tlb_miss_sent,
  output logic                        warp_accepted,
  output logic                        front_idle
);

  // Input register to split unit
  logic                      warp_valid;
  logic                      warp_take;
  logic [LANES*VA_WIDTH-1:0] warp_addr;
  logic [LANES-1:0]          warp_mask;
  logic [2:0]                warp_size;
  logic                      warp_store;
  logic [TAG_WIDTH-1:0]      warp_tag;

  dcu_input_reg u_input (
    .clk           (clk),
    .reset         (reset),
    .lsu_req_valid (lsu_req_valid),
    .lsu_req_ready (lsu_req_ready),
    .lsu_req_addr  (lsu_req_addr),
    .lsu_req_mask  (lsu_req_mask),
    .lsu_req_size  (lsu_req_size),
    .lsu_req_store (lsu_req_store),
    .lsu_req_tag   (lsu_req_tag),
    .warp_valid    (warp_valid),
    .warp_take     (warp_take),
    .warp_addr     (warp_addr),
    .warp_mask     (warp_mask),
    .warp_size     (warp_size),
    .warp_store    (warp_store),
    .warp_tag      (warp_tag),
    .warp_accepted (warp_accepted)
  );

  // Split registers
  logic [LANES*CHUNK_WIDTH-1:0] chunk_head;
  logic [LANES*CHUNK_WIDTH-1:0] chunk_tail;
  logic [LANES-1:0]             split_crosses;
  logic [LANES-1:0]             split_needs;
  logic [LANES-1:0]             split_active;
  logic [LANES*6-1:0]           split_offset;
  logic [2:0]                   split_size;
  logic                         split_store;
  logic [TAG_WIDTH-1:0]         split_tag;

  logic [TLB_ENTRIES-1:0]            table_valid;
  logic [TLB_ENTRIES*PAGE_WIDTH-1:0] table_page;
  logic                              check_below_next;
  logic [TLB_ENTRIES-1:0]            table_writable;

  logic [LANES-1:0] read_only;
  logic             warp_checked;

  dcu_store_check #(
    .TLB_ENTRIES (TLB_ENTRIES)
  ) u_store_check (
    .clk             (clk),
    .reset           (reset),
    .warp_valid      (warp_valid),
    .warp_take       (warp_take),
    .warp_store      (warp_store),
    .warp_addr       (warp_addr),
    .warp_size       (warp_size),
    .warp_checked    (warp_checked),
    .table_valid     (table_valid),
    .table_page      (table_page),
    .table_writable  (table_writable),
    .below_next      (check_below_next),
    .read_only       (read_only)
  );

  dcu_split u_split (
    .clk            (clk),
    .reset          (reset),
    .read_only      (read_only),
    .load       (warp_take),
    .warp_addr  (warp_addr),
    .warp_mask  (warp_mask),
    .warp_size  (warp_size),
    .warp_store (warp_store),
    .warp_tag   (warp_tag),
    .chunk_head (chunk_head),
    .chunk_tail (chunk_tail),
    .crosses    (split_crosses),
    .needs      (split_needs),
    .active     (split_active),
    .offset     (split_offset),
    .size       (split_size),
    .store      (split_store),
    .tag        (split_tag)
  );

  // Coalescer
  logic                   descriptor_taken;
  logic                   chunk_valid;
  logic                   chunk_ready;
  logic [CHUNK_WIDTH-1:0] chunk;
  logic [LANES-1:0]       chunk_head_lanes;
  logic [LANES-1:0]       chunk_tail_lanes;
  logic [LANES-1:0]       chunk_new_lanes;
  logic                   chunk_opens;
  logic                   chunk_empty;
  logic                   chunk_chained;
  logic                   coalescer_idle;

  dcu_coalescer u_coalescer (
    .clk              (clk),
    .reset            (reset),
    .chunk_head       (chunk_head),
    .chunk_tail       (chunk_tail),
    .crosses          (split_crosses),
    .needs            (split_needs),
    .warp_valid       (warp_valid & warp_checked),
    .load             (warp_take),
    .descriptor_taken (descriptor_taken),
    .item_valid       (chunk_valid),
    .item_ready       (chunk_ready),
    .item_chunk       (chunk),
    .item_head_lanes  (chunk_head_lanes),
    .item_tail_lanes  (chunk_tail_lanes),
    .item_new_lanes   (chunk_new_lanes),
    .item_opens       (chunk_opens),
    .item_empty       (chunk_empty),
    .item_chained     (chunk_chained),
    .idle             (coalescer_idle)
  );

  // Translation stage
  logic                  translated_valid;
  logic                  translated_ready;
  logic [9:0]            translated_index;
  logic [LANES-1:0]      translated_head_lanes;
  logic [LANES-1:0]      translated_tail_lanes;
  logic [LANES-1:0]      translated_new_lanes;
  logic                  translated_opens;
  logic                  translated_closes;
  logic                  translated_empty;
  logic [PAGE_WIDTH-1:0] translated_ppn;
  logic                  own_fault;
  logic                  own_writable;
  logic                  other_fault;
  logic                  other_writable;
  logic                  flush_apply;
  logic                  downstream_marked;
  logic                  tlb_idle;

  dcu_micro_tlb #(
    .TLB_ENTRIES (TLB_ENTRIES)
  ) u_tlb (
    .clk                  (clk),
    .reset                (reset),
    .item_valid           (chunk_valid),
    .item_ready           (chunk_ready),
    .item_chunk           (chunk),
    .item_head_lanes      (chunk_head_lanes),
    .item_tail_lanes      (chunk_tail_lanes),
    .item_new_lanes       (chunk_new_lanes),
    .item_crosses         (split_crosses),
    .item_opens           (chunk_opens),
    .item_empty           (chunk_empty),
    .item_chained         (chunk_chained),
    .coalescer_busy       (chunk_valid),
    .out_valid            (translated_valid),
    .out_ready            (translated_ready),
    .out_index            (translated_index),
    .out_head_lanes       (translated_head_lanes),
    .out_tail_lanes       (translated_tail_lanes),
    .out_new_lanes        (translated_new_lanes),
    .out_opens            (translated_opens),
    .out_closes           (translated_closes),
    .out_empty            (translated_empty),
    .out_ppn              (translated_ppn),
    .out_own_fault        (own_fault),
    .out_own_writable     (own_writable),
    .out_other_fault      (other_fault),
    .out_other_writable   (other_writable),
    .tlb_miss_valid       (tlb_miss_valid),
    .tlb_miss_ready       (tlb_miss_ready),
    .tlb_miss_vpn         (tlb_miss_vpn),
    .tlb_fill_valid       (tlb_fill_valid),
    .tlb_fill_vpn         (tlb_fill_vpn),
    .tlb_fill_ppn         (tlb_fill_ppn),
    .tlb_fill_fault       (tlb_fill_fault),
    .tlb_fill_writable    (tlb_fill_writable),
    .flush_request        (flush_request),
    .flush_apply          (flush_apply),
    .downstream_marked    (downstream_marked),
    .flush_done           (flush_done),
    .table_valid          (table_valid),
    .check_below_next     (check_below_next),
    .table_page           (table_page),
    .table_writable       (table_writable),
    .stray_fill           (stray_fill),
    .tlb_miss_sent        (tlb_miss_sent),
    .idle                 (tlb_idle)
  );

  // Request former
  logic                      entry_valid;
  logic                      entry_ready;
  logic                      entry_even_valid;
  logic                      entry_odd_valid;
  logic [CHUNK_WIDTH-1:0]    entry_base;
  logic [SECTOR_BYTES-1:0]   entry_even_mask;
  logic [SECTOR_BYTES-1:0]   entry_odd_mask;
  logic [LANES-1:0]          entry_even_lanes;
  logic [LANES-1:0]          entry_odd_lanes;
  logic [PAIR_WIDTH-1:0]     entry_slot;
  logic                      entry_store;
  logic                      entry_last;
  logic [INSTR_ID_WIDTH-1:0] entry_id;
  logic                      entry_marked;
  logic                      former_marked;
  logic                      former_idle;

  dcu_request_former u_former (
    .clk                 (clk),
    .reset               (reset),
    .item_valid          (translated_valid),
    .item_ready          (translated_ready),
    .item_index          (translated_index),
    .item_head_lanes     (translated_head_lanes),
    .item_tail_lanes     (translated_tail_lanes),
    .item_new_lanes      (translated_new_lanes),
    .item_opens          (translated_opens),
    .item_closes         (translated_closes),
    .item_empty          (translated_empty),
    .item_ppn            (translated_ppn),
    .item_own_fault      (own_fault),
    .item_own_writable   (own_writable),
    .item_other_fault    (other_fault),
    .item_other_writable (other_writable),
    .split_offset        (split_offset),
    .split_crosses       (split_crosses),
    .split_needs         (split_needs),
    .split_active        (split_active),
    .split_size          (split_size),
    .split_store         (split_store),
    .split_tag           (split_tag),
    .descriptor_taken    (descriptor_taken),
    .flush_apply         (flush_apply),
    .marked              (former_marked),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_even_valid    (entry_even_valid),
    .entry_odd_valid     (entry_odd_valid),
    .entry_base          (entry_base),
    .entry_even_mask     (entry_even_mask),
    .entry_odd_mask      (entry_odd_mask),
    .entry_even_lanes    (entry_even_lanes),
    .entry_odd_lanes     (entry_odd_lanes),
    .entry_slot          (entry_slot),
    .entry_store         (entry_store),
    .entry_last          (entry_last),
    .entry_id            (entry_id),
    .entry_marked        (entry_marked),
    .iq_full             (iq_full),
    .iq_tail_id          (iq_tail_id),
    .iq_alloc_valid      (iq_alloc_valid),
    .iq_alloc_tag        (iq_alloc_tag),
    .iq_alloc_store      (iq_alloc_store),
    .iq_alloc_size       (iq_alloc_size),
    .iq_alloc_active     (iq_alloc_active),
    .iq_alloc_first_pair (iq_alloc_first_pair),
    .iq_group_valid      (iq_group_valid),
    .iq_group_id         (iq_group_id),
    .iq_group_index      (iq_group_index),
    .iq_group_fault      (iq_group_fault),
    .iq_final_valid      (iq_final_valid),
    .iq_final_id         (iq_final_id),
    .iq_final_end_pair   (iq_final_end_pair),
    .lm_write_valid      (lm_write_valid),
    .lm_write_addr       (lm_write_addr),
    .lm_write_data       (lm_write_data),
    .lm_write_lanes      (lm_write_lanes),
    .lm_direct_valid     (lm_direct_valid),
    .lm_direct_addr      (lm_direct_addr),
    .lm_direct_pair      (lm_direct_pair),
    .lm_direct_offset    (lm_direct_offset),
    .lm_direct_live      (lm_direct_live),
    .pair_alloc_valid    (pair_alloc_valid),
    .pair_alloc_ptr      (pair_alloc_ptr),
    .pair_release_ptr    (pair_release_ptr),
    .idle                (former_idle)
  );

  // Sector request queue
  localparam int ENTRY_WIDTH = 2 + CHUNK_WIDTH + 4 * LANES + PAIR_WIDTH + 2 + INSTR_ID_WIDTH;

  logic [ENTRY_WIDTH-1:0] entry_data;
  logic                   port_load;
  logic                   next_valid;
  logic [ENTRY_WIDTH-1:0] next_data;
  logic                   next_marked;
  logic                   queue_marked;
  logic                   queue_idle;

  assign entry_data = {entry_even_valid, entry_odd_valid, entry_base, entry_even_mask, entry_odd_mask, entry_even_lanes, entry_odd_lanes, entry_slot, entry_store, entry_last, entry_id};

  dcu_sector_queue #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (8)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .entry_valid  (entry_valid),
    .entry_ready  (entry_ready),
    .entry_data   (entry_data),
    .entry_marked (entry_marked),
    .port_load    (port_load),
    .next_valid   (next_valid),
    .next_data    (next_data),
    .next_marked  (next_marked),
    .flush_apply  (flush_apply),
    .marked       (queue_marked),
    .idle         (queue_idle)
  );

  // L1 request port
  logic                      next_even_valid;
  logic                      next_odd_valid;
  logic [CHUNK_WIDTH-1:0]    next_base;
  logic [SECTOR_BYTES-1:0]   next_even_mask;
  logic [SECTOR_BYTES-1:0]   next_odd_mask;
  logic [LANES-1:0]          next_even_lanes;
  logic [LANES-1:0]          next_odd_lanes;
  logic [PAIR_WIDTH-1:0]     next_slot;
  logic                      next_store;
  logic                      next_last;
  logic [INSTR_ID_WIDTH-1:0] next_id;
  logic                      port_marked;
  logic                      port_idle;

  assign {next_even_valid, next_odd_valid, next_base, next_even_mask, next_odd_mask, next_even_lanes, next_odd_lanes, next_slot, next_store, next_last, next_id} = next_data;

  dcu_l1_request_port u_l1_request (
    .clk                 (clk),
    .reset               (reset),
    .in_valid            (next_valid),
    .in_even_valid       (next_even_valid),
    .in_odd_valid        (next_odd_valid),
    .in_base             (next_base),
    .in_even_mask        (next_even_mask),
    .in_odd_mask         (next_odd_mask),
    .in_even_lanes       (next_even_lanes),
    .in_odd_lanes        (next_odd_lanes),
    .in_slot             (next_slot),
    .in_store            (next_store),
    .in_last             (next_last),
    .in_id               (next_id),
    .in_marked           (next_marked),
    .load                (port_load),
    .l1_req_valid        (l1_req_valid),
    .l1_req_ready        (l1_req_ready),
    .l1_req_addr         (l1_req_addr),
    .l1_req_mask         (l1_req_mask),
    .l1_req_slot         (l1_req_slot),
    .l1_req_store        (l1_req_store),
    .l1_req_lanes        (l1_req_lanes),
    .l1_req_last         (l1_req_last),
    .iq_store_done_valid (iq_store_done_valid),
    .iq_store_done_id    (iq_store_done_id),
    .flush_apply         (flush_apply),
    .marked              (port_marked),
    .idle                (port_idle)
  );

  // Flush and idle status
  assign downstream_marked = former_marked | queue_marked | port_marked;

  // The idle flag is a cycle old, so the acceptance flag covers the cycle after an acceptance,
  // when the warp is in the input register but the flag still shows the cycle before.
  logic units_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      units_idle <= 1'b0;
    end else begin
      units_idle <= ~warp_valid & coalescer_idle & tlb_idle & former_idle & queue_idle & port_idle;
    end
  end

  assign front_idle = units_idle & ~warp_accepted;

endmodule
