// Leading zero counter

module ekf_lzc #(
  parameter int WIDTH = 77,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // Pad with ones below the value, so a zero value counts exactly WIDTH.
  logic [PADDED-1:0] padded;

  if (PADDED > WIDTH) begin : g_pad
    assign padded = {value, {(PADDED - WIDTH){1'b1}}};
  end
  else begin : g_exact
    assign padded = value;
  end

  // merge halves from the leaves up
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0] found;
    logic [LEVELS-1:0] zeros [NODES];

    if (level == 0) begin : g_leaf
      assign found = padded;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign zeros[node] = '0;
      end
    end
    else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic upper_found;

        assign upper_found = g_level[level-1].found[2*node+1];
        assign found[node] = upper_found | g_level[level-1].found[2*node];
        assign zeros[node] = upper_found ? g_level[level-1].zeros[2*node+1] : (g_level[level-1].zeros[2*node] | LEVELS'(1 << (level - 1)));
      end
    end
  end

  assign count = COUNT_WIDTH'(g_level[LEVELS].zeros[0]);

endmodule
