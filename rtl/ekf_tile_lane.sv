// Tile multiply-add lane

module ekf_tile_lane #(
  parameter int LANES = ekf_pkg::LANES,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              issue,
  input  logic              fma_enable,
  input  logic [(18 + LANES - 1) / LANES - 1:0] group_select,
  input  logic              second_half,
  input  logic [1:0]        shape,
  input  logic              first,
  input  logic              init_p,
  input  logic [1:0]        bsel,
  input  logic [1:0]        prow,
  input  logic              phalf,
  input  logic              par,
  input  logic              diag,
  input  logic              ypar,
  input  logic              bypass,
  input  logic [7:0][31:0]  a_operands,
  input  logic [7:0][31:0]  b_operands,
  input  logic [15:0][31:0] p_operands,
  input  logic [17:0][31:0] accumulator,
  output logic [31:0]       result
);

  localparam int GROUPS = (18 + LANES - 1) / LANES;

  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [31:0] c_next;
  logic [31:0] a_operand;
  logic [31:0] b_operand;
  logic [31:0] c_operand;
  logic        operand_clock;
  logic        fma_clock;
  logic [GROUPS-1:0][31:0] previous;

  // pick each group's running sum, bypassed at three lanes
  if (LANES > 2) begin : g_bypass
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign previous[g] = bypass ? result : accumulator[g * LANES + LANE];
    end
  end else begin : g_accumulator
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign previous[g] = accumulator[g * LANES + LANE];
    end
  end

  // Select the operands of this lane's element one cycle ahead, so the multiply-add
  // takes all three straight from registers.
  always_comb begin
    int          element;
    int          row;
    int          column;
    int          tile_row;
    int          tile_column;
    logic        second_pair;
    logic [31:0] column_a;
    logic [31:0] column_b;
    logic [31:0] joseph_a;
    logic [31:0] joseph_b;
    logic [7:0][31:0] joseph_source;
    logic [31:0] init_value;
    logic [31:0] addend;

    a_next = '0;
    b_next = '0;
    c_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      element = g * LANES + LANE;
      row = element / 2;
      column = element % 2;
      tile_row = (element / 4) % 4;
      tile_column = element % 4;

      // pick the column shape operands
      if (element < 16) begin
        column_a = a_operands[row % 8];
      end else begin
        column_a = b_operands[4 + 32'(ypar)];
      end
      case (bsel)
        ekf_pkg::BSEL_P: column_b = p_operands[4 * prow + 2 * 32'(phalf) + column];
        ekf_pkg::BSEL_PAR: column_b = b_operands[2 * column + 32'(par)];
        default: column_b = b_operands[column];
      endcase

      // Mirrored elements of a diagonal tile take their two products in the opposite order.
      // A diagonal tile has B equal to A, so its B operands are read from A.
      second_pair = second_half ^ (diag && tile_column > tile_row);
      joseph_source = diag ? a_operands : b_operands;
      if (second_pair) begin
        joseph_a = a_operands[4 + tile_row];
        joseph_b = joseph_source[tile_column];
      end else begin
        joseph_a = a_operands[tile_row];
        joseph_b = joseph_source[4 + tile_column];
      end
      joseph_a[31] = !joseph_a[31];

      // pick the addend
      if (init_p && element < 16) begin
        init_value = p_operands[element % 16];
      end else begin
        init_value = '0;
      end
      if (first && !second_half) begin
        addend = init_value;
      end else begin
        addend = previous[g];
      end

      if (group_select[g]) begin
        a_next |= (shape == ekf_pkg::SHAPE_JOS) ? joseph_a : column_a;
        b_next |= (shape == ekf_pkg::SHAPE_JOS) ? joseph_b : column_b;
        c_next |= addend;
      end
    end
  end

  // operand registers
  ekf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    a_operand <= a_next;
    b_operand <= b_next;
    c_operand <= c_next;
  end

  // The multiply-add pipeline is clocked only while it holds an issued operation.
  ekf_clock_gate u_fma_gate (
    .clk         (clk),
    .enable      (fma_enable),
    .test_enable (scan_en),
    .gclk        (fma_clock)
  );

  ekf_fma u_fma (
    .clk (fma_clock),
    .a   (a_operand),
    .b   (b_operand),
    .c   (c_operand),
    .y   (result)
  );

endmodule
