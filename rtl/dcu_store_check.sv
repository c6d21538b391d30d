// Store lanes on pages that the micro-TLB holds without write permission
//
// A store spends at least two cycles in the input register. In the first, each lane's own page is
// compared with every entry; from the second on, the page that a lane's bytes run into is, and the
// store may leave. A store lane found on a read-only page faults in the split unit and has no
// need, so that no chunk of the store is left without bytes by a fault on a hit. The next page is
// matched as an entry's page minus one, which the micro-TLB keeps beside each entry, so one
// compare array serves both cycles. The micro-TLB registers the page of each entry that the
// compare needs in the next cycle, told by below_next, so the pages arrive from flops.
module dcu_store_check
  import dcu_pkg::*;
#(
  parameter int TLB_ENTRIES = 16
) (
  input  logic                               clk,
  input  logic                               reset,

  // input register
  input  logic                               warp_valid,
  input  logic                               warp_take,
  input  logic                               warp_store,
  input  logic [LANES*VA_WIDTH-1:0]          warp_addr,
  input  logic [2:0]                         warp_size,
  output logic                               warp_checked,

  // micro-TLB contents
  input  logic [TLB_ENTRIES-1:0]             table_valid,
  input  logic [TLB_ENTRIES*PAGE_WIDTH-1:0]  table_page,
  input  logic [TLB_ENTRIES-1:0]             table_writable,
  output logic                               below_next,

  // lanes with a read-only page, valid while the warp is checked
  output logic [LANES-1:0]                   read_only
);

  localparam int PAGE_OFFSET = VA_WIDTH - PAGE_WIDTH;

  // Cycle of the warp in the input register: seen from its second cycle on
  logic seen;

  assign below_next = ~reset & warp_valid & ~warp_take;

  always_ff @(posedge clk) begin
    seen <= below_next;
  end

  assign warp_checked = ~warp_store | seen;

  // Entries, with their own pages or, in the next-page cycles, the pages just below them
  logic [TLB_ENTRIES-1:0] entry_read_only;
  logic [PAGE_WIDTH-1:0]  entry_page [TLB_ENTRIES];

  always_comb begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      entry_read_only[e] = table_valid[e] & ~table_writable[e];
      entry_page[e] = table_page[e*PAGE_WIDTH +: PAGE_WIDTH];
    end
  end

  // Lane compares
  logic [LANES-1:0] hit;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [VA_WIDTH-1:0]   address;
      logic [PAGE_WIDTH-1:0] page;
      logic [3:0]            low_end;
      logic                  wanted;

      address = warp_addr[j*VA_WIDTH +: VA_WIDTH];
      page = address[VA_WIDTH-1:PAGE_OFFSET];
      low_end = {1'b0, address[2:0]} + {1'b0, warp_size};
      wanted = ~seen | (low_end[3] & (&address[PAGE_OFFSET-1:3]));
      hit[j] = 1'b0;
      for (int e = 0; e < TLB_ENTRIES; e++) begin
        if (wanted & entry_read_only[e] & (page == entry_page[e])) begin
          hit[j] = 1'b1;
        end
      end
    end
  end

  // Own-page result of the first cycle
  logic [LANES-1:0] own_read_only;

  always_ff @(posedge clk) begin
    if (~seen) begin
      own_read_only <= hit;
    end
  end

  assign read_only = own_read_only | hit;

endmodule
