// Byte crossbar: moves the two sectors of a pass into the lanes of one group's assembly register.
// The pass is registered first, one cycle ahead of the staging read, then the bank select
// registers the two sectors next to the staging banks. The last stage picks the two 64-bit words
// that hold each lane's bytes, rotates them and writes every byte that the pass serves under byte
// enables. A group's first pass also clears the rest of its register, which gives the zero
// extension and the zero lanes. The output select reads one register for the port.
module dcu_crossbar
  import dcu_pkg::*;
#(
  localparam int BANKS = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [BANKS*SECTOR_BITS-1:0]  read_data,

  input  logic                          pass_valid,
  input  logic [2:0]                    pass_group,
  input  logic                          pass_first,
  input  logic [BANKS-1:0]              pass_bank_x,
  input  logic [BANKS-1:0]              pass_bank_y,
  input  logic [2:0]                    pass_size,
  input  logic [LANES_PER_GROUP*5-1:0]  pass_offset,
  input  logic [LANES_PER_GROUP-1:0]    pass_first_served,
  input  logic [LANES_PER_GROUP-1:0]    pass_first_from_y,
  input  logic [LANES_PER_GROUP-1:0]    pass_second_served,
  input  logic [LANES_PER_GROUP-1:0]    pass_second_from_y,

  input  logic [GROUPS-1:0]             out_select,
  output logic [SECTOR_BITS-1:0]        out_data
);

  localparam int LANE_BITS = 64;
  localparam int WORDS = SECTOR_BITS / LANE_BITS;
  localparam int LANE_BYTES = LANE_BITS / 8;
  localparam int WINDOW_BYTES = 2 * LANE_BYTES;
  localparam int GROUP_BYTES = LANES_PER_GROUP * LANE_BYTES;

  // Every select below is decoded one stage ahead and registered, so the
  // data stages are AND-OR levels only.

  // Pass registers
  // The pass comes from the writeback engine's choice, so it is registered
  // before it drives any clock gate or the long wires into the band.
  logic                                  pass_valid_q;
  logic [BANKS-1:0]                      pass_x_q;
  logic [BANKS-1:0]                      pass_y_q;
  logic [2:0]                            pass_group_q;
  logic                                  pass_first_q;
  logic [2:0]                            pass_size_q;
  logic [LANES_PER_GROUP*5-1:0]          pass_offset_q;
  logic [LANES_PER_GROUP-1:0]            pass_first_served_q;
  logic [LANES_PER_GROUP-1:0]            pass_first_from_y_q;
  logic [LANES_PER_GROUP-1:0]            pass_second_served_q;
  logic [LANES_PER_GROUP-1:0]            pass_second_from_y_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= pass_valid;
    end
    pass_x_q <= pass_bank_x;
    pass_y_q <= pass_bank_y;
    pass_group_q <= pass_group;
    pass_first_q <= pass_first;
    pass_size_q <= pass_size;
    pass_offset_q <= pass_offset;
    pass_first_served_q <= pass_first_served;
    pass_first_from_y_q <= pass_first_from_y;
    pass_second_served_q <= pass_second_served;
    pass_second_from_y_q <= pass_second_from_y;
  end

  // Bank select
  logic                                  bank_valid_q;
  logic [BANKS-1:0]                      bank_x_q;
  logic [BANKS-1:0]                      bank_y_q;
  logic [2:0]                            bank_group_q;
  logic                                  bank_first_q;
  logic [2:0]                            bank_size_q;
  logic [LANES_PER_GROUP-1:0][4:0]       bank_offset_q;
  logic [LANES_PER_GROUP-1:0]            bank_first_served_q;
  logic [LANES_PER_GROUP-1:0]            bank_first_from_y_q;
  logic [LANES_PER_GROUP-1:0]            bank_second_served_q;
  logic [LANES_PER_GROUP-1:0]            bank_second_from_y_q;
  logic [BANKS-1:0][SECTOR_BITS-1:0]     bank_data;

  assign bank_data = read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid_q <= 1'b0;
    end else begin
      bank_valid_q <= pass_valid_q;
    end
    if (pass_valid_q) begin
      bank_x_q <= pass_x_q;
      bank_y_q <= pass_y_q;
      bank_group_q <= pass_group_q;
      bank_first_q <= pass_first_q;
      bank_size_q <= pass_size_q;
      bank_offset_q <= pass_offset_q;
      bank_first_served_q <= pass_first_served_q;
      bank_first_from_y_q <= pass_first_from_y_q;
      bank_second_served_q <= pass_second_served_q;
      bank_second_from_y_q <= pass_second_from_y_q;
    end
  end

  logic [SECTOR_BITS-1:0]                              sector_x;
  logic [SECTOR_BITS-1:0]                              sector_y;
  logic [LANES_PER_GROUP-1:0][2*WORDS-1:0]             low_select;
  logic [LANES_PER_GROUP-1:0][2*WORDS-1:0]             high_select;
  logic [LANES_PER_GROUP-1:0][LANE_BYTES-1:0]          rotate_select;
  logic [GROUP_BYTES-1:0]                              take;

  always_comb begin
    sector_x = '0;
    sector_y = '0;
    for (int b = 0; b < BANKS; b++) begin
      sector_x = sector_x | ({SECTOR_BITS{bank_x_q[b]}} & bank_data[b]);
      sector_y = sector_y | ({SECTOR_BITS{bank_y_q[b]}} & bank_data[b]);
    end

    // Word choices are sector X words 0 to 3, then sector Y words 0 to 3.
    // The low word is word offset[4:3] of the lane's first sector, and the
    // high word the next one, or word 0 of the second sector after word 3.
    for (int k = 0; k < LANES_PER_GROUP; k++) begin
      logic [1:0] word;
      logic [2*WORDS-1:0] low;
      logic [2*WORDS-1:0] high;
      word = 2'(bank_offset_q[k] >> 3);
      low = '0;
      high = '0;
      low[{bank_first_from_y_q[k], word}] = 1'b1;
      if (word == 2'd3) begin
        high[{bank_second_from_y_q[k], 2'd0}] = 1'b1;
      end else begin
        high[{bank_first_from_y_q[k], word + 2'd1}] = 1'b1;
      end
      low_select[k] = low;
      high_select[k] = high;
    end

    // Byte j of a lane is window byte offset[2:0] + j. A byte is taken when
    // it lies within the access size and this pass serves its sector.
    for (int k = 0; k < LANES_PER_GROUP; k++) begin
      logic [4:0] offset;
      offset = bank_offset_q[k];
      rotate_select[k] = LANE_BYTES'(1) << offset[2:0];
      for (int j = 0; j < LANE_BYTES; j++) begin
        logic in_first;
        in_first = offset[4:3] != 2'd3 || {1'b0, offset[2:0]} + 4'(j) < 4'd8;
        take[LANE_BYTES*k + j] = 3'(j) <= bank_size_q
                                 && (in_first ? bank_first_served_q[k] : bank_second_served_q[k]);
      end
    end
  end

  // Sector registers
  logic                                          word_valid_q;
  logic [SECTOR_BITS-1:0]                        sector_x_q;
  logic [SECTOR_BITS-1:0]                        sector_y_q;
  logic [LANES_PER_GROUP-1:0][2*WORDS-1:0]       low_select_q;
  logic [LANES_PER_GROUP-1:0][2*WORDS-1:0]       high_select_q;
  logic [GROUPS-1:0]                             word_group_q;
  logic                                          word_first_q;
  logic [LANES_PER_GROUP-1:0][LANE_BYTES-1:0]    rotate_select_q;
  logic [GROUP_BYTES-1:0]                        take_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= bank_valid_q;
    end
    if (bank_valid_q) begin
      sector_x_q <= sector_x;
      sector_y_q <= sector_y;
      low_select_q <= low_select;
      high_select_q <= high_select;
      word_group_q <= GROUPS'(1) << bank_group_q;
      word_first_q <= bank_first_q;
      rotate_select_q <= rotate_select;
      take_q <= take;
    end
  end

  // Word select and byte rotate
  logic [2*WORDS-1:0][LANE_BITS-1:0]   word_choice;
  logic [GROUP_BYTES-1:0][7:0]         rotated;

  always_comb begin
    word_choice = {sector_y_q, sector_x_q};
    for (int k = 0; k < LANES_PER_GROUP; k++) begin
      logic [2*WORDS-1:0] low_select_k;
      logic [2*WORDS-1:0] high_select_k;
      logic [LANE_BITS-1:0] low;
      logic [LANE_BITS-1:0] high;
      logic [WINDOW_BYTES-1:0][7:0] window;
      logic [LANE_BYTES-1:0] select;
      low_select_k = low_select_q[k];
      high_select_k = high_select_q[k];
      low = '0;
      high = '0;
      for (int w = 0; w < 2*WORDS; w++) begin
        low = low | ({LANE_BITS{low_select_k[w]}} & word_choice[w]);
        high = high | ({LANE_BITS{high_select_k[w]}} & word_choice[w]);
      end
      window = {high, low};
      select = rotate_select_q[k];
      for (int j = 0; j < LANE_BYTES; j++) begin
        logic [7:0] value;
        value = '0;
        for (int r = 0; r < LANE_BYTES; r++) begin
          value = value | ({8{select[r]}} & window[r + j]);
        end
        rotated[LANE_BYTES*k + j] = value & {8{take_q[LANE_BYTES*k + j]}};
      end
    end
  end

  // Assembly registers
  logic [GROUPS-1:0][GROUP_BYTES-1:0][7:0] assembly_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_assembly
    always_ff @(posedge clk) begin
      for (int b = 0; b < GROUP_BYTES; b++) begin
        if (word_valid_q && word_group_q[g] && (word_first_q || take_q[b])) begin
          assembly_q[g][b] <= rotated[b];
        end
      end
    end
  end

  // Output select
  always_comb begin
    out_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      out_data = out_data | ({SECTOR_BITS{out_select[g]}} & assembly_q[g]);
    end
  end

endmodule
