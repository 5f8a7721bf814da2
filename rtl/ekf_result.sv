// Result packet stream

module ekf_result
  import ekf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_first,
  input  logic        res_ready,
  input  logic        status_valid,
  input  logic [3:0]  status_code,
  input  logic [6:0]  status_n,
  input  logic [3:0]  status_m,
  input  logic [15:0] batch_number,
  output logic        dx_rd_valid,
  input  logic        dx_rd_ready,
  output logic        dx_rd_bank,
  output logic [7:0]  dx_rd_addr,
  input  logic        dx_rd_data_valid,
  input  logic [63:0] dx_rd_data,
  input  logic        trailer_valid,
  input  logic        trailer_nonfinite,
  output logic        idle,
  output logic        sent
);

  localparam int BUFFER_DEPTH = 2;

  typedef enum logic [1:0] {
    RESULT_IDLE,
    RESULT_DX,
    RESULT_TRAILER_WAIT,
    RESULT_TRAILER
  } result_state_t;

  result_state_t result_state;
  logic [15:0]   batch_q;
  logic          status_ok_q;
  logic          odd_n_q;
  logic [5:0]    word_total_q;
  logic [5:0]    request_count_q;
  logic [5:0]    sent_count_q;
  logic [1:0]    reserved_q;
  logic          trailer_pending_q;
  logic          trailer_nonfinite_q;
  logic          res_valid_q;
  logic [63:0]   res_data_q;
  logic          res_first_q;
  logic          spare_valid_q;
  logic [63:0]   spare_data_q;
  logic          spare_first_q;
  logic          sent_q;
  logic          dx_rd_valid_q;
  logic          dx_rd_bank_q;
  logic [4:0]    dx_rd_offset_q;

  logic [63:0]   buffer_data [0:BUFFER_DEPTH-1];
  logic          buffer_write_pointer;
  logic          buffer_read_pointer;
  logic [1:0]    buffer_count;

  // count dx words, none outside n = 1 to 88
  logic       n_in_range;
  logic [5:0] word_total;

  assign n_in_range = (status_n != 7'd0) && (status_n <= 7'(N_MAX));
  assign word_total = n_in_range ? 6'((status_n + 7'd1) >> 1) : 6'd0;

  // Decide what the output stage takes. The packet logic sees only the spare register, never
  // res_ready, and it loads a word only while the spare is empty.
  logic output_free;
  logic status_load;
  logic dx_load;
  logic trailer_load;
  logic last_dx;
  logic pop;

  assign output_free = !spare_valid_q;
  assign status_load = (result_state == RESULT_IDLE) && status_valid;
  assign dx_load = (result_state == RESULT_DX) && output_free && (!status_ok_q || (buffer_count != 2'd0));
  assign trailer_load = (result_state == RESULT_TRAILER_WAIT) && output_free && trailer_pending_q;
  assign last_dx = sent_count_q == word_total_q - 6'd1;
  assign pop = dx_load && status_ok_q;

  // format the words
  logic [63:0] status_word;
  logic [63:0] dx_word;
  logic [63:0] trailer_word;
  logic [63:0] next_word;
  logic        push;

  assign status_word = {RES_STATUS_TAG, 12'd0, batch_number, 9'd0, status_n, 4'd0, status_m, 4'd0, status_code};
  assign trailer_word = {RES_TRAILER_TAG, 12'd0, batch_q, 31'd0, trailer_nonfinite_q};

  // Send the high half of the last word of an odd n as +0, and every word of an error batch
  // as zeros without reading the banks.
  always_comb begin
    dx_word = '0;
    if (status_ok_q) begin
      dx_word[31:0] = buffer_data[buffer_read_pointer][31:0];
      if (!(last_dx && odd_n_q)) begin
        dx_word[63:32] = buffer_data[buffer_read_pointer][63:32];
      end
    end
  end

  // step through the packet
  logic trailer_taken;

  assign trailer_taken = (result_state == RESULT_TRAILER) && res_valid_q && res_ready && !spare_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_state <= RESULT_IDLE;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (status_valid) begin
            result_state <= (word_total == 6'd0) ? RESULT_TRAILER_WAIT : RESULT_DX;
          end
        end
        RESULT_DX: begin
          if (dx_load && last_dx) begin
            result_state <= RESULT_TRAILER_WAIT;
          end
        end
        RESULT_TRAILER_WAIT: begin
          if (trailer_load) begin
            result_state <= RESULT_TRAILER;
          end
        end
        RESULT_TRAILER: begin
          if (trailer_taken) begin
            result_state <= RESULT_IDLE;
          end
        end
        default: begin
          result_state <= RESULT_IDLE;
        end
      endcase
    end
  end

  // keep the batch fields
  always_ff @(posedge clk) begin
    if (status_load) begin
      batch_q <= batch_number;
      status_ok_q <= status_code == STATUS_OK;
      odd_n_q <= status_n[0];
      word_total_q <= word_total;
    end
  end

  // Keep the trailer flag until the dx words are out, so a trailer that comes with the status
  // word (error batch) is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_pending_q <= 1'b0;
      trailer_nonfinite_q <= 1'b0;
    end else if (trailer_valid) begin
      trailer_pending_q <= 1'b1;
      trailer_nonfinite_q <= trailer_nonfinite;
    end else if (trailer_load) begin
      trailer_pending_q <= 1'b0;
    end
  end

  // pick the word of this cycle
  assign push = status_load || dx_load || trailer_load;

  always_comb begin
    if (status_load) begin
      next_word = status_word;
    end else if (dx_load) begin
      next_word = dx_word;
    end else begin
      next_word = trailer_word;
    end
  end

  // The output register takes the spare word or the new one whenever it is free or taken.
  // A new word that finds it full waits in the spare register, so res_ready only steers
  // one select into each of these registers.
  logic port_free;

  assign port_free = !res_valid_q || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      res_valid_q <= !port_free || spare_valid_q || push;
      spare_valid_q <= !port_free && (spare_valid_q || push);
    end
  end

  // the status word is the packet's first
  always_ff @(posedge clk) begin
    if (port_free) begin
      res_data_q <= spare_valid_q ? spare_data_q : next_word;
      res_first_q <= spare_valid_q ? spare_first_q : status_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_data_q <= next_word;
      spare_first_q <= status_load;
    end
  end

  // tell the front end that the trailer has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= trailer_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count_q <= '0;
    end else if (status_load) begin
      sent_count_q <= '0;
    end else if (dx_load) begin
      sent_count_q <= sent_count_q + 6'd1;
    end
  end

  // Request a dx word only when the buffer has a place for it, so a stalled result stream
  // never holds a bank port.
  logic request_load;

  assign request_load = (result_state == RESULT_DX) && status_ok_q && (request_count_q != word_total_q) && (reserved_q != 2'(BUFFER_DEPTH)) && (!dx_rd_valid_q || dx_rd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dx_rd_valid_q <= 1'b0;
      request_count_q <= '0;
      reserved_q <= '0;
    end else begin
      if (request_load) begin
        dx_rd_valid_q <= 1'b1;
      end else if (dx_rd_ready) begin
        dx_rd_valid_q <= 1'b0;
      end
      if (status_load) begin
        request_count_q <= '0;
      end else if (request_load) begin
        request_count_q <= request_count_q + 6'd1;
      end
      reserved_q <= reserved_q + 2'(request_load) - 2'(pop);
    end
  end

  // address pair p in bank p mod 2 at 192 + p div 2
  always_ff @(posedge clk) begin
    if (request_load) begin
      dx_rd_bank_q <= request_count_q[0];
      dx_rd_offset_q <= request_count_q[5:1];
    end
  end

  // buffer the read data
  always_ff @(posedge clk) begin
    if (dx_rd_data_valid) begin
      buffer_data[buffer_write_pointer] <= dx_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (dx_rd_data_valid) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (pop) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
      buffer_count <= buffer_count + 2'(dx_rd_data_valid) - 2'(pop);
    end
  end

  // A status comes only while idle, since the front end takes the next packet only after the
  // previous trailer has been taken.
  assert property (@(posedge clk) disable iff (rst_n_async !== 1'b1 || rst_n !== 1'b1) status_valid |-> result_state == RESULT_IDLE)
    else $error("status_valid while a result packet is in progress");

  // drive the outputs
  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign res_first = res_first_q;
  assign dx_rd_valid = dx_rd_valid_q;
  assign dx_rd_bank = dx_rd_bank_q;
  assign dx_rd_addr = 8'd192 + 8'(dx_rd_offset_q);
  assign idle = result_state == RESULT_IDLE;
  assign sent = sent_q;

endmodule
