// Factor unit

module ekf_factor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] cfg_r,
  input  logic         s_valid,
  input  logic [1:0]   s_pair,
  input  logic [2:0]   s_word,
  input  logic [63:0]  s_data,
  output logic         n_wr_valid,
  input  logic         n_wr_ready,
  output logic         n_wr_bank,
  output logic [7:0]   n_wr_addr,
  output logic [63:0]  n_wr_data,
  input  logic [2:0]   col_sel,
  output logic [255:0] sinv_col,
  output logic [35:0][31:0] x_lower,
  output logic         done,
  output logic         bad_pivot,
  output logic         nonfinite
);

  logic              start_q;
  logic              s_valid_q;
  logic [1:0]        s_pair_q;
  logic [2:0]        s_word_q;
  logic [63:0]       s_data_q;
  logic [71:0][31:0] registers;
  logic [8:0]        pc;
  logic [34:0]       rom_word;
  logic [31:0]       fma_a;
  logic [31:0]       fma_b;
  logic [31:0]       fma_c;
  logic [31:0]       fma_y;
  logic              div_start;
  logic              div_sqrt;
  logic [31:0]       div_a;
  logic [31:0]       div_b;
  logic              div_done;
  logic [31:0]       div_y;
  logic              fma_write;
  logic [6:0]        fma_dest;
  logic              div_write;
  logic [6:0]        div_dest;
  logic [35:0]       n_ready;
  logic [35:0]       n_released;
  logic              writer_complete;
  logic              writer_waiting;
  logic              running;

  // register the drain words and the start pulse together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      s_valid_q <= 1'b0;
    end else begin
      start_q <= start;
      s_valid_q <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      s_pair_q <= s_pair;
      s_word_q <= s_word;
      s_data_q <= s_data;
    end
  end

  // registers X, W and r
  ekf_factor_regfile u_regfile (
    .clk       (clk),
    .scan_en   (scan_en),
    .s_write   (s_valid_q),
    .s_pair    (s_pair_q),
    .s_word    (s_word_q),
    .s_data    (s_data_q),
    .fma_write (fma_write),
    .fma_dest  (fma_dest),
    .fma_data  (fma_y),
    .div_write (div_write),
    .div_dest  (div_dest),
    .div_data  (div_y),
    .registers (registers)
  );

  // program
  ekf_factor_rom u_rom (
    .address (pc),
    .word    (rom_word)
  );

  ekf_factor_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start_q),
    .registers       (registers),
    .cfg_r           (cfg_r),
    .pc              (pc),
    .rom_word        (rom_word),
    .fma_a           (fma_a),
    .fma_b           (fma_b),
    .fma_c           (fma_c),
    .fma_y           (fma_y),
    .div_start       (div_start),
    .div_sqrt        (div_sqrt),
    .div_a           (div_a),
    .div_b           (div_b),
    .div_done        (div_done),
    .div_y           (div_y),
    .fma_write       (fma_write),
    .fma_dest        (fma_dest),
    .div_write       (div_write),
    .div_dest        (div_dest),
    .n_ready         (n_ready),
    .n_released      (n_released),
    .writer_complete (writer_complete),
    .writer_waiting  (writer_waiting),
    .running         (running),
    .done            (done),
    .bad_pivot       (bad_pivot),
    .nonfinite       (nonfinite)
  );

  // arithmetic units
  ekf_fma u_fma (
    .clk (clk),
    .a   (fma_a),
    .b   (fma_b),
    .c   (fma_c),
    .y   (fma_y)
  );

  ekf_divsqrt u_divsqrt (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (div_start),
    .sqrt_op (div_sqrt),
    .a       (div_a),
    .b       (div_b),
    .busy    (),
    .done    (div_done),
    .y       (div_y)
  );

  // N words to the H/K spare
  ekf_factor_nwriter u_nwriter (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_q),
    .running     (running),
    .n_ready     (n_ready),
    .registers   (registers),
    .n_wr_valid  (n_wr_valid),
    .n_wr_ready  (n_wr_ready),
    .n_wr_bank   (n_wr_bank),
    .n_wr_addr   (n_wr_addr),
    .n_wr_data   (n_wr_data),
    .n_released  (n_released),
    .complete    (writer_complete),
    .waiting     (writer_waiting)
  );

  // The lower triangle of X, for a select outside the unit
  assign x_lower = registers[35:0];

  // Select an Sinv column from the lower triangle of X. Each word is an AND-OR of its eight
  // fixed entries, so the decoded column reaches only 32 bits of each word.
  for (genvar i = 0; i < 8; i++) begin : g_sinv
    logic [31:0] word;

    always_comb begin
      int high;
      int low;
      word = '0;
      for (int c = 0; c < 8; c++) begin
        high = (c > i) ? c : i;
        low = (c > i) ? i : c;
        word = word | ({32{col_sel == 3'(c)}} & registers[high * (high + 1) / 2 + low]);
      end
    end

    assign sinv_col[32 * i +: 32] = word;
  end

endmodule
