// Sequencer action types

package ekf_sequencer_pkg;

  import ekf_pkg::*;

  // bank numbers on the bank side
  localparam int BANK_HB0 = 8;
  localparam int BANK_HB1 = 9;
  localparam int BANK_DB0 = 10;
  localparam int BANK_DB1 = 11;
  localparam int BANK_FACTOR = 12;

  // broadcast sources
  localparam logic [1:0] BEAT_BANKS = 2'd0;
  localparam logic [1:0] BEAT_SINV = 2'd1;

  // drain kinds
  localparam logic [2:0] DRAIN_HP = 3'd0;
  localparam logic [2:0] DRAIN_S = 3'd1;
  localparam logic [2:0] DRAIN_K = 3'd2;
  localparam logic [2:0] DRAIN_D = 3'd3;
  localparam logic [2:0] DRAIN_JOS = 3'd4;

  // one decision cycle of the sequencer
  typedef struct packed {
    logic [3:0] buffer_read;
    logic [3:0][7:0] buffer_address;
    logic [7:0] p_read;
    logic [7:0][7:0] p_address;
    logic beat_valid;
    logic [1:0] beat_source;
    logic [2:0] beat_column;
    logic beat_y_lane;
    logic [7:0] command_valid;
    logic [7:0][1:0] command_op;
    logic [7:0][CMD_ARG_W-1:0] command_arg;
    logic [7:0][2:0] xbar_bank;
    logic [7:0] xbar_transpose;
  } seq_action_t;

  // drain descriptor pushed with a last step
  typedef struct packed {
    logic [2:0] kind;
    logic [5:0] index;
    logic [2:0] rows;
    logic [2:0] columns;
  } drain_descriptor_t;

  // step command argument
  function automatic logic [CMD_ARG_W-1:0] step_arg(
    input logic [1:0] shape,
    input logic first,
    input logic init_p,
    input logic last,
    input logic [1:0] bsel,
    input logic [1:0] prow,
    input logic phalf,
    input logic par,
    input logic diag,
    input logic swap_a,
    input logic swap_b,
    input logic swap_p,
    input logic ypar
  );
    logic [CMD_ARG_W-1:0] arg;
    arg = '0;
    arg[STEP_SHAPE_LSB +: 2] = shape;
    arg[STEP_FIRST] = first;
    arg[STEP_INIT_P] = init_p;
    arg[STEP_LAST] = last;
    arg[STEP_BSEL_LSB +: 2] = bsel;
    arg[STEP_PROW_LSB +: 2] = prow;
    arg[STEP_PHALF] = phalf;
    arg[STEP_PAR] = par;
    arg[STEP_DIAG] = diag;
    arg[STEP_SWAP_A] = swap_a;
    arg[STEP_SWAP_B] = swap_b;
    arg[STEP_SWAP_P] = swap_p;
    arg[STEP_YPAR] = ypar;
    return arg;
  endfunction

  // one lane of a bus load argument
  function automatic logic [CMD_ARG_W-1:0] bus_lane_arg(
    input logic [1:0] lane,
    input logic [2:0] slot
  );
    logic [CMD_ARG_W-1:0] arg;
    // Shift the field in place of a write to a variable part-select, which Yosys writes
    // back as a negative-offset select that Verilator reads wrongly.
    arg = CMD_ARG_W'({1'b1, slot}) << (4 * lane);
    return arg;
  endfunction

  // P register load argument
  function automatic logic [CMD_ARG_W-1:0] load_p_arg(
    input logic [2:0] slot,
    input logic [2:0] rows,
    input logic [2:0] columns
  );
    logic [CMD_ARG_W-1:0] arg;
    arg = '0;
    arg[LOADP_SLOT_LSB +: 3] = slot;
    arg[LOADP_ROWS_LSB +: 3] = rows;
    arg[LOADP_COLS_LSB +: 3] = columns;
    return arg;
  endfunction

  // valid rows or columns of block b
  function automatic logic [2:0] block_extent(
    input logic [6:0] n,
    input logic [4:0] block
  );
    logic [7:0] rest;
    rest = {1'b0, n} - {1'b0, block, 2'b00};
    if (rest[7]) begin
      return 3'd0;
    end
    if (rest >= 8'd4) begin
      return 3'd4;
    end
    return rest[2:0];
  endfunction

  // first index of the lower triangle row a, a(a+1)/2, from a table
  function automatic logic [7:0] triangle(input logic [4:0] a);
    logic [7:0] value;
    case (a)
      5'd0: value = 8'd0;
      5'd1: value = 8'd1;
      5'd2: value = 8'd3;
      5'd3: value = 8'd6;
      5'd4: value = 8'd10;
      5'd5: value = 8'd15;
      5'd6: value = 8'd21;
      5'd7: value = 8'd28;
      5'd8: value = 8'd36;
      5'd9: value = 8'd45;
      5'd10: value = 8'd55;
      5'd11: value = 8'd66;
      5'd12: value = 8'd78;
      5'd13: value = 8'd91;
      5'd14: value = 8'd105;
      5'd15: value = 8'd120;
      5'd16: value = 8'd136;
      5'd17: value = 8'd153;
      5'd18: value = 8'd171;
      5'd19: value = 8'd190;
      5'd20: value = 8'd210;
      5'd21: value = 8'd231;
      5'd22: value = 8'd253;
      default: value = 8'd0;
    endcase
    return value;
  endfunction

  // row-word address 22*row + column
  function automatic logic [7:0] row_word_address(
    input logic [2:0] row,
    input logic [4:0] column
  );
    logic [7:0] base;
    base = {row, 4'b0000} + {2'b00, row, 2'b00} + {4'b0000, row, 1'b0};
    return base + {3'b000, column};
  endfunction

endpackage
