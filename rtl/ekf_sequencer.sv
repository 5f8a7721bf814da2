// Batch sequencer

module ekf_sequencer
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // front end
  input  logic [6:0]        cfg_n,
  input  logic [3:0]        cfg_m,
  input  logic              batch_start,
  input  logic              packet_end,
  input  logic [3:0]        input_status,
  input  logic [6:0]        h_columns,
  output logic              batch_active,
  output logic              allow,

  // factor unit
  output logic              factor_start,
  input  logic              factor_done,
  input  logic              factor_bad_pivot,
  input  logic              factor_nonfinite,

  // result stream
  input  logic              result_idle,
  output logic              status_valid,
  output logic [3:0]        status_code,
  output logic [6:0]        status_n,
  output logic [3:0]        status_m,
  output logic [15:0]       batch_number,
  output logic              trailer_valid,
  output logic              trailer_nonfinite,

  // covariance port
  input  logic              cov_busy,

  // write-back
  input  logic [43:0]       hp_done,
  input  logic [43:0]       kt_done,
  input  logic [43:0]       d_done,
  input  logic [7:0]        drain_free,
  input  logic [7:0]        drain_free_next,
  input  logic [7:0]        drain_nearly_free,
  input  logic [11:0]       bank_reserve,
  input  logic [11:0]       drain_want,
  input  logic              writeback_idle,
  input  logic              gain_nonfinite,
  input  logic              p_nonfinite,
  output logic              writeback_clear,
  output logic [7:0]        drain_push,
  output drain_descriptor_t [7:0] drain_descriptor,

  // decisions and tile commands
  output seq_action_t       action,
  output logic [7:0]        cmd_valid,
  output logic [7:0][1:0]   cmd_op,
  output logic [7:0][CMD_ARG_W-1:0] cmd_arg
);

  localparam int COMMAND_DELAY = 5;

  // Batch state

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_PRODUCT,
    STATE_PRODUCT_END,
    STATE_ABANDON,
    STATE_FACTOR,
    STATE_GAIN,
    STATE_GAIN_END,
    STATE_UPDATE,
    STATE_UPDATE_END,
    STATE_ABANDON_UPDATE,
    STATE_ERROR,
    STATE_TRAILER,
    STATE_END
  } state_t;

  state_t      state;

  // Batch configuration, and the sizes derived from it once at the start of a batch

  logic [6:0] n_q;
  logic [3:0] m_q;
  logic [4:0] nb;
  logic [6:0] nc;
  logic [5:0] np;
  logic [2:0] rounds;
  logic       co_run;
  logic [6:0] tail_start;
  logic [7:0] tile_count;
  logic       config_ok;
  logic [4:0] nb_next;
  logic [5:0] np_next;
  logic [2:0] rounds_next;
  logic       co_run_next;

  // S jobs share the last HP round on tiles 4 to 7 when that round leaves them free. With
  // two rounds they would need pair 0 before its round ends, so they run after it instead.
  always_comb begin
    logic [7:0] blocks;
    blocks = ({1'b0, n_q} + 8'd3) >> 2;
    nb_next = blocks[4:0];
    np_next = {nb_next, 1'b0};
    rounds_next = 3'(({1'b0, np_next} + 7'd7) >> 3);
    co_run_next = rounds_next >= 3'd3 && np_next[2:0] != 3'd0 && np_next[2:0] <= 3'd4;
  end

  // Take the configuration on batch_start alone, which arrives late from across the spine,
  // since a batch starts only while the sequencer is idle. The job sizes follow from n_q in the
  // setup cycle, before any issuer starts.
  always_ff @(posedge clk) begin
    if (batch_start) begin
      n_q <= cfg_n;
      m_q <= cfg_m;
    end
    if (state == STATE_SETUP) begin
      nb <= nb_next;
      nc <= {nb_next, 2'b00};
      np <= np_next;
      rounds <= rounds_next;
      co_run <= co_run_next;
      tail_start <= co_run_next ? {rounds_next - 3'd1, 4'b0000} : 7'd0;
    end
  end

  assign config_ok = n_q >= 7'd1 && n_q <= 7'(N_MAX) && m_q >= 4'd1 && m_q <= 4'(M_MAX);

  logic        packet_seen;
  logic [3:0]  packet_status;
  logic [3:0]  error_code;
  logic [5:0]  settle;
  logic        product_start;
  logic        product_abort;
  logic        gain_start;
  logic        update_start;
  logic        update_abort;
  logic        update_permit;
  logic        product_running;
  logic        gain_running;
  logic        update_running;
  logic        engines_quiet;

  assign engines_quiet = settle == 6'd0 && writeback_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      batch_active <= 1'b0;
      batch_number <= '0;
      packet_seen <= 1'b0;
      settle <= '0;
      product_start <= 1'b0;
      product_abort <= 1'b0;
      gain_start <= 1'b0;
      update_start <= 1'b0;
      update_abort <= 1'b0;
      update_permit <= 1'b0;
      factor_start <= 1'b0;
      status_valid <= 1'b0;
      trailer_valid <= 1'b0;
      writeback_clear <= 1'b0;
    end else begin
      update_abort <= 1'b0;
      product_start <= 1'b0;
      product_abort <= 1'b0;
      gain_start <= 1'b0;
      update_start <= 1'b0;
      factor_start <= 1'b0;
      status_valid <= 1'b0;
      trailer_valid <= 1'b0;
      writeback_clear <= 1'b0;
      if (settle != 6'd0) begin
        settle <= settle - 6'd1;
      end

      // note the end of the measurement packet
      if (packet_end && state != STATE_IDLE) begin
        packet_seen <= 1'b1;
        packet_status <= input_status;
      end

      case (state)
        STATE_IDLE: begin
          if (batch_start) begin
            batch_active <= 1'b1;
            packet_seen <= 1'b0;
            writeback_clear <= 1'b1;
            state <= STATE_SETUP;
          end
        end

        STATE_SETUP: begin
          tile_count <= triangle(nb_next);
          if (config_ok) begin
            product_start <= 1'b1;
            state <= STATE_PRODUCT;
          end else begin
            state <= STATE_PRODUCT_END;
          end
        end

        // steps 1 and 2, abandoned when the packet turns out bad
        STATE_PRODUCT: begin
          if (packet_end && input_status != STATUS_OK) begin
            // let the steps already on their way finish before the batch ends
            product_abort <= 1'b1;
            settle <= 6'd48;
            state <= STATE_ABANDON;
          end else if (!product_running && !product_start) begin
            settle <= 6'd3;
            state <= STATE_PRODUCT_END;
          end
        end

        STATE_PRODUCT_END: begin
          if (packet_seen && engines_quiet) begin
            if (!config_ok) begin
              error_code <= STATUS_BAD_CONFIG;
              state <= STATE_ERROR;
            end else if (packet_status != STATUS_OK) begin
              error_code <= packet_status;
              state <= STATE_ERROR;
            end else begin
              factor_start <= 1'b1;
              state <= STATE_FACTOR;
            end
          end
        end

        STATE_ABANDON: begin
          if (packet_seen && engines_quiet) begin
            error_code <= packet_status;
            state <= STATE_ERROR;
          end
        end

        // step 3
        STATE_FACTOR: begin
          if (factor_done) begin
            if (factor_bad_pivot) begin
              error_code <= STATUS_BAD_PIVOT;
              state <= STATE_ERROR;
            end else if (factor_nonfinite) begin
              error_code <= STATUS_NONFINITE;
              state <= STATE_ERROR;
            end else begin
              gain_start <= 1'b1;
              state <= STATE_GAIN;
            end
          end
        end

        // steps 4 to 6
        STATE_GAIN: begin
          if (!gain_running && !gain_start) begin
            update_start <= 1'b1;
            update_permit <= 1'b0;
            settle <= 6'd3;
            state <= STATE_GAIN_END;
          end
        end

        // step 7 loads its P tiles while the last gain drains land; its first P-writing step
        // waits for the status
        STATE_GAIN_END: begin
          if (engines_quiet) begin
            if (gain_nonfinite) begin
              update_abort <= 1'b1;
              error_code <= STATUS_NONFINITE;
              settle <= 6'd48;
              state <= STATE_ABANDON_UPDATE;
            end else begin
              status_valid <= 1'b1;
              status_code <= STATUS_OK;
              update_permit <= 1'b1;
              state <= STATE_UPDATE;
            end
          end
        end

        STATE_ABANDON_UPDATE: begin
          if (engines_quiet) begin
            state <= STATE_ERROR;
          end
        end

        // step 7
        STATE_UPDATE: begin
          if (!update_running && !update_start) begin
            settle <= 6'd3;
            state <= STATE_UPDATE_END;
          end
        end

        STATE_UPDATE_END: begin
          if (engines_quiet) begin
            trailer_valid <= 1'b1;
            trailer_nonfinite <= p_nonfinite;
            state <= STATE_END;
          end
        end

        STATE_ERROR: begin
          status_valid <= 1'b1;
          status_code <= error_code;
          state <= STATE_TRAILER;
        end

        STATE_TRAILER: begin
          trailer_valid <= 1'b1;
          trailer_nonfinite <= 1'b0;
          state <= STATE_END;
        end

        STATE_END: begin
          batch_active <= 1'b0;
          batch_number <= batch_number + 16'd1;
          update_permit <= 1'b0;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // batch_start comes a cycle after the header's accept edge, so it closes the port too
  assign allow = !batch_active && !batch_start;
  assign status_n = n_q;
  assign status_m = m_q;

  // Job issuers

  seq_action_t       product_action;
  seq_action_t       gain_action;
  seq_action_t       update_action;
  logic [7:0]        product_push;
  logic [7:0]        gain_push;
  logic [7:0]        update_push;
  drain_descriptor_t [7:0] product_descriptor;
  drain_descriptor_t [7:0] gain_descriptor;
  drain_descriptor_t [7:0] update_descriptor;

  ekf_sequencer_product u_product (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (product_start),
    .abort       (product_abort),
    .n           (n_q),
    .nb          (nb),
    .nc          (nc),
    .np          (np),
    .rounds      (rounds),
    .co_run      (co_run),
    .tail_start  (tail_start),
    .h_columns   (h_columns),
    .hp_done     (hp_done),
    .drain_free_next (drain_free_next),
    .cov_busy    (cov_busy),
    .action      (product_action),
    .drain_push  (product_push),
    .drain_descriptor  (product_descriptor),
    .running     (product_running)
  );

  // A gain job's last step may go while two or three words of the tile's previous drain
  // are left; the write-back reserves their banks so they land before the next copy.
  ekf_sequencer_gain u_gain (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (gain_start),
    .np           (np),
    .kt_done      (kt_done),
    .drain_free   (drain_nearly_free),
    .bank_reserve (bank_reserve),
    .drain_want   (drain_want),
    .action       (gain_action),
    .drain_push   (gain_push),
    .drain_descriptor   (gain_descriptor),
    .running      (gain_running)
  );

  ekf_sequencer_update u_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (update_start),
    .abort       (update_abort),
    .permit      (update_permit),
    .n           (n_q),
    .tile_count  (tile_count),
    .drain_free  (drain_free),
    .kt_done     (kt_done),
    .d_done      (d_done),
    .action      (update_action),
    .drain_push  (update_push),
    .drain_descriptor  (update_descriptor),
    .running     (update_running)
  );

  // Register the decision of the active issuer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action <= '0;
      drain_push <= '0;
    end else begin
      action <= product_action | gain_action | update_action;
      drain_push <= product_push | gain_push | update_push;
    end
    drain_descriptor <= product_descriptor | gain_descriptor | update_descriptor;
  end

  // Commands reach the tile ports with the data of their bank reads
  logic [COMMAND_DELAY-1:0][7:0] valid_pipe;
  logic [COMMAND_DELAY-1:0][7:0][1:0] op_pipe;
  logic [COMMAND_DELAY-1:0][7:0][CMD_ARG_W-1:0] arg_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0] <= action.command_valid;
      for (int s = 1; s < COMMAND_DELAY; s++) begin
        valid_pipe[s] <= valid_pipe[s - 1];
      end
    end
    op_pipe[0] <= action.command_op;
    arg_pipe[0] <= action.command_arg;
    for (int s = 1; s < COMMAND_DELAY; s++) begin
      op_pipe[s] <= op_pipe[s - 1];
      arg_pipe[s] <= arg_pipe[s - 1];
    end
  end

  // A header is taken only while no batch runs
  assert property (@(posedge clk) disable iff (!rst_n) batch_start |-> state == STATE_IDLE);

  // The front end takes a packet only once the previous result packet has left, so the result
  // unit is idle, and the spare words of the H/K banks are free, when a batch starts step 4 or
  // reports an error.
  assert property (@(posedge clk) disable iff (!rst_n) (gain_start || state == STATE_ERROR) |-> result_idle)
    else $error("a batch reached step 4 or its error status while a result packet was still out");

  assign cmd_valid = valid_pipe[COMMAND_DELAY - 1];
  assign cmd_op = op_pipe[COMMAND_DELAY - 1];
  assign cmd_arg = arg_pipe[COMMAND_DELAY - 1];

endmodule
