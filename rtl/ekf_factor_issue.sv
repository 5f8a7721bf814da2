// Factor unit issue control

module ekf_factor_issue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [71:0][31:0] registers,
  input  logic [255:0]      cfg_r,
  output logic [8:0]        pc,
  input  logic [34:0]       rom_word,
  output logic [31:0]       fma_a,
  output logic [31:0]       fma_b,
  output logic [31:0]       fma_c,
  input  logic [31:0]       fma_y,
  output logic              div_start,
  output logic              div_sqrt,
  output logic [31:0]       div_a,
  output logic [31:0]       div_b,
  input  logic              div_done,
  input  logic [31:0]       div_y,
  output logic              fma_write,
  output logic [6:0]        fma_dest,
  output logic              div_write,
  output logic [6:0]        div_dest,
  output logic [35:0]       n_ready,
  input  logic [35:0]       n_released,
  input  logic              writer_complete,
  input  logic              writer_waiting,
  output logic              running,
  output logic              done,
  output logic              bad_pivot,
  output logic              nonfinite
);

  localparam int WRITABLE = 72;
  localparam int N_SLOT_BASE = 36;
  localparam int FMA_STAGES = 5;
  localparam logic [1:0] KIND_FMA = 2'd0;
  localparam logic [1:0] KIND_SQRT = 2'd1;
  localparam logic [1:0] KIND_DIV = 2'd2;
  localparam logic [1:0] KIND_CHECK = 2'd3;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_HALF = 32'hBF00_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // Read one source from a flat table: registers 0..71, R 72..79, constants 80..82. The fetch
  // stage decodes each source index into a one-hot select of its own flop for every entry, so
  // the read is a single AND-OR level behind registers that sit beside the words they pick.
  localparam int SOURCES = 88;

  logic [SOURCES-1:0][31:0] source_table;

  function automatic logic [31:0] read_source(
    input logic [SOURCES-1:0]         select,
    input logic [SOURCES-1:0][31:0]   values
  );
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < SOURCES; k++) begin
      value = value | (values[k] & {32{select[k]}});
    end
    return value;
  endfunction

  always_comb begin
    source_table = {SOURCES{FP_MINUS_ZERO}};
    for (int k = 0; k < 72; k++) begin
      source_table[k] = registers[k];
    end
    for (int k = 0; k < 8; k++) begin
      source_table[72 + k] = cfg_r[32 * k +: 32];
    end
    source_table[80] = FP_ONE;
    source_table[81] = FP_MINUS_HALF;
  end

  // decide whether a value is a valid Cholesky pivot
  function automatic logic pivot_ok(input logic [31:0] value);
    return !value[31] && value[30:23] != 8'hFF && value[30:23] != 8'h00;
  endfunction

  function automatic logic is_finite(input logic [31:0] value);
    return value[30:23] != 8'hFF;
  endfunction

  logic                  fetching;
  logic                  stopped;
  logic                  issued_last;
  logic                  fetch_valid;
  logic [34:0]           fetch_word;
  logic [2:0][SOURCES-1:0] fetch_select;
  logic                  issue_valid;
  logic [34:0]           issue_word;
  logic [31:0]           operand_a;
  logic [31:0]           operand_b;
  logic [31:0]           operand_c;
  logic [WRITABLE-1:0]   pending;
  logic [FMA_STAGES:1]   fma_valid;
  logic [6:0]            fma_pipe_dest [1:FMA_STAGES];
  logic [FMA_STAGES:1]   fma_sticky;
  logic [FMA_STAGES:1]   fma_n_write;
  logic                  div_active;
  logic                  div_sticky;

  logic                  rom_last;
  logic [6:0]            fetch_source_a;
  logic [6:0]            fetch_source_b;
  logic [6:0]            fetch_source_c;
  logic [1:0]            issue_kind;
  logic [6:0]            issue_dest;
  logic [6:0]            issue_source_a;
  logic [6:0]            issue_source_b;
  logic [6:0]            issue_source_c;
  logic                  issue_negate;
  logic                  issue_sticky;
  logic                  issue_n_write;
  logic                  issue_wait_release;
  logic                  issue_last;

  // split the op words into fields
  assign rom_last = rom_word[34];
  assign fetch_source_a = fetch_word[24:18];
  assign fetch_source_b = fetch_word[17:11];
  assign fetch_source_c = fetch_word[10:4];
  assign issue_last = issue_word[34];
  assign issue_kind = issue_word[33:32];
  assign issue_dest = issue_word[31:25];
  assign issue_source_a = issue_word[24:18];
  assign issue_source_b = issue_word[17:11];
  assign issue_source_c = issue_word[10:4];
  assign issue_negate = issue_word[3];
  assign issue_sticky = issue_word[2];
  assign issue_n_write = issue_word[1];
  assign issue_wait_release = issue_word[0];

  // write-back ports of this cycle
  assign fma_write = fma_valid[FMA_STAGES];
  assign fma_dest = fma_pipe_dest[FMA_STAGES];
  assign div_write = div_active && div_done;

  function automatic logic written_now(
    input logic [6:0] index,
    input logic       fma_port,
    input logic [6:0] fma_index,
    input logic       div_port,
    input logic [6:0] div_index
  );
    return (fma_port && fma_index == index) || (div_port && div_index == index);
  endfunction

  // take a value written back in this cycle in place of the stored one
  function automatic logic [31:0] forward(
    input logic [6:0]  index,
    input logic [31:0] stored,
    input logic        fma_port,
    input logic [6:0]  fma_index,
    input logic [31:0] fma_value,
    input logic        div_port,
    input logic [6:0]  div_index,
    input logic [31:0] div_value
  );
    if (fma_port && fma_index == index) begin
      return fma_value;
    end
    if (div_port && div_index == index) begin
      return div_value;
    end
    return stored;
  endfunction

  // predict the write-back hits of the next cycle, to keep the compare off the fma inputs
  logic       next_load;
  logic [6:0] next_source_a;
  logic [6:0] next_source_b;
  logic [6:0] next_source_c;
  logic [6:0] next_div_dest;
  logic       next_div_active;
  logic       fma_match_a;
  logic       fma_match_b;
  logic       fma_match_c;
  logic       div_match_a;
  logic       div_match_b;
  logic       div_match_c;

  assign next_source_a = next_load ? fetch_source_a : issue_source_a;
  assign next_source_b = next_load ? fetch_source_b : issue_source_b;
  assign next_source_c = next_load ? fetch_source_c : issue_source_c;
  assign next_div_dest = div_start ? issue_dest : div_dest;
  assign next_div_active = div_start || (div_active && !div_done);

  always_ff @(posedge clk) begin
    fma_match_a <= fma_valid[FMA_STAGES-1] && fma_pipe_dest[FMA_STAGES-1] == next_source_a;
    fma_match_b <= fma_valid[FMA_STAGES-1] && fma_pipe_dest[FMA_STAGES-1] == next_source_b;
    fma_match_c <= fma_valid[FMA_STAGES-1] && fma_pipe_dest[FMA_STAGES-1] == next_source_c;
    div_match_a <= next_div_active && next_div_dest == next_source_a;
    div_match_b <= next_div_active && next_div_dest == next_source_b;
    div_match_c <= next_div_active && next_div_dest == next_source_c;
  end

  // Fold a write-back of this cycle into the operand registers, which feed the units directly.
  // An op therefore issues no earlier than the cycle after its sources are written back.
  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_c;
  assign value_a = fma_match_a ? fma_y : (div_match_a && div_done) ? div_y : operand_a;
  assign value_b = fma_match_b ? fma_y : (div_match_b && div_done) ? div_y : operand_b;
  assign value_c = fma_match_c ? fma_y : (div_match_c && div_done) ? div_y : operand_c;

  // check the scoreboard
  // Registers 72 and up are read only, so they count as never busy.
  logic [127:0] busy;
  assign busy = {(128 - WRITABLE)'(0), pending};

  function automatic logic register_ready(
    input logic [6:0]   index,
    input logic [127:0] busy_vector,
    input logic         written
  );
    return !busy_vector[index] || written;
  endfunction

  logic ready_a;
  logic ready_b;
  logic ready_c;
  logic ready_dest;
  logic is_divide;
  logic unit_free;
  logic [63:0] released;
  logic guard_ok;
  logic can_go;
  logic pivot_bad;
  logic stop_now;
  logic issue;
  logic issue_load;
  logic fetch_load;

  assign ready_a = !busy[issue_source_a];
  assign ready_b = !busy[issue_source_b];
  assign ready_c = !busy[issue_source_c];
  assign ready_dest = register_ready(issue_dest, busy, written_now(issue_dest, fma_write, fma_dest, div_write, div_dest));
  assign is_divide = issue_kind == KIND_SQRT || issue_kind == KIND_DIV;
  assign unit_free = !div_active || div_done;
  assign released = {28'd0, n_released};
  assign guard_ok = !issue_wait_release || released[6'(issue_dest - 7'(N_SLOT_BASE))];
  assign can_go = issue_valid && ready_a && ready_b && ready_c && ready_dest && guard_ok && (unit_free || !is_divide);
  assign pivot_bad = issue_kind == KIND_CHECK && !pivot_ok(operand_a);
  assign stop_now = can_go && pivot_bad;
  assign issue = can_go && !pivot_bad;

  // advance the two front stages
  assign issue_load = fetch_valid && (!issue_valid || issue);
  assign next_load = issue_load && !stop_now;
  assign fetch_load = fetching && (!fetch_valid || issue_load);

  // Drive the arithmetic units from the operand registers. A square root names its operand
  // as source b too, so the divider needs no select.
  assign fma_a = {operand_a[31] ^ issue_negate, operand_a[30:0]};
  assign fma_b = operand_b;
  assign fma_c = operand_c;
  assign div_start = issue && is_divide;
  assign div_sqrt = issue_kind == KIND_SQRT;
  assign div_a = operand_a;
  assign div_b = operand_b;

  // finish once every result and N word is out
  logic drained;
  logic done_now;
  assign drained = fma_valid == '0 && !div_active;
  assign done_now = running && (issued_last || stopped) && drained && (writer_complete || (stopped && writer_waiting));

  // sequence the program
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetching <= 1'b0;
      stopped <= 1'b0;
      issued_last <= 1'b0;
      pc <= '0;
      fetch_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      fetching <= 1'b1;
      stopped <= 1'b0;
      issued_last <= 1'b0;
      pc <= '0;
      fetch_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else if (stop_now) begin
      fetching <= 1'b0;
      stopped <= 1'b1;
      fetch_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      if (fetch_load) begin
        pc <= pc + 9'd1;
      end
      if (fetch_load && rom_last) begin
        fetching <= 1'b0;
      end
      if (issue && issue_last) begin
        issued_last <= 1'b1;
      end
      if (done_now) begin
        running <= 1'b0;
      end
      fetch_valid <= fetch_load || (fetch_valid && !issue_load);
      issue_valid <= issue_load || (issue_valid && !issue);
    end
  end

  // hold op words and operands
  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_word <= rom_word;
      for (int s = 0; s < 3; s++) begin
        fetch_select[s] <= SOURCES'(1) << rom_word[24 - 7 * s -: 7];
      end
    end
    if (issue_load) begin
      issue_word <= fetch_word;
      operand_a <= forward(fetch_source_a, read_source(fetch_select[0], source_table), fma_write, fma_dest, fma_y, div_write, div_dest, div_y);
      operand_b <= forward(fetch_source_b, read_source(fetch_select[1], source_table), fma_write, fma_dest, fma_y, div_write, div_dest, div_y);
      operand_c <= forward(fetch_source_c, read_source(fetch_select[2], source_table), fma_write, fma_dest, fma_y, div_write, div_dest, div_y);
    end else begin
      operand_a <= value_a;
      operand_b <= value_b;
      operand_c <= value_c;
    end
  end

  // track registers with a write in flight
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < WRITABLE; k++) begin
        if ((fma_write && fma_dest == 7'(k)) || (div_write && div_dest == 7'(k))) begin
          pending[k] <= 1'b0;
        end
        if (issue && issue_kind != KIND_CHECK && issue_dest == 7'(k)) begin
          pending[k] <= 1'b1;
        end
      end
    end
  end

  // follow each fma to its write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_valid <= '0;
    end else begin
      fma_valid <= {fma_valid[FMA_STAGES-1:1], issue && issue_kind == KIND_FMA};
    end
  end

  always_ff @(posedge clk) begin
    fma_pipe_dest[1] <= issue_dest;
    fma_sticky[1] <= issue_sticky;
    fma_n_write[1] <= issue_n_write;
    for (int s = 2; s <= FMA_STAGES; s++) begin
      fma_pipe_dest[s] <= fma_pipe_dest[s - 1];
      fma_sticky[s] <= fma_sticky[s - 1];
      fma_n_write[s] <= fma_n_write[s - 1];
    end
  end

  // follow the divide or square root in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_active <= 1'b0;
    end else begin
      div_active <= div_start || (div_active && !div_done);
    end
  end

  always_ff @(posedge clk) begin
    if (div_start) begin
      div_dest <= issue_dest;
      div_sticky <= issue_sticky;
    end
  end

  // mark slots that hold an N value for the word writer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      n_ready <= '0;
    end else if (fma_write && fma_n_write[FMA_STAGES]) begin
      n_ready[6'(fma_dest - 7'(N_SLOT_BASE))] <= 1'b1;
    end
  end

  // collect the flags
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      bad_pivot <= 1'b0;
      nonfinite <= 1'b0;
      done <= 1'b0;
    end else begin
      if (stop_now) begin
        bad_pivot <= 1'b1;
      end
      if (fma_write && fma_sticky[FMA_STAGES] && !is_finite(fma_y)) begin
        nonfinite <= 1'b1;
      end
      if (div_write && div_sticky && !is_finite(div_y)) begin
        nonfinite <= 1'b1;
      end
      done <= done_now;
    end
  end

  // Flag a divider result forwarded into the issue stage, which the program's order never asks for
  assert property (@(posedge clk) disable iff (!rst_n) !(!fma_match_a && div_match_a && div_done))
    else $error("operand a takes the divider result in the issue stage");
  assert property (@(posedge clk) disable iff (!rst_n) !(!fma_match_b && div_match_b && div_done))
    else $error("operand b takes the divider result in the issue stage");
  assert property (@(posedge clk) disable iff (!rst_n) !(!fma_match_c && div_match_c && div_done))
    else $error("operand c takes the divider result in the issue stage");

endmodule
