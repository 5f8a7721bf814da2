// Integrated clock gate simulation model

module ICGx3_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Capture the enable at the falling edge. The cell's latch is transparent while CLK is
  // low, which gives the same result for enables that change only after rising edges.
  always_ff @(negedge CLK) begin
    enable_latched <= ENA | SE;
  end

  // gate the clock
  assign GCLK = CLK & enable_latched;

endmodule
