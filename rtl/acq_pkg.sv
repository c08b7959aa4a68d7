// ============================================================================
// acq_pkg.sv : shared constants of Siskin-ACQ
// ============================================================================

package acq_pkg;

  // ------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int POINTS       = 4096;
  localparam int RAW_SAMPLES  = 16384;
  localparam int CODE_CHIPS   = 4092;

  // ------------------------------------------------------------------------
  // Phase lengths in core cycles
  // ------------------------------------------------------------------------
  localparam int T_FILTER     = 4096 + 32;
  localparam int T_REPLICA    = 512 + 32;
  localparam int T_STAGE      = POINTS / LANES + 32;
  localparam int T_TRANSFORM  = 6 * T_STAGE;
  localparam int T_BIN        = 12 * T_STAGE + 16;
  localparam int CORR_FIRST_READ = 16;      // request cycle of word 0 after start
  localparam int CORR_READ_STEP  = 4;
  localparam int CORR_RESULT     = 12;      // result_valid after the last macro read

  // ------------------------------------------------------------------------
  // Transform scaling
  // ------------------------------------------------------------------------
  localparam int TWIDDLE_BITS   = 12;
  localparam int SHIFT_PRODUCT  = 4;
  localparam int SHIFT_POWER    = 13;
  localparam int REPLICA_AMPLITUDE = 64;
  localparam logic [2:0] SHIFT_SIDEBAND [6] = '{3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1};
  localparam logic [2:0] SHIFT_REPLICA  [6] = '{3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2};
  localparam logic [2:0] SHIFT_INVERSE  [6] = '{3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1};

  // ------------------------------------------------------------------------
  // Transform commands
  // ------------------------------------------------------------------------
  localparam logic [1:0] CMD_FWD_REPLICA = 2'd0;
  localparam logic [1:0] CMD_FWD_UPPER   = 2'd1;
  localparam logic [1:0] CMD_FWD_LOWER   = 2'd2;
  localparam logic [1:0] CMD_SEARCH      = 2'd3;

  // ------------------------------------------------------------------------
  // Packet opcodes and error kinds
  // ------------------------------------------------------------------------
  localparam logic [7:0] OP_CODE_LOAD = 8'h01;
  localparam logic [7:0] OP_CONFIG    = 8'h02;
  localparam logic [7:0] OP_START     = 8'h03;
  localparam logic [7:0] OP_STATUS    = 8'h04;
  localparam logic [7:0] OP_ABORT     = 8'h05;
  localparam logic [7:0] OP_ACK       = 8'h80;
  localparam logic [7:0] OP_RESULT    = 8'h81;
  localparam logic [7:0] OP_STATUS_RSP = 8'h82;
  localparam logic [7:0] OP_ERROR     = 8'h83;

  localparam logic [7:0] ERR_UNKNOWN      = 8'd1;
  localparam logic [7:0] ERR_LENGTH       = 8'd2;
  localparam logic [7:0] ERR_BUSY         = 8'd3;
  localparam logic [7:0] ERR_SLOT_INVALID = 8'd4;
  localparam logic [7:0] ERR_BAD_CONFIG   = 8'd5;
  localparam logic [7:0] ERR_NO_SNAPSHOT  = 8'd6;

  // ------------------------------------------------------------------------
  // Phases reported in STATUS
  // ------------------------------------------------------------------------
  localparam logic [3:0] PHASE_IDLE      = 4'd0;
  localparam logic [3:0] PHASE_CAPTURE   = 4'd1;
  localparam logic [3:0] PHASE_FILTER    = 4'd2;
  localparam logic [3:0] PHASE_REPLICA   = 4'd3;
  localparam logic [3:0] PHASE_FORWARD   = 4'd4;
  localparam logic [3:0] PHASE_SEARCH    = 4'd5;
  localparam logic [3:0] PHASE_CORRELATE = 4'd6;

  // ------------------------------------------------------------------------
  // Configuration defaults
  // ------------------------------------------------------------------------
  localparam logic [7:0]  DEFAULT_FIRST_BIN = 8'hEC;    // -20
  localparam logic [7:0]  DEFAULT_BIN_COUNT = 8'd41;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'h0C00;

endpackage
