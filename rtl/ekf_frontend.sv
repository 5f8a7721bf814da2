// Measurement packet front end

module ekf_frontend
  import ekf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,
  input  logic         meas_valid,
  input  logic [63:0]  meas_data,
  input  logic         meas_first,
  output logic         meas_ready,
  input  logic         claimed,
  input  logic         result_sent,
  output logic [6:0]   cfg_n,
  output logic [3:0]   cfg_m,
  output logic [255:0] cfg_r,
  output logic         batch_start,
  output logic         batch_start_next,
  output logic         packet_end,
  output logic [3:0]   input_status,
  output logic [6:0]   h_columns,
  output logic [255:0] y_vec,
  output logic         h_wr_valid,
  input  logic         h_wr_ready,
  output logic         h_wr_bank,
  output logic [7:0]   h_wr_addr,
  output logic [63:0]  h_wr_data
);

  localparam int FIFO_DEPTH = 3;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_CONFIG,
    PORT_COLUMNS,
    PORT_RESIDUAL,
    PORT_WAIT
  } port_state_t;

  typedef enum logic [1:0] {
    WRITE_DONE,
    WRITE_COLUMNS,
    WRITE_PADDING
  } write_state_t;

  port_state_t  port_state;
  port_state_t  port_state_next;
  logic [6:0]   port_column;
  logic [6:0]   port_column_next;
  logic [1:0]   port_word;
  logic         beat_valid_q;
  logic [63:0]  beat_q;
  logic         beat_measure_q;
  logic         beat_config_q;
  logic         column_last_q;
  logic         cfg_n_zero_q;
  logic         meas_ready_q;
  logic         meas_ready_next;
  logic [6:0]   cfg_n_q;
  logic [6:0]   cfg_n_next;
  logic [3:0]   cfg_m_q;
  logic [255:0] cfg_r_q;
  logic [255:0] y_q;
  logic         config_bad_q;
  logic [7:0]   row_keep;

  logic [63:0]  fifo_data [0:FIFO_DEPTH-1];
  logic [1:0]   fifo_write_pointer;
  logic [1:0]   fifo_read_pointer;
  logic [1:0]   fifo_count;
  logic [1:0]   fifo_count_next;
  logic         pop;

  write_state_t write_state;
  logic [6:0]   write_column;
  logic [1:0]   write_word;
  logic         h_wr_valid_q;
  logic         h_wr_bank_q;
  logic [7:0]   h_wr_addr_q;
  logic [63:0]  h_wr_data_q;
  logic         closes_column_q;
  logic [6:0]   h_columns_q;
  logic         input_bad_q;
  logic         ended_q;
  logic         result_sent_q;
  logic         packet_end_q;
  logic [1:0]   input_status_q;

  // keep rows below m
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_keep[i] = cfg_m_q > 4'(i);
    end
  end

  // Register every accepted beat at the port, so the port's long input delay ends in a flop,
  // and decode the beat a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= meas_valid & meas_ready_q;
    end
  end

  // decode the header type of a flagged beat with the beat
  always_ff @(posedge clk) begin
    if (meas_ready_q) begin
      beat_q <= meas_data;
      beat_measure_q <= meas_first && meas_data[63:60] == PKT_MEASURE;
      beat_config_q <= meas_first && meas_data[63:60] == PKT_CONFIG;
    end
  end

  // decode the registered beat
  logic accept;
  logic header_accept;
  logic config_start;
  logic column_accept;
  logic config_accept;
  logic residual_accept;
  logic last_column;
  logic last_word;

  assign accept = beat_valid_q;
  assign header_accept = accept & (port_state == PORT_IDLE);
  assign batch_start = header_accept & beat_measure_q;
  assign config_start = header_accept & beat_config_q;
  assign column_accept = accept & (port_state == PORT_COLUMNS);
  assign config_accept = accept & (port_state == PORT_CONFIG);
  assign residual_accept = accept & (port_state == PORT_RESIDUAL);
  assign last_column = column_last_q;
  assign last_word = port_word == 2'd3;

  // follow the packet structure
  always_comb begin
    port_state_next = port_state;
    case (port_state)
      PORT_IDLE: begin
        if (batch_start) begin
          port_state_next = cfg_n_zero_q ? PORT_RESIDUAL : PORT_COLUMNS;
        end else if (config_start) begin
          port_state_next = PORT_CONFIG;
        end
      end
      PORT_CONFIG: begin
        if (accept && last_word) begin
          port_state_next = PORT_IDLE;
        end
      end
      PORT_COLUMNS: begin
        if (accept && last_word && last_column) begin
          port_state_next = PORT_RESIDUAL;
        end
      end
      PORT_RESIDUAL: begin
        if (accept && last_word) begin
          port_state_next = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        if (result_sent_q) begin
          port_state_next = PORT_IDLE;
        end
      end
      default: begin
        port_state_next = PORT_IDLE;
      end
    endcase
  end

  // The ready register can't see the beat that the port takes at this edge, so it assumes one
  // whenever ready is high. It falls right after a beat that would be the packet's last, and it
  // keeps a skid place for that beat and one more. While P is claimed it also falls right after
  // a beat that would end a configuration packet, and stays low where a header is expected. It
  // is high in reset, where the port gate masks it, so the first edge out of reset can take a
  // beat.
  //
  // Its next state is written out per present state from registered decodes. The state and
  // word decodes are copies of their own, kept off the high fanout of the field enables, and
  // the skid room is formed for both values of pop, which comes late from the H write
  // handshake. This keeps the ready register a few gates from its sources.
  logic       state_idle;
  logic       state_config;
  logic       state_columns;
  logic       state_residual;
  logic       state_wait;
  logic       word_two;
  logic       word_last;
  logic [1:0] port_word_next;
  logic       count_zero;
  logic       count_low;
  logic       count_below_full;
  logic       skid_both;
  logic       skid_one;
  logic       room_keep;
  logic       room_pop;
  logic       skid_room;
  logic       packet_open;
  logic       words_left;
  logic       idle_next;

  always_comb begin
    port_word_next = port_word;
    if (header_accept) begin
      port_word_next = '0;
    end else if (config_accept || column_accept || residual_accept) begin
      port_word_next = port_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_idle <= 1'b1;
      state_config <= 1'b0;
      state_columns <= 1'b0;
      state_residual <= 1'b0;
      state_wait <= 1'b0;
      word_two <= 1'b0;
      word_last <= 1'b0;
    end else begin
      state_idle <= port_state_next == PORT_IDLE;
      state_config <= port_state_next == PORT_CONFIG;
      state_columns <= port_state_next == PORT_COLUMNS;
      state_residual <= port_state_next == PORT_RESIDUAL;
      state_wait <= port_state_next == PORT_WAIT;
      word_two <= port_word_next == 2'd2;
      word_last <= port_word_next == 2'd3;
    end
  end

  // count the skid buffer with the beat in decode and the one assumed at the port
  assign count_zero = fifo_count == 2'd0;
  assign count_low = fifo_count <= 2'd1;
  assign count_below_full = fifo_count <= 2'd2;
  assign skid_both = accept && state_columns && meas_ready_q;
  assign skid_one = (accept && state_columns) != meas_ready_q;
  assign room_keep = skid_both ? count_zero : skid_one ? count_low : count_below_full;
  assign room_pop = skid_both ? count_low : skid_one ? count_below_full : 1'b1;
  assign skid_room = pop ? room_pop : room_keep;

  // a header opens a packet, and a word is left beyond the one assumed at the port
  assign packet_open = accept && (beat_config_q || beat_measure_q);
  assign words_left = !(accept && word_last) && !(meas_ready_q && (accept ? word_two : word_last));

  always_comb begin
    meas_ready_next = skid_room;
    if (state_idle) begin
      meas_ready_next = (accept && (beat_config_q || (beat_measure_q && cfg_n_zero_q))) || (skid_room && (packet_open || !claimed));
    end
    if (state_config) begin
      meas_ready_next = claimed ? words_left : (!(accept && word_last) || skid_room);
    end
    if (state_columns) begin
      meas_ready_next = (accept && word_last && last_column) || skid_room;
    end
    if (state_residual) begin
      meas_ready_next = words_left;
    end
    if (state_wait) begin
      meas_ready_next = result_sent_q && !claimed;
    end
  end

  // Tell the covariance port a cycle ahead that a measurement header is taken at this edge.
  assign idle_next = port_state_next == PORT_IDLE;
  assign batch_start_next = meas_valid && meas_ready_q && idle_next && meas_first && (meas_data[63:60] == PKT_MEASURE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      port_column <= '0;
      port_word <= '0;
      meas_ready_q <= 1'b1;
    end else begin
      port_state <= port_state_next;
      meas_ready_q <= meas_ready_next;

      // count words and columns
      port_word <= port_word_next;
      port_column <= port_column_next;
    end
  end

  // Look up the last column and n = 0 a cycle ahead, from the next column count and n.
  always_comb begin
    port_column_next = port_column;
    if (batch_start) begin
      port_column_next = '0;
    end else if (column_accept && last_word) begin
      port_column_next = port_column + 7'd1;
    end
  end

  assign cfg_n_next = config_start ? beat_q[6:0] : cfg_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_last_q <= 1'b0;
      cfg_n_zero_q <= 1'b1;
    end else begin
      column_last_q <= port_column_next == cfg_n_next - 7'd1;
      cfg_n_zero_q <= cfg_n_next == 7'd0;
    end
  end

  // check the ready side's copies against the port state
  assert property (@(posedge clk) disable iff (rst_n_async !== 1'b1 || rst_n !== 1'b1)
    state_idle == (port_state == PORT_IDLE) && state_config == (port_state == PORT_CONFIG) &&
    state_columns == (port_state == PORT_COLUMNS) && state_residual == (port_state == PORT_RESIDUAL) &&
    state_wait == (port_state == PORT_WAIT) && word_two == (port_word == 2'd2) && word_last == last_word &&
    column_last_q == (port_column == cfg_n_q - 7'd1) && cfg_n_zero_q == (cfg_n_q == 7'd0))
    else $error("ready decodes disagree with the port state");

  // store the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_n_q <= '0;
      cfg_m_q <= '0;
      cfg_r_q <= {8{FP_ONE}};
    end else begin
      if (config_start) begin
        cfg_n_q <= beat_q[6:0];
        cfg_m_q <= beat_q[11:8];
      end

      // Force R to 1.0 from row m up. Select the word with a compare, not a variable
      // part-select, which Yosys writes back as a negative-offset select that Verilator
      // reads wrongly.
      if (config_accept) begin
        for (int word = 0; word < 4; word++) begin
          if (port_word == 2'(word)) begin
            cfg_r_q[64*word +: 32] <= row_keep[2*word] ? beat_q[31:0] : FP_ONE;
            cfg_r_q[64*word+32 +: 32] <= row_keep[2*word+1] ? beat_q[63:32] : FP_ONE;
          end
        end
      end
    end
  end

  // Check the stored configuration every cycle, so the result is ready long before any
  // measurement packet ends. Negative zeros and flushed negative subnormals pass.
  logic [7:0] r_bad;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      r_bad[i] = (&cfg_r_q[32*i+23 +: 8]) | (cfg_r_q[32*i+31] & (|cfg_r_q[32*i+23 +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_bad_q <= 1'b1;
    end else begin
      config_bad_q <= (cfg_n_q == 7'd0) | (cfg_n_q > 7'(N_MAX)) | (cfg_m_q == 4'd0) | (cfg_m_q > 4'(M_MAX)) | (|r_bad);
    end
  end

  // store y with +0 from row m up
  always_ff @(posedge clk) begin
    if (residual_accept) begin
      for (int word = 0; word < 4; word++) begin
        if (port_word == 2'(word)) begin
          y_q[64*word +: 32] <= row_keep[2*word] ? beat_q[31:0] : 32'd0;
          y_q[64*word+32 +: 32] <= row_keep[2*word+1] ? beat_q[63:32] : 32'd0;
        end
      end
    end
  end

  // buffer H words behind the port
  logic [63:0] fifo_head;

  assign fifo_head = fifo_data[fifo_read_pointer];
  assign fifo_count_next = fifo_count + 2'(column_accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (column_accept) begin
      fifo_data[fifo_write_pointer] <= beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      if (column_accept) begin
        fifo_write_pointer <= (fifo_write_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write_pointer + 2'd1;
      end
      if (pop) begin
        fifo_read_pointer <= (fifo_read_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read_pointer + 2'd1;
      end
    end
  end

  // pick the next H or padding word
  logic        output_free;
  logic        padding_load;
  logic        column_in_range;
  logic        load;
  logic        advance;
  logic        last_write_word;
  logic        padding_needed;
  logic [63:0] masked_head;
  logic        head_nonfinite;

  assign output_free = !h_wr_valid_q || h_wr_ready;
  assign pop = (write_state == WRITE_COLUMNS) && (fifo_count != 2'd0) && output_free;
  assign padding_load = (write_state == WRITE_PADDING) && output_free;
  assign column_in_range = write_column < 7'(N_MAX);
  assign load = (pop && column_in_range) || padding_load;
  assign advance = pop || padding_load;
  assign last_write_word = write_word == 2'd3;
  assign padding_needed = (cfg_n_q <= 7'(N_MAX)) && (cfg_n_q[1:0] != 2'd0);
  assign masked_head[31:0] = row_keep[2*write_word] ? fifo_head[31:0] : 32'd0;
  assign masked_head[63:32] = row_keep[2*write_word+1] ? fifo_head[63:32] : 32'd0;
  assign head_nonfinite = (&masked_head[30:23]) | (&masked_head[62:55]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_DONE;
      write_column <= '0;
      write_word <= '0;
      input_bad_q <= 1'b0;
    end else if (batch_start) begin
      write_state <= (cfg_n_q == 7'd0) ? WRITE_DONE : WRITE_COLUMNS;
      write_column <= '0;
      write_word <= '0;
      input_bad_q <= 1'b0;
    end else begin
      // step through the words of each column
      if (advance) begin
        write_word <= write_word + 2'd1;
      end
      if (advance && last_write_word) begin
        write_column <= write_column + 7'd1;
      end

      // pad to whole blocks after the last real column
      if (pop && last_write_word && (write_column == cfg_n_q - 7'd1)) begin
        write_state <= padding_needed ? WRITE_PADDING : WRITE_DONE;
      end
      if (padding_load && last_write_word && (write_column[1:0] == 2'd3)) begin
        write_state <= WRITE_DONE;
      end

      // flag a non-finite H element in a real row
      if (pop && head_nonfinite) begin
        input_bad_q <= 1'b1;
      end
    end
  end

  // hold the H write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_wr_valid_q <= 1'b0;
    end else if (load) begin
      h_wr_valid_q <= 1'b1;
    end else if (h_wr_ready) begin
      h_wr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      h_wr_bank_q <= write_word[1];
      h_wr_addr_q <= {write_column, write_word[0]};
      h_wr_data_q <= padding_load ? 64'd0 : masked_head;
      closes_column_q <= last_write_word;
    end
  end

  // count whole columns written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_columns_q <= '0;
    end else if (batch_start) begin
      h_columns_q <= '0;
    end else if (h_wr_valid_q && h_wr_ready && closes_column_q) begin
      h_columns_q <= h_columns_q + 7'd1;
    end
  end

  // report the end of the packet
  logic finish;
  logic residual_bad;

  always_comb begin
    residual_bad = 1'b0;
    for (int i = 0; i < 8; i++) begin
      residual_bad = residual_bad | (&y_q[32*i+23 +: 8]);
    end
  end

  assign finish = (port_state == PORT_WAIT) && (write_state == WRITE_DONE) && !h_wr_valid_q && !ended_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_q <= 1'b0;
      packet_end_q <= 1'b0;
      input_status_q <= 2'(STATUS_OK);
    end else begin
      packet_end_q <= finish;
      if (batch_start) begin
        ended_q <= 1'b0;
      end else if (finish) begin
        ended_q <= 1'b1;
      end
      if (finish) begin
        if (config_bad_q) begin
          input_status_q <= 2'(STATUS_BAD_CONFIG);
        end else if (input_bad_q || residual_bad) begin
          input_status_q <= 2'(STATUS_BAD_INPUT);
        end else begin
          input_status_q <= 2'(STATUS_OK);
        end
      end
    end
  end

  // Take the result unit's pulse into a register at this end of the spine. The trailer leaves
  // only after the batch has ended, so the port then waits behind a measurement packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_sent_q <= 1'b0;
    end else begin
      result_sent_q <= result_sent;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n_async !== 1'b1 || rst_n !== 1'b1) result_sent_q |-> port_state == PORT_WAIT && ended_q && fifo_count == 2'd0)
    else $error("result packet sent while no measurement packet waits for it");

  // drive the outputs
  assign meas_ready = meas_ready_q;
  assign cfg_n = cfg_n_q;
  assign cfg_m = cfg_m_q;
  assign cfg_r = cfg_r_q;
  assign packet_end = packet_end_q;
  assign input_status = {2'b00, input_status_q};
  assign h_columns = h_columns_q;
  assign y_vec = y_q;
  assign h_wr_valid = h_wr_valid_q;
  assign h_wr_bank = h_wr_bank_q;
  assign h_wr_addr = h_wr_addr_q;
  assign h_wr_data = h_wr_data_q;

endmodule
