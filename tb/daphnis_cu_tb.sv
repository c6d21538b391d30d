// Self-checking top-level testbench of Daphnis-CU
module daphnis_cu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcu_reference::*;
  import tb_common::*;
  import tb_scoreboard::*;
  import tb_l1_model::*;
  import tb_tlb_model::*;
  import tb_lsu_driver::*;
  import tb_wb_sink::*;
  import tb_stimulus::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_STRAY_FILLS = 12'h010;
  localparam logic [11:0] REG_STRAY_RETURNS = 12'h014;
  localparam logic [11:0] REG_TLB_MISSES = 12'h018;
  localparam logic [11:0] REG_WARPS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4443_0001;
  localparam int RETURN_LATENCY_LIMIT = 8;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 2.3;
  localparam real CLK_START = 1.0;
  localparam real RESET_MINIMUM = 40.0;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam realtime TEST_DELAY = 0.05ns;

  // Clocks and resets
  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  initial begin
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Ports of the block
  logic          lsu_req_valid = 1'b0;
  logic          lsu_req_ready;
  logic [1535:0] lsu_req_addr = '0;
  logic [31:0]   lsu_req_mask = '0;
  logic [2:0]    lsu_req_size = '0;
  logic          lsu_req_store = 1'b0;
  logic [7:0]    lsu_req_tag = '0;
  logic          wb_valid;
  logic          wb_ready = 1'b0;
  logic [7:0]    wb_tag;
  logic [2:0]    wb_group;
  logic          wb_last;
  logic          wb_store;
  logic [255:0]  wb_data;
  logic [31:0]   wb_fault;
  logic [1:0]    l1_req_valid;
  logic          l1_req_ready = 1'b0;
  logic [85:0]   l1_req_addr;
  logic [63:0]   l1_req_mask;
  logic [17:0]   l1_req_slot;
  logic [1:0]    l1_req_store;
  logic [63:0]   l1_req_lanes;
  logic [1:0]    l1_req_last;
  logic [1:0]    l1_rsp_valid = '0;
  logic          l1_rsp_ready;
  logic [17:0]   l1_rsp_slot = '0;
  logic [511:0]  l1_rsp_data = '0;
  logic          tlb_miss_valid;
  logic          tlb_miss_ready = 1'b0;
  logic [31:0]   tlb_miss_vpn;
  logic          tlb_fill_valid = 1'b0;
  logic [31:0]   tlb_fill_vpn = '0;
  logic [31:0]   tlb_fill_ppn = '0;
  logic          tlb_fill_fault = 1'b0;
  logic          tlb_fill_writable = 1'b0;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  daphnis_cu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lsu_req_valid     (lsu_req_valid),
    .lsu_req_ready     (lsu_req_ready),
    .lsu_req_addr      (lsu_req_addr),
    .lsu_req_mask      (lsu_req_mask),
    .lsu_req_size      (lsu_req_size),
    .lsu_req_store     (lsu_req_store),
    .lsu_req_tag       (lsu_req_tag),
    .l1_req_valid      (l1_req_valid),
    .l1_req_ready      (l1_req_ready),
    .l1_req_addr       (l1_req_addr),
    .l1_req_mask       (l1_req_mask),
    .l1_req_slot       (l1_req_slot),
    .l1_req_store      (l1_req_store),
    .l1_req_lanes      (l1_req_lanes),
    .l1_req_last       (l1_req_last),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_ready      (l1_rsp_ready),
    .l1_rsp_slot       (l1_rsp_slot),
    .l1_rsp_data       (l1_rsp_data),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_tag            (wb_tag),
    .wb_group          (wb_group),
    .wb_last           (wb_last),
    .wb_store          (wb_store),
    .wb_data           (wb_data),
    .wb_fault          (wb_fault),
    .tlb_miss_valid    (tlb_miss_valid),
    .tlb_miss_ready    (tlb_miss_ready),
    .tlb_miss_vpn      (tlb_miss_vpn),
    .tlb_fill_valid    (tlb_fill_valid),
    .tlb_fill_vpn      (tlb_fill_vpn),
    .tlb_fill_ppn      (tlb_fill_ppn),
    .tlb_fill_fault    (tlb_fill_fault),
    .tlb_fill_writable (tlb_fill_writable),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  logic core_in_reset;
  logic apb_in_reset;
  logic core_reset_seen;

  tb_port_checker u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .lsu_req_ready   (lsu_req_ready),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_addr     (l1_req_addr),
    .l1_req_mask     (l1_req_mask),
    .l1_req_slot     (l1_req_slot),
    .l1_req_store    (l1_req_store),
    .l1_req_lanes    (l1_req_lanes),
    .l1_req_last     (l1_req_last),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_ready    (l1_rsp_ready),
    .l1_rsp_slot     (l1_rsp_slot),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_tag          (wb_tag),
    .wb_group        (wb_group),
    .wb_last         (wb_last),
    .wb_store        (wb_store),
    .wb_data         (wb_data),
    .wb_fault        (wb_fault),
    .tlb_miss_valid  (tlb_miss_valid),
    .tlb_miss_ready  (tlb_miss_ready),
    .tlb_miss_vpn    (tlb_miss_vpn),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_in_reset   (core_in_reset),
    .apb_in_reset    (apb_in_reset),
    .core_reset_seen (core_reset_seen)
  );

  tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Bench models
  PageTable pages;
  Memory l1_memory;
  Memory reference_memory;
  Scoreboard scoreboard;
  L1Model l1;
  TlbModel tlb;
  LsuDriver lsu;
  WritebackSink wb;
  PageSet page_set;
  core_inputs_t drive_values;
  core_outputs_t seen;
  bit models_ready = 1'b0;
  bit reset_handled = 1'b0;
  int unsigned core_resets = 0;
  int unsigned expected_stray_returns = 0;
  int unsigned expected_stray_fills = 0;
  int unsigned last_progress_cycle = 0;
  int unsigned cycle_limit = 60000;
  string test_name = "";

  initial begin
    pages = new();
    l1_memory = new();
    reference_memory = new();
    scoreboard = new(pages, reference_memory);
    l1 = new(scoreboard, l1_memory);
    tlb = new(pages, scoreboard);
    lsu = new(scoreboard, l1);
    wb = new(scoreboard);
    page_set = new(pages);
    drive_values = '0;
    models_ready = 1'b1;
  end

  // Sample in the middle of each core cycle, where the transfers of the coming edge are decided
  always @(negedge clk) begin
    if (models_ready) begin
      seen.lsu_req_ready = lsu_req_ready;
      seen.l1_req_valid = l1_req_valid;
      seen.l1_req_addr = l1_req_addr;
      seen.l1_req_mask = l1_req_mask;
      seen.l1_req_slot = l1_req_slot;
      seen.l1_req_store = l1_req_store;
      seen.l1_req_lanes = l1_req_lanes;
      seen.l1_req_last = l1_req_last;
      seen.l1_rsp_ready = l1_rsp_ready;
      seen.wb_valid = wb_valid;
      seen.wb_tag = wb_tag;
      seen.wb_group = wb_group;
      seen.wb_last = wb_last;
      seen.wb_store = wb_store;
      seen.wb_data = wb_data;
      seen.wb_fault = wb_fault;
      seen.tlb_miss_valid = tlb_miss_valid;
      seen.tlb_miss_vpn = tlb_miss_vpn;

      if (core_in_reset) begin
        if (!reset_handled && core_reset_seen)
          enter_core_reset();
      end else if (core_reset_seen) begin
        reset_handled = 1'b0;
        if ((seen.wb_valid && drive_values.wb_ready) || (seen.l1_req_valid != 0 && drive_values.l1_req_ready)
            || scoreboard.idle())
          last_progress_cycle = cycle;
        lsu.sample(seen, drive_values);
        l1.sample(seen, drive_values);
        tlb.sample(seen, drive_values);
        wb.sample(seen, drive_values);
      end

      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
        finish_run();
      end
      if (cycle - last_progress_cycle > 20000) begin
        fail($sformatf("watchdog: no beat or request for 20000 cycles with %0d instructions in flight", scoreboard.inflight.size()));
        finish_run();
      end
    end
  end

  // Drive shortly after each rising edge
  always @(posedge clk) begin
    tb_common::cycle++;
    #(DRIVE_DELAY);
    if (models_ready) begin
      l1.suspended = !rst_n || core_in_reset;
      tlb.suspended = !rst_n || core_in_reset;
      lsu.drive(drive_values);
      l1.drive(drive_values);
      tlb.drive(drive_values);
      wb.drive(drive_values);
      lsu_req_valid = drive_values.lsu_req_valid;
      lsu_req_addr = drive_values.lsu_req_addr;
      lsu_req_mask = drive_values.lsu_req_mask;
      lsu_req_size = drive_values.lsu_req_size;
      lsu_req_store = drive_values.lsu_req_store;
      lsu_req_tag = drive_values.lsu_req_tag;
      l1_req_ready = drive_values.l1_req_ready;
      l1_rsp_valid = drive_values.l1_rsp_valid;
      l1_rsp_slot = drive_values.l1_rsp_slot;
      l1_rsp_data = drive_values.l1_rsp_data;
      wb_ready = drive_values.wb_ready;
      tlb_miss_ready = drive_values.tlb_miss_ready;
      tlb_fill_valid = drive_values.tlb_fill_valid;
      tlb_fill_vpn = drive_values.tlb_fill_vpn;
      tlb_fill_ppn = drive_values.tlb_fill_ppn;
      tlb_fill_fault = drive_values.tlb_fill_fault;
      tlb_fill_writable = drive_values.tlb_fill_writable;
    end
  end

  // The L1 and the shared TLB drop this block's requests on a core reset, and the counters restart
  function automatic void enter_core_reset();
    reset_handled = 1'b1;
    core_resets++;
    scoreboard.core_reset(l1_memory);
    l1.core_reset();
    tlb.core_reset();
    expected_stray_returns = 0;
    expected_stray_fills = 0;
    trace("core reset entered");
  endfunction

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(TEST_DELAY);
  endtask

  function automatic bit all_quiet();
    return lsu.quiet() && scoreboard.idle() && l1.quiet() && tlb.quiet();
  endfunction

  function automatic string state_text();
    return $sformatf("LSU queue %0d offering %0d, in flight %0d, L1 pending %0d, TLB outstanding %0d",
                     lsu.queue.size(), lsu.offering, scoreboard.inflight.size(), l1.pending.size(), tlb.outstanding.size());
  endfunction

  task automatic wait_quiet(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (!all_quiet()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: still busy after %0d cycles (%s)", what, limit, state_text()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_taken(int unsigned count, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (lsu.taken < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: the block took %0d of %0d instructions in %0d cycles", what, lsu.taken, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_load_requests(int unsigned count, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (l1.load_requests < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d load requests after %0d cycles", what, l1.load_requests, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_misses(int count, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (tlb.miss_log.size() < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d TLB misses after %0d cycles", what, tlb.miss_log.size(), count, limit));
        return;
      end
    end
  endtask

  // Issue one instruction and return its scoreboard record once the block has taken it
  task automatic issue(Instruction instruction, output Record entry, input string what);
    int unsigned taken_before;
    taken_before = lsu.taken;
    lsu.push(instruction);
    wait_taken(taken_before + 1, what);
    entry = scoreboard.newest();
  endtask

  // APB access tasks

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    bit done;
    u_apb.access(1'b0, address, '0, data, error, done);
    if (!done)
      fail($sformatf("APB read of 0x%03h did not complete", address));
    else if (address[11:2] == REG_STATUS[11:2] && !error && data[0])
      scoreboard.flush_done_seen();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, output bit error);
    logic [31:0] unused;
    bit done;
    if (address == REG_CONTROL && value[0])
      scoreboard.flush_written();
    u_apb.access(1'b1, address, value, unused, error, done);
    if (!done)
      fail($sformatf("APB write of 0x%03h did not complete", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h ended with pslverr", what, address));
    else if (data !== value)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, bit error_expected, string what);
    bit error;
    apb_write(address, value, error);
    if (error != error_expected)
      fail($sformatf("%s: write of 0x%03h gave pslverr %0d, expected %0d", what, address, error, error_expected));
  endtask

  task automatic expect_read_error(logic [11:0] address, string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("%s: read of 0x%03h gave %08h without pslverr", what, address, data));
  endtask

  task automatic flush_tlb(bit wait_done = 1'b1);
    logic [31:0] status;
    bit error;
    expect_write(REG_CONTROL, 32'h1, 1'b0, "flush");
    if (!wait_done)
      return;
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(REG_STATUS, status, error);
      if (!error && status[0])
        return;
    end
    fail("FLUSH_DONE did not rise after a flush");
  endtask

  // Counters and status once the block is quiet
  task automatic check_registers(string what);
    expect_register(REG_WARPS, scoreboard.accepted, {what, ", WARPS"});
    expect_register(REG_TLB_MISSES, tlb.misses, {what, ", TLB_MISSES"});
    expect_register(REG_STRAY_FILLS, expected_stray_fills, {what, ", STRAY_FILLS"});
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, {what, ", STRAY_RETURNS"});
    expect_register(REG_STATUS, 32'h3, {what, ", STATUS"});
  endtask

  task automatic check_memory(string what);
    address_t first;
    int differences;
    differences = l1_memory.compare(scoreboard.memory, first);
    if (differences != 0)
      fail($sformatf("%s: L1 memory differs from the reference in %0d bytes, first at %012h (L1 %02h, reference %02h)",
                     what, differences, first, l1_memory.read(first), scoreboard.memory.read(first)));
  endtask

  // Resets

  function automatic real distance_to_edges(real at);
    real phase;
    real distance;
    phase = at - CLK_START - period_ns * $floor((at - CLK_START) / period_ns);
    distance = phase;
    if (period_ns - phase < distance)
      distance = period_ns - phase;
    if ((phase > clk_high_ns ? phase - clk_high_ns : clk_high_ns - phase) < distance)
      distance = phase > clk_high_ns ? phase - clk_high_ns : clk_high_ns - phase;
    phase = at - PCLK_START - PCLK_PERIOD * $floor((at - PCLK_START) / PCLK_PERIOD);
    if (phase < distance)
      distance = phase;
    if (PCLK_PERIOD - phase < distance)
      distance = PCLK_PERIOD - phase;
    if ((phase > 5.0 ? phase - 5.0 : 5.0 - phase) < distance)
      distance = phase > 5.0 ? phase - 5.0 : 5.0 - phase;
    return distance;
  endfunction

  // Reset inputs change away from every clock edge, so that zero-delay netlists see no race
  task automatic away_from_edges();
    while (distance_to_edges($realtime) < 0.04)
      #(0.013);
  endtask

  task automatic core_reset_pulse(real length);
    away_from_edges();
    rst_n = 1'b0;
    #(length);
    away_from_edges();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length);
    away_from_edges();
    presetn = 1'b0;
    #(length);
    away_from_edges();
    presetn = 1'b1;
  endtask

  task automatic both_reset_pulse(real length, real apb_offset);
    fork
      core_reset_pulse(length);
      begin
        #(apb_offset);
        apb_reset_pulse(length);
      end
    join
  endtask

  task automatic wait_core_out_of_reset();
    int waited;
    waited = 0;
    while (core_in_reset || !rst_n) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000) begin
        fail("the core reset did not end");
        return;
      end
    end
  endtask

  // Both resets from power-up, released apart
  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(80.0);
    away_from_edges();
    presetn = 1'b1;
    #(7.3);
    away_from_edges();
    rst_n = 1'b1;
    wait_core_out_of_reset();
    repeat (4) @(posedge pclk);
    wait_cycles(4);
  endtask

  // Common settings, with no back-pressure and in-order returns after a short delay
  task automatic default_models();
    l1.request_ready.set(READY_ALWAYS);
    l1.return_mode = RETURN_IN_ORDER;
    l1.delay_min = 1;
    l1.delay_max = 4;
    l1.hold_new = 1'b0;
    l1.stall_after = -1;
    tlb.miss_ready.set(READY_ALWAYS);
    tlb.delay_min = 4;
    tlb.delay_max = 12;
    tlb.hold_fills = 1'b0;
    wb.ready.set(READY_ALWAYS);
    lsu.gap_percent = 0;
    lsu.hold = 1'b0;
  endtask

  task automatic back_pressure_everywhere();
    l1.request_ready.set(READY_RANDOM, 70);
    l1.return_mode = RETURN_RANDOM;
    l1.return_percent = 70;
    l1.delay_min = 0;
    l1.delay_max = 30;
    tlb.miss_ready.set(READY_RANDOM, 60);
    tlb.delay_min = 2;
    tlb.delay_max = 30;
    wb.ready.set(READY_RANDOM, 65);
    lsu.gap_percent = 20;
  endtask

  function automatic page_t ppn_of(page_t vpn);
    translation_t entry;
    entry = pages.lookup(vpn);
    return entry.ppn;
  endfunction

  function automatic sector_t physical_sector(address_t virtual_address);
    return sector_t'(translate(pages, virtual_address) >> 5);
  endfunction

  function automatic int unsigned slot_for(address_t virtual_address);
    sector_t sector;
    sector = physical_sector(virtual_address);
    if (!l1.slot_of_sector.exists(sector)) begin
      fail($sformatf("no load request was seen for the sector of %012h", virtual_address));
      return 0;
    end
    return l1.slot_of_sector[sector];
  endfunction

  function automatic void report_return_samples(string what, int unsigned seq);
    foreach (scoreboard.return_log[s])
      if (scoreboard.return_log[s].seq == seq) begin
        string start;
        start = "the last sector";
        if (scoreboard.return_log[s].from_fill)
          start = "the fill";
        $display("INFO %s: group %0d return latency %0d cycles from %s", what, scoreboard.return_log[s].group,
                 scoreboard.return_log[s].latency, start);
      end
  endfunction

  // The sample of one group must exist and count from a fill, or the case has missed its point
  function automatic void expect_fill_sample(string what, Record entry, int group);
    bit found;
    found = 1'b0;
    if (entry == null)
      return;
    foreach (scoreboard.return_log[s])
      if (scoreboard.return_log[s].seq == entry.seq && scoreboard.return_log[s].group == group) begin
        found = 1'b1;
        if (!scoreboard.return_log[s].from_fill)
          fail($sformatf("%s: group %0d of #%0d was counted from its last sector, not from the fill", what, group, entry.seq));
      end
    if (!found)
      fail($sformatf("%s: no return latency was measured for group %0d of #%0d", what, group, entry.seq));
  endfunction

  // A group that waits for the instruction's last fill must be measured from it and meet the
  // specification's limit
  function automatic void expect_fill_latency(string what, Record entry, int group);
    int last_fill;
    expect_fill_sample(what, entry, group);
    if (entry == null)
      return;
    last_fill = -1;
    foreach (entry.lookup_fill[k])
      if (entry.lookup_fill[k] > last_fill)
        last_fill = entry.lookup_fill[k];
    foreach (scoreboard.return_log[s]) begin
      return_sample_t sample;
      sample = scoreboard.return_log[s];
      if (sample.seq != entry.seq || sample.group != group)
        continue;
      if (int'(sample.start) != last_fill)
        fail($sformatf("%s: group %0d of #%0d was counted from cycle %0d, not from the last fill in cycle %0d",
                       what, group, entry.seq, sample.start, last_fill));
      if (sample.latency > RETURN_LATENCY_LIMIT)
        fail($sformatf("%s: group %0d of #%0d wrote back %0d cycles after its start, over the specification's limit of %0d",
                       what, group, entry.seq, sample.latency, RETURN_LATENCY_LIMIT));
    end
  endfunction

  function automatic int count_misses(page_t vpn, int from);
    int count;
    count = 0;
    for (int m = from; m < tlb.miss_log.size(); m++)
      if (tlb.miss_log[m] == vpn)
        count++;
    return count;
  endfunction

  // Exactly the lanes in faulted must fault in the input register
  function automatic void expect_early_faults(string what, Record entry, bit [31:0] faulted);
    if (entry == null)
      return;
    if (entry.early_faults.size() != 1 || entry.early_faults[0] != faulted)
      fail($sformatf("%s: the bench expected lanes %08h to fault in the input register, not %08h (of %0d outcomes)",
                     what, faulted, entry.early_faults[0], entry.early_faults.size()));
    if (entry.outcome.fault != faulted)
      fail($sformatf("%s: the bench expected fault mask %08h, not %08h", what, faulted, entry.outcome.fault));
    for (int i = 0; i < LANES; i++)
      if (faulted[i] && entry.outcome.lane_position[i] >= 0)
        fail($sformatf("%s: the bench expected lane %0d to have no need, but chunk %0d serves it", what, i,
                       entry.outcome.lane_position[i]));
  endfunction

  // Exactly the lanes in no_need must fault, each without a chunk, a page or data, and the model
  // must give these request lane masks, with only a store's final request marked last
  function automatic void expect_no_need(string what, Record entry, bit [31:0] no_need, bit [31:0] request_lanes [$]);
    string seen;
    string wanted;
    bit differs;
    if (entry == null)
      return;
    if (entry.outcome.fault != no_need)
      fail($sformatf("%s: the bench expected fault mask %08h, not %08h", what, no_need, entry.outcome.fault));
    for (int i = 0; i < LANES; i++)
      if (no_need[i] && (entry.outcome.lane_position[i] >= 0 || entry.outcome.lane_pages[i].size() != 0
                         || entry.outcome.data[i] != 0))
        fail($sformatf("%s: the bench expected lane %0d to have no need, but it has chunk %0d, %0d pages and data %016h",
                       what, i, entry.outcome.lane_position[i], entry.outcome.lane_pages[i].size(), entry.outcome.data[i]));

    differs = entry.outcome.requests.size() != request_lanes.size();
    seen = "";
    foreach (entry.outcome.requests[r]) begin
      request_t request;
      request = entry.outcome.requests[r];
      seen = {seen, $sformatf(" %08h", request.lanes)};
      if (request.last)
        seen = {seen, " last"};
      if (r < request_lanes.size()
          && (request.lanes != request_lanes[r] || request.last != (entry.instruction.store && r == request_lanes.size() - 1)))
        differs = 1'b1;
    end
    wanted = "";
    foreach (request_lanes[r])
      wanted = {wanted, $sformatf(" %08h", request_lanes[r])};
    if (entry.instruction.store)
      wanted = {wanted, " last"};
    if (differs)
      fail($sformatf("%s: the bench expected requests of lanes%s, not%s", what, wanted, seen));
  endfunction

  function automatic void expect_no_miss(string what, int from);
    if (tlb.miss_log.size() != from)
      fail($sformatf("%s: %0d micro-TLB misses, expected none", what, tlb.miss_log.size() - from));
  endfunction

  // The case must be measured and meet the specification's address latency
  function automatic void expect_address_latency(string what, Record entry);
    int latency;
    if (entry == null)
      return;
    if (!entry.address_clean || !entry.first_request_seen) begin
      fail($sformatf("%s: no address latency was measured", what));
      return;
    end
    latency = int'(entry.first_request_cycle - entry.accept_cycle);
    $display("INFO address latency, %s: %0d cycles", what, latency);
    if (latency > ADDRESS_LATENCY_LIMIT)
      fail($sformatf("%s: first request %0d cycles after acceptance, over the specification's limit of %0d",
                     what, latency, ADDRESS_LATENCY_LIMIT));
  endfunction

  // Stores whose first lanes each lie alone in a chunk of read-only page q ahead of one lane on
  // writable page p, with both pages held. A load of the same lanes puts both pages into the
  // micro-TLB just before each store
  task automatic read_only_behind(page_t q, page_t p);
    Instruction instruction;
    Record entry;
    pages.map(q, 32'h0007_7040, 1'b0);
    pages.map(p, 32'h0007_7041, 1'b1);
    for (int k = 1; k <= 7; k++) begin
      int unsigned misses_before;
      int faulted_lanes;
      string what;
      faulted_lanes = k == 7 ? 31 : k;
      what = $sformatf("%0d read-only lanes ahead", faulted_lanes);
      instruction = make_instruction(1'b0, 8, faulted_lanes == 31 ? 32'hFFFF_FFFF : (32'h2 << faulted_lanes) - 1);
      for (int i = 0; i < faulted_lanes; i++)
        instruction.addr[i] = page_base(q) + 48'(32'h400 * k) + 48'(64 * i) + 48'(8 * (i % 7));
      instruction.addr[faulted_lanes] = page_base(p) + 48'(32'h400 * k) + 48'h13;
      lsu.push(instruction);
      wait_quiet({what, ", warm-up"});

      instruction = instruction.copy();
      instruction.store = 1'b1;
      misses_before = tlb.misses;
      issue(instruction, entry, what);
      wait_quiet(what);
      if (tlb.misses != misses_before)
        fail($sformatf("%s: %0d micro-TLB misses, expected both pages to hit", what, tlb.misses - misses_before));
      expect_early_faults(what, entry, (32'h1 << faulted_lanes) - 1);
      if (entry != null && (entry.outcome.requests.size() != 1 || entry.outcome.requests[0].lanes != 32'h1 << faulted_lanes
                            || !entry.outcome.requests[0].last))
        fail($sformatf("%s: the bench expected a single request marked last, for lane %0d", what, faulted_lanes));
      expect_address_latency(what, entry);
    end
  endtask

  // Run workload: sustained coalesced misaligned 8-byte loads that hit the micro-TLB
  task automatic test_workload();
    localparam int WARPS = 250;
    page_t vpn;
    address_t base;
    int unsigned taken_before;
    int unsigned misses_before;
    real start_ns;
    real end_ns;
    int count;

    vpn = 32'h0000_2A00;
    pages.map(vpn, 32'h0003_1500, 1'b1);
    lsu.junk_when_idle = 1'b0;
    l1.junk_when_idle = 1'b0;
    tlb.junk_when_idle = 1'b0;
    l1.delay_min = 0;
    l1.delay_max = 0;

    // warm-up, so that every measured warp hits in the micro-TLB
    lsu.push(strided(page_base(vpn) + 48'hFE04, 8, 8));
    wait_quiet("workload warm-up");

    scoreboard.log_completions = 1'b1;
    misses_before = tlb.misses;
    taken_before = lsu.taken;
    base = page_base(vpn) + 48'h4;
    for (int w = 0; w < WARPS; w++)
      lsu.push(strided(base + 48'(256 * w), 8, 8));
    wait_taken(taken_before + 1, "workload start");
    start_ns = $realtime;
    wait_quiet("workload", 10 * WARPS + 200);
    end_ns = $realtime;
    scoreboard.log_completions = 1'b0;

    count = scoreboard.completion_cycles.size();
    if (count != WARPS) begin
      fail($sformatf("workload: %0d of %0d warps completed", count, WARPS));
    end else begin
      real interval;
      // steady state, from the spacing of the warps' last beats
      interval = real'(scoreboard.completion_cycles[count - 1] - scoreboard.completion_cycles[0]) / real'(count - 1);
      $display("INFO workload: %0d warps, first last beat at cycle %0d, final at cycle %0d", count,
               scoreboard.completion_cycles[0], scoreboard.completion_cycles[count - 1]);
      $display("FIGURE warp_interval_cycles %.3f", interval);
      $display("FIGURE workload_start_ns %.1f", start_ns);
      $display("FIGURE workload_end_ns %.1f", end_ns);
    end
    if (tlb.misses != misses_before)
      fail($sformatf("workload: %0d micro-TLB misses after the warm-up", tlb.misses - misses_before));
  endtask

  // Run latency: uncontended address and return latency, and the bank clash of S4
  task automatic test_latency();
    page_t vpn;
    address_t base;
    Record entry;
    Instruction instruction;
    int unsigned requests_before;
    int unsigned slots_first [4];
    int unsigned slots_second [4];
    int unsigned closed_before;
    int unsigned in_flight_before;
    int unsigned with_read_before;

    vpn = 32'h0000_0042;
    pages.map(vpn, 32'h0007_7000, 1'b1);
    base = page_base(vpn);
    lsu.push(strided(base + 48'h40, 8, 8));
    wait_quiet("latency warm-up");

    // address latency, one instruction at a time into an idle block
    for (int shape = 0; shape < 8; shape++) begin
      case (shape)
        0: instruction = strided(base + 48'h0104, 8, 8);
        1: instruction = strided(base + 48'h0200, 4, 4);
        2: instruction = strided(base + 48'h0301, 1, 1, 1'b0, 32'h0000_0001);
        3: instruction = strided(base + 48'h0404, 8, 8, 1'b1);
        4: instruction = strided(base + 48'h051F, 40, 3, 1'b0, 32'h8000_0000);
        5: instruction = strided(base + 48'h0600, 72, 8, 1'b1, 32'h0F0F_0F0F);
        6: instruction = strided(base + 48'h073E, 8, 2);
        default: instruction = strided(base + 48'h0803, 16, 5, 1'b0, 32'h5555_5555);
      endcase
      issue(instruction, entry, "address latency");
      wait_quiet("address latency");
      if (entry != null && entry.address_clean)
        $display("INFO address latency, shape %0d: %0d cycles", shape, entry.first_request_cycle - entry.accept_cycle);
    end

    // T1: a store whose first chunk holds only lane 0, on a page that the micro-TLB holds as
    // read-only, while lanes 1 to 31 lie in the next chunks of a writable page. Both pages hit, so
    // lane 0 faults in the input register and its chunk is not served
    pages.map(vpn + 32'h20, 32'h0007_7020, 1'b0);
    pages.map(vpn + 32'h21, 32'h0007_7021, 1'b1);
    lsu.push(strided(page_base(vpn + 32'h20) + 48'hFF00, 8, 8));
    lsu.push(strided(page_base(vpn + 32'h21), 8, 8));
    wait_quiet("read-only first chunk, warm-up");
    begin
      int unsigned misses_before;
      instruction = strided(page_base(vpn + 32'h21) - 48'h8, 8, 8, 1'b1);
      misses_before = tlb.misses;
      issue(instruction, entry, "read-only first chunk");
      wait_quiet("read-only first chunk");
      if (tlb.misses != misses_before)
        fail($sformatf("read-only first chunk: %0d micro-TLB misses, expected both pages to hit", tlb.misses - misses_before));
      expect_early_faults("read-only first chunk", entry, 32'h0000_0001);
      expect_address_latency("read-only first chunk", entry);
    end

    // T1, two empty chunks: lane 0 of a store crosses from a writable page into one that the
    // micro-TLB holds as read-only and is alone in both of its chunks, while lanes 1 to 31 lie in
    // the first chunks of the next page, which is writable. All three pages hit, so lane 0 faults as
    // the store leaves the input register and neither of its chunks is served
    pages.map(vpn + 32'h30, 32'h0007_7030, 1'b1);
    pages.map(vpn + 32'h31, 32'h0007_7031, 1'b0);
    pages.map(vpn + 32'h32, 32'h0007_7032, 1'b1);
    instruction = make_instruction(1'b0, 8, 32'hFFFF_FFFF);
    instruction.addr[0] = page_base(vpn + 32'h31) - 48'h4;
    for (int i = 1; i < LANES; i++)
      instruction.addr[i] = page_base(vpn + 32'h32) + 48'(8 * (i - 1));
    lsu.push(instruction);
    wait_quiet("two empty chunks, warm-up");
    begin
      int unsigned misses_before;
      int unsigned store_requests_before;
      int last_requests;
      instruction = instruction.copy();
      instruction.store = 1'b1;
      misses_before = tlb.misses;
      store_requests_before = l1.store_requests;
      issue(instruction, entry, "two empty chunks");
      wait_quiet("two empty chunks");
      if (tlb.misses != misses_before)
        fail($sformatf("two empty chunks: %0d micro-TLB misses, expected all three pages to hit", tlb.misses - misses_before));
      expect_early_faults("two empty chunks", entry, 32'h0000_0001);

      // eight requests from the four chunks of lanes 1 to 31, the final one marked last
      if (entry != null && entry.outcome.requests.size() > 0) begin
        request_t final_request;
        final_request = entry.outcome.requests[$];
        last_requests = 0;
        foreach (entry.outcome.requests[r])
          if (entry.outcome.requests[r].last)
            last_requests++;
        if (entry.outcome.chunk_order.size() != 4 || entry.outcome.requests.size() != 8)
          fail($sformatf("two empty chunks: the bench expected 8 requests from 4 chunks, not %0d requests from %0d chunks",
                         entry.outcome.requests.size(), entry.outcome.chunk_order.size()));
        foreach (entry.outcome.requests[r])
          if (entry.outcome.requests[r].lanes[0])
            fail($sformatf("two empty chunks: the bench expected no request to carry lane 0, but request %0d does", r));
        if (last_requests != 1 || !final_request.last || final_request.channel != 1'b1 || final_request.chunk_position != 3
            || final_request.lanes != 32'hE000_0000 || final_request.byte_mask != 32'h00FF_FFFF)
          fail($sformatf("two empty chunks: the bench expected one request marked last, on the odd sector of the final chunk with lanes 29 to 31, not %0d ending with channel %0d lanes %08h mask %08h",
                         last_requests, final_request.channel, final_request.lanes, final_request.byte_mask));
        if (l1.store_requests - store_requests_before != 8)
          fail($sformatf("two empty chunks: the L1 took %0d store requests, expected 8", l1.store_requests - store_requests_before));
      end else if (entry != null) begin
        fail("two empty chunks: the bench expected the store to have requests");
      end
      expect_address_latency("two empty chunks", entry);
    end

    // Lanes 0 to k-1 of a store each lie alone in a chunk of read-only page Q and lane k writes to
    // writable page P, both held, for k from 1 to 6, and then lanes 0 to 30 on Q with lane 31 on P.
    // Every lane on Q faults in the input register, so lane k's chunk is the first and only one
    read_only_behind(vpn + 32'h40, vpn + 32'h41);

    // return latency, one lane group at a time with returns after a delay
    l1.delay_min = 6;
    l1.delay_max = 6;
    for (int k = 0; k < 6; k++) begin
      issue(strided(base + 48'h1000 + 48'(256 * k + 5 * k), 8, 8 - k, 1'b0, 32'h0000_000F << (4 * k)), entry, "return latency");
      wait_quiet("return latency");
      if (entry != null)
        report_return_samples($sformatf("single group %0d", k), entry.seq);
    end
    l1.delay_min = 1;
    l1.delay_max = 4;

    // S4: lanes 0 to 3 each cross a different chunk boundary. The first sectors return two by two
    // into one bank, then the second sectors into the other
    instruction = make_instruction(1'b0, 8, 32'h0000_000F);
    for (int k = 0; k < 4; k++)
      instruction.addr[k] = base + 48'h8000 + 48'(32'h400 * k) + 48'h3C;
    l1.return_mode = RETURN_DIRECTED;
    requests_before = l1.load_requests;
    issue(instruction, entry, "bank clash");
    wait_load_requests(requests_before + 8, "bank clash");
    for (int k = 0; k < 4; k++) begin
      slots_first[k] = slot_for(instruction.addr[k]);
      slots_second[k] = slot_for(instruction.addr[k] + 7);
    end
    $display("INFO bank clash: first sectors in slots %0d %0d %0d %0d, second in %0d %0d %0d %0d",
             slots_first[0], slots_first[1], slots_first[2], slots_first[3],
             slots_second[0], slots_second[1], slots_second[2], slots_second[3]);
    if (slots_first[0] % 4 != slots_first[1] % 4 || slots_second[0] % 4 != slots_second[1] % 4)
      note("bank clash: the slots given out do not put each returned pair in one bank");
    l1.directed_slots.push_back('{int'(slots_first[0]), int'(slots_first[1])});
    l1.directed_slots.push_back('{int'(slots_first[2]), int'(slots_first[3])});
    l1.directed_slots.push_back('{int'(slots_second[0]), int'(slots_second[1])});
    l1.directed_slots.push_back('{int'(slots_second[2]), int'(slots_second[3])});
    wait_quiet("bank clash");
    if (entry != null)
      report_return_samples("bank clash", entry.seq);

    // the last two sectors of one group return together into one bank
    instruction = make_instruction(1'b0, 4, 32'h0000_0007);
    for (int k = 0; k < 3; k++)
      instruction.addr[k] = base + 48'hA000 + 48'(32'h400 * k);
    requests_before = l1.load_requests;
    issue(instruction, entry, "one bank");
    wait_load_requests(requests_before + 3, "one bank");
    l1.directed_slots.push_back('{int'(slot_for(instruction.addr[1])), -1});
    l1.directed_slots.push_back('{int'(slot_for(instruction.addr[0])), int'(slot_for(instruction.addr[2]))});
    wait_quiet("one bank");
    if (entry != null)
      report_return_samples("both channels into one bank", entry.seq);

    // group 6 takes the odd sectors of four chunks in a row, two of them in bank 3 and two in
    // bank 1. First the bank-1 sectors return and then both bank-3 sectors together, and in
    // the second load the other way round
    for (int round = 0; round < 2; round++) begin
      int unsigned bank_three [$];
      int unsigned bank_one [$];
      instruction = make_instruction(1'b0, 8, 32'h0F00_0000);
      for (int k = 0; k < 4; k++)
        instruction.addr[24 + k] = base + 48'hB020 + 48'(32'h400 * round) + 48'(64 * k) + 48'(k);
      requests_before = l1.load_requests;
      issue(instruction, entry, "group 6 in one bank");
      wait_load_requests(requests_before + 4, "group 6 in one bank");
      for (int k = 0; k < 4; k++) begin
        int unsigned slot;
        slot = slot_for(instruction.addr[24 + k]);
        if (slot % 4 == 3)
          bank_three.push_back(slot);
        else
          bank_one.push_back(slot);
      end
      if (bank_three.size() != 2) begin
        note($sformatf("group 6 in one bank: %0d of the four odd slots are in bank 3, so no pair is returned into it", bank_three.size()));
        foreach (bank_three[k])
          l1.directed_slots.push_back('{int'(bank_three[k]), -1});
      end else if (round == 1) begin
        l1.directed_slots.push_back('{int'(bank_three[0]), int'(bank_three[1])});
      end
      foreach (bank_one[k])
        l1.directed_slots.push_back('{int'(bank_one[k]), -1});
      if (bank_three.size() == 2 && round == 0)
        l1.directed_slots.push_back('{int'(bank_three[0]), int'(bank_three[1])});
      wait_quiet("group 6 in one bank");
      if (entry != null)
        report_return_samples($sformatf("group 6 in one bank, round %0d", round), entry.seq);
    end
    l1.return_mode = RETURN_IN_ORDER;

    // lane 3 of group 0 is on a page with no translation and its chunk comes last. Its fill
    // comes back long after the sectors of lanes 0 to 2, so the group waits for the fault and
    // its latency counts from the fill. The second load has lane 3 cross into such a page
    tlb.delay_min = 24;
    tlb.delay_max = 24;
    for (int round = 0; round < 2; round++) begin
      instruction = make_instruction(1'b0, 8, 32'h0000_000F);
      for (int k = 0; k < 3; k++)
        instruction.addr[k] = base + 48'hC000 + 48'(32'h400 * round) + 48'(32'h100 * k) + 48'(3 * k);
      instruction.addr[3] = round == 0 ? page_base(vpn + 2) + 48'h208 : page_base(vpn) + 48'hFFFC;
      issue(instruction, entry, "fault fill");
      wait_quiet("fault fill");
      if (entry != null && entry.outcome.fault != 32'h0000_0008)
        fail($sformatf("fault fill: the bench expected lane 3 alone to fault, not %08h", entry.outcome.fault));
      if (entry != null)
        report_return_samples($sformatf("fault fill, round %0d", round), entry.seq);
      expect_fill_latency("fault fill", entry, 0);
    end

    // Group 0 waits for the fill of a lane's last page while lanes 0 to 2 have returned. In shape 0
    // lane 3 crosses from a page with no translation into a mapped page that misses after it. In
    // shape 1 lanes 1 and 3 lie on one page with no translation in two chains, and the micro-TLB
    // keeps no faulting fill, so lane 3's chunk misses on it again. Shape 2 is the load of shape 1
    // once more, which misses twice again. In shape 3 lane 3 lies in the last chunk of a page with
    // no translation, and lane 8, first served in the same chunk, crosses into a mapped page that
    // misses after lane 3's page. The chunk decides lane 3's fault only with both pages known, so
    // group 0 counts from the fill of lane 8's page
    for (int shape = 0; shape < 4; shape++) begin
      page_t hole;
      page_t next;
      int from;
      int repeats;
      bit [31:0] faulted;
      string what;
      what = $sformatf("last page fill, shape %0d", shape);
      hole = vpn + 32'h10 + 32'(2 * (shape == 2 ? 1 : shape));
      next = hole + 1;
      if (shape != 1 && shape != 2)
        pages.map(next, 32'h0007_7100 + next, 1'b1);
      instruction = make_instruction(1'b0, 8, shape == 3 ? 32'h0000_010F : 32'h0000_000F);
      for (int k = 0; k < 3; k++)
        instruction.addr[k] = base + 48'hE000 + 48'(32'h400 * shape) + 48'(32'h100 * k) + 48'(3 * k);
      case (shape)
        0: instruction.addr[3] = page_base(hole) + 48'hFFFC;
        1, 2: begin
          instruction.addr[1] = page_base(hole) + 48'h0100;
          instruction.addr[3] = page_base(hole) + 48'h0300;
        end
        default: begin
          instruction.addr[3] = page_base(hole) + 48'hFFC8;
          instruction.addr[8] = page_base(hole) + 48'hFFFC;
        end
      endcase
      faulted = shape == 0 ? 32'h0000_0008 : shape == 3 ? 32'h0000_0108 : 32'h0000_000A;
      from = tlb.miss_log.size();
      issue(instruction, entry, what);
      wait_quiet(what);
      if (entry != null && entry.outcome.fault != faulted)
        fail($sformatf("%s: the bench expected fault mask %08h, not %08h", what, faulted, entry.outcome.fault));
      repeats = count_misses(hole, from);
      if (repeats != (shape == 1 || shape == 2 ? 2 : 1))
        fail($sformatf("%s: %0d misses on page %08h, which has no translation", what, repeats, hole));
      if (shape != 1 && shape != 2 && count_misses(next, from) != 1)
        fail($sformatf("%s: %0d misses on page %08h, expected one after the miss on %08h", what, count_misses(next, from), next, hole));
      if (entry != null) begin
        string fills;
        fills = "";
        foreach (entry.lookup_fill[k])
          if (entry.lookup_fill[k] >= 0)
            fills = {fills, $sformatf(" %0d (page %08h)", entry.lookup_fill[k], entry.outcome.lookups[k].vpn)};
        $display("INFO %s: fills taken in cycles%s, group 0 written back in cycle %0d", what, fills, entry.beat_cycle[0]);
        report_return_samples(what, entry.seq);
      end
      expect_fill_latency(what, entry, 0);
    end

    // The final lane of group 0 faults on a fill, and the other lanes' last sectors are held back
    // and returned from 2 cycles before that fill to 6 cycles after it. In shape 0 lane 3 is on a
    // page with no translation, in shape 1 it crosses into such a page, and in shape 2 lane 2 is
    // inactive and the last sectors of lanes 0 and 1 return together, one on each channel
    closed_before = scoreboard.closed_groups;
    in_flight_before = scoreboard.closed_in_flight;
    with_read_before = scoreboard.closed_with_read;
    for (int shape = 0; shape < 3; shape++) begin
      string latencies;
      latencies = "";
      for (int offset = -2; offset <= 6; offset++) begin
        sector_t late [$];
        int unsigned fill_cycle;
        int from;
        instruction = make_instruction(1'b0, 8, shape == 2 ? 32'h0000_000B : 32'h0000_000F);
        for (int k = 0; k < 3; k++)
          instruction.addr[k] = base + 48'hD000 + 48'(32'h400 * shape) + 48'(32'h100 * k) + 48'(3 * k);
        instruction.addr[3] = shape == 0 ? page_base(vpn + 2) + 48'h308 : page_base(vpn) + 48'hFFFC;
        if (shape == 2) begin
          late.push_back(physical_sector(instruction.addr[0]));
          late.push_back(physical_sector(instruction.addr[1]));
        end else begin
          late.push_back(physical_sector(instruction.addr[2]));
        end
        foreach (late[n])
          l1.hold_sector(late[n]);

        from = tlb.miss_log.size();
        issue(instruction, entry, "final write");
        wait_misses(from + 1, "final write");
        fill_cycle = tlb.outstanding.size() > 0 ? tlb.outstanding[0].due : cycle;
        while (int'(cycle) < int'(fill_cycle) + offset)
          wait_cycles(1);
        foreach (late[n])
          l1.release_sector(late[n]);
        wait_quiet("final write");

        if (entry != null)
          foreach (scoreboard.return_log[s])
            if (scoreboard.return_log[s].seq == entry.seq)
              latencies = {latencies, $sformatf(" %0d", scoreboard.return_log[s].latency)};
      end
      $display("INFO final write, shape %0d: return latency%s for the last sectors from 2 cycles before the fill to 6 after",
               shape, latencies);
    end

    // Three offsets of each shape put the final write against a pass of the group, or the case
    // has missed its point
    if (scoreboard.closed_groups - closed_before != 27 || scoreboard.closed_in_flight - in_flight_before != 6
        || scoreboard.closed_with_read - with_read_before != 3)
      fail($sformatf("final write: %0d groups closed by a faulted lane, %0d with a pass in the crossbar and %0d read in the cycle of the write, expected 27, 6 and 3",
                     scoreboard.closed_groups - closed_before, scoreboard.closed_in_flight - in_flight_before,
                     scoreboard.closed_with_read - with_read_before));
    tlb.delay_min = 4;
    tlb.delay_max = 12;
  endtask

  // Run loads: R1, R2, the late lane map, every size and random misaligned loads
  task automatic test_loads();
    page_t vpn;
    address_t base;
    Record entry;
    Instruction instruction;
    int unsigned requests_before;
    sector_t held;
    sector_t held_other;
    int waited;

    vpn = 32'h0000_0050;
    pages.map(vpn, 32'h0005_5000, 1'b1);
    pages.map(vpn + 1, 32'h0005_6100, 1'b1);
    pages.map(32'h0, 32'h0002_2200, 1'b1);
    base = page_base(vpn);
    l1.delay_min = 0;
    l1.delay_max = 0;
    lsu.push(strided(base, 8, 8));
    lsu.push(strided(48'h1000, 8, 8));
    wait_quiet("loads warm-up");

    // R1: group g needs sector g, and sector 0 comes 40 cycles late. The other groups must not wait
    instruction = strided(base + 48'h1000, 8, 8);
    held = physical_sector(instruction.addr[0]);
    l1.hold_sector(held);
    issue(instruction, entry, "R1");
    waited = 0;
    while (entry != null && entry.beats < 7 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (entry != null && entry.beats_seen != 8'hFE)
      fail($sformatf("R1: with sector 0 held back, groups %02h were written back instead of groups 1 to 7", entry.beats_seen));
    if (l1.request_cycle_of_sector.exists(held))
      while (cycle < l1.request_cycle_of_sector[held] + 40)
        wait_cycles(1);
    l1.release_sector(held);
    wait_quiet("R1");

    // R1 with the other sectors spaced out, so that each group's latency is seen alone
    instruction = strided(base + 48'h1100, 8, 8);
    l1.hold_new = 1'b1;
    requests_before = l1.load_requests;
    issue(instruction, entry, "R1 spaced");
    wait_load_requests(requests_before + 8, "R1 spaced");
    l1.hold_new = 1'b0;
    for (int g = 1; g <= 8; g++) begin
      l1.release_sector(physical_sector(instruction.addr[4 * (g % 8)]));
      wait_cycles(14);
    end
    wait_quiet("R1 spaced");
    if (entry != null)
      report_return_samples("R1", entry.seq);

    // R2: lane i at 0x101C + 32i, with the sectors in slots 1 and 3 of group 0 returned last, together
    instruction = strided(48'h101C, 32, 8);
    held = physical_sector(48'h1020);
    held_other = physical_sector(48'h1060);
    l1.hold_sector(held);
    l1.hold_sector(held_other);
    issue(instruction, entry, "R2");
    waited = 0;
    while (entry != null && entry.beats < 7 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (entry != null && entry.beats_seen != 8'hFE)
      fail($sformatf("R2: groups %02h written back while group 0 waits, expected groups 1 to 7", entry.beats_seen));
    wait_cycles(20);
    l1.return_mode = RETURN_DIRECTED;
    l1.directed_slots.push_back('{int'(slot_for(48'h1020)), int'(slot_for(48'h1060))});
    l1.release_sector(held);
    l1.release_sector(held_other);
    wait_quiet("R2");
    l1.return_mode = RETURN_IN_ORDER;
    if (entry != null)
      report_return_samples("R2", entry.seq);

    // the lane map of groups 0 and 7 is written after their shared chunk has returned
    instruction = make_instruction(1'b0, 8, 32'hFFFF_FFFF);
    instruction.addr[0] = base + 48'h4000;
    instruction.addr[31] = base + 48'h4008;
    for (int i = 1; i < 31; i++)
      instruction.addr[i] = base + 48'h4000 + 48'(32'h100 * i) + 48'(i % 5);
    lsu.push(instruction);
    wait_quiet("late lane map");

    // every size, at misaligned addresses that cross sectors, chunks and the page boundary
    l1.return_mode = RETURN_RANDOM;
    l1.delay_max = 12;
    for (int bytes = 1; bytes <= 8; bytes++) begin
      lsu.push(strided(base + 48'h6001 + 48'(bytes * 3), bytes, bytes));
      lsu.push(strided(base + 48'h7020 - 48'(bytes), 32 + bytes, bytes));
      lsu.push(strided(base + 48'hFFF0 - 48'(bytes * 16), 9, bytes, 1'b0, 32'(rng.next())));
      instruction = make_instruction(1'b0, bytes, 32'(rng.next()) | 32'h1);
      for (int i = 0; i < LANES; i++)
        instruction.addr[i] = base + 48'(rng.below(2 * 65536 - 8));
      lsu.push(instruction);
    end
    wait_quiet("sizes");

    // random misaligned loads
    for (int n = 0; n < 40; n++) begin
      instruction = make_instruction(1'b0, rng.range(1, 8), rng.chance(50) ? 32'hFFFF_FFFF : 32'(rng.next()));
      for (int i = 0; i < LANES; i++)
        instruction.addr[i] = base + 48'(rng.below(2 * 65536 - 8));
      lsu.push(instruction);
    end
    wait_quiet("random loads");
    l1.return_mode = RETURN_IN_ORDER;
    l1.delay_max = 0;

    // lanes 17 and 31 cross into the chunk of lane 0 from the chunk below, so the chain goes
    // down after lane 0's chunk and their first sectors come from the later slot pair
    instruction = make_instruction(1'b0, 8, 32'h8002_0001);
    instruction.addr[0] = base + 48'hA040;
    instruction.addr[17] = base + 48'hA03A;
    instruction.addr[31] = base + 48'hA03C;
    lsu.push(instruction);
    instruction = make_instruction(1'b0, 8, 32'h8000_0001);
    instruction.addr[0] = base + 48'hA0C8;
    instruction.addr[31] = base + 48'hA0BE;
    lsu.push(instruction);
    wait_quiet("chain down");

    // lane 1 crosses into the head chunk from below and lane 2 out of it upwards, so the chain
    // goes down and then up from one head
    instruction = make_instruction(1'b0, 8, 32'h0000_0007);
    instruction.addr[0] = base + 48'hA240;
    instruction.addr[1] = base + 48'hA23C;
    instruction.addr[2] = base + 48'hA27D;
    lsu.push(instruction);
    wait_quiet("chain down and up");

    // Lanes 8 and 9 each cross a chunk boundary, so their second parts lie in two slots of one
    // staging bank (2p + 2 and 2p + 6). The load waits behind an older load whose only sector is
    // held back, so every sector of group 2 has arrived before the group's first pass. The release
    // moves by a cycle from case to case, and the second round follows one more load, so that both
    // loads change contexts if the engine hands them out in turn
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        lsu.push(strided(base + 48'hB800, 8, 8, 1'b0, 32'h0000_0001));
        wait_quiet("one bank behind a held load");
      end
      for (int offset = 0; offset < 4; offset++) begin
        Instruction older;
        address_t spot;
        int unsigned slot_second [2];
        spot = base + 48'hC000 + 48'(32'h400 * (4 * round + offset));
        older = strided(spot, 8, 8, 1'b0, 32'h0000_0001);
        instruction = make_instruction(1'b0, 8, 32'h0000_0300);
        instruction.addr[8] = spot + 48'h13C;
        instruction.addr[9] = spot + 48'h23C;
        held = physical_sector(older.addr[0]);
        l1.hold_sector(held);
        requests_before = l1.load_requests;
        issue(older, entry, "one bank behind a held load");
        issue(instruction, entry, "one bank behind a held load");
        wait_load_requests(requests_before + 5, "one bank behind a held load");
        for (int k = 0; k < 2; k++)
          slot_second[k] = slot_for(instruction.addr[8 + k] + 7);
        if (slot_second[0] % 4 != slot_second[1] % 4 || slot_second[0] == slot_second[1])
          fail($sformatf("one bank behind a held load: the second parts of lanes 8 and 9 are in slots %0d and %0d, not two slots of one bank",
                         slot_second[0], slot_second[1]));
        wait_cycles(12 + offset);
        if (entry != null && entry.arrival.size() != 4)
          fail($sformatf("one bank behind a held load: %0d of the 4 sectors of #%0d returned before the older load's release",
                         entry.arrival.size(), entry.seq));
        l1.release_sector(held);
        wait_quiet("one bank behind a held load");
      end
    end

    // a load with no active lane sends one beat for group 0
    lsu.push(make_instruction(1'b0, 4, 32'h0));
    wait_quiet("empty load");

    // a second return of a slot that has already been returned is dropped and counted
    instruction = strided(base + 48'h9000, 8, 8, 1'b0, 32'h0000_00FF);
    held = physical_sector(instruction.addr[4]);
    l1.hold_sector(held);
    issue(instruction, entry, "duplicate return");
    wait_cycles(30);
    l1.inject(slot_for(instruction.addr[0]), {8{32'hDEAD_BEEF}}, 1);
    expected_stray_returns++;
    wait_cycles(10);
    l1.release_sector(held);
    wait_quiet("duplicate return");

    // both channels name one slot in one cycle, so channel 0 is taken and channel 1 is a stray
    instruction = strided(base + 48'h9400, 8, 8, 1'b0, 32'h0000_000F);
    l1.hold_new = 1'b1;
    requests_before = l1.load_requests;
    issue(instruction, entry, "same slot twice");
    wait_load_requests(requests_before + 1, "same slot twice");
    l1.hold_new = 1'b0;
    if (!l1.return_twice(slot_for(instruction.addr[0]), {8{32'h0BAD_F00D}}))
      fail("same slot twice: the request to answer was not pending");
    expected_stray_returns++;
    wait_quiet("same slot twice");
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "stray returns");
  endtask

  // Run stores: R3, R4, lane order, overlaps and loads after stores
  task automatic test_stores();
    page_t writable_page;
    page_t read_only_page;
    address_t base;
    address_t target;
    Instruction instruction;
    Instruction first;
    Instruction second;
    Record entry;
    bit [63:0] value_p;
    bit [63:0] value_q;
    bit [7:0] after_first;
    bit [7:0] after_second;

    pages.map(32'h0001_0000, 32'h0000_9100, 1'b1);
    pages.map(32'h0002_0000, 32'h0000_9200, 1'b1);
    writable_page = 32'h0000_0060;
    read_only_page = 32'h0000_0062;
    pages.map(writable_page, 32'h0006_0600, 1'b1);
    pages.map(writable_page + 1, 32'h0006_0700, 1'b1);
    pages.map(read_only_page, 32'h0006_0800, 1'b0);
    base = page_base(writable_page);

    // R3: two lanes with the same page offset in two pages, placed by the L1 model from the lane mask
    instruction = make_instruction(1'b1, 8, 32'h0000_0003);
    instruction.addr[0] = 48'h1_0000_0100;
    instruction.addr[1] = 48'h2_0000_0100;
    lsu.push(instruction);
    instruction = make_instruction(1'b0, 8, 32'h0000_0003);
    instruction.addr[0] = 48'h1_0000_0100;
    instruction.addr[1] = 48'h2_0000_0100;
    lsu.push(instruction);
    wait_quiet("R3");
    check_memory("R3");

    // R4: each store ends with exactly one request marked last, empty when nothing is left to write
    lsu.push(strided(page_base(read_only_page) + 48'h10, 8, 8, 1'b1));
    lsu.push(make_instruction(1'b1, 8, 32'h0));
    instruction = make_instruction(1'b1, 8, 32'hFFFF_FFFF);
    for (int i = 0; i < LANES; i++)
      case (i % 3)
        0: instruction.addr[i] = page_base(read_only_page) + 48'(64 * i);
        1: instruction.addr[i] = page_base(32'h0000_0063) + 48'(64 * i);
        default: instruction.addr[i] = 48'hFFFF_FFFF_FFFD;
      endcase
    lsu.push(instruction);
    instruction = make_instruction(1'b1, 4, 32'h0000_0003);
    instruction.addr[0] = base + 48'h20;
    instruction.addr[1] = page_base(read_only_page) + 48'h800;
    lsu.push(instruction);
    wait_quiet("R4");

    // two stores that differ only in lane order write different memory
    target = base + 48'h503;
    value_p = 64'h1111_2222_3333_4444;
    value_q = 64'h9999_AAAA_BBBB_CCCC;
    first = make_instruction(1'b1, 8, 32'h0000_0003);
    first.addr[0] = target;
    first.addr[1] = target;
    first.data[0] = value_p;
    first.data[1] = value_q;
    second = make_instruction(1'b1, 8, 32'h0000_0003);
    second.addr[0] = target;
    second.addr[1] = target;
    second.data[0] = value_q;
    second.data[1] = value_p;
    lsu.push(first);
    lsu.push(strided(target, 0, 8, 1'b0, 32'h0000_0001));
    wait_quiet("lane order, first store");
    after_first = l1_memory.read(translate(pages, target));
    lsu.push(second);
    lsu.push(strided(target, 0, 8, 1'b0, 32'h0000_0001));
    wait_quiet("lane order, second store");
    after_second = l1_memory.read(translate(pages, target));
    if (after_first != value_q[7:0] || after_second != value_p[7:0])
      fail($sformatf("lane order: memory holds %02h then %02h, expected %02h then %02h", after_first, after_second,
                     value_q[7:0], value_p[7:0]));

    // overlapping lanes, where the higher lane wins on every shared byte
    instruction = make_instruction(1'b1, 8, 32'hFFFF_FFFF);
    for (int i = 0; i < LANES; i++)
      instruction.addr[i] = base + 48'h600 + 48'(32'(3 * (i % 11) + i / 11));
    lsu.push(instruction);
    lsu.push(strided(base + 48'h600, 1, 8));
    wait_quiet("overlap");

    // a load right behind a store to the same sectors sees the stored data
    for (int n = 0; n < 6; n++) begin
      address_t spot;
      spot = base + 48'h700 + 48'(n * 96) + 48'(rng.below(40));
      lsu.push(strided(spot, n + 3, n + 3, 1'b1));
      lsu.push(strided(spot, n + 3, n + 3, 1'b0));
      lsu.push(strided(spot + 48'(rng.below(64)), 2, 8, 1'b0, 32'(rng.next())));
    end
    wait_quiet("load after store");

    // stores of every size at random misaligned addresses, with a stalling L1
    l1.request_ready.set(READY_RANDOM, 50);
    for (int n = 0; n < 24; n++) begin
      instruction = make_instruction(rng.chance(70), (n % 8) + 1, rng.chance(50) ? 32'hFFFF_FFFF : 32'(rng.next()));
      for (int i = 0; i < LANES; i++)
        case (rng.below(4))
          0: instruction.addr[i] = page_base(read_only_page) + 48'(rng.below(65536));
          1: instruction.addr[i] = base + 48'hFFC0 + 48'(rng.below(64));
          default: instruction.addr[i] = base + 48'(rng.below(2 * 65536 - 8));
        endcase
      lsu.push(instruction);
    end
    wait_quiet("random stores");
    l1.request_ready.set(READY_ALWAYS);
    check_memory("stores");
  endtask

  // Run faults: faults on either page of a crossing lane, a faulted group, the top of the address space
  task automatic test_faults();
    page_t mapped;
    page_t hole;
    address_t base;
    Instruction instruction;
    Record entry;
    int unsigned misses_before;
    int miss_from;

    mapped = 32'h0000_0070;
    hole = 32'h0000_0071;
    pages.map(mapped, 32'h0007_0000, 1'b1);
    pages.map(32'h0000_0073, 32'h0007_0300, 1'b1);
    pages.map(32'h0000_0074, 32'h0007_0400, 1'b0);
    pages.map(32'hFFFF_FFFF, 32'hFFFF_FFF0, 1'b1);
    base = page_base(mapped);

    // the second page of a crossing lane faults, and its neighbours in the chunk still get their bytes
    instruction = make_instruction(1'b0, 8, 32'h0000_000F);
    instruction.addr[0] = base + 48'hFFFC;
    instruction.addr[1] = base + 48'hFFF0;
    instruction.addr[2] = base + 48'hFFE5;
    instruction.addr[3] = base + 48'hFFFA;
    lsu.push(instruction);
    instruction = instruction.copy();
    instruction.store = 1'b1;
    lsu.push(instruction);

    // the first page of a crossing lane faults
    instruction = make_instruction(1'b0, 6, 32'h0000_0007);
    instruction.addr[0] = page_base(32'h0000_0072) + 48'hFFFD;
    instruction.addr[1] = page_base(32'h0000_0073) + 48'h0001;
    instruction.addr[2] = page_base(32'h0000_0073) + 48'h0040;
    lsu.push(instruction);
    instruction = instruction.copy();
    instruction.store = 1'b1;
    lsu.push(instruction);

    // a crossing store onto a read-only page faults, a load does not
    instruction = make_instruction(1'b1, 8, 32'h0000_0003);
    instruction.addr[0] = page_base(32'h0000_0073) + 48'hFFFE;
    instruction.addr[1] = page_base(32'h0000_0073) + 48'h0100;
    lsu.push(instruction);
    instruction = instruction.copy();
    instruction.store = 1'b0;
    lsu.push(instruction);

    // one group entirely on a missing page
    instruction = strided(base + 48'h3004, 8, 8);
    for (int i = 8; i < 12; i++)
      instruction.addr[i] = page_base(hole) + 48'h200 + 48'(8 * i);
    lsu.push(instruction);

    // every lane faults, so no request and a beat for each group with an active lane
    lsu.push(strided(page_base(hole) + 48'h10, 8, 8, 1'b0, 32'h00F0_0F01));

    // a lane may end on the last byte of the 48-bit space but not pass it
    instruction = make_instruction(1'b0, 8, 32'h0000_001F);
    instruction.addr[0] = 48'hFFFF_FFFF_FFF8;
    instruction.addr[1] = 48'hFFFF_FFFF_FFFC;
    instruction.addr[2] = 48'hFFFF_FFFF_FFF0;
    instruction.addr[3] = 48'hFFFF_FFFF_FFF9;
    instruction.addr[4] = 48'hFFFF_FFFF_FF00;
    lsu.push(instruction);
    instruction = instruction.copy();
    instruction.store = 1'b1;
    lsu.push(instruction);
    instruction = make_instruction(1'b0, 1, 32'h0000_0003);
    instruction.addr[0] = 48'hFFFF_FFFF_FFFF;
    instruction.addr[1] = 48'hFFFF_FFFF_FFFE;
    lsu.push(instruction);
    instruction = make_instruction(1'b0, 2, 32'h0000_0001);
    instruction.addr[0] = 48'hFFFF_FFFF_FFFF;
    lsu.push(instruction);
    wait_quiet("faults");

    // Lanes that pass the top of the space have no need and look up no page. After the flush only
    // P is held, so a look-up of the top page for such a lane would show as a miss
    flush_tlb();
    lsu.push(strided(base + 48'h100, 0, 8, 1'b0, 32'h0000_0001));
    wait_quiet("top of the space, warm-up");

    // a store whose only active lane passes the top sends only its empty last request
    miss_from = tlb.miss_log.size();
    instruction = make_instruction(1'b1, 8, 32'h0000_0200);
    instruction.addr[9] = 48'hFFFF_FFFF_FFFA;
    issue(instruction, entry, "store of one lane past the top");
    wait_quiet("store of one lane past the top");
    expect_no_need("store of one lane past the top", entry, 32'h0000_0200, '{32'h0});
    expect_no_miss("store of one lane past the top", miss_from);

    // lane 1 passes the top, so lane 0's chunk on P is the final one and its request is marked last
    miss_from = tlb.miss_log.size();
    instruction = make_instruction(1'b1, 8, 32'h0000_0003);
    instruction.addr[0] = base + 48'h100;
    instruction.addr[1] = 48'hFFFF_FFFF_FFFC;
    issue(instruction, entry, "store beside a lane past the top");
    wait_quiet("store beside a lane past the top");
    expect_no_need("store beside a lane past the top", entry, 32'h0000_0002, '{32'h1});
    expect_no_miss("store beside a lane past the top", miss_from);

    // Lanes 0 and 6 pass the top. Lane 1's chunk on P comes first, and lane 3's chain from the
    // chunk below the top one up into it follows, with one miss on the top page
    miss_from = tlb.miss_log.size();
    instruction = make_instruction(1'b0, 8, 32'h0000_004F);
    instruction.addr[0] = 48'hFFFF_FFFF_FFFC;
    instruction.addr[1] = base + 48'h200;
    instruction.addr[2] = base + 48'h238;
    instruction.addr[3] = 48'hFFFF_FFFF_FFBC;
    instruction.addr[6] = 48'hFFFF_FFFF_FFFF;
    issue(instruction, entry, "load beside lanes past the top");
    wait_quiet("load beside lanes past the top");
    expect_no_need("load beside lanes past the top", entry, 32'h0000_0041, '{32'h2, 32'h4, 32'h8, 32'h8});
    if (tlb.miss_log.size() != miss_from + 1 || count_misses(32'hFFFF_FFFF, miss_from) != 1)
      fail($sformatf("load beside lanes past the top: %0d micro-TLB misses, expected one on the top page",
                     tlb.miss_log.size() - miss_from));

    // a fill with a fault is used once and not kept, so each chunk misses again until the page is mapped
    misses_before = tlb.misses;
    lsu.push(strided(page_base(32'h0000_0075) + 48'h40, 8, 8, 1'b0, 32'h0000_00FF));
    wait_quiet("fault fill");
    lsu.push(strided(page_base(32'h0000_0075) + 48'h80, 8, 8, 1'b0, 32'h0000_00FF));
    wait_quiet("fault fill again");
    if (tlb.misses - misses_before != 2)
      fail($sformatf("fault fill: %0d misses for two loads to a missing page, expected 2", tlb.misses - misses_before));
    misses_before = tlb.misses;
    lsu.push(strided(page_base(32'h0000_0075) + 48'h100, 8, 8));
    wait_quiet("fault fill, four chunks");
    if (tlb.misses - misses_before != 4)
      fail($sformatf("fault fill: %0d misses for a load of four chunks on a missing page, expected 4", tlb.misses - misses_before));
    pages.map(32'h0000_0075, 32'h0007_0500, 1'b1);
    lsu.push(strided(page_base(32'h0000_0075) + 48'hC0, 8, 8));
    wait_quiet("fault fill mapped");
    check_memory("faults");
  endtask

  function automatic bit misses_match(int from, page_t expected [$], string what);
    string sequence_seen;
    bit same;
    same = tlb.miss_log.size() == from + expected.size();
    sequence_seen = "";
    for (int m = from; m < tlb.miss_log.size(); m++) begin
      sequence_seen = {sequence_seen, $sformatf(" %08h", tlb.miss_log[m])};
      if (m - from < expected.size() && tlb.miss_log[m] != expected[m - from])
        same = 1'b0;
    end
    if (!same)
      fail($sformatf("%s: misses were%s, expected %0d misses starting with %08h", what, sequence_seen, expected.size(),
                     expected.size() > 0 ? expected[0] : 32'h0));
    return same;
  endfunction

  task automatic expect_flush_done(bit value, string what);
    logic [31:0] status;
    bit error;
    apb_read(REG_STATUS, status, error);
    if (error || status[0] != value)
      fail($sformatf("%s: STATUS reads %08h (pslverr %0d), expected FLUSH_DONE %0d", what, status, error, value));
  endtask

  // Run tlb: misses on either port, R5, S1, S3, R7, stray fills and replacement
  task automatic test_tlb();
    page_t page_a;
    page_t page_p;
    page_t chain_page;
    address_t base;
    Instruction instruction;
    Record entry;
    int from;
    int unsigned requests_before;
    int unsigned entries;
    logic [31:0] config_value;
    bit error;
    page_t expected [$];

    page_a = 32'h0000_0A10;
    page_p = 32'h0000_0B20;
    chain_page = 32'h0000_0C30;
    pages.map(page_a, 32'h000A_1000, 1'b1);
    pages.map(page_a + 1, 32'h000A_1100, 1'b1);
    pages.map(page_p, 32'h000B_2000, 1'b1);
    pages.map(page_p + 1, 32'h000B_2100, 1'b1);
    pages.map(chain_page, 32'h000C_3000, 1'b1);
    pages.map(chain_page + 1, 32'h000C_3100, 1'b1);
    pages.map(32'h0000_0D00, 32'h000D_0000, 1'b1);

    // a chunk at the end of a page asks for its own page first, then the neighbour
    flush_tlb();
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(page_a) + 48'hFFC4, 8, 8, 1'b0, 32'h0000_00FF));
    wait_quiet("both ports miss");
    expected = '{page_a, page_a + 1};
    void'(misses_match(from, expected, "chunk at the end of a page"));

    // a chunk at the start of a page, reached from below by a crossing lane
    flush_tlb();
    from = tlb.miss_log.size();
    instruction = make_instruction(1'b0, 8, 32'h0000_0003);
    instruction.addr[0] = page_base(page_a + 1) + 48'h8;
    instruction.addr[1] = page_base(page_a + 1) - 48'h4;
    lsu.push(instruction);
    wait_quiet("port 1 below");
    expected = '{page_a + 1, page_a};
    void'(misses_match(from, expected, "chunk at the start of a page"));

    // only the neighbour page misses
    flush_tlb();
    lsu.push(strided(page_base(page_a) + 48'h100, 8, 8));
    wait_quiet("own page warm");
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(page_a) + 48'hFFC4, 8, 8, 1'b0, 32'h0000_00FF));
    wait_quiet("neighbour miss");
    expected = '{page_a + 1};
    void'(misses_match(from, expected, "only the neighbour page missing"));

    // R5: flush and remap while the chunk holds page A and waits for A+1
    flush_tlb();
    lsu.push(strided(page_base(page_a) + 48'h100, 8, 8));
    wait_quiet("R5 warm-up");
    tlb.hold_fills = 1'b1;
    from = tlb.miss_log.size();
    issue(strided(page_base(page_a) + 48'hFFC4, 8, 8, 1'b0, 32'h0000_00FF), entry, "R5");
    wait_misses(from + 1, "R5");
    pages.map(page_a, 32'h000A_2000, 1'b1);
    pages.map(page_a + 1, 32'h000A_2100, 1'b1);
    if (entry != null)
      scoreboard.reevaluate(entry, pages);
    requests_before = l1.request_log.size();
    flush_tlb(1'b0);
    wait_cycles(30);
    tlb.hold_fills = 1'b0;
    wait_quiet("R5");
    expected = '{page_a + 1, page_a, page_a + 1};
    void'(misses_match(from, expected, "R5"));
    for (int r = requests_before; r < l1.request_log.size(); r++)
      if (l1.request_log[r][42:11] == 32'h000A_1000 || l1.request_log[r][42:11] == 32'h000A_1100)
        fail($sformatf("R5: request to sector %011h uses a mapping dropped by the flush", l1.request_log[r]));
    expect_flush_done(1'b1, "R5");
    expect_register(REG_STRAY_FILLS, expected_stray_fills, "R5, a stale fill is not counted");

    // S1: lane 0 crosses from P to P+1, the L1 holds back the first request's return and stalls,
    // and P+1 is unmapped and flushed before the next chunk leaves
    flush_tlb();
    lsu.push(strided(page_base(page_p) + 48'h100, 8, 8));
    lsu.push(strided(page_base(page_p + 1) + 48'h100, 8, 8));
    wait_quiet("case 1 warm-up");
    l1.hold_new = 1'b1;
    l1.stall_after = 1;
    requests_before = l1.load_requests;
    issue(strided(page_base(page_p) + 48'hFFFC, 8, 8, 1'b0, 32'h0000_0001), entry, "case 1");
    wait_load_requests(requests_before + 1, "case 1");
    pages.unmap(page_p + 1);
    flush_tlb(1'b0);
    expect_flush_done(1'b0, "case 1, request translated before the flush waits at the port");
    wait_cycles(40);
    l1.stall_after = -1;
    wait_load_requests(requests_before + 2, "case 1, second chunk");
    wait_cycles(20);
    l1.release_all();
    wait_quiet("case 1");
    if (entry != null && entry.outcome.fault != 0)
      fail("case 1: the bench expected a fault, which the chunk order rule rules out");
    expect_flush_done(1'b1, "case 1 after the flush");
    lsu.push(strided(page_base(page_p + 1) + 48'h10, 8, 8, 1'b0, 32'h0000_0003));
    lsu.push(strided(page_base(page_p) + 48'hFFFC, 8, 8, 1'b0, 32'h0000_0001));
    lsu.push(strided(page_base(page_p) + 48'h200, 8, 8));
    wait_quiet("case 1, later loads");

    // S1 with a long chain: lane i crosses from chunk C+i to C+i+1 and lane 20 crosses the page
    // boundary. The L1 stalls mid-chain while P+1 is unmapped and flushed
    pages.map(page_p + 1, 32'h000B_2200, 1'b1);
    flush_tlb();
    lsu.push(strided(page_base(page_p) + 48'h300, 8, 8));
    lsu.push(strided(page_base(page_p + 1) + 48'h300, 8, 8));
    wait_quiet("long chain warm-up");
    base = page_base(page_p) + 48'h1_0000 - 48'(64 * 21) + 48'd60;
    l1.stall_after = 3;
    requests_before = l1.load_requests;
    issue(strided(base, 64, 8), entry, "long chain");
    wait_load_requests(requests_before + 4, "long chain");
    pages.unmap(page_p + 1);
    flush_tlb(1'b0);
    wait_cycles(60);
    l1.stall_after = -1;
    wait_quiet("long chain");
    pages.map(page_p + 1, 32'h000B_2300, 1'b1);
    flush_tlb();

    // a chain that enters a page which its head never looked up
    flush_tlb();
    lsu.push(strided(page_base(chain_page) + 48'h40, 8, 8));
    wait_quiet("chain page warm-up");
    lsu.push(strided(page_base(chain_page) + 48'h1_0000 - 48'(64 * 11) + 48'd61, 64, 8));
    wait_quiet("chain into a page not looked up");

    // S3: FLUSH_DONE stays low while a store translated before the flush waits at the port
    lsu.push(strided(page_base(32'h0000_0D00) + 48'h40, 8, 8));
    wait_quiet("case 3 warm-up");
    l1.request_ready.set(READY_LOW);
    lsu.push(strided(page_base(32'h0000_0D00) + 48'h104, 8, 8, 1'b1));
    for (int waited = 0; waited < 200 && l1_req_valid == 0; waited++)
      wait_cycles(1);
    if (l1_req_valid == 0)
      fail("case 3: the store request did not reach the port");
    flush_tlb(1'b0);
    for (int poll = 0; poll < 3; poll++)
      expect_flush_done(1'b0, "case 3, store request waiting at the port");
    l1.request_ready.set(READY_ALWAYS);
    wait_quiet("case 3");
    flush_tlb();

    // stores while a flush after a remap may be pending
    remap_under_flush(32'h0000_0E10);

    // R7: a fill for a miss made before a core reset arrives while the next miss is outstanding
    flush_tlb();
    tlb.hold_fills = 1'b1;
    tlb.keep_on_reset = 1'b1;
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(page_a) + 48'h400, 8, 8));
    wait_misses(from + 1, "R7 first miss");
    lsu.hold = 1'b1;
    core_reset_pulse(60.0);
    wait_core_out_of_reset();
    tlb.keep_on_reset = 1'b0;
    lsu.hold = 1'b0;
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(page_p) + 48'h400, 8, 8));
    wait_misses(from + 1, "R7 second miss");
    tlb.release_late();
    expected_stray_fills++;
    wait_cycles(10);
    tlb.hold_fills = 1'b0;
    wait_quiet("R7");
    expect_register(REG_STRAY_FILLS, expected_stray_fills, "R7 STRAY_FILLS");

    // a stray fill while a miss is outstanding is dropped and counted
    tlb.hold_fills = 1'b1;
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(page_a + 1) + 48'h400, 8, 8));
    wait_misses(from + 1, "stray fill");
    tlb.inject(32'hDEAD_0001, 32'h0000_0BAD, 1'b0, 1'b1);
    tlb.inject(page_a + 1 + 32'h100, 32'h0000_0BAD, 1'b0, 1'b1);
    expected_stray_fills += 2;
    wait_cycles(10);
    tlb.hold_fills = 1'b0;
    wait_quiet("stray fill");

    // two flushes back to back merge
    expect_write(REG_CONTROL, 32'h1, 1'b0, "first of two flushes");
    flush_tlb();

    // round-robin replacement over TLB_ENTRIES pages
    apb_read(REG_CONFIG, config_value, error);
    entries = 32'(config_value[5:0]);
    if (error || entries < 2 || entries > 32) begin
      fail($sformatf("CONFIG.TLB_ENTRIES reads %0d", entries));
      entries = TLB_ENTRIES_BUILT;
    end
    for (int p = 0; p <= int'(entries); p++)
      pages.map(32'h0000_1000 + 32'(p), 32'h0001_1000 + 32'(p), 1'b1);
    flush_tlb();
    from = tlb.miss_log.size();
    for (int p = 0; p < int'(entries); p++)
      lsu.push(strided(page_base(32'h0000_1000 + 32'(p)) + 48'h40, 8, 8));
    for (int p = 0; p < int'(entries); p++)
      lsu.push(strided(page_base(32'h0000_1000 + 32'(p)) + 48'h80, 8, 8));
    wait_quiet("replacement, filling");
    if (tlb.miss_log.size() - from != entries)
      fail($sformatf("replacement: %0d misses over %0d pages visited twice", tlb.miss_log.size() - from, entries));
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(32'h0000_1000 + entries) + 48'h40, 8, 8));
    for (int p = 1; p < int'(entries); p++)
      lsu.push(strided(page_base(32'h0000_1000 + 32'(p)) + 48'hC0, 8, 8));
    wait_quiet("replacement, one more page");
    expected = '{32'h0000_1000 + entries};
    void'(misses_match(from, expected, "replacement keeps the newer entries"));
    from = tlb.miss_log.size();
    lsu.push(strided(page_base(32'h0000_1000) + 48'h100, 8, 8));
    wait_quiet("replacement, oldest page");
    expected = '{32'h0000_1000};
    void'(misses_match(from, expected, "replacement evicts the oldest entry"));

    // a store's two look-ups with a fill between them, and read-only pages in every entry
    fill_between_look_ups(32'h0000_2300);
    read_only_every_entry(32'h0000_2100, 32'h0000_2200);
  endtask

  // A store is taken while an older load waits for the fill of read-only page R, and lane 0 of the
  // store writes to writable page W = R - 1. In rounds 0 and 1 the fill is taken at the edge that
  // takes the store, so R is held from the second cycle after the acceptance. The first look-up
  // misses R and the second finds it. In round 0 lane 1 lies on R, so it faults only at its chunk
  // and the store ends with an empty request. In round 1 lane 1 runs from W into R, so it faults in
  // the input register and lane 0's request is marked last. Round 2 repeats round 1 with the fill
  // taken a cycle later. R is then held from the third cycle after the acceptance, and lane 1
  // faults in the input register only because the store stays there that long behind the load
  task automatic fill_between_look_ups(page_t first_writable);
    for (int round = 0; round < 3; round++) begin
      page_t writable;
      page_t read_only;
      Instruction instruction;
      Record entry;
      string what;
      string shape;
      int from;
      int lead;
      int fill_cycle;
      int cut;
      bit [31:0] first_then;
      bit [31:0] first_later;
      bit [31:0] next_then;
      bit [31:0] next_second;
      bit [31:0] next_later;
      bit [31:0] early;

      what = $sformatf("fill between the look-ups, round %0d", round);
      lead = round == 2 ? 1 : 0;
      writable = first_writable + 32'(16 * round);
      read_only = writable + 1;
      pages.map(writable, 32'h0002_3000 + writable, 1'b1);
      pages.map(read_only, 32'h0002_3000 + read_only, 1'b0);
      flush_tlb();
      lsu.push(strided(page_base(writable) + 48'h40, 8, 8, 1'b0, 32'h0000_0001));
      wait_quiet({what, ", warm-up"});

      // the older load waits for R, whose fill is held back past its due cycle
      tlb.hold_fills = 1'b1;
      from = tlb.miss_log.size();
      lsu.push(strided(page_base(read_only) + 48'h40, 8, 8, 1'b0, 32'h0000_0001));
      wait_misses(from + 1, what);
      wait_cycles(tlb.delay_max + 4);

      // the fill leaves the model in the cycle in which the store is offered and taken, or in the next one
      instruction = make_instruction(1'b1, 8, 32'h0000_0003);
      instruction.addr[0] = page_base(writable) + 48'h100;
      instruction.addr[1] = round == 0 ? page_base(read_only) + 48'h200 : page_base(writable) + 48'hFFFC;
      if (lead == 0)
        tlb.hold_fills = 1'b0;
      issue(instruction, entry, what);
      tlb.hold_fills = 1'b0;
      wait_quiet(what);
      if (entry == null)
        continue;

      // the fill's cycle, and the tables of the look-ups
      fill_cycle = -1;
      foreach (scoreboard.contents.kept[k])
        if (scoreboard.contents.kept[k].vpn == read_only)
          fill_cycle = int'(scoreboard.contents.kept[k].fill_cycle);
      $display("INFO %s: store taken in cycle %0d, fill of R taken in cycle %0d, store left the input register in cycle %0d",
               what, entry.accept_cycle, fill_cycle, entry.leave_cycle);
      if (fill_cycle != int'(entry.accept_cycle) + lead)
        fail($sformatf("%s: the fill of R was taken in cycle %0d, not %0d cycles after the store's acceptance in cycle %0d",
                       what, fill_cycle, lead, entry.accept_cycle));
      if (count_misses(read_only, from) != 1 || tlb.miss_log.size() != from + 1)
        fail($sformatf("%s: %0d misses after the older load's, expected only its miss on R", what, tlb.miss_log.size() - from - 1));
      cut = scoreboard.contents.cut_low;
      first_then = scoreboard.contents.read_only_lanes(instruction, cut, entry.accept_cycle + 1, 1'b0);
      first_later = scoreboard.contents.read_only_lanes(instruction, cut, entry.leave_cycle, 1'b0);
      next_then = scoreboard.contents.read_only_lanes(instruction, cut, entry.accept_cycle + 1, 1'b1);
      next_second = scoreboard.contents.read_only_lanes(instruction, cut, entry.accept_cycle + 2, 1'b1);
      next_later = scoreboard.contents.read_only_lanes(instruction, cut, entry.leave_cycle, 1'b1);
      if (scoreboard.contents.ambiguous() || first_then != 0 || next_then != 0 || (lead == 1 && next_second != 0)
          || (round == 0 ? first_later : next_later) != 32'h0000_0002)
        fail($sformatf("%s: the bench expected R held in the leave cycle and not %0d cycles after the acceptance, with lane 1 on it, not lanes %08h then %08h on first pages and %08h, %08h, %08h on next pages",
                       what, lead + 1, first_then, first_later, next_then, next_second, next_later));

      // round 0 serves lane 1's chunk and sends an empty last request, rounds 1 and 2 leave it out
      if (round == 0) begin
        early = 32'h0;
        shape = "lane 0's request and an empty last request from two chunks";
      end else begin
        early = 32'h0000_0002;
        shape = "lane 0's request marked last from one chunk";
      end
      if (entry.early_faults.size() != 1 || entry.early_faults[0] != early)
        fail($sformatf("%s: the bench expected early faults %08h, not %08h (of %0d outcomes)", what, early,
                       entry.early_faults[0], entry.early_faults.size()));
      if (entry.outcome.fault != 32'h0000_0002)
        fail($sformatf("%s: the bench expected fault mask 00000002, not %08h", what, entry.outcome.fault));
      if (entry.outcome.chunk_order.size() != (round == 0 ? 2 : 1) || entry.outcome.requests.size() != (round == 0 ? 2 : 1)
          || entry.outcome.requests[0].lanes != 32'h0000_0001 || entry.outcome.requests[0].last != (round != 0)
          || entry.outcome.requests[$].byte_mask != (round == 0 ? 32'h0 : 32'h0000_00FF))
        fail($sformatf("%s: the bench expected %s, not %0d requests from %0d chunks", what, shape,
                       entry.outcome.requests.size(), entry.outcome.chunk_order.size()));
    end
  endtask

  // Stores with one lane on a read-only page that the micro-TLB holds, while another lane writes to
  // a writable held page. Two tables of eight fills, Q0 to Q6 then P, and then P' and Q7 to Q13,
  // put read-only pages in every entry, whichever entry the round-robin order starts from. For each
  // page and lane j, lane j lies on Q in one store and runs into Q from the unmapped page below in
  // another. It must fault in the input register. For j from 1 to 31 the final chunk is lane j's,
  // so a lane that faulted only at its chunk would leave an empty last request after lane 0's. For
  // j = 0 the stores go into an idle block, where such a chunk would add a cycle to the address
  // latency, and a look-up of the page below would miss
  task automatic read_only_every_entry(page_t first_read_only, page_t first_writable);
    int unsigned misses_before;
    int stores;
    int latency_worst;

    stores = 0;
    latency_worst = -1;
    for (int layout = 0; layout < 2; layout++) begin
      page_t writable;
      page_t listed [$];
      page_t order [$];
      int from;
      string what;

      what = $sformatf("read-only pages in every entry, table %0d", layout);
      writable = first_writable + 32'(2 * layout);
      pages.map(writable, 32'h0002_2000 + writable, 1'b1);
      for (int k = 0; k < 7; k++) begin
        page_t read_only;
        read_only = first_read_only + 32'(2 * (7 * layout + k));
        pages.map(read_only, 32'h0002_1000 + read_only, 1'b0);
        listed.push_back(read_only);
      end
      order = listed;
      if (layout == 0)
        order.push_back(writable);
      else
        order.push_front(writable);
      from = tlb.miss_log.size();
      foreach (order[k])
        lsu.push(strided(page_base(order[k]) + 48'h40, 8, 8, 1'b0, 32'h0000_0001));
      wait_quiet({what, ", fills"});
      void'(misses_match(from, order, {what, ", fills"}));

      misses_before = tlb.misses;
      foreach (listed[k]) begin
        for (int next_page = 0; next_page < 2; next_page++) begin
          Instruction instruction;
          Record entry;
          Record entries [$];
          address_t on_page;
          string page_kind;

          on_page = next_page ? page_base(listed[k]) - 48'h4 : page_base(listed[k]) + 48'h200;
          page_kind = "first page";
          if (next_page)
            page_kind = "next page";

          // lane 0, into an idle block
          instruction = make_instruction(1'b1, 8, 32'h0000_0003);
          instruction.addr[0] = on_page;
          instruction.addr[1] = page_base(writable) + 48'h1000 + 48'(64 * k);
          issue(instruction, entry, what);
          wait_quiet(what);
          stores++;
          expect_early_faults($sformatf("%s, page %08h, %s of lane 0", what, listed[k], page_kind), entry, 32'h0000_0001);
          if (entry != null && (!entry.address_clean || !entry.first_request_seen))
            fail($sformatf("%s, page %08h, %s of lane 0: no address latency was measured", what, listed[k], page_kind));
          else if (entry != null && int'(entry.first_request_cycle - entry.accept_cycle) > latency_worst)
            latency_worst = int'(entry.first_request_cycle - entry.accept_cycle);

          // lanes 1 to 31, back to back
          for (int j = 1; j < LANES; j++) begin
            instruction = make_instruction(1'b1, 8, 32'h0000_0001 | (32'h1 << j));
            instruction.addr[0] = page_base(writable) + 48'h2000 + 48'(64 * k);
            instruction.addr[j] = on_page + (next_page ? 48'h0 : 48'(64 * j));
            issue(instruction, entry, what);
            entries.push_back(entry);
          end
          wait_quiet(what);
          foreach (entries[n]) begin
            string lane_case;
            lane_case = $sformatf("%s, page %08h, %s of lane %0d", what, listed[k], page_kind, n + 1);
            stores++;
            expect_early_faults(lane_case, entries[n], 32'h1 << (n + 1));
            if (entries[n] != null && (entries[n].outcome.requests.size() != 1 || entries[n].outcome.requests[0].lanes != 32'h1
                                       || !entries[n].outcome.requests[0].last))
              fail($sformatf("%s: the bench expected a single request marked last, for lane 0", lane_case));
          end
        end
      end
      if (tlb.misses != misses_before)
        fail($sformatf("%s: %0d micro-TLB misses, expected every page to hit", what, tlb.misses - misses_before));
    end
    $display("INFO read-only pages in every entry: %0d stores, address latency of the lane 0 stores at most %0d cycles",
             stores, latency_worst);
  endtask

  // Stores taken every 8 cycles while a flush is written after page R was remapped from read-only
  // to writable. Until the flush is applied the micro-TLB still holds R without write permission,
  // so lane 0 on R either faults in the input register or misses and writes. The
  // scoreboard accepts either outcome, and the case fails unless both happen
  task automatic remap_under_flush(page_t remapped);
    Instruction instruction;
    Record entries [$];
    int unsigned two_outcomes_before;
    int faulted;
    int written;

    pages.map(remapped, 32'h000E_1000, 1'b0);
    pages.map(remapped + 1, 32'h000E_1100, 1'b1);
    instruction = make_instruction(1'b0, 8, 32'h0000_0003);
    instruction.addr[0] = page_base(remapped) + 48'h40;
    instruction.addr[1] = page_base(remapped + 1) + 48'h40;
    lsu.push(instruction);
    wait_quiet("remap under a flush, warm-up");

    pages.map(remapped, 32'h000E_1000, 1'b1);
    two_outcomes_before = scoreboard.stores_two_outcomes;
    fork
      expect_write(REG_CONTROL, 32'h1, 1'b0, "flush after a remap to writable");
      for (int n = 0; n < 12; n++) begin
        Record entry;
        instruction = make_instruction(1'b1, 8, 32'h0000_0003);
        instruction.addr[0] = page_base(remapped) + 48'h100 + 48'(64 * n);
        instruction.addr[1] = page_base(remapped + 1) + 48'h100 + 48'(64 * n);
        issue(instruction, entry, "remap under a flush");
        entries.push_back(entry);
        wait_cycles(7);
      end
    join
    wait_quiet("remap under a flush");
    expect_flush_done(1'b1, "remap under a flush");

    faulted = 0;
    written = 0;
    foreach (entries[k])
      if (entries[k] != null) begin
        if (entries[k].outcome.fault == 32'h0000_0001)
          faulted++;
        else if (entries[k].outcome.fault == 32'h0)
          written++;
      end
    $display("INFO remap under a flush: %0d stores with lane 0 faulted in the input register, %0d with it written, %0d of the 12 with two outcomes",
             faulted, written, scoreboard.stores_two_outcomes - two_outcomes_before);
    if (faulted == 0 || written == 0 || faulted + written != 12)
      fail($sformatf("remap under a flush: %0d stores faulted lane 0 and %0d wrote it, expected some of each and 12 in all",
                     faulted, written));
  endtask

  // Run queues: every queue of the block full at once, and long writeback stalls
  task automatic test_queues();
    address_t base;
    Instruction instruction;
    Instruction first;
    logic [31:0] status;
    bit error;
    int unsigned taken_before;
    int in_flight;
    Record oldest;
    int unsigned requests_before;
    int unsigned strays_before;
    int unsigned taken_over_before;
    int unsigned first_slot;
    int unsigned offer_cycle;
    int waited;

    page_set.build();
    base = page_base(32'h0000_0100);
    lsu.push(strided(base, 8, 8));
    wait_quiet("queues warm-up");

    // sixteen instructions in flight while the L1 holds every return. Instructions in the
    // pipeline ahead of the instruction queue come on top
    l1.hold_new = 1'b1;
    taken_before = lsu.taken;
    for (int n = 0; n < 24; n++)
      lsu.push(strided(base + 48'h1000 + 48'(64 * n), 8, 4, 1'b0, 32'h0000_00FF));
    wait_cycles(400);
    in_flight = scoreboard.inflight.size();
    $display("INFO queues: %0d instructions in flight with every return held", in_flight);
    if (in_flight < 16 || in_flight >= 24)
      fail($sformatf("queues: %0d instructions in flight with every return held, expected at least 16 and a stall", in_flight));
    apb_read(REG_STATUS, status, error);
    if (error || status[1])
      fail($sformatf("queues: STATUS reads %08h with instructions in flight", status));
    l1.release_all();
    wait_quiet("sixteen in flight");

    // 256 pairs in use by loads of 32 chunks each, with every return held
    l1.hold_new = 1'b1;
    for (int n = 0; n < 10; n++) begin
      instruction = make_instruction(1'b0, 4, 32'hFFFF_FFFF);
      for (int i = 0; i < LANES; i++)
        instruction.addr[i] = base + 48'h8000 + 48'(32'h800 * n) + 48'(64 * i) + 48'(i % 3 == 0 ? 32 : 0);
      lsu.push(instruction);
    end
    wait_cycles(800);
    $display("INFO queues: %0d sector requests answered by no return yet", l1.pending.size());
    if (l1.pending.size() != 256)
      fail($sformatf("queues: %0d slot pairs in use with every return held, the block holds 256", l1.pending.size()));
    l1.release_all();
    wait_quiet("256 pairs");

    // sector request queue full behind a stalled L1
    l1.request_ready.set(READY_LOW);
    taken_before = lsu.taken;
    for (int n = 0; n < 12; n++)
      lsu.push(random_instruction(page_set, 30));
    wait_cycles(300);
    $display("INFO queues: %0d instructions taken while the L1 took no request", lsu.taken - taken_before);
    l1.request_ready.set(READY_ALWAYS);
    wait_quiet("request queue full");

    // long writeback stalls with random traffic and returns
    wb.ready.set(READY_BURSTS);
    wb.ready.low_min = 100;
    wb.ready.low_max = 300;
    wb.ready.high_min = 5;
    wb.ready.high_max = 40;
    l1.return_mode = RETURN_RANDOM;
    l1.delay_max = 20;
    for (int n = 0; n < 60; n++)
      lsu.push(random_instruction(page_set, 30));
    wait_quiet("writeback stalls", 40000);

    // everything at once
    back_pressure_everywhere();
    wb.ready.set(READY_BURSTS);
    for (int n = 0; n < 60; n++)
      lsu.push(random_instruction(page_set, 30));
    wait_quiet("all back-pressure", 40000);
    default_models();

    // With the ring full, the next pair to be given out is the first pair of the oldest load that
    // holds slots. Two loads whose lanes all fault stand ahead of it and writeback is stopped. Its
    // first sector returns, then a copy of that return with other data, then two returns to the
    // unrequested half of the pair. The copy and the second of those two are strays
    wb.ready.set(READY_LOW);
    l1.hold_new = 1'b1;
    lsu.push(strided(page_base(32'h0000_0301) + 48'h40, 8, 8));
    lsu.push(strided(page_base(32'h0000_0301) + 48'h400, 4, 4));
    for (int n = 0; n < 9; n++) begin
      instruction = make_instruction(1'b0, 4, 32'hFFFF_FFFF);
      for (int i = 0; i < LANES; i++)
        instruction.addr[i] = base + 48'hC000 + 48'(32'h800 * n) + 48'(64 * i) + 48'(i % 3 == 0 ? 32 : 0);
      lsu.push(instruction);
      if (n == 0)
        first = instruction;
    end
    wait_cycles(800);
    if (l1.pending.size() != 256)
      fail($sformatf("queues: %0d slot pairs in use behind two faulted loads, expected 256", l1.pending.size()));
    l1.release_sector(physical_sector(first.addr[0]));
    wait_cycles(20);
    l1.inject(slot_for(first.addr[0]), {8{32'h5EC0_0D0D}}, 0);
    expected_stray_returns++;
    wait_cycles(20);
    l1.inject(slot_for(first.addr[0]) ^ 1, {8{32'h0DD5_107A}}, 0);
    wait_cycles(20);
    l1.inject(slot_for(first.addr[0]) ^ 1, {8{32'h0DD5_107B}}, 0);
    expected_stray_returns++;
    wait_cycles(20);
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "queues, repeated returns to the oldest load's first pair with the ring full");
    wb.ready.set(READY_ALWAYS);
    l1.release_all();
    wait_quiet("repeated returns with the ring full");

    // The ring full again with writeback stopped, the oldest load holding eight pairs with both of
    // its beats complete, and the last younger load waiting for a pair. The first beat leaves, so
    // the last one is offered from the next cycle, in which wb_ready is low again. A copy of the
    // oldest load's first return on each half of its first pair, taken in that cycle, is a stray.
    // From the next cycle the waiting load may take those pairs while the last beat is held back
    wb.ready.set(READY_LOW);
    requests_before = l1.load_requests;
    instruction = make_instruction(1'b0, 4, 32'h0000_00FF);
    for (int i = 0; i < LANES; i++)
      instruction.addr[i] = base + 48'hE000 + 48'(64 * i);
    issue(instruction, oldest, "held last beat");
    for (int n = 0; n < 8; n++) begin
      instruction = make_instruction(1'b0, 4, 32'hFFFF_FFFF);
      for (int i = 0; i < LANES; i++)
        instruction.addr[i] = page_base(32'h0000_0102) + 48'(32'h800 * n) + 48'(64 * i);
      lsu.push(instruction);
    end
    wait_cycles(800);
    if (l1.load_requests - requests_before != 256)
      fail($sformatf("held last beat: %0d load requests behind the oldest load, expected 256 with the ring full",
                     l1.load_requests - requests_before));
    if (oldest != null && (!seen.wb_valid || seen.wb_tag != oldest.instruction.tag || oldest.beats != 0))
      fail("held last beat: the oldest load's first beat is not waiting on the port");
    first_slot = oldest != null ? slot_for(oldest.instruction.addr[0]) : 0;
    strays_before = l1.strays_taken;
    taken_over_before = scoreboard.slots_taken_over;
    scoreboard.taken_over_cycle = 0;

    wb.ready.set(READY_ALWAYS);
    wait_cycles(1);
    wb.ready.set(READY_LOW);
    l1.inject_pair(first_slot, first_slot + 1, {8{32'h57A1_E5EC}});
    expected_stray_returns += 2;
    offer_cycle = cycle;
    wait_cycles(1);
    if (oldest != null && (!oldest.last_offered || oldest.last_offer_cycle != offer_cycle))
      fail($sformatf("held last beat: the last beat was not first offered in cycle %0d, the cycle of the copies", offer_cycle));
    if (l1.strays_taken - strays_before != 2)
      fail($sformatf("held last beat: %0d of the two copies were taken in cycle %0d", l1.strays_taken - strays_before, offer_cycle));

    waited = 0;
    while (scoreboard.slots_taken_over == taken_over_before && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (scoreboard.slots_taken_over == taken_over_before)
      fail("held last beat: no slot of the oldest load was given out again while its last beat was held");
    else
      $display("INFO queues: a slot of the held load named in a new request %0d cycles after its last beat was first offered",
               scoreboard.taken_over_cycle - offer_cycle);
    wait_cycles(40);
    if (oldest != null && (scoreboard.inflight.size() == 0 || scoreboard.inflight[0] != oldest))
      fail("held last beat: the oldest load left while wb_ready was low");
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "held last beat, copies in the first cycle of the last beat");
    wb.ready.set(READY_ALWAYS);
    wait_quiet("held last beat");

    ring_full_every_pair();
    table_reuse(1'b0, 15);
    table_reuse(1'b1, 15);
    table_reuse(1'b0, 16);
    check_memory("queues");
  endtask

  // The writeback engine takes each entry of the instruction table once. Load A of 32 one-byte lanes
  // in one sector holds its first beat on the port, or waits for its return in the L1, while stores
  // S1 to S15 fill the table behind it and load B is taken into the pipeline ahead of the table. With
  // 16 stores the last one waits ahead of the table as well. After 300 cycles writeback or the
  // return resumes, and B must complete with its own six bytes in lanes 15, 24 and 31
  task automatic table_reuse(bit hold_returns, int stores);
    page_t vpn;
    address_t base;
    Instruction load_a;
    Instruction load_b;
    Record first;
    Record last;
    int unsigned stores_before;
    int unsigned taken_before;
    int unsigned requests_before;
    string what;

    what = $sformatf("table reuse, %0d stores behind a load whose %s", stores, hold_returns ? "return is held" : "first beat is held");
    vpn = 32'h0000_0130;
    pages.map(vpn, 32'h0001_3000, 1'b1);
    base = page_base(vpn);
    lsu.push(strided(base + 48'h40, 8, 8, 1'b0, 32'h0000_0001));
    wait_quiet({what, ", warm-up"});

    // A's first beat waits on the port, or its return in the L1
    if (hold_returns)
      l1.hold_new = 1'b1;
    else
      wb.ready.set(READY_LOW);
    load_a = strided(base + 48'h1000, 1, 1);
    requests_before = l1.load_requests;
    issue(load_a, first, what);
    if (hold_returns) begin
      wait_load_requests(requests_before + 1, what);
      wait_cycles(20);
    end else begin
      for (int waited = 0; waited < 100 && !(seen.wb_valid && seen.wb_tag == load_a.tag); waited++)
        wait_cycles(1);
      if (!seen.wb_valid || seen.wb_tag != load_a.tag)
        fail($sformatf("%s: A's first beat is not waiting on the port", what));
    end

    stores_before = l1.store_requests;
    taken_before = lsu.taken;
    for (int i = 1; i <= stores; i++)
      lsu.push(strided(base + 48'h2000 + 48'(32'h100 * i), 4, 4, 1'b1, 32'h0000_0001));
    wait_taken(taken_before + stores, what);
    for (int waited = 0; waited < 200 && l1.store_requests - stores_before < 15; waited++)
      wait_cycles(1);
    if (l1.store_requests - stores_before < 15)
      fail($sformatf("%s: %0d of the first 15 stores sent their requests", what, l1.store_requests - stores_before));

    load_b = make_instruction(1'b0, 6, 32'h8100_8000);
    load_b.addr[15] = base + 48'h80FC;
    load_b.addr[24] = base + 48'h82E1;
    load_b.addr[31] = base + 48'h80BF;
    issue(load_b, last, what);
    if (last != null && last.instruction != load_b)
      fail($sformatf("%s: the block took another instruction in place of B", what));
    if (first != null && (scoreboard.inflight.size() == 0 || scoreboard.inflight[0] != first))
      fail($sformatf("%s: A completed before B was taken", what));

    wait_cycles(300);
    l1.release_all();
    wb.ready.set(READY_ALWAYS);
    wait_quiet(what);
    if (last != null && (last.beats != 3 || last.beats_seen != 8'hC8))
      fail($sformatf("%s: B wrote back groups %02h, expected groups 3, 6 and 7", what, last.beats_seen));
  endtask

  // With all 256 pairs in use, the next pair to be given out is the first pair of the oldest load,
  // and the arrived bits of both its slots must survive until the pair is given out again. Loads of
  // 17 single-sector chunks keep the ring full, on even sectors in one load and odd ones in the
  // next. Each round returns the oldest load's first sector together with a copy of it, either on
  // channel 1 in the same cycle or alone a few cycles later, and then the unrequested half of that
  // pair twice. The copy and the second return to the unrequested half must be dropped and counted
  // as strays. Then the load's other sectors return, and the ring fills again 17 pairs further on,
  // so that 256 rounds put every pair first
  task automatic ring_full_every_pair();
    localparam int CHUNKS = 17;
    localparam int ROUNDS = 256;
    localparam int PAGE_CHUNKS = 1024;
    page_t vpn;
    Instruction instruction;
    bit [255:0] junk;
    bit [511:0] slots_checked;
    int waited;

    vpn = 32'h0000_0104;
    slots_checked = '0;
    l1.hold_new = 1'b1;
    for (int n = 0; n < ROUNDS + 256 / CHUNKS; n++) begin
      instruction = make_instruction(1'b0, 4, 32'h0001_FFFF);
      for (int i = 0; i < CHUNKS; i++)
        instruction.addr[i] = page_base(vpn) + 48'(((CHUNKS * n + i) % PAGE_CHUNKS) * 64) + 48'(32 * (n % 2) + 4 * (n % 8));
      lsu.push(instruction);
    end

    for (int round = 0; round < ROUNDS; round++) begin
      Record oldest;
      sector_t first_sector;
      int unsigned slot;

      waited = 0;
      while (l1.pending.size() < 256 && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (l1.pending.size() != 256 || scoreboard.inflight.size() == 0) begin
        fail($sformatf("ring full, round %0d: %0d slot pairs in use, expected 256", round, l1.pending.size()));
        break;
      end
      wait_cycles(2);
      oldest = scoreboard.inflight[0];
      first_sector = oldest.outcome.requests[0].sector;
      slot = l1.slot_of_sector[first_sector];
      slots_checked[slot] = 1'b1;
      slots_checked[slot ^ 1] = 1'b1;
      junk = {8{32'hC0B1_0000 | 32'(round)}};

      if (round % 2 == 0) begin
        if (!l1.return_twice(slot, junk))
          fail($sformatf("ring full, round %0d: slot %0d of the oldest load is not pending", round, slot));
      end else begin
        l1.release_sector(first_sector);
        waited = 0;
        while (!oldest.arrival.exists(first_sector) && waited < 100) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(2);
        l1.inject(slot, junk, round % 4 == 1 ? 0 : 1);
      end
      expected_stray_returns++;
      wait_cycles(4);

      l1.inject(slot ^ 1, ~junk, round % 2);
      wait_cycles(4);
      l1.inject(slot ^ 1, junk, 1 - round % 2);
      expected_stray_returns++;
      wait_cycles(4);

      foreach (oldest.outcome.requests[r])
        l1.release_sector(oldest.outcome.requests[r].sector);
      waited = 0;
      while (scoreboard.inflight.size() > 0 && scoreboard.inflight[0] == oldest && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (scoreboard.inflight.size() > 0 && scoreboard.inflight[0] == oldest) begin
        fail($sformatf("ring full, round %0d: the oldest load did not complete", round));
        break;
      end
    end

    l1.release_all();
    wait_quiet("ring full at every pair");
    $display("INFO queues: %0d of 512 slots returned twice in the oldest load's first pair with the ring full", $countones(slots_checked));
    if ($countones(slots_checked) != 512)
      fail($sformatf("ring full: %0d of 512 slots were returned twice in the oldest load's first pair with the ring full", $countones(slots_checked)));
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "ring full, second returns to both halves of the oldest load's first pair at every pair");
  endtask

  // Run apb: every register, errors, counters and the status bits
  task automatic test_apb();
    bit saturate;
    int unsigned taken_before;
    page_t vpn;
    logic [11:0] unmapped [6];

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h0, "CONTROL reads zero");
    expect_register(REG_STATUS, 32'h3, "STATUS after reset");
    expect_register(REG_CONFIG, 32'(TLB_ENTRIES_BUILT), "CONFIG");
    expect_register(REG_STRAY_FILLS, 32'h0, "STRAY_FILLS after reset");
    expect_register(REG_STRAY_RETURNS, 32'h0, "STRAY_RETURNS after reset");
    expect_register(REG_TLB_MISSES, 32'h0, "TLB_MISSES after reset");
    expect_register(REG_WARPS, 32'h0, "WARPS after reset");

    // address bits [1:0] are ignored
    expect_register(12'h001, ID_VALUE, "ID at byte 1");
    expect_register(12'h00A, 32'h3, "STATUS at byte 2");
    expect_register(12'h00F, 32'(TLB_ENTRIES_BUILT), "CONFIG at byte 3");

    // unmapped addresses and writes to read-only registers end with pslverr and change nothing
    unmapped = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[a]) begin
      expect_read_error(unmapped[a], "unmapped read");
      expect_write(unmapped[a], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end
    expect_write(REG_ID, 32'h0, 1'b1, "write to ID");
    expect_write(REG_STATUS, 32'h0, 1'b1, "write to STATUS");
    expect_write(REG_CONFIG, 32'h3F, 1'b1, "write to CONFIG");
    expect_write(REG_TLB_MISSES, 32'h1234, 1'b1, "write to TLB_MISSES");
    expect_write(REG_WARPS, 32'h1234, 1'b1, "write to WARPS");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONFIG, 32'(TLB_ENTRIES_BUILT), "CONFIG after a write");
    expect_register(REG_STATUS, 32'h3, "STATUS after a write");
    expect_write(REG_CONTROL, 32'h0, 1'b0, "CONTROL write of zero");
    expect_register(REG_STATUS, 32'h3, "STATUS after CONTROL zero");
    expect_write(REG_CONTROL, 32'hFFFF_FFFE, 1'b0, "CONTROL write with FLUSH clear");

    // counters follow the traffic
    vpn = 32'h0000_0090;
    pages.map(vpn, 32'h0009_0000, 1'b1);
    for (int n = 0; n < 5; n++)
      lsu.push(strided(page_base(vpn) + 48'(n * 512), 8, 8, n == 3));
    wait_quiet("counter traffic");
    expect_register(REG_WARPS, 32'd5, "WARPS after five instructions");
    expect_register(REG_TLB_MISSES, tlb.misses, "TLB_MISSES");
    expect_write(REG_WARPS, 32'h0, 1'b1, "WARPS write");
    expect_register(REG_WARPS, 32'd5, "WARPS unchanged by a write");

    // IDLE falls while an instruction is in flight
    l1.hold_new = 1'b1;
    taken_before = lsu.taken;
    lsu.push(strided(page_base(vpn) + 48'h1000, 8, 8));
    wait_taken(taken_before + 1, "IDLE");
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h1, "STATUS with a load in flight");
    l1.release_all();
    wait_quiet("IDLE");
    expect_register(REG_STATUS, 32'h3, "STATUS after the load");

    // IDLE at a hand-over from one instruction to the next
    idle_at_hand_over(vpn);

    // stray returns and fills count, and any write clears them
    for (int n = 0; n < 3; n++)
      l1.inject(100 + 2 * n, {8{32'h5A5A_A5A5}}, n % 2);
    expected_stray_returns += 3;
    tlb.inject(32'hBEEF_0000, 32'h1, 1'b0, 1'b1);
    tlb.inject(32'hBEEF_0001, 32'h1, 1'b1, 1'b0);
    expected_stray_fills += 2;
    wait_quiet("strays");
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "STRAY_RETURNS");
    expect_register(REG_STRAY_FILLS, expected_stray_fills, "STRAY_FILLS");
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "STRAY_RETURNS read twice, since a read does not clear");
    expect_register(REG_STRAY_FILLS, expected_stray_fills, "STRAY_FILLS read twice, since a read does not clear");
    expect_write(REG_STRAY_RETURNS, 32'h1234_5678, 1'b0, "STRAY_RETURNS clear");
    expect_write(REG_STRAY_FILLS, 32'h0, 1'b0, "STRAY_FILLS clear");
    expected_stray_returns = 0;
    expected_stray_fills = 0;
    expect_register(REG_STRAY_RETURNS, 32'h0, "STRAY_RETURNS after clear");
    expect_register(REG_STRAY_FILLS, 32'h0, "STRAY_FILLS after clear");

    // each counter counts again straight after the write that cleared it, with no access between
    expect_write(REG_STRAY_RETURNS, 32'h0, 1'b0, "STRAY_RETURNS clear before counting");
    l1.inject(110, {8{32'h3C3C_C3C3}}, 0);
    l1.inject(112, {8{32'h3C3C_C3C3}}, 1);
    expected_stray_returns = 2;
    wait_quiet("strays after a clear");
    expect_register(REG_STRAY_RETURNS, expected_stray_returns, "STRAY_RETURNS counts right after its clear");
    expect_write(REG_STRAY_FILLS, 32'h0, 1'b0, "STRAY_FILLS clear before counting");
    tlb.inject(32'hBEEF_0002, 32'h1, 1'b0, 1'b1);
    expected_stray_fills = 1;
    wait_quiet("stray fill after a clear");
    expect_register(REG_STRAY_FILLS, expected_stray_fills, "STRAY_FILLS counts right after its clear");
    expect_write(REG_STRAY_RETURNS, 32'h0, 1'b0, "STRAY_RETURNS clear");
    expect_write(REG_STRAY_FILLS, 32'h0, 1'b0, "STRAY_FILLS clear");
    expected_stray_returns = 0;
    expected_stray_fills = 0;

    // a flush with nothing in flight completes at once and costs the next load a miss
    flush_tlb();
    lsu.push(strided(page_base(vpn) + 48'h2000, 8, 8));
    wait_quiet("after flush");

    // STRAY_RETURNS saturates at 0xFFFF, with two strays a cycle in different banks
    saturate = 1'b1;
    if (saturate) begin
      for (int n = 0; n < 32770; n++)
        l1.inject_pair(200 + 4 * (n % 50), 201 + 4 * (n % 50), {8{32'h0F0F_F0F0}});
      wait_quiet("saturation", 80000);
      expect_register(REG_STRAY_RETURNS, 32'h0000_FFFF, "STRAY_RETURNS saturated");
      expect_write(REG_STRAY_RETURNS, 32'h0, 1'b0, "STRAY_RETURNS clear after saturation");
      expect_register(REG_STRAY_RETURNS, 32'h0, "STRAY_RETURNS cleared after saturation");
    end
  endtask

  // APB accesses placed on chosen core cycles

  longint clk_period_ps = 0;
  longint best_phase_ps = 0;
  longint phase_margin_ps = 0;

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint clk_edge_distance(longint phase);
    phase = phase % clk_period_ps;
    return phase < clk_period_ps - phase ? phase : clk_period_ps - phase;
  endfunction

  // The clocks start at fixed times and never stop, so every edge is known in advance. An access
  // starts only at a pclk edge whose next 16 pclk edges keep the widest distance from the clk edges
  // that the two periods allow, and only within half that distance of the best phase. No clk edge
  // then changes places with a pclk edge of the access from one such access to the next, so the
  // core takes each of them the same number of cycles after its first edge
  function automatic void choose_pclk_phase();
    longint pclk_period_ps;
    clk_period_ps = longint'(period_ns * 1000.0);
    pclk_period_ps = longint'(PCLK_PERIOD * 1000.0);
    phase_margin_ps = -1;
    for (longint phase = 0; phase < clk_period_ps; phase++) begin
      longint margin;
      margin = clk_period_ps;
      for (int k = 0; k < 16; k++)
        if (clk_edge_distance(phase + k * pclk_period_ps) < margin)
          margin = clk_edge_distance(phase + k * pclk_period_ps);
      if (margin > phase_margin_ps) begin
        phase_margin_ps = margin;
        best_phase_ps = phase;
      end
    end
  endfunction

  // First such pclk edge at least lead core cycles ahead, and the number of clk edges before it
  function automatic longint aligned_pclk_edge(int unsigned lead, output int unsigned edges_before);
    longint clk_start_ps;
    longint pclk_start_ps;
    longint pclk_period_ps;
    longint start_edge;
    if (clk_period_ps == 0)
      choose_pclk_phase();
    clk_start_ps = longint'(CLK_START * 1000.0);
    pclk_start_ps = longint'(PCLK_START * 1000.0);
    pclk_period_ps = longint'(PCLK_PERIOD * 1000.0);
    start_edge = pclk_start_ps + pclk_period_ps * ((now_ps() + longint'(lead) * clk_period_ps - pclk_start_ps) / pclk_period_ps + 1);
    while (clk_edge_distance(start_edge - clk_start_ps - best_phase_ps) > phase_margin_ps / 2)
      start_edge += pclk_period_ps;
    edges_before = int'((start_edge - clk_start_ps) / clk_period_ps) + 1;
    return start_edge;
  endfunction

  task automatic read_at_edge(longint start_edge, int unsigned edges_before, logic [11:0] address, output logic [31:0] data,
                              output bit error);
    logic [31:0] value;
    bit failed;
    #(real'(start_edge - now_ps() - 3000) / 1000.0);
    fork
      apb_read(address, value, failed);
      begin
        @(posedge pclk);
        if (now_ps() != start_edge || cycle != edges_before)
          fail($sformatf("APB read at a chosen edge: the edge came at %0d ps after %0d core cycles, not at %0d ps after %0d",
                         now_ps(), cycle, start_edge, edges_before));
      end
    join
    data = value;
    error = failed;
  endtask

  task automatic wait_until_cycle(int unsigned target, string what);
    if (cycle > target)
      fail($sformatf("%s: cycle %0d has passed, the bench is in cycle %0d", what, target, cycle));
    while (cycle < target)
      wait_cycles(1);
  endtask

  function automatic string kind_name(bit present, bit store);
    if (!present)
      return "idle";
    return store ? "store" : "load";
  endfunction

  // Instruction A offers its only beat in the hand-over cycle, unless the block starts idle, and B
  // is taken in that cycle, unless there is no B. The hand-over comes handover_after cycles after
  // the first pclk edge of a STATUS read. B stays in flight, its sector held back or its request
  // kept waiting. A load A is released by the return of its sector and a store A by the acceptance
  // of its request, lead cycles before its beat. With handover_after below zero there is no read,
  // and the task measures lead instead
  task automatic hand_over(page_t vpn, bit has_first, bit first_store, bit has_second, bit second_store,
                           int handover_after, int lead, int trial, output int measured, output logic [31:0] status);
    Instruction first;
    Instruction second;
    Record first_entry;
    Record second_entry;
    longint start_edge;
    int unsigned edges_before;
    int unsigned handover;
    bit error;
    address_t spot;
    string what;

    what = $sformatf("idle at a hand-over, %s then %s", kind_name(has_first, first_store), kind_name(has_second, second_store));
    spot = page_base(vpn) + 48'h8000 + 48'(32'h100 * (trial % 64));
    measured = -1;
    status = 'x;
    first = strided(spot, 8, 8, first_store, 32'h0000_0001);
    second = strided(spot + 48'h80, 8, 8, second_store, 32'h0000_0001);
    first_entry = null;
    second_entry = null;

    // A waits with its sector held back or its request at the port
    if (has_first) begin
      int unsigned requests_before;
      requests_before = l1.load_requests;
      if (first_store)
        l1.request_ready.set(READY_LOW);
      else
        l1.hold_sector(physical_sector(first.addr[0]));
      issue(first, first_entry, what);
      if (first_store)
        for (int waited = 0; waited < 100 && l1_req_valid == 0; waited++)
          wait_cycles(1);
      else
        wait_load_requests(requests_before + 1, what);
      wait_cycles(4);
    end
    if (has_second && !second_store)
      l1.hold_sector(physical_sector(second.addr[0]));

    if (handover_after < 0) begin
      handover = cycle;
      release_first(first, first_store);
      for (int waited = 0; waited < 100 && !first_entry.last_offered; waited++)
        wait_cycles(1);
      measured = first_entry.last_offered ? int'(first_entry.last_offer_cycle - handover) : -1;
      if (!first_store && (!first_entry.arrival.exists(physical_sector(first.addr[0]))
                           || first_entry.arrival[physical_sector(first.addr[0])] != handover))
        fail($sformatf("%s: the sector held back did not return in cycle %0d", what, handover));
    end else begin
      start_edge = aligned_pclk_edge(lead + 8, edges_before);
      handover = edges_before + handover_after;
      fork
        read_at_edge(start_edge, edges_before, REG_STATUS, status, error);
        begin
          if (has_first) begin
            wait_until_cycle(handover - lead, what);
            release_first(first, first_store);
          end
          if (has_second) begin
            wait_until_cycle(handover, what);
            issue(second, second_entry, what);
            if (second_store)
              l1.request_ready.set(READY_LOW);
          end
          wait_until_cycle(handover + 1, what);
        end
      join
      if (error)
        fail($sformatf("%s: STATUS read ended with pslverr", what));
      if ((has_first && (!first_entry.last_offered || first_entry.last_offer_cycle != handover))
          || (has_second && (second_entry == null || second_entry.accept_cycle != handover)))
        fail($sformatf("%s: A's beat was first offered in cycle %0d and B taken in cycle %0d, expected both in cycle %0d",
                       what, first_entry != null && first_entry.last_offered ? first_entry.last_offer_cycle : 0,
                       second_entry != null ? second_entry.accept_cycle : 0, handover));
    end
    if (has_second)
      l1.release_sector(physical_sector(second.addr[0]));
    l1.request_ready.set(READY_ALWAYS);
    wait_quiet(what);
  endtask

  task automatic release_first(Instruction first, bit first_store);
    if (!first_store) begin
      l1.release_sector(physical_sector(first.addr[0]));
    end else begin
      l1.request_ready.set(READY_ALWAYS);
      wait_cycles(1);
      l1.request_ready.set(READY_LOW);
    end
  endtask

  // A read shows the block as it stands after one core edge. We count the cycles from the read's
  // first pclk edge to the cycle that this edge closes. A last beat waiting on the writeback port no
  // longer counts, so with load A alone in flight a read reads IDLE high when that cycle is the
  // first in which A offers its last beat, and low when it is the cycle before
  task automatic find_read_delay(page_t vpn, int lead, output int delay);
    int low;
    int high;
    int trial;
    int unused;
    logic [31:0] status;
    low = 1;
    high = 64;
    trial = 0;
    hand_over(vpn, 1'b1, 1'b0, 1'b0, 1'b0, low, lead, trial++, unused, status);
    if (!status[1])
      fail($sformatf("read delay: IDLE low in a read with the last beat first offered %0d cycles after its first pclk edge", low));
    hand_over(vpn, 1'b1, 1'b0, 1'b0, 1'b0, high, lead, trial++, unused, status);
    if (status[1])
      fail($sformatf("read delay: IDLE high in a read with the last beat first offered %0d cycles after its first pclk edge", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      hand_over(vpn, 1'b1, 1'b0, 1'b0, 1'b0, middle, lead, trial++, unused, status);
      if (status[1])
        low = middle;
      else
        high = middle;
    end
    delay = low;
    $display("INFO idle at a hand-over: a read shows the block after the edge that closes the cycle %0d cycles after its first pclk edge (IDLE high with the last beat first offered in that cycle, low with it offered a cycle later)",
             delay);
  endtask

  // B is taken at the edge that closes the cycle in which A first offers its last beat. A read that
  // shows the block after that edge, or after one of the two edges that follow, must read IDLE low,
  // since B is in flight. So must one that shows it after the edge before, since A's last beat has
  // not yet been offered. With no A the block is idle before B is taken
  task automatic idle_at_hand_over(page_t vpn);
    int load_lead;
    int delay;
    int trial;
    logic [31:0] unused;
    lsu.push(strided(page_base(vpn) + 48'h8000, 8, 8, 1'b0, 32'h0000_0001));
    wait_quiet("idle at a hand-over, warm-up");
    hand_over(vpn, 1'b1, 1'b0, 1'b0, 1'b0, -1, 0, 0, load_lead, unused);
    find_read_delay(vpn, load_lead, delay);
    trial = 0;
    for (int shape = 0; shape < 6; shape++) begin
      bit has_first;
      bit first_store;
      bit second_store;
      int lead;
      int offsets [4];
      string reads;
      string what;
      has_first = shape < 4;
      first_store = shape == 1 || shape == 3;
      second_store = shape == 2 || shape == 3 || shape == 5;
      what = $sformatf("idle at a hand-over, %s then %s", kind_name(has_first, first_store), kind_name(1'b1, second_store));
      lead = 0;
      if (has_first) begin
        hand_over(vpn, has_first, first_store, 1'b0, 1'b0, -1, 0, trial++, lead, unused);
        if (lead < 1) begin
          fail($sformatf("%s: A's beat did not follow its release", what));
          continue;
        end
      end
      offsets = '{0, 1, 2, -1};
      reads = "";
      foreach (offsets[k]) begin
        int measured;
        logic [31:0] status;
        logic [31:0] expected;
        expected = !has_first && offsets[k] < 0 ? 32'h3 : 32'h1;
        hand_over(vpn, has_first, first_store, 1'b1, second_store, delay - offsets[k], lead, trial++, measured, status);
        reads = {reads, $sformatf(", STATUS %08h after the edge %0d cycles from the hand-over", status, offsets[k])};
        if (status !== expected)
          fail($sformatf("%s: STATUS after the edge %0d cycles from the hand-over edge reads %08h, expected %08h",
                         what, offsets[k], status, expected));
      end
      if (has_first)
        reads = {$sformatf(", beat %0d cycles after the release", lead), reads};
      $display("INFO %s%s", what, reads);
    end
  endtask

  task automatic random_traffic(int count, int store_percent = 30);
    for (int n = 0; n < count; n++)
      lsu.push(random_instruction(page_set, store_percent));
  endtask

  // After a core reset the registers are back at their reset values
  task automatic check_reset_values(string what);
    expect_register(REG_WARPS, 32'h0, {what, ", WARPS"});
    expect_register(REG_TLB_MISSES, 32'h0, {what, ", TLB_MISSES"});
    expect_register(REG_STRAY_FILLS, 32'h0, {what, ", STRAY_FILLS"});
    expect_register(REG_STRAY_RETURNS, 32'h0, {what, ", STRAY_RETURNS"});
    expect_register(REG_STATUS, 32'h3, {what, ", STATUS"});
  endtask

  // Run reset_core: core reset alone in mid-traffic, R6, first access after the reset, APB during the reset
  task automatic test_reset_core();
    Instruction instruction;
    Record entry;
    logic [31:0] data;
    bit error;
    bit done;
    int unsigned requests_before;
    int unsigned stale_slot;

    page_set.build();
    back_pressure_everywhere();

    // a long core reset in mid-traffic, with the LSU still offering and an APB access inside it
    random_traffic(40);
    wait_cycles(300);
    away_from_edges();
    rst_n = 1'b0;
    #(30.0);
    u_apb.access(1'b0, REG_ID, '0, data, error, done);
    if (!done || !error || data != 0)
      fail($sformatf("APB read during a core reset: done %0d pslverr %0d data %08h, expected pslverr and zero", done, error, data));
    u_apb.access(1'b1, REG_STRAY_FILLS, 32'h0, data, error, done);
    if (!done || !error)
      fail($sformatf("APB write during a core reset: done %0d pslverr %0d, expected pslverr", done, error));
    away_from_edges();
    rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_quiet("traffic after a core reset", 40000);
    check_memory("after a core reset");
    check_registers("after a core reset");

    // R6: a slow L1 holds a return across a minimum-length reset and drops it. A stray to the old slot
    // after the reset is dropped and counted, and the next load gets its own data
    default_models();
    l1.hold_new = 1'b1;
    requests_before = l1.load_requests;
    lsu.push(strided(page_base(32'h0000_0100) + 48'h240, 8, 8, 1'b0, 32'h0000_000F));
    wait_load_requests(requests_before + 1, "R6");
    stale_slot = l1.pending.size() > 0 ? l1.pending[0].slot : 0;
    lsu.hold = 1'b1;
    core_reset_pulse(RESET_MINIMUM);
    wait_core_out_of_reset();
    l1.hold_new = 1'b0;
    wait_cycles(4);
    l1.inject(stale_slot, {8{32'hBADD_A7A0}}, 0);
    expected_stray_returns++;
    wait_cycles(10);
    lsu.hold = 1'b0;
    lsu.push(strided(page_base(32'h0000_0100) + 48'h240, 8, 8, 1'b0, 32'h0000_000F));
    lsu.push(strided(page_base(32'h0000_0102) + 48'h240, 8, 8));
    wait_quiet("R6");
    check_registers("R6");

    // an LSU request in the first cycle after the reset ends
    lsu.hold = 1'b1;
    lsu.push(strided(page_base(32'h0000_0104) + 48'h13, 8, 8));
    core_reset_pulse(RESET_MINIMUM);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    #(TEST_DELAY);
    if (core_in_reset)
      fail("first cycle after the reset: the bench's reset window has not ended");
    lsu.hold = 1'b0;
    wait_quiet("first cycle after the reset");

    // an LSU request held valid through the reset
    lsu.push(strided(page_base(32'h0000_0106) + 48'h13, 8, 8));
    lsu.push(strided(page_base(32'h0000_0107) + 48'h13, 8, 8, 1'b1));
    lsu.hold = 1'b1;
    wait_cycles(1);
    lsu.hold = 1'b0;
    wait_cycles(1);
    core_reset_pulse(RESET_MINIMUM);
    wait_core_out_of_reset();
    wait_quiet("valid held through the reset");

    // an APB access in each phase of the handshake when a minimum-length core reset starts
    for (int offset = 0; offset < 12; offset++) begin
      bit write;
      write = offset % 3 == 2;
      fork
        begin
          u_apb.access(write, write ? REG_STRAY_RETURNS : REG_ID, '0, data, error, done);
        end
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          #(0.7 + 0.6 * real'(rng.below(12)));
          core_reset_pulse(RESET_MINIMUM);
        end
      join
      if (!done)
        fail($sformatf("APB access with a core reset %0d cycles into it did not end", offset));
      else if (!write && error && data != 0)
        fail($sformatf("APB read ended with pslverr and data %08h, expected zero", data));
      else if (!write && !error && data != ID_VALUE)
        fail($sformatf("APB read of ID across a core reset gave %08h", data));
      wait_core_out_of_reset();
      repeat (6) @(posedge pclk);
      expect_register(REG_ID, ID_VALUE, "ID after a reset during an access");
    end

    // reset at its minimum length in mid-traffic, then the reset values
    back_pressure_everywhere();
    random_traffic(30);
    wait_cycles(200);
    lsu.hold = 1'b1;
    while (lsu.offering)
      wait_cycles(1);
    core_reset_pulse(RESET_MINIMUM);
    wait_core_out_of_reset();
    repeat (6) @(posedge pclk);
    check_reset_values("minimum core reset");
    lsu.hold = 1'b0;
    wait_quiet("after the minimum core reset", 40000);
    default_models();
  endtask

  // Run reset_apb: APB reset alone in each cycle of an access, with core traffic running
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit done;

    page_set.build();
    back_pressure_everywhere();
    lsu.gap_percent = 40;
    random_traffic(200);

    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fork
          begin
            u_apb.access(kind == 1, kind == 1 ? REG_STRAY_FILLS : REG_WARPS, '0, data, error, done, 1'b1);
          end
          begin
            @(posedge pclk);
            repeat (offset) @(posedge pclk);
            #(0.9 + 0.7 * real'(rng.below(12)));
            apb_reset_pulse(RESET_MINIMUM);
          end
        join
        // an access in the first cycle after the APB reset ends, two edges after presetn is sampled high
        @(posedge pclk);
        @(posedge pclk);
        #(1.0);
        if (!presetn)
          fail("the APB reset did not end");
        u_apb.access(1'b0, REG_ID, '0, data, error, done);
        if (!done || error || data != ID_VALUE)
          fail($sformatf("APB read in the first cycle after an APB reset: done %0d pslverr %0d data %08h", done, error, data));
      end
      if (apb_in_reset)
        fail("the bench's APB reset window has not ended");
    end

    // the registers and the core traffic went on untouched
    wait_quiet("traffic under APB resets", 40000);
    check_memory("APB resets");
    check_registers("APB resets");
    default_models();
  endtask

  // Run reset_both: both resets at their minimum lengths, alone and together, at random points of random traffic
  task automatic test_reset_both(int unsigned seed);
    logic [31:0] data;
    bit error;
    bit done;

    page_set.build();
    for (int round = 0; round < 6; round++) begin
      int kind;
      rng.reseed(64'(seed) * 64'd1000 + 64'(round));
      kind = round % 3;
      back_pressure_everywhere();
      random_traffic(rng.range(10, 40));
      wait_cycles(rng.range(20, 400));
      $display("INFO reset_both round %0d: %s", round, kind == 0 ? "core" : kind == 1 ? "APB" : "both");
      fork
        begin
          // an access in flight when the resets come may end either way, but it must end
          if (rng.chance(60)) begin
            u_apb.access(1'b0, REG_WARPS, '0, data, error, done, 1'b1);
            if (done && error && data != 0)
              fail($sformatf("APB read ended with pslverr and data %08h", data));
          end
        end
        begin
          #(real'(rng.below(60)) + 0.37);
          case (kind)
            0: core_reset_pulse(RESET_MINIMUM);
            1: apb_reset_pulse(RESET_MINIMUM);
            default: both_reset_pulse(RESET_MINIMUM, real'(rng.below(3)) * 7.1);
          endcase
        end
      join
      wait_core_out_of_reset();
      repeat (6) @(posedge pclk);
      expect_register(REG_ID, ID_VALUE, "ID after the resets");
      wait_quiet("after the resets", 40000);
      check_memory("after the resets");
      check_registers("after the resets");
    end
    default_models();
  endtask

  // Run random: mixed random traffic with back-pressure on every port
  task automatic test_random();
    page_set.build();
    back_pressure_everywhere();
    wb.ready.set(READY_BURSTS);
    wb.ready.low_min = 1;
    wb.ready.low_max = 30;
    wb.ready.high_min = 1;
    wb.ready.high_max = 30;
    for (int n = 0; n < 160; n++) begin
      lsu.push(random_instruction(page_set, 35));
      if (n % 40 == 17) begin
        tlb.inject(32'hC0DE_0000 + 32'(n), 32'(rng.next()), rng.chance(50), rng.chance(50));
        expected_stray_fills++;
      end
    end
    wait_quiet("random", 50000);
    default_models();
  endtask

  // End of a run

  task automatic final_checks();
    wait_quiet("end of run", 50000);
    check_memory("end of run");
    check_registers("end of run");
  endtask

  function automatic void finish_run();
    if (scoreboard.address_samples > 0)
      $display("FIGURE address_latency_cycles %0d", scoreboard.address_worst);
    if (scoreboard.return_samples > 0) begin
      $display("INFO return latency: %0d beats measured, %0d of them from a fill, %0d left out because the bench could not place a fill",
               scoreboard.return_samples, scoreboard.return_from_fill, scoreboard.return_unknown);
      $display("FIGURE return_latency_cycles %0d", scoreboard.return_worst);
    end
    if (scoreboard.fill_waits > 0)
      $display("INFO return latency from a fill: %0d beats waited for a fill after their last sector, %0d of them left out for contention",
               scoreboard.fill_waits, scoreboard.fill_waits_contended);
    $display("INFO final lane-map writes: %0d beats of groups whose final lanes fault on a fill, %0d with a pass of the group in the crossbar at the write, %0d with the last sectors read in the cycle of the write",
             scoreboard.closed_groups, scoreboard.closed_in_flight, scoreboard.closed_with_read);
    $display("INFO slots: %0d named in a new request while the load that held them waited with its last beat offered",
             scoreboard.slots_taken_over);
    $display("INFO stores leaving the input register: %0d, %0d with lanes faulted there, %0d with more than one outcome while a flush could be pending, %0d of those told apart by their requests",
             scoreboard.stores_decided, scoreboard.stores_early_faults, scoreboard.stores_two_outcomes, scoreboard.stores_narrowed);
    $display("INFO store look-ups: %0d stores with other early faults than both pages looked up in the first cycle would give, %0d than both looked up in the leave cycle",
             scoreboard.stores_apart_from_first, scoreboard.stores_apart_from_leave);
    if (scoreboard.unmatched_misses > 0)
      $display("INFO %0d misses matched no lookup that the bench predicted", scoreboard.unmatched_misses);
    $display("INFO %0d cycles, %0d instructions taken, %0d requests checked, %0d beats, %0d core resets",
             cycle, lsu.taken, scoreboard.requests_checked, wb.beats, core_resets);
    $display("INFO L1 model: %0d load and %0d store requests, %0d returns and %0d strays taken; TLB model: %0d fills, %0d strays",
             l1.load_requests, l1.store_requests, l1.returns_taken, l1.strays_taken, tlb.fills_sent, tlb.strays_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic bit [63:0] name_hash(string text);
    bit [63:0] hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ 64'(text[i])) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  initial begin : main
    int unsigned seed;
    wait (models_ready);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng.reseed(name_hash(test_name) ^ 64'(seed));
    verbose = $test$plusargs("verbose");
    $display("INFO test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    if (test_name == "apb")
      cycle_limit = 120000;

    power_on_reset();
    default_models();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "loads": test_loads();
      "stores": test_stores();
      "faults": test_faults();
      "tlb": test_tlb();
      "queues": test_queues();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both(seed);
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    finish_run();
  end

endmodule
