// Gain and difference job issuer

module ekf_sequencer_gain
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [5:0]       np,
  input  logic [43:0]      kt_done,
  input  logic [7:0]       drain_free,
  input  logic [11:0]      bank_reserve,
  input  logic [11:0]      drain_want,
  output seq_action_t      action,
  output logic [7:0]       drain_push,
  output drain_descriptor_t [7:0] drain_descriptor,
  output logic             running
);

  localparam int STEP_CYCLES = (16 + LANES - 1) / LANES;
  localparam int STEP_CYCLES_X = (18 + LANES - 1) / LANES;

  logic       active;
  logic [3:0] wave;
  logic       second_part;
  logic [2:0] j;
  logic [4:0] cycle;

  // Jobs of a wave

  logic       split_wave;
  logic [7:0] k_tiles;
  logic [7:0] d_tiles;
  logic [7:0][5:0] pair_of;
  logic [7:0] next_d_tiles;
  logic [7:0][5:0] next_pair_of;
  logic [3:0] next_wave;
  logic       next_second;
  logic       last_wave;

  // Only wave 0 can hold a D job together with its own K job (fewer than 8 pairs); it runs
  // its K jobs first and its D jobs as a second part.
  assign split_wave = np < 6'd8;

  function automatic void wave_jobs(
    input  logic [3:0] w,
    input  logic       part,
    input  logic [5:0] pairs,
    input  logic       split,
    output logic [7:0] ks,
    output logic [7:0] ds,
    output logic [7:0][5:0] ps
  );
    logic [6:0] q;
    for (int x = 0; x < 8; x++) begin
      q = {w, 3'(x)};
      ks[x] = 1'b0;
      ds[x] = 1'b0;
      ps[x] = '0;
      if (q < {pairs, 1'b0}) begin
        if (q < {1'b0, pairs}) begin
          ks[x] = !(split && w == 4'd0 && part);
          ps[x] = q[5:0];
        end else begin
          ds[x] = !(split && w == 4'd0 && !part);
          ps[x] = 6'(q - {1'b0, pairs});
        end
      end
    end
  endfunction

  // The jobs of the next wave are decoded ahead and registered at the wave change
  logic [7:0]      next_k_tiles;
  logic [7:0]      first_k_tiles;
  logic [7:0]      first_d_tiles;
  logic [7:0][5:0] first_pair_of;

  always_comb begin
    if (split_wave && wave == 4'd0 && !second_part) begin
      next_wave = 4'd0;
      next_second = 1'b1;
    end else begin
      next_wave = wave + 4'd1;
      next_second = 1'b0;
    end
    wave_jobs(next_wave, next_second, np, split_wave, next_k_tiles, next_d_tiles, next_pair_of);
    wave_jobs(4'd0, 1'b0, np, split_wave, first_k_tiles, first_d_tiles, first_pair_of);
    last_wave = {next_wave, 3'b000} >= {np, 1'b0};
  end

  // Window contents

  logic [4:0] window_cycles;
  logic       window_ready;
  logic [7:0] last_tiles;

  assign window_cycles = (d_tiles != 8'h00) ? 5'(STEP_CYCLES_X) : 5'(STEP_CYCLES);
  assign last_tiles = (j == 3'd7) ? (k_tiles | d_tiles) : 8'h00;

  // HP words for the acc init of the next wave's D jobs, loaded in the background from this
  // wave's first step on; they give way to drain words, which have the nearer deadline.
  logic [7:0][7:0] init_pending;
  logic [7:0][5:0] init_pair;
  logic [7:0]      init_busy;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      init_busy[x] = init_pending[x] != 8'h00;
    end
  end

  // Look up the K^T drains of the D pairs a cycle ahead, for the pairs of this wave, of the
  // next and of the first, and pick the one that holds after the edge. The done bits only
  // rise within a batch, so a lookup a cycle old can only hold a window back.
  logic [7:0] kt_same_q;
  logic [7:0] kt_next_q;
  logic [7:0] kt_first_q;
  logic       took_first_q;
  logic       took_next_q;
  logic [7:0] kt_ready;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      kt_same_q[x] <= kt_done[pair_of[x]];
      kt_next_q[x] <= kt_done[next_pair_of[x]];
      kt_first_q[x] <= kt_done[first_pair_of[x]];
    end
    took_first_q <= start;
    took_next_q <= !start && window_open && issue_step && j == 3'd7;
  end

  assign kt_ready = took_first_q ? kt_first_q : took_next_q ? kt_next_q : kt_same_q;

  always_comb begin
    window_ready = 1'b1;
    for (int x = 0; x < 8; x++) begin
      if (d_tiles[x] && !kt_ready[x]) begin
        window_ready = 1'b0;
      end
    end
    if (j == 3'd0 && (d_tiles & init_busy) != 8'h00) begin
      window_ready = 1'b0;
    end
    if ((last_tiles & ~drain_free) != 8'h00) begin
      window_ready = 1'b0;
    end
  end

  // Pending loads

  logic       pending_sinv_q;
  logic       pending_n1_q;
  logic       pending_n2_q;
  logic [7:0] pending_kb_q;
  logic [7:0] pending_db_q;
  logic       pending_sinv;
  logic       pending_n1;
  logic       pending_n2;
  logic [7:0] pending_kb;
  logic [7:0] pending_db;
  logic       window_open;

  assign window_open = active && (cycle != 5'd0 || window_ready);

  always_comb begin
    if (cycle == 5'd0) begin
      pending_sinv = k_tiles != 8'h00;
      pending_n1 = d_tiles != 8'h00;
      pending_n2 = d_tiles != 8'h00;
      pending_kb = k_tiles;
      pending_db = d_tiles;
    end else begin
      pending_sinv = pending_sinv_q;
      pending_n1 = pending_n1_q;
      pending_n2 = pending_n2_q;
      pending_kb = pending_kb_q;
      pending_db = pending_db_q;
    end
  end

  // Serve loads: the Sinv beat takes the whole bus; otherwise the H/K lanes and the D lanes
  // serve different tiles side by side.
  logic       serve_sinv;
  logic       serve_n1;
  logic       serve_n2;
  logic [7:0] serve_kb;
  logic [7:0] serve_db;
  logic [7:0] serve_init;
  logic       pending_left;
  logic       issue_step;
  logic       step_cycle;
  logic [7:0][2:0] init_word;

  always_comb begin
    logic [7:0] busy_tiles;
    logic [1:0] hb_taken;
    logic [1:0] db_taken;
    serve_sinv = 1'b0;
    serve_n1 = 1'b0;
    serve_n2 = 1'b0;
    serve_kb = '0;
    serve_db = '0;
    serve_init = '0;
    busy_tiles = '0;
    hb_taken = '0;
    db_taken = '0;
    if (window_open) begin
      if (pending_sinv) begin
        serve_sinv = 1'b1;
      end else begin
        hb_taken = bank_reserve[BANK_HB1:BANK_HB0];
        db_taken = bank_reserve[BANK_DB1:BANK_DB0];
        if (pending_n1 && hb_taken == 2'b00) begin
          serve_n1 = 1'b1;
          busy_tiles = d_tiles;
          db_taken[1] = 1'b1;
        end else if (pending_n2 && !pending_n1 && hb_taken == 2'b00) begin
          serve_n2 = 1'b1;
          busy_tiles = d_tiles;
        end else if (!pending_n1 && !pending_n2) begin
          for (int x = 0; x < 8; x++) begin
            if (pending_db[x] && !hb_taken[pair_of[x][0]] && cycle != 5'd0) begin
              serve_db[x] = 1'b1;
              hb_taken[pair_of[x][0]] = 1'b1;
              busy_tiles[x] = 1'b1;
            end
          end
        end
        for (int x = 0; x < 8; x++) begin
          if (!busy_tiles[x] && pending_kb[x] && !db_taken[pair_of[x][0]] && cycle != 5'd0) begin
            serve_kb[x] = 1'b1;
            db_taken[pair_of[x][0]] = 1'b1;
            busy_tiles[x] = 1'b1;
          end
        end
      end
    end

    // background HP words, never in a step cycle
    if (active && !step_cycle) begin
      if (serve_sinv) begin
        busy_tiles = 8'hFF;
      end
      db_taken = db_taken | bank_reserve[BANK_DB1:BANK_DB0] | (j >= 3'd4 ? drain_want[BANK_DB1:BANK_DB0] : 2'b00);
      for (int x = 0; x < 8; x++) begin
        if (init_busy[x] && !init_settling[x] && !busy_tiles[x] && !db_taken[init_pair[x][0]]) begin
          serve_init[x] = 1'b1;
          db_taken[init_pair[x][0]] = 1'b1;
          busy_tiles[x] = 1'b1;
        end
      end
    end
  end

  assign step_cycle = issue_step;

  always_comb begin
    pending_left = pending_sinv || pending_n1 || pending_n2
      || pending_kb != 8'h00 || pending_db != 8'h00;
    issue_step = window_open && !pending_left && cycle >= window_cycles - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      pending_sinv_q <= pending_sinv && !serve_sinv;
      pending_n1_q <= pending_n1 && !serve_n1;
      pending_n2_q <= pending_n2 && !serve_n2;
      pending_kb_q <= pending_kb & ~serve_kb;
      pending_db_q <= pending_db & ~serve_db;
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      init_word[x] = '0;
      for (int w = 7; w >= 0; w--) begin
        if (init_pending[x][w]) begin
          init_word[x] = 3'(w);
        end
      end
    end
  end

  // Row-word addresses are registered a cycle ahead of the reads that use them: operand words
  // wait for the second cycle of a window, and a tile's next HP word for the cycle after its
  // last one.
  logic [7:0][7:0] operand_address;
  logic [7:0][7:0] init_address;
  logic [7:0][2:0] init_slot;
  logic [7:0]      init_settling;

  // The eight row-word addresses of a tile's HP pair hang off the pair register alone, so the
  // pending word only picks one of them.
  logic [7:0][7:0][7:0] init_candidate;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      for (int w = 0; w < 8; w++) begin
        init_candidate[x][w] = row_word_address(3'(w), init_pair[x][5:1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      operand_address[x] <= row_word_address(j, pair_of[x][5:1]);
      init_address[x] <= init_candidate[x][init_word[x]];
      init_slot[x] <= init_word[x];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      init_settling <= '0;
    end else begin
      init_settling <= serve_init;
      if (window_open && issue_step && j == 3'd0) begin
        init_settling <= serve_init | next_d_tiles;
      end
    end
  end

  // Arm the background words at the first step of a wave
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      init_pending <= '0;
    end else begin
      for (int x = 0; x < 8; x++) begin
        if (serve_init[x]) begin
          init_pending[x][init_slot[x]] <= 1'b0;
        end
      end
      if (window_open && issue_step && j == 3'd0) begin
        for (int x = 0; x < 8; x++) begin
          if (next_d_tiles[x]) begin
            init_pending[x] <= 8'hFF;
            init_pair[x] <= next_pair_of[x];
          end
        end
      end
    end
  end

  // Wave counters

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      active <= 1'b1;
      wave <= '0;
      second_part <= 1'b0;
      j <= '0;
      cycle <= '0;
      k_tiles <= first_k_tiles;
      d_tiles <= first_d_tiles;
      pair_of <= first_pair_of;
    end else if (window_open) begin
      if (!issue_step) begin
        cycle <= cycle + 5'd1;
      end else begin
        cycle <= '0;
        j <= j + 3'd1;
        if (j == 3'd7) begin
          wave <= next_wave;
          second_part <= next_second;
          k_tiles <= next_k_tiles;
          d_tiles <= next_d_tiles;
          pair_of <= next_pair_of;
          if (last_wave) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  assign running = active;

  // Build the decision cycle

  always_comb begin
    logic [1:0] lane;
    lane = '0;
    action = '0;
    drain_push = '0;
    drain_descriptor = '0;

    // Sinv column to the K tiles
    if (serve_sinv) begin
      action.beat_valid = 1'b1;
      action.beat_source = BEAT_SINV;
      action.beat_column = j;
      for (int x = 0; x < 8; x++) begin
        if (k_tiles[x]) begin
          action.command_valid[x] = 1'b1;
          action.command_op[x] = OP_LOAD_BUS;
          action.command_arg[x] = bus_lane_arg(2'd0, 3'd0) | bus_lane_arg(2'd1, 3'd1)
            | bus_lane_arg(2'd2, 3'd2) | bus_lane_arg(2'd3, 3'd3);
        end
      end
    end

    // N column words to the D tiles, with the y pair word on lane 3 of the first beat
    if (serve_n1 || serve_n2) begin
      action.buffer_read[0] = 1'b1;
      action.buffer_read[1] = 1'b1;
      action.buffer_address[0] = 8'd176 + {4'd0, j, serve_n2};
      action.buffer_address[1] = 8'd176 + {4'd0, j, serve_n2};
      action.beat_valid = 1'b1;
      action.beat_source = BEAT_BANKS;
      action.beat_column = j;
      action.beat_y_lane = serve_n1;
      for (int x = 0; x < 8; x++) begin
        if (d_tiles[x]) begin
          action.command_valid[x] = 1'b1;
          action.command_op[x] = OP_LOAD_BUS;
          action.command_arg[x] = bus_lane_arg(2'd0, serve_n2 ? 3'd1 : 3'd0)
            | bus_lane_arg(2'd1, serve_n2 ? 3'd3 : 3'd2);
          if (serve_n1) begin
            action.command_arg[x] = action.command_arg[x] | bus_lane_arg(2'd3, 3'd6);
          end
        end
      end
    end

    // K^T row words to the D tiles
    for (int x = 0; x < 8; x++) begin
      if (serve_db[x]) begin
        lane = {1'b0, pair_of[x][0]};
        action.buffer_read[lane] = 1'b1;
        action.buffer_address[lane] = operand_address[x];
        action.beat_valid = 1'b1;
        action.beat_source = BEAT_BANKS;
        action.command_valid[x] = 1'b1;
        action.command_op[x] = OP_LOAD_BUS;
        action.command_arg[x] = bus_lane_arg(lane, 3'd4);
      end
    end

    // HP row words to the K tiles
    for (int x = 0; x < 8; x++) begin
      if (serve_kb[x]) begin
        lane = {1'b1, pair_of[x][0]};
        action.buffer_read[lane] = 1'b1;
        action.buffer_address[lane] = operand_address[x];
        action.beat_valid = 1'b1;
        action.beat_source = BEAT_BANKS;
        action.command_valid[x] = 1'b1;
        action.command_op[x] = OP_LOAD_BUS;
        action.command_arg[x] = bus_lane_arg(lane, 3'd4);
      end
    end

    // HP row words into the P register of the next D tiles
    for (int x = 0; x < 8; x++) begin
      if (serve_init[x]) begin
        lane = {1'b1, init_pair[x][0]};
        action.buffer_read[lane] = 1'b1;
        action.buffer_address[lane] = init_address[x];
        action.beat_valid = 1'b1;
        action.beat_source = BEAT_BANKS;
        action.command_valid[x] = 1'b1;
        action.command_op[x] = OP_LOAD_BUS;
        action.command_arg[x] = bus_lane_arg(lane, init_slot[x]);
        action.command_arg[x][LOAD_P_MODE] = 1'b1;
      end
    end

    // j-step
    if (issue_step) begin
      for (int x = 0; x < 8; x++) begin
        if (k_tiles[x]) begin
          action.command_valid[x] = 1'b1;
          action.command_op[x] = OP_STEP;
          action.command_arg[x] = step_arg(SHAPE_COL, j == 3'd0, 1'b0, j == 3'd7, BSEL_ROW,
            2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
          drain_push[x] = j == 3'd7;
          drain_descriptor[x].kind = DRAIN_K;
          drain_descriptor[x].index = pair_of[x];
        end
        if (d_tiles[x]) begin
          action.command_valid[x] = 1'b1;
          action.command_op[x] = OP_STEP;
          action.command_arg[x] = step_arg(SHAPE_COLX, j == 3'd0, 1'b1, j == 3'd7, BSEL_ROW,
            2'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, j == 3'd0, j[0]);
          drain_push[x] = j == 3'd7;
          drain_descriptor[x].kind = DRAIN_D;
          drain_descriptor[x].index = pair_of[x];
        end
      end
    end
  end

  // Flag an N load held by an H/K bank that the write-back reserves
  assert property (@(posedge clk) disable iff (!rst_n)
    !(window_open && !pending_sinv && (pending_n1 || pending_n2) && bank_reserve[BANK_HB1:BANK_HB0] != 2'b00))
    else $error("N load waits for reserved H/K banks %b", bank_reserve[BANK_HB1:BANK_HB0]);

endmodule
