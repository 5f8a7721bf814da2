// Joseph update round issuer

module ekf_sequencer_update
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,
  input  logic             permit,
  input  logic [6:0]       n,
  input  logic [7:0]       tile_count,
  input  logic [7:0]       drain_free,
  input  logic [43:0]      kt_done,
  input  logic [43:0]      d_done,
  output seq_action_t      action,
  output logic [7:0]       drain_push,
  output drain_descriptor_t [7:0] drain_descriptor,
  output logic             running
);

  localparam int STEP_CYCLES = 2 * ((16 + LANES - 1) / LANES);
  localparam int WINDOW = STEP_CYCLES;
  localparam int PROLOGUE_WINDOWS = 7;

  typedef enum logic [1:0] {
    KIND_IDLE,
    KIND_SETUP,
    KIND_PROLOGUE,
    KIND_ROUND
  } kind_t;

  kind_t kind;
  logic [2:0] prologue_count;
  logic [4:0] round;
  logic [2:0] k;
  logic [4:0] cycle;

  // Tile positions of the current and the next round

  logic [7:0][4:0] current_a;
  logic [7:0][4:0] current_b;
  logic [7:0][4:0] next_a;
  logic [7:0][4:0] next_b;
  logic [3:0] walk_count;
  logic [7:0] current_valid;
  logic [7:0] next_valid;
  logic [21:0] current_blocks;
  logic [21:0] next_blocks;
  logic [21:0] next_blocks_q;
  logic [21:0] diag_blocks;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      current_valid[x] = {1'b0, round, 3'(x)} < {1'b0, tile_count};
      next_valid[x] = {round, 3'(x)} + 9'd8 < {1'b0, tile_count};
    end
    next_blocks = '0;
    for (int x = 0; x < 8; x++) begin
      if (next_valid[x]) begin
        next_blocks[next_a[x]] = 1'b1;
        next_blocks[next_b[x]] = 1'b1;
      end
    end
    diag_blocks = '0;
    for (int x = 0; x < 8; x++) begin
      if (current_valid[x] && current_a[x] == current_b[x]) begin
        diag_blocks[current_a[x]] = 1'b1;
      end
    end
  end

  // Tiles of the first two rounds, then a walk of eight tiles per round
  localparam logic [15:0][4:0] FIRST_A = {5'd5, 5'd4, 5'd4, 5'd4, 5'd4, 5'd4, 5'd3, 5'd3,
                                          5'd3, 5'd3, 5'd2, 5'd2, 5'd2, 5'd1, 5'd1, 5'd0};
  localparam logic [15:0][4:0] FIRST_B = {5'd0, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0, 5'd3, 5'd2,
                                          5'd1, 5'd0, 5'd2, 5'd1, 5'd0, 5'd1, 5'd0, 5'd0};

  logic advance_round;

  always_ff @(posedge clk) begin
    next_blocks_q <= next_blocks;
    if (kind == KIND_SETUP) begin
      for (int x = 0; x < 8; x++) begin
        current_a[x] <= FIRST_A[x];
        current_b[x] <= FIRST_B[x];
        next_a[x] <= FIRST_A[8 + x];
        next_b[x] <= FIRST_B[8 + x];
      end
      current_blocks <= '0;
      for (int x = 0; x < 8; x++) begin
        if (8'(x) < tile_count) begin
          current_blocks[FIRST_A[x]] <= 1'b1;
          current_blocks[FIRST_B[x]] <= 1'b1;
        end
      end
      walk_count <= 4'd8;
    end else if (advance_round) begin
      current_a <= next_a;
      current_b <= next_b;
      current_blocks <= next_blocks_q;
      walk_count <= '0;
    end else if (walk_count != 4'd8) begin
      walk_count <= walk_count + 4'd1;
      for (int x = 0; x < 8; x++) begin
        if (next_b[x] == next_a[x]) begin
          next_a[x] <= next_a[x] + 5'd1;
          next_b[x] <= '0;
        end else begin
          next_b[x] <= next_b[x] + 5'd1;
        end
      end
    end
  end

  // Window contents

  logic [7:0] step_tiles;
  logic [7:0] load_tiles;
  logic [2:0] load_word;
  logic [7:0] load_address;
  logic [7:0][2:0] load_rows;
  logic [7:0][2:0] load_columns;
  logic       has_step;
  logic       window_ready;

  assign has_step = kind == KIND_ROUND;
  assign step_tiles = has_step ? current_valid : 8'h00;

  // P words of round r go in windows 8r-7 .. 8r, the last one just before the first step
  always_comb begin
    if (kind == KIND_PROLOGUE) begin
      load_tiles = current_valid;
      load_word = prologue_count;
      load_address = {round, load_word};
      for (int x = 0; x < 8; x++) begin
        load_rows[x] = block_extent(n, current_a[x]);
        load_columns[x] = block_extent(n, current_b[x]);
      end
    end else if (kind == KIND_ROUND && k == 3'd0) begin
      load_tiles = current_valid;
      load_word = 3'd7;
      load_address = {round, load_word};
      for (int x = 0; x < 8; x++) begin
        load_rows[x] = block_extent(n, current_a[x]);
        load_columns[x] = block_extent(n, current_b[x]);
      end
    end else begin
      load_tiles = (kind == KIND_ROUND) ? next_valid : 8'h00;
      load_word = k - 3'd1;
      load_address = {round + 5'd1, load_word};
      for (int x = 0; x < 8; x++) begin
        load_rows[x] = block_extent(n, next_a[x]);
        load_columns[x] = block_extent(n, next_b[x]);
      end
    end
  end

  // Blocks whose K^T and D rows are written; step 7 starts while the last gain drains land
  logic [21:0] blocks_ready;

  always_comb begin
    for (int b = 0; b < 22; b++) begin
      blocks_ready[b] = kt_done[2 * b] && kt_done[2 * b + 1] && d_done[2 * b] && d_done[2 * b + 1];
    end
  end

  // P is written only once the batch status is known to be OK
  always_comb begin
    window_ready = 1'b1;
    if (has_step && k == 3'd7 && ((step_tiles & ~drain_free) != 8'h00 || !permit)) begin
      window_ready = 1'b0;
    end
    if (has_step && (current_blocks & ~blocks_ready) != '0) begin
      window_ready = 1'b0;
    end
    if (kind == KIND_ROUND && k != 3'd0 && walk_count != 4'd8) begin
      window_ready = 1'b0;
    end
  end

  // Pending beats and P words

  logic [21:0] pending_blocks_q;
  logic        pending_second_q;
  logic [7:0]  pending_load_q;
  logic [21:0] pending_blocks;
  logic        pending_second;
  logic [7:0]  pending_load;
  logic        window_open;

  assign window_open = (kind == KIND_PROLOGUE || kind == KIND_ROUND) && (cycle != 5'd0 || window_ready);

  always_comb begin
    if (cycle == 5'd0) begin
      pending_blocks = has_step ? current_blocks : '0;
      pending_second = 1'b0;
      pending_load = load_tiles;
    end else begin
      pending_blocks = pending_blocks_q;
      pending_second = pending_second_q;
      pending_load = pending_load_q;
    end
  end

  // Serve the lowest block: a diagonal tile takes a second beat of the same block for B
  logic        serve_beat;
  logic [4:0]  beat_block;
  logic [7:0]  capture_a;
  logic [7:0]  capture_b;
  logic [7:0]  serve_load;
  logic        pending_left;
  logic        issue_step;
  logic        window_end;

  always_comb begin
    serve_beat = 1'b0;
    beat_block = '0;
    capture_a = '0;
    capture_b = '0;
    for (int b = 21; b >= 0; b--) begin
      if (pending_blocks[b]) begin
        beat_block = 5'(b);
      end
    end
    if (window_open && pending_blocks != '0) begin
      serve_beat = 1'b1;
      for (int x = 0; x < 8; x++) begin
        if (current_valid[x]) begin
          if (!pending_second) begin
            capture_a[x] = current_a[x] == beat_block;
            capture_b[x] = current_b[x] == beat_block && current_a[x] != beat_block;
          end else begin
            capture_b[x] = current_b[x] == beat_block && current_a[x] == beat_block;
          end
        end
      end
    end
    serve_load = '0;
    if (window_open) begin
      serve_load = pending_load & ~(capture_a | capture_b);
    end
  end

  always_comb begin
    pending_left = pending_blocks != '0 || pending_load != 8'h00;
    issue_step = window_open && has_step && !pending_left && cycle >= 5'(WINDOW - 1);
    if (has_step) begin
      window_end = issue_step;
    end else begin
      window_end = window_open && (pending_load & ~serve_load) == 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      pending_load_q <= pending_load & ~serve_load;
      pending_blocks_q <= pending_blocks;
      pending_second_q <= pending_second;
      if (serve_beat) begin
        if (!pending_second && diag_blocks[beat_block]) begin
          pending_second_q <= 1'b1;
        end else begin
          pending_second_q <= 1'b0;
          pending_blocks_q[beat_block] <= 1'b0;
        end
      end
    end
  end

  // Round counters

  assign advance_round = window_open && issue_step && k == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      kind <= KIND_IDLE;
      cycle <= '0;
    end else if (start) begin
      kind <= KIND_SETUP;
      prologue_count <= '0;
      round <= '0;
      k <= '0;
      cycle <= '0;
    end else if (kind == KIND_SETUP) begin
      kind <= KIND_PROLOGUE;
    end else if (window_open) begin
      if (!window_end) begin
        cycle <= cycle + 5'd1;
      end else begin
        cycle <= '0;
        if (kind == KIND_PROLOGUE) begin
          prologue_count <= prologue_count + 3'd1;
          if (prologue_count == 3'(PROLOGUE_WINDOWS - 1)) begin
            kind <= KIND_ROUND;
          end
        end else begin
          k <= k + 3'd1;
          if (k == 3'd7) begin
            round <= round + 5'd1;
            if (!next_valid[0]) begin
              kind <= KIND_IDLE;
            end
          end
        end
      end
    end
  end

  assign running = kind != KIND_IDLE;

  // Build the decision cycle

  always_comb begin
    logic [7:0] address;
    address = '0;
    action = '0;
    drain_push = '0;
    drain_descriptor = '0;

    // K^T and D row block, lanes in bank order
    if (serve_beat) begin
      address = row_word_address(k, beat_block);
      action.buffer_read = 4'hF;
      for (int l = 0; l < 4; l++) begin
        action.buffer_address[l] = address;
      end
      action.beat_valid = 1'b1;
      action.beat_source = BEAT_BANKS;
      for (int x = 0; x < 8; x++) begin
        if (capture_a[x] || capture_b[x]) begin
          action.command_valid[x] = 1'b1;
          action.command_op[x] = OP_LOAD_BUS;
          action.command_arg[x] = '0;
          for (int l = 0; l < 4; l++) begin
            action.command_arg[x] = action.command_arg[x]
              | bus_lane_arg(2'(l), {capture_b[x], 2'(l)});
          end
        end
      end
    end

    // P tile words, one bank per tile
    for (int x = 0; x < 8; x++) begin
      if (serve_load[x]) begin
        action.p_read[x] = 1'b1;
        action.p_address[x] = load_address;
        action.command_valid[x] = 1'b1;
        action.command_op[x] = OP_LOAD_P;
        action.command_arg[x] = load_p_arg(load_word, load_rows[x], load_columns[x]);
        action.xbar_bank[x] = 3'(x);
        action.xbar_transpose[x] = 1'b0;
      end
    end

    // Joseph k-step
    if (issue_step) begin
      for (int x = 0; x < 8; x++) begin
        if (step_tiles[x]) begin
          action.command_valid[x] = 1'b1;
          action.command_op[x] = OP_STEP;
          action.command_arg[x] = step_arg(SHAPE_JOS, k == 3'd0, k == 3'd0, k == 3'd7, BSEL_P,
            2'd0, 1'b0, 1'b0, current_a[x] == current_b[x], 1'b1, 1'b1, k == 3'd0, 1'b0);
          drain_push[x] = k == 3'd7;
          drain_descriptor[x].kind = DRAIN_JOS;
          drain_descriptor[x].index = {1'b0, round};
          drain_descriptor[x].rows = block_extent(n, current_a[x]);
          drain_descriptor[x].columns = block_extent(n, current_b[x]);
        end
      end
    end
  end

  // Flag a last k-step held for a drain or the status, which the two-lane schedule never holds
  assert property (@(posedge clk) disable iff (!rst_n)
    !(has_step && k == 3'd7 && ((step_tiles & ~drain_free) != 8'h00 || !permit)))
    else $error("Joseph round %0d holds its last k-step for a drain or the status", round);

  // Flag a k-step held for the walk to the next round's tiles
  assert property (@(posedge clk) disable iff (!rst_n) !(kind == KIND_ROUND && k != 3'd0 && walk_count != 4'd8))
    else $error("Joseph round %0d holds k-step %0d for the walk to the next round", round, k);

endmodule
