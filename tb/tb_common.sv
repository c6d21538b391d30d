// Shared state of the Daphnis-CU bench, with the cycle and error counts, random numbers and port bundles
package tb_common;

  timeunit 1ns;
  timeprecision 1ps;

  import dcu_reference::*;

  // Built size of the micro-TLB, and the specification's limit on the address latency on a micro-TLB hit
  localparam int TLB_ENTRIES_BUILT = 8;
  localparam int ADDRESS_LATENCY_LIMIT = 6;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned error_print_limit = 40;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic void trace(string message);
    if (verbose)
      $display("TRACE cycle %0d: %s", cycle, message);
  endfunction

  // Own generator, so that a seed gives the same run whatever reseeds $urandom
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed = 64'h1);
      reseed(seed);
    endfunction

    function void reseed(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(below(span));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction
  endclass

  Random rng = new(64'h1);

  // Outputs of the block in one core cycle
  typedef struct packed {
    logic lsu_req_ready;
    logic [1:0] l1_req_valid;
    logic [85:0] l1_req_addr;
    logic [63:0] l1_req_mask;
    logic [17:0] l1_req_slot;
    logic [1:0] l1_req_store;
    logic [63:0] l1_req_lanes;
    logic [1:0] l1_req_last;
    logic l1_rsp_ready;
    logic wb_valid;
    logic [7:0] wb_tag;
    logic [2:0] wb_group;
    logic wb_last;
    logic wb_store;
    logic [255:0] wb_data;
    logic [31:0] wb_fault;
    logic tlb_miss_valid;
    logic [31:0] tlb_miss_vpn;
  } core_outputs_t;

  // Inputs that the bench drives in one core cycle
  typedef struct packed {
    logic lsu_req_valid;
    logic [1535:0] lsu_req_addr;
    logic [31:0] lsu_req_mask;
    logic [2:0] lsu_req_size;
    logic lsu_req_store;
    logic [7:0] lsu_req_tag;
    logic l1_req_ready;
    logic [1:0] l1_rsp_valid;
    logic [17:0] l1_rsp_slot;
    logic [511:0] l1_rsp_data;
    logic wb_ready;
    logic tlb_miss_ready;
    logic tlb_fill_valid;
    logic [31:0] tlb_fill_vpn;
    logic [31:0] tlb_fill_ppn;
    logic tlb_fill_fault;
    logic tlb_fill_writable;
  } core_inputs_t;

  // What the port models report to the scoreboard
  virtual class Monitor;
    pure virtual function void input_ready(int unsigned now, bit ready);
    pure virtual function void accept(Instruction instruction, int unsigned now);
    pure virtual function void check_requests(int unsigned now, core_outputs_t outputs);
    pure virtual function void sector_returned(int unsigned slot, int unsigned now);
    pure virtual function void beat_offered(int unsigned now, core_outputs_t outputs);
    pure virtual function void beat(int unsigned now, core_outputs_t outputs);
    pure virtual function void miss_sent(page_t vpn);
    pure virtual function void fill_taken(page_t vpn, bit fault, bit writable, bit answers_miss, int unsigned now);
    pure virtual function void flush_written();
    pure virtual function void request_stalled();
    pure virtual function void wb_ready_low(int unsigned now);
  endclass

  // The L1 side that receives each store's data from the SM
  virtual class StoreSink;
    pure virtual function void store_data(Instruction instruction);
  endclass

  // Ready patterns of the bench's sinks
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_LOW
  } ready_mode_t;

  // Return order of the L1 model
  typedef enum int {
    RETURN_IN_ORDER,
    RETURN_RANDOM,
    RETURN_DIRECTED
  } return_mode_t;

  // Ready source with the patterns above
  class ReadyPattern;
    ready_mode_t mode;
    int percent;
    int low_min;
    int low_max;
    int high_min;
    int high_max;
    int remaining;
    bit level;

    function new();
      mode = READY_ALWAYS;
      percent = 70;
      low_min = 20;
      low_max = 200;
      high_min = 20;
      high_max = 200;
      remaining = 0;
      level = 1'b1;
    endfunction

    function void set(ready_mode_t new_mode, int new_percent = 70);
      mode = new_mode;
      percent = new_percent;
      remaining = 0;
    endfunction

    function bit next();
      case (mode)
        READY_ALWAYS:
          level = 1'b1;
        READY_RANDOM:
          level = rng.chance(percent);
        READY_BURSTS: begin
          if (remaining <= 0) begin
            level = !level;
            remaining = level ? rng.range(high_min, high_max) : rng.range(low_min, low_max);
          end
          remaining--;
        end
        default:
          level = 1'b0;
      endcase
      return level;
    endfunction
  endclass

endpackage
