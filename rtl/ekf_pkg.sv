// Shiyan-EKF shared constants

package ekf_pkg;

  // sizes
  localparam int LANES = 2;
  localparam int TILES = 8;
  localparam int N_MAX = 88;
  localparam int M_MAX = 8;
  localparam int FMA_LATENCY = 5;

  // tile command operations
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_LOAD_BUS = 2'd1;
  localparam logic [1:0] OP_LOAD_P = 2'd2;
  localparam logic [1:0] OP_STEP = 2'd3;
  localparam int CMD_ARG_W = 20;

  // step shapes
  localparam logic [1:0] SHAPE_COL = 2'd0;
  localparam logic [1:0] SHAPE_COLX = 2'd1;
  localparam logic [1:0] SHAPE_JOS = 2'd2;

  // step B operand selects
  localparam logic [1:0] BSEL_P = 2'd0;
  localparam logic [1:0] BSEL_ROW = 2'd1;
  localparam logic [1:0] BSEL_PAR = 2'd2;

  // step argument fields
  localparam int STEP_SHAPE_LSB = 0;
  localparam int STEP_FIRST = 2;
  localparam int STEP_INIT_P = 3;
  localparam int STEP_LAST = 4;
  localparam int STEP_BSEL_LSB = 5;
  localparam int STEP_PROW_LSB = 7;
  localparam int STEP_PHALF = 9;
  localparam int STEP_PAR = 10;
  localparam int STEP_DIAG = 11;
  localparam int STEP_SWAP_A = 12;
  localparam int STEP_SWAP_B = 13;
  localparam int STEP_SWAP_P = 14;
  localparam int STEP_YPAR = 15;

  // load argument fields
  localparam int LOAD_P_MODE = 16;
  localparam int LOADP_SLOT_LSB = 0;
  localparam int LOADP_ROWS_LSB = 3;
  localparam int LOADP_COLS_LSB = 6;

  // packet types
  localparam logic [3:0] PKT_CONFIG = 4'h1;
  localparam logic [3:0] PKT_MEASURE = 4'h2;
  localparam logic [3:0] RES_STATUS_TAG = 4'hA;
  localparam logic [3:0] RES_TRAILER_TAG = 4'hB;

  // batch status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_CONFIG = 4'd1;
  localparam logic [3:0] STATUS_BAD_INPUT = 4'd2;
  localparam logic [3:0] STATUS_BAD_PIVOT = 4'd3;
  localparam logic [3:0] STATUS_NONFINITE = 4'd4;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_HALF = 32'hBF00_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

endpackage
