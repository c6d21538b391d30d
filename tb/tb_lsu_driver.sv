// LSU driver that offers warp instructions in order and holds each until the block takes it
package tb_lsu_driver;

  timeunit 1ns;
  timeprecision 1ps;

  import dcu_reference::*;
  import tb_common::*;

  class LsuDriver;
    Monitor scoreboard;
    StoreSink l1;
    Instruction queue [$];
    Instruction current;
    bit offering;
    bit hold;
    int gap_percent;
    bit [7:0] next_tag;
    int unsigned taken;
    bit [1535:0] addresses;
    bit junk_when_idle;

    function new(Monitor board, StoreSink model);
      scoreboard = board;
      l1 = model;
      current = null;
      offering = 1'b0;
      hold = 1'b0;
      gap_percent = 0;
      next_tag = 8'd0;
      taken = 0;
      addresses = '0;
      junk_when_idle = 1'b1;
    endfunction

    // Tags go round, so that no two instructions in flight share one
    function void push(Instruction instruction);
      instruction.tag = next_tag;
      next_tag++;
      queue.push_back(instruction);
    endfunction

    function bit quiet();
      return queue.size() == 0 && !offering;
    endfunction

    function void drive(ref core_inputs_t inputs);
      if (!offering && !hold && queue.size() > 0 && !rng.chance(gap_percent)) begin
        current = queue.pop_front();
        offering = 1'b1;
        // inactive lanes carry junk, which the block must ignore
        for (int i = 0; i < LANES; i++)
          addresses[48*i +: 48] = current.mask[i] || !junk_when_idle ? current.addr[i] : 48'(rng.next());
      end
      inputs.lsu_req_valid = offering;
      if (offering) begin
        inputs.lsu_req_addr = addresses;
        inputs.lsu_req_mask = current.mask;
        inputs.lsu_req_size = current.size;
        inputs.lsu_req_store = current.store;
        inputs.lsu_req_tag = current.tag;
      end else if (junk_when_idle) begin
        for (int w = 0; w < 24; w++)
          inputs.lsu_req_addr[64*w +: 64] = rng.next();
        inputs.lsu_req_mask = 32'(rng.next());
        inputs.lsu_req_size = 3'(rng.next());
        inputs.lsu_req_store = rng.chance(50);
        inputs.lsu_req_tag = 8'(rng.next());
      end
    endfunction

    function void sample(core_outputs_t outputs, core_inputs_t inputs);
      scoreboard.input_ready(cycle, outputs.lsu_req_ready);
      if (offering && inputs.lsu_req_valid && outputs.lsu_req_ready) begin
        if (current.store)
          l1.store_data(current);
        scoreboard.accept(current, cycle);
        taken++;
        offering = 1'b0;
      end
    endfunction
  endclass

endpackage
