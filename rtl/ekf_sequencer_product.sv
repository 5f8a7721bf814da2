// HP and S job issuer

module ekf_sequencer_product
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,
  input  logic [6:0]       n,
  input  logic [4:0]       nb,
  input  logic [6:0]       nc,
  input  logic [5:0]       np,
  input  logic [2:0]       rounds,
  input  logic             co_run,
  input  logic [6:0]       tail_start,
  input  logic [6:0]       h_columns,
  input  logic [43:0]      hp_done,
  input  logic [7:0]       drain_free_next,
  input  logic             cov_busy,
  output seq_action_t      action,
  output logic [7:0]       drain_push,
  output drain_descriptor_t [7:0] drain_descriptor,
  output logic             running
);

  localparam int STEP_CYCLES = (16 + LANES - 1) / LANES;
  localparam int WINDOW = STEP_CYCLES;
  localparam int PROLOGUE_WINDOWS = 3;

  typedef enum logic [2:0] {
    KIND_IDLE,
    KIND_PROLOGUE,
    KIND_HP,
    KIND_TAIL_PRE,
    KIND_TAIL
  } kind_t;

  kind_t kind;
  logic [1:0] prologue_count;
  logic [2:0] round;
  logic [6:0] k;
  logic [6:0] s_k;
  logic [2:0] load_round;
  logic [4:0] load_group;
  logic [1:0] load_quarter;
  logic [4:0] cycle;

  // Window contents, described once for each window and held in a register

  typedef struct packed {
    logic [6:0] column;
    logic       has_h;
    logic       has_step;
    logic [7:0] hp_tiles;
    logic       s_step;
    logic [6:0] s_index;
    logic       s_load;
    logic       s_half;
    logic [5:0] s_pair;
    logic [7:0] h_targets;
    logic [7:0] last_tiles;
    logic [7:0] xbar_tiles;
  } window_t;

  function automatic window_t describe(
    input kind_t      window_kind,
    input logic [2:0] window_round,
    input logic [6:0] window_k,
    input logic [6:0] window_s_k,
    input logic [2:0] window_load_round
  );
    window_t w;
    w = '0;
    w.column = (window_kind == KIND_HP) ? window_k : window_s_k;
    w.has_h = window_kind == KIND_HP || window_kind == KIND_TAIL;
    w.has_step = w.has_h;

    // HP tiles of the round
    for (int x = 0; x < 8; x++) begin
      w.hp_tiles[x] = window_kind == KIND_HP && ({1'b0, window_round, 3'(x)} < {1'b0, np});
    end

    // S steps run beside the last round while their HP pairs are written
    w.s_index = window_s_k;
    if (window_kind == KIND_HP) begin
      w.s_index = window_k;
      if (co_run && window_round == rounds - 3'd1 && window_k < tail_start) begin
        w.s_step = 1'b1;
        if (!window_k[0]) begin
          w.s_load = 1'b1;
          w.s_half = 1'b1;
          w.s_pair = window_k[6:1];
        end else if (window_k + 7'd1 < tail_start) begin
          w.s_load = 1'b1;
          w.s_pair = 6'((window_k + 7'd1) >> 1);
        end
      end
      if (co_run && window_round == rounds - 3'd2 && window_k == nc - 7'd1) begin
        w.s_load = 1'b1;
        w.s_pair = '0;
      end
    end else if (window_kind == KIND_TAIL_PRE) begin
      w.s_load = 1'b1;
      w.s_pair = tail_start[6:1];
    end else if (window_kind == KIND_TAIL) begin
      w.s_step = 1'b1;
      if (!window_s_k[0]) begin
        w.s_load = 1'b1;
        w.s_half = 1'b1;
        w.s_pair = window_s_k[6:1];
      end else if (window_s_k + 7'd1 < nc) begin
        w.s_load = 1'b1;
        w.s_pair = 6'((window_s_k + 7'd1) >> 1);
      end
    end
    w.h_targets = w.hp_tiles | (w.s_step ? 8'hF0 : 8'h00);

    // tiles that drain after this window's step
    if (window_kind == KIND_HP && window_k == nc - 7'd1) begin
      w.last_tiles = w.hp_tiles;
    end
    if (w.s_step && w.s_index == nc - 7'd1) begin
      w.last_tiles = w.last_tiles | 8'hF0;
    end

    // tiles that take P words of the next group
    for (int x = 0; x < 8; x++) begin
      w.xbar_tiles[x] = (window_kind == KIND_PROLOGUE || window_kind == KIND_HP)
        && window_load_round < rounds
        && ({1'b0, window_load_round, 3'(x)} < {1'b0, np});
    end
    return w;
  endfunction

  window_t    window;
  logic [6:0] column;
  logic       has_h;
  logic       has_step;
  logic [7:0] hp_tiles;
  logic       s_step;
  logic [6:0] s_index;
  logic       s_load;
  logic       s_half;
  logic [5:0] s_pair;
  logic [7:0] h_targets;
  logic [7:0] last_tiles;
  logic [3:0] xbar_pairs;
  logic [7:0] xbar_tiles;
  logic [3:0][2:0] xbar_bank_of;
  logic [3:0][7:0] xbar_address_base;
  logic [3:0] xbar_transpose_of;
  logic [3:0][2:0] xbar_rows;
  logic [3:0][2:0] xbar_columns;
  logic       window_ready;

  assign column = window.column;
  assign has_h = window.has_h;
  assign has_step = window.has_step;
  assign hp_tiles = window.hp_tiles;
  assign s_step = window.s_step;
  assign s_index = window.s_index;
  assign s_load = window.s_load;
  assign s_half = window.s_half;
  assign s_pair = window.s_pair;
  assign h_targets = window.h_targets;
  assign last_tiles = window.last_tiles;
  assign xbar_tiles = window.xbar_tiles;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      xbar_pairs[s] = xbar_tiles[2 * s];
    end
  end

  // P tile loads of the next group, shared by the two tiles of a pair. The stored tile is
  // found in two register stages, so a load waits until the group has been steady for two
  // cycles; the quarter of the tile only picks the word.
  logic [3:0][4:0] xbar_high;
  logic [3:0][4:0] xbar_low;
  logic [3:0][7:0] xbar_tile;

  always_ff @(posedge clk) begin
    logic [4:0] block_j;
    for (int s = 0; s < 4; s++) begin
      block_j = {load_round, 2'(s)};
      if (load_group >= block_j) begin
        xbar_high[s] <= load_group;
        xbar_low[s] <= block_j;
      end else begin
        xbar_high[s] <= block_j;
        xbar_low[s] <= load_group;
      end
      xbar_transpose_of[s] <= load_group < block_j;
      xbar_rows[s] <= block_extent(n, load_group);
      xbar_columns[s] <= block_extent(n, block_j);
      xbar_tile[s] <= triangle(xbar_high[s]) + {3'b000, xbar_low[s]};
    end
  end

  // The group counts as steady from the third cycle after it changes or a job starts. The wait
  // is set at the edge that changes the group, so the select needs no comparison of counters.
  logic [1:0] xbar_wait;
  logic       group_moves;
  logic       xbar_steady;

  assign xbar_steady = xbar_wait == 2'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      xbar_bank_of[s] = xbar_tile[s][2:0];
      xbar_address_base[s] = {xbar_tile[s][7:3], load_quarter, 1'b0};
    end
  end

  // a window starts only when its operands exist and its drains are free
  logic h_ready;
  logic hp_ready;
  logic drains_ready;

  always_comb begin
    window_ready = 1'b1;
    if (has_h && !h_ready) begin
      window_ready = 1'b0;
    end
    if (s_load && !hp_ready) begin
      window_ready = 1'b0;
    end
    if (xbar_pairs != 4'b0000 && cov_busy) begin
      window_ready = 1'b0;
    end
    if (!drains_ready) begin
      window_ready = 1'b0;
    end
  end

  // Pending loads of the window

  logic       pending_h1_q;
  logic       pending_h2_q;
  logic [3:0] pending_x0_q;
  logic [3:0] pending_x1_q;
  logic [3:0] pending_s_q;
  logic       pending_h1;
  logic       pending_h2;
  logic [3:0] pending_x0;
  logic [3:0] pending_x1;
  logic [3:0] pending_s;
  logic       window_open;
  logic       window_live;

  // The serve logic assumes an open window and its results are gated last, so the late
  // readiness of a waiting window does not run through the load selection.
  assign window_live = kind != KIND_IDLE;
  assign window_open = window_live && (cycle != 5'd0 || window_ready);

  always_comb begin
    if (cycle == 5'd0) begin
      pending_h1 = has_h;
      pending_h2 = has_h;
      pending_x0 = xbar_pairs;
      pending_x1 = xbar_pairs;
      pending_s = s_load ? 4'hF : 4'h0;
    end else begin
      pending_h1 = pending_h1_q;
      pending_h2 = pending_h2_q;
      pending_x0 = pending_x0_q;
      pending_x1 = pending_x1_q;
      pending_s = pending_s_q;
    end
  end

  // Serve loads: H beats first, then P words, S operand words beside them

  logic       serve_h1;
  logic       serve_h2;
  logic [3:0] serve_x;
  logic       serve_x_second;
  logic [3:0] serve_s;
  logic [7:0] busy_tiles;
  logic       pending_left;
  logic       window_end;
  logic       window_done;
  logic       issue_step;

  always_comb begin
    logic [7:0] banks_used;
    logic [3:0] xbar_wanted;
    banks_used = '0;
    xbar_wanted = '0;
    serve_h1 = 1'b0;
    serve_h2 = 1'b0;
    serve_x = '0;
    serve_x_second = 1'b0;
    serve_s = '0;
    busy_tiles = '0;
    if (window_live) begin
      if (pending_h1) begin
        serve_h1 = 1'b1;
        busy_tiles = h_targets;
      end else if (pending_h2) begin
        serve_h2 = 1'b1;
        busy_tiles = h_targets;
      end else if (cycle != 5'd0 && xbar_steady) begin
        banks_used = '0;
        xbar_wanted = (pending_x0 != 4'h0) ? pending_x0 : pending_x1;
        serve_x_second = pending_x0 == 4'h0;
        for (int s = 0; s < 4; s++) begin
          if (xbar_wanted[s] && !banks_used[xbar_bank_of[s]]) begin
            serve_x[s] = 1'b1;
            banks_used[xbar_bank_of[s]] = 1'b1;
            busy_tiles[2 * s] = 1'b1;
            busy_tiles[2 * s + 1] = 1'b1;
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (pending_s[s] && !busy_tiles[4 + s] && serve_s == 4'h0) begin
          serve_s[s] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pending_left = pending_h1 || pending_h2 || pending_x0 != 4'h0 || pending_x1 != 4'h0 || pending_s != 4'h0;
    issue_step = window_live && has_step && !pending_left && cycle >= 5'(WINDOW - 1);
    if (has_step) begin
      window_done = issue_step;
    end else begin
      window_done = window_live
        && !(pending_h1 && !serve_h1)
        && !(pending_h2 && !serve_h2)
        && (pending_x0 & ~(serve_x_second ? 4'h0 : serve_x)) == 4'h0
        && (pending_x1 & ~(serve_x_second ? serve_x : 4'h0)) == 4'h0
        && (pending_s & ~serve_s) == 4'h0;
    end
    window_end = window_open && window_done;
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      pending_h1_q <= pending_h1 && !serve_h1;
      pending_h2_q <= pending_h2 && !serve_h2;
      pending_x0_q <= pending_x0 & ~(serve_x_second ? 4'h0 : serve_x);
      pending_x1_q <= pending_x1 & ~(serve_x_second ? serve_x : 4'h0);
      pending_s_q <= pending_s & ~serve_s;
    end
  end

  // Indices of the window after this one

  kind_t      next_kind;
  logic [1:0] next_prologue_count;
  logic [2:0] next_round;
  logic [6:0] next_k;
  logic [6:0] next_s_k;
  logic [2:0] next_load_round;
  logic [4:0] next_load_group;
  logic [1:0] next_load_quarter;

  always_comb begin
    next_kind = kind;
    next_prologue_count = prologue_count;
    next_round = round;
    next_k = k;
    next_s_k = s_k;
    next_load_round = load_round;
    next_load_group = load_group;
    next_load_quarter = load_quarter;
    if (kind == KIND_PROLOGUE || kind == KIND_HP) begin
      next_load_quarter = load_quarter + 2'd1;
      if (load_quarter == 2'd3) begin
        if (load_group == nb - 5'd1) begin
          next_load_group = '0;
          next_load_round = load_round + 3'd1;
        end else begin
          next_load_group = load_group + 5'd1;
        end
      end
    end
    case (kind)
      KIND_PROLOGUE: begin
        next_prologue_count = prologue_count + 2'd1;
        if (prologue_count == 2'(PROLOGUE_WINDOWS - 1)) begin
          next_kind = KIND_HP;
        end
      end
      KIND_HP: begin
        if (k == nc - 7'd1) begin
          next_k = '0;
          next_round = round + 3'd1;
          if (round == rounds - 3'd1) begin
            next_kind = KIND_TAIL_PRE;
          end
        end else begin
          next_k = k + 7'd1;
        end
      end
      KIND_TAIL_PRE: begin
        next_kind = KIND_TAIL;
        next_s_k = tail_start;
      end
      KIND_TAIL: begin
        if (s_k == nc - 7'd1) begin
          next_kind = KIND_IDLE;
        end else begin
          next_s_k = s_k + 7'd1;
        end
      end
      default: begin
        next_kind = KIND_IDLE;
      end
    endcase
  end

  // The H column count, the HP done bits and the drains come from across the spine, so they
  // are looked up a cycle ahead, for this window and for the next, and the lookup that holds
  // after the edge is picked. The column count and the done bits only grow within a batch, so
  // a lookup a cycle old can only hold a window back. The drains are looked up in the
  // write-back's next state, so they hold exactly. The first window of a job needs none.
  window_t following;
  logic    h_same_q;
  logic    h_next_q;
  logic    hp_same_q;
  logic    hp_next_q;
  logic    drains_same_q;
  logic    drains_next_q;
  logic    took_next_q;

  assign following = describe(next_kind, next_round, next_k, next_s_k, next_load_round);

  always_ff @(posedge clk) begin
    h_same_q <= h_columns > column;
    h_next_q <= h_columns > following.column;
    hp_same_q <= hp_done[s_pair];
    hp_next_q <= hp_done[following.s_pair];
    drains_same_q <= (last_tiles & ~drain_free_next) == 8'h00;
    drains_next_q <= (following.last_tiles & ~drain_free_next) == 8'h00;
    took_next_q <= rst_n && !abort && !start && window_open && window_end;
  end

  assign h_ready = took_next_q ? h_next_q : h_same_q;
  assign hp_ready = took_next_q ? hp_next_q : hp_same_q;
  assign drains_ready = took_next_q ? drains_next_q : drains_same_q;

  always_comb begin
    group_moves = 1'b0;
    if (!rst_n || abort) begin
      group_moves = 1'b0;
    end else if (start) begin
      group_moves = 1'b1;
    end else if (window_open && window_end) begin
      group_moves = next_load_round != load_round || next_load_group != load_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || group_moves) begin
      xbar_wait <= 2'd3;
    end else if (xbar_wait != 2'd0) begin
      xbar_wait <= xbar_wait - 2'd1;
    end
  end

  // Window counters

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      kind <= KIND_IDLE;
      cycle <= '0;
      window <= '0;
    end else if (start) begin
      kind <= KIND_PROLOGUE;
      prologue_count <= '0;
      round <= '0;
      k <= '0;
      s_k <= '0;
      load_round <= '0;
      load_group <= '0;
      load_quarter <= '0;
      cycle <= '0;
      window <= describe(KIND_PROLOGUE, 3'd0, 7'd0, 7'd0, 3'd0);
    end else if (window_open) begin
      if (!window_end) begin
        cycle <= cycle + 5'd1;
      end else begin
        cycle <= '0;
        kind <= next_kind;
        prologue_count <= next_prologue_count;
        round <= next_round;
        k <= next_k;
        s_k <= next_s_k;
        load_round <= next_load_round;
        load_group <= next_load_group;
        load_quarter <= next_load_quarter;
        window <= following;
      end
    end
  end

  assign running = kind != KIND_IDLE;

  // Build the decision cycle

  seq_action_t             open_action;
  logic [7:0]              open_push;
  drain_descriptor_t [7:0] open_descriptor;

  always_comb begin
    logic [2:0] word;
    logic [1:0] s_lane;
    logic [CMD_ARG_W-1:0] h_arg;
    word = '0;
    s_lane = '0;
    h_arg = '0;
    open_action = '0;
    open_push = '0;
    open_descriptor = '0;

    // H column beat to HP and S tiles
    if (serve_h1 || serve_h2) begin
      open_action.buffer_read[0] = 1'b1;
      open_action.buffer_read[1] = 1'b1;
      open_action.buffer_address[0] = {column, serve_h2};
      open_action.buffer_address[1] = {column, serve_h2};
      open_action.beat_valid = 1'b1;
      open_action.beat_source = BEAT_BANKS;
      h_arg = bus_lane_arg(2'd0, serve_h2 ? 3'd1 : 3'd0) | bus_lane_arg(2'd1, serve_h2 ? 3'd3 : 3'd2);
      for (int x = 0; x < 8; x++) begin
        if (h_targets[x]) begin
          open_action.command_valid[x] = 1'b1;
          open_action.command_op[x] = OP_LOAD_BUS;
          open_action.command_arg[x] = h_arg;
        end
      end
    end

    // P tile words through the crossbar
    for (int s = 0; s < 4; s++) begin
      if (serve_x[s]) begin
        word = xbar_address_base[s][2:0] + {2'b00, serve_x_second};
        open_action.p_read[xbar_bank_of[s]] = 1'b1;
        open_action.p_address[xbar_bank_of[s]] = {xbar_address_base[s][7:3], word};
        for (int h = 0; h < 2; h++) begin
          if (xbar_tiles[2 * s + h]) begin
            open_action.command_valid[2 * s + h] = 1'b1;
            open_action.command_op[2 * s + h] = OP_LOAD_P;
            open_action.command_arg[2 * s + h] = load_p_arg(word, xbar_rows[s], xbar_columns[s]);
            open_action.xbar_bank[2 * s + h] = xbar_bank_of[s];
            open_action.xbar_transpose[2 * s + h] = xbar_transpose_of[s];
          end
        end
      end
    end

    // HP row words of the S pair
    s_lane = {1'b1, s_pair[0]};
    for (int s = 0; s < 4; s++) begin
      if (serve_s[s]) begin
        open_action.buffer_read[s_lane] = 1'b1;
        open_action.buffer_address[s_lane] = row_word_address(3'(2 * s) + {2'b00, s_half}, s_pair[5:1]);
        open_action.beat_valid = 1'b1;
        open_action.beat_source = BEAT_BANKS;
        open_action.command_valid[4 + s] = 1'b1;
        open_action.command_op[4 + s] = OP_LOAD_BUS;
        open_action.command_arg[4 + s] = bus_lane_arg(s_lane, s_half ? 3'd5 : 3'd4);
      end
    end

    // k-step
    if (issue_step) begin
      for (int x = 0; x < 8; x++) begin
        if (hp_tiles[x]) begin
          open_action.command_valid[x] = 1'b1;
          open_action.command_op[x] = OP_STEP;
          open_action.command_arg[x] = step_arg(SHAPE_COL, k == 7'd0, 1'b0, last_tiles[x], BSEL_P,
            k[1:0], 1'(x % 2), 1'b0, 1'b0, 1'b1, 1'b0, k[1:0] == 2'd0, 1'b0);
          open_push[x] = last_tiles[x];
          open_descriptor[x].kind = DRAIN_HP;
          open_descriptor[x].index = {round, 3'(x)};
        end
      end
      if (s_step) begin
        for (int x = 4; x < 8; x++) begin
          open_action.command_valid[x] = 1'b1;
          open_action.command_op[x] = OP_STEP;
          open_action.command_arg[x] = step_arg(SHAPE_COL, s_index == 7'd0, 1'b0, last_tiles[x],
            BSEL_PAR, 2'd0, 1'b0, s_index[0], 1'b0, 1'b1, !s_index[0], 1'b0, 1'b0);
          open_push[x] = last_tiles[x];
          open_descriptor[x].kind = DRAIN_S;
          open_descriptor[x].index = 6'(x - 4);
        end
      end
    end
  end

  // Gate the decision with the window's readiness
  always_comb begin
    action = window_open ? open_action : '0;
    drain_push = window_open ? open_push : '0;
    drain_descriptor = window_open ? open_descriptor : '0;
  end

  // Flag a P word served to a pair in which a tile takes no word
  for (genvar s = 0; s < 4; s++) begin : g_pair_served
    assert property (@(posedge clk) disable iff (!rst_n) serve_x[s] |-> xbar_tiles[2 * s] && xbar_tiles[2 * s + 1])
      else $error("P word served to tile pair %0d, taken by tiles %b only", s, xbar_tiles[2 * s +: 2]);
  end

endmodule
