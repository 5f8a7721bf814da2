// Operand broadcast bus

module ekf_broadcast
  import ekf_sequencer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic [1:0]        beat_source,
  input  logic [2:0]        beat_column,
  input  logic              beat_y_lane,
  input  logic [3:0][63:0]  buffer_rdata,
  input  logic [35:0][31:0] x_lower,
  input  logic [255:0]      y_vec,
  output logic [7:0]        bcast_valid,
  output logic [7:0][255:0] bcast_data
);

  localparam int SOURCE_DELAY = 3;

  logic [SOURCE_DELAY-1:0]      valid_pipe;
  logic [SOURCE_DELAY-1:0][1:0] source_pipe;
  logic [SOURCE_DELAY-1:0][2:0] column_pipe;
  logic [SOURCE_DELAY-1:0]      y_lane_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SOURCE_DELAY-2:0], beat_valid};
    end
    source_pipe <= {source_pipe[SOURCE_DELAY-2:0], beat_source};
    column_pipe <= {column_pipe[SOURCE_DELAY-2:0], beat_column};
    y_lane_pipe <= {y_lane_pipe[SOURCE_DELAY-2:0], beat_y_lane};
  end

  // The Sinv column is selected from the factor unit's lower triangle of X two cycles early
  // and registered twice, so the select and the wires back to the spine each get a cycle of
  // their own. Each word has its own copy of the decoded column, which sits beside the eight
  // entries that it picks from.
  logic [7:0][7:0] sinv_select_q;
  logic [255:0]    sinv_column;
  logic [255:0]    sinv_factor_q;
  logic [255:0]    sinv_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      sinv_select_q[i] <= 8'(1) << beat_column;
    end
  end

  // Pick word i of column c, entry max(i,c)(max(i,c)+1)/2 + min(i,c)
  always_comb begin
    int high;
    int low;
    sinv_column = '0;
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 8; c++) begin
        high = (c > i) ? c : i;
        low = (c > i) ? i : c;
        sinv_column[32 * i +: 32] = sinv_column[32 * i +: 32]
          | ({32{sinv_select_q[i][c]}} & x_lower[high * (high + 1) / 2 + low]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sinv_factor_q <= sinv_column;
    sinv_q <= sinv_factor_q;
  end

  // Source register in the spine: bank words or the Sinv column
  logic         bus_valid;
  logic [255:0] bus_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= valid_pipe[SOURCE_DELAY-1];
    end
    case (source_pipe[SOURCE_DELAY-1])
      BEAT_SINV: bus_data <= sinv_q;
      default: bus_data <= buffer_rdata;
    endcase

    // lane 3 may carry the y pair word beside bank words on lanes 0 and 1
    if (source_pipe[SOURCE_DELAY-1] == BEAT_BANKS && y_lane_pipe[SOURCE_DELAY-1]) begin
      bus_data[255:192] <= y_vec[64 * column_pipe[SOURCE_DELAY-1][2:1] +: 64];
    end
  end

  // One repeater for each pair of facing tiles
  logic [3:0]        repeater_valid;
  logic [3:0][255:0] repeater_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeater_valid <= '0;
    end else begin
      repeater_valid <= {4{bus_valid}};
    end
    for (int r = 0; r < 4; r++) begin
      repeater_data[r] <= bus_data;
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      bcast_valid[x] = repeater_valid[x % 4];
      bcast_data[x] = repeater_data[x % 4];
    end
  end

endmodule
