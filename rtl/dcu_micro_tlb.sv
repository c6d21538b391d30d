// Translation stage and micro-TLB
//
// A chunk that starts a chain looks up its own page on port 0 and, when a lane first served here
// crosses into the neighbouring page, that page on port 1. The stage keeps both translations for
// the chain, so chained chunks reuse them and only look up a page that the chain has not reached
// before. On a miss the chunk waits here for the fill of the single outstanding miss. A flush waits
// until no chain holds translations, then clears the table and the held pages.
module dcu_micro_tlb
  import dcu_pkg::*;
#(
  parameter int TLB_ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   reset,

  // chunk items from the coalescer
  input  logic                   item_valid,
  output logic                   item_ready,
  input  logic [CHUNK_WIDTH-1:0] item_chunk,
  input  logic [LANES-1:0]       item_head_lanes,
  input  logic [LANES-1:0]       item_tail_lanes,
  input  logic [LANES-1:0]       item_new_lanes,
  input  logic [LANES-1:0]       item_crosses,
  input  logic                   item_opens,
  input  logic                   item_empty,
  input  logic                   item_chained,
  input  logic                   coalescer_busy,

  // translated items
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [9:0]             out_index,
  output logic [LANES-1:0]       out_head_lanes,
  output logic [LANES-1:0]       out_tail_lanes,
  output logic [LANES-1:0]       out_new_lanes,
  output logic                   out_opens,
  output logic                   out_closes,
  output logic                   out_empty,
  output logic [PAGE_WIDTH-1:0]  out_ppn,
  output logic                   out_own_fault,
  output logic                   out_own_writable,
  output logic                   out_other_fault,
  output logic                   out_other_writable,

  // shared TLB
  output logic                   tlb_miss_valid,
  input  logic                   tlb_miss_ready,
  output logic [PAGE_WIDTH-1:0]  tlb_miss_vpn,
  input  logic                   tlb_fill_valid,
  input  logic [PAGE_WIDTH-1:0]  tlb_fill_vpn,
  input  logic [PAGE_WIDTH-1:0]  tlb_fill_ppn,
  input  logic                   tlb_fill_fault,
  input  logic                   tlb_fill_writable,

  // flush
  input  logic                   flush_request,
  output logic                   flush_apply,
  input  logic                   downstream_marked,
  output logic                   flush_done,

  // table contents for the store check
  input  logic                              check_below_next,
  output logic [TLB_ENTRIES-1:0]            table_valid,
  output logic [TLB_ENTRIES*PAGE_WIDTH-1:0] table_page,
  output logic [TLB_ENTRIES-1:0]            table_writable,

  // status
  output logic                   stray_fill,
  output logic                   tlb_miss_sent,
  output logic                   idle
);

  localparam int INDEX_WIDTH = CHUNK_WIDTH - PAGE_WIDTH;
  localparam int ENTRY_SELECT_WIDTH = $clog2(TLB_ENTRIES);

  // Skid and stage registers
  // The coalescer sees a registered ready, the skid register's empty flag, so the translation
  // result does not reach the coalescer loop. A chunk goes straight to the stage register when
  // the stage is free and waits in the skid register otherwise.
  logic                   skid_valid;
  logic                   skid_fresh;
  logic                   skid_closes;
  logic [CHUNK_WIDTH-1:0] skid_chunk;
  logic [LANES-1:0]       skid_head;
  logic [LANES-1:0]       skid_tail;
  logic [LANES-1:0]       skid_new;
  logic [LANES-1:0]       skid_crosses;
  logic                   skid_opens;
  logic                   skid_empty;
  logic                   skid_chained;

  logic                   stage_valid;
  logic                   stage_fresh;
  logic                   stage_closes;
  logic [CHUNK_WIDTH-1:0] stage_chunk;
  logic [LANES-1:0]       stage_head;
  logic [LANES-1:0]       stage_tail;
  logic [LANES-1:0]       stage_new;
  logic [LANES-1:0]       stage_crosses;
  logic                   stage_opens;
  logic                   stage_empty;
  logic                   stage_chained;

  logic advance;
  logic stage_free;
  logic stage_load;
  logic skid_load;
  logic incoming_chained;

  assign item_ready = ~skid_valid;
  assign stage_free = ~stage_valid | advance;
  assign stage_load = stage_free & (skid_valid | item_valid);
  assign skid_load = ~skid_valid & item_valid & ~stage_free;
  assign incoming_chained = skid_valid ? skid_chained : item_chained;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~stage_free);
      skid_fresh <= skid_load;
      stage_valid <= stage_load | (stage_valid & ~advance);
      stage_fresh <= stage_load & ~skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_chunk <= item_chunk;
      skid_head <= item_head_lanes;
      skid_tail <= item_tail_lanes;
      skid_new <= item_new_lanes;
      skid_crosses <= item_crosses;
      skid_opens <= item_opens;
      skid_empty <= item_empty;
      skid_chained <= item_chained;
    end

    if (stage_load & skid_valid) begin
      stage_chunk <= skid_chunk;
      stage_head <= skid_head;
      stage_tail <= skid_tail;
      stage_new <= skid_new;
      stage_crosses <= skid_crosses;
      stage_opens <= skid_opens;
      stage_empty <= skid_empty;
      stage_chained <= skid_chained;
    end else if (stage_load) begin
      stage_chunk <= item_chunk;
      stage_head <= item_head_lanes;
      stage_tail <= item_tail_lanes;
      stage_new <= item_new_lanes;
      stage_crosses <= item_crosses;
      stage_opens <= item_opens;
      stage_empty <= item_empty;
      stage_chained <= item_chained;
    end
  end

  // The coalescer has emitted a chunk one cycle before it is fresh in either register, and in
  // that cycle its busy flag says whether the instruction has more chunks. We keep the answer.
  logic skid_closes_now;
  logic closes;

  assign skid_closes_now = skid_fresh ? ~coalescer_busy : skid_closes;
  assign closes = stage_fresh ? ~coalescer_busy : stage_closes;

  always_ff @(posedge clk) begin
    if (skid_fresh) begin
      skid_closes <= ~coalescer_busy;
    end

    if (stage_load & skid_valid) begin
      stage_closes <= skid_closes_now;
    end else if (stage_fresh) begin
      stage_closes <= ~coalescer_busy;
    end
  end

  // Pages of the chunk
  logic [PAGE_WIDTH-1:0]  vpn;
  logic [INDEX_WIDTH-1:0] index;
  logic                   page_end;
  logic                   page_start;
  logic                   need_other;
  logic                   upward;
  logic [PAGE_WIDTH-1:0]  other_vpn;

  assign vpn = stage_chunk[CHUNK_WIDTH-1:INDEX_WIDTH];
  assign index = stage_chunk[INDEX_WIDTH-1:0];
  assign page_end = &index;
  assign page_start = ~|index;
  assign need_other = ~stage_empty & ((page_end & |(stage_new & stage_head & stage_crosses)) | (page_start & |(stage_new & stage_tail)));

  // The neighbouring page lies above for the last chunk of a page and below for the first, and
  // the lowest chunk index bit tells the two apart.
  assign upward = index[0];
  assign other_vpn = upward ? vpn + 1'b1 : vpn - 1'b1;

  // Held translations of the chain
  logic                  start_valid;
  logic [PAGE_WIDTH-1:0] start_vpn;
  logic [PAGE_WIDTH-1:0] start_ppn;
  logic                  start_fault;
  logic                  start_writable;
  logic                  side_valid;
  logic [PAGE_WIDTH-1:0] side_ppn;
  logic                  side_fault;
  logic                  side_writable;

  // Lookup requests
  logic own_is_start;
  logic own_held;
  logic other_held;
  logic look_own;
  logic look_other;

  assign own_is_start = ~stage_chained | (vpn == start_vpn);
  assign own_held = own_is_start ? start_valid : side_valid;
  assign other_held = own_is_start ? side_valid : start_valid;
  assign look_own = stage_valid & ~stage_empty & ~stage_chained & ~start_valid;
  assign look_other = stage_valid & need_other & own_is_start & ~side_valid;

  // Table
  logic                  entry_valid [TLB_ENTRIES];
  logic [PAGE_WIDTH-1:0] entry_vpn [TLB_ENTRIES];
  logic [PAGE_WIDTH-1:0] entry_vpn_below [TLB_ENTRIES];
  logic [PAGE_WIDTH-1:0] miss_vpn_below;
  logic [PAGE_WIDTH-1:0] check_page [TLB_ENTRIES];
  logic [PAGE_WIDTH-1:0] entry_ppn [TLB_ENTRIES];
  logic                  entry_writable [TLB_ENTRIES];

  // Port 0 is a plain compare. Port 1 compares against vpn plus or minus one without an adder:
  // A + 1 == B holds when bit 0 of A ^ B is set and each higher bit of A ^ B equals the carry out
  // of the bit below, which is (A ^ B) & A going up and (A ^ B) & ~A going down.
  logic [TLB_ENTRIES-1:0] own_hits;
  logic [TLB_ENTRIES-1:0] other_hits;

  always_comb begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      logic [PAGE_WIDTH-1:0] difference;
      logic [PAGE_WIDTH-2:0] carry;

      difference = vpn ^ entry_vpn[e];
      carry = difference[PAGE_WIDTH-2:0] & ~(vpn[PAGE_WIDTH-2:0] ^ {(PAGE_WIDTH-1){upward}});
      own_hits[e] = entry_valid[e] & ~|difference;
      other_hits[e] = entry_valid[e] & difference[0] & (&(difference[PAGE_WIDTH-1:1] ~^ carry));
    end
  end

  logic                  own_hit;
  logic                  other_hit;
  logic [PAGE_WIDTH-1:0] own_hit_ppn;
  logic [PAGE_WIDTH-1:0] other_hit_ppn;
  logic                  own_hit_writable;
  logic                  other_hit_writable;

  assign own_hit = |own_hits;
  assign other_hit = |other_hits;

  always_comb begin
    own_hit_ppn = '0;
    other_hit_ppn = '0;
    own_hit_writable = 1'b0;
    other_hit_writable = 1'b0;
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      own_hit_ppn = own_hit_ppn | ({PAGE_WIDTH{own_hits[e]}} & entry_ppn[e]);
      other_hit_ppn = other_hit_ppn | ({PAGE_WIDTH{other_hits[e]}} & entry_ppn[e]);
      own_hit_writable = own_hit_writable | (own_hits[e] & entry_writable[e]);
      other_hit_writable = other_hit_writable | (other_hits[e] & entry_writable[e]);
    end
  end

  // Flush
  // A flush waits while a chained chunk is here. The stage is never empty while a chained chunk
  // waits in the skid register or the coalescer, because that chunk moves in as soon as the one
  // before it leaves.
  logic flush_pending;

  assign flush_apply = flush_pending & ~(stage_valid & stage_chained);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_pending <= flush_request | (flush_pending & ~flush_apply);
      flush_done <= ~flush_request & ~flush_pending & ~downstream_marked;
    end
  end

  // Translated
  // A flush holds the chunk here for the cycle in which it clears the held pages, so that the
  // chunk looks up again after the flush.
  logic translated;

  assign translated = stage_empty | ((own_held | (look_own & own_hit)) & (~need_other | other_held | (look_other & other_hit)));
  assign out_valid = stage_valid & translated & ~flush_apply;
  assign advance = out_valid & out_ready;

  assign out_index = index;
  assign out_head_lanes = stage_head;
  assign out_tail_lanes = stage_tail;
  assign out_new_lanes = stage_new;
  assign out_opens = stage_opens;
  assign out_closes = closes;
  assign out_empty = stage_empty;

  always_comb begin
    if (!own_is_start) begin
      out_ppn = side_ppn;
      out_own_fault = side_fault;
      out_own_writable = side_writable;
      out_other_fault = start_fault;
      out_other_writable = start_writable;
    end else begin
      if (start_valid) begin
        out_ppn = start_ppn;
        out_own_fault = start_fault;
        out_own_writable = start_writable;
      end else begin
        out_ppn = own_hit_ppn;
        out_own_fault = 1'b0;
        out_own_writable = own_hit_writable;
      end
      if (side_valid) begin
        out_other_fault = side_fault;
        out_other_writable = side_writable;
      end else begin
        out_other_fault = 1'b0;
        out_other_writable = other_hit_writable;
      end
    end
  end

  // Fill inputs
  logic                  fill_valid;
  logic [PAGE_WIDTH-1:0] fill_vpn;
  logic [PAGE_WIDTH-1:0] fill_ppn;
  logic                  fill_fault;
  logic                  fill_writable;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= tlb_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_vpn <= tlb_fill_vpn;
    fill_ppn <= tlb_fill_ppn;
    fill_fault <= tlb_fill_fault;
    fill_writable <= tlb_fill_writable;
  end

  // Miss port
  logic miss_sending;
  logic miss_waiting;
  logic miss_stale;
  logic miss_side;
  logic want_own;
  logic want_other;
  logic miss_start;
  logic fill_match;
  logic fill_used;

  assign want_own = look_own & ~own_hit;
  assign want_other = look_other & ~other_hit;
  assign miss_start = ~miss_sending & ~miss_waiting & (want_own | want_other) & ~flush_apply;
  assign fill_match = fill_valid & miss_waiting & (fill_vpn == tlb_miss_vpn);
  assign fill_used = fill_match & ~miss_stale;

  assign tlb_miss_valid = miss_sending & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_sending <= 1'b0;
      miss_waiting <= 1'b0;
      miss_stale <= 1'b0;
      miss_side <= 1'b0;
      tlb_miss_vpn <= '0;
      stray_fill <= 1'b0;
      tlb_miss_sent <= 1'b0;
    end else begin
      if (miss_start) begin
        miss_sending <= 1'b1;
        miss_side <= ~want_own;
        tlb_miss_vpn <= want_own ? vpn : other_vpn;
      end else if (miss_sending & tlb_miss_ready) begin
        miss_sending <= 1'b0;
        miss_waiting <= 1'b1;
      end else if (fill_match) begin
        miss_waiting <= 1'b0;
      end

      if (fill_match) begin
        miss_stale <= 1'b0;
      end else if (flush_apply & (miss_sending | miss_waiting)) begin
        miss_stale <= 1'b1;
      end

      stray_fill <= fill_valid & ~fill_match;
      tlb_miss_sent <= miss_sending & tlb_miss_ready;
    end
  end

  // Held pages
  // Held pages are dropped when a new chain starts here and when a flush is applied.
  logic drop_held;

  assign drop_held = (stage_load & ~incoming_chained) | flush_apply;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
      side_valid <= 1'b0;
    end else if (drop_held) begin
      start_valid <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      if ((fill_used & ~miss_side) | (look_own & own_hit)) begin
        start_valid <= 1'b1;
      end
      if ((fill_used & miss_side) | (look_other & other_hit)) begin
        side_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_used & ~miss_side) begin
      start_vpn <= vpn;
      start_ppn <= fill_ppn;
      start_fault <= fill_fault;
      start_writable <= fill_writable;
    end else if (look_own & own_hit) begin
      start_vpn <= vpn;
      start_ppn <= own_hit_ppn;
      start_fault <= 1'b0;
      start_writable <= own_hit_writable;
    end

    if (fill_used & miss_side) begin
      side_ppn <= fill_ppn;
      side_fault <= fill_fault;
      side_writable <= fill_writable;
    end else if (look_other & other_hit) begin
      side_ppn <= other_hit_ppn;
      side_fault <= 1'b0;
      side_writable <= other_hit_writable;
    end
  end

  // Table fill in round-robin order
  // A fill that reports a fault is used by the waiting chunk and not kept.
  logic [ENTRY_SELECT_WIDTH-1:0] victim;
  logic                          keep_fill;

  assign keep_fill = fill_used & ~fill_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
    end else if (keep_fill & ~flush_apply) begin
      if (victim == ENTRY_SELECT_WIDTH'(TLB_ENTRIES - 1)) begin
        victim <= '0;
      end else begin
        victim <= victim + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      if (reset | flush_apply) begin
        entry_valid[e] <= 1'b0;
      end else if (keep_fill & (victim == ENTRY_SELECT_WIDTH'(e))) begin
        entry_valid[e] <= 1'b1;
      end
    end
  end

  assign miss_vpn_below = tlb_miss_vpn - 1'b1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      if (keep_fill & (victim == ENTRY_SELECT_WIDTH'(e))) begin
        entry_vpn[e] <= tlb_miss_vpn;
        entry_vpn_below[e] <= miss_vpn_below;
        entry_ppn[e] <= fill_ppn;
        entry_writable[e] <= fill_writable;
      end
    end
  end

  // Page that the store check compares with each entry in the next cycle: the entry's own page,
  // or the page just below it in the store check's next-page cycles. It is the value that the
  // entry's registers hold after this edge, so a fill at this edge is seen in the next cycle as
  // the fill's page. Registered here, so that one page per entry leaves the table from a flop.
  always_ff @(posedge clk) begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      if (keep_fill & (victim == ENTRY_SELECT_WIDTH'(e))) begin
        check_page[e] <= check_below_next ? miss_vpn_below : tlb_miss_vpn;
      end else begin
        check_page[e] <= check_below_next ? entry_vpn_below[e] : entry_vpn[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      table_valid[e] = entry_valid[e];
      table_page[e*PAGE_WIDTH +: PAGE_WIDTH] = check_page[e];
      table_writable[e] = entry_writable[e];
    end
  end

  assign idle = ~stage_valid & ~skid_valid;

endmodule
