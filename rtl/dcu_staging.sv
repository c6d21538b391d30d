// Return staging buffer: 512 sector slots in four banks, with arrived bits and the stray check.
// Slot s lives in bank s[1:0] at address s[8:2], and each bank is four 128x64 macros side by side.
// A return is written one cycle after capture unless it is stray, and its arrived bit is set with
// the write. The arrived bits of a pair are cleared when the front gives the pair out again.
// Reads are registered in each bank's channel and reach the macros one cycle after the pass.
module dcu_staging
  import dcu_pkg::*;
#(
  localparam int LOOKUPS = 8,
  localparam int BANKS = 4,
  localparam int ADDR_WIDTH = 7
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic [1:0]                     return_valid,
  input  logic [2*SLOT_WIDTH-1:0]        return_slot,
  input  logic [2*SECTOR_BITS-1:0]       return_data,

  input  logic [PAIR_PTR_WIDTH-1:0]      pair_alloc_ptr,
  input  logic                           pair_alloc_valid,
  input  logic [PAIR_PTR_WIDTH-1:0]      pair_release_ptr,
  output logic [1:0]                     stray_return_count,

  input  logic [LOOKUPS*SLOT_WIDTH-1:0]  lookup_slot,
  output logic [LOOKUPS-1:0]             lookup_arrived,

  input  logic [BANKS-1:0]               read_enable,
  input  logic [BANKS*ADDR_WIDTH-1:0]    read_addr,
  output logic [BANKS*SECTOR_BITS-1:0]   read_data
);

  localparam int WORDS = 4;
  localparam int SLOTS = 512;

  logic [SLOTS-1:0]              arrived_q;
  logic [1:0][SLOT_WIDTH-1:0]    slot;
  logic [1:0][SECTOR_BITS-1:0]   data;
  logic [1:0]                    in_range;
  logic [1:0]                    stray;
  logic [1:0]                    write;
  logic [PAIR_PTR_WIDTH-1:0]     occupancy;

  assign slot = return_slot;
  assign data = return_data;

  // Stray check
  // A slot is allocated while its pair lies in [release, alloc) on the pair ring.
  assign occupancy = pair_alloc_ptr - pair_release_ptr;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [PAIR_WIDTH-1:0] distance;

    assign distance = slot[c][SLOT_WIDTH-1:1] - pair_release_ptr[PAIR_WIDTH-1:0];
    assign in_range[c] = {1'b0, distance} < occupancy;
    assign stray[c] = return_valid[c] & (~in_range[c] | arrived_q[slot[c]]);
    assign write[c] = return_valid[c] & ~stray[c];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_return_count <= 2'd0;
    end else begin
      stray_return_count <= {stray[0] & stray[1], stray[0] ^ stray[1]};
    end
  end

  // Arrived bits
  // The set does not wait for the stray check. A stray return either finds
  // its bit already set or names a pair outside the ring, whose bits are
  // cleared when the pair is given out.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset || (pair_alloc_valid && pair_alloc_ptr[PAIR_WIDTH-1:0] == PAIR_WIDTH'(s / 2))) begin
        arrived_q[s] <= 1'b0;
      end else if ((return_valid[0] && slot[0] == SLOT_WIDTH'(s)) || (return_valid[1] && slot[1] == SLOT_WIDTH'(s))) begin
        arrived_q[s] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < LOOKUPS; i++) begin : g_lookup
    assign lookup_arrived[i] = arrived_q[lookup_slot[i*SLOT_WIDTH +: SLOT_WIDTH]];
  end

  // Read registers
  logic [BANKS-1:0]              read_enable_q;
  logic [BANKS*ADDR_WIDTH-1:0]   read_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= read_enable;
    end
    read_addr_q <= read_addr;
  end

  // Banks
  // Both channels of one cycle never name the same bank, because the return
  // port holds channel 1 back for a cycle on a clash. So the address and data
  // follow the bank alone, and only the write enable waits for the stray check
  // with its lookup of 512 arrived bits.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    aim0;
    logic                    take0;
    logic                    take1;
    logic                    write_enable;
    logic [ADDR_WIDTH-1:0]   write_addr;
    logic [SECTOR_BITS-1:0]  write_data;

    assign aim0 = return_valid[0] & (slot[0][1:0] == 2'(b));
    assign take0 = write[0] & (slot[0][1:0] == 2'(b));
    assign take1 = write[1] & (slot[1][1:0] == 2'(b));
    assign write_enable = take0 | take1;
    assign write_addr = aim0 ? slot[0][SLOT_WIDTH-1:2] : slot[1][SLOT_WIDTH-1:2];
    assign write_data = aim0 ? data[0] : data[1];

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      dcu_sram_128x64 u_ram (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (read_enable_q[b]),
        .read_addr    (read_addr_q[b*ADDR_WIDTH +: ADDR_WIDTH]),
        .read_data    (read_data[b*SECTOR_BITS + w*64 +: 64]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[w*64 +: 64]),
        .write_mask   ({64{1'b1}})
      );
    end
  end

endmodule
