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
  input  logic [255:0]      sinv_col,
  input  logic [255:0]      y_vec,
  output logic [2:0]        col_sel,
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

  // The Sinv column is selected a cycle early and registered, so the select and the wires to
  // and from the factor unit get a cycle of their own.
  logic [255:0] sinv_q;

  assign col_sel = column_pipe[SOURCE_DELAY-2];

  always_ff @(posedge clk) begin
    sinv_q <= sinv_col;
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
