// Leading-chunk loop of the coalescer
//
// Every cycle we pick the next aligned 64-byte chunk of the loaded instruction and mark every lane
// need inside it served. Without a chain the pick is the head chunk of the lowest unserved lane. A
// chain walks down from its start chunk while the lanes just served begin in the chunk below, then
// up from the start while they end in the chunk above. Pick, compares and served update close in
// one cycle, so the chain candidates come from registers and the chain decision is the last mux.
module dcu_coalescer
  import dcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // split registers
  input  logic [LANES*CHUNK_WIDTH-1:0] chunk_head,
  input  logic [LANES*CHUNK_WIDTH-1:0] chunk_tail,
  input  logic [LANES-1:0]             crosses,
  input  logic [LANES-1:0]             needs,

  // instruction hand-over
  input  logic                         warp_valid,
  output logic                         load,
  input  logic                         descriptor_taken,

  // chunk items
  output logic                         item_valid,
  input  logic                         item_ready,
  output logic [CHUNK_WIDTH-1:0]       item_chunk,
  output logic [LANES-1:0]             item_head_lanes,
  output logic [LANES-1:0]             item_tail_lanes,
  output logic [LANES-1:0]             item_new_lanes,
  output logic                         item_opens,
  output logic                         item_empty,
  output logic                         item_chained,

  // status
  output logic                         idle
);

  localparam int LEVELS = $clog2(LANES);

  logic                   loaded;
  logic                   fresh;
  logic                   handed;
  logic [LANES-1:0]       served_head;
  logic [LANES-1:0]       served_tail;
  logic [LANES-1:0]       last_head;
  logic [LANES-1:0]       last_tail;
  logic [CHUNK_WIDTH-1:0] last_chunk;
  logic                   up_pending;
  logic [CHUNK_WIDTH-1:0] up_chunk;

  logic [CHUNK_WIDTH-1:0] head [LANES];
  logic [CHUNK_WIDTH-1:0] tail [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      head[j] = chunk_head[j*CHUNK_WIDTH +: CHUNK_WIDTH];
      tail[j] = chunk_tail[j*CHUNK_WIDTH +: CHUNK_WIDTH];
    end
  end

  // Chain decision
  logic go_down;
  logic go_up;
  logic chained;

  assign go_down = |(last_tail & ~served_head);
  assign go_up = |(last_head & crosses & ~served_tail);
  assign chained = go_down | go_up | up_pending;

  // Chain candidates
  logic [CHUNK_WIDTH-1:0] below;
  logic [CHUNK_WIDTH-1:0] above;
  logic [CHUNK_WIDTH-1:0] chain_chunk;

  assign below = last_chunk - 1'b1;
  assign above = last_chunk + 1'b1;

  always_comb begin
    if (go_down) begin
      chain_chunk = below;
    end else if (go_up) begin
      chain_chunk = above;
    end else begin
      chain_chunk = up_chunk;
    end
  end

  // Lowest unserved lane
  // A chain serves both needs of every lane it touches before it ends, so at a chain start each
  // lane is either fully served or not at all, and the lowest unserved need is the head need of
  // the lowest unserved lane. We search 32 lanes instead of 64 needs for that reason.
  logic [LANES-1:0] unserved;
  logic             any_unserved;

  assign unserved = needs & ~served_head;
  assign any_unserved = |unserved;

  logic [CHUNK_WIDTH-1:0] tree_chunk [LEVELS+1][LANES];
  logic [LANES-1:0]       tree_any [LEVELS+1];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      tree_any[level] = '0;
      for (int j = 0; j < LANES; j++) begin
        tree_chunk[level][j] = '0;
      end
    end

    for (int j = 0; j < LANES; j++) begin
      tree_any[0][j] = unserved[j];
      tree_chunk[0][j] = head[j];
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int j = 0; j < LANES / 2; j++) begin
        if (j < (LANES >> level)) begin
          tree_any[level][j] = tree_any[level-1][2*j] | tree_any[level-1][2*j+1];
          if (tree_any[level-1][2*j]) begin
            tree_chunk[level][j] = tree_chunk[level-1][2*j];
          end else begin
            tree_chunk[level][j] = tree_chunk[level-1][2*j+1];
          end
        end
      end
    end
  end

  // Pick
  logic [CHUNK_WIDTH-1:0] pick;

  assign pick = chained ? chain_chunk : tree_chunk[LEVELS][0];

  // Compare and serve
  logic [LANES-1:0] head_equal;
  logic [LANES-1:0] tail_equal;
  logic [LANES-1:0] match_head;
  logic [LANES-1:0] match_tail;
  logic [LANES-1:0] new_lanes;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      head_equal[j] = head[j] == pick;
      tail_equal[j] = tail[j] == pick;
    end
  end

  assign match_head = needs & head_equal;
  assign match_tail = needs & crosses & tail_equal;
  assign new_lanes = (match_head & ~served_tail) | (match_tail & ~served_head);

  // Hand-over
  logic advance;
  logic done;

  assign item_valid = loaded & (fresh | chained | any_unserved);
  assign advance = item_valid & item_ready;
  assign done = loaded & ~fresh & ~chained & ~any_unserved;
  assign load = warp_valid & (~loaded | (done & handed));

  assign item_chunk = pick;
  assign item_head_lanes = match_head;
  assign item_tail_lanes = match_tail;
  assign item_new_lanes = new_lanes;
  assign item_opens = fresh;
  assign item_empty = ~chained & ~any_unserved;
  assign item_chained = chained;

  assign idle = ~item_valid;

  // Loop state
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      fresh <= 1'b0;
      handed <= 1'b0;
      served_head <= '0;
      served_tail <= '0;
      last_head <= '0;
      last_tail <= '0;
      up_pending <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
      fresh <= 1'b1;
      handed <= 1'b0;
      served_head <= '0;
      served_tail <= '0;
      last_head <= '0;
      last_tail <= '0;
      up_pending <= 1'b0;
    end else begin
      if (descriptor_taken) begin
        handed <= 1'b1;
      end

      if (advance) begin
        fresh <= 1'b0;
        served_head <= served_head | match_head;
        served_tail <= served_tail | match_tail;
        last_head <= match_head;
        last_tail <= match_tail;
        if (go_down & go_up) begin
          up_pending <= 1'b1;
        end else if (~go_down & ~go_up) begin
          up_pending <= 1'b0;
        end
      end
    end
  end

  // Chunk registers
  always_ff @(posedge clk) begin
    if (advance) begin
      last_chunk <= pick;
    end

    if (advance & go_down & go_up) begin
      up_chunk <= above;
    end
  end

endmodule
