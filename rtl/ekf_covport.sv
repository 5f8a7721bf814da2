// Covariance access port

module ekf_covport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        cov_req_valid,
  input  logic        cov_req_write,
  input  logic [10:0] cov_req_addr,
  input  logic [63:0] cov_req_data,
  output logic        cov_req_ready,
  output logic        cov_rsp_valid,
  output logic [63:0] cov_rsp_data,
  input  logic        cov_rsp_ready,
  input  logic        allow,
  input  logic        batch_start_next,
  output logic        busy,
  output logic        claimed,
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
  logic        cov_req_ready_port_q;
  logic        taken_q;
  logic        bank_pending_q;
  logic        read_waiting_q;
  logic        cov_rsp_valid_q;
  logic [63:0] cov_rsp_data_q;
  logic        claimed_q;
  logic        request_write_q;
  logic [10:0] request_addr_q;
  logic [63:0] request_data_q;

  // Take the request into registers at the port and decode it a cycle later. The ready register
  // already holds allow for its own cycle: allow can only fall through batch_start, which the
  // front end gives a cycle ahead as batch_start_next.
  logic accept;

  assign accept = cov_req_valid && cov_req_ready_q;

  // Decode a write to 2047 at the port instead, because the front end must close to headers
  // in the cycle after it. Bit 0 claims P or releases it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_q <= 1'b0;
    end else if (accept && cov_req_write && (&cov_req_addr)) begin
      claimed_q <= cov_req_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= accept;
    end
  end

  // The fields load whenever the port is open, since no request is then outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_q <= 1'b0;
    end else if (cov_req_ready_q) begin
      request_write_q <= cov_req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cov_req_ready_q) begin
      request_addr_q <= cov_req_addr;
      request_data_q <= cov_req_data;
    end
  end

  // Addresses 2024 to 2047 lie past the last tile of the largest n. They never reach a bank:
  // a read answers 0, and a write is dropped or, at 2047, taken by the claim above.
  logic beyond_store;
  logic bank_done;
  logic read_done;

  assign beyond_store = (&request_addr_q[10:5]) && (request_addr_q[4] || request_addr_q[3]);
  assign bank_done = bank_pending_q && p_req_ready;
  assign read_done = read_waiting_q && p_rsp_valid;

  // Track one request at a time. The ready register is high in reset, where the port gate
  // masks it, so the first edge out of reset can take a request. It stays low for a cycle after
  // a response is taken, which keeps cov_rsp_ready off its input.
  logic bank_pending_next;
  logic read_waiting_next;
  logic response_next;

  always_comb begin
    bank_pending_next = bank_pending_q;
    read_waiting_next = read_waiting_q;
    response_next = 1'b0;
    if (taken_q && !beyond_store) begin
      bank_pending_next = 1'b1;
    end
    if (taken_q && beyond_store && !request_write_q) begin
      response_next = 1'b1;
    end
    if (bank_done) begin
      bank_pending_next = 1'b0;
      read_waiting_next = !request_write_q;
    end
    if (read_done) begin
      read_waiting_next = 1'b0;
      response_next = 1'b1;
    end
  end

  // Close for an open request, a waiting response or the next batch. A claim keeps the port open
  // into a batch, which then waits for the release before its first P access.
  logic ready_next;

  assign ready_next = (claimed_q || (allow && !batch_start_next)) && !accept && !bank_pending_next && !read_waiting_next && !response_next && !cov_rsp_valid_q;

  // Keep a copy of the ready register for the pin alone, away from the field enables' load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_req_ready_q <= 1'b1;
      cov_req_ready_port_q <= 1'b1;
      bank_pending_q <= 1'b0;
      read_waiting_q <= 1'b0;
      cov_rsp_valid_q <= 1'b0;
    end else begin
      cov_req_ready_q <= ready_next;
      cov_req_ready_port_q <= ready_next;
      bank_pending_q <= bank_pending_next;
      read_waiting_q <= read_waiting_next;
      cov_rsp_valid_q <= response_next || (cov_rsp_valid_q && !cov_rsp_ready);
    end
  end

  // capture the response
  always_ff @(posedge clk) begin
    if (taken_q) begin
      cov_rsp_data_q <= '0;
    end else if (read_done) begin
      cov_rsp_data_q <= p_rsp_data;
    end
  end

  // check that the port stays open into a batch only while P is claimed
  assert property (@(posedge clk) disable iff (rst_n_async !== 1'b1 || rst_n !== 1'b1) cov_req_ready_q |-> allow || claimed_q)
    else $error("cov_req_ready high while allow is low and P is free");

  // check that read data comes only for a read in flight
  assert property (@(posedge clk) disable iff (rst_n_async !== 1'b1 || rst_n !== 1'b1) p_rsp_valid |-> read_waiting_q)
    else $error("p_rsp_valid without a read in flight");

  // drive the outputs
  assign cov_req_ready = cov_req_ready_port_q;
  assign cov_rsp_valid = cov_rsp_valid_q;
  assign cov_rsp_data = cov_rsp_data_q;
  assign busy = (taken_q && !beyond_store) || bank_pending_q || read_waiting_q || claimed_q;
  assign claimed = claimed_q;
  assign p_req_valid = bank_pending_q;
  assign p_req_write = request_write_q;
  assign p_req_bank = request_addr_q[5:3];
  assign p_req_addr = {request_addr_q[10:6], request_addr_q[2:0]};
  assign p_req_data = request_data_q;

endmodule
