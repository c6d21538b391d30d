// Per-lane split of a warp into head and tail chunks
//
// Each lane touches the bytes from its address to address plus size. We register the 64-byte chunk
// of its first byte (head) and of its last byte (tail), whether the two differ, and the low address
// bits that the request former needs. A lane whose last byte lies past the top of the 48-bit space
// has no needs and is reported faulted downstream, and so has a store lane that the store check
// finds on a read-only page.
module dcu_split
  import dcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // store lanes on read-only held pages
  input  logic [LANES-1:0]             read_only,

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

  // Split registers
  always_ff @(posedge clk) begin
    if (reset) begin
      needs <= '0;
    end else if (load) begin
      needs <= warp_mask & ~lane_overflow & ~({LANES{warp_store}} & read_only);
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
