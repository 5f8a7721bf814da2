// SRAM bank port arbiter

module ekf_bank_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_ahead,
  input  logic [7:0]       read_ahead_address,
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,
  input  logic [2:0]       aux_valid,
  input  logic [2:0]       aux_write,
  input  logic [2:0][7:0]  aux_address,
  input  logic [2:0][63:0] aux_data,
  output logic [2:0]       aux_ready,
  output logic [2:0]       aux_read_done,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_address,
  output logic [63:0]      sram_wdata
);

  // Sequencer reads arrive two cycles ahead so that the grant unit sees them
  logic [1:0]      read_pipe;
  logic [1:0][7:0] address_pipe;
  logic            read_now;
  logic [7:0]      read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], read_ahead};
    end
    address_pipe <= {address_pipe[0], read_ahead_address};
  end

  assign read_now = read_pipe[1];
  assign read_address = address_pipe[1];

  // Sequencer read, then write-back, then the others in port order
  always_comb begin
    logic taken;
    taken = read_now || write_enable;
    for (int a = 0; a < 3; a++) begin
      aux_ready[a] = !taken;
      taken = taken || aux_valid[a];
    end
  end

  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_address = '0;
    sram_wdata = '0;
    if (read_now) begin
      sram_ce = 1'b1;
      sram_address = read_address;
    end else if (write_enable) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_address = write_address;
      sram_wdata = write_data;
    end else begin
      for (int a = 2; a >= 0; a--) begin
        if (aux_valid[a] && aux_ready[a]) begin
          sram_ce = 1'b1;
          sram_we = aux_write[a];
          sram_address = aux_address[a];
          sram_wdata = aux_data[a];
        end
      end
    end
  end

  // Mark reads of the other ports for their response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux_read_done <= '0;
    end else begin
      aux_read_done <= aux_valid & aux_ready & ~aux_write;
    end
  end

  // A granted write never meets a sequencer read
  assert property (@(posedge clk) disable iff (!rst_n) !(read_now && write_enable));

endmodule
