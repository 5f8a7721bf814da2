// Drain write-back and grants

module ekf_writeback
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [7:0]        drain_push,
  input  drain_descriptor_t [7:0] drain_descriptor,
  input  logic [11:0]       bank_read_ahead,
  input  logic [7:0]        wb_valid,
  input  logic [7:0][63:0]  wb_data,
  output logic [7:0]        wb_grant,
  output logic [11:0]       write_enable,
  output logic [11:0][7:0]  write_address,
  output logic [11:0][63:0] write_data,
  output logic              s_valid,
  output logic [1:0]        s_pair,
  output logic [2:0]        s_word,
  output logic [63:0]       s_data,
  output logic [43:0]       hp_done,
  output logic [43:0]       kt_done,
  output logic [43:0]       d_done,
  output logic [7:0]        drain_free,
  output logic [7:0]        drain_free_next,
  output logic [7:0]        drain_nearly_free,
  output logic [11:0]       bank_reserve,
  output logic [11:0]       drain_want,
  output logic              idle,
  output logic              gain_nonfinite,
  output logic              p_nonfinite
);

  // Drain descriptors: the one being drained and one queued behind it

  logic [7:0]              descriptor_valid;
  drain_descriptor_t [7:0] descriptor;
  logic [7:0][3:0]         granted;
  logic [7:0]              queued_valid;
  drain_descriptor_t [7:0] queued_descriptor;
  logic [7:0]              switch_wait;
  logic [7:0]              finished;
  logic [7:0]              wb_valid_q;
  logic [7:0]              stage1_valid;
  logic [7:0]              stage2_valid;

  // The tiles' wb_valid crosses the spine, so the grant logic takes it from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= '0;
    end else begin
      wb_valid_q <= wb_valid;
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      drain_free[x] = !descriptor_valid[x];
    end
  end

  // Destination of the next word of each tile

  logic [7:0][3:0] destination;
  logic [7:0][7:0] destination_address;
  logic [7:0]      candidate;
  logic [7:0]      last_word;

  always_comb begin
    logic [3:0] words;
    logic [3:0] w;
    logic [5:0] index;
    for (int x = 0; x < 8; x++) begin
      w = granted[x];
      index = descriptor[x].index;
      words = (descriptor[x].kind == DRAIN_D) ? 4'd9 : 4'd8;
      candidate[x] = descriptor_valid[x] && wb_valid_q[x] && !switch_wait[x] && w < words;
      last_word[x] = w == words - 4'd1;
      destination[x] = 4'(BANK_DB0) + {3'b000, index[0]};
      destination_address[x] = row_word_address(w[2:0], index[5:1]);
      case (descriptor[x].kind)
        DRAIN_S: begin
          destination[x] = 4'(BANK_FACTOR);
        end
        DRAIN_K: begin
          destination[x] = 4'(BANK_HB0) + {3'b000, index[0]};
        end
        DRAIN_D: begin
          if (w == 4'd8) begin
            destination[x] = 4'(BANK_HB0) + {3'b000, index[0]};
            destination_address[x] = 8'd192 + {3'b000, index[5:1]};
          end
        end
        DRAIN_JOS: begin
          destination[x] = 4'(x);
          destination_address[x] = {index[4:0], w[2:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // Reserve the banks of a drain that has a copy queued behind it, so its last words are
  // written before the tile copies the next drain.
  always_comb begin
    bank_reserve = '0;
    drain_want = '0;
    for (int x = 0; x < 8; x++) begin
      if (candidate[x] && destination[x] != 4'(BANK_FACTOR)) begin
        drain_want[destination[x]] = 1'b1;
      end
      if (descriptor_valid[x] && queued_valid[x] && !finished[x] && destination[x] != 4'(BANK_FACTOR)) begin
        bank_reserve[destination[x]] = 1'b1;
      end
    end
  end

  // Grant the lowest requesting tile of each destination; banks read two cycles on are not free
  logic [7:0] grant;

  always_comb begin
    logic [12:0][7:0] request;
    request = '0;
    for (int x = 0; x < 8; x++) begin
      if (candidate[x]) begin
        request[destination[x]][x] = 1'b1;
      end
    end
    grant = '0;
    for (int d = 0; d < 13; d++) begin
      if (d == BANK_FACTOR || !bank_read_ahead[d]) begin
        grant = grant | (request[d] & (~request[d] + 8'd1));
      end
    end
  end

  // A finished drain hands over to the queued one in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      finished <= grant & last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= '0;
      queued_valid <= '0;
      switch_wait <= '0;
      hp_done <= '0;
      kt_done <= '0;
      d_done <= '0;
    end else begin
      if (clear) begin
        hp_done <= '0;
        kt_done <= '0;
        d_done <= '0;
      end
      for (int x = 0; x < 8; x++) begin
        // words of the old drain still on their way block the next one
        if (!stage1_valid[x] && !stage2_valid[x]) begin
          switch_wait[x] <= 1'b0;
        end
        if (grant[x]) begin
          granted[x] <= granted[x] + 4'd1;
        end
        if (finished[x]) begin
          descriptor_valid[x] <= queued_valid[x];
          descriptor[x] <= queued_descriptor[x];
          granted[x] <= '0;
          queued_valid[x] <= 1'b0;
          switch_wait[x] <= 1'b1;
          if (descriptor[x].kind == DRAIN_HP) begin
            hp_done[descriptor[x].index] <= 1'b1;
          end
          if (descriptor[x].kind == DRAIN_K) begin
            kt_done[descriptor[x].index] <= 1'b1;
          end
          if (descriptor[x].kind == DRAIN_D) begin
            d_done[descriptor[x].index] <= 1'b1;
          end
        end
        if (drain_push[x]) begin
          if (!descriptor_valid[x] || (finished[x] && !queued_valid[x])) begin
            descriptor_valid[x] <= 1'b1;
            descriptor[x] <= drain_descriptor[x];
            granted[x] <= '0;
          end else begin
            queued_valid[x] <= 1'b1;
            queued_descriptor[x] <= drain_descriptor[x];
          end
        end
      end
    end
  end

  // A last step may go early when at most three words of the previous drain are left. The
  // flag is registered from the descriptors' next state, so the gain issuer reads a flop. The
  // product issuer looks its drains up a cycle ahead in the next state too.
  logic [7:0] nearly_free_next;

  always_comb begin
    logic       valid_next;
    logic       queued_next;
    logic [2:0] kind_next;
    logic [3:0] granted_next;
    logic [3:0] words;
    for (int x = 0; x < 8; x++) begin
      valid_next = descriptor_valid[x];
      queued_next = queued_valid[x];
      kind_next = descriptor[x].kind;
      granted_next = grant[x] ? granted[x] + 4'd1 : granted[x];
      if (finished[x]) begin
        valid_next = queued_valid[x];
        queued_next = 1'b0;
        kind_next = queued_descriptor[x].kind;
        granted_next = '0;
      end
      if (drain_push[x]) begin
        if (!descriptor_valid[x] || (finished[x] && !queued_valid[x])) begin
          valid_next = 1'b1;
          kind_next = drain_descriptor[x].kind;
          granted_next = '0;
        end else begin
          queued_next = 1'b1;
        end
      end
      if (!rst_n) begin
        valid_next = 1'b0;
        queued_next = 1'b0;
      end
      words = (kind_next == DRAIN_D) ? 4'd9 : 4'd8;
      drain_free_next[x] = !valid_next;
      nearly_free_next[x] = !queued_next && (!valid_next || words - granted_next <= 4'd3);
    end
  end

  always_ff @(posedge clk) begin
    drain_nearly_free <= nearly_free_next;
  end

  // Grant pipeline: the grant leaves at once, and the tile shows the word one cycle later

  typedef struct packed {
    logic [3:0] destination;
    logic [7:0] address;
    logic       check_all;
    logic [1:0] check_real;
  } word_tag_t;

  word_tag_t [7:0] grant_tag;
  word_tag_t [7:0] stage1_tag;
  word_tag_t [7:0] stage2_tag;

  // Tag each word with its destination and the floats the non-finite checks look at
  always_comb begin
    logic [2:0] row;
    logic [2:0] column;
    for (int x = 0; x < 8; x++) begin
      row = {1'b0, granted[x][2:1]};
      column = {1'b0, granted[x][0], 1'b0};
      grant_tag[x].destination = destination[x];
      grant_tag[x].address = destination_address[x];
      if (destination[x] == 4'(BANK_FACTOR)) begin
        grant_tag[x].address = {3'b000, descriptor[x].index[1:0], granted[x][2:0]};
      end
      grant_tag[x].check_all = descriptor[x].kind == DRAIN_K || descriptor[x].kind == DRAIN_D;
      grant_tag[x].check_real[0] = descriptor[x].kind == DRAIN_JOS && row < descriptor[x].rows
        && column < descriptor[x].columns;
      grant_tag[x].check_real[1] = descriptor[x].kind == DRAIN_JOS && row < descriptor[x].rows
        && column + 3'd1 < descriptor[x].columns;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= grant;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= grant_tag;
    stage2_tag <= stage1_tag;
  end

  assign wb_grant = stage1_valid;

  // Pick each bank's writer a cycle ahead, so the bank's address and enable come from
  // registers and only the data comes straight from the tile's output register.
  logic [11:0]      bank_write;
  logic [11:0][7:0] bank_write_address;
  logic [3:0][2:0]  bank_write_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_write[b] <= stage1_valid[b] && stage1_tag[b].destination == 4'(b);
      end
      for (int b = BANK_HB0; b <= BANK_DB1; b++) begin
        bank_write[b] <= 1'b0;
        for (int x = 0; x < 8; x++) begin
          if (stage1_valid[x] && stage1_tag[x].destination == 4'(b)) begin
            bank_write[b] <= 1'b1;
          end
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      bank_write_address[b] <= stage1_tag[b].address;
    end
    for (int b = BANK_HB0; b <= BANK_DB1; b++) begin
      for (int x = 0; x < 8; x++) begin
        if (stage1_valid[x] && stage1_tag[x].destination == 4'(b)) begin
          bank_write_address[b] <= stage1_tag[x].address;
          bank_write_tile[b - BANK_HB0] <= 3'(x);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      write_enable[b] = bank_write[b];
      write_address[b] = bank_write_address[b];
    end
    for (int b = 0; b < 8; b++) begin
      write_data[b] = wb_data[b];
    end
    for (int b = BANK_HB0; b <= BANK_DB1; b++) begin
      write_data[b] = wb_data[bank_write_tile[b - BANK_HB0]];
    end
  end

  // S words come from tiles 4 to 7 and are registered on their way to the factor unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= 1'b0;
      for (int x = 4; x < 8; x++) begin
        if (stage2_valid[x] && stage2_tag[x].destination == 4'(BANK_FACTOR)) begin
          s_valid <= 1'b1;
          s_pair <= stage2_tag[x].address[4:3];
          s_word <= stage2_tag[x].address[2:0];
          s_data <= wb_data[x];
        end
      end
    end
  end

  // Sticky non-finite flags

  function automatic logic not_finite(input logic [7:0] exponent);
    return exponent == 8'hFF;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      gain_nonfinite <= 1'b0;
      p_nonfinite <= 1'b0;
    end else begin
      for (int x = 0; x < 8; x++) begin
        if (stage2_valid[x]) begin
          if (not_finite(wb_data[x][30:23])) begin
            if (stage2_tag[x].check_all) begin
              gain_nonfinite <= 1'b1;
            end
            if (stage2_tag[x].check_real[0]) begin
              p_nonfinite <= 1'b1;
            end
          end
          if (not_finite(wb_data[x][62:55])) begin
            if (stage2_tag[x].check_all) begin
              gain_nonfinite <= 1'b1;
            end
            if (stage2_tag[x].check_real[1]) begin
              p_nonfinite <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign idle = descriptor_valid == 8'h00 && queued_valid == 8'h00 && finished == 8'h00 && stage1_valid == 8'h00
    && stage2_valid == 8'h00 && !s_valid;

  // The next-state flags follow the descriptors
  assert property (@(posedge clk) disable iff (!rst_n) drain_free == $past(drain_free_next));

  for (genvar x = 0; x < 8; x++) begin : g_nearly_free
    assert property (@(posedge clk) disable iff (!rst_n)
      drain_nearly_free[x] == (!queued_valid[x] && (!descriptor_valid[x]
        || ((descriptor[x].kind == DRAIN_D) ? 4'd9 : 4'd8) - granted[x] <= 4'd3)));
  end

  // Every granted word reaches its bank or the factor unit
  for (genvar x = 0; x < 8; x++) begin : g_granted_written
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(grant[x], 2) && stage2_tag[x].destination != 4'(BANK_FACTOR) |-> wb_valid[x]
        && write_enable[stage2_tag[x].destination] && write_data[stage2_tag[x].destination] == wb_data[x]);
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(grant[x], 2) && stage2_tag[x].destination == 4'(BANK_FACTOR) |-> wb_valid[x]);
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(grant[x], 3) && $past(stage2_tag[x].destination) == 4'(BANK_FACTOR) |-> s_valid
        && s_data == $past(wb_data[x]));
  end

  // Flag a bank reservation, which the two-lane schedule never needs because a drain ends
  // long before the tile's next last step
  for (genvar x = 0; x < 8; x++) begin : g_no_reserve
    assert property (@(posedge clk) disable iff (!rst_n)
      !(descriptor_valid[x] && queued_valid[x] && !finished[x] && destination[x] != 4'(BANK_FACTOR)))
      else $error("tile %0d reserves bank %0d for a queued drain", x, destination[x]);
  end

endmodule
