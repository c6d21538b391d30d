// Store lanes on pages that the micro-TLB holds without write permission
//
// Every lane's first page and, when its bytes run into the next page, that page as well are
// compared with every entry in the cycle in which the warp leaves the input register. A store
// lane found on a read-only page faults in the split unit and has no need, so that no chunk of the
// store is left without bytes by a fault on a hit. The next page is matched as an entry's page
// minus one, so the lanes need no adder of their own.
module dcu_store_check
  import dcu_pkg::*;
#(
  parameter int TLB_ENTRIES = 16
) (
  // input register
  input  logic [LANES*VA_WIDTH-1:0]          warp_addr,
  input  logic [2:0]                         warp_size,

  // micro-TLB contents
  input  logic [TLB_ENTRIES-1:0]             table_valid,
  input  logic [TLB_ENTRIES*PAGE_WIDTH-1:0]  table_vpn,
  input  logic [TLB_ENTRIES-1:0]             table_writable,

  // lanes with a read-only page
  output logic [LANES-1:0]                   read_only
);

  localparam int PAGE_OFFSET = VA_WIDTH - PAGE_WIDTH;

  // Read-only entries
  logic [TLB_ENTRIES-1:0]  entry_read_only;
  logic [PAGE_WIDTH-1:0]   entry_page [TLB_ENTRIES];
  logic [PAGE_WIDTH-1:0]   entry_page_below [TLB_ENTRIES];

  always_comb begin
    for (int e = 0; e < TLB_ENTRIES; e++) begin
      entry_read_only[e] = table_valid[e] & ~table_writable[e];
      entry_page[e] = table_vpn[e*PAGE_WIDTH +: PAGE_WIDTH];
      entry_page_below[e] = entry_page[e] - 1'b1;
    end
  end

  // Lane compares
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [VA_WIDTH-1:0]    address;
      logic [PAGE_WIDTH-1:0]  page;
      logic [3:0]             low_end;
      logic                   next_page;

      address = warp_addr[j*VA_WIDTH +: VA_WIDTH];
      page = address[VA_WIDTH-1:PAGE_OFFSET];
      low_end = {1'b0, address[2:0]} + {1'b0, warp_size};
      next_page = low_end[3] & (&address[PAGE_OFFSET-1:3]);
      read_only[j] = 1'b0;
      for (int e = 0; e < TLB_ENTRIES; e++) begin
        if (entry_read_only[e] & ((page == entry_page[e]) | (next_page & (page == entry_page_below[e])))) begin
          read_only[j] = 1'b1;
        end
      end
    end
  end

endmodule
