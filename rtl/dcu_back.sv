// Return path: L1 returns, staging, lane map, instruction queue, writeback engine, crossbar and port
module dcu_back
  import dcu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic [1:0]                 l1_rsp_valid,
  output logic                       l1_rsp_ready,
  input  logic [17:0]                l1_rsp_slot,
  input  logic [511:0]               l1_rsp_data,

  output logic                       wb_valid,
  input  logic                       wb_ready,
  output logic [7:0]                 wb_tag,
  output logic [2:0]                 wb_group,
  output logic                       wb_last,
  output logic                       wb_store,
  output logic [255:0]               wb_data,
  output logic [31:0]                wb_fault,

  output logic                       iq_full,
  output logic [INSTR_ID_WIDTH-1:0]  iq_tail_id,
  output logic                       iq_empty,
  input  logic                       iq_alloc_valid,
  input  logic [TAG_WIDTH-1:0]       iq_alloc_tag,
  input  logic                       iq_alloc_store,
  input  logic [2:0]                 iq_alloc_size,
  input  logic [LANES-1:0]           iq_alloc_active,
  input  logic [PAIR_PTR_WIDTH-1:0]  iq_alloc_first_pair,
  input  logic                       iq_group_valid,
  input  logic [INSTR_ID_WIDTH-1:0]  iq_group_id,
  input  logic [2:0]                 iq_group_index,
  input  logic [3:0]                 iq_group_fault,
  input  logic                       iq_final_valid,
  input  logic [INSTR_ID_WIDTH-1:0]  iq_final_id,
  input  logic [PAIR_PTR_WIDTH-1:0]  iq_final_end_pair,
  input  logic                       iq_store_done_valid,
  input  logic [INSTR_ID_WIDTH-1:0]  iq_store_done_id,

  input  logic                       lm_write_valid,
  input  logic [6:0]                 lm_write_addr,
  input  logic [127:0]               lm_write_data,
  input  logic [3:0]                 lm_write_lanes,
  input  logic                       lm_direct_valid,
  input  logic [6:0]                 lm_direct_addr,
  input  logic [PAIR_WIDTH-1:0]      lm_direct_pair,
  input  logic [23:0]                lm_direct_offset,
  input  logic [3:0]                 lm_direct_live,

  input  logic [PAIR_PTR_WIDTH-1:0]  pair_alloc_ptr,
  input  logic                       pair_alloc_valid,
  output logic [PAIR_PTR_WIDTH-1:0]  pair_release_ptr,

  output logic [1:0]                 stray_return_count
);

  localparam int BANKS = 4;
  localparam int ADDR_WIDTH = 7;
  localparam int LOOKUPS = 2 * LANES_PER_GROUP;

  // Returns
  logic [1:0]                return_valid;
  logic [2*SLOT_WIDTH-1:0]   return_slot;
  logic [2*SECTOR_BITS-1:0]  return_data;

  dcu_l1_return_port u_l1_return (
    .clk          (clk),
    .reset        (reset),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_slot  (l1_rsp_slot),
    .l1_rsp_data  (l1_rsp_data),
    .return_valid (return_valid),
    .return_slot  (return_slot),
    .return_data  (return_data)
  );

  // Staging
  logic [LOOKUPS*SLOT_WIDTH-1:0]   lookup_slot;
  logic [LOOKUPS-1:0]              lookup_arrived;
  logic [BANKS-1:0]                read_enable;
  logic [BANKS*ADDR_WIDTH-1:0]     read_addr;
  logic [BANKS*SECTOR_BITS-1:0]    read_data;

  dcu_staging u_staging (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .return_valid       (return_valid),
    .return_slot        (return_slot),
    .return_data        (return_data),
    .pair_alloc_ptr     (pair_alloc_ptr),
    .pair_alloc_valid   (pair_alloc_valid),
    .pair_release_ptr   (pair_release_ptr),
    .stray_return_count (stray_return_count),
    .lookup_slot        (lookup_slot),
    .lookup_arrived     (lookup_arrived),
    .read_enable        (read_enable),
    .read_addr          (read_addr),
    .read_data          (read_data)
  );

  // Lane map
  logic                           lane_read_enable;
  logic [6:0]                     lane_read_addr;
  logic                           lane_capture_write;
  logic [LANES_PER_GROUP*32-1:0]  lane_read_data;

  dcu_lane_map u_lane_map (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lm_write_valid (lm_write_valid),
    .lm_write_addr  (lm_write_addr),
    .lm_write_data  (lm_write_data),
    .read_enable    (lane_read_enable),
    .read_addr      (lane_read_addr),
    .capture_write  (lane_capture_write),
    .read_data      (lane_read_data)
  );

  // Instruction queue
  lane_entry_t [LANES_PER_GROUP-1:0] written_lane;
  logic [LANES_PER_GROUP-1:0]        written_live;
  logic [INSTR_ID_WIDTH-1:0]      peek_id;
  logic                           peek_take;
  logic                           peek_valid;
  logic                           peek_store;
  logic [2:0]                     peek_size;
  logic [GROUPS-1:0]              peek_groups;
  logic [GROUPS-1:0]              peek_written;
  logic                           retire;
  logic [1:0]                     view_valid;
  logic [1:0][INSTR_ID_WIDTH-1:0] view_id;
  logic [1:0][TAG_WIDTH-1:0]      view_tag;
  logic [1:0]                     view_store;
  logic [1:0]                     view_final;
  logic [1:0][GROUPS-1:0]         view_beats;
  logic [1:0][GROUPS-1:0]         view_zero;
  logic [1:0][LANES-1:0]          view_fault;

  assign written_lane = lm_write_data;

  for (genvar k = 0; k < LANES_PER_GROUP; k++) begin : g_written_lane
    assign written_live[k] = written_lane[k].active & ~written_lane[k].fault;
  end

  dcu_instr_queue u_instr_queue (
    .clk                 (clk),
    .reset               (reset),
    .iq_full             (iq_full),
    .iq_tail_id          (iq_tail_id),
    .iq_empty            (iq_empty),
    .iq_alloc_valid      (iq_alloc_valid),
    .iq_alloc_tag        (iq_alloc_tag),
    .iq_alloc_store      (iq_alloc_store),
    .iq_alloc_size       (iq_alloc_size),
    .iq_alloc_active     (iq_alloc_active),
    .iq_group_valid      (iq_group_valid),
    .iq_group_id         (iq_group_id),
    .iq_group_index      (iq_group_index),
    .iq_group_fault      (iq_group_fault),
    .iq_group_live       (written_live),
    .iq_final_valid      (iq_final_valid),
    .iq_final_id         (iq_final_id),
    .iq_final_end_pair   (iq_final_end_pair),
    .iq_store_done_valid (iq_store_done_valid),
    .iq_store_done_id    (iq_store_done_id),
    .pair_release_ptr    (pair_release_ptr),
    .peek_id             (peek_id),
    .peek_take           (peek_take),
    .peek_valid          (peek_valid),
    .peek_store          (peek_store),
    .peek_size           (peek_size),
    .peek_groups         (peek_groups),
    .peek_written        (peek_written),
    .retire              (retire),
    .view_valid          (view_valid),
    .view_id             (view_id),
    .view_tag            (view_tag),
    .view_store          (view_store),
    .view_final          (view_final),
    .view_beats          (view_beats),
    .view_zero           (view_zero),
    .view_fault          (view_fault)
  );

  // Writeback engine
  logic                           pass_valid;
  logic [2:0]                     pass_group;
  logic                           pass_first;
  logic [BANKS-1:0]               pass_bank_x;
  logic [BANKS-1:0]               pass_bank_y;
  logic [2:0]                     pass_size;
  logic [LANES_PER_GROUP*5-1:0]   pass_offset;
  logic [LANES_PER_GROUP-1:0]     pass_first_served;
  logic [LANES_PER_GROUP-1:0]     pass_first_from_y;
  logic [LANES_PER_GROUP-1:0]     pass_second_served;
  logic [LANES_PER_GROUP-1:0]     pass_second_from_y;
  logic [GROUPS-1:0]              out_select;
  logic                           beat_valid;
  logic [TAG_WIDTH-1:0]           beat_tag;
  logic [2:0]                     beat_group;
  logic                           beat_last;
  logic                           beat_store;
  logic [LANES-1:0]               beat_fault;
  logic                           beat_loaded;
  logic [SECTOR_BITS-1:0]         beat_data;

  dcu_writeback_engine u_engine (
    .clk                (clk),
    .reset              (reset),
    .return_valid       (return_valid),
    .return_slot        (return_slot),
    .iq_group_valid     (iq_group_valid),
    .iq_group_id        (iq_group_id),
    .iq_group_index     (iq_group_index),
    .lm_write_valid     (lm_write_valid),
    .lm_write_addr      (lm_write_addr),
    .lm_write_lanes     (lm_write_lanes),
    .lm_direct_valid    (lm_direct_valid),
    .lm_direct_addr     (lm_direct_addr),
    .lm_direct_pair     (lm_direct_pair),
    .lm_direct_offset   (lm_direct_offset),
    .lm_direct_live     (lm_direct_live),
    .peek_id            (peek_id),
    .peek_take          (peek_take),
    .peek_valid         (peek_valid),
    .peek_store         (peek_store),
    .peek_size          (peek_size),
    .peek_groups        (peek_groups),
    .peek_written       (peek_written),
    .retire             (retire),
    .view_valid         (view_valid),
    .view_id            (view_id),
    .view_tag           (view_tag),
    .view_store         (view_store),
    .view_final         (view_final),
    .view_beats         (view_beats),
    .view_zero          (view_zero),
    .view_fault         (view_fault),
    .lane_read_enable   (lane_read_enable),
    .lane_read_addr     (lane_read_addr),
    .lane_capture_write (lane_capture_write),
    .lane_read_data     (lane_read_data),
    .lookup_slot        (lookup_slot),
    .lookup_arrived     (lookup_arrived),
    .read_enable        (read_enable),
    .read_addr          (read_addr),
    .pass_valid         (pass_valid),
    .pass_group         (pass_group),
    .pass_first         (pass_first),
    .pass_bank_x        (pass_bank_x),
    .pass_bank_y        (pass_bank_y),
    .pass_size          (pass_size),
    .pass_offset        (pass_offset),
    .pass_first_served  (pass_first_served),
    .pass_first_from_y  (pass_first_from_y),
    .pass_second_served (pass_second_served),
    .pass_second_from_y (pass_second_from_y),
    .out_select         (out_select),
    .beat_valid         (beat_valid),
    .beat_tag           (beat_tag),
    .beat_group         (beat_group),
    .beat_last          (beat_last),
    .beat_store         (beat_store),
    .beat_fault         (beat_fault),
    .beat_loaded        (beat_loaded)
  );

  // Crossbar and assembly registers
  dcu_crossbar u_crossbar (
    .clk                (clk),
    .reset              (reset),
    .read_data          (read_data),
    .pass_valid         (pass_valid),
    .pass_group         (pass_group),
    .pass_first         (pass_first),
    .pass_bank_x        (pass_bank_x),
    .pass_bank_y        (pass_bank_y),
    .pass_size          (pass_size),
    .pass_offset        (pass_offset),
    .pass_first_served  (pass_first_served),
    .pass_first_from_y  (pass_first_from_y),
    .pass_second_served (pass_second_served),
    .pass_second_from_y (pass_second_from_y),
    .out_select         (out_select),
    .out_data           (beat_data)
  );

  // Writeback port
  dcu_writeback_port u_writeback (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (beat_valid),
    .beat_tag    (beat_tag),
    .beat_group  (beat_group),
    .beat_last   (beat_last),
    .beat_store  (beat_store),
    .beat_data   (beat_data),
    .beat_fault  (beat_fault),
    .beat_loaded (beat_loaded),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_tag      (wb_tag),
    .wb_group    (wb_group),
    .wb_last     (wb_last),
    .wb_store    (wb_store),
    .wb_data     (wb_data),
    .wb_fault    (wb_fault)
  );

endmodule
