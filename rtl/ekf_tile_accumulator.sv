// Tile accumulator

module ekf_tile_accumulator #(
  parameter int LANES = ekf_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       write_valid,
  input  logic [4:0]             write_group,
  input  logic [LANES-1:0][31:0] results,
  output logic [17:0][31:0]      elements
);

  // Element e belongs to lane e mod LANES and is written when that lane's result for its
  // group leaves the multiply-add. Each element has its own clock gate instead of a hold mux.
  for (genvar element = 0; element < 18; element++) begin : g_element
    logic        element_clock;
    logic [31:0] value;

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid[element % LANES] && write_group == 5'(element / LANES)),
      .test_enable (scan_en),
      .gclk        (element_clock)
    );

    always_ff @(posedge element_clock) begin
      value <= results[element % LANES];
    end

    assign elements[element] = value;
  end

endmodule
