// Per-lane split of a warp into head and tail chunks
//
// Each lane touches the bytes from its address to address plus size. We register the 64-byte chunk
// of its first byte (head) and of its last byte (tail), whether the two differ, and the low address
// bits that the request former needs. A lane whose last byte lies past the top of the 48-bit space
// has no needs and is reported faulted downstream. So has a store lane with a page that the
// micro-TLB holds as read-only in this cycle, so that no chunk of the store is left without bytes
// by a fault that a hit already tells.
module dcu_split
  import dcu_pkg::*;
#(
  parameter int TLB_ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         reset,

  // micro-TLB contents
  input  logic [TLB_ENTRIES-1:0]       table_valid,
  input  logic [TLB_ENTRIES*PAGE_WIDTH-1:0] table_vpn,
  input  logic [TLB_ENTRIES-1:0]       table_writable,

  // input register
  input  logic                         load,
  input  logic [LANES*VA_WIDTH-1:0]    warp_addr,
  input  logic [LANES-1:0]             warp_mask,
  input  logic [2:0]                   warp_size,
  input  logic                         warp_store,
  input  logic [TAG_WIDTH-1:0]         warp_tag,

  // split registers
  output logic [LANES*CHUNK_WIDTH-1:0] chunk_head,
  output logic [LANES*CHUNK_WIDTH-1:0] chunk_tail,
  output logic [LANES-1:0]             crosses,
  output logic [LANES-1:0]             needs,
  output logic [LANES-1:0]             active,
  output logic [LANES*6-1:0]           offset,
  output logic [2:0]                   size,
  output logic                         store,
  output logic [TAG_WIDTH-1:0]         tag
);

  localparam int OFFSET_WIDTH = 6;

  logic [CHUNK_WIDTH-1:0]  lane_head [LANES];
  logic [CHUNK_WIDTH-1:0]  lane_tail [LANES];
  logic [OFFSET_WIDTH-1:0] lane_offset [LANES];
  logic [LANES-1:0]        lane_crosses;
  logic [LANES-1:0]        lane_overflow;
  logic [LANES-1:0]        lane_read_only;

  // Lane decoders
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [VA_WIDTH-1:0]   address;
      logic [OFFSET_WIDTH:0] low_end;

      address = warp_addr[j*VA_WIDTH +: VA_WIDTH];
      low_end = {1'b0, address[OFFSET_WIDTH-1:0]} + {4'b0000, warp_size};
      lane_offset[j] = address[OFFSET_WIDTH-1:0];
      lane_head[j] = address[VA_WIDTH-1:OFFSET_WIDTH];
      lane_crosses[j] = low_end[OFFSET_WIDTH];
      lane_tail[j] = lane_head[j] + {{(CHUNK_WIDTH-1){1'b0}}, lane_crosses[j]};
      lane_overflow[j] = lane_crosses[j] & (&lane_head[j]);
    end
  end

  // Read-only pages held by the micro-TLB
  // The tail chunk's page is the head chunk's page unless the lane crosses into the next page.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [PAGE_WIDTH-1:0] head_page;
      logic [PAGE_WIDTH-1:0] tail_page;

      head_page = lane_head[j][CHUNK_WIDTH-1 -: PAGE_WIDTH];
      tail_page = lane_tail[j][CHUNK_WIDTH-1 -: PAGE_WIDTH];
      lane_read_only[j] = 1'b0;
      for (int e = 0; e < TLB_ENTRIES; e++) begin
        logic [PAGE_WIDTH-1:0] entry_page;

        entry_page = table_vpn[e*PAGE_WIDTH +: PAGE_WIDTH];
        if (table_valid[e] & ~table_writable[e] & ((head_page == entry_page) | (tail_page == entry_page))) begin
          lane_read_only[j] = 1'b1;
        end
      end
    end
  end

  // Split registers
  always_ff @(posedge clk) begin
    if (reset) begin
      needs <= '0;
    end else if (load) begin
      needs <= warp_mask & ~lane_overflow & ~({LANES{warp_store}} & lane_read_only);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < LANES; j++) begin
        chunk_head[j*CHUNK_WIDTH +: CHUNK_WIDTH] <= lane_head[j];
        chunk_tail[j*CHUNK_WIDTH +: CHUNK_WIDTH] <= lane_tail[j];
        offset[j*OFFSET_WIDTH +: OFFSET_WIDTH] <= lane_offset[j];
      end
      crosses <= lane_crosses;
      active <= warp_mask;
      size <= warp_size;
      store <= warp_store;
      tag <= warp_tag;
    end
  end

endmodule
