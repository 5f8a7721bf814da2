// Shiyan-EKF multiply-add tile

module ekf_tile #(
  parameter int LANES = ekf_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         xbar_valid,
  input  logic         xbar_transpose,
  input  logic [63:0]  xbar_data,
  input  logic         bcast_valid,
  input  logic [255:0] bcast_data,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [19:0]  cmd_arg,
  input  logic         cmd_stall,
  output logic         wb_valid,
  output logic [63:0]  wb_data,
  input  logic         wb_grant
);

  localparam int GROUPS_COL = (16 + LANES - 1) / LANES;
  localparam int GROUPS_COLX = (18 + LANES - 1) / LANES;

  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    $error("ekf_tile supports 1 to 3 lanes");
  end

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // Port registers

  logic         rst_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_op_q;
  logic [19:0]  cmd_arg_q;
  logic         stall_q;
  logic         xbar_valid_q;
  logic         xbar_transpose_q;
  logic [63:0]  xbar_data_q;
  logic         bcast_valid_q;
  logic [255:0] bcast_data_q;
  logic         grant_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    cmd_valid_q <= cmd_valid;
    cmd_op_q <= cmd_op;
    cmd_arg_q <= cmd_arg;
    stall_q <= cmd_stall;
    xbar_valid_q <= xbar_valid;
    xbar_transpose_q <= xbar_transpose;
    xbar_data_q <= xbar_data;
    bcast_valid_q <= bcast_valid;
    bcast_data_q <= bcast_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= wb_grant;
    end
  end

  // Command decode

  logic step_command;
  logic load_bus_command;
  logic load_p_command;
  logic swap_a;
  logic swap_b;
  logic swap_p;

  assign step_command = cmd_valid_q && cmd_op_q == ekf_pkg::OP_STEP;
  assign load_bus_command = cmd_valid_q && cmd_op_q == ekf_pkg::OP_LOAD_BUS && bcast_valid_q;
  assign load_p_command = cmd_valid_q && cmd_op_q == ekf_pkg::OP_LOAD_P && xbar_valid_q;
  assign swap_a = step_command && cmd_arg_q[ekf_pkg::STEP_SWAP_A];
  assign swap_b = step_command && cmd_arg_q[ekf_pkg::STEP_SWAP_B];
  assign swap_p = step_command && cmd_arg_q[ekf_pkg::STEP_SWAP_P];

  // Operand buffers

  logic [7:0][31:0]  a_compute;
  logic [7:0][31:0]  b_compute;
  logic [15:0][31:0] p_compute;

  ekf_tile_operands u_operands (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_bus  (load_bus_command),
    .load_p    (load_p_command),
    .op        (cmd_op_q),
    .arg       (cmd_arg_q),
    .transpose (xbar_transpose_q),
    .bus_data  (bcast_data_q),
    .xbar_data (xbar_data_q),
    .swap_a    (swap_a),
    .swap_b    (swap_b),
    .swap_p    (swap_p),
    .a_compute (a_compute),
    .b_compute (b_compute),
    .p_compute (p_compute)
  );

  // Step sequencing

  // The step registers take the command one cycle after the port register, and the stall
  // is delayed to match, so every issue cycle is seen one cycle late by the lanes.
  logic [1:0] step_shape;
  logic       step_first;
  logic       step_init;
  logic       step_last;
  logic [1:0] step_bsel;
  logic [1:0] step_prow;
  logic       step_phalf;
  logic       step_par;
  logic       step_diag;
  logic       step_ypar;
  logic       step_active;
  logic [4:0] group;
  logic [GROUPS_COLX-1:0] group_select;
  logic       second_half;
  logic       stall_d;
  logic       issue;
  logic [4:0] final_group;
  logic       group_done;
  logic       step_done;
  logic       last_issue;

  always_ff @(posedge clk) begin
    if (step_command) begin
      step_shape <= cmd_arg_q[ekf_pkg::STEP_SHAPE_LSB +: 2];
      step_first <= cmd_arg_q[ekf_pkg::STEP_FIRST];
      step_init <= cmd_arg_q[ekf_pkg::STEP_INIT_P];
      step_last <= cmd_arg_q[ekf_pkg::STEP_LAST];
      step_bsel <= cmd_arg_q[ekf_pkg::STEP_BSEL_LSB +: 2];
      step_prow <= cmd_arg_q[ekf_pkg::STEP_PROW_LSB +: 2];
      step_phalf <= cmd_arg_q[ekf_pkg::STEP_PHALF];
      step_par <= cmd_arg_q[ekf_pkg::STEP_PAR];
      step_diag <= cmd_arg_q[ekf_pkg::STEP_DIAG];
      step_ypar <= cmd_arg_q[ekf_pkg::STEP_YPAR];
    end
  end

  always_ff @(posedge clk) begin
    stall_d <= stall_q;
  end

  assign issue = step_active && !stall_d;
  assign final_group = (step_shape == ekf_pkg::SHAPE_COLX) ? 5'(GROUPS_COLX - 1) : 5'(GROUPS_COL - 1);
  assign group_done = group == final_group;
  assign step_done = group_done && (step_shape != ekf_pkg::SHAPE_JOS || second_half);
  assign last_issue = issue && step_done && step_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_active <= 1'b0;
    end else if (step_command) begin
      step_active <= 1'b1;
    end else if (issue && step_done) begin
      step_active <= 1'b0;
    end
  end

  // JOS runs the groups twice, first products then second products. The lanes select
  // their operands by a one-hot copy of the group.
  always_ff @(posedge clk) begin
    if (step_command) begin
      group <= 5'd0;
      group_select <= GROUPS_COLX'(1);
      second_half <= 1'b0;
    end else if (issue) begin
      if (group_done) begin
        group <= 5'd0;
        group_select <= GROUPS_COLX'(1);
        second_half <= 1'b1;
      end else begin
        group <= group + 5'd1;
        group_select <= group_select << 1;
      end
    end
  end

  // Issue tags

  // Stage k of the tags describes the operation that entered the lanes' operand registers
  // k cycles earlier. Its result leaves the multiply-add at stage 6.
  logic [LANES-1:0] lane_issue;
  logic [LANES-1:0] valid_stage [1:6];
  logic [4:0]       group_stage [1:6];
  logic [7:1]       last_stage;
  logic [7:1]       extended_stage;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_issue
    logic [4:0] element;

    assign element = 5'(LANES) * group + 5'(lane);
    assign lane_issue[lane] = issue && element < ((step_shape == ekf_pkg::SHAPE_COLX) ? 5'd18 : 5'd16);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int stage = 1; stage <= 6; stage++) begin
        valid_stage[stage] <= '0;
      end
      last_stage <= '0;
    end else begin
      valid_stage[1] <= lane_issue;
      for (int stage = 2; stage <= 6; stage++) begin
        valid_stage[stage] <= valid_stage[stage - 1];
      end
      last_stage <= {last_stage[6:1], last_issue};
    end
  end

  always_ff @(posedge clk) begin
    group_stage[1] <= group;
    for (int stage = 2; stage <= 6; stage++) begin
      group_stage[stage] <= group_stage[stage - 1];
    end
    extended_stage <= {extended_stage[6:1], step_shape == ekf_pkg::SHAPE_COLX};
  end

  // Lanes and accumulator

  logic [17:0][31:0]      accumulator;
  logic [LANES-1:0][31:0] results;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic fma_enable;
    logic bypass;

    assign fma_enable = valid_stage[1][lane] || valid_stage[2][lane] || valid_stage[3][lane]
                        || valid_stage[4][lane] || valid_stage[5][lane];

    // A revisit six cycles apart reads the result as it leaves the multiply-add, since the
    // accumulator takes it only at the end of that cycle. Only three lanes revisit that soon.
    if (LANES > 2) begin : g_bypass
      assign bypass = valid_stage[6][lane] && group_stage[6] == group;
    end else begin : g_no_bypass
      assign bypass = 1'b0;

      // Flag a same-cycle revisit, which this lane count has no bypass for
      assert property (@(posedge clk) disable iff (!rst_q || !rst_n) !(valid_stage[6][lane] && group_stage[6] == group))
        else $error("lane %0d revisits group %0d as its result leaves the multiply-add", lane, group);
    end

    ekf_tile_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .issue        (lane_issue[lane]),
      .fma_enable   (fma_enable),
      .group_select (group_select),
      .second_half  (second_half),
      .shape        (step_shape),
      .first        (step_first),
      .init_p       (step_init),
      .bsel         (step_bsel),
      .prow         (step_prow),
      .phalf        (step_phalf),
      .par          (step_par),
      .diag         (step_diag),
      .ypar         (step_ypar),
      .bypass       (bypass),
      .a_operands   (a_compute),
      .b_operands   (b_compute),
      .p_operands   (p_compute),
      .accumulator  (accumulator),
      .result       (results[lane])
    );
  end

  ekf_tile_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (valid_stage[6]),
    .write_group (group_stage[6]),
    .results     (results),
    .elements    (accumulator)
  );

  // Drain and write-back

  ekf_tile_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .copy          (last_stage[7]),
    .copy_extended (extended_stage[7]),
    .accumulator   (accumulator),
    .grant         (grant_q),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data)
  );

  // A drain copy never overwrites words not yet taken.
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) last_stage[7] |-> u_drain.free)
    else $error("drain copy while drain words are untaken");

  // Command rules

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) step_command |-> !step_active || (issue && step_done))
    else $error("STEP while the previous step still issues");

  for (genvar lane = 0; lane < 4; lane++) begin : g_slot_rule
    for (genvar other = lane + 1; other < 4; other++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
                       load_bus_command && cmd_arg_q[4 * lane + 3] && cmd_arg_q[4 * other + 3]
                       |-> cmd_arg_q[4 * lane +: 3] != cmd_arg_q[4 * other +: 3])
        else $error("LOAD_BUS lanes %0d and %0d name the same slot", lane, other);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) cmd_valid_q && cmd_op_q == ekf_pkg::OP_LOAD_BUS |-> bcast_valid_q)
    else $error("LOAD_BUS without broadcast data");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) cmd_valid_q && cmd_op_q == ekf_pkg::OP_LOAD_P |-> xbar_valid_q)
    else $error("LOAD_P without crossbar data");

endmodule
