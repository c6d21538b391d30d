// Shared-TLB model that answers each miss with one fill after a delay, and can send fills that answer nothing
package tb_tlb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import dcu_reference::*;
  import tb_common::*;

  typedef struct {
    page_t vpn;
    page_t ppn;
    bit fault;
    bit writable;
  } fill_t;

  typedef struct {
    fill_t answer;
    int unsigned due;
  } miss_t;

  class TlbModel;
    PageTable pages;
    Monitor scoreboard;
    ReadyPattern miss_ready;
    int delay_min;
    int delay_max;
    bit hold_fills;
    bit keep_on_reset;
    bit suspended;
    bit junk_when_idle;

    miss_t outstanding [$];
    fill_t injected [$];
    fill_t late [$];
    bit filling;
    fill_t fill_now;
    bit fill_answers_miss;

    int unsigned misses;
    int unsigned fills_sent;
    int unsigned strays_sent;
    page_t miss_log [$];

    function new(PageTable page_table, Monitor board);
      pages = page_table;
      scoreboard = board;
      miss_ready = new();
      delay_min = 4;
      delay_max = 12;
      hold_fills = 1'b0;
      keep_on_reset = 1'b0;
      suspended = 1'b0;
      junk_when_idle = 1'b1;
      filling = 1'b0;
      fill_answers_miss = 1'b0;
      misses = 0;
      fills_sent = 0;
      strays_sent = 0;
    endfunction

    function bit quiet();
      return outstanding.size() == 0 && injected.size() == 0 && !filling;
    endfunction

    function void inject(page_t vpn, page_t ppn, bit fault, bit writable);
      fill_t extra;
      extra.vpn = vpn;
      extra.ppn = ppn;
      extra.fault = fault;
      extra.writable = writable;
      injected.push_back(extra);
    endfunction

    function void drive(ref core_inputs_t inputs);
      inputs.tlb_miss_ready = miss_ready.next();

      filling = 1'b0;
      fill_answers_miss = 1'b0;
      if (suspended) begin
      end else if (injected.size() > 0) begin
        fill_now = injected.pop_front();
        filling = 1'b1;
        strays_sent++;
      end else if (outstanding.size() > 0 && !hold_fills && outstanding[0].due <= cycle) begin
        fill_now = outstanding[0].answer;
        filling = 1'b1;
        fill_answers_miss = 1'b1;
      end
      inputs.tlb_fill_valid = filling;
      if (filling) begin
        inputs.tlb_fill_vpn = fill_now.vpn;
        inputs.tlb_fill_ppn = fill_now.ppn;
        inputs.tlb_fill_fault = fill_now.fault;
        inputs.tlb_fill_writable = fill_now.writable;
      end else if (junk_when_idle) begin
        inputs.tlb_fill_vpn = 32'(rng.next());
        inputs.tlb_fill_ppn = 32'(rng.next());
        inputs.tlb_fill_fault = rng.chance(50);
        inputs.tlb_fill_writable = rng.chance(50);
      end
    endfunction

    function void sample(core_outputs_t outputs, core_inputs_t inputs);
      if (outputs.tlb_miss_valid && inputs.tlb_miss_ready) begin
        miss_t miss;
        translation_t entry;
        // the fill of the previous miss must have been seen before the next miss goes out
        if (outstanding.size() > 0)
          fail($sformatf("miss for VPN %08h sent while the miss for VPN %08h is outstanding",
                         outputs.tlb_miss_vpn, outstanding[0].answer.vpn));
        entry = pages.lookup(outputs.tlb_miss_vpn);
        miss.answer.vpn = outputs.tlb_miss_vpn;
        miss.answer.ppn = entry.valid ? entry.ppn : 32'(rng.next());
        miss.answer.fault = !entry.valid;
        miss.answer.writable = entry.valid ? entry.writable : rng.chance(50);
        miss.due = cycle + int'(rng.range(delay_min, delay_max));
        outstanding.push_back(miss);
        misses++;
        miss_log.push_back(outputs.tlb_miss_vpn);
        scoreboard.miss_sent(outputs.tlb_miss_vpn);
        trace($sformatf("TLB miss %08h", outputs.tlb_miss_vpn));
      end
      if (filling) begin
        scoreboard.fill_taken(fill_now.vpn, fill_now.fault, fill_now.writable, fill_answers_miss, cycle);
        if (fill_answers_miss)
          void'(outstanding.pop_front());
        fills_sent++;
        filling = 1'b0;
      end
    endfunction

    // Fills of misses made before a core reset, kept back by the test and sent later as strays
    function void release_late();
      while (late.size() > 0)
        injected.push_back(late.pop_front());
    endfunction

    // On a core reset the shared TLB drops this block's outstanding miss

    function void core_reset();
      if (keep_on_reset)
        foreach (outstanding[m])
          late.push_back(outstanding[m].answer);
      outstanding.delete();
      filling = 1'b0;
      misses = 0;
    endfunction
  endclass

endpackage
