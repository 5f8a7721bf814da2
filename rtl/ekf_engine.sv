// Shiyan-EKF engine top level

module ekf_engine
  import ekf_pkg::*;
  import ekf_sequencer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [63:0] meas_data,
  input  logic        meas_first,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_first,
  input  logic        cov_req_valid,
  output logic        cov_req_ready,
  input  logic        cov_req_write,
  input  logic [10:0] cov_req_addr,
  input  logic [63:0] cov_req_data,
  output logic        cov_rsp_valid,
  input  logic        cov_rsp_ready,
  output logic [63:0] cov_rsp_data
);

  // chains are stitched after placement
  assign scan_out = '0;

  // Reset

  logic rst_sync;
  logic rst_frontend;
  logic rst_covport;
  logic rst_result;
  logic rst_unit;

  ekf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync)
  );

  // Each port unit has a synchronizer of its own beside it, which also gates the port. It asserts
  // and releases only at clock edges, so the port's handshake never moves between edges, and it
  // spares the synchronized reset a tree across the whole spine.
  ekf_port_reset_sync u_reset_sync_frontend (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_frontend)
  );

  ekf_port_reset_sync u_reset_sync_covport (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_covport)
  );

  ekf_port_reset_sync u_reset_sync_result (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_result)
  );

  // The tiles and the other units have a synchronizer of their own, so their reset asserts as
  // soon as rst_n falls, before any clock edge, and no check judges them from a power-up state.
  ekf_reset_sync u_reset_sync_units (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_unit)
  );

  // Front end

  logic         frontend_meas_ready;
  logic         claimed;
  logic         result_sent;
  logic         batch_active;
  logic [6:0]   cfg_n;
  logic [3:0]   cfg_m;
  logic [255:0] cfg_r;
  logic         batch_start;
  logic         batch_start_next;
  logic         packet_end;
  logic [3:0]   input_status;
  logic [6:0]   h_columns;
  logic [255:0] y_vec;
  logic         h_wr_valid;
  logic         h_wr_ready;
  logic         h_wr_bank;
  logic [7:0]   h_wr_addr;
  logic [63:0]  h_wr_data;

  ekf_frontend u_frontend (
    .clk          (clk),
    .rst_n        (rst_frontend),
    .rst_n_async  (rst_n),
    .meas_valid   (meas_valid),
    .meas_data    (meas_data),
    .meas_first   (meas_first),
    .meas_ready   (frontend_meas_ready),
    .claimed      (claimed),
    .result_sent  (result_sent),
    .cfg_n        (cfg_n),
    .cfg_m        (cfg_m),
    .cfg_r        (cfg_r),
    .batch_start      (batch_start),
    .batch_start_next (batch_start_next),
    .packet_end   (packet_end),
    .input_status (input_status),
    .h_columns    (h_columns),
    .y_vec        (y_vec),
    .h_wr_valid   (h_wr_valid),
    .h_wr_ready   (h_wr_ready),
    .h_wr_bank    (h_wr_bank),
    .h_wr_addr    (h_wr_addr),
    .h_wr_data    (h_wr_data)
  );

  // Result stream

  logic        result_res_valid;
  logic        status_valid;
  logic [3:0]  status_code;
  logic [6:0]  status_n;
  logic [3:0]  status_m;
  logic [15:0] batch_number;
  logic        dx_rd_valid;
  logic        dx_rd_ready;
  logic        dx_rd_bank;
  logic [7:0]  dx_rd_addr;
  logic        dx_rd_data_valid;
  logic [63:0] dx_rd_data;
  logic        trailer_valid;
  logic        trailer_nonfinite;
  logic        result_idle;

  ekf_result u_result (
    .clk               (clk),
    .rst_n             (rst_result),
    .rst_n_async       (rst_n),
    .res_valid         (result_res_valid),
    .res_data          (res_data),
    .res_first         (res_first),
    .res_ready         (res_ready),
    .status_valid      (status_valid),
    .status_code       (status_code),
    .status_n          (status_n),
    .status_m          (status_m),
    .batch_number      (batch_number),
    .dx_rd_valid       (dx_rd_valid),
    .dx_rd_ready       (dx_rd_ready),
    .dx_rd_bank        (dx_rd_bank),
    .dx_rd_addr        (dx_rd_addr),
    .dx_rd_data_valid  (dx_rd_data_valid),
    .dx_rd_data        (dx_rd_data),
    .trailer_valid     (trailer_valid),
    .trailer_nonfinite (trailer_nonfinite),
    .idle              (result_idle),
    .sent              (result_sent)
  );

  // Covariance port

  logic        covport_req_ready;
  logic        covport_rsp_valid;
  logic        allow;
  logic        cov_busy;
  logic        p_req_valid;
  logic        p_req_ready;
  logic        p_req_write;
  logic [2:0]  p_req_bank;
  logic [7:0]  p_req_addr;
  logic [63:0] p_req_data;
  logic        p_rsp_valid;
  logic [63:0] p_rsp_data;

  ekf_covport u_covport (
    .clk           (clk),
    .rst_n         (rst_covport),
    .rst_n_async   (rst_n),
    .cov_req_valid (cov_req_valid),
    .cov_req_write (cov_req_write),
    .cov_req_addr  (cov_req_addr),
    .cov_req_data  (cov_req_data),
    .cov_req_ready (covport_req_ready),
    .cov_rsp_valid (covport_rsp_valid),
    .cov_rsp_data  (cov_rsp_data),
    .cov_rsp_ready (cov_rsp_ready),
    .allow            (allow),
    .batch_start_next (batch_start_next),
    .busy          (cov_busy),
    .claimed       (claimed),
    .p_req_valid   (p_req_valid),
    .p_req_ready   (p_req_ready),
    .p_req_write   (p_req_write),
    .p_req_bank    (p_req_bank),
    .p_req_addr    (p_req_addr),
    .p_req_data    (p_req_data),
    .p_rsp_valid   (p_rsp_valid),
    .p_rsp_data    (p_rsp_data)
  );

  // Gate the ports with their units' reset. It falls one edge before those units apply it, so
  // no transfer is taken at the edge that resets them or later.
  assign meas_ready = frontend_meas_ready & rst_frontend;
  assign cov_req_ready = covport_req_ready & rst_covport;
  assign res_valid = result_res_valid & rst_result;
  assign cov_rsp_valid = covport_rsp_valid & rst_covport;

  // Sequencer and write-back

  logic              factor_start;
  logic              factor_done;
  logic              factor_bad_pivot;
  logic              factor_nonfinite;
  logic [43:0]       hp_done;
  logic [43:0]       kt_done;
  logic [43:0]       d_done;
  logic [7:0]        drain_free;
  logic [7:0]        drain_free_next;
  logic [7:0]        drain_nearly_free;
  logic [11:0]       bank_reserve;
  logic [11:0]       drain_want;
  logic              writeback_idle;
  logic              gain_nonfinite;
  logic              p_nonfinite;
  logic              writeback_clear;
  logic [7:0]        drain_push;
  drain_descriptor_t [7:0] drain_descriptor;
  seq_action_t       action;
  logic [7:0]        cmd_valid;
  logic [7:0][1:0]   cmd_op;
  logic [7:0][CMD_ARG_W-1:0] cmd_arg;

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
    .drain_descriptor        (drain_descriptor),
    .action            (action),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg)
  );

  logic [7:0]        wb_valid;
  logic [7:0][63:0]  wb_data;
  logic [7:0]        wb_grant;
  logic [11:0]       write_enable;
  logic [11:0][7:0]  write_address;
  logic [11:0][63:0] write_data;
  logic              s_valid;
  logic [1:0]        s_pair;
  logic [2:0]        s_word;
  logic [63:0]       s_data;

  ekf_writeback u_writeback (
    .clk             (clk),
    .rst_n           (rst_unit),
    .clear           (writeback_clear),
    .drain_push      (drain_push),
    .drain_descriptor      (drain_descriptor),
    .bank_read_ahead ({action.buffer_read, action.p_read}),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_grant        (wb_grant),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .s_valid         (s_valid),
    .s_pair          (s_pair),
    .s_word          (s_word),
    .s_data          (s_data),
    .hp_done         (hp_done),
    .kt_done         (kt_done),
    .d_done          (d_done),
    .drain_free      (drain_free),
    .drain_free_next (drain_free_next),
    .drain_nearly_free (drain_nearly_free),
    .bank_reserve    (bank_reserve),
    .drain_want      (drain_want),
    .idle            (writeback_idle),
    .gain_nonfinite  (gain_nonfinite),
    .p_nonfinite     (p_nonfinite)
  );

  // Factor unit, clocked only while a batch runs

  logic         factor_clock_enable;
  logic         factor_clock;
  logic         n_wr_valid;
  logic         n_wr_ready;
  logic         n_wr_bank;
  logic [7:0]   n_wr_addr;
  logic [63:0]  n_wr_data;
  logic [35:0][31:0] x_lower;

  always_ff @(posedge clk) begin
    factor_clock_enable <= !rst_unit || batch_active || batch_start;
  end

  ekf_clock_gate u_factor_clock_gate (
    .clk         (clk),
    .enable      (factor_clock_enable),
    .test_enable (scan_en),
    .gclk        (factor_clock)
  );

  ekf_factor u_factor (
    .clk        (factor_clock),
    .rst_n      (rst_unit),
    .scan_en    (scan_en),
    .start      (factor_start),
    .cfg_r      (cfg_r),
    .s_valid    (s_valid),
    .s_pair     (s_pair),
    .s_word     (s_word),
    .s_data     (s_data),
    .n_wr_valid (n_wr_valid),
    .n_wr_ready (n_wr_ready),
    .n_wr_bank  (n_wr_bank),
    .n_wr_addr  (n_wr_addr),
    .n_wr_data  (n_wr_data),
    .col_sel    (3'd0),
    .sinv_col   (),
    .x_lower    (x_lower),
    .done       (factor_done),
    .bad_pivot  (factor_bad_pivot),
    .nonfinite  (factor_nonfinite)
  );

  // Banks: P banks 0 to 7, then hb0, hb1, db0, db1

  logic [11:0]       read_ahead;
  logic [11:0][7:0]  read_ahead_address;
  logic [11:0][2:0]  aux_valid;
  logic [11:0][2:0]  aux_write;
  logic [11:0][2:0][7:0]  aux_address;
  logic [11:0][2:0][63:0] aux_data;
  logic [11:0][2:0]  aux_ready;
  logic [11:0][2:0]  aux_read_done;
  logic [11:0]       sram_ce;
  logic [11:0]       sram_we;
  logic [11:0][7:0]  sram_address;
  logic [11:0][63:0] sram_wdata;
  logic [11:0][63:0] sram_rdata;

  assign read_ahead = {action.buffer_read, action.p_read};
  assign read_ahead_address = {action.buffer_address, action.p_address};

  // Other bank users: the covariance port on P, H and N writes and dx reads on H/K
  always_comb begin
    aux_valid = '0;
    aux_write = '0;
    aux_address = '0;
    aux_data = '0;
    for (int b = 0; b < 8; b++) begin
      aux_valid[b][0] = p_req_valid && p_req_bank == 3'(b);
      aux_write[b][0] = p_req_write;
      aux_address[b][0] = p_req_addr;
      aux_data[b][0] = p_req_data;
    end
    for (int h = 0; h < 2; h++) begin
      aux_valid[BANK_HB0 + h][0] = h_wr_valid && h_wr_bank == 1'(h);
      aux_write[BANK_HB0 + h][0] = 1'b1;
      aux_address[BANK_HB0 + h][0] = h_wr_addr;
      aux_data[BANK_HB0 + h][0] = h_wr_data;
      aux_valid[BANK_HB0 + h][1] = n_wr_valid && n_wr_bank == 1'(h);
      aux_write[BANK_HB0 + h][1] = 1'b1;
      aux_address[BANK_HB0 + h][1] = n_wr_addr;
      aux_data[BANK_HB0 + h][1] = n_wr_data;
      aux_valid[BANK_HB0 + h][2] = dx_rd_valid && dx_rd_bank == 1'(h);
      aux_write[BANK_HB0 + h][2] = 1'b0;
      aux_address[BANK_HB0 + h][2] = dx_rd_addr;
    end
  end

  assign p_req_ready = aux_ready[p_req_bank][0];
  assign h_wr_ready = aux_ready[BANK_HB0 + 32'(h_wr_bank)][0];
  assign n_wr_ready = aux_ready[BANK_HB0 + 32'(n_wr_bank)][1];
  assign dx_rd_ready = aux_ready[BANK_HB0 + 32'(dx_rd_bank)][2];

  for (genvar b = 0; b < 12; b++) begin : g_bank_ctrl
    ekf_bank_ctrl u_bank_ctrl (
      .clk                (clk),
      .rst_n              (rst_unit),
      .read_ahead         (read_ahead[b]),
      .read_ahead_address (read_ahead_address[b]),
      .write_enable       (write_enable[b]),
      .write_address      (write_address[b]),
      .write_data         (write_data[b]),
      .aux_valid          (aux_valid[b]),
      .aux_write          (aux_write[b]),
      .aux_address        (aux_address[b]),
      .aux_data           (aux_data[b]),
      .aux_ready          (aux_ready[b]),
      .aux_read_done      (aux_read_done[b]),
      .sram_ce            (sram_ce[b]),
      .sram_we            (sram_we[b]),
      .sram_address       (sram_address[b]),
      .sram_wdata         (sram_wdata[b])
    );
  end

  ekf_sram u_pbank0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_address[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  ekf_sram u_pbank1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_address[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  ekf_sram u_pbank2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_address[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  ekf_sram u_pbank3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_address[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  ekf_sram u_pbank4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_address[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  ekf_sram u_pbank5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_address[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  ekf_sram u_pbank6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_address[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  ekf_sram u_pbank7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_address[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

  ekf_sram u_hbank0 (
    .clk   (clk),
    .ce    (sram_ce[8]),
    .we    (sram_we[8]),
    .addr  (sram_address[8]),
    .wdata (sram_wdata[8]),
    .rdata (sram_rdata[8])
  );

  ekf_sram u_hbank1 (
    .clk   (clk),
    .ce    (sram_ce[9]),
    .we    (sram_we[9]),
    .addr  (sram_address[9]),
    .wdata (sram_wdata[9]),
    .rdata (sram_rdata[9])
  );

  ekf_sram u_dbank0 (
    .clk   (clk),
    .ce    (sram_ce[10]),
    .we    (sram_we[10]),
    .addr  (sram_address[10]),
    .wdata (sram_wdata[10]),
    .rdata (sram_rdata[10])
  );

  ekf_sram u_dbank1 (
    .clk   (clk),
    .ce    (sram_ce[11]),
    .we    (sram_we[11]),
    .addr  (sram_address[11]),
    .wdata (sram_wdata[11]),
    .rdata (sram_rdata[11])
  );

  // Responses of the covariance port and of the dx reads
  always_ff @(posedge clk) begin
    if (!rst_unit) begin
      p_rsp_valid <= 1'b0;
      dx_rd_data_valid <= 1'b0;
    end else begin
      p_rsp_valid <= 1'b0;
      dx_rd_data_valid <= 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (aux_read_done[b][0]) begin
          p_rsp_valid <= 1'b1;
          p_rsp_data <= sram_rdata[b];
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (aux_read_done[BANK_HB0 + h][2]) begin
          dx_rd_data_valid <= 1'b1;
          dx_rd_data <= sram_rdata[BANK_HB0 + h];
        end
      end
    end
  end

  // Crossbar and broadcast

  logic [7:0]        load_p_valid;
  logic [7:0]        xbar_valid;
  logic [7:0]        xbar_transpose;
  logic [7:0][63:0]  xbar_data;
  logic [7:0]        bcast_valid;
  logic [7:0][255:0] bcast_data;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      load_p_valid[x] = action.command_valid[x] && action.command_op[x] == OP_LOAD_P;
    end
  end

  ekf_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_unit),
    .load_valid     (load_p_valid),
    .load_bank      (action.xbar_bank),
    .load_transpose (action.xbar_transpose),
    .bank_rdata     (sram_rdata[7:0]),
    .xbar_valid     (xbar_valid),
    .xbar_transpose (xbar_transpose),
    .xbar_data      (xbar_data)
  );

  ekf_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (rst_unit),
    .beat_valid   (action.beat_valid),
    .beat_source  (action.beat_source),
    .beat_column  (action.beat_column),
    .beat_y_lane  (action.beat_y_lane),
    .buffer_rdata (sram_rdata[11:8]),
    .x_lower      (x_lower),
    .y_vec        (y_vec),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data)
  );

  // Tiles, clocked while a batch runs and in reset, where their control clears on an edge

  logic tile_clock_enable;

  always_ff @(posedge clk) begin
    tile_clock_enable <= !rst_unit || batch_active || batch_start;
  end

  logic [7:0] tile_clock;
  logic [7:0][1:0] tile_scan_out;

  for (genvar x = 0; x < 8; x++) begin : g_tile_clock_gate
    ekf_clock_gate u_tile_clock_gate (
      .clk         (clk),
      .enable      (tile_clock_enable),
      .test_enable (scan_en),
      .gclk        (tile_clock[x])
    );
  end

  // The sequencer holds back a step whose operands are late instead of stalling the tiles,
  // so cmd_stall stays low.
  ekf_tile u_tile0 (
    .clk            (tile_clock[0]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (tile_scan_out[0]),
    .xbar_valid     (xbar_valid[0]),
    .xbar_transpose (xbar_transpose[0]),
    .xbar_data      (xbar_data[0]),
    .bcast_valid    (bcast_valid[0]),
    .bcast_data     (bcast_data[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_op         (cmd_op[0]),
    .cmd_arg        (cmd_arg[0]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[0]),
    .wb_data        (wb_data[0]),
    .wb_grant       (wb_grant[0])
  );

  ekf_tile u_tile1 (
    .clk            (tile_clock[1]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (tile_scan_out[1]),
    .xbar_valid     (xbar_valid[1]),
    .xbar_transpose (xbar_transpose[1]),
    .xbar_data      (xbar_data[1]),
    .bcast_valid    (bcast_valid[1]),
    .bcast_data     (bcast_data[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_op         (cmd_op[1]),
    .cmd_arg        (cmd_arg[1]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[1]),
    .wb_data        (wb_data[1]),
    .wb_grant       (wb_grant[1])
  );

  ekf_tile u_tile2 (
    .clk            (tile_clock[2]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (tile_scan_out[2]),
    .xbar_valid     (xbar_valid[2]),
    .xbar_transpose (xbar_transpose[2]),
    .xbar_data      (xbar_data[2]),
    .bcast_valid    (bcast_valid[2]),
    .bcast_data     (bcast_data[2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_op         (cmd_op[2]),
    .cmd_arg        (cmd_arg[2]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[2]),
    .wb_data        (wb_data[2]),
    .wb_grant       (wb_grant[2])
  );

  ekf_tile u_tile3 (
    .clk            (tile_clock[3]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (tile_scan_out[3]),
    .xbar_valid     (xbar_valid[3]),
    .xbar_transpose (xbar_transpose[3]),
    .xbar_data      (xbar_data[3]),
    .bcast_valid    (bcast_valid[3]),
    .bcast_data     (bcast_data[3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_op         (cmd_op[3]),
    .cmd_arg        (cmd_arg[3]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[3]),
    .wb_data        (wb_data[3]),
    .wb_grant       (wb_grant[3])
  );

  ekf_tile u_tile4 (
    .clk            (tile_clock[4]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (tile_scan_out[4]),
    .xbar_valid     (xbar_valid[4]),
    .xbar_transpose (xbar_transpose[4]),
    .xbar_data      (xbar_data[4]),
    .bcast_valid    (bcast_valid[4]),
    .bcast_data     (bcast_data[4]),
    .cmd_valid      (cmd_valid[4]),
    .cmd_op         (cmd_op[4]),
    .cmd_arg        (cmd_arg[4]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[4]),
    .wb_data        (wb_data[4]),
    .wb_grant       (wb_grant[4])
  );

  ekf_tile u_tile5 (
    .clk            (tile_clock[5]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (tile_scan_out[5]),
    .xbar_valid     (xbar_valid[5]),
    .xbar_transpose (xbar_transpose[5]),
    .xbar_data      (xbar_data[5]),
    .bcast_valid    (bcast_valid[5]),
    .bcast_data     (bcast_data[5]),
    .cmd_valid      (cmd_valid[5]),
    .cmd_op         (cmd_op[5]),
    .cmd_arg        (cmd_arg[5]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[5]),
    .wb_data        (wb_data[5]),
    .wb_grant       (wb_grant[5])
  );

  ekf_tile u_tile6 (
    .clk            (tile_clock[6]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (tile_scan_out[6]),
    .xbar_valid     (xbar_valid[6]),
    .xbar_transpose (xbar_transpose[6]),
    .xbar_data      (xbar_data[6]),
    .bcast_valid    (bcast_valid[6]),
    .bcast_data     (bcast_data[6]),
    .cmd_valid      (cmd_valid[6]),
    .cmd_op         (cmd_op[6]),
    .cmd_arg        (cmd_arg[6]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[6]),
    .wb_data        (wb_data[6]),
    .wb_grant       (wb_grant[6])
  );

  ekf_tile u_tile7 (
    .clk            (tile_clock[7]),
    .rst_n          (rst_unit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (tile_scan_out[7]),
    .xbar_valid     (xbar_valid[7]),
    .xbar_transpose (xbar_transpose[7]),
    .xbar_data      (xbar_data[7]),
    .bcast_valid    (bcast_valid[7]),
    .bcast_data     (bcast_data[7]),
    .cmd_valid      (cmd_valid[7]),
    .cmd_op         (cmd_op[7]),
    .cmd_arg        (cmd_arg[7]),
    .cmd_stall      (1'b0),
    .wb_valid       (wb_valid[7]),
    .wb_data        (wb_data[7]),
    .wb_grant       (wb_grant[7])
  );

  // Four-cycle bound: a bank word meets its load command at the tile port three edges after
  // its bank address edge, so the tile's operand register takes it at the fourth. The
  // decision register leads the address edge by two cycles. Each check looks five cycles back,
  // so it holds off until no reset fell in that window: a reset clears the registers between
  // the address edge and the operand edge.
  for (genvar x = 0; x < 8; x++) begin : g_xbar_bound
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_unit)
        $past(rst_unit, 1) && $past(rst_unit, 2) && $past(rst_unit, 3) && $past(rst_unit, 4) && $past(rst_unit, 5)
        && xbar_valid[x] && $past(action.xbar_bank[x], 5) == 3'(b) |-> cmd_valid[x] && cmd_op[x] == OP_LOAD_P
          && $past(sram_ce[b] && !sram_we[b], 3) && xbar_data[x] == $past(sram_rdata[b], 2));
    end
    assert property (@(posedge clk) disable iff (!rst_unit)
      cmd_valid[x] && cmd_op[x] == OP_LOAD_P |-> xbar_valid[x]);
    assert property (@(posedge clk) disable iff (!rst_unit)
      cmd_valid[x] && cmd_op[x] == OP_LOAD_BUS |-> bcast_valid[x]);
  end

  for (genvar l = 0; l < 4; l++) begin : g_bus_bound
    for (genvar r = 0; r < 4; r++) begin : g_repeater
      assert property (@(posedge clk) disable iff (!rst_unit)
        $past(rst_unit, 1) && $past(rst_unit, 2) && $past(rst_unit, 3) && $past(rst_unit, 4) && $past(rst_unit, 5)
        && $past(action.beat_valid && action.beat_source == BEAT_BANKS && action.buffer_read[l]
          && !(l == 3 && action.beat_y_lane), 5)
        |-> bcast_valid[r] && $past(sram_ce[BANK_HB0 + l] && !sram_we[BANK_HB0 + l], 3)
          && bcast_data[r][64 * l +: 64] == $past(sram_rdata[BANK_HB0 + l], 2));
    end
  end

endmodule
