// Four-state reset check of daphnis_cu in Icarus Verilog
`timescale 1ns/1ps

module reset_check_tb;

  // Minimum reset lengths of the Daphnis-CU interface (section Resets): 4 pclk and 16 clk
  // cycles for rst_n, 4 pclk and 4 clk cycles for presetn, both 40 ns in functional mode.
  localparam realtime CORE_HIGH = 0.471;
  localparam realtime CORE_LOW = 0.472;
  localparam realtime APB_HALF = 5.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int CORE_CYCLES_AFTER = 200;
  localparam int APB_CYCLES_AFTER = 12;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always begin
    #CORE_LOW clk = 1'b1;
    #CORE_HIGH clk = 1'b0;
  end

  always #APB_HALF pclk = ~pclk;

  // Idle inputs
  // Valids are low and readies high. Data inputs are left unknown, since a
  // neighbour may drive anything on them while its valid is low.
  logic            scan_en = 1'b0;
  logic [16:0]     scan_in = '0;
  logic            lsu_req_valid = 1'b0;
  logic [1535:0]   lsu_req_addr = 'x;
  logic [31:0]     lsu_req_mask = 'x;
  logic [2:0]      lsu_req_size = 'x;
  logic            lsu_req_store = 1'bx;
  logic [7:0]      lsu_req_tag = 'x;
  logic            l1_req_ready = 1'b1;
  logic [1:0]      l1_rsp_valid = 2'b00;
  logic [17:0]     l1_rsp_slot = 'x;
  logic [511:0]    l1_rsp_data = 'x;
  logic            wb_ready = 1'b1;
  logic            tlb_miss_ready = 1'b1;
  logic            tlb_fill_valid = 1'b0;
  logic [31:0]     tlb_fill_vpn = 'x;
  logic [31:0]     tlb_fill_ppn = 'x;
  logic            tlb_fill_fault = 1'bx;
  logic            tlb_fill_writable = 1'bx;
  logic            apb_psel = 1'b0;
  logic            apb_penable = 1'b0;
  logic            apb_pwrite = 1'b0;
  logic [11:0]     apb_paddr = 'x;
  logic [31:0]     apb_pwdata = 'x;

  logic [16:0]     scan_out;
  logic            lsu_req_ready;
  logic [1:0]      l1_req_valid;
  logic [85:0]     l1_req_addr;
  logic [63:0]     l1_req_mask;
  logic [17:0]     l1_req_slot;
  logic [1:0]      l1_req_store;
  logic [63:0]     l1_req_lanes;
  logic [1:0]      l1_req_last;
  logic            l1_rsp_ready;
  logic            wb_valid;
  logic [7:0]      wb_tag;
  logic [2:0]      wb_group;
  logic            wb_last;
  logic            wb_store;
  logic [255:0]    wb_data;
  logic [31:0]     wb_fault;
  logic            tlb_miss_valid;
  logic [31:0]     tlb_miss_vpn;
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;

  daphnis_cu dut (.*);

  // Reported faults
  // Each output and problem is printed once, at its first sample.
  int failures = 0;
  string reported[$];

  task automatic report(input string name, input string problem);
    string message;
    bit seen;
    message = {name, " ", problem};
    seen = 1'b0;
    foreach (reported[i]) begin
      seen |= reported[i] == message;
    end
    if (!seen) begin
      reported.push_back(message);
      $display("RESET CHECK FAIL: %s, first at %0.3f ns", message, $realtime);
    end
    failures++;
  endtask

  task automatic known(input string name, input logic unknown);
    if (unknown) begin
      report(name, "is unknown (X or Z)");
    end
  endtask

  task automatic low(input string name, input logic not_low);
    if (not_low) begin
      report(name, "is not low in reset");
    end
  endtask

  // Reset windows
  // Each domain is in reset from the second edge that samples its reset low
  // until the second edge that samples it high. We follow both synchronisers
  // with our own two flops.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] apb_sync = 2'b00;
  int core_edges = 0;
  int apb_edges = 0;
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  int core_samples = 0;
  int apb_samples = 0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    core_edges <= core_edges + 1;
  end

  always @(posedge pclk) begin
    apb_sync <= {apb_sync[0], presetn};
    apb_edges <= apb_edges + 1;
  end

  // Core outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (core_edges >= 2) begin
      core_reset_cycles = core_sync[1] ? 0 : core_reset_cycles + 1;
    end

    // Readies are low from the first cycle in reset
    if (core_reset_cycles >= 1) begin
      known("lsu_req_ready", $isunknown(lsu_req_ready));
      known("l1_rsp_ready", $isunknown(l1_rsp_ready));
      low("lsu_req_ready", lsu_req_ready !== 1'b0);
      low("l1_rsp_ready", l1_rsp_ready !== 1'b0);
    end

    // Every other output is low from the second cycle in reset
    if (core_reset_cycles >= 2) begin
      low("scan_out", scan_out !== '0);
      low("l1_req_valid", l1_req_valid !== '0);
      low("l1_req_addr", l1_req_addr !== '0);
      low("l1_req_mask", l1_req_mask !== '0);
      low("l1_req_slot", l1_req_slot !== '0);
      low("l1_req_store", l1_req_store !== '0);
      low("l1_req_lanes", l1_req_lanes !== '0);
      low("l1_req_last", l1_req_last !== '0);
      low("wb_valid", wb_valid !== 1'b0);
      low("wb_tag", wb_tag !== '0);
      low("wb_group", wb_group !== '0);
      low("wb_last", wb_last !== 1'b0);
      low("wb_store", wb_store !== 1'b0);
      low("wb_data", wb_data !== '0);
      low("wb_fault", wb_fault !== '0);
      low("tlb_miss_valid", tlb_miss_valid !== 1'b0);
      low("tlb_miss_vpn", tlb_miss_vpn !== '0);
    end

    // Control outputs stay known from then on, in reset and out of it
    if (core_samples > 0 || core_reset_cycles >= 2) begin
      core_samples++;
      known("lsu_req_ready", $isunknown(lsu_req_ready));
      known("l1_rsp_ready", $isunknown(l1_rsp_ready));
      known("scan_out", $isunknown(scan_out));
      for (int c = 0; c < 2; c++) begin
        known($sformatf("l1_req_valid[%0d]", c), $isunknown(l1_req_valid[c]));
        known($sformatf("l1_req_store[%0d]", c), $isunknown(l1_req_store[c]));
        known($sformatf("l1_req_last[%0d]", c), $isunknown(l1_req_last[c]));
        if (l1_req_valid[c] === 1'b1) begin
          known($sformatf("l1_req_addr channel %0d", c), $isunknown(l1_req_addr[43*c +: 43]));
          known($sformatf("l1_req_mask channel %0d", c), $isunknown(l1_req_mask[32*c +: 32]));
          known($sformatf("l1_req_slot channel %0d", c), $isunknown(l1_req_slot[9*c +: 9]));
          known($sformatf("l1_req_lanes channel %0d", c), $isunknown(l1_req_lanes[32*c +: 32]));
        end
      end
      known("wb_valid", $isunknown(wb_valid));
      known("wb_last", $isunknown(wb_last));
      known("wb_store", $isunknown(wb_store));
      known("wb_fault", $isunknown(wb_fault));
      if (wb_valid === 1'b1) begin
        known("wb_tag", $isunknown(wb_tag));
        known("wb_group", $isunknown(wb_group));
        known("wb_data", $isunknown(wb_data));
      end
      known("tlb_miss_valid", $isunknown(tlb_miss_valid));
      if (tlb_miss_valid === 1'b1) begin
        known("tlb_miss_vpn", $isunknown(tlb_miss_vpn));
      end
    end
  end

  // APB outputs, sampled mid-cycle
  always @(negedge pclk) begin
    if (apb_edges >= 2) begin
      apb_reset_cycles = apb_sync[1] ? 0 : apb_reset_cycles + 1;
    end

    if (apb_reset_cycles >= 2) begin
      low("apb_pready", apb_pready !== 1'b0);
      low("apb_pslverr", apb_pslverr !== 1'b0);
      low("apb_prdata", apb_prdata !== '0);
    end

    if (apb_samples > 0 || apb_reset_cycles >= 2) begin
      apb_samples++;
      known("apb_pready", $isunknown(apb_pready));
      known("apb_pslverr", $isunknown(apb_pslverr));
      if (apb_pready === 1'b1) begin
        known("apb_prdata", $isunknown(apb_prdata));
      end
    end
  end

  // Both resets together at their minimum length, from an unknown start
  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge clk);
    repeat (CORE_CYCLES_AFTER) @(posedge clk);
    repeat (APB_CYCLES_AFTER) @(posedge pclk);
    @(negedge pclk);

    if (core_samples == 0 || apb_samples == 0) begin
      $fatal(1, "RESET CHECK FAIL: no sample was taken (core %0d, APB %0d)", core_samples, apb_samples);
    end
    if (failures > 0) begin
      $fatal(1, "RESET CHECK FAIL: %0d failing samples", failures);
    end
    $display("RESET CHECK PASS: %0d core and %0d APB samples, no control output unknown", core_samples, apb_samples);
    $finish;
  end

endmodule
