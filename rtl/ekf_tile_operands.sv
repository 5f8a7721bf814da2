// Tile operand buffers

module ekf_tile_operands (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load_bus,
  input  logic              load_p,
  input  logic [1:0]        op,
  input  logic [19:0]       arg,
  input  logic              transpose,
  input  logic [255:0]      bus_data,
  input  logic [63:0]       xbar_data,
  input  logic              swap_a,
  input  logic              swap_b,
  input  logic              swap_p,
  output logic [7:0][31:0]  a_compute,
  output logic [7:0][31:0]  b_compute,
  output logic [15:0][31:0] p_compute
);

  logic              p_mode;
  logic [3:0]        lane_named;
  logic [3:0]        lane_enable;
  logic [3:0][2:0]   lane_code;
  logic [3:0][63:0]  lane_data;
  logic [2:0]        xbar_slot;
  logic [2:0]        valid_rows;
  logic [2:0]        valid_columns;
  logic [7:0][31:0]  a_load;
  logic [7:0][31:0]  b_load;
  logic [15:0][31:0] p_load;
  logic              a_compute_clock;
  logic              b_compute_clock;
  logic              p_compute_clock;

  // split the load command
  assign p_mode = arg[ekf_pkg::LOAD_P_MODE];
  assign xbar_slot = arg[ekf_pkg::LOADP_SLOT_LSB +: 3];
  assign valid_rows = arg[ekf_pkg::LOADP_ROWS_LSB +: 3];
  assign valid_columns = arg[ekf_pkg::LOADP_COLS_LSB +: 3];

  // Data selects use the command fields alone, and only the clock enables wait for the full
  // decode.
  for (genvar lane = 0; lane < 4; lane++) begin : g_bus_lane
    assign lane_named[lane] = arg[4 * lane + 3];
    assign lane_enable[lane] = load_bus && lane_named[lane];
    assign lane_code[lane] = arg[4 * lane +: 3];
    assign lane_data[lane] = bus_data[64 * lane +: 64];
  end

  // A and B slots from the bus
  for (genvar slot = 0; slot < 4; slot++) begin : g_row_slot
    logic        a_hit;
    logic        b_hit;
    logic [63:0] a_word;
    logic [63:0] b_word;
    logic [63:0] a_next;
    logic [63:0] b_next;
    logic        a_clock;
    logic        b_clock;
    logic [63:0] a_slot;
    logic [63:0] b_slot;

    // pick the lane that names this slot
    always_comb begin
      a_hit = 1'b0;
      b_hit = 1'b0;
      a_word = '0;
      b_word = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_named[lane] && lane_code[lane] == 3'(slot)) begin
          a_hit |= lane_enable[lane] && !p_mode;
          a_word |= lane_data[lane];
        end
        if (lane_named[lane] && lane_code[lane] == 3'(slot + 4)) begin
          b_hit |= lane_enable[lane] && !p_mode;
          b_word |= lane_data[lane];
        end
      end
    end

    // A swap exchanges the two sides, so the load side takes the old compute side. Only a
    // STEP (operation 3) swaps and only a LOAD_BUS (operation 1) loads these slots.
    assign a_next = op[1] ? {a_compute[2 * slot + 1], a_compute[2 * slot]} : a_word;
    assign b_next = op[1] ? {b_compute[2 * slot + 1], b_compute[2 * slot]} : b_word;

    ekf_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_hit || swap_a),
      .test_enable (scan_en),
      .gclk        (a_clock)
    );

    ekf_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_hit || swap_b),
      .test_enable (scan_en),
      .gclk        (b_clock)
    );

    always_ff @(posedge a_clock) begin
      a_slot <= a_next;
    end

    always_ff @(posedge b_clock) begin
      b_slot <= b_next;
    end

    assign {a_load[2 * slot + 1], a_load[2 * slot]} = a_slot;
    assign {b_load[2 * slot + 1], b_load[2 * slot]} = b_slot;
  end

  // P elements from the bus or the crossbar
  for (genvar element = 0; element < 16; element++) begin : g_p_element
    localparam int ROW = element / 4;
    localparam int COLUMN = element % 4;
    logic        bus_hit;
    logic [31:0] bus_value;
    logic        direct_hit;
    logic        transposed_hit;
    logic        masked;
    logic [31:0] xbar_value;
    logic [31:0] load_value;
    logic [31:0] element_next;
    logic        element_clock;
    logic [31:0] element_value;

    // bus lanes in P mode carry whole P slots
    always_comb begin
      bus_hit = 1'b0;
      bus_value = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_named[lane] && lane_code[lane] == 3'(element / 2)) begin
          bus_hit |= lane_enable[lane] && p_mode;
          bus_value |= lane_data[lane][32 * (element % 2) +: 32];
        end
      end
    end

    // A transposed word (stored row r, columns c and c+1) lands in column r of rows c and c+1.
    assign direct_hit = load_p && !transpose && xbar_slot == 3'(element / 2);
    assign transposed_hit = load_p && transpose && xbar_slot == 3'(2 * COLUMN + ROW / 2);
    assign masked = valid_rows <= 3'(ROW) || valid_columns <= 3'(COLUMN);

    always_comb begin
      if (transpose) begin
        xbar_value = xbar_data[32 * (ROW % 2) +: 32];
      end else begin
        xbar_value = xbar_data[32 * (element % 2) +: 32];
      end
      if (masked) begin
        xbar_value = '0;
      end
    end

    // operation 1 loads from the bus, 2 from the crossbar, 3 swaps
    assign load_value = op[1] ? xbar_value : bus_value;
    assign element_next = (op[1] && op[0]) ? p_compute[element] : load_value;

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_hit || direct_hit || transposed_hit || swap_p),
      .test_enable (scan_en),
      .gclk        (element_clock)
    );

    always_ff @(posedge element_clock) begin
      element_value <= element_next;
    end

    assign p_load[element] = element_value;
  end

  // compute sides
  ekf_clock_gate u_a_compute_gate (
    .clk         (clk),
    .enable      (swap_a),
    .test_enable (scan_en),
    .gclk        (a_compute_clock)
  );

  ekf_clock_gate u_b_compute_gate (
    .clk         (clk),
    .enable      (swap_b),
    .test_enable (scan_en),
    .gclk        (b_compute_clock)
  );

  ekf_clock_gate u_p_compute_gate (
    .clk         (clk),
    .enable      (swap_p),
    .test_enable (scan_en),
    .gclk        (p_compute_clock)
  );

  always_ff @(posedge a_compute_clock) begin
    a_compute <= a_load;
  end

  always_ff @(posedge b_compute_clock) begin
    b_compute <= b_load;
  end

  always_ff @(posedge p_compute_clock) begin
    p_compute <= p_load;
  end

endmodule
