// Protocol and reset checks at the block's ports, independent of the models
module tb_port_checker (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          lsu_req_ready,
  input  logic [1:0]    l1_req_valid,
  input  logic          l1_req_ready,
  input  logic [85:0]   l1_req_addr,
  input  logic [63:0]   l1_req_mask,
  input  logic [17:0]   l1_req_slot,
  input  logic [1:0]    l1_req_store,
  input  logic [63:0]   l1_req_lanes,
  input  logic [1:0]    l1_req_last,
  input  logic [1:0]    l1_rsp_valid,
  input  logic          l1_rsp_ready,
  input  logic [17:0]   l1_rsp_slot,
  input  logic          wb_valid,
  input  logic          wb_ready,
  input  logic [7:0]    wb_tag,
  input  logic [2:0]    wb_group,
  input  logic          wb_last,
  input  logic          wb_store,
  input  logic [255:0]  wb_data,
  input  logic [31:0]   wb_fault,
  input  logic          tlb_miss_valid,
  input  logic          tlb_miss_ready,
  input  logic [31:0]   tlb_miss_vpn,
  input  logic [31:0]   apb_prdata,
  input  logic          apb_pready,
  input  logic          apb_pslverr,
  output logic          core_in_reset,
  output logic          apb_in_reset,
  output logic          core_reset_seen
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_common::*;

  // Reset windows as the interface defines them, from the second rising edge at which the reset
  // input is sampled low to the second rising edge at which it is sampled high
  logic core_stage1 = 1'b0;
  logic core_stage2 = 1'b0;
  logic apb_stage1 = 1'b0;
  logic apb_stage2 = 1'b0;
  int unsigned core_edges = 0;
  int unsigned apb_edges = 0;
  int unsigned core_high_edges = 0;
  bit core_window_reported = 1'b0;

  initial begin
    core_reset_seen = 1'b0;
  end

  assign core_in_reset = !core_stage2;
  assign apb_in_reset = !apb_stage2;

  // Outputs come from flops that clear at the first edge in reset, so they are held low one
  // cycle later than the readies, which the reset gates at once
  logic core_outputs_reset = 1'b1;
  logic apb_outputs_reset = 1'b1;

  always @(posedge clk)
    core_outputs_reset <= core_in_reset;

  always @(posedge pclk)
    apb_outputs_reset <= apb_in_reset;

  always @(posedge clk) begin
    core_stage2 <= core_stage1;
    core_stage1 <= rst_n;
    core_edges <= core_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    apb_stage2 <= apb_stage1;
    apb_stage1 <= presetn;
    apb_edges <= apb_edges + 1;
  end

  // Port values one core cycle back
  logic [1:0]    last_l1_valid;
  logic          last_l1_ready;
  logic [85:0]   last_l1_addr;
  logic [63:0]   last_l1_mask;
  logic [17:0]   last_l1_slot;
  logic [1:0]    last_l1_store;
  logic [63:0]   last_l1_lanes;
  logic [1:0]    last_l1_last;
  logic          last_wb_valid;
  logic          last_wb_ready;
  logic [7:0]    last_wb_tag;
  logic [2:0]    last_wb_group;
  logic          last_wb_last;
  logic          last_wb_store;
  logic [255:0]  last_wb_data;
  logic [31:0]   last_wb_fault;
  logic          last_miss_valid;
  logic          last_miss_ready;
  logic [31:0]   last_miss_vpn;
  logic          last_exempt = 1'b1;
  logic          last_bank_clash = 1'b0;

  function automatic bit channel_changed(int c);
    return l1_req_addr[43*c +: 43] != last_l1_addr[43*c +: 43]
        || l1_req_mask[32*c +: 32] != last_l1_mask[32*c +: 32]
        || l1_req_slot[9*c +: 9] != last_l1_slot[9*c +: 9]
        || l1_req_store[c] != last_l1_store[c]
        || l1_req_lanes[32*c +: 32] != last_l1_lanes[32*c +: 32]
        || l1_req_last[c] != last_l1_last[c];
  endfunction

  always @(negedge clk) begin
    bit exempt;
    // no judgement before the first reset has acted, nor across a reset's edges
    exempt = !core_reset_seen || core_in_reset || !core_stage2 || core_edges < 4;

    if (!core_in_reset)
      core_window_reported <= 1'b0;
    if (core_in_reset && core_edges > 3) begin
      string place;
      core_reset_seen <= 1'b1;
      // one report for each reset window, saying where in the window it was seen
      place = core_high_edges == 0 ? "with rst_n still sampled low"
                                   : $sformatf("%0d edges after rst_n was sampled high", core_high_edges - 1);
      if (!core_window_reported && (lsu_req_ready || l1_rsp_ready)) begin
        fail($sformatf("a core ready is high in reset, %s: lsu_req_ready %0b l1_rsp_ready %0b",
                       place, lsu_req_ready, l1_rsp_ready));
        core_window_reported <= 1'b1;
      end
      if (!core_window_reported && core_outputs_reset
          && (l1_req_valid != 0 || wb_valid || tlb_miss_valid)) begin
        fail($sformatf("a core valid is high in reset, %s: l1_req_valid %0b wb_valid %0b tlb_miss_valid %0b",
                       place, l1_req_valid, wb_valid, tlb_miss_valid));
        core_window_reported <= 1'b1;
      end
      if (!core_window_reported && core_outputs_reset
          && (l1_req_addr != 0 || l1_req_mask != 0 || l1_req_slot != 0 || l1_req_store != 0 || l1_req_lanes != 0
              || l1_req_last != 0 || wb_tag != 0 || wb_group != 0 || wb_last != 0 || wb_store != 0
              || wb_data != 0 || wb_fault != 0 || tlb_miss_vpn != 0)) begin
        fail($sformatf("a core output is not low in reset, %s", place));
        core_window_reported <= 1'b1;
      end
    end

    if (!exempt && !last_exempt) begin
      // a valid holds its payload until the transfer
      if (last_l1_valid != 0 && !last_l1_ready) begin
        if (l1_req_valid != last_l1_valid)
          fail($sformatf("l1_req_valid changed from %0b to %0b without a transfer", last_l1_valid, l1_req_valid));
        for (int c = 0; c < 2; c++)
          if (last_l1_valid[c] && channel_changed(c))
            fail($sformatf("L1 request channel %0d changed while waiting for l1_req_ready", c));
      end
      if (last_wb_valid && !last_wb_ready
          && (!wb_valid || wb_tag != last_wb_tag || wb_group != last_wb_group || wb_last != last_wb_last
              || wb_store != last_wb_store || wb_data != last_wb_data || wb_fault != last_wb_fault))
        fail("writeback beat changed or dropped while waiting for wb_ready");
      if (last_miss_valid && !last_miss_ready && (!tlb_miss_valid || tlb_miss_vpn != last_miss_vpn))
        fail("TLB miss changed or dropped while waiting for tlb_miss_ready");
    end

    // l1_rsp_ready is low only in the cycle after both channels were taken into one bank. It is
    // judged from the first cycle out of reset, in which it must be high: nothing was taken at
    // the edge that ended the reset, since the readies are low in reset.
    if (!exempt && l1_rsp_ready == (!last_exempt && last_bank_clash))
      fail($sformatf("l1_rsp_ready is %0b, but both channels %s taken into one bank at the last edge%s",
                     l1_rsp_ready, !last_exempt && last_bank_clash ? "were" : "were not",
                     last_exempt ? ", the first out of reset" : ""));

    // the fault mask is zero except on an instruction's last beat
    if (core_reset_seen && !core_in_reset && !(wb_valid && wb_last) && wb_fault != 0)
      fail($sformatf("wb_fault %08h outside a last beat (wb_valid %0b wb_last %0b)", wb_fault, wb_valid, wb_last));
    if (core_reset_seen && !core_in_reset) begin
      for (int c = 0; c < 2; c++)
        if (l1_req_valid[c] && !l1_req_store[c] && l1_req_last[c])
          fail($sformatf("load request on channel %0d marked last", c));
    end

    last_exempt <= exempt;
    last_bank_clash <= l1_rsp_valid == 2'b11 && l1_rsp_ready && l1_rsp_slot[1:0] == l1_rsp_slot[10:9];
    last_l1_valid <= l1_req_valid;
    last_l1_ready <= l1_req_ready;
    last_l1_addr <= l1_req_addr;
    last_l1_mask <= l1_req_mask;
    last_l1_slot <= l1_req_slot;
    last_l1_store <= l1_req_store;
    last_l1_lanes <= l1_req_lanes;
    last_l1_last <= l1_req_last;
    last_wb_valid <= wb_valid;
    last_wb_ready <= wb_ready;
    last_wb_tag <= wb_tag;
    last_wb_group <= wb_group;
    last_wb_last <= wb_last;
    last_wb_store <= wb_store;
    last_wb_data <= wb_data;
    last_wb_fault <= wb_fault;
    last_miss_valid <= tlb_miss_valid;
    last_miss_ready <= tlb_miss_ready;
    last_miss_vpn <= tlb_miss_vpn;
  end

  // APB outputs are low while the APB domain is in reset
  always @(negedge pclk) begin
    if (apb_in_reset && apb_edges > 3) begin
      if (apb_pready || apb_outputs_reset && (apb_pslverr || apb_prdata != 0))
        fail($sformatf("an APB output is not low in the APB reset: pready %0b pslverr %0b prdata %08h",
                       apb_pready, apb_pslverr, apb_prdata));
    end
  end

endmodule
