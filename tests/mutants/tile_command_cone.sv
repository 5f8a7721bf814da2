// Sequencer driving the sixth tile

module tile_command_cone
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [6:0]        cfg_n,
  input  logic [3:0]        cfg_m,
  input  logic              batch_start,
  input  logic              packet_end,
  input  logic [3:0]        input_status,
  input  logic [6:0]        h_columns,
  input  logic              factor_done,
  input  logic              factor_bad_pivot,
  input  logic              factor_nonfinite,
  input  logic              result_idle,
  input  logic              cov_busy,
  input  logic [43:0]       hp_done,
  input  logic [43:0]       kt_done,
  input  logic [43:0]       d_done,
  input  logic [7:0]        drain_free,
  input  logic [7:0]        drain_free_next,
  input  logic [7:0]        drain_nearly_free,
  input  logic [11:0]       bank_reserve,
  input  logic [11:0]       drain_want,
  input  logic              writeback_idle,
  input  logic              gain_nonfinite,
  input  logic              p_nonfinite,
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  input  logic              tile_clock_enable,
  input  logic              xbar_valid,
  input  logic              xbar_transpose,
  input  logic [63:0]       xbar_data,
  input  logic              bcast_valid,
  input  logic [255:0]      bcast_data,
  input  logic              cmd_stall,
  input  logic              wb_grant,
  output logic              batch_active,
  output logic              allow,
  output logic              factor_start,
  output logic              status_valid,
  output logic [3:0]        status_code,
  output logic [6:0]        status_n,
  output logic [3:0]        status_m,
  output logic [15:0]       batch_number,
  output logic              trailer_valid,
  output logic              trailer_nonfinite,
  output logic              writeback_clear,
  output logic [7:0]        drain_push,
  output drain_descriptor_t [7:0] drain_descriptor,
  output seq_action_t       action,
  output logic [7:0]        cmd_valid,
  output logic [7:0][1:0]   cmd_op,
  output logic [7:0][CMD_ARG_W-1:0] cmd_arg,
  output logic              wb_valid,
  output logic [63:0]       wb_data
);

  logic rst_sync;
  logic rst_unit;
  logic tile_clock;

  // two synchronizers, as in the engine
  ekf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync)
  );

  ekf_reset_sync u_reset_sync_units (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_unit)
  );

  ekf_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_sync),
    .cfg_n             (cfg_n),
    .cfg_m             (cfg_m),
    .batch_start       (batch_start),
    .packet_end        (packet_end),
    .input_status      (input_status),
    .h_columns         (h_columns),
    .batch_active      (batch_active),
    .allow             (allow),
    .factor_start      (factor_start),
    .factor_done       (factor_done),
    .factor_bad_pivot  (factor_bad_pivot),
    .factor_nonfinite  (factor_nonfinite),
    .result_idle       (result_idle),
    .status_valid      (status_valid),
    .status_code       (status_code),
    .status_n          (status_n),
    .status_m          (status_m),
    .batch_number      (batch_number),
    .trailer_valid     (trailer_valid),
    .trailer_nonfinite (trailer_nonfinite),
    .cov_busy          (cov_busy),
    .hp_done           (hp_done),
    .kt_done           (kt_done),
    .d_done            (d_done),
    .drain_free        (drain_free),
    .drain_free_next   (drain_free_next),
    .drain_nearly_free (drain_nearly_free),
    .bank_reserve      (bank_reserve),
    .drain_want        (drain_want),
    .writeback_idle    (writeback_idle),
    .gain_nonfinite    (gain_nonfinite),
    .p_nonfinite       (p_nonfinite),
    .writeback_clear   (writeback_clear),
    .drain_push        (drain_push),
    .drain_descriptor  (drain_descriptor),
    .action            (action),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg)
  );

  // The engine gates the tile clock by its batch state, which a free enable covers.
  ekf_clock_gate u_tile_clock_gate (
    .clk         (clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gclk        (tile_clock)
  );

  ekf_tile u_tile6 (
    .clk            (tile_clock),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (),
    .xbar_valid     (xbar_valid),
    .xbar_transpose (xbar_transpose),
    .xbar_data      (xbar_data),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .cmd_valid      (cmd_valid[6]),
    .cmd_op         (cmd_op[6]),
    .cmd_arg        (cmd_arg[6]),
    .cmd_stall      (cmd_stall),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .wb_grant       (wb_grant)
  );

endmodule
