// Covariance access port

module ekf_covport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cov_req_valid,
  input  logic        cov_req_write,
  input  logic [10:0] cov_req_addr,
  input  logic [63:0] cov_req_data,
  output logic        cov_req_ready,
  output logic        cov_rsp_valid,
  output logic [63:0] cov_rsp_data,
  input  logic        cov_rsp_ready,
  input  logic        allow,
  output logic        busy,
  output logic        p_req_valid,
  input  logic        p_req_ready,
  output logic        p_req_write,
  output logic [2:0]  p_req_bank,
  output logic [7:0]  p_req_addr,
  output logic [63:0] p_req_data,
  input  logic        p_rsp_valid,
  input  logic [63:0] p_rsp_data
);

  logic        cov_req_ready_q;
  logic        bank_pending_q;
  logic        read_waiting_q;
  logic        cov_rsp_valid_q;
  logic [63:0] cov_rsp_data_q;
  logic        request_write_q;
  logic [10:0] request_addr_q;
  logic [63:0] request_data_q;

  // Addresses 2024 to 2047 lie past the last tile of the largest n. They never reach a bank:
  // a read answers 0 and a write is dropped.
  logic accept;
  logic beyond_store;
  logic bank_done;
  logic response_done;

  assign accept = cov_req_valid && cov_req_ready_q;
  assign beyond_store = (&cov_req_addr[10:5]) && (cov_req_addr[4] || cov_req_addr[3]);
  assign bank_done = bank_pending_q && p_req_ready;
  assign response_done = cov_rsp_valid_q && cov_rsp_ready;

  // Track one request at a time. The ready register is high in reset, where the port gate
  // masks it, so the first edge out of reset can take a request.
  logic bank_pending_next;
  logic read_waiting_next;
  logic cov_rsp_valid_next;

  always_comb begin
    bank_pending_next = bank_pending_q;
    read_waiting_next = read_waiting_q;
    cov_rsp_valid_next = cov_rsp_valid_q;
    if (accept && !beyond_store) begin
      bank_pending_next = 1'b1;
    end
    if (accept && beyond_store && !cov_req_write) begin
      cov_rsp_valid_next = 1'b1;
    end
    if (bank_done) begin
      bank_pending_next = 1'b0;
      read_waiting_next = !request_write_q;
    end
    if (read_waiting_q && p_rsp_valid) begin
      read_waiting_next = 1'b0;
      cov_rsp_valid_next = 1'b1;
    end
    if (response_done) begin
      cov_rsp_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_req_ready_q <= 1'b1;
      bank_pending_q <= 1'b0;
      read_waiting_q <= 1'b0;
      cov_rsp_valid_q <= 1'b0;
    end else begin
      cov_req_ready_q <= allow && !bank_pending_next && !read_waiting_next && !cov_rsp_valid_next;
      bank_pending_q <= bank_pending_next;
      read_waiting_q <= read_waiting_next;
      cov_rsp_valid_q <= cov_rsp_valid_next;
    end
  end

  // capture the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_q <= 1'b0;
    end else if (accept) begin
      request_write_q <= cov_req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_addr_q <= cov_req_addr;
      request_data_q <= cov_req_data;
    end
  end

  // capture the response
  always_ff @(posedge clk) begin
    if (accept && beyond_store) begin
      cov_rsp_data_q <= '0;
    end else if (read_waiting_q && p_rsp_valid) begin
      cov_rsp_data_q <= p_rsp_data;
    end
  end

  // check that read data comes only for a read in flight
  assert property (@(posedge clk) disable iff (!rst_n) p_rsp_valid |-> read_waiting_q)
    else $error("p_rsp_valid without a read in flight");

  // drive the outputs
  assign cov_req_ready = cov_req_ready_q;
  assign cov_rsp_valid = cov_rsp_valid_q;
  assign cov_rsp_data = cov_rsp_data_q;
  assign busy = bank_pending_q || read_waiting_q;
  assign p_req_valid = bank_pending_q;
  assign p_req_write = request_write_q;
  assign p_req_bank = request_addr_q[5:3];
  assign p_req_addr = {request_addr_q[10:6], request_addr_q[2:0]};
  assign p_req_data = request_data_q;

endmodule
